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
route differs between the two commits (``git diff 10b1a02 8a6d3d2`` touches
flow/eco.tcl, the Makefile's check targets and comments of flow/config.mk),
so make found those stages up to date by their hashes and ran the ECO and
everything after it.
