.. ---------------------------------------------------------------------------
.. r14_release_run.rst   Run R14, release 1.1 clean rebuild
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
@LATER_HASHES@

2. Stages
=========

@STAGE_TABLE@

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

@ECO@

5. Trim, finish and sign-off
============================

@SIGNOFF@

6. Against release 1.0 (R10)
============================

@COMPARE@

7. Open
=======

@OPEN@
