.. ---------------------------------------------------------------------------
.. interface.rst   Ports, packets and ordering of the Weiser-CTE block
.. ---------------------------------------------------------------------------

=====================
Weiser-CTE Interface
=====================

.. sectnum::

Design
======

Weiser-CTE (top module ``weiser_cte``) is the per-leaf channel telemetry
engine of the hub DSP. It takes butterfly-equalizer tap snapshots on
``snap_``, carrier and timing recovery records on ``rec_`` and configuration
commands on ``cmd_``. It returns acknowledgments and leaf reports on ``rpt_``
and one frequency and clock-offset correction per closed leaf window on
``corr_``. All ports are synchronous to the single clock ``clk`` except
``rst_n``.

The algorithms behind the values seen here are given bit-exact in the
Weiser-CTE Specification, section 3, and are implemented by the Python
reference model (``model/cte_model.py``).

Ports
=====

The block has the following ports. Data fields are little-endian bit
vectors, and signed fields are two's complement.

================  ====  =====  =====================================================
Port              Dir   Width  Description
================  ====  =====  =====================================================
``clk``           in    1      clock
``rst_n``         in    1      reset, active low, asynchronous to ``clk``
``snap_tdata``    in    128    four complex taps of one snapshot beat
``snap_tvalid``   in    1      snapshot beat valid
``snap_tlast``    in    1      last beat of a subcarrier snapshot packet
``snap_tuser``    in    5      [3:0] subcarrier, [4] last packet of the set
``snap_tready``   out   1      snapshot beat accepted
``rec_tdata``     in    128    one statistics record
``rec_tvalid``    in    1      record valid
``rec_tuser``     in    4      subcarrier index of the record
``rec_tready``    out   1      high whenever the block is out of reset
``cmd_tdata``     in    64     command word
``cmd_tvalid``    in    1      command word valid
``cmd_tlast``     in    1      last word of a command packet
``cmd_tready``    out   1      command word accepted
``rpt_tdata``     out   64     report word
``rpt_tvalid``    out   1      report word valid
``rpt_tlast``     out   1      last word of a report packet
``rpt_tready``    in    1      report word taken
``corr_valid``    out   1      one cycle per closed leaf window
``corr_leaf``     out   4      leaf of the correction
``corr_freq``     out   32     frequency correction, signed
``corr_clock``    out   32     clock-offset correction, signed
``scan_en``       in    1      scan shift enable
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs
================  ====  =====  =====================================================

Each input is captured in a flop before any logic, and each output is
driven by a flop. The one exception is ``rpt_tready``, which drives the load
of the ``rpt_`` output register directly. ``rpt_tdata`` is valid only while
``rpt_tvalid`` is high and has no reset, so it can be unknown in simulation
before the first word. ``scan_en`` must be low in
functional operation. In the RTL ``scan_in`` is unused and ``scan_out`` is
tied to 0, because the chains are stitched in the layout.

Handshakes
==========

``snap_``, ``rec_``, ``cmd_`` and ``rpt_`` follow AXI4-Stream. A beat is
transferred at a rising edge of ``clk`` at which ``tvalid`` and ``tready``
are both high.

The slave ports ``snap_`` and ``cmd_`` drive a registered ``tready``. A beat
that arrives in the cycle in which ``tready`` falls is held in a two-entry
skid buffer and is not lost. ``rec_`` has no backpressure, so ``rec_tready``
is high in each cycle out of reset and the record source may send one
record per cycle. Gaps (``rec_tvalid`` low) are allowed.

``rpt_`` holds ``rpt_tdata``, ``rpt_tlast`` and ``rpt_tvalid`` stable until
the word is taken. No word is lost or repeated whatever the pattern of
``rpt_tready``, including ``rpt_tready`` held low for any time. With
``rpt_tready`` held low the block holds at most 127 words, 122 in the report
queue, 4 in the drain buffer and 1 in the output register.

``corr_`` is valid-only. ``corr_valid`` is high for exactly one cycle per
correction, and ``corr_leaf``, ``corr_freq`` and ``corr_clock`` are valid in
that cycle.

Record stream
=============

A record carries the statistics of one subcarrier for one round. The fields
of ``rec_tdata`` are listed below.

============  ============================  ======================
Bits          Field                         Format
============  ============================  ======================
[31:0]        phase increment               signed
[63:32]       timing increment              signed
[95:64]       error power                   unsigned
[127:96]      signal power                  unsigned
============  ============================  ======================

``rec_tuser`` holds the subcarrier index. Records arrive round-robin over the
subcarriers, and a round ends with the record of index 15. The record of
index 15 marks a round boundary whether or not subcarrier 15 is enabled.
Every accepted record is counted (counter 0), and a record of a subcarrier
that is disabled in the active map is otherwise ignored.

A leaf window of 2\ :sup:`w` rounds closes at the record of the leaf's
highest-indexed enabled subcarrier in the final round of the window. That
record produces one correction on ``corr_`` and, if the leaf's report
enable is set, one leaf report on ``rpt_``.

Snapshot stream
===============

A snapshot packet carries the four 16-tap filters of the 2x2 butterfly of
one subcarrier in 16 beats. ``snap_tuser`` is sampled at the first beat of a
packet and ignored on the other beats. Beat b (0 to 15) carries filter b/4
and taps 4(b mod 4) + j for j = 0 to 3. The filters are numbered as follows.

======  ========  =========
Filter  Name      Beats
======  ========  =========
0       xx        0 to 3
1       xy        4 to 7
2       yx        8 to 11
3       yy        12 to 15
======  ========  =========

Tap j of a beat is placed in ``snap_tdata[32j+31:32j]`` as {Q[15:0], I[15:0]},
both signed.

A set is a sequence of packets that ends with a packet whose first beat has
``snap_tuser[4]`` high. The set closes at the ``tlast`` of that packet,
whatever the packet length. A set normally holds the 16 subcarriers once
each, in any order.

A packet is well formed when ``snap_tlast`` is high on beat 16 and on no
earlier beat. Only a well-formed packet updates the filter words of its
subcarrier. A packet with ``tlast`` before beat 16 (short), after beat 16
(long), or a subcarrier with no packet in the set (missing), updates nothing
and is counted (counter 2). Beats after the 16th are discarded. If a
subcarrier is sent more than once in a set, the last packet for it decides.

The block holds two snapshot buffers. After reset ingest fills buffer A.
When a set closes, its buffer is handed to the tap-moment datapath and
ingest fills the other buffer, which starts with no subcarrier valid. The
datapath reads a set in 512 cycles, also while a burst of leaf closes holds
up the filter unit. If the other buffer is still being read, ``snap_tready``
stays low until it is released, so a source is stalled only when it sends
sets faster than the datapath reads them (Weiser-CTE Specification,
section 5.1).

Command packets
===============

A command packet is a sequence of 64-bit words on ``cmd_`` that ends with the
word that has ``cmd_tlast`` high. Its length is the number of words up to
and including that word. The header word contains the following fields.

========  ==============================================
Bits      Field
========  ==============================================
[63:56]   opcode
[55:48]   tag, echoed in the acknowledgment
[47:0]    operands
========  ==============================================

The opcodes and their operands are listed below. Operand bits not named are
ignored.

======  ===========  =====  ==========================================================  ==============
Opcode  Name         Words  Operands                                                    Range check
======  ===========  =====  ==========================================================  ==============
0x01    SET_MAP      2      header [15:0] enable mask (bit s for subcarrier s),         none
                            word 1 [4s+3:4s] leaf of subcarrier s
0x02    SET_WINDOW   1      [3:0] leaf, [11:8] log2 w                                   5 to 12
0x03    SET_SHIFT    1      [3:0] leaf, [12:8] k                                        0 to 15
0x04    SET_GAIN     1      [3:0] leaf, [31:16] frequency gain, [47:32] clock gain      none
0x05    SET_REPORT   1      [15:0] automatic report enable mask (bit l for leaf l)      none
0x06    READ_STATE   1      [7:0] filter-state address                                  none
0x07    READ_STATUS  1      [3:0] counter index                                         0 to 6
======  ===========  =====  ==========================================================  ==============

A packet is checked in the order of the error codes below, and the first
failing check gives the code.

====  ========================================================
Code  Meaning
====  ========================================================
1     unknown opcode (not 0x01 to 0x07)
2     length differs from the opcode's word count
3     operand out of range
====  ========================================================

A rejected packet changes no state except counter 5. Every packet, accepted
or rejected, gets exactly one acknowledgment, and acknowledgments appear in
command order.

Commands execute in order, at most one per two cycles. A command executes
at least two edges after its final word is accepted, and a SET_MAP about 18
cycles after, because its derived values are computed first. It executes
only when the acknowledgment of the previous command has been written to
the report queue and at least 8 queue words are free, and a READ_STATE holds
the next command until its word has been read. With ``rpt_tready`` high, a
READ_STATE is acknowledged within 218 cycles of its final word, or by edge
B + 299 (section 13) if that is later, because reads wait for the clear
after reset. A command always executes before its acknowledgment appears on
``rpt_``. While a command waits, the block takes the words of the following
packet up to its last word and one word more, and then ``cmd_tready`` falls.

Report stream
=============

The report stream carries the packet types listed below. The type is in
bits [63:56] of the first word, and ``rpt_tlast`` is high on the last word.

=====  ===========  =====  ==================================================================
Type   Name         Words  Content
=====  ===========  =====  ==================================================================
0xA0   ACK          1      [55:48] tag, [47:40] opcode, [39:0] zero
0xA1   NACK         1      [55:48] tag, [47:40] opcode as received, [39:32] error code,
                           [31:0] zero
0xA2   READ ACK     2      word 0 as ACK with type 0xA2, word 1 the state word (READ_STATE)
                           or the counter zero-extended to 64 bits (READ_STATUS)
0xB0   LEAF REPORT  3      word 0 [3:0] leaf and zero elsewhere, word 1 {timing y, phase y},
                           word 2 {signal y, error y}
=====  ===========  =====  ==================================================================

The y values of a leaf report are the filtered values of the leaf's four
quantities just written for the window that produced the report, so they
equal bits [31:0] of the leaf's four filter-state words at that time.
Packets never interleave, although ``rpt_tvalid`` may be low between the
words of one packet.

Packets wait in a report queue of 128 words. A word occupies the queue from
the moment its packet is admitted until the drain reads it out. A leaf
report is admitted when at least 11 words are free. Otherwise it is dropped and
counted (counter 4), because the leaf path never stalls. The 11 words are the
report's own 3 and the 8 free words that a command needs before it executes
(section 6), so reports alone never hold a command back, however slow the
sink. An acknowledgment is never dropped.

Configuration
=============

The configuration consists of the registers below. All of them return to
the default at reset.

==================  ==========  =====================  ==================  =========
Item                Per         Width                  Default             Legal
==================  ==========  =====================  ==================  =========
map leaf            subcarrier  4                      0                   0 to 15
map enable          subcarrier  1                      0 (all disabled)    0, 1
window log2 w       leaf        4                      5                   5 to 12
filter shift k      leaf        4                      4                   0 to 15
frequency gain      leaf        16, signed Q2.14       0x4000 (1.0)        any
clock gain          leaf        16, signed Q2.14       0x4000 (1.0)        any
report enable       leaf        1                      0                   0, 1
==================  ==========  =====================  ==================  =========

A command writes the pending registers at the edge at which it executes
(section 6). The pending values are copied to the active registers at the
next round boundary, which is the edge at which the record of index 15
leaves the record port register, one edge after the record is accepted.
That record and every earlier one use the old active values, and the next
record uses the new ones. A command that executes at that same edge waits
for the following boundary.

Because a command executes before its acknowledgment appears, a command
whose acknowledgment has appeared on ``rpt_`` before the index-15 record of
a round is accepted takes effect at that round boundary. A boundary that
falls between the acceptance of the command's last word and its
acknowledgment may or may not apply it (order free).

Two values are derived from the active map. The subcarrier count n of a
leaf is the number of enabled subcarriers mapped to it (0 to 16). A
subcarrier is the last of its leaf when it is the highest-indexed enabled
subcarrier mapped to that leaf.

At the copy, a leaf whose set of enabled subcarriers or whose window
differs between the old and the new active values restarts its window, with
its round count and sums cleared. A map that is changed and changed back
before the boundary therefore restarts nothing, and neither does a change
of the leaf field of a disabled subcarrier. A change of k, gains or report
enable restarts nothing and applies from the next record of the leaf. The
window, n, k, gains and report enable used to close a window are those
active at the window's last record. A window that closes on the boundary at
which new settings take effect is therefore closed, scaled, filtered and
multiplied under the old settings.

The k of a subcarrier quantity is the k of the leaf that the active map
field assigns to the subcarrier, also when the subcarrier is disabled. It is
taken when the filter unit accepts the subcarrier's result, some time after
the set has closed. Subcarriers are processed in index order.

Status counters
===============

Seven 32-bit status counters are read with READ_STATUS. They wrap, and
reset clears them.

=====  =================================================================
Index  Counts
=====  =================================================================
0      records accepted (every ``rec_`` beat)
1      subcarrier snapshots that updated their filter words
2      subcarrier snapshots skipped for a short, long or missing packet
3      subcarrier snapshots skipped for zero energy in a column
4      leaf reports dropped because fewer than 11 report queue words were
       free
5      command packets rejected (NACK)
6      corrections issued (``corr_valid`` cycles)
=====  =================================================================

Each subcarrier of a closed set is counted once in counter 1, 2 or 3. A
subcarrier with a short, long or missing packet is counted in counter 2
only, whatever its energy. A subcarrier is counted in counter 2 or 3 when
the normalizer finishes it and in counter 1 when the filter unit takes its
result, in index order.

READ_STATUS returns the counter as it stands at the edge at which the
command executes. Events counted before that edge are included and later
ones are not. A record is counted one edge after it is accepted and a
correction at the end of its ``corr_valid`` cycle. Counter 5 therefore
includes exactly the packets rejected ahead of the READ_STATUS in command
order.

Filter state
============

The filter state is 256 words of 64 bits, read with READ_STATE. Each word
holds {x[31:0], y[31:0]}, the last input of the quantity in bits [63:32] and
its filtered value in bits [31:0]. The address map is given below.

============  ==========================  ===========================================
Address       Word                        Quantity q
============  ==========================  ===========================================
8s + q        subcarrier s (0 to 15)      0 DGD, 1 RD, 2 SNR, 3 total tap energy
128 + 8l + q  leaf l (0 to 15)            0 phase, 1 timing, 2 error power,
                                          3 signal power
other         unused                      always read as 0
============  ==========================  ===========================================

After reset all words are 0. READ_STATE returns the word as stored at the
cycle in which it is read.

Corrections
===========

A closed leaf window produces one ``corr_`` cycle with ``corr_leaf`` set to
the leaf. ``corr_freq`` and ``corr_clock`` are the filtered phase and timing
values of the window multiplied by the leaf's frequency and clock gains and
saturated to 32 bits. Corrections appear in window-close order.

Without contention ``corr_valid`` is high after the eighth edge counted from
the edge that accepts the window's last record, whatever the snapshot
traffic, against a limit of 10. Contention means an earlier leaf close still
in the filter unit, which it leaves at most 32 cycles after its correction.
A close that meets contention is served from the leaf queue and may take
longer. The steps are listed in the Weiser-CTE Specification, section 5.3.

Ordering and collisions
=======================

Requests that can meet on one address or resource are resolved as listed
below. Where the order is free, a testbench must accept every listed
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Leaf close and subcarrier updates on the filter-state port
     - The closing leaf takes the port for its phase and timing words ahead
       of both queues. No update is lost.
   * - Leaf close and an earlier close still in the filter unit
     - The later close waits in the leaf queue. Corrections and leaf
       reports keep close order, and the latency of section 11 does not
       apply.
   * - Queued leaf words and queued subcarrier updates
     - The two queues alternate when both wait. Updates of one word take
       place in the order they were produced.
   * - READ_STATE and an update of the same word
     - The acknowledgment carries the word before or after the update (order
       free), never a mix of both.
   * - READ_STATE and the clear after reset
     - A read is served after the clear, so it returns 0 for any word not
       yet updated.
   * - READ_STATUS and events in the pipeline
     - The count stands at the edge at which the command executes, as given
       in section 9. Events between the command's last word and its
       acknowledgment may or may not be included (order free).
   * - Acknowledgments and leaf reports in the report queue
     - Acknowledgments follow command order and leaf reports follow
       window-close order. The order between an acknowledgment and a leaf
       report is free.
   * - Leaf report and a full report queue
     - With fewer than 11 free words the report is dropped and counted
       (counter 4). The leaf path never stalls.
   * - Command and a full report queue
     - The command waits for queue space and ``cmd_tready`` falls, as given
       in section 6. An acknowledgment is never dropped.
   * - Configuration command and records in flight
     - The change waits in the pending registers for the next round
       boundary, as given in section 8. A command that executes on the copy
       edge waits for the boundary after it.
   * - Configuration command and a round boundary before its acknowledgment
     - The boundary may or may not apply the command (order free). A
       boundary after the acknowledgment always applies it.
   * - Configuration command and a snapshot set in the datapath
     - Each subcarrier uses the k active when the filter unit accepts its
       result, so one set may use the old k for some subcarriers and the new
       k for later ones (order free).
   * - Snapshot packets and two busy buffers
     - ``snap_tready`` stays low until the datapath releases a buffer. No beat
       is lost.
   * - Reset and anything in flight
     - Everything in flight is discarded, as given in section 13.

Reset
=====

``rst_n`` is synchronized inside the block by three flops, and the logic
uses a synchronous reset. The edges seen at the ports are listed below.
Edge A is the first rising edge of ``clk`` that samples ``rst_n`` low and
edge B the first that samples it high again. Because ``rst_n`` is
asynchronous, either can come one edge later than expected.

=======  ==========================================================================
Edge     Seen at the ports
=======  ==========================================================================
A + 2    last edge with a transfer on any port, after which ``snap_tready``,
         ``rec_tready``, ``cmd_tready``, ``rpt_tvalid`` and ``corr_valid`` are low
A + 3    the logic enters reset, after which ``rpt_tlast``, ``corr_leaf``,
         ``corr_freq`` and ``corr_clock`` are 0
B + 2    last edge at which the logic is reset
B + 3    ``snap_tready``, ``rec_tready`` and ``cmd_tready`` high after this edge
B + 4    first edge at which a transfer is accepted
=======  ==========================================================================

From edge A + 3 to edge B + 3 no port accepts a transfer and no output is
valid. ``rpt_tvalid`` falls after edge A + 2 also when its word has not been
taken. A transfer at edge A + 2 or earlier completes on the port, but what it
carried is discarded with everything else in flight.

A reset in mid-traffic discards the following:

* partially received snapshot and command packets,
* both snapshot buffers, with both valid masks cleared and ingest back on
  buffer A,
* leaf sums and round counts, and leaf results waiting for the filter unit,
* the report queue and the ``rpt_`` drain buffer, including a packet
  partly sent,
* the status counters,
* the configuration, pending and active, which returns to the defaults.

Beats of a cut packet that are sent after reset are taken as a new packet.
A transfer is accepted from the first cycle in which the port's ``tready``
is high.

After reset the filter unit writes 0 to all 256 filter-state words, one per
cycle in address order. Snapshot sets and READ_STATE reads wait for this
clear. The first possible leaf close comes later, because a SET_MAP and a
window of at least 512 records must come first.
