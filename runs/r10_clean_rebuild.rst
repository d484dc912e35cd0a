.. ---------------------------------------------------------------------------
.. r10_clean_rebuild.rst   Run R10, clean rebuild and release run
.. ---------------------------------------------------------------------------

==================================
R10 Clean Rebuild and Release Run
==================================

1. Run
======

R10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
whose ``build/`` is a link to an empty folder. It began at commit 10b1a02,
which holds the one-entry report staging of review C5 and the eco.tcl and
trim.tcl that open with their banner only (code unchanged). Synthesis to
detailed route ran at that commit from the empty folder.

=========  ========  ==========================================================
Stage      Time      Result
=========  ========  ==========================================================
synth      61 s      73,660 cells (74,091 in R09, before the C5 change)
floorplan  11 s      outline 211.248 x 132.030 um, as frozen
pdn        3 s       power grid M1 to M9
place      508 s     setup -70.4 ps at SS with ideal clocks
cts        526 s     setup -1.7 ps, hold +9.8 ps at FF
grt        1,329 s   setup +0.4 ps, hold +5.7 ps at FF, no overflow
route      6,024 s   0 violations; extracted setup -30.8 ps, hold -0.7 ps at FF
=========  ========  ==========================================================

The first ECO round at 10b1a02 reached +30.2 ps on its estimate after
``repair_timing -setup``, and the hold repair that followed took it to
+4.3 ps. Its worst path ended in two hold buffers in front of
``u_leaf_integrator.operand_gain_freq[8]``::

    36.43 1085.62 v _100769_/Y (AO21x1_ASAP7_75t_R)
    32.29 1117.90 v hold17998/Y (BUFx2_ASAP7_75t_R)
    47.49 1165.39 v _100784_/Y (AO32x1_ASAP7_75t_R)
    30.91 1196.30 v hold17999/Y (BUFx2_ASAP7_75t_R)
     4.31   slack (MET)

The endpoint has a short path that needed hold and a long one that needed
setup, and ``repair_timing -hold`` guards setup only down to its own setup
margin, which the round left at zero. With the ECO's usual loss from the
estimate to the routed extraction (about 29 ps, runs/r10_eco_correlation.rst)
this round would have ended near -25 ps, so it was stopped during its
detailed route. Commit 8a6d3d2 passes ``-setup_margin`` with
``ECO_SETUP_MARGIN_PS`` to the hold repair. A repair-only run
(``ECO_REPAIR_ONLY=1``) of that eco.tcl on copies of R10's routed database
and its extraction read::

    [INFO RSZ-0032] Inserted 141 hold buffers.
    wns_ss_ps           30.2
    hold_ff_ps          12.0

against 132 hold buffers and +4.3 ps without the margin. ``make signoff``
then went on in the same clone at 8a6d3d2. No input of synthesis to detailed
route differs between the two commits (of the stage inputs, ``git diff
10b1a02 8a6d3d2`` touches only flow/eco.tcl; the Makefile's stage recipes
and the settings' values are unchanged),
so make found those stages up to date by their hashes and ran the ECO and
everything after it.

2. ECO, trim and finish
=======================

The ECO round at 8a6d3d2 repaired on its estimate to +30.2 ps and routed
with 0 violations, but its extraction read -25.1 ps at SS, a loss of 55.3 ps
against about 29 ps in R06 to R08. The paths were not traced in this run.
The trim then closed it without moving a cell::

    trim: start: setup ss -25.1 ps, hold ss 26.3 tt 14.5 ff 3.4 ps; port registers -22.9 to +23.6 ps from the mean
    trim: setup pass 1: 102 endpoints under 20 ps at SS, 391 cells to SLVT (0 without hold room):
          setup ss 25.0 ps, hold ss 24.9 tt 11.9 ff 2.2 ps
    trim: hold pass 1: 3 endpoints under 6 ps, 8 cells to a slower flavour (0 without setup room):
          setup ss 25.0 ps, hold ss 29.8 tt 18.3 ff 6.8 ps
    trim: end: 0 tree buffers and 391 logic cells changed to SLVT, 8 logic cells to a slower flavour

The ECO took 100 minutes, the trim 230 s and finish 447 s.

3. Sign-off at 4f1fbef
=================================

The clone's make was stopped after the finish stage, its flow folder was
copied to a second fresh clone at 4f1fbef, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran there. It found every stage up to
date by its hashes, wrote the SDC of both modes, and ran the full
``signoff run`` and every own check in 1,457 s, with exit 0::

    SIGNOFF PASS weiser_cte: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The lock is compared from the working copy on the same build folder
(``signoff run --only lock``, 2 of 2 passed). The figures are listed below.

==============================  ===============================================
setup, func, SS / TT / FF       +25.0 / +199.4 / +258.9 ps
hold, func, SS / TT / FF        +29.8 / +18.3 / +6.8 ps
shift mode                      setup +423.5 ps at SS, hold +6.8 ps at FF
port skew                       24.5 ps (at most 44.4)
clock slew, latency, skew       54.3 ps at TT (at most 60), 342.2 ps, 117.1 ps
placed cells, cell area         85,245, 13,253 um2 (synthesis 73,654)
wire length                     533,369 um, 0 router violations
drc                             0 violations on 62 of 308 windows
power, IR drop                  55.8 mW, 1.23% (8.6 mV)
bench, coverage, mutants        8 runs pass; lines 98.0%; 29 of 30, control
                                20 of 20
==============================  ===============================================

The own checks of the same run:

==================================  ============================================
Check                               Result
==================================  ============================================
clock report, SS                    port registers -22.9 to +23.6 ps, flops
                                    316.0 to 440.4 ps, skew 124.4 ps
clock report, TT                    port registers -19.8 to +22.9 ps
clock report, FF                    port registers -18.5 to +22.5 ps
leaf loop                           +72.1 ps at SS, 384 registers
four-state simulation               1,420 samples, 0 errors
scan shift                          eight chains of 1,901 and 1,902 flops,
                                    15,214 scan flops, all pass
floorplan check                     passed, 0 wires on reserved M7 tracks,
                                    SLVT 5.6% of 85,245 cells
abstract LEF                        passed, 1,101 reserved tracks free, pins
                                    on their edges, power on M9
Liberty, SS / TT / FF               passed
hand-off netlist                    passed
==================================  ============================================

The stage hashes of the build folder (first 12 hex digits of the sha256 of
each stage's hash file) were synth 562cf1e27149, cts 0bcbfa0bd9bf, grt
99d94f6d14b8, route 2661a2fb8840, eco 9e17d7fd9adf, trim 19d3ba53f9e2 and
finish be3ac1ea220b. runs/signoff.csv was renewed from this run.

4. Release run
==============

``signoff run signoff/weiser_cte.toml --release`` then ran in the same clone
and build folder, after the sign-off above had renewed runs/signoff.csv. It
took 843 s, with exit 0::

    PASS  mutants      2 of 2 items passed
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       20 of 20 items passed
    SIGNOFF PASS weiser_cte: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

At a release the extra counter wrap testbench does not count, so control
mutants read 19 of 20 (95%) and lines 97.6% there, both above their bars.

5. What remains
===============

* R10 is not one ``make signoff`` at one commit. Synthesis to route ran at
  10b1a02 from the empty folder, the ECO and later stages at 8a6d3d2 in the
  same folder, and sign-off at the release commit on a copy of it. The
  earlier stages' inputs are equal by their hashes, but a run from an empty
  folder at the release commit was not made in the time left.
* The routed ECO lost 55.3 ps from its estimate, and sign-off rests on the
  trim's 50 ps. The estimate of the nets that the repair creates still
  takes the kit's M4 resistance (runs/r10_eco_correlation.rst), and the fix
  there was not made.
* The detailed route read -30.8 ps against +0.4 ps at global route (R06:
  +5.2 to -4.5 ps). Not traced.
* Hold at FF is +6.8 ps, just above the 4 to 6 ps by which a flat top may
  read hold worse than the block alone.

Later commits change only documents, runs/ and the renewed runs/signoff.csv,
so no input of ``make signoff`` differs between 4f1fbef and the release
commit.
