.. ---------------------------------------------------------------------------
.. specification.rst   Plan and specification of the Weiser-CTE block
.. ---------------------------------------------------------------------------

=========================
Weiser-CTE Specification
=========================

.. sectnum::

Design
======

Weiser-CTE is the per-leaf channel telemetry engine of the point-to-multipoint
coherent hub DSP. It serves up to 16 leaves over 16 digital subcarriers. For
each subcarrier it measures the tap moments of the 2x2 butterfly equalizer
and derives DGD, residual dispersion, SNR and total tap energy. For each leaf
it integrates the carrier and timing recovery statistics over a window of
32 to 4,096 rounds. Both are filtered, and each closed leaf window gives a
frequency and clock-offset correction and, on request, a telemetry report.

The block is one ASAP7 hard macro, ``weiser_cte``, with a single clock
``clk`` at 888 ps (1.126 GHz, 0.1% faster than the required 1.125 GHz) and
six SRAM macros. It is implemented flat, so the sign-off timing of the level
is also its flat timing. The ports, packets, configuration and the ordering
rules seen from outside are given in the Weiser-CTE Interface, and the
hand-off to the top in the Weiser-CTE Integration Notes.

The sizing parameter is ``LANES``, the number of metric lanes of the
tap-moment datapath, on ``weiser_cte`` and ``cte_tap_moments``. The legal
values are 2 and 4, because a 64-bit bank word holds two complex taps. The
block is built at LANES = 2, the default of ``weiser_cte``, which the
testbench never overrides. The figures below are for LANES = 2 unless
stated otherwise.

Sizing
======

The plan sized the block at LANES = 4. The first synthesis with the project's
synthesis script (flat, mixed threshold voltages) came out at twice the plan,
as listed below in thousands of synthesized cells. The plan figures are
estimates.

=============================================  ========================  =============  =================
Modules                                        Instances                 Plan estimate  First synthesis
=============================================  ========================  =============  =================
``cte_ingest``, ``cte_snapshot_buffer``        ``u_ingest``,             1.5            3.1
                                               ``u_snapshot``
``cte_tap_moments``                            ``u_tap_moments``         9.0            10.4
``cte_normalizer``                             ``u_normalizer``          7.0            9.3
``cte_leaf_integrator``                        ``u_leaf_integrator``     12.0           23.9
``cte_filter``                                 ``u_filter``              7.0            25.9
``cte_command``                                ``u_command``             5.0            9.6
total                                                                    41.5           82.4
=============================================  ========================  =============  =================

Most of the excess is state held in flops (the 16-entry leaf queue and the
per-leaf sums), the carry-save multipliers, and the kit's flops, which are
mostly QN-only, so a use of Q costs an inverter.

The plan is therefore restated at ``LANES = 2`` from the synthesized design.
The block is planned at about 74,000 synthesized cells and about 86,000
placed cells, which includes the clock tree and timing repair (about 4,000
cells), hold buffers at the SRAM inputs (about 2,200) and hold buffers on
scan shift paths (about 3,000). Release 1.1 adds the select copies of
section 3 (78,264 synthesized cells at commit bc19626) and the hold margin
for a flat top of section 9, whose buffers the ECO inserts (6,889 in the ECO
trial on release 1.0's routed database), so the plan is about 79,000
synthesized and about 96,000 placed cells. The requirements' 50,000 placed
cells was an estimate made at ``LANES = 4`` before synthesis, and the locked
ceiling of 100,000 cells still applies. The measured counts are given in the README and
the run records.

LANES = 2 was chosen for two reasons. The tap-moment datapath drops to 8,000
cells, which brings the block nearer the estimate. More important, two lanes
halve the load of subcarrier updates on the filter-state port. At LANES = 4
the 16-leaf close bursts of the workload slowed two snapshot sets to 264 and
263 cycles (mean 257.5), against a cadence of 256. At two lanes a subcarrier
takes 32 cycles and a set 512 cycles, which the requirements accept for two
lanes.

Units and pipelines
===================

In the formulas below ``>>>`` is an arithmetic right shift, which rounds
toward minus infinity, and ``>>`` is a logical right shift of an unsigned
value. sat(v, a, b) limits v to [a, b], and sat32(v) limits v to
[-2\ :sup:`31`, 2\ :sup:`31` - 1]. Pipeline tables count rising edges of
``clk``, and cycle n lies between edges n and n + 1.

Ingest and snapshot buffers
---------------------------

Beat b of the packet of subcarrier s is written at address 16s + b of the
buffer being filled. Bits [63:0] (taps 0 and 1 of the beat) go to bank
``lo`` and bits [127:64] (taps 2 and 3) to bank ``hi``. Buffer A is held in
``u_bank_a_lo`` and ``u_bank_a_hi``, buffer B in ``u_bank_b_lo`` and
``u_bank_b_hi``, all inside ``u_snapshot``. Each buffer has a 16-bit valid
mask. The ingest pipeline is listed below.

=====  =====================================================================
Edge   Step
=====  =====================================================================
E      beat taken from ``snap_`` into the two-entry skid buffer
E + 1  write address and data registered, mask and buffer ownership updated,
       ``full_valid`` raised if the beat closes a set
E + 2  bank written
=====  =====================================================================

The whole mask of a buffer is cleared when the first beat of a new set is
accepted into it. At the first beat of a packet the subcarrier's bit is
cleared, and it is set only when ``tlast`` arrives on beat 16. Writes stop
after beat 16, so a long packet never wraps into another subcarrier. A set
closes at the ``tlast`` of the packet whose first beat has
``snap_tuser[4]`` high. Ingest then offers the buffer and its mask to the
datapath (``full_valid``, ``full_buffer``, ``full_mask``) and fills the
other buffer if it is free. If it is not, the skid buffer fills and
``snap_tready`` falls until the datapath releases a buffer.

The datapath raises ``full_release`` from a flop at the edge of its last
read, and ingest may write the released buffer from that same edge, so
back-to-back sets leave no gap. The unit port is named ``full_release``
because ``release`` is a SystemVerilog keyword. The skid buffer module
(``cte_skid_buffer``) also serves the command port. Its ``in_ready`` is a
register reset by ``reset_handshake``.

Tap-moment datapath
-------------------

The datapath reads the 256 addresses of a full buffer in order, whatever the
valid mask. Both banks of the buffer are read together. At LANES = 2 each
address is read once, and the wrapper's output register holds the word for
two lane cycles, taps 0 and 1 and then taps 2 and 3. A subcarrier takes 32
cycles and a set 512. The datapath never takes a buffer before the
filter-state clear after reset has finished (``clear_done``).

Each tap component v (I or Q, 16-bit signed) is rounded half up to 12 bits
and saturated::

    r(v) = sat((v + 8) >>> 4, -2048, 2047)
    e    = r(I)^2 + r(Q)^2                        (24 bits unsigned, at most 2^23)

For tap index k (0 to 15) and each filter f (0 xx, 1 xy, 2 yx, 3 yy) of a
subcarrier, the datapath forms the following unsigned sums::

    E_f  = sum_k e          (28 bits)
    M1_f = sum_k k * e      (30 bits)
    M2_f = sum_k k^2 * e    (34 bits)

The lane pipeline is listed below, counted from the edge I at which a lane
cycle is issued.

=====  =====================================================================
Edge   Step
=====  =====================================================================
I      read request registered
I + 1  bank read
I + 2  wrapper output register
I + 3  half-word select, rounding to 12 bits, fold to magnitude
I + 4  squares in carry-save form
I + 5  energy adder
I + 6  lane sums
I + 7  scaling by the tap group in carry-save form
I + 8  carry-save accumulation of the filter's sums
I + 9  sums resolved into a collect slot, or for filter 3 into the holding
       register with the three collected filters
=====  =====================================================================

The 12 sums of a subcarrier and its mask bit are handed to the normalizer
in the holding register. A subcarrier starts only while at most one other is
between its start and the normalizer, so a finished subcarrier always finds
room. If the normalizer or the filter unit is held up, a set takes longer
than 512 cycles and ``snap_tready`` stalls the source. Nothing is lost.

Normalizer
----------

The normalizer is sequential. It takes 16 steps per subcarrier with one
36x16 radix-4 Booth multiplier shared over two stages, whose operands are
registered one step ahead of it, a leading-zero count, the RECIP and
LOG tables as case tables and a bit-serial square root. The tables are
generated by ``scripts/gen_normalizer_tables.py`` and equal those of the
model. They are defined as follows for i = 0 to 255.

=========  ================================================  ==================
Table      Entry                                             Range
=========  ================================================  ==================
RECIP      floor(2^23 / (256 + i))                           32,768 to 16,416
LOG        floor(1024 * log2(1 + i / 256) + 0.5)             0 to 1,021
=========  ================================================  ==================

For a 32-bit value D > 0, lz is its number of leading zeros. Division
(N >= 0, N < 2^45) and the logarithm (Q.10) are then::

    div(N, D) = (N * RECIP[((D << lz) >> 23) & 255]) >> (46 - lz)
    log2q(v)  = (31 - lz(v)) * 1024 + LOG[((v << lz(v)) >> 23) & 255]

Quotients are kept to 18 bits, which is exact for any sum the datapath can
produce. The column sums pair xx with yx and xy with yy::

    E1 = E_xx + E_yx    A1 = M1_xx + M1_yx
    E2 = E_xy + E_yy    A2 = M1_xy + M1_yy

If E1 or E2 is 0, no word of the subcarrier is updated and the subcarrier is
counted as zero energy. Otherwise the four quantities are computed as
follows, all in 32-bit two's complement::

    DGD    = div(16 * A1, E1) - div(16 * A2, E2)          (1/16 tap, signed)
    Et     = E1 + E2
    mean   = div(16 * (A1 + A2), Et)
    square = div(256 * (M2_xx + M2_xy + M2_yx + M2_yy), Et)
    RD     = isqrt(sat(square - mean^2, 0, 2^18 - 1))     (1/16 tap, floor)
    SNR    = log2q(E_xx + E_yy) - log2q(E_xy + E_yx)      (signed Q6.10)

SNR is -32,768 when the direct energy E_xx + E_yy is 0 and 32,767 when the
cross energy E_xy + E_yx is 0, and otherwise it is saturated to [-32,768,
32,767]. The subcarrier quantities q0 to q3 are DGD, RD, SNR and Et
(below 2^30).

A subcarrier whose mask bit is clear is computed on zeros and passed on with
``sc_update`` low, as is one with zero column energy. Its ``sc_`` values are
then 0 and the filter unit writes nothing. A subcarrier with a clear mask bit
is counted only as invalid, never also as zero energy.

Leaf integrator
---------------

Each leaf has a round count r (0 to 4,095) and four 48-bit sums in flops.
Only records of subcarriers enabled in the active map are integrated. A
record of subcarrier s adds to the sums of its leaf l::

    S0 += phase increment     (sign-extended)
    S1 += timing increment    (sign-extended)
    S2 += error power         (zero-extended)
    S3 += signal power        (zero-extended)

If s is the last subcarrier of l and r = 2^w - 1, the window closes. The sums
and the settings captured with the record (w, n, k, both gains and the
report enable) go to scaling, and the sums and r are cleared. Otherwise, at
the last subcarrier of l, r is incremented. The closing sums are scaled to a
mean per record with RN[n] = floor(65536 / n + 0.5) for n = 1 to 16
(17 bits, RN[1] = 65,536)::

    phase, timing  m = sat32(((S >>> w) * RN[n]) >>> 16)
    error, signal  m = min(((S >> w) * RN[n]) >> 16, 2^31 - 1)

The integrator pipeline is listed below, counted from the edge at which the
record enters the port register.

=======  ===================================================================
Edge     Step
=======  ===================================================================
0        record in the port register, ``round_boundary`` and
         ``count_record`` taken from it
cycle 0  close, forward and keep terms looked up per subcarrier from the
         configuration, the leaf's sums read with a 16:1 select
1        operand register, round count updated, window, n, k, gains and
         report enable captured, ``claim_valid`` and ``claim_leaf`` driven
cycle 1  the loop, forwarded sum or stored sum (one of them is zero) into a
         48-bit adder
2        leaf sums written, a closing sum captured already shifted by the
         window, the scale RN[n] captured as Booth digit selects
3        scale multiply as Booth rows and a carry-save tree, registered as
         two rows
4        54-bit add, 16 fraction bits dropped, saturation into ``close_*``
=======  ===================================================================

The add-and-forward loop runs register to register through an OR, the
48-bit adder and the AND that selects the forward for the next record. It is
expected to set the clock, so its worst setup slack is reported on its own
in each run. The integrator switches leaves from one record to the next
without a bubble. The subcarrier counts 1 and 2 are folded into the window
shift, so the scale factor fits 15 bits and the multiplier needs 8 Booth
digits. Each leaf's sums sit behind their own clock gate.

The scale is decoded from n and Booth coded in the operand stage, and the
24 digit selects (negative, two and one for each digit) are captured at edge
2 in eight copies, one for the low 20 bits and one for the rest of the
partial products of each of the four multipliers. The window shift select
is likewise held in eight copies, one for each half of each shifted sum.
No select then drives more than about 24 gates. Until run R10 one decoded
scale fed all four multipliers and drove over 150 gates through buffer
trees, and the setup paths from ``closing_count`` through those trees to
``sum_row_q`` were among the worst at sign-off, and their routed timing
fell furthest from every estimate. The copies are registers of their own
(``cte_select_register``), because synthesis would merge equal registers.

The lookup selects of cycle 0 are built the same way. Each 24 bits of the
192 sum bits take the target (one-hot leaf), forward and keep selects from
a copy of their own (``cte_lookup_slice``, eight in all), fed by a copy of
the port register's index, so the 16:1 sum read and the gates in front of
the operand and forward registers see no select of more than 24 loads. In
run R11 the 192-load keep select alone set 19 of the 20 worst routed paths,
30 ps under the global route estimate. Neither change moves a result by a
cycle.

A restart after a configuration copy is a registered pulse per leaf
(``cfg_restart``) in the cycle after the copy. The integrator clears those
leaves at the end of that cycle by dropping their valid bits, which the
lookup reads as zero sums. The clear wins over the write-back of the add of
the index-15 record, a close decided in that add still emits its result, and
the add of the following record sees zero sums.

Filter unit
-----------

The filter-state SRAM (``u_filter.u_state``) holds one 64-bit word
{x[31:0], y[31:0]} per quantity at the addresses given in the Weiser-CTE
Interface, section 10. An update with input x and shift k writes::

    d  = sat32(x - y)
    y' = sat32(y + (d >>> k))
    word = {x, y'}

The second saturation is not built, because y' always lies between y and x.
An update costs two port cycles (read and write) and two pipeline stages.
The correction of a closed window is::

    corr_freq  = sat32((y'_phase  * gain_freq)  >>> 14)
    corr_clock = sat32((y'_timing * gain_clock) >>> 14)

A closing leaf claims the port while its record is in the operand register.
The claim drives the phase address straight to the macro, so the phase word
is read at edge 2 and the timing word at edge 3, and both are updated by two
filter datapaths in parallel. The full fast path is the correction latency
table in section 5.3. A claim is taken only when no earlier close is still
in the unit (until all four of its words are computed), which keeps the
corrections in close order. Otherwise the close enters the leaf queue with
all four words.

The 16-entry leaf queue holds the error and signal words of each close and
all four words of a close that was not claimed. Each entry has its own clock
gate. A queued close gives its correction two cycles after its timing word
is computed. A close with its report enable set gives its report one cycle
after its signal word is computed, with the y values just written. A close
that met a full queue would be dropped, but this cannot happen, because with
records in round-robin order a leaf closes at most once per 512 records, and
the queue retires a close at least every 18 cycles, so 16 closes leave it
within 288 cycles.

Subcarrier results wait in a holding register. The filter unit takes a
result only after the clear, and it takes the k of the subcarrier's leaf in
the active map (the map's leaf field, even when the subcarrier is disabled)
at that moment. ``count_updated`` pulses when a result with ``sc_update``
high is taken.

The leaf queue read of an update request (the entry and word of the leaf
word, and its k) takes its selects one-hot, captured with the request in
two copies of the 64 entry-and-word selects, one for each half of the word,
and one copy of the 16 entry selects for k. The choice between the queue and
the request's own value is held in two copies as well. No select of the
read drives more than 21 gates. Until run R10 the 4-bit entry number fed a
16:1 multiplexer of 132 bits, and the paths from ``request_entry`` to
``macro_value`` were among the worst at sign-off. The change moves no
result by a cycle.

The port takes one request per cycle in the priority order below. At most
four updates are in flight, and writes go ahead of reads, so a read never
passes an earlier update's write of the same word.

#. the 256-word clear after reset,
#. the timing read of a claimed close,
#. a request displaced by the claimed phase read, replayed two cycles later,
#. the write-backs of the claimed phase and timing words,
#. buffered update writes (four entries),
#. update reads, alternating between the leaf queue and the subcarrier
   holding register when both wait,
#. READ_STATE reads, one at a time.

When 16 leaves close in one round, the last correction leaves 114 cycles
after its record without snapshot traffic and up to 265 cycles after it with
subcarrier updates at the LANES = 4 rate (183 at LANES = 2). Subcarrier
results then wait up to 17 cycles for ``sc_ready``.

After reset the unit writes zeros to all 256 words in address order and then
raises ``clear_done``.

Command unit
------------

The command unit is built from ``cte_command`` with ``cte_command_parser``,
``cte_config``, ``cte_status_counters``, ``cte_report_writer`` and
``cte_report_drain``. It parses commands, holds the pending and active
configuration with the derived n and last values, and builds
acknowledgments and reports in the report queue.

Command beats pass a two-entry skid buffer of 65 bits (``tlast`` and data).
Only the final beat of a packet waits for the command register, so the
beats ahead of it keep flowing while a command waits. The checks run in the
order unknown opcode (1), wrong length (2) and out of range (3), with a beat
count that saturates at three.

A command executes when its acknowledgment has a slot and at least 8 queue
words are free. The 8 words are the acknowledgment's own 2 and 3 for a leaf
report admitted in the same cycle, and 3 more are kept as margin. The check
uses registers only, so ``report_valid`` stays off the command path.
The pending registers are written at the edge at which the command executes,
and the acknowledgment is written to the queue after it. The execution delay
after the final beat is accepted is listed below.

=============  =============================================================
Command        Pending registers written
=============  =============================================================
SET_MAP        about 18 cycles later, after a scan of one subcarrier per
               cycle that computes n, the last flags and the restart set
other          two edges later
=============  =============================================================

The SET_MAP scan compares the new map with both the active and the pending
map. A map that is changed and then changed back before the boundary
therefore restarts nothing. Once a copy has happened during a scan, the scan
compares against the pending map alone, so two maps sent back to back
restart a leaf only where its set of enabled subcarriers changes at a copy.
The unit executes at most one command per two cycles, and a READ_STATE holds
later commands until the filter unit answers. A READ_STATUS returns the
counter as it stands at the edge at which the command executes.

Pending values are copied to the active registers at the end of the cycle in
which the integrator flags a round boundary. A command that executes at that
same edge is not copied. It waits for the next boundary.

The report queue (``u_command.u_report_queue``) is a 128-word FIFO in the
128x64 SRAM. Leaf report words win its single port, and acknowledgment
writes and drain reads alternate when both wait. The words of one packet are
written back to back.

Queue words are counted as taken before they are written. The 3 words of a
leaf report are taken when it enters staging and the words of an
acknowledgment when its command executes, and both stay taken until the
drain reads them. A leaf report is admitted only when at least 11 words are
free, its own 3 and the 8 that a command needs. Otherwise it is dropped and
counted, because the leaf path never stalls. Reports alone therefore leave
at least 8 words free, so a slow sink delays commands but cannot stop them,
even with every leaf reporting. At most 122 words are taken at
any time, 120 and the 2 of an acknowledgment.

A READ_STATE acknowledgment is written only after its read, which can wait
behind a 16-leaf burst (the limit is given in the Weiser-CTE Interface,
section 6, and is 297 cycles at LANES = 4). Its 2 words were taken when the
command executed, so reports admitted in the meantime cannot use them and
the acknowledgment always finds room.

Leaf reports enter a one-entry staging register in front of the queue. A
staged report is written within 5 cycles, its 3 words behind at most the
second word of an acknowledgment, and consecutive reports leave the filter
unit at least 5 cycles apart. The next report therefore arrives at the
earliest in the cycle that writes the last word of the staged one, and the
register loads at the edge that ends that word. Staging needs no drop of its
own (review C5).

The drain keeps at most 4 words in reads in flight and its flop buffer, and
derives ``rpt_tlast`` from the type byte of each header word. ``rpt_tready``
drives the load of the ``rpt_`` output register and the pop of the drain
buffer directly, because a source cannot hold ``tvalid`` and advance on a
registered ``tready`` without repeating or losing a word. With
``rpt_tready`` held low the block keeps every word (Weiser-CTE Interface,
section 3). ``rpt_tdata`` has no reset, while ``rpt_tvalid`` and
``rpt_tlast`` have one. The command unit holds 67 clock gates.

Memories
========

The block holds six single-port SRAM macros, listed below. Each sits behind
a wrapper (``cte_sram_256x64`` or ``cte_sram_128x64``) that owns the macro
(instance ``u_macro``) and registers its read data next to the macro.

========================================  ===================  ========  ==============================
Instance                                  Macro                Size      Use
========================================  ===================  ========  ==============================
``u_snapshot.u_bank_a_lo``, ``_a_hi``     ``fakeram_256x64``   256 x 64  snapshot buffer A
``u_snapshot.u_bank_b_lo``, ``_b_hi``     ``fakeram_256x64``   256 x 64  snapshot buffer B
``u_filter.u_state``                      ``fakeram_256x64``   256 x 64  filter state
``u_command.u_report_queue``              ``fakeram7_128x64``  128 x 64  report queue
========================================  ===================  ========  ==============================

The requester registers enable and address at edge N, the macro reads at
edge N + 1 and the wrapper's read register loads at edge N + 2. The claimed
phase read of the filter unit is the one request driven from another unit's
register (the integrator's operand register). The chip enable is forced off
while ``scan_en`` is high. The macros have a 218 ps read access and 50 ps
setup and hold in a typical-only view, so they carry a 10% derate and
figures that depend on them are estimates. No output depends on the power-up
contents of a macro, because the sums of a subcarrier whose valid bit is
clear are replaced by zeros, the report queue is read only where it was
written, and the filter state is cleared after reset.

Budgets
=======

Throughput
----------

The sustained rates at 888 ps are listed below. The requirements ask for one
subcarrier snapshot per 16 cycles with four lanes and accept one per 32
with two.

============================  ======================  ======================
Stream                        LANES = 2 (built)       LANES = 4
============================  ======================  ======================
records                       1 per cycle             1 per cycle
subcarrier snapshots          1 per 32 cycles         1 per 16 cycles
snapshot sets (16)            1 per 512 cycles        1 per 256 cycles
============================  ======================  ======================

At LANES = 4 a set that meets a 16-leaf burst takes up to 271 cycles; at
LANES = 2 a set always takes 512.

Filter-state port
-----------------

At the worst sustained load the filter-state port is busy 25% of the cycles
with subcarrier updates (4 quantities of 2 cycles per 32 cycles) and 25%
with leaf updates (16 leaves of 8 cycles per 512 cycles at the shortest
window). The remaining 50% serve bursts and READ_STATE. Sixteen leaves
closing in one round need 128 port cycles, so the leaf queue has 16 entries.

Correction latency
------------------

The correction latency is counted from the edge that accepts a window's
last record to the edge after which ``corr_valid`` is high for that leaf.
The limit is 10 cycles without contention, where contention means an earlier
close still in the filter unit. The fast path takes 8 cycles whatever the
snapshot traffic, as listed below.

====  ===========================================================================
Edge  Step
====  ===========================================================================
0     last record in the port register
1     operand register, close known, the claim steers the state macro to the
      phase word
2     add, leaf sums shifted by the window, phase word read
3     first scaling stage, timing word read
4     ``close_*`` valid, phase and timing words in hand
5     first filter stage, phase and timing in parallel
6     new phase and timing values
7     first gain multiply stage, then the write-backs of both words
8     ``corr_`` port registers loaded, ``corr_valid`` high
====  ===========================================================================

Clocking, reset and test
========================

Clock
-----

The block has one clock, ``clk``, in the two modes listed below. Setup is
checked at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

=======  ========  ===================  ==================  =================
Mode     Period    Uncertainty setup    Uncertainty hold    ``scan_en``
=======  ========  ===================  ==================  =================
func     888 ps    25 ps                8 ps                low
shift    10 ns     25 ps                8 ps                high
=======  ========  ===================  ==================  =================

The ports are budgeted per interface from the mean clock arrival at the
registers, and the port registers are kept close to that arrival, as given
in the Weiser-CTE Integration Notes, section 4.

Clock gates are ``cte_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``,
with ``scan_en`` on the test enable. They gate each leaf's sums, the lane
pipeline and holding register, the normalizer, the filter datapath and each
leaf-queue entry. In the command unit they gate the header and command
registers, each pending configuration field, the active registers, each
status counter and the staging and drain entries. The synchronized reset is
ORed into the enable of every gate that clocks a register with a reset, so
gated registers are reset too.

The SRAM clock pins are balanced with the registers that drive them. The
flow takes them off the tree builder, which would clock them early, and joins
each to the leaf net of a nearby ungated flop, the wrapper's own output
register where there is one.

Reset
-----

``rst_n`` passes through ``cte_reset_sync`` (``u_reset``), three plain flops
in series that shift in the inverted ``rst_n``. They are plain flops because
no scan flop of the kit has an asynchronous reset, and they stay out of the
scan chains. The logic takes ``reset_logic`` (stage 3). The handshake flops
(``snap_tready``, ``rec_tready``, ``cmd_tready``, ``rpt_tvalid`` and
``corr_valid``) take ``reset_handshake`` (stage 2 or stage 3), so they fall
one edge before the logic enters reset and rise at the first edge at which
the logic runs again. No port therefore accepts a transfer at an edge that
resets the logic behind it. The edges seen at the ports are given in the
Weiser-CTE Interface, section 13.

Control registers have a synchronous active-high reset. Data registers whose
value is never used before it is written have none (``rpt_tdata`` among
them). After reset the filter unit clears its 256 words, and the tap-moment
datapath and the filter unit's subcarrier input wait for that clear. The
first leaf close comes much later, because a SET_MAP and at least 512
records must come first.

Test
----

The design is full scan with eight chains. The floorplan stage replaces
all flops except the three synchronizer stages by the kit's scan flop
(``SDFH``). After a first placement the scan flops are split by position
into eight vertical stripes of equal count, one for each chain. Each chain
climbs the west half of its stripe and returns down the east half, so both
ends lie near ``scan_in`` and ``scan_out`` on the south edge. The chain
lengths are given in the README and the run records.

Once the clock tree is built, each chain keeps its flops but is put in a new
order. Flops on one leaf clock net stay together, so the common clock path
cancels the on-chip variation on their shift paths. The leaf groups follow
in falling order of their FF clock arrival, in bins of 10 ps, with a
serpentine inside each bin. Gated branches arrive up to 25 ps before free
ones, and a shift path from an early flop into a late one needs hold buffers
(on the tree of run R03 the order took the hold misses before repair from
6,529 endpoints to 1,368).

In the RTL ``scan_in`` is unused and ``scan_out`` is tied low, and the
stitching removes the tie. ``scan_en`` drives the test enable of all clock
gates and forces the SRAM chip enables off. Shift runs at 10 ns. The flow
leaves ``scan_en`` free so that shift paths get hold repair, and times the
paths from ``scan_en`` over eleven functional cycles (one shift period),
because it switches only at the shift rate.

Floorplan
=========

The outline is a rectangle at 1.6:1 (width to height), sized for 54%
starting utilization of standard-cell plus macro area over core area. The
floorplan stage computes it from the synthesized netlist, with a 1.08 um
margin between die and core and the core rounded to whole rows and sites.
The size is frozen at RTL freeze by writing the computed die size into the
flow settings. The plan's estimate, before the first synthesis, was
5,800 um\ :sup:`2` of cells and 3,870 um\ :sup:`2` of macros, giving a core
of 9,670 / 0.54 = 17,900 um\ :sup:`2`, or about 169 x 106 um. The
synthesized area is larger (section 2). The RTL was frozen at commit
a8a9d6a, where the synthesized netlist held 10,762 um\ :sup:`2` of cells and
3,872 um\ :sup:`2` of macros. The frozen outline is given below.

=================  =========================
Item               Frozen value
=================  =========================
die                211.248 x 132.030 um
die area           27,891 um\ :sup:`2`
core               209.088 x 129.870 um
aspect ratio       1.600
utilization        53.9% at freeze
=================  =========================

From freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

The data flows from west to east. The SRAMs are placed unrotated, because
their M4 supply stripes must cross the M5 straps, flush with a core edge and
with pins facing the logic that uses them. The macro pins lie on the west
edge of the macro view, so a macro whose pins must face east is mirrored
(MY). No row lies within 2 um of a macro. The regions are listed below, with
positions as fractions of the core width from the west.

==========================  ========================================================
Region                      Contents
==========================  ========================================================
north, from 0.13            the four snapshot banks in one row, as two facing pairs
                            (``a_lo`` mirrored with ``b_lo``, ``a_hi`` mirrored with
                            ``b_hi``) around 12 um channels for write fan-out, hold
                            buffers and read multiplexers, the pairs back to back
north-west                  ingest, next to the ``snap_`` pins
under the banks             the lanes
south-west                  leaf integrator, next to the ``rec_`` pins
centre                      normalizer and filter datapath
south, from 0.58            filter-state SRAM, unmirrored, pins facing west
north-east, 0.12 from the   report queue SRAM, mirrored so its pins face east, with
east edge                   the command unit between it and the east edge
south edge, 0.40 to 0.54    ``clk``, ``rst_n`` and ``scan_`` pins
==========================  ========================================================

The signal pins follow the data flow. The edge and span of each interface
are listed in the Weiser-CTE Integration Notes, section 5.

Signals use M2 to M7 and clocks M4 to M7. The top owns every third M7 track
of the platform grid (pitch 64 nm), counted from the west edge, over the
whole outline. From the floorplan on, each reserved track carries an
obstruction over the whole die height, 1 nm narrower than a wire on each
side, because the grid generator takes a strap at exactly minimum spacing
from a wider one as touching and drops it. No block wire, via landing or
pin uses these tracks, and the abstract LEF leaves them free.

The power grid is listed below. The power pins are the M9 straps. Over each
SRAM, M5 straps join the macro's M4 supply stripes to the core M6 straps.

=========  ==============================================  =========  ===========================
Layer      Use                                             Width      Pitch
=========  ==============================================  =========  ===========================
M1, M2     rails along the rows                            0.018 um   0.54 um
M5         straps                                          0.12 um    5.4 um (2.4 um over SRAMs)
M6         straps                                          0.288 um   5.4 um
M7         VDD and VSS on the two free tracks of a group   one wire   14 groups of three tracks
M8, M9     straps                                          1.2 um     10.8 um
=========  ==============================================  =========  ===========================

The static IR drop limit, its power assumptions and its sharing with the top
are given in the Weiser-CTE Integration Notes, section 7.

LVT and RVT cells are used freely. SLVT cells are used only where slack
needs them and are at most 25% of the cells.

Verification plan
=================

The Python reference model (``model/cte_model.py``) is bit-exact and comes
before the RTL. ``tests/gen_cases.py`` runs it to write the scenario and
expected outputs of each run into ``tests/cases/``. The records come from a
32-bit xorshift generator that the generator and the testbench both hold.
The testbench is written from this specification and the Weiser-CTE
Interface by a different author than the RTL, and each run listed below is
checked bit-exact against the model.

==========  ======================================================================
Run         Content
==========  ======================================================================
workload    the sequence of ``leaves`` over three windows of each map, a
            record in each cycle and snapshot sets back to back, with the
            figures ``record_rate`` (at least 1.0 per cycle) and
            ``snapshot_cycles``, failing if a sustained set takes over 512
            cycles
latency     one leaf on four subcarriers, its closes moved by record gaps to
            four points of the snapshot cadence, with the figure
            ``correction_latency`` (at most 10 cycles)
commands    every opcode with unused operand bits set, unknown opcodes, wrong
            lengths and out-of-range operands, status reads, and records that
            show only accepted packets took effect
reconfig    window, k, gain and map changes in mid-window and on the round
            boundary where a window closes, 16 leaves closing in one round,
            interleaved map (leaf A, B, A), map rewrites that keep, change or
            restore a leaf's set, k of disabled subcarriers
reports     ``rpt_tready`` in the pattern 1,1,0,1,0,0, low on consecutive
            beats, random and held low, acknowledgments stalling ``cmd_``,
            READ_STATUS execution timed while the drain empties a full
            queue, reports dropped at every fill level of the queue, counter 4
snapshots   short first set right after reset, back-to-back sets, reuse of
            each buffer with packets missing, short, long, repeated and short
            last packets, zero-energy, identity, swapped, one-column,
            saturating and spread butterflies, and butterflies whose centroid
            products carry no bit between 2\ :sup:`26` and the quotient
reset       reset in mid-traffic on all interfaces with an acknowledgment half
            sent, a beat waiting on each port for the first cycle after reset,
            reset in mid-window, during the filter-state clear and with a set
            in the datapath
leaves      all 16 subcarriers on one leaf for two windows, then 16
            single-subcarrier leaves for two windows, every leaf at w = 5 with
            reports enabled and snapshot sets running, followed by a read of
            the whole filter state and the counters
==========  ======================================================================

The upper half of a status counter is reached only after 65,536 events. A
second testbench (``tests/counter_wrap_tb.sv``) takes all seven counters past
that point with real events at the ports, and no counter is preloaded. The
slowest sources set the length. Counters 1 to 3 see 16 subcarriers per
512-cycle set, and counters 4 and 6 see at most one window close per 32
records, so each needs about 2.1 million cycles. The five runs take about 8.6
million cycles in all, which Verilator simulates in about 30 s on idle cores.
Each run reads every counter with READ_STATUS one event short of the wrap, at
the wrap and after it, and compares the whole answer exactly with the events
sent. The read at the wrap is needed to catch a carry that comes one event
late, because the count is right again from the next event on. The bench is
run by the coverage and mutants checks as an extra bench, and the mutants
check tries it only on mutants that every run above has passed. An extra
bench counts for the coverage and mutants checks, but not in a release run
(``signoff run --release``).

The runs are listed below with the values that READ_STATUS must return, in
the order read. Every counter not named for a run must read 0.

==================  ======================================  ==============================
Run                 Content                                 Counter values
==================  ======================================  ==============================
``+test=records``   65,536 records with every subcarrier    0: 65,535, 65,536,
                    disabled, then 16 leaves of one         2,162,703, 2,162,704,
                    subcarrier each at w = 5 with reports   2,166,275
                    enabled and ``rpt_tready`` low, the
                    queue drained before each read except   4: 65,494, 65,494, 65,535,
                    the third and fourth of counter 4       65,536, 65,552

                                                            6: 65,535, 65,536, 65,635
``+test=updated``   4,095 sets of 16 well-formed packets    1: 65,535, 65,536, 65,552
                    with energy in both columns, then sets
                    of 15, 1 and 16 such packets            2: 1, 16, 16
``+test=invalid``   4,095 sets without a well-formed        2: 65,535, 65,536, 65,552
                    packet, alternately one 1-beat packet
                    and 16 packets of 17 beats, then sets   1: 1, 16, 16
                    of 1, 15 and 0 well-formed packets
``+test=zero``      as ``updated``, with the xy and yy      3: 65,535, 65,536, 65,552
                    filters zero
                                                            2: 1, 16, 16
``+test=rejects``   65,552 rejected packets of seven        5: 65,535, 65,536, 65,552
                    forms (error codes 1 to 3), each NACK
                    checked
==================  ======================================  ==============================

Counter 4 is checked against the window closes less the leaf reports that
left ``rpt_`` ahead of the answer. With ``rpt_tready`` held low the block
keeps 41 reports and drops the rest. The words that a full queue leaves free
still let two READ_STATUS execute, so counter 4 is read at its wrap with the
queue full. The bench takes the number of kept reports from the first drain
and fails if the second fill keeps a different number. The number of
``corr_valid`` cycles must equal the closes at every read.

A third testbench (``tests/queue_space_tb.sv``) checks the queue accounting
of the command unit at the ports. ``rpt_tready`` is held low from an empty
queue, and the drain then reads 5 words ahead of the sink, 4 in reads in
flight and its flop buffer and 1 in the ``rpt_`` output register. Records
flow while the queue fills, so each READ_STATUS of counter 0 shows the edge
at which it executed: one that must execute at once must do so within 50
cycles, and one that must wait only after ``rpt_tready`` rises 200 cycles
later. The bench has two runs, of about 7,000 cycles together, and is run by
the coverage and mutants checks as an extra bench.

==================  ===========================================================
Run                 Content and checks
==================  ===========================================================
``+test=reports``   16 leaves of one subcarrier each report at w = 5. The
                    queue is filled twice, each time until 64 more windows
                    have closed, and exactly 41 reports must leave ahead of
                    the first READ_STATUS answer each time. From an empty
                    queue report 41 finds 115 words taken and report 42
                    finds 118, and two READ_STATUS must then execute at once
                    (118 and 120 words taken) and a third must wait (122).
                    Behind two one-word acknowledgments report 41 finds 117,
                    the most at which a report is admitted, and report 42
                    finds 120; a READ_STATUS must then execute at once and
                    the next one wait. Counter 4 must read the closes less
                    the reports delivered.
``+test=commands``  125 SET_REPORT leave 120 words taken, the most at which
                    a command executes: a READ_STATUS must execute at once
                    and the next one (122 taken) wait. Then 126 SET_REPORT
                    leave 121, and a READ_STATUS must wait.
==================  ===========================================================

One fault remains out of the testbenches' reach. The chip enable of a
snapshot bank stuck high (``u_snapshot.u_bank_b_lo.chip_enable``) only adds
reads while the bank is idle. Their data reaches the lanes only on beats
without a valid tag, which are never summed, so the fault costs power
alone. With ``scan_en`` high the RTL disables the macro and the fault does
not, and no run drives ``scan_en`` high. The sign-off analysis that sets
such RAM changes aside does not conclude on this one within its time limit,
so it counts as a survivor.

The project's own checks cover what sign-off does not measure. They are
listed below with what runs them.

============================================  ==============================================
Check                                         Run by
============================================  ==============================================
outline ratio and starting utilization,       floorplan check on the placed design
macro orientation and keep-outs, pin edges,   (``make check-floorplan``), also in CI
routing layers, M7 reservation, scan chains,
SLVT share
worst setup slack of the leaf loop at or      ``scripts/leaf_loop_check.tcl`` on the final
above zero                                    database (``make leaf-loop``, part of
                                              ``make signoff``), also listed in each
                                              run's table
clock skew and insertion delay, port          ``scripts/clock_report.tcl`` at SS, TT and FF
registers (scan chain ends and the reset      on the final database (``make clock-report``,
synchronizer included) within 30 ps of the    part of ``make signoff``), failing on any
mean arrival                                  register over 30 ps
scan shift through all chains                 ``scripts/scan_shift_sim.py`` on the final
                                              netlist (``make signoff``)
no control output unknown after reset         ``scripts/four_state_sim.py`` in Icarus
                                              (``make test`` and ``make signoff``)
M7 reservation in the routed layout           floorplan check on the final database
                                              (``make signoff``)
abstract LEF: reserved M7 tracks free, pin    ``scripts/check_abstract.py``
edges, power pins on M9                       (``make signoff``)
Liberty models: every port, arcs within the   ``scripts/check_liberty.tcl`` at SS, TT and FF
port budgets, written without a driving       (``make signoff``)
cell
hand-off netlist equal to the final           ``scripts/check_handoff_netlist.py``
database, eight scan chains                   (``make signoff``)
============================================  ==============================================

Implementation flow
===================

The block is built by make in the stages ``synth``, ``floorplan``, ``pdn``,
``place``, ``cts``, ``grt``, ``route``, ``eco``, ``trim`` and ``finish``.
Each stage is one OpenROAD or Yosys script in ``flow/`` that reads the last
stage's database and writes its own, and it runs again only when the content
of its inputs or the settings it reads change. The settings are in
``flow/config.mk``, grouped by stage, with the reason for each margin.

ECO rounds
----------

The ``eco`` stage repairs the routed design on its extracted parasitics.
Each round extracts the routed database in a session of its own
(``flow/eco_extract.tcl``), because extraction drops the router's patches
from the database in memory, and then runs ``flow/eco.tcl`` on it. The
round times the design at SS, TT and FF and repairs when any of the
following miss:

* setup at SS or hold at any corner,
* the cells' slew and capacitance limits,
* a port register more than 30 ps from the mean flop arrival at SS,
* a flop clock pin over 60 ps of slew at TT.

Early port registers get a clock buffer in front of the clock pin, and the
tree buffers above late ones change to SLVT. Clock pins over
``ECO_CLOCK_SLEW_PS`` get a buffer beside them. Then ``repair_design``,
``repair_timing`` for setup and hold, and a delay buffer on the data pin of
any hold endpoint that ``repair_timing`` leaves. The nets that the repair
changes are timed on a Steiner estimate with the block's own extracted RC
per routed um, vias included (``flow/wire_rc.tcl``, written by
``scripts/fit_layer_rc.py`` from a routed extraction), and every other net
on the extraction. Hold is repaired to ``ECO_HOLD_MARGIN_PS`` (18 ps) and
trimmed to 13 ps, so that it ends at least 10 ps positive at FF, because a
flat top times a block's hold 4 to 6 ps worse than the block alone. The
hold repair keeps the
setup margin, because an endpoint can have a short path that needs hold and
a long one that needs setup. Port nets and port buffers
are held, so the port paths keep the timing that the budgets were closed
on. New and resized cells are legalized with every other cell locked, the
nets whose pins changed or moved get new guides from an incremental global
route, and the detailed router routes again those nets and the signal nets
of every cell within 1 um of a new or changed cell, on their guides
(``ECO_REROUTE=local``). The other nets keep the wires on which the repair
timed them. A pin beside a new cell can lose the access point of its old
wire, which stops the router (DRT-1231), and the round then runs once more
with every signal wire routed again (``ECO_REROUTE=all``). A round fails if
the router ends with any violation. The rounds go on until
one finds nothing to repair or ``ECO_ROUNDS`` have run. With
``ECO_REPAIR_ONLY=1`` a round stops after the repair and writes the
estimated timing, so that a repair can be judged before the route.

Flavour trim
------------

The ``trim`` stage changes cells of the ECO's routed database only to
another flavour of the same footprint, so no cell moves and no wire
changes, and the extracted parasitics stay valid. It runs three steps, and
a pass of any step is undone when it leaves setup at SS or hold at any
corner below the lesser of zero and its value before the pass, or a port
register earlier than ``TRIM_PORT_SKEW_PS`` before the mean.

#. Port registers later than ``TRIM_PORT_SKEW_PS`` after the mean flop
   arrival at any corner have the first tree buffer above them that is not
   SLVT changed to SLVT, the leaf buffer first, until a pass gains less
   than 0.5 ps (six passes at most).
#. Cells on paths with less than ``TRIM_SETUP_MARGIN_PS`` of setup slack at
   SS change to SLVT where every path through them keeps
   ``TRIM_HOLD_ROOM_PS`` of hold slack at every corner (four passes at
   most).
#. Cells and launching flops on paths with less than
   ``TRIM_HOLD_MARGIN_PS`` of hold slack at any corner change to the next
   slower flavour where every path through them keeps
   ``TRIM_SETUP_ROOM_PS`` of setup slack at SS (four passes at most).

Arrivals are read one corner at a time, because with several corners
loaded a pin's arrival property is the slow corner's.
