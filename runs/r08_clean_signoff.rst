.. ---------------------------------------------------------------------------
.. r08_clean_signoff.rst   Run R08, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==========================================================
R08 make signoff from a clean checkout, with a new ECO
==========================================================

1. Run
======

R08 is one ``make`` run in a fresh clone of the repository, in a folder
outside the working copy, with its own empty ``build/``, on 8 threads:

* ``make route THREADS=8`` at commit 119e120 built synthesis, floorplan,
  power grid, placement, tree, global route and detailed route.
* The clone then took commit c62a871, which changes only the ECO stage
  (flow/eco.tcl and its settings), and ``make signoff THREADS=8
  SIGNOFF_FLAGS=--record`` ran on. By the stage hashes, synthesis to route
  had nothing to redo; the ECO, finish, the full ``signoff run`` and the own
  checks ran.

The clean build repeats R06's: the reports of placement, tree and global
route are identical, line for line, to those of R06's build folder.

2. What changed in the ECO stage
================================

R07 left setup at -16.4 ps after its repair had read +13.3 ps. The repair
timed every net it changed with no wire (``EST-0027 no estimated
parasitics. Using wire load models``). Commit c62a871:

* estimates every net from placement first and reads the extraction over
  it, so that unchanged nets keep their extracted wires and a changed net
  gets a placement estimate in place of none. On R06's routed database the
  extraction reads the same slack after the estimate as before it (-4.5 ps),
  and the estimate alone reads +15.3 ps, 19.8 ps better than the
  extraction: the setup margin is raised from 12 to 30 ps to cover it.
* raises repair_design's slew margin from 10% to 35%. R07's worst path ran
  through the BUFx10 ``place9955``, which drives 90 loads of the
  integrator's scale multiplier at 296 ps of slew at its far pins (the
  limit is 320 ps), so repair_design had let it stand.
* has the tree buffers above late port registers changed to their SLVT
  flavour (same footprint, no cell moves), the leaf buffer first. Moving
  each late register to a nearby earlier leaf net was tried first: all 119
  late registers, the ingest unit's input skid, took the same leaf net,
  which then read +35.5 ps.
* can stop after the repair (``ECO_REPAIR_ONLY=1``), to judge a repair on
  its estimate before the route.

The repair alone, on R06's routed database (``ECO_REPAIR_ONLY=1``, 4
threads), read::

    eco 1: setup ss -4.5 ps, hold -8.9 ps; 217 slew and 0 capacitance
           misses; 6 port registers over 30 ps early, 6 over 25 ps; 93 over
           30 ps late, 119 over 25 ps; 4 clock pins over 60 ps at TT
    eco 1: 15 clock buffers swapped to SLVT for late port registers
    eco 1: 11 clock buffers inserted
    [INFO RSZ-0034] Found 115 slew violations.
    [INFO RSZ-0038] Inserted 118 buffers in 95 nets.
    [INFO RSZ-0051] Resized 64 instances: 12 up, 0 up match, 0 down, 52 VT
    [INFO RSZ-0032] Inserted 279 hold buffers.
    wns_ss_ps   30.1     hold_ss_ps  26.1     hold_ff_ps  12.0

R07's round had inserted 588 hold buffers on its wireless view.

3. The round in the clean build
===============================

The clean build's route is R06's: the detailed router's violations after
each iteration (25,577, 3,743, 2,798, 75, 7, 6, 6, 0), its wire length
(538,396 um) and vias (929,644) repeat R06's log exactly, and ``make route``
took 125 minutes on 8 threads. The ECO round then did what the repair-only
run had done, to the figure (its own lines)::

    eco 1: 15 clock buffers swapped to SLVT for late port registers
    eco 1: 11 clock buffers inserted
    [INFO RSZ-0038] Inserted 118 buffers in 95 nets.
    [INFO RSZ-0032] Inserted 279 hold buffers.
    wns_ss_ps   30.1     hold_ss_ps  26.1     hold_ff_ps  12.0
    eco 1: 1564 nets touched; 83647 signal wires destroyed

The detailed route converged in 89 minutes at 34.1 GB peak (26,265
violations after the 0th iteration, then 3,860, 2,792, 78, 16, 9, 0), with
538,750 um of wire, 935,954 vias and no antenna violation. The whole ECO
stage took 101 minutes and ``make signoff`` from there 129 minutes.

The finish stage's extraction read setup +1.1 ps at SS and hold +1.3 ps at
FF. The repair's +30.1 ps fell by 29.0 ps to the routed result, as R06's
(29.8 ps) and R07's (29.7 ps) had, although the nets the repair changed now
had a placement estimate: the loss is not mainly the missing estimate. Its
cause was not isolated in this run; the 30 ps margin covered it, with
1.1 ps to spare.

4. Sign-off
===========

``make signoff`` ran the full ``signoff run`` (both modes, SS, TT and FF;
the block is one level, so this is also its flat timing) in the clean
clone, which ended::

    FAIL  electrical  fail pending/*: nothing fails under the pending row
                      weiser_cte:electrical: remove the row
    FAIL  slack       fail pending/*: nothing fails under the pending row
                      weiser_cte:slack: remove the row
    SIGNOFF FAIL weiser_cte (not signed off): 25 passed; failed: slack,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Every item of slack and electrical passed; they failed only on the pending
rows that R07 had left, and ``make signoff`` therefore ended with an error.
The clone's folder has no lock to compare, so lock was not applicable there.
With the two rows removed, ``signoff run signoff/weiser_cte.toml -D
build=<the clean clone's build/flow> --record`` ran again from the
working copy on the same files, where the lock is compared (section 5).

Figures of the run in the clean clone:

==============================  ===============================================
setup, func, SS                 +1.1 ps (u_filter.request_entry[0] to
                                u_filter.macro_value[20])
setup, func, TT and FF          +204.0 and +270.2 ps
hold, func, SS / TT / FF        +22.9 / +11.1 / +1.3 ps
shift mode                      setup +375.8 ps at SS, hold +1.3 ps at FF
electrical                      pass (13 of 13 items at the second run)
port skew, clock slew           32.0 ps (at most 44.4), 50.7 ps at TT (at
                                most 60)
clock latency, skew             371.1 ps, 105.8 ps at SS
placed cells, cell area         85,667, 13,341 um2 (63.8% of the core)
wire, vias, router violations   538,750 um, 935,954, 0
drc                             0 violations (41,067 markers in rules that
                                stock blocks break too, not judged)
power, IR drop                  56.2 mW, 1.23% (8.6 mV)
==============================  ===============================================

5. Sign-off with the rows removed
=================================

From the working copy, with the slack and electrical rows removed from
signoff/pending, ``signoff run signoff/weiser_cte.toml -D build=<the clean
clone's build/flow> --record`` (15 minutes) on the same database, GDS,
netlists and parasitics ended::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS weiser_cte: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal those of the run in the clone, and it renewed
runs/signoff.csv (setup_slack_ns 0.001088, hold_slack_ns 0.001344). The
``make signoff`` of section 4 ended with an error on the two stale rows.
The clone then took commit 5cca0e8, which removes them and changes no stage
input, and ``make signoff THREADS=8`` found every stage up to date by its
hashes, ran the command and the own checks, and exited 0 in 18 minutes::

    SIGNOFF PASS weiser_cte: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

There the record check compared the figures with runs/signoff.csv and
passed; lock was not applicable in the clone, as in section 4.

6. Own checks on the final database
===================================

Run by ``make signoff`` in the clean clone:

* ``scripts/clock_report.tcl``, one corner a session (697 port
  registers)::

      ss  flops 15352  late 348.2 / 399.8 / 460.0  skew 111.7
      ss  port_registers_from_mean_ps -22.4 to +31.0
      tt  port_registers_from_mean_ps -19.2 to +31.6
      ff  port_registers_from_mean_ps -18.0 to +33.9

  The latest at SS are ingest input registers (``u_ingest.beat[66]`` to
  ``[101]``) on the leaf buffers ``clkbuf_leaf_98`` and ``clkbuf_leaf_121``,
  which stayed LVT: after the first pass of swaps the round read them within
  25 ps, with the clock nets at the changed buffers timed on a placement
  estimate. The skid registers under the 15 SLVT leaf buffers went from up
  to +32.4 ps to at most +29.1 ps, about 3 ps, where the estimate had shown
  more. Over the project's 30 ps target by 1.0 ps at SS (3.9 ps at FF);
  sign-off's port skew passes.
* ``scripts/four_state_sim.py``: 1,420 samples, 3 cycles unknown before
  reset, 0 errors (``FOUR STATE PASS``).
* ``scripts/scan_shift_sim.py --netlist build/flow/final.v``: all eight
  chains pass (``SCAN SHIFT PASS``).
* ``scripts/check_floorplan.py`` on final.odb: ``FLOORPLAN CHECK PASSED``,
  among them no wire, via or strap on a reserved M7 track (0 of 1,101
  tracks), the eight chains of 1,918 to 1,919 flops and SLVT at 4.5% of
  85,667 cells.

7. What remains
===============

* Setup at SS is met by 1.1 ps. The repair loses about 29 ps to the
  reroute in every run so far, and its cause is not known; a change to the
  design that moves the routed database will need the margin again.
* Port registers: +31.0 ps at SS against the project's 30 ps target (row
  in signoff/pending). The swap's estimate was optimistic for clock nets;
  the tree stage, which builds these leaves, is the place to balance them.
* Cell count: 85,667 placed cells against the estimate of about 50,000
  (row in signoff/pending).
