.. ---------------------------------------------------------------------------
.. r14_release_run.rst   Run R14, release 1.1 clean rebuild, SIGNOFF FAIL
.. ---------------------------------------------------------------------------

=====================================
Release 1.1 Clean Rebuild (Run R14)
=====================================

1. Run
======

R14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit eb77685 with ``build/`` linked to an empty cache folder, started at
04:23 UTC on 2026-12-24. eb77685 holds every input of ``make signoff`` of
release 1.1: the split select nets (13df29d, bc19626), the shift SDC
reference (47bb85c), the Liberty check's second reference (b2351d0),
flow/wire_rc.tcl (04770e6) and the ECO, hold and trim settings (eb77685).
Later commits change documents, records and study scripts only; ``git diff
eb77685`` touches nothing under flow/, constraints/, rtl/ or the Makefile.

The session that started the run ended in the detailed route, which stopped
the run. The next session continued the same ``make`` at the same commit in
the same clone and build folder at 05:23 UTC. ``make`` found synthesis to
global route up to date by their hash files, which were unchanged (first 16
hex digits of the sha256 of each stage's hash file, read before and after
the break):

=========  ================  ========
Stage      Hash file         Time (s)
=========  ================  ========
synth      49d750f1cebac7f7  94
floorplan  94f7eb8c2cfe67e0  11
pdn        9ed18886356f48eb  3
place      348c9f5f08e2780d  610
cts        f3ac2d9042bc4ffa  537
grt        f6e9eaca91a1cdfe  950
=========  ================  ========

and ran the detailed route and every later stage in the second session.
The later stages' hash files: route 8d358145773d7806, eco 11bd50b6d61eb89d,
trim e17d19a7c3b5f971, finish 12a3823a41eeecdf. The run ended at 09:55 UTC
with ``SIGNOFF FAIL`` (section 5), and ``make signoff`` exited 1.

2. Stages
=========

Each stage's own report (``build/flow/reports/*_timing.txt``); the ECO and
trim rows read the routed extraction at their start and their estimate or
result at their end:

==============  ========  =========  =======  =======  =========  ==========  ========
Stage           WNS (ps)  TNS (ps)   Hold SS  Hold FF  Leaf loop  Instances   Time (s)
==============  ========  =========  =======  =======  =========  ==========  ========
place           -72.4     -6,511.0   8.6      -11.3    81.0       84,969      610
cts             +0.2      0.0        22.9     +6.8     51.3       91,809      537
grt             +6.0      0.0        14.0     -0.9     57.1       92,296      950
route           -8.6      -27.9      8.2      -7.5     78.0       92,296      6,506
ECO estimate    +24.0     0.0        35.7     +18.0    78.0       101,005     -
ECO routed      +10.2     0.0        18.5     +2.0     68.4       101,005     6,909
trim            +12.8     0.0        34.2     +6.8     88.0       101,005     -
==============  ========  =========  =======  =======  =========  ==========  ========

The detailed route ended with 0 violations (1 h 41 min). The ECO round
read 129 slew misses, 7 port registers over 30 ps early, 1 over 30 ps late
and 274 flop clock pins over 60 ps of slew at TT on the routed extraction.
It inserted 383 clock buffers, each in front of one flop's clock pin (most
in the filter entries' gated branches), 171 slew buffers and 5 setup
buffers, resized 99 cells, and added 8,150 hold buffers, then routed 54,383
of the nets again (local reroute, no DRT-1231) with 0 violations. The round
took 1 h 55 min.

3. Global route against the routed extraction
=============================================

The routed database's extraction (the ECO's input, ``eco_round1.spef``) was
traced against the global route estimate with
scripts/route_correlation.tcl, as for R11 (runs/r11_route_correlation.rst)::

    extracted    setup ss -8.6 ps, tns -27.9 ps, hold ss 7.5 ff -8.0 ps
    estimate     setup ss 6.0 ps, tns 0.0 ps, hold ss 14.0 ff -0.9 ps

The worst slack at SS falls 14.6 ps from global route to the extraction
(R10: 31.2 ps). The 5 ps target is not met, and none of the 20 worst paths
is within 10 ps: they lose 10.2 to 28.7 ps each, 466.6 ps in all. Their
clocks move by about the same amount at both ends (launch 35.9 ps earlier,
capture 32.4 ps earlier, both from the clock nets' estimate), so the loss is
the data path: 551.0 ps more wire delay and 81.9 ps less cell delay. By the
net that feeds each stage::

    class                           nets     cells     wires     load sum
    1 to 3 loads                     149    -101.3       4.2        -0.61
    16 loads and more                 71      92.5     548.0      -106.54
    4 to 15 loads                     29     -40.9      -1.0        -8.72

Every one of the 20 paths runs from ``u_leaf_integrator.port_index`` through
the leaf lookup (``lookup_leaf = cfg_map_leaf[port_index]``) into the
selects of the leaf's gain and shift registers (``operand_gain_freq``,
``operand_gain_clock``, ``g_shift_select[*].u_copy.value``). ``lookup_leaf``
picks one leaf's value of more than 40 configuration bits out of 16, so each
of its four bits drives a placement buffer tree of several hundred loads. The loss sits
on the wide branches of those trees: the far-load wire delay of
``place6963`` (39 loads, 5.4 kohm routed) is 70.9 ps on the estimate and
90.6 ps routed, of ``place6961`` (53 loads) 70.4 and 90.1 ps, of
``place6966`` (62 loads) 41.1 and 48.5 ps. The guides and the routed wire
agree on length by layer within 10% (M3 2,777 um of guides, 3,139 um
routed, over the path nets); the estimate misses the resistance between the
driver and the far loads of a wide net, which it joins as a star, as in
R11. Hold at FF falls 7.1 ps on the same step, which the ECO repairs.

Release 1.1 split the scale, shift, filter request and lookup target
selects (none above 25 pins at synthesis), and R10's worst nets are gone
from the list. The leaf lookup into the operand registers is the next wide
select of the same kind; it was not split, so the global route target is
missed by 9.6 ps, and the fix is the same as for the lookup target: copies
of ``port_index`` and of the lookup for each group of operand registers.

4. ECO
======

The ECO's estimate was rebuilt on its routed database and traced against
the extraction, as for the ECO trial (runs/r11_eco_trial.rst, section 5)::

    extracted    setup ss 10.2 ps, tns 0.0 ps, hold ss 18.5 ff 2.0 ps
    estimate     setup ss 22.4 ps, tns 0.0 ps, hold ss 27.4 ff 11.1 ps

The round's report read +24.0 ps before legalization; the rebuilt estimate
after it reads +22.4 ps, and the routed extraction +10.2 ps. The gap is
13.8 ps of setup (12.2 ps after legalization) and 16.0 ps of hold at FF
(9.1 ps after legalization), against the 5 ps target: not met. The
ECO_SETUP_MARGIN_PS of 30 ps was not reached by the repair either (+24.0).

The 20 worst routed paths all end in the filter's fast loop
(``u_fast_timing.step_q``, ``u_fast_phase.step_q``) and lose 10.9 to 24.1
ps each, 363.4 ps in all: 222.4 ps in cells and 118.8 ps in wires. By the
net that feeds each stage::

    class                           nets     cells     wires     load sum
    changed 1 to 3 loads              22      -0.7      -1.5        -1.07
    changed 4 to 15 loads             20     103.0     115.5       183.48
    kept 1 to 3 loads                254     122.7       2.6        11.61
    kept 16 loads and more             4       0.1       0.4         0.28

The loss sits on 4- to 15-load nets that the round changed (a hold buffer
on one load is enough to take a net off the extraction) and that the router
then made much longer than the placement estimate: ``place9205``'s net (15
loads) is 23.0 fF on the estimate and 34.5 fF routed, over 140 um that climb
to M5 and M6; ``place9155``'s (5 loads) 9.7 and 17.5 fF. The slower slews
then cost the kept nets' cells 122.7 ps. In the trial the same loss sat on
wide nets that the round built; here, with the 8,150 hold buffers spread
over the block, it sits on mid-size nets that the reroute detoured.

Hold at FF falls from the estimate's +18.0 ps to +2.0 ps. The worst hold
path after the route is a scan path between two filter entries
(``g_entry[0].entry_data[36]`` to ``g_entry[7].entry_data[65]``, SI) with
three hold buffers and 74 ps of clock skew at FF (203.7 ps launch, 277.7 ps
capture); the capture flop sits behind one of the round's per-pin clock
buffers.

The 383 clock buffers are the other cause of the failed run. The routed
tree showed 274 clock pins over the kit's 60 ps of slew at TT (the trial on
R11: six), on the filter entries' gated branches, and the round's clock
repair puts one buffer in front of each such pin. That delays each of those
flops by a buffer, which made ``u_filter.g_entry[2].entry_data[111]`` (a
port register) 75.1 ps later than the mean arrival, and left 14 pins of
``g_entry[13]`` at 103 ps of slew. Why the routed clock slew is so much
worse than at global route on the new RTL was not traced.

5. Trim, finish and sign-off
============================

The trim (flow/trim.tcl) started on the ECO's extraction::

    trim: start: setup ss 10.2 ps, hold ss 18.5 tt 10.3 ff 2.0 ps; port registers -19.3 to +75.1 ps from the mean
    trim: clock: 4 tree buffers changed; port registers -19.2 to +47.8 ps from the mean, 1 over 28 ps late
    trim: setup pass 1: 45 endpoints under 30 ps at SS, 268 cells to SLVT (0 without hold room): setup ss 30.2 ps, hold ss 18.4 tt 10.4 ff 1.8 ps
    trim: hold pass 1: 39 endpoints under 13 ps, 62 cells to a slower flavour (0 without setup room): setup ss 12.8 ps, hold ss 34.2 tt 18.8 ff 6.8 ps
    trim: end: 4 tree buffers and 268 logic cells changed to SLVT, 65 logic cells to a slower flavour; setup ss 12.8 ps, hold ss 34.2 tt 18.8 ff 6.8 ps

The hold pass gave back 17.4 ps of the setup that the setup pass gained,
although it only changes a cell with setup room: its room is judged per
cell, not on the paths that cross several changed cells. The trim's clock
pass ran out of tree buffers above the late port register.

The full ``signoff run`` of the make (1,016 s)::

    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.045515 ns (at most 0.0444), u_filter.g_entry[2].entry_data[111]$_DFF_P_/CLK
            fail slew/func/TT: 102.95 ps (at most 60), u_filter.g_entry[13].entry_data[68]$_DFF_P_/CLK; 14 of 15652 pins over
            fail slew/shift/TT: 102.95 ps (at most 60), u_filter.g_entry[13].entry_data[68]$_DFF_P_/CLK; 14 of 15652 pins over
    SIGNOFF FAIL weiser_cte (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +12.8 ps at SS (+209.9 at TT, +272.5 at
FF), hold +7.2 ps at FF (+18.8 at TT, +34.1 at SS; worst at the input
``snap_tdata[75]``), the same in mode shift, drc, lvs, IR drop 1.23%, power
57.5 mW at TT, lines 98.1%, mutants 29 of 30 and control 20 of 20. The own
checks: the clock report failed at SS (port register at +47.8 ps against
30 ps; the TT and FF reports did not run after it), the leaf loop read
+88.0 ps at SS, and the four-state simulation, scan shift (eight chains,
15,649 scan flops), floorplan, abstract LEF, hand-off netlist and Liberty
checks passed, the Liberty check at SS, TT and FF with both the midpoint and
the earliest reference.

``signoff run --release`` was not run: the run had failed. The
``--record`` run wrote R14's figures into the clone's runs/signoff.csv;
they are not committed, and runs/signoff.csv keeps release 1.0's (R10)
figures, the last signed-off run.

6. Against release 1.0 (R10)
============================

==================================  ==================  ==================
Figure                              R10 (release 1.0)   R14 (release 1.1)
==================================  ==================  ==================
synthesized cells                   73,654              78,258
global route: WNS, hold FF          +0.4, +5.7 ps       +6.0, -0.9 ps
routed extraction: WNS, hold FF     -30.8, -0.7 ps      -8.6, -7.5 ps
global route to extraction          31.2 ps             14.6 ps
ECO estimate: WNS, hold FF          +30.2, -            +24.0, +18.0 ps
ECO routed: WNS, hold FF            -25.1, +3.4 ps      +10.2, +2.0 ps
ECO estimate to extraction          55.3 ps             13.8 ps
ECO time                            100 min             115 min
trim to SLVT / slower flavour       391 / 8 cells       268 (+4 tree) / 65
sign-off setup SS                   +25.0 ps            +12.8 ps
sign-off hold FF                    +6.8 ps             +7.2 ps
leaf loop at SS                     +72.1 ps            +88.0 ps
hold buffers (count, um2)           4,911, 358.0        12,175, 887.6
  of them by the ECO                540                 8,150
SLVT share                          5.6% of 85,245      5.1% of 97,196
cell area                           13,253 um2          14,160 um2
wire length                         533,369 um          546,977 um
power at TT                         55.8 mW             57.5 mW
sign-off                            PASS                FAIL (clocks)
==================================  ==================  ==================

R14's hold buffers are counted by scripts/hold_buffer_count.py in the stage
databases: 3,629 at the tree, 396 at global route, none in the route, 8,150
in the ECO, none after (all BUFx2_ASAP7_75t_R). R10's come from
runs/r10_clock_tree.rst, counted the same way. The ECO log's ``RSZ-0032``
line read 1,874 for the 8,150.

7. Open
=======

Release 1.1 is not signed off, and the release targets are not met:

* sign-off clocks: port skew 45.5 ps against 44.4 ps, 14 clock pins at 103
  ps of slew at TT (signoff/pending);
* setup +12.8 ps at SS against +25 ps, hold +7.2 ps at FF against +10 ps;
* global route 14.6 ps and the ECO 13.8 ps from their routed extractions,
  against 5 ps.

What would close them, from the traces above, none of it tried in a run:

* split the leaf lookup select into the operand registers as the lookup
  target was split (copies of ``port_index`` and the lookup for each group
  of operand registers), which removes the 20 worst global route paths;
* repair the routed clock slew on the filter entries' gated branches in
  the tree (a buffer per gated branch, or the gate's drive), not per flop
  pin, and trace why the routed clock slew rose from 6 pins (R11) to 274;
* give the hold margin to the tree stage, where the hold buffers are
  legalized before any routing (tried on R13's placement: 10,957 buffers,
  +12.9 ps at FF), so that the ECO changes fewer nets;
* let the trim's hold pass check setup on the paths through the cells it
  changes.

Release 1.0 (commit 566525f, R10) stays the signed-off release.
