# Weiser-CTE

Weiser-CTE is the per-leaf channel telemetry engine of the coherent hub DSP. It takes butterfly-equalizer tap
snapshots of 16 digital subcarriers and a record per cycle from carrier and timing recovery, integrates and filters
them for up to 16 leaves, and returns a frequency and clock-offset correction per leaf window and telemetry reports.
It is delivered as one ASAP7 hard macro, `weiser_cte`, at 1.125 GHz (888 ps), with six SRAM macros.

![Placed layout of run R03, cells coloured by unit](runs/layout.png)

Layout of run R03 (cells coloured by unit where their names keep it: leaf integrator orange, filter green, command
pink, tap moments light blue, normalizer blue, ingest and snapshot buffer yellow, gates flattened by synthesis grey;
SRAMs dark with their pin edge in red).

## Status

The block is **not signed off**. Latest run R05 (commit 007a908): global routing had no overflow, detailed routing reached zero violations, and extracted timing read WNS -18.4 ps at SS and hold +1.1 ps at FF. The ECO stage (`flow/eco.tcl`) then crashed in incremental global routing, so no final database, GDS or full sign-off run exists yet (runs/r04_chain_order_and_route.rst). RTL changes since freeze: the report queue's 11-word rule (design review C1), the acknowledgment header register (rtl check report) and the normalizer multiplier (R03 placement timing). Mutants: 29 of 30 and 19 of 20 in control logic; the two survivors (a snapshot bank enable stuck high, equivalent with `scan_en` low, and the upper half of status counter 1, which needs 2.1 million cycles) are listed in doc/specification.rst. Figures below that name R03 are older. The RTL, the reference model, the testbench and the flow are complete at full size,
and the RTL is frozen at commit a8a9d6a with the die outline 211.248 x 132.030 um (27,891 um², core 209.088 x 129.870
um). Run R03 has been taken through placement, clock tree and global routing (no overflow, WNS -6.1 ps at SS); its
detailed routing had not converged when these figures were taken, so no GDS, extracted timing, IR drop, DRC or LVS
result exists yet. `signoff/pending` lists every item that is known to be open.

What has passed, in this session's runs of `signoff`: lock, design, bench, coverage (97.5% of lines, 95.4% of
branches), mutants (29 of 30, 18 of 20 in control logic), the early check of the placed database (sdc, constrained,
exceptions, taps), and size, structure, crossings, equivalence and gate simulation (synthesized netlist and the netlist of
the clock-tree database of R03, from three random starts and from all ones). The rtl check failed on that netlist: 12
next-state bits of the leaf integrator's round count of leaf 1 differ from the RTL, with two registers left without a
partner; the cause is not yet known (runs/r03_first_full_pass.rst). The own checks pass: the floorplan and scan check, the scan shift through all eight chains (placed netlist of R03) and the
four-state reset simulation.

The table lists the specification's targets against the figures measured so far. Each figure names its run (runs/)
and commit.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| clock 1.125 GHz (888 ps) at SS 0.63 V 100 C, 5% OCV | WNS -47.4 ps placed, -28.4 ps after the tree, -6.1 ps at global route; routed and extracted timing not yet measured | R03, a8a9d6a |
| hold at SS and FF | +15.5 ps at SS and +0.9 ps at FF at global route | R03, a8a9d6a |
| uncertainty 25 ps setup, 8 ps hold | in the SDC of both modes; `signoff --early` sdc passes | R03, 19edcca |
| modes func and scan shift at 100 MHz | both modes constrained; early check passes in both | R03, 19edcca |
| port budgets: snap 400, rec 445, cmd 320, rpt 355, corr 440 ps | from the mean clock arrival, both directions; early check passes | R03, 19edcca |
| SLVT at most 25% of cells | 2.6% placed, 3.9% after the tree | R03, a8a9d6a |
| outline 1.6:1 at 54% starting utilization | 1.600 and 53.9%, frozen at 211.248 x 132.030 um | R03, a8a9d6a |
| pins: snap, rec west; cmd, rpt, corr east; clk, scan south | floorplan check passes | R03, a8a9d6a |
| layers M1 to M7, one M7 track in three reserved, power on M8 and M9 | reservation blocked (1,101 of 1,101 tracks), no block wire on it after placement; routed layout not yet checked | R03, a8a9d6a |
| static IR drop 3% per rail | not yet measured | - |
| latency at most 10 cycles | 8 cycles (`FIGURE correction_latency`) | bench, a8a9d6a |
| one record per cycle | 1.000 (`FIGURE record_rate`) | bench, a8a9d6a |
| snapshots: all 16 in 512 cycles at two lanes | 511.9 cycles a set (`FIGURE snapshot_cycles`) | bench, a8a9d6a |
| full scan, eight chains | 15,415 scan flops in chains of 1,926 and 1,927; shift simulation passes | R03, a8a9d6a |
| leaf loop worst setup slack, on its own | +89.2 ps placed, +71.1 ps after the tree | R03, a8a9d6a |
| about 50,000 placed cells (estimate) | 74,741 synthesized, 82,642 placed, 102,457 at global route (hold buffers on scan paths included) | R03, a8a9d6a |

The cell count is about twice the estimate. The per-leaf sums, the 16-entry leaf queue and the configuration registers are
flops, as planned, and their read multiplexers and the kit's QN-only scan flops (an inverter for each true output)
make up most of the difference; the scan shift paths then took about 15,000 hold buffers after the clock tree.
`LANES = 2` was chosen because it comes nearest the estimate (runs/r01_first_synthesis.rst).

## Use

The tools this repository needs are installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Python 3
with pytest and docutils, and the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make test` | the test command of CI: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through placement, the floorplan check and `signoff --early` on the placed database |
| `make finish` | RTL to GDS and the hand-off views in `build/flow` (synth, floorplan, pdn, place, cts, route, finish) |
| `make signoff` | `make finish`, the full `signoff run`, and the own checks (clock report of insertion delay and skew at ss, tt and ff, scan shift through every chain, four-state simulation, floorplan check on the final database) |
| `make picture` | the layout picture of the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make test`; from a clean clone with an empty HOME it passed in 29 minutes on
the 15-core build machine (place 21 minutes of it), and its placement repeated R03's figures exactly. A stage runs
again only when the content of its inputs changes. `THREADS` (default 8) pins the thread count. `build/`
may be a link to a cache folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `sim/` | simulation models of the two SRAM macros and of the kit's clock gate |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | self-checking testbench, vector generator and vectors, model tests, four-state testbench |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings (`flow/config.mk`) |
| `scripts/` | own checks, table generator and picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
