.. ---------------------------------------------------------------------------
.. r11_route_correlation.rst   Global route estimate against the extraction
.. ---------------------------------------------------------------------------

====================================================
Global Route Estimate against the Routed Extraction
====================================================

1. Runs
=======

R10's global route read +0.4 ps of setup at SS and its routed extraction
-30.8 ps. R10's databases are not on this machine, so the release 1.0 commit
3451707 was built again from an empty folder to the detailed route, on 8
threads (run R11). It repeated R10's reports exactly at every stage:

============  ========  =========  =======  ==========  =========
Stage         WNS (ps)  TNS (ps)   Hold FF  Leaf loop   Instances
============  ========  =========  =======  ==========  =========
place         -70.4     -12,558.6  -11.9    18.5        80,846
cts           -1.7      -2.1       9.8      33.0        87,682
global route  0.4       0.0        5.7      56.9        88,376
detail (RCX)  -30.8     -437.8     -0.7     -           88,376
============  ========  =========  =======  ==========  =========

The stage times were 57 s (synthesis), 480 s (placement), 561 s (tree),
1,505 s (global route) and 5,767 s (detailed route, 30 GB peak). The
extraction is flow/eco_extract.tcl on route.odb, as the ECO's first round
takes it.

``scripts/route_correlation.tcl`` made the path figures below in three
steps: ``routed`` (route.odb with the extraction, the 20 worst setup paths
at SS and the routed length and vias of each of their nets), ``estimate``
(grt.odb on ``estimate_parasitics -global_routing``, as the grt stage ends,
the same 20 paths traced pin by pin and edge by edge, and the estimate's
parasitics written as SPEF) and ``tables``. ``scripts/fit_layer_rc.py``
made the net totals and the fit.

2. Where the 31 ps go
=====================

The 20 worst extracted paths lose 28 to 43 ps each from the estimate. The
table splits the loss of each (positive is lost): launch clock arrival,
capture clock arrival, the setup check, and the cell and wire delays of the
data path.

===  ============================================  ========  =======  ====  ======  =======  =====  =====  =====
#    Endpoint                                      Estimate  Extract  Lost  Launch  Capture  Check  Cells  Wires
===  ============================================  ========  =======  ====  ======  =======  =====  =====  =====
1    u_leaf_integrator.operand_sum[1][40]          6.3       -30.9    37.1  -31.6   30.9     2.4    7.4    28.0
2    u_leaf_integrator.operand_sum[3][43]          6.7       -30.1    36.8  -31.6   31.0     2.5    7.4    27.6
3    u_leaf_integrator.operand_sum[3][3]           12.7      -29.9    42.6  -31.6   32.9     3.3    10.0   28.0
5    u_leaf_integrator.operand_sum[2][26]          13.2      -29.4    42.6  -31.6   33.1     3.2    10.1   27.8
18   u_filter.macro_value[27]                      16.2      -11.9    28.1  -32.4   28.9     3.0    5.9    22.7
20   u_leaf_integrator.operand_sum[3][47]          24.6      -3.1     27.7  -31.6   30.9     2.3    5.4    20.6
all  sum of the 20 paths                                              713   -632    624      51     160    511
===  ============================================  ========  =======  ====  ======  =======  =====  =====  =====

The clock tree is about 31 ps faster once routed, at the launching and at
the capturing register alike, so the clock costs these paths nothing. The
loss is in the data path, and nearly all of it sits in one wire of each
path. Nineteen of the paths start at ``u_command.cfg_restart`` or
``cfg_map_leaf`` and end at ``operand_sum``, through the net that carries
``lookup_keep`` to the 192 AND gates in front of the operand register.
repair_design has split it into nets of about 47 loads. Path 1, its last
three stages (ps, fF and ohm, estimate then extraction):

=====================  ====================  ==  ============  ============  ===========  =====  ====  ====================================
Driver                 Cell                  Fo  Cell ps       Wire in ps    Load fF      RCX R  Vias  Routed um
=====================  ====================  ==  ============  ============  ===========  =====  ====  ====================================
place7817/Y            BUFx6f_ASAP7_75t_L    3   32.2 / 31.0   1.5 / 1.4     14.3 / 12.7  1,451  23    M2 1, M3 11, M4 11, M5 3, M6 39
place7808/Y            BUFx6f_ASAP7_75t_SL   47  31.6 / 30.1   10.6 / 9.7    66.6 / 66.2  9,006  266   M2 15, M3 77, M4 59, M5 21, M6 10
_098153_/Y             AND2x4_ASAP7_75t_SL   1   53.1 / 61.2   90.5 / 118.8  0.8 / 0.7    115    5     M3 1
=====================  ====================  ==  ============  ============  ===========  =====  ====  ====================================

The 47-load net has the same capacitance in both views and routes on its
guides (182 um routed), but the wire delay to its far load is 90.5 ps
estimated and 118.8 ps extracted, and the slower edge costs the AND gate
another 8 ps. Path 18 is the filter's request mux of section 4 of
runs/r10_eco_correlation.rst, whose 72-load select net reads 60.8 ps
estimated and 80.1 ps extracted to its far load. The path nets, summed over
the 20 paths by their fanout, with the wire delay to the load on the path
and the delay of that load cell (ps and fF, extraction less estimate):

=================  ====  ======  =====  ==========
Net fanout         Nets  Cells   Wires  Load (fF)
=================  ====  ======  =====  ==========
1 to 3             218   -114.9  -6.5   -31.4
4 to 15            39    35.4    4.3    10.6
16 and more        20    171.9   513.7  -10.6
=================  ====  ======  =====  ==========

The one wide net of each path carries 686 of the 713 ps lost.

3. Wire totals
==============

The estimate's totals are not what is short. Over every routed net, by the
number of loads, the extraction reads less resistance and less capacitance
than the global route estimate (the estimate's SPEF at SS against the
extraction):

===========  ======  ==========  ==========  =====  ========  ========  =====
Loads        Nets    R estimate  R RCX       Ratio  C est pF  C RCX pF  Ratio
                     kohm        kohm
===========  ======  ==========  ==========  =====  ========  ========  =====
1            43,543  8,319       5,862       0.70   24.58     18.68     0.76
2 to 3       29,768  10,699      8,675       0.81   33.80     27.72     0.82
4 to 7       6,107   4,354       3,796       0.87   14.85     12.70     0.86
8 to 15      2,620   4,247       3,684       0.87   13.57     11.79     0.87
16 to 31     1,709   5,219       4,151       0.80   15.89     12.63     0.79
32 and more  438     2,614       2,404       0.92   6.71      5.78      0.86
===========  ======  ==========  ==========  =====  ========  ========  =====

The per-layer fit of the extraction (82,144 signal nets, 0.2% mean error on
resistance, 9.7% on capacitance) gives M2 29.8 ohm/um against the kit's
46.2, M3 31.3 against 36.3 and M4 18.0 against 20.3, capacitances 5 to 15%
under the kit's, and vias of 8.7 to 17.7 ohm as the kit has them. The
estimate thus takes too much resistance on every layer, and still gives too
little delay to the far loads of wide nets: within a global route cell it
joins each pin to the cell centre on its own, where the router chains the
pins of a wide net one after another.

4. The fitted table tried
=========================

The estimate step was run again on the same grt.odb with the fitted layer
and via values in place of the kit's. It reads the block at +6.4 ps
(against +0.4 ps with the kit's values and -30.8 ps extracted), and the 20
paths lose 46 to 64 ps each (713 ps in all with the kit's values, 1,117 ps
with the fit). Fitted layer values make the estimate faster everywhere and
leave the topology error of the wide nets as it was, so the flow keeps the
kit's layer values for the global route estimate. A placement estimate of
the same database (Steiner trees and the fit's 54.4 ohm/um and 0.168 fF/um
per routed um) reads the block at -52.8 ps but the 20 paths at +16 to
+55 ps, and is no better a predictor.

5. Cause and fix
================

The 31 ps are lost on the far loads of nets with 40 to 72 loads, which the
global route estimate joins as stars and the router as chains. The fix
belongs in the RTL, where these nets come from. The scale multipliers' and
the filter request mux's select nets were split into copies of at most
about 24 loads at 13df29d, and the integrator's lookup selects (the
192-load ``lookup_keep`` and ``lookup_forward`` and the one-hot
``lookup_target`` of the 16:1 sum read) at bc19626. The fitted table is
used where it helps, by the ECO's estimate of the nets that it changes
(flow/wire_rc.tcl, generated from this run's extraction).

Both changes were built on the unchanged flow to global route, on 6 threads
(R12 with the first, R13 with both):

============  ============  ========  =======  ==========  =========  ========
Run           Stage         WNS (ps)  Hold FF  Leaf loop   Instances  Area um2
============  ============  ========  =======  ==========  =========  ========
R11           global route  0.4       5.7      56.9        88,376     17,171
R12 13df29d   place         -107.3    -11.9    90.0        80,449     16,280
R12 13df29d   cts           -0.5      9.8      65.7        87,121     17,165
R12 13df29d   global route  7.8       4.9      58.9        88,261     17,251
R13 bc19626   place         -72.4     -11.3    81.0        84,969     16,572
R13 bc19626   cts           0.2       6.8      51.3        91,809     17,440
R13 bc19626   global route  6.0       -0.9     57.1        92,296     17,480
============  ============  ========  =======  ==========  =========  ========

The worst paths of R12 and R13 at global route run from ``close_phase`` to
the filter's fast update (``u_fast_phase.step_q``) through nets of a few
loads, and none through a split net. The lookup copies cost 4,000 instances
and 230 um2 of cells (1.3%). R13's hold at FF, -0.9 ps at ``snap_tdata[122]``,
is an input port path.

The target (global route within 5 ps of the routed extraction at SS, and
every one of the 20 worst paths within 10 ps) is judged on the routed
extraction of R13 or of the release run.

6. Not done
===========

* The estimate was not changed for the wide nets themselves (a pin-to-pin
  topology inside a global route cell is not an option of the tool).
* Hold was not traced. It falls from +5.7 ps to -0.7 ps at FF from the
  estimate to the extraction, and the ECO repairs it.
