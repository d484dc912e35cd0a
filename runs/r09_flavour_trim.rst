.. ---------------------------------------------------------------------------
.. r09_flavour_trim.rst   Run R09, flavour trim of the routed database
.. ---------------------------------------------------------------------------

===================================================
R09 flavour trim of the routed database
===================================================

1. Run
======

R09 continues R08's build folder (the clean clone's ``build/flow``). Commit
4293b4d adds the stage ``trim`` between ``eco`` and ``finish``
(flow/trim.tcl) and changes no input of the stages before it, so ``make
finish`` found synthesis to the ECO up to date by their hashes, ran the trim
(376 s on 8 threads, extraction of the ECO's database included) and finish
(353 s). ``make signoff SIGNOFF_FLAGS=--record`` then ran the full
``signoff run`` and the own checks (17 minutes) from the working copy, where
the lock is compared.

2. Why a trim stage
===================

R08 passed sign-off with 1.1 ps of setup slack at SS and 1.3 ps of hold at
FF, and missed the project's own port register target (30 ps from the mean
flop arrival) by 1.0 ps at SS and 3.9 ps at FF. Every further repair with a
route had cost about 29 ps of setup from the repair's estimate to the routed
result (R06, R07, R08), so another ECO round would have spent the margin it
was meant to make.

The clock path of the latest port register at FF (``u_ingest.u_skid.
skid_data[50]``), read on R08's final database and parasitics::

    clkbuf_leaf_112_clk_regs  BUFx12_ASAP7_75t_SL  in 243.4 out 268.0  fanout 14  at (8.0,126.9)
    clkbuf_5_11__f_clk_regs   BUFx16f_ASAP7_75t_L  in 195.9 out 210.3  fanout 18  at (47.1,130.1)
    clkbuf_4_5_0_clk_regs     BUFx8_ASAP7_75t_L    in 173.5 out 192.9  fanout 2   at (47.1,102.6)
    clkbuf_2_1_0_clk_regs     BUFx8_ASAP7_75t_L    in 150.6 out 169.9  fanout 4   at (54.0,79.4)

The BUFx16f ``clkbuf_5_11__f`` drives 18 leaf buffers, the farthest about
40 um west at the ingest input registers; the wire from its output to that
leaf is 33 ps at FF and 31.5 ps at SS. Wire delay does not scale with the
corner, so FF read the largest offset, and R08's SLVT leaf buffers (already
SLVT on 16 of these leaves) could not take it under 30 ps.

Cells of the kit's three flavours share footprint and pins, so a flavour
change needs no legalization and no new wire, and the parasitics extracted
before it stay valid. The trim changes only flavours:

* the first non-SLVT tree buffer above each port register over 28 ps late
  at any corner goes to SLVT, pass by pass, until a pass gains under
  0.5 ps;
* cells on paths under 20 ps of setup slack at SS go to SLVT where at least
  10 ps of hold slack is left through them at every corner;
* cells and launching flops on paths under 6 ps of hold slack at any corner
  go one flavour slower where at least 40 ps of setup slack is left through
  them at SS;
* a pass that leaves setup at SS or hold at any corner below the lesser of
  zero and its value before the pass, or a port register more than 28 ps
  early, is undone. Arrivals are read one corner at a time
  (``report_arrival -scene``), the SDC is read again after each clock pass
  so that the budgets count from the new mean, and each changed cell is
  checked to stay at its place and orientation.

3. The stage's own lines
========================

::

    trim: start: setup ss 1.1 ps, hold ss 23.3 tt 12.1 ff 1.3 ps; port registers -22.4 to +33.9 ps from the mean
    trim: clock pass 1: 125 port registers over 28 ps late, 3 tree buffers to SLVT (clkbuf_5_11__f_clk_regs
          clkbuf_leaf_98_clk_regs clkbuf_leaf_121_clk_regs): setup ss 1.1 ps, hold ss 26.3 tt 14.4 ff 1.3 ps;
          port registers -22.3 to +32.3 ps
    trim: clock pass 2: 107 port registers over 28 ps late, 1 tree buffers to SLVT (clkbuf_4_5_0_clk_regs):
          setup ss 1.1 ps, hold ss 26.3 tt 14.5 ff 1.3 ps; port registers -22.2 to +30.4 ps
    trim: clock pass 3: 95 port registers over 28 ps late, 1 tree buffers to SLVT (clkbuf_2_1_0_clk_regs):
          setup ss 1.1 ps, hold ss 26.3 tt 15.5 ff 1.3 ps; port registers -21.8 to +28.6 ps
    trim: clock pass 4: 33 port registers over 28 ps late, 1 tree buffers to SLVT (clkbuf_1_0_0_clk_regs):
          setup ss 1.1 ps, hold ss 26.3 tt 16.3 ff 1.3 ps; port registers -21.0 to +27.2 ps
    trim: setup pass 1: 31 endpoints under 20 ps at SS, 250 cells to SLVT (0 without hold room):
          setup ss 19.8 ps, hold ss 26.3 tt 16.3 ff 1.3 ps
    trim: setup pass 2: 1 endpoints under 20 ps at SS, 13 cells to SLVT (0 without hold room):
          setup ss 20.7 ps, hold ss 26.3 tt 16.3 ff 1.3 ps
    trim: hold pass 1: 3 endpoints under 6 ps, 4 cells to a slower flavour (0 without setup room):
          setup ss 20.7 ps, hold ss 26.3 tt 16.3 ff 6.1 ps
    trim: end: 6 tree buffers and 263 logic cells changed to SLVT, 4 logic cells to a slower flavour;
          setup ss 20.7 ps, hold ss 26.3 tt 16.3 ff 6.1 ps; port registers -21.0 to +27.2 ps from the mean

The start line's hold at SS and TT (23.3 and 12.1 ps) is read with the SDC as
loaded; from the first pass on the SDC is read again on the extracted
parasitics, which gives 26.3 and 14.4 ps, the figures sign-off reads. The
hold pass changed the BUFx2 ``place11514`` from LVT to RVT and three scan
flops (``u_ingest.write_data[69]``, ``u_command.queue_write_data[48]`` and
``[42]``) from ``SDFHx1_ASAP7_75t_L`` to ``_R``, on the paths into the data
pins of two SRAMs. The changes are listed cell by cell in
``reports/trim_changes.txt`` of the build folder.

The trim was first run by hand on R08's final database and final.spef
(which holds the same wires as eco.odb): a first version crashed in its
setup pass, because a hold query between reading paths freed the paths
found; the cells are now gathered before any query. A second run without
the hold pass stopped at hold +1.3 ps at FF, since every gate on the three
paths was RVT already; the launching flops were then allowed to change.

4. Sign-off
===========

The full ``signoff run`` (both modes, SS, TT and FF; the block is one level,
so this is also its flat timing) on R09's GDS ended::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS weiser_cte: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==============================  ===============================================
setup, func, SS                 +20.7 ps (u_leaf_integrator.closing_count[1] to
                                u_leaf_integrator.u_scale_signal.sum_row_q[45])
setup, func, TT and FF          +199.7 and +269.7 ps
hold, func, SS / TT / FF        +26.3 / +16.3 / +6.2 ps (FF: rec_tvalid to
                                u_leaf_integrator.count_record)
shift mode                      setup +381.0 ps at SS, hold +6.2 ps at FF
port skew                       25.9 ps at FF, 21.0 at SS, 18.7 at TT (at most
                                44.4), 0 of 696 port registers over
clock slew, latency, skew       50.7 ps at TT (at most 60), 369.8 ps, 105.8 ps
placed cells, cell area         85,667, 13,341 um2
wire length                     538,750 um (the ECO's route, unchanged)
drc                             0 violations (41,067 markers in rules that
                                stock blocks break too, not judged)
power, IR drop                  56.2 mW (56.19, R08 56.16), 1.23% (8.6 mV)
==============================  ===============================================

It renewed runs/signoff.csv (setup_slack_ns 0.02067, hold_slack_ns
0.006218, power_mw 56.1881).

In the clean clone (no lock there to compare), ``make signoff THREADS=8``
at a041b33 found every stage up to date and ended ``SIGNOFF PASS
weiser_cte: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``, with the record check (20 of 20) comparing the figures
with runs/signoff.csv, and exit 0 (16 minutes). Commit f346b4f then put the
trim's setup and hold passes in one procedure; ``make signoff THREADS=8`` in
the clone ran the trim again (323 s), which wrote a database identical to
the last one, so finish stayed up to date by its hashes, and the command and
the own checks passed again with the same figures, exit 0 (20 minutes).
``signoff run --only lock`` from the working copy on the same build folder
passed (2 of 2).

5. Own checks
=============

Run by the same ``make signoff``:

* ``scripts/clock_report.tcl``, one corner a session (697 port registers)::

      ss  flops 15352  late 348.2 / 398.4 / 460.0  skew 111.7
      ss  port_registers_from_mean_ps -21.0 to +18.9
      tt  port_registers_from_mean_ps -18.4 to +19.1
      ff  port_registers_from_mean_ps -17.6 to +27.2

  Within the project's 30 ps at every corner (R08: +31.0, +31.6, +33.9).
* ``scripts/four_state_sim.py``: 1,420 samples, 3 cycles unknown before
  reset, 0 errors (``FOUR STATE PASS``).
* ``scripts/scan_shift_sim.py --netlist build/flow/final.v``: all eight
  chains pass (``SCAN SHIFT PASS``), with the three RVT scan flops.
* ``scripts/check_floorplan.py`` on final.odb: ``FLOORPLAN CHECK PASSED``,
  0 of 1,101 reserved M7 tracks used, SLVT 4.8% of 85,667 cells (LVT 23,835,
  RVT 57,696, SLVT 4,136).

6. What remains
===============

* The about 29 ps of setup that each ECO route lost from the repair's
  estimate (R06 to R08) is still not explained; the trim adds margin after
  the route instead.
* Hold at FF is +6.2 ps. A top that times this block flat may read hold a
  few picoseconds worse than the block alone; the hold trim can be raised
  (``TRIM_HOLD_MARGIN_PS``) if the top asks for more.
* Cell count: 85,667 placed cells against the estimate of about 50,000
  (row in signoff/pending).
* A full ``make signoff`` from an empty build folder at this one commit has
  not been run; R08's clean clone built synthesis to the ECO, and the trim
  and finish ran on it at 4293b4d.
* The trim's walk up the clock tree repeats a few lines of the ECO's
  (flow/eco.tcl); they are not shared, since any edit of eco.tcl changes
  the ECO stage's inputs and would route the block again.
