.. ---------------------------------------------------------------------------
.. r14_release_run.rst   Release 1.1 clean rebuild, in progress
.. ---------------------------------------------------------------------------

=====================================
Release 1.1 Clean Rebuild (Run R14)
=====================================

1. Run
======

R14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit eb77685 with ``build/`` linked to an empty cache folder, started at
04:23 UTC on 2026-12-24. eb77685 holds every input of ``make signoff`` of
release 1.1 as far as it has landed: the split select nets (13df29d,
bc19626), the shift SDC reference (47bb85c), the Liberty check's second
reference (b2351d0), flow/wire_rc.tcl (04770e6) and the ECO, hold and trim
settings (eb77685). Later commits change documents and records only.

The run is expected to take about five and a half hours on 8 threads:
about 2.4 hours to the routed database, as R11, and about 2.3 hours for an
ECO that inserts several thousand hold buffers, as the ECO trial did
(runs/r11_eco_trial.rst). It cannot end within the session that started
it. The next session continues the same make at the same commit in the
same build folder, and this record then gives each stage's hash file as
``make`` found it, so that the stages run before and after the break are
seen to share one commit.

2. Stages
=========

The stages that ended before this record was written, with the time
``make`` gave and the first 16 hex digits of the sha256 of each stage's
hash file in the build folder:

=========  ========  ========  =======  ==========  =========  ========  ================
Stage      WNS (ps)  TNS (ps)  Hold FF  Leaf loop   Instances  Time (s)  Hash file
=========  ========  ========  =======  ==========  =========  ========  ================
synth      -         -         -        -           -          94        49d750f1cebac7f7
floorplan  -         -         -        -           -          11        94f7eb8c2cfe67e0
pdn        -         -         -        -           -          3         9ed18886356f48eb
place      -72.4     -6,511.0  -11.3    81.0        84,969     610       348c9f5f08e2780d
cts        0.2       0.0       6.8      51.3        91,809     537       f3ac2d9042bc4ffa
grt        6.0       0.0       -0.9     57.1        92,296     950       f6e9eaca91a1cdfe
=========  ========  ========  =======  ==========  =========  ========  ================

Placement, tree and global route repeat R13's figures exactly, though R13
ran on 6 threads. The detailed route had started when the session that
started R14 ended, which stops every run. Its database is not written, so
the next session's make starts again at the route stage and finds the
stages above up to date by these hashes.

3. Not done
===========

Detailed route, ECO, trim, finish, views, the sign-off run and the own
checks of R14 have not run. None of the release 1.1 targets is read on R14
yet.
