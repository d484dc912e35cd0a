.. ---------------------------------------------------------------------------
.. r06_eco_and_signoff.rst   Run R06, routed ECO, GDS and the full sign-off run
.. ---------------------------------------------------------------------------

===================================================
R06 Routed ECO, GDS and the first full sign-off run
===================================================

1. Run
======

R06 began from an empty build folder with ``make route THREADS=8`` at commit
277fbbb and ran the ECO and finish stages with ``make finish THREADS=8`` at
commit 3d43ab3 (section 4 gives the ECO commits in between). Against R05 it
changed two things ahead of routing: the repair on global routes aims 15 ps
above zero (``GRT_SETUP_MARGIN_PS``), since R05 lost 15.8 ps from the
global-route estimate to extracted routing, and the ECO stage holds the port
nets and their cells.

2. Placement, tree and global routing
=====================================

Placement and the tree repeated R05's figures (WNS -92.9 ps placed, -0.3 ps
and hold +8.9 ps at FF after the tree, 88,100 instances); sign-off counts
74,091 synthesized cells. The clock-tree netlist passed ``signoff --only
equiv,rtl`` (all compare points; 26 of 47,042 rest on 20,000 random cycles),
which confirms the chain-order fix of 007a908.

With the 15 ps aim, the setup repair on global routes ended at +15.0 ps
against +0 ps, and the hold repair and legalization after it brought the
stage to::

    stage               global_route
    wns_ss_ps           5.2        (R05: -2.6)
    tns_ss_ps           0.0        (R05: -8.1)
    hold_ff_ps          9.7
    instances           88798

Global routing had no overflow (M2 at 67.30% of its adjusted capacity).
Detailed routing converged in eight iterations, 80 minutes and 31.6 GB::

    Start 0th optimization iteration.    Number of violations = 25577.
    Start 1st optimization iteration.    Number of violations = 3743.
    Start 2nd optimization iteration.    Number of violations = 2798.
    Start 3rd optimization iteration.    Number of violations = 75.
    Start 4th guides tiles iteration.    Number of violations = 7.
    Start 5th guides tiles iteration.    Number of violations = 6.
    Start 6th guides tiles iteration.    Number of violations = 6.
    Start 7th stubborn tiles iteration.  Number of violations = 0.
    Total wire length = 538396 um.  Total number of vias = 929644.
    [INFO ANT-0002] Found 0 net violations.

3. Sign-off checks on the routed database
=========================================

While the ECO stage was written, the routed database (route.odb, standing in
for final.odb) went through ``signoff --only slack,clocks,electrical,corners,
parasitics,placement,macros,grid,power,ir,routing,antenna`` and, separately,
the checks that need no layout result (lock, design, size, structure,
crossings, sdc, constrained, exceptions). Routing (the M7 reservation among
its items), antenna, placement, macros, parasitics, corners and power passed,
as did the second group. What failed::

    setup/func/SS: -0.004528 ns, u_leaf_integrator.closing_count[1] to
        u_leaf_integrator.u_scale_error.sum_row_q[37]; 2 endpoints miss
    hold/func/SS: -0.008935 ns, scan_in[0] to u_ingest.u_skid.skid_data[17]/SI
    hold/func/FF: -0.006077 ns, rec_tuser[3] to u_leaf_integrator.port_index[3]
    slew/func/SS: 151 pins over; worst _072739_/B 0.3715 ns (at most 0.32)
    port_skew/func/SS/clk: 0.048226 ns (at most 0.0444),
        u_command.cfg_leaf_gain_freq[109]/CLK at 0.3232, mean 0.3714;
        3 of 696 port registers over
    grid pins: 15358 supply pins are on no net of their kind

The supply pins belong to cells that the tree and the repairs added after the
grid; finish.tcl connects them (``global_connect``) before it writes the final
database, so the grid and IR drop items wait for it. The flow's own timing of
the same database had read hold +0.9 ps at FF: its SDC took the reference
register of the mean arrival when it was read, before the parasitics were
loaded. Read again on the extracted parasitics, it found the port hold misses
(-4.9 ps at SS, -3.6 ps at FF) and 217 slew misses; the ECO stage now reads
the SDC again after extraction (commit 3d43ab3). The worst port register,
``u_command.cfg_leaf_gain_freq[109]``, is the last flop of chain 7 (it drives
``scan_out[7]``). The chain order of the tree stage takes leaf groups in
falling order of arrival, so each chain ends on one of the earliest-clocked
flops, and that flop is a port register. Ending each chain on a flop near the
mean arrival would remove the cause; it changes the tree stage and needs a
full run from there, which R06 did not include.

4. ECO stage
============

The ECO stage of commit 1c69c9e (repair, then the incremental detailed route
of the changed nets) found WNS -4.5 ps at SS, made one Vt swap and 12 hold
buffers, and started the detailed router. Its first iteration did not stay
with the changed nets: at 30% it stood at 997,622 violations and 35 GB, and
it was stopped by hand after 5.5 minutes. R05's stop in the same place
(``checkConnectivity break`` on ``cmd_tdata[50]``) was also the detailed
router's, not the global router's as the R05 record says. The stage now
repairs, legalizes and writes ``eco_repaired.odb``, and
``flow/eco_reroute.tcl`` routes every signal net again, global and detailed
(commits 1c69c9e and 3d43ab3).

The run that produced R06's final database used commit 3d43ab3. It read the
SDC again on the extracted parasitics, so that the port budgets count from
the mean arrival on real wires, and then saw what sign-off had seen::

    eco: routed slack setup ss -4.53, hold ss -4.85, hold ff -3.65 ps;
         217 slew and 0 capacitance misses
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
    repair_timing -setup: WNS -4.528 -> +6.199 (2 Vt swaps, 2 pin swaps)
    [INFO RSZ-0046] Found 207 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 230 hold buffers.
    eco: 460 nets touched, 224 wires destroyed
    eco_reroute: 84315 signal wires destroyed

``repair_design`` and ``repair_timing`` warned ``EST-0027 no estimated
parasitics. Using wire load models`` for the nets they changed. The full
reroute had no overflow in global routing and converged in eight iterations
(25,740, 3,423, 2,623, 61, 2, 2, 2, 0 violations), 81 minutes and 33.0 GB.
Its extracted timing, with the SDC read again::

    stage               eco
    wns_ss_ps           -23.6
    tns_ss_ps           -64.9
    hold_ss_ps          16.7
    hold_ff_ps          -5.1
    instances           89034

The full reroute lost 29.8 ps of setup against the repaired estimate. The
worst path runs from ``u_filter.request_entry[0]`` through the entry select's
fan-out buffers (``place10624``, ``place10620``, ``wire16883``, 87 ps on the
last) into the filter's 16-entry read multiplexer (an ``AO21x1`` at 157 ps)
and on to ``u_filter.macro_value[3]``. The repair could not see the new
routes, and a full reroute of 84,315 nets is no small change: a second repair
round on the rerouted database would be needed, and each round costs a full
route of about 85 minutes.

The stage wrote ``eco.odb`` after extraction. Extraction drops the router's
patches (finish.tcl already wrote its outputs before extraction for this
reason), and sign-off's routing check of the final database then found
22,211 M2 minimum-area misses and 8,091 corner-spacing misses that the
router's own last iteration had not. Commit 8ba6f00 writes the database
before extraction; it has not been rerun.

5. Full sign-off run
====================

``signoff run signoff/weiser_cte.toml --record`` ran on R06's final database
and GDS, both modes, SS, TT and FF, and wrote runs/signoff.csv. It ended::

    SIGNOFF FAIL weiser_cte (not signed off): 13 passed; failed: gatesim,
    placement, macros, grid, antenna, power, ir, corners, parasitics, goals,
    record; open: routing, drc, lvs, slack, clocks, electrical

The eleven under 'failed' failed only because their pending rows had nothing
left to cover (``nothing fails under the pending row``); every item in them
passed, and the rows are removed. Passed: lock, design, bench, coverage,
mutants, gatesim (synthesized and final netlist), size, structure, crossings,
equiv, rtl, placement, macros, grid, antenna, power (56.1 mW), ir, corners,
parasitics, sdc, constrained, exceptions, goals and record. Open::

    slack     setup/func/SS -0.023622 ns, u_filter.request_entry[0] to
              u_filter.macro_value[3]; 7 of 31245 endpoints
              hold/func/FF -0.006717 ns, snap_tuser[2] to
              u_ingest.u_skid.skid_data[131]; 1 endpoint
    clocks    port_skew/func/SS 0.048953 ns (at most 0.0444),
              u_command.cfg_map_enable[4] at 0.3234, mean 0.3724; 3 of 696
              slew/func/TT 83.527 ps (at most 60), 1 of 15352 pins
    electrical slew 44 pins over at SS, 32 at TT, 60 at FF
              (worst _072204_/A 0.357 ns, at most 0.32)
    routing   Min_Area/M2 22211, Min_Area/M3 1356, Corner_Spacing M2 to M6
              8091, end-of-line 24
    drc       V1.M2.EN.2 20835, M3.S.6 1159, M2.S.6 170, V1.S.3 9 (62 of
              308 windows); gds/wires: 13 M2 shapes missing from the GDS
    lvs       gds/wires: the same 13 shapes

The block is one level, so this run is also its flat timing.

6. Own checks on the final database
===================================

Each was run by hand with the command that ``make signoff`` gives it:

* ``scripts/clock_report.tcl`` at SS, TT and FF on final.odb and final.spef
  (section 7).
* ``scripts/scan_shift_sim.py --netlist build/flow/final.v``: 15,349 of
  15,349 scan flops on eight chains of 1,918 and 1,919, every chain shifts
  through with its inversions (``SCAN SHIFT PASS``, 103 s).
* ``scripts/four_state_sim.py``: 1,420 samples, 3 cycles unknown before
  reset, 0 errors (``FOUR STATE PASS``).
* ``scripts/check_floorplan.py`` on final.odb: every item passes, among them
  ``no wire, via or strap of the block on a reserved M7 track (0 found)``
  over 1,101 reserved tracks, the eight chains from ``scan_in`` to
  ``scan_out``, and SLVT at 4.5% of 85,225 cells (``FLOORPLAN CHECK
  PASSED``).

7. Clock tree on the final database
===================================

``scripts/clock_report.tcl`` on final.odb with final.spef, one corner a
session (arrivals in ps from the ``clk`` port, with the mode's derates)::

    corner  kind    sinks  late_min late_mean late_max  skew
    ss      flops   15352     348.0     401.2    440.7  92.7
    ss      gates     103     186.8     283.4    339.1 152.2
    ss      srams       6     428.2     439.2    452.8  24.6
    ss      ports     683     401.4     419.0    440.7  39.3
    ss      port_registers_from_mean_ps 0.3 to +39.6
    tt      flops   15352     254.0     294.7    333.3  79.3
    tt      port_registers_from_mean_ps -0.3 to +38.6
    ff      flops   15352     202.7     236.5    274.4  71.7
    ff      port_registers_from_mean_ps -1.0 to +37.9

The own report counts the first and last flops of the functional port paths;
they lie up to 39.6 ps after the mean flop arrival, over the project's
target of 30 ps. Sign-off also counts the scan chain ends, and finds three
registers early by 49.0 ps against its 44.4 ps (5% of the period). The SRAM
clock pins, hung on leaves of the register tree, arrive at 428 to 453 ps,
27 to 52 ps after the mean flop arrival at SS; their balance against the
registers that drive them was not measured separately.

To test that cause, R06's routed database before the ECO (route.odb, which
route.tcl writes without extraction) went through finish.tcl and gds.py in a
separate folder, and ``signoff --only routing,drc,lvs`` ran on that GDS.
All three passed (drc on 62 of 308 windows, as in the full run)::

    FAIL  lvs      7 of 8 items passed
            fail pending/*: nothing fails under the pending row ...
    FAIL  drc      3 of 4 items passed
            fail pending/*: nothing fails under the pending row ...
    FAIL  routing  6 of 7 items passed
            fail pending/*: nothing fails under the pending row ...

That database still carries the routed timing of section 3 (setup -4.5 ps,
hold and slew misses), so it is evidence for the cause, not a final
database.

8. What remains
===============

* Rerun the ECO and finish stages with commit 8ba6f00, so that the final
  database keeps the router's patches. A GDS of the routed database before
  the ECO passed routing, drc and lvs (section 4); the ECO's own output has
  not yet been shown to.
* Setup at SS: a repair round on the rerouted database, or a repair that
  keeps the routing of untouched nets (the incremental route did not work
  here), and the entry-select fan-out of the filter's read multiplexer.
* Slew: ``repair_design`` on extracted parasitics changed only 8 nets
  (EST-0027: wire-load estimates for changed nets).
* Clock slew at TT: the one pin over is a flop 30 um from its BUFx8 leaf
  driver (``clkbuf_4_3_0_u_filter.g_entry[8].entry_clk``, 9 sinks).
* Port register skew: end each scan chain on a flop near the mean arrival
  instead of the earliest; this changes the tree stage.
