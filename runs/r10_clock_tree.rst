.. ---------------------------------------------------------------------------
.. r10_clock_tree.rst   Clock arrival spread and hold buffers of R09
.. ---------------------------------------------------------------------------

=============================================
Clock Arrival Spread and Hold Buffers of R09
=============================================

1. Run
======

This study builds nothing. It reads R09's final database with its extracted
parasitics (final.spef) at SS, TT and FF, in the func mode with ``scan_en``
free as the flow times it, and the stage databases place.odb, cts.odb,
grt.odb, route.odb and eco.odb of the same build folder to find the stage
that inserted each cell. Every figure below, apart from the specification's
estimates and the log lines quoted, was written by
``scripts/clock_tree_study.tcl``, run from the repository with the make
settings in the environment::

    STUDY_DB=$BUILD/final.odb STUDY_SPEF=$BUILD/final.spef \
    STUDY_STAGES="$BUILD/place.odb $BUILD/cts.odb $BUILD/grt.odb $BUILD/route.odb $BUILD/eco.odb" \
    STUDY_OUT=clock_study.txt HOLD_MARGIN_PS=10 THREADS=3 \
    openroad -no_init -no_splash -threads 3 -exit scripts/clock_tree_study.tcl

The session took 3 minutes and 4.6 GB. Its flop arrivals at SS (348.2 /
398.4 / 460.0 ps, 15,352 flops) are the ones ``scripts/clock_report.tcl``
gave at R09's sign-off.

2. Arrival by group
===================

The sinks are grouped by the first clock gate (``ICGx*``, the
``cte_clock_gate`` instances) above them. Ungated flops hang on the register
tree ``clk_regs``. CTS builds a tree of its own for each gated net, and the
103 gates themselves sit on the tree of the clk net. Late arrivals are given
in ps, with the depth in cells from the clk port.

========================================  ======  =====  =====================  =====================
Group                                     Sinks   Depth  SS min / mean / max    FF min / mean / max
========================================  ======  =====  =====================  =====================
all flops                                 15,352  7-13   348.2 / 398.4 / 460.0  203.1 / 235.0 / 270.4
ungated flops                             4,164   13     383.3 / 406.5 / 429.6  229.2 / 243.1 / 262.2
gated, ``u_config.active_clk``            832     9-10   348.2 / 354.9 / 383.9  203.1 / 208.7 / 225.2
gated, ``u_parser.header_clk``            64      11     357.1 / 360.0 / 362.5  211.2 / 213.8 / 216.0
gated, ``u_tap_moments`` lanes            551     7      374.5 / 381.1 / 390.8  213.2 / 220.0 / 228.4
gated, ``u_filter`` entries (16)          2,704   8-10   355.1 / 389.8 / 460.0  205.6 / 228.1 / 270.4
gated, ``u_leaf_integrator`` leaves (16)  3,072   9-10   388.3 / 413.3 / 427.7  223.8 / 242.4 / 255.3
port registers                            697     7-13   377.4 / 406.5 / 417.2  217.5 / 247.1 / 262.2
clock gates                               103     3-10   188.1 / 281.8 / 338.5  113.0 / 169.8 / 204.1
SRAM clock pins                           6       13     421.8 / 431.8 / 444.6  258.9 / 267.1 / 280.6
========================================  ======  =====  =====================  =====================

The other gated families (the command unit's counters, staging entries,
leaf gates and parser, the filter datapath, the normalizer and the tap
moments' hold clock) lie between 388 and 408 ps on their means at SS. TT
follows SS (254.3 to 338.1 ps, ungated 283.7 to 318.7 ps). The study's
report lists every family at every corner.

The flop arrivals at SS, in bins of 10 ps, ungated and gated::

    ss 340-350      0    53  ##
    ss 350-360      0   826  #################
    ss 360-370      0   790  ################
    ss 370-380      0   503  ###########
    ss 380-390    246  1337  ################################
    ss 390-400    337  2516  ##########################################################
    ss 400-410   2140  2310  #########################################################################################
    ss 410-420   1423  2103  #######################################################################
    ss 420-430     18   746  ################
    ss 430-440      0     1  #
    ss 440-450      0     0
    ss 450-460      0     3  #

3. Where the spread comes from
==============================

The ungated flops span 46 ps at SS. The gated branches set both ends of the
111.7 ps:

* The early end is ``u_command.u_config.active_clk`` (the configuration
  registers, 832 flops at 348.2 to 383.9 ps) and ``u_parser.header_clk``.
  Their gates hang high on the clk net's tree and the trees below them are
  shallow (9 to 11 cells against 13 for the register tree).
* The late end is four flops behind the ECO's clock slew buffers
  (``eco1_clkslew_7`` to ``_11``, BUFx4, added for TT slew):
  ``u_filter.g_entry[15].entry_data[12]``, ``[103]`` and ``[2]`` at 454.8
  to 460.0 ps and ``g_entry[8].entry_data[103]`` at 430.9 ps. Without them
  the latest flop is ``u_command.queue_address[6]`` at 429.6 ps, and the
  spread is 81.4 ps.
* Each clock gate adds 34 to 44 ps of cell delay at SS. The tap-moment
  lanes pass two gates (63 ps) and still arrive early, because their tree
  is only 7 cells deep.

The register tree is balanced against the gated trees by six BUFx16f delay
buffers at its root (``delaybuf_38_clk`` to ``delaybuf_43_clk``, 142 ps at
SS on the worst setup path). They set the insertion delay of the ungated
flops, not the spread. Wires make 60.5 ps of an ungated flop's 406.5 ps at
SS, and the leaf wire to the flop only 0.8 ps on average. The tree cells by
level at SS (level 1 is driven from the clk port, odd levels shown) show
that the spread comes from branches of different depth, not from any one
level:

=====  =====  =====  ============  ==========  ===========
Level  Cells  Gates  Output (ps)   Cell (ps)   Wire in (ps)
=====  =====  =====  ============  ==========  ===========
1      2      0      66.7-86.2     36.9        39.5
3      6      0      110.1-187.5   34.1        6.5
5      21     5      152.4-300.9   30.7        1.8
7      138    12     194.8-387.4   34.7        3.6
9      518    25     247.5-430.9   35.6        3.9
11     231    9      312.0-404.6   31.1        3.0
13     423    0      381.9-421.3   35.0        6.2
=====  =====  =====  ============  ==========  ===========

The longest wires of the tree are listed below (delay in ps, distance in um
from the driver's output pin to the load pin).

==========================================  ====================  =====  =====  ========
Driver and load                             Driver                SS     FF     Distance
==========================================  ====================  =====  =====  ========
``clkbuf_leaf_89`` to ``u_bank_a_lo`` clk   BUFx12_ASAP7_75t_L    50.1   47.5   60.7
``clkbuf_leaf_81`` to ``u_bank_b_lo`` clk   BUFx12_ASAP7_75t_L    35.6   33.6   42.1
``clkbuf_5_11__f`` to ``clkbuf_leaf_112``   BUFx16f_ASAP7_75t_SL  30.8   32.7   43.2
``clkbuf_5_11__f`` to ``clkbuf_leaf_105``   BUFx16f_ASAP7_75t_SL  30.6   32.4   60.1
``clkbuf_leaf_205`` to ``u_report_queue``   BUFx12_ASAP7_75t_L    26.7   25.2   24.6
==========================================  ====================  =====  =====  ========

``clkbuf_5_11__f_clk_regs`` drives 18 leaf buffers over 25 to 31 ps of wire
at SS (27 to 33 ps at FF), the ingest input registers among them. R09's trim
made it SLVT, and the port registers stay within -21.0 to +18.9 ps of the
mean flop arrival at SS.

The SRAM clock pins arrive 33 ps after the mean flop at SS. flow/cts.tcl
joins each pin to the leaf net of the nearest ungated flop, looked for first
inside the macro's wrapper and measured from the macro's origin, not from
its clock pin. The chosen leaves end 21.9 to 50.1 ps of wire from the pins,
while their own flops are clocked at 392 to 430 ps:

================================  ==========  ====================  ===========  ==========
SRAM                              Clock (ps)  Leaf                  Leaf flops   Wire (ps)
================================  ==========  ====================  ===========  ==========
``u_command.u_report_queue``      444.6       ``clkbuf_leaf_205``   419.2-429.6  26.7
``u_filter.u_state``              431.7       ``clkbuf_leaf_328``   412.8-421.7  20.2
``u_snapshot.u_bank_a_hi``        422.0       ``clkbuf_leaf_137``   397.5-404.1  25.2
``u_snapshot.u_bank_a_lo``        440.6       ``clkbuf_leaf_89``    392.3-400.2  50.1
``u_snapshot.u_bank_b_hi``        421.8       ``clkbuf_leaf_138``   400.7-403.5  21.9
``u_snapshot.u_bank_b_lo``        430.1       ``clkbuf_leaf_81``    397.3-401.1  35.6
================================  ==========  ====================  ===========  ==========

4. Hold buffers
===============

Every hold buffer is a ``BUFx2_ASAP7_75t_R`` named ``hold<n>`` (no HB cell
and no ``eco1_holddly`` buffer is in the database). The stage that inserted
each one is the first stage database holding its name. The route and the
trim add and remove none. A buffer is placed by the endpoints within eight
cells of its output: at an SRAM input if any is an SRAM data, address or
enable pin, else on a scan path if any is a scan input (SI), else at flop
data (D).

======  ===========  =========  ======  ============  =====  =====  ==========
Stage   SRAM inputs  Scan (SI)  Data    Scan enable   Total  Area   Log line
======  ===========  =========  ======  ============  =====  =====  ==========
cts     726          1,329      1,771   2             3,828  279.1  3828
grt     336          116        91      0             543    39.6   543
eco     78           251        210     1             540    39.4   279
total   1,140        1,696      2,072   3             4,911  358.0
======  ===========  =========  ======  ============  =====  =====  ==========

Area is in um2, 2.7% of the 13,341 um2 of cells. 1,736 of the buffers are
driven by another hold buffer, in chains. The CTS and global-route logs
agree with the databases (``[INFO RSZ-0032] Inserted 3828 hold buffers.``
and ``Inserted 543``), but the ECO's log reads ``Inserted 279 hold
buffers.`` where eco.odb holds 540 new ``hold`` cells (hold17717 to
hold18262). The difference is not explained.

The Weiser-CTE Specification (section Sizing) estimates about 2,200 hold
buffers at the SRAM inputs and 3,000 on scan shift paths:

====================  ========  ======
Hold buffers          Estimate  R09
====================  ========  ======
SRAM inputs           2,200     1,140
scan shift paths      3,000     1,696
flop data             -         2,072
total                 5,200     4,911
====================  ========  ======

The chain order by leaf and arrival (Specification, section Test) keeps the
scan paths near zero skew, so the scan count stays at about half the
estimate. Functional hold at flop data pins, which the estimate does not
name, takes the largest share.

5. Would a tree change pay
==========================

The worst hold path at FF into each endpoint behind a hold buffer gives the
skew (the capture clock's late arrival minus the launch clock's, at FF) and
the hold buffers on the path. Slack and skew are given as minimum, mean and
maximum. BUFx2 hold buffers add 13.0 to 14.6 ps each at FF.

======  =========  =====================  =====================  =======
Class   Endpoints  Hold slack at FF (ps)  Skew (ps)              Buffers
======  =========  =====================  =====================  =======
SRAM    432        7.8 / 22.0 / 47.1      -2.1 / +17.6 / +47.7   1,579
scan    1,268      10.2 / 19.8 / 47.1     -13.2 / +0.9 / +21.9   1,721
data    1,426      11.1 / 32.0 / 147.9    -34.2 / +4.0 / +39.5   2,617
======  =========  =====================  =====================  =======

A buffer shared by several endpoints is counted on each of their paths, so
the counts below are upper bounds. They give the buffers whose delay the
slack over the 10 ps repair margin would cover, now, with the capture clock
earlier, and with no skew:

======  ===  ===========  ===========  ===========  ========
Class   Now  10 ps early  20 ps early  30 ps early  No skew
======  ===  ===========  ===========  ===========  ========
SRAM    201  516          816          1,107        738
scan    134  1,110        1,546        1,709        331
data    472  1,240        1,767        2,117        835
======  ===  ===========  ===========  ===========  ========

Only the SRAM row can be moved by the tree alone, since an earlier capture
clock for all scan or data endpoints also moves their launch clocks. A
clock pin on a leaf of its own next to the macro would clock each SRAM at
about its leaf flops, 20 to 45 ps earlier. That would spare roughly 300 to
600 more SRAM hold buffers, at most 44 um2 (0.3% of the cell area). The
SRAMs have room for it: the worst setup slack at an SRAM input is 302.5 ps
(``u_bank_a_lo``), and paths out of the SRAMs gain.

For setup, the worst 200 endpoints at SS were read with their launch and
capture clocks. The skew helps on 123 of them (mean +13.9 ps, -25.2 to
+67.1 ps):

=====  ===========================================  ======  =======  ======
Slack  Launch to capture                            Launch  Capture  Skew
=====  ===========================================  ======  =======  ======
20.7   ``closing_count[1]`` to ``sum_row_q[45]``    409.4   402.8    -6.6
23.2   ``request_entry[1]`` to ``macro_value[0]``   406.3   417.2    +10.9
26.1   ``cfg_map_leaf[23]`` to ``operand_sum``      355.7   409.8    +54.0
26.2   ``state_read_data[13]`` to ``step_q[18]``    411.2   391.9    -19.3
29.8   ``cfg_map_enable[13]`` to ``operand_sum``    348.6   413.7    +65.2
=====  ===========================================  ======  =======  ======

The early ``active_clk`` branch launches the leaf map (``cfg_map_leaf``,
``cfg_map_enable``) 41 to 65 ps before the integrator's operand registers
capture, and those paths have 26 to 30 ps of slack. A tree balanced to zero
skew would leave them 25 to 35 ps short. The worst path itself loses only
6.6 ps to skew, and the filter's ``step_q`` paths about 20 ps.

The verdict is to leave the tree as built. Its spread pays on the leaf-map
paths, the gain on the worst path is at most 6.6 ps, and the scan hold
buffers are not caused by skew. The one change worth carrying into the next
rebuild of the tree is to join each SRAM clock pin to a leaf by the pin's
position (or a leaf buffer of its own next to the pin), for up to about 600
fewer hold buffers. On its own it does not pay for a new tree, because that
means a new global and detailed route (about 80 minutes) and ECO round, and
each route has lost about 29 ps of setup from the repair's estimate.

6. What remains
===============

* The spare buffer counts are estimates from slack and mean buffer delay.
  No tree was rebuilt and no repair was run to confirm them.
* The ECO's hold buffer count (279 in its log, 540 in eco.odb) is not
  explained.
* Skews are taken from late arrivals at one corner, without the derates and
  the common-path credit that the timer applies. The slacks are the timer's
  own.
* Shift mode was not read. Scan paths were timed in the func mode with
  ``scan_en`` free, as the flow repairs them.
* Setup skew was read for the worst 200 endpoints at SS only.
