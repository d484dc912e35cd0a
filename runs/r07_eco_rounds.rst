.. ---------------------------------------------------------------------------
.. r07_eco_rounds.rst   Run R07, ECO in rounds on R06's routed database
.. ---------------------------------------------------------------------------

=====================================================
R07 ECO in rounds, clock fixes and a second sign-off
=====================================================

1. Run
======

R07 started from R06's routed database (route.odb of commit 277fbbb, kept
in the build folder) and reran only the ECO and finish stages. Its first
round ran through ``make eco THREADS=8`` at commit a751e27. The second round
(commit 0aef260), the finish stage and the own checks were run by hand with
the commands and environment that make gives them (``make --eval`` with the
Makefile's own ``$(OPENROAD)`` and ``$(FINISH)``), for the reason given in
section 4. The full ``signoff run`` ran on the finish stage's output of the
first round.

2. What changed in the ECO stage
================================

R06 found three causes, and R07's ECO stage (flow/eco.tcl,
flow/eco_extract.tcl, flow/clock_sinks.tcl) acts on each:

* Extraction in the repair session reorders the wires and drops the
  router's patches. Each round now extracts its input in a session of its
  own and the repair session never extracts.
* Port registers: sign-off's port skew check counts the scan chain ends,
  which the tree stage's chain order puts on early-clocked flops. A round
  puts a clock buffer (BUFx4, the tree's smallest) in front of each port
  register clocked more than 25 ps before the mean flop arrival at SS.
* Clock slew: a flop clock pin over 55 ps at TT gets a clock buffer beside
  it.

The detailed route after the repair was first tried on the touched nets
only, with every other wire kept. It stopped twice on DRT-1231::

    [ERROR DRT-1231] Pin u_leaf_integrator.closing_shifted\[1\]\[29\]$_DFFE_PP_/SE
        does not have access point                    (0th iteration)
    [ERROR DRT-1231] Pin u_command.cfg_leaf_log2w\[22\]$_SDFF_PP1_/D
        does not have access point                    (2nd iteration)

Both nets were untouched by the round. Destroying the first net's wire let
the router run on, but each stop starts again at the 0th iteration, and each
iteration walked the whole block (17 minutes for the 0th, 2,381 then 923
violations), so it was stopped at 49 minutes. The stage now destroys every
signal wire and routes in detail on the guides: the untouched nets keep the
guides that the routed database was built on, and the changed nets get new
ones from the incremental global route.

3. First round
==============

The round's own lines on route.odb, extracted, SDC read again::

    eco 1: setup ss -4.5 ps, hold -8.9 ps; 217 slew and 0 capacitance
           misses; 6 early port registers; 5 clock pins over 55 ps at TT
    eco 1: port register u_command.cfg_leaf_gain_freq[109]/CLK at -50.0 ps
    eco 1: clock pin u_filter.g_entry[8].entry_data[103]/CLK at 74.9 ps at TT
    eco 1: 11 clock buffers inserted
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 13 nets.
    repair_timing -setup: WNS -4.528 -> +13.330 (8 Vt swaps, 2 pin swaps)
    [INFO RSZ-0046] Found 556 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 588 hold buffers.
    eco 1: 1219 nets touched; 83930 signal wires destroyed

The six early port registers are the ends of chains 2 to 7; one buffer each
brought them within 25 ps. The detailed route converged in 79 minutes at
34.6 GB peak (26,274 violations after the 0th iteration, 3,808 after the
1st, then 94, 7, 7, 0), 539,316 um of wire and 935,254 vias, no antenna
violation. The second round's extraction of that database read::

    eco 2: setup ss -16.4 ps, hold 0.9 ps; 69 slew and 0 capacitance
           misses; 0 port registers over 30 ps early; 0 clock pins over
           60 ps at TT

Port registers and clock slew were fixed, and hold held. Setup lost 29.7 ps
against the repair's own estimate, as R06's full reroute had lost 29.8 ps.
The worst path is R06's routed one (``u_leaf_integrator.closing_count[1]``
to ``u_leaf_integrator.u_scale_error.sum_row_q[38]``), through the BUFx10
``place9955`` whose AO32x1 load takes 178.8 ps (176.7 ps before the round).
Both rounds warned ``EST-0027 no estimated parasitics. Using wire load
models`` in repair_design and repair_timing: every net that a repair changes
is then timed with no wire at all, so the Vt swaps and buffers on the worst
paths look better than they are. That, more than the reroute, is the likely
cause of the loss, and it was not tested further in this run.

4. Second round and the stop
============================

The make run went on to the second round, which repaired with the first
round's settings. It was stopped by hand during that repair: with the same
estimate it would end about as far below zero as the first, and a third
round would not have finished in the time left. The first round's database
went to finish.tcl, views.tcl and gds.py by hand (``eco_round1.odb`` copied
to ``eco.odb``), so the build folder's stage hashes do not cover R07's final
database, and a clean ``make signoff`` will rebuild a different one.

A second round at commit 0aef260 then ran by hand on the first round's
database (section 7). It made the design worse, and commit db6ec46 sets the
stage to one round with the first round's margins, so that a clean run
repeats the first round's actions; that has not been run.

5. Full sign-off run
====================

``signoff run signoff/weiser_cte.toml`` (both modes, SS, TT and FF) on the
first round's final database and GDS ended::

    SIGNOFF FAIL weiser_cte (not signed off): 23 passed; failed: routing,
    drc, lvs, clocks; open: slack, electrical

Routing, drc, lvs and clocks failed only because their pending rows had
nothing left to cover (``nothing fails under the pending row``): every item
in them passed, and the rows are removed. Among the figures: drc
violations 0 (41,147 markers in rules that stock blocks break too, not
judged), router violations 0, port skew 31.0 ps (at most 44.4), clock slew
54.4 ps at TT (at most 60), power 56.1 mW, IR drop 1.23%, hold +0.9 ps at FF.
Open::

    slack       setup/func/SS -0.016357 ns, u_leaf_integrator.closing_count[1]
                to u_leaf_integrator.u_scale_error.sum_row_q[38]; 3 of 31245
                endpoints miss, by 0.03148 ns in all
    electrical  slew 34 pins over at SS, 40 at TT, 69 at FF (worst
                _104102_/A2 0.3326 ns at SS, at most 0.32)

The block is one level, so this run is also its flat timing.

6. Own checks on the final database
===================================

Run by hand with the commands of ``make signoff``:

* ``scripts/clock_report.tcl``, one corner a session. It now counts the
  scan chain ends and the reset synchronizer among the port registers, as
  sign-off does (697 registers)::

      ss  flops 15352  late 348.2 / 400.4 / 458.8  skew 110.5
      ss  port_registers_from_mean_ps -22.9 to +31.4
      tt  port_registers_from_mean_ps -18.9 to +30.7
      ff  port_registers_from_mean_ps -17.7 to +30.5

  The latest port registers are input registers of ``u_ingest`` on the
  west edge, up to 1.4 ps over the project's target of 30 ps; a buffer can
  only make a register later, so the round does not treat them.
* ``scripts/four_state_sim.py``: 1,420 samples, 0 errors (``FOUR STATE
  PASS``).
* ``scripts/scan_shift_sim.py --netlist build/flow/final.v``: 15,349 of
  15,349 scan flops, all eight chains pass.
* ``scripts/check_floorplan.py`` on final.odb: every item passes
  (``FLOORPLAN CHECK PASSED``), among them no wire, via or strap on a
  reserved M7 track (0 found over 1,101 tracks), the eight chains from
  ``scan_in`` to ``scan_out`` (1,918 to 1,919 flops) and SLVT at 4.4% of
  85,599 cells.

7. Second round
===============

Commit 0aef260 aimed at the first round's worst path: nets of more than 40
loads split (``set_max_fanout`` before ``repair_design``), setup and slew
margins of 20, and a round started only on a real miss. Run by hand on the
first round's database and its extraction::

    eco 2: 262 signal nets with more than 40 loads
    [INFO RSZ-0038] Inserted 375 buffers in 268 nets.
    repair_timing -setup: WNS -158.022 -> +20.140 (849 endpoints;
                          77 upsized, 126 Vt swaps)
    [INFO RSZ-0032] Inserted 39 hold buffers.
    eco 2: 772 nets touched; 84791 signal wires destroyed

The split first took setup to -158 ps on the estimate, and the repair then
read +20.1 ps. The detailed route converged (26,627 violations after the 0th
iteration, 0 at the end, 74 minutes, 34.8 GB peak). Extracted, the result
was far worse than the first round's::

    eco 3: setup ss -86.6 ps, hold 10.8 ps; 258 slew and 0 capacitance
           misses; 0 port registers over 30 ps early; 0 clock pins over
           60 ps at TT
    tns_ss_ps  -16583.0

The worst path (``u_leaf_integrator.port_index[0]`` to
``operand_gain_freq[10]``) runs through two of the new BUFx2 fan-out buffers
at 88.1 and 85.6 ps. Timed with no wire, they had looked cheap. This
database was not finished or signed off; the first round's stands.

8. What remains
===============

* Setup at SS (-16.4 ps, 3 endpoints) and slew (34 pins at SS): the repair
  on the routed database needs an estimate with wire for the nets it
  changes. Both R06 and R07 lost about 30 ps from the repaired estimate to
  the extracted reroute, and the fan-out split showed the same error at
  scale. Not yet tried: the resizer's global-routing estimate for changed
  nets while the extracted parasitics stay on the rest, or a repair margin
  that covers the loss; and, at placement, the wide select net behind
  ``place9955`` on the integrator's scale-error path.
* Port registers: the latest, input registers of ``u_ingest``, sit 31.4 ps
  after the mean at SS, 1.4 ps over the project's 30 ps target (sign-off's
  44.4 ps limit passes). A buffer only delays, so this needs the tree stage.
* ``make signoff`` from a clean checkout has not been run with the ECO
  stage of commit db6ec46.
