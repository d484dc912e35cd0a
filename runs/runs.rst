.. ---------------------------------------------------------------------------
.. runs.rst   Table of flow runs
.. ---------------------------------------------------------------------------

====================
Weiser-CTE Flow Runs
====================

1. Table
========

Each row is one flow run at the stage it reached. Timing is at SS with 5%
OCV and 25 ps setup uncertainty (hold at FF with 8 ps), from the flow's own
reports: ideal clocks at placement, propagated afterwards, placement or
global-route parasitics before detailed routing. The leaf loop column is the
worst setup slack from the integrator's operand and forward registers to its
forward registers. A dash means the figure was not taken at that stage.

=====  =========  ============  ========  =========  =======  ========  ======  ========  ==========  =========
Run    Commit     Stage         WNS (ps)  TNS (ps)   Hold FF  Overflow  DRC     Area um2  Leaf loop   Instances
=====  =========  ============  ========  =========  =======  ========  ======  ========  ==========  =========
R02    snapshot   place         -73.8     -35,694.8  -11.5    -         -       17,196    -           92,582
R03    a8a9d6a    place         -47.4     -1,857.2   -11.8    -         -       16,439    89.2        82,642
R03    a8a9d6a    cts (tree)    -112.3    -18,459.3  -51.2    -         -       17,042    -           85,709
R03    a8a9d6a    cts           -28.4     -31.3      -12.8    -         -       18,148    71.1        100,749
R03    a8a9d6a    global route  -6.1      -18.7      0.9      0         -       18,278    -           102,457
R03    a8a9d6a    detail (1st)  -         -          -        -         20,457  -         -           102,457
R04    7b17bf3    place         -92.9     -3,378.1   -11.6     -         -       16,281    44.5        81,135
R04    7b17bf3    cts           -0.3      -0.3       8.9       -         -       17,199    47.0        88,101
R04    7b17bf3    global route  -2.0      -4.7       10.0      0         -       17,249    42.2        88,730
R04    7b17bf3    detail route  -         -          -         -         0       -         -           88,730
R05    007a908    global route  -2.6      -8.1       9.7       0         -       -         43.3        88,719
R05    007a908    detail (RCX)  -18.4     -37.7      1.1       -         0       17,248    -           88,719
R06    277fbbb    cts           -0.3      -0.3       8.9       -         -       17,199    47.0        88,100
R06    277fbbb    global route  5.2       0.0        9.7       0         -       17,257    53.1        88,798
R06    277fbbb    detail (RCX)  -4.5      -5.2       -3.6      -         0       17,257    73.4        88,798
R06    3d43ab3    ECO (RCX)     -23.6     -64.9      -5.1      0         0       17,275    65.3        89,034
R06    3d43ab3    sign-off      -23.6     -64.9      -6.7      -         open    17,275    65.3        89,034
R07    a751e27    ECO round 1   -16.4     -31.5      0.9       -         0       17,303    70.9        89,408
R07    a751e27    sign-off      -16.4     -31.5      0.9       -         0       17,303    70.9        89,408
R07    0aef260    ECO round 2   -86.6     -16,583.0  10.8      -         0       17,335    74.2        89,822
R08    119e120    detail route  -4.5      -5.2       -5.7      -         0       17,257    73.4        88,798
R08    c62a871    ECO repaired  30.1      0.0        12.0      -         -       17,324    73.4        89,476
R08    c62a871    ECO (RCX)     1.1       0.0        1.3       -         0       17,324    74.9        89,476
R08    c62a871    sign-off      1.1       0.0        1.3       -         0       17,324    74.9        89,476
R09    4293b4d    trim (RCX)    20.7      0.0        6.1       -         -       17,324    79.3        89,476
R09    4293b4d    sign-off      20.7      0.0        6.2       -         0       17,324    79.3        89,476
R10    10b1a02    place         -70.4     -12,558.6  -11.9     -         -       16,215    18.5        80,846
R10    10b1a02    cts           -1.7      -2.1       9.8       -         -       17,110    33.0        87,682
R10    10b1a02    global route  0.4       0.0        5.7       0         -       17,171    56.9        88,376
R10    10b1a02    detail (RCX)  -30.8     -437.8     -0.7      -         0       17,171    68.6        88,376
R10    10b1a02    ECO repaired  4.3       0.0        12.0      -         -       17,236    68.7        89,050
R10    8a6d3d2    ECO repaired  30.2      0.0        12.0      -         -       17,236    68.7        89,054
R10    8a6d3d2    ECO (RCX)     -25.1     -264.3     3.4       -         0       17,236    72.0        89,054
R10    8a6d3d2    trim (RCX)    25.0      0.0        6.8       -         -       17,236    72.1        89,054
R10    release    sign-off      25.0      0.0        6.8       -         0       17,236    72.1        89,054
R11    3451707    place         -70.4     -12,558.6  -11.9     -         -       16,215    18.5        80,846
R11    3451707    cts           -1.7      -2.1       9.8       -         -       17,110    33.0        87,682
R11    3451707    global route  0.4       0.0        5.7       0         -       17,171    56.9        88,376
R11    3451707    detail (RCX)  -30.8     -437.8     -0.7      -         0       17,171    68.6        88,376
R11    trial      ECO repaired  26.6      0.0        14.3      -         -       17,703    68.7        95,432
R11    trial      ECO (RCX)     13.9      0.0        9.0       -         0       17,703    68.0        95,432
R11    trial      trim (RCX)    20.0      0.0        13.3      -         -       17,703    68.0        95,432
R12    13df29d    place         -107.3    -18,030.1  -11.9     -         -       16,280    90.0        80,449
R12    13df29d    cts           -0.5      -0.5       9.8       -         -       17,165    65.7        87,121
R12    13df29d    global route  7.8       0.0        4.9       0         -       17,251    58.9        88,261
R13    bc19626    place         -72.4     -6,511.0   -11.3     -         -       16,572    81.0        84,969
R13    bc19626    cts           0.2       0.0        6.8       -         -       17,440    51.3        91,809
R13    bc19626    global route  6.0       0.0        -0.9      0         -       17,480    57.1        92,296
R14    eb77685    place         -72.4     -6,511.0   -11.3     -         -       16,572    81.0        84,969
R14    eb77685    cts           0.2       0.0        6.8       -         -       17,440    51.3        91,809
R14    eb77685    global route  6.0       0.0        -0.9      0         -       17,480    57.1        92,296
R14    eb77685    detail (RCX)  -8.6      -27.9      -7.5      -         0       17,480    78.0        92,296
R14    eb77685    ECO repaired  24.0      0.0        18.0      -         -       18,143    78.0        101,005
R14    eb77685    ECO (RCX)     10.2      0.0        2.0       -         0       18,143    68.4        101,005
R14    eb77685    trim (RCX)    12.8      0.0        6.8       -         -       18,143    88.0        101,005
R14    eb77685    sign-off      12.8      0.0        7.2       -         0       18,143    88.0        101,005
=====  =========  ============  ========  =========  =======  ========  ======  ========  ==========  =========

R11 is release 1.0's commit built again to detailed route from an empty
folder. Its "trial" rows are release 1.1's ECO and trim run by hand on
R11's routed database with flow/eco.tcl, flow/trim.tcl and the settings of
the commit that adds runs/r11_eco_trial.rst (the trim with a setup margin
of 20 ps). R12 and R13 build the split select nets to global route on 6
threads. R14 is release 1.1's ``make signoff`` from an empty build folder
at eb77685, continued in a second session from the kept build folder; it
ended SIGNOFF FAIL on clocks (runs/r14_release_run.rst).

R10 is ``make signoff`` in a fresh clone with an empty build folder:
synthesis to detailed route at 10b1a02, whose first ECO round was stopped
during its route (its "ECO repaired" row), then the ECO and every later stage
at 8a6d3d2 in the same build folder (see its record). Its sign-off row is the
full ``signoff run`` on the final database at the release commit, whose
stage inputs equal 8a6d3d2's. Leaf loop figures of the sign-off rows are read
on the final database for R09 and R10 (``scripts/leaf_loop_check.tcl``,
``final_timing.txt``); for R06 to R08 they repeat the ECO's extracted reading
of the same wires, because those final databases are no longer kept. The
leaf loop was not taken at R02's placement, R03's tree and global route and
R05's detailed route, and their databases are gone.

R09 is the flavour trim (stage ``trim``, no cell moved and no wire changed)
on R08's ECO database, then finish and the full sign-off run; its trim row
is the stage's own reading on the ECO's extracted parasitics, after the
changes. R08 is ``make signoff`` from a clean clone: synthesis to detailed route at
119e120, which repeat R06's reports and router log exactly (its detail route
row is the ECO's reading of that database, extracted, with the SDC read
again), then the ECO and everything after it at c62a871. Its "ECO repaired"
row is the repair's own estimate before the route; its sign-off row is the
full ``signoff`` run, which passed every check (see its record).

R07's rows are the first ECO round of R06's routed database, the full
sign-off run on its final database, which passed routing, drc and lvs (its
DRC column is sign-off's count), and a second round by hand on the first
round's database, which was not finished (its DRC column is the router's). R06's rows after detailed routing come from extracted parasitics with the
SDC read on them (its own hold figure at the routed stage read +0.9 ps before
that). Its sign-off row is the full ``signoff`` run; its DRC column reads
"open", with the counts in the record (routing and layout rule misses from
patches that the ECO stage dropped). R04's netlist was wrong after the tree (see its record), so its figures
after placement describe the flow, not a usable design. R02 ran on an uncommitted snapshot of the RTL at ``LANES = 4``. R03 ran the
stages after placement by calling the stage scripts with the environment that
make gives them, because the stage hashes of its build folder were lost when
a later make call began synthesis again. The scripts and settings were those
of the commit in the table, apart from the leaf loop's register query.

2. Records
==========

Each record gives the tool's own lines, the diagnosis and the fix.

* ``r01_first_synthesis.rst``: cell count at ``LANES = 4``, the choice of
  ``LANES = 2``, and the misread part-select found by the mutant check.
* ``r02_first_placement.rst``: the window-close scale path and its fix.
* ``r03_first_full_pass.rst``: clock tree, global routing, the first
  detailed routing iteration and sign-off checks of the clock-tree netlist.
* ``r04_chain_order_and_route.rst``: chains reordered on the tree, per-layer
  routing adjustments, the first converged detailed routing, the equivalence
  failure that the reorder caused and its fix, and R05's extracted timing.
* ``r06_eco_and_signoff.rst``: the global-route setup aim, the routed ECO
  (incremental detailed route abandoned, full reroute), the first full
  sign-off run on a GDS, and the router patches that the ECO stage dropped.
* ``r07_eco_rounds.rst``: the ECO in rounds with extraction in its own
  session, clock buffers for early port registers and slow clock pins, the
  incremental route given up on DRT-1231, and the second full sign-off run
  (routing, drc, lvs and clocks pass).
* ``r08_clean_signoff.rst``: ``make signoff`` from a clean clone, the ECO
  with a placement estimate under the extraction, a 35% slew margin and
  SLVT leaf buffers for late port registers, and the first full sign-off
  run in which every check passes.
* ``r09_flavour_trim.rst``: the late port registers traced to one clock
  wire, the trim stage that changes only cell flavours on the routed
  database (tree buffers above late port registers, setup and hold paths),
  and the full sign-off run with setup +20.7 ps and port registers within
  30 ps at every corner.
* ``r10_clean_rebuild.rst``: ``make signoff`` from an empty build folder,
  the hold repair that spent the ECO's setup margin and its fix, the trim
  that closed the routed ECO, and the release run.
* ``r10_eco_correlation.rst``: the ECO's loss from its estimate to the
  routed extraction, traced to the resistance of nets that repair_design
  creates on the wide selects.
* ``r10_clock_tree.rst``: where the clock arrival spread comes from, the
  hold buffers by stage and kind, and why the tree stays.
* ``r10_bench.rst``: the ``leaves`` run and the counter wrap testbench that
  catches the last control mutant.
* ``r10_own_checks.rst`` and ``r10_view_checks.rst``: the own checks and
  the checks of the hand-off views, each seen failing on a planted input.
