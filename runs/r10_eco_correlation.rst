.. ---------------------------------------------------------------------------
.. r10_eco_correlation.rst   ECO estimate against the routed extraction
.. ---------------------------------------------------------------------------

=================================================
ECO Repair Estimate against the Routed Extraction
=================================================

1. Run
======

This study is an analysis of R09's databases and changes no flow file. Every ECO
route since R06 lost about 29 ps of setup at SS from the repair's own
estimate to the routed and extracted result (R06 29.8 ps, R07 29.7 ps, R08
29.0 ps). R09's build folder holds the ECO database that R08's round wrote
(R09 reused it unchanged), so the pair studied here is the same:

=====================================  ============================================
R09's routed database                  route.odb, the ECO's input
its extraction                         eco_round1.spef (flow/eco_extract.tcl)
R09's ECO database                     eco.odb, repaired and routed again
its extraction                         trim.spef, as the trim stage reads it
=====================================  ============================================

``scripts/eco_correlation.tcl`` made every figure below. It runs one step a
session, named by ``ECO_STUDY_STEP``, from the repository with ``BUILD``
pointing at a scratch build folder that holds copies of route.odb and
eco_round1.spef, and with the ECO settings of flow/config.mk in the
environment (``ECO_SETUP_MARGIN_PS=30``, ``ECO_HOLD_MARGIN_PS=12``,
``ECO_SLEW_MARGIN=35``, ``ECO_MAX_FANOUT=0``, ``ECO_PORT_SKEW_PS=25``,
``ECO_CLOCK_SLEW_PS=55``, ``CTS_BUFFERS``):

* ``repair`` (openroad) runs flow/eco.tcl itself in two pieces, up to the
  repaired timing report and then through legalization and the incremental
  global route, and reads the estimate's 20 worst setup paths at SS, the
  routed length of every net of R09's routed database, the touched nets and
  the guides of every net;
* ``routed`` (openroad) loads R09's ECO database and its extraction as
  flow/trim.tcl does (SDC read again on the parasitics), traces the same 20
  paths pin by pin and edge by edge, and reads its own 20 worst paths and
  the routed length of every net;
* ``rc`` and ``tables`` (tclsh) fit per-layer R and C to both extractions
  and print the tables.

All ran on 4 threads: the repair-only check in 7 min 19 s (5.1 GB peak),
``repair`` in 12 min 54 s (7.2 GB), ``routed`` in 5 min 31 s (6.2 GB).

2. The repair reproduced
========================

``flow/eco.tcl`` with ``ECO_REPAIR_ONLY=1`` on copies of R09's routed
database and its extraction repeated the ECO log of the build folder line
for line, and its ``eco1_repaired_timing.txt`` and
``eco1_repaired_setup_paths.txt`` are identical to the build folder's::

    [INFO RSZ-0038] Inserted 118 buffers in 95 nets.
    [INFO RSZ-0051] Resized 64 instances: 12 up, 0 up match, 0 down, 52 VT
    [INFO RSZ-0032] Inserted 279 hold buffers.
    wns_ss_ps           30.1
    hold_ff_ps          12.0

The ``repair`` step read the same (setup 30.1 ps, hold 26.1 ps at SS and
12.0 ps at FF) and found 1,564 touched nets after legalization, as the
round's own line did. The ``routed`` step read R09's ECO database at setup
1.1 ps, hold 23.3 ps at SS and 1.3 ps at FF, the trim stage's ``trim_in``
figures. Its routed length, summed from the wires, is 538,637 um against
the router's 538,750 um.

3. The estimate's worst paths after the route
=============================================

The estimate's 20 worst setup paths at SS lose little once routed and
extracted. The table gives each path's slack in both views and splits the
loss (positive is lost): launch clock arrival at the start flop, capture
clock arrival at the end flop, the setup check (uncertainty, pessimism
removal and library setup), cell delays and wire delays of the data path.

===  ================================================  ========  =======  ====  ======  =======  =====  =====  =====
#    Endpoint                                          Estimate  Extract  Lost  Launch  Capture  Check  Cells  Wires
===  ================================================  ========  =======  ====  ======  =======  =====  =====  =====
1    u_filter.u_fast_timing.step_q[18]                 30.1      26.2     3.9   -0.7    0.3      0.0    4.3    0.0
2    u_leaf_integrator.operand_sum[0][19]              30.2      28.2     2.0   -0.2    0.7      -0.1   3.3    -1.7
3    u_filter.u_fast_timing.step_q[7]                  30.5      27.9     2.6   -0.7    0.3      0.0    2.9    0.1
4    u_leaf_integrator.u_scale_error.sum_row_q[39]     30.5      33.6     -3.2  -0.2    0.0      0.0    -1.6   -1.3
5    u_filter.u_fast_phase.step_q[6]                   30.5      29.1     1.5   -0.6    0.4      0.0    -0.2   1.9
6    u_leaf_integrator.u_scale_phase.sum_row_q[16]     30.7      29.1     1.6   0.0     0.5      0.0    1.5    -0.3
7    u_leaf_integrator.u_scale_signal.sum_row_q[39]    30.7      32.7     -2.0  0.0     0.5      0.0    0.2    -2.7
8    u_filter.macro_value[0]                           30.9      23.2     7.7   -0.6    0.7      -0.1   3.1    4.6
9    u_filter.u_fast_timing.step_q[27]                 31.0      26.7     4.3   -0.7    0.3      0.0    4.8    -0.1
10   u_leaf_integrator.g_leaf[13].leaf_sums[142]       31.0      28.1     3.0   -0.7    -0.1     -0.1   4.3    -0.5
11   u_filter.u_fast_phase.step_q[28]                  31.2      29.9     1.3   -0.6    0.2      0.1    -1.2   2.7
12   u_leaf_integrator.operand_sum[3][42]              31.4      35.5     -4.2  -1.1    0.9      -0.3   -5.1   1.4
13   u_leaf_integrator.closing_shifted[1][34]          31.4      31.1     0.3   -0.8    0.0      0.0    1.8    -0.8
14   u_filter.u_fast_timing.step_q[15]                 31.5      28.9     2.6   -0.7    0.3      0.0    2.9    0.1
15   u_filter.u_fast_timing.step_q[6]                  32.2      33.4     -1.2  -0.8    0.3      0.0    -1.2   0.5
16   u_leaf_integrator.u_scale_timing.sum_row_q[31]    32.3      32.4     -0.1  -0.2    0.0      0.0    0.0    0.1
17   u_leaf_integrator.u_scale_signal.carry_row_q[14]  32.4      35.0     -2.6  -0.2    0.7      0.0    0.3    -3.4
18   u_leaf_integrator.operand_sum[1][47]              32.4      32.4     0.0   -0.2    0.7      0.0    1.0    -1.5
19   u_leaf_integrator.operand_sum[3][27]              32.6      33.2     -0.6  -1.1    0.6      0.0    -0.3   0.2
20   u_leaf_integrator.operand_sum[1][34]              32.6      33.4     -0.8  -1.1    0.1      0.1    -1.1   1.2
all  sum of the 20 paths                                                  16.1  -11.0   7.3      -0.4   19.7   0.7
===  ================================================  ========  =======  ====  ======  =======  =====  =====  =====

The 20 paths lose 0.8 ps each on average, 7.7 ps at most. Of their 321
stages, 313 drive nets that the round did not touch, and these are timed on
the extraction in both views; the 8 others drive touched nets. The stages
sum as follows (ps lost over the 20 paths, wire being the wire into the
stage's cell; wide nets have 16 loads or more):

==========================  ======  =====  =====  ========  ==============
Load net                    Stages  Cells  Wires  Slew sum  Wire C sum fF
==========================  ======  =====  =====  ========  ==============
untouched                   294     19.6   -0.8   50.1      1.97
untouched, wide             19      2.8    0.0    6.3       1.47
touched, timed on RCX       4       -0.1   0.0    1.2       0.07
touched, placement          4       -2.6   1.9    5.7       0.88
==========================  ======  =====  =====  ========  ==============

A touched net is taken as timed on its old extraction when its wire
capacitance in the estimate (load on the path less the pin capacitance of
the extracted view) is within 3% of its total in eco_round1.spef. Every
path's table, stage by stage with cell and wire delay, slew, load and wire
capacitance in both views and the net's length per layer (estimate, global
route guide, routed), is printed by the ``tables`` step.

4. The extraction's worst paths
===============================

The paths that set R09's extracted slack are not among the estimate's 20
worst, so each had more than 32.6 ps in the estimate and lost at least
31.5 ps. The extraction's five worst:

=  =====  ==================================  ==============================================
#  Slack  Start                               End
=  =====  ==================================  ==============================================
1  1.1    u_filter.request_entry[0]           u_filter.macro_value[20]
2  3.6    u_leaf_integrator.closing_count[1]  u_leaf_integrator.u_scale_error.sum_row_q[34]
3  3.9    u_leaf_integrator.closing_count[1]  u_leaf_integrator.u_scale_error.sum_row_q[41]
4  7.4    u_filter.request_entry[0]           u_filter.macro_value[2]
5  7.6    u_leaf_integrator.closing_count[1]  u_leaf_integrator.u_scale_timing.sum_row_q[31]
=  =====  ==================================  ==============================================

The first path, extracted, up to the select buffers (ps, fF and ohm, C and
R totals of each net from the extraction of R09's routed database, "in",
and of R09's ECO database, "out"; a dash means the net is new)::

    driver             cell                 wire in  cell   slew   load  fo  net        C in   C out  R in   R out
    place10624/Y       BUFx6f_ASAP7_75t_L     0.2    36.0   34.0  16.05   4  untouched  11.47  11.41  1310   1278
    place10620/Y       BUFx24_ASAP7_75t_L     8.7    42.7   32.0  35.72  42  untouched  12.20  11.81  4890   4696
    wire16883/Y        BUFx16f_ASAP7_75t_R   14.9    47.4   17.0   8.07   8  touched    19.86   2.26  9188    892
    wire17634/Y        BUFx16f_ASAP7_75t_R    3.1    36.7   32.4  55.49  72  touched     -     18.45    -    8360
    _077685_/Y         AO21x1_ASAP7_75t_R    76.0    65.5   20.0   0.60   1  untouched   0.07   0.07    83     83

The second path has the same shape: ``place9733`` (BUFx10, 14 loads) then
the new ``load_slew17606`` (BUFx16f, 34 loads) and 62.0 ps of wire into the
XNOR2 ``_104471_``. The buffers ``wire16883``, ``wire17634`` and
``load_slew17606`` are repair_design's (by their names), placed on the wide
select nets of the scale multipliers. The nets of ``wire17634`` and
``load_slew17606`` are new and that of ``wire16883`` lost most of its
loads, so the repair timed all three on placement estimates, not on the
extraction. The extraction finds far more resistance on them than the
estimate's wire RC gives:

==================  ========  ========  ======  =====  =======  =======  =========  =========
Driver              Net       Guide um  Routed  Vias   RCX C    RCX R    Estimate   Estimate
                                        um             fF       ohm      C fF       R ohm
==================  ========  ========  ======  =====  =======  =======  =========  =========
wire17634/Y         net17618  95.2      108.6   297    18.45    8,360    18.03      1,933
load_slew17606/Y    net17590  80.4      83.8    152    13.46    4,888    15.22      1,632
place10620/Y        net10617  65.0      69.4    159    11.81    4,696    12.31      1,320
==================  ========  ========  ======  =====  =======  =======  =========  =========

The estimate columns are the signal wire RC of the estimate (M4 of the
kit's setRC.tcl, 20.3 ohm/um and 0.189 fF/um) on the global route's guide
length, which stands in for the placement Steiner length here (section 7).
The capacitance agrees within 13%, the resistance is 3.0 to 4.3 times
larger in the extraction. ``place10620`` drives a net that the round did
not touch, timed on its extraction in both views, and is listed for
comparison. ``net17618`` runs on M2 and M3 (91 of 109 um),
whose extracted resistance is about 31 ohm/um, and its 72 loads take 297
vias at about 17 ohm each, about 5.1 kohm, which the estimate leaves out.
Over all 1,539 touched signal nets the extraction reads 52.4 ohm/um and
0.172 fF/um of routed length (21,284 um routed, 20,472 um of guides, 34,215
vias), against the estimate's 20.3 ohm/um and 0.189 fF/um.

5. The candidate causes
=======================

The verdict on each candidate, with the figures that decide it:

==========================================  ===========  ==================================================
Candidate                                   Verdict      Figures
==========================================  ===========  ==================================================
Layer R and C of the estimate against       cause, for   see the tables below; touched nets extract at
RCX                                         R            52.4 ohm/um against 20.3, C within 10%
Detours around the M7 reservation and       ruled out    touched nets route 4% over their guides (21,284
SRAM channels                                            against 20,472 um); 1,188 um on M7 in all
Slews on the wide multiplier selects        a symptom    untouched wide stages on the estimate's paths lose
                                                         2.8 ps in 19 stages; the new select buffers'
                                                         nets carry 62 to 76 ps of wire (section 4)
Nets that lose their guides                 ruled out    48 nets without guides in both R09's routed and ECO
                                                         databases, none touched
Untouched nets routed again                 minor        0.8 ps a path on the estimate's 20 paths (section
                                                         3); 776 of 81,780 untouched nets change length by
                                                         over 1 um, total C +0.13%, though 37,202 change C
                                                         by over 5% (coupling to new neighbours)
==========================================  ===========  ==================================================

The per-layer fits are least squares of each net's extracted total (C, and
the sum of its resistors) on its routed length per layer and its via count,
over 50,248 signal nets of R09's routed database ("in") and 50,723 of its
ECO database ("out"), clock nets left out:

=====  =======  =======  =======  =======  =======  =======  ==========
Layer  Kit C    C in     C out    Kit R    R in     R out    Routed um
       fF/um    fF/um    fF/um    ohm/um   ohm/um   ohm/um   (out)
=====  =======  =======  =======  =======  =======  =======  ==========
M2     0.1845   0.1319   0.1389   46.23    30.86    30.73    86,758
M3     0.1540   0.1328   0.1369   36.33    31.76    31.69    137,016
M4     0.1894   0.1724   0.1751   20.31    17.65    17.65    131,539
M5     0.1716   0.1485   0.1470   19.30    18.10    18.05    42,530
M6     0.1761   0.1780   0.1784   11.86    11.20    11.18    71,841
M7     0.1470   0.1707   0.1662   12.53    11.37    11.55    1,188
via    -        0.0104   0.0087   17.20    17.39    17.42    735,660 vias
=====  =======  =======  =======  =======  =======  =======  ==========

The kit's layer values are close enough for C. For R the estimate's choice
of M4 for every signal net is the error: short nets of this block route on
M2 and M3 (31 ohm/um here) and pay a via stack at every load, while the
estimate takes 20.3 ohm/um and no via. The fitted via resistance matches
the kit's 17.2 ohm.

6. Cause and fix
================

The loss is on nets that the repair creates, not on the nets it leaves
alone. The repair's new nets are timed on the placement estimate, whose
resistance on the select nets is a quarter to a third of the extraction's,
so a
buffered wide select looks far faster than it routes. repair_timing then
closes the paths it sees as worst to 30 ps, and the paths through the new
select buffers, which it sees at over 32.6 ps, come back from the route at
1.1 and 3.6 ps. The fixed margin of 30 ps has covered this in three runs
only because the error was about the same in each.

The fix belongs in flow/eco.tcl, on the estimate of changed nets:

* estimate the changed nets with the block's own signal wire RC, about
  52 ohm/um and 0.17 fF/um of routed length (or via resistance per load
  added to the estimate), in place of the kit's M4 values;
* or, after the incremental global route, time the touched nets on their
  guides (``estimate_parasitics -global_routing``, which times each segment
  on its own layer) with the extraction kept on the rest, and repair again
  before the detailed route. Note that ``read_spef`` replaces every
  parasitic of the design (section 7), so this needs the resizer's own
  estimate of changed nets, as the round uses now, with the global route
  as its source.

Either should let ECO_SETUP_MARGIN_PS fall back toward the few picoseconds
that the reroute of untouched nets costs (section 3). The gap that either
leaves has not been judged (section 7).

7. What was not checked
=======================

* No estimate of the extraction's worst paths was traced, so their loss is
  known only as more than 31.5 ps, and the estimate's own wire delay on
  ``net17618`` is not known. The guide-length figures in section 4 are a
  hand calculation of the estimate, not the tool's value.
* The proposed estimates were not judged. A view with touched nets from
  one source and the rest from the extraction cannot be built by reading a
  second SPEF over an estimate: ``read_spef`` replaces every parasitic in
  the design, and three such views (placement and global route estimates
  after legalization, and R09's ECO database with the untouched nets' old
  extraction) all read setup 30.1 ps and hold -49.2 ps at SS, the figure
  of touched nets with no wire at all. A merged SPEF of both extractions
  was written, but ``read_spef`` refused it (``cannot read file``) and
  there was no time to find why. ``estimate_parasitics -placement
  -spef_file`` wrote no file.
* The 19.8 ps by which a placement estimate of every net reads better than
  the extraction of R06's routed database was not repeated on R09's.
* Hold, TT and FF were not compared path by path.
