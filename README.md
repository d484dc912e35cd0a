# Weiser-CTE

Weiser-CTE is the per-leaf channel telemetry engine of the coherent hub DSP. It takes butterfly-equalizer tap
snapshots of 16 digital subcarriers and a record per cycle from carrier and timing recovery, integrates and filters
them for up to 16 leaves, and returns a frequency and clock-offset correction per leaf window and telemetry reports.
It is delivered as one ASAP7 hard macro, `weiser_cte`, at 1.125 GHz (888 ps), with six SRAM macros.

![Routed layout of run R10, cells coloured by unit](runs/layout.png)

Routed layout of run R10, final database (cells coloured by unit where their names keep it: leaf integrator orange,
filter green, command pink, tap moments light blue, normalizer blue, ingest and snapshot buffer yellow, gates flattened
by synthesis grey; SRAMs dark with their pin edge in red).

## Status: release 1.0

The block is **signed off**, release 1.0. The full `signoff run` on run R10's routed GDS (both modes, SS, TT and FF;
the block is one level, so this is also its flat timing) ended `SIGNOFF PASS weiser_cte: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record` at commit 4f1fbef, whose inputs to `make signoff` equal the release's, and every own check of `make signoff` passed. `signoff run --release` on the same build ended `SIGNOFF PASS weiser_cte: 28 passed` with the record check 20 of 20.
Later commits up to the release change only documents and records. The lock check passes from the working copy.
Nothing is in a pending list.

Closed in this release: review C5 (one-entry report staging), the planned size at `LANES = 2`, the ECO's setup loss
traced to its cause (runs/r10_eco_correlation.rst), the hold repair that spent the ECO's setup margin (fixed at
8a6d3d2), the clock tree read and kept (runs/r10_clock_tree.rst), the hand-off views and their checks, own checks that
fail on a miss, the `leaves` bench run and the counter wrap testbench.

Open: the ECO still estimates the nets it creates with the kit's M4 resistance, so it keeps a 30 ps setup margin, and
its routed result relies on the trim stage (R10's ECO read -25.1 ps after its route, +25.0 ps after the trim). R10's
build is not one commit from an empty folder: synthesis to route ran at 10b1a02 and the ECO onward at 8a6d3d2, with
equal inputs for the earlier stages (see the record).

The table lists the specification's targets against the figures measured on run R10 (runs/r10_clean_rebuild.rst),
whose final database was built by synthesis to detailed route at commit 10b1a02 and by the ECO and every later stage
at 8a6d3d2, with the same stage inputs as the release commit.

| target (specification) | measured | run |
| --- | --- | --- |
| clock 1.125 GHz (888 ps) at SS 0.63 V 100 C, 5% OCV | met: WNS +25.0 ps at SS, +199.4 at TT, +258.9 at FF (sign-off, final) | R10 |
| hold at SS and FF | met: +6.8 ps at FF, +18.3 at TT, +29.8 at SS (sign-off, final) | R10 |
| uncertainty 25 ps setup, 8 ps hold | in the SDC of both modes; sign-off sdc passes | R10 |
| modes func and scan shift at 100 MHz | both modes signed off in one run; shift meets setup (+423.5 ps) and hold (+6.8 ps) | R10 |
| port budgets: snap 400, rec 445, cmd 320, rpt 355, corr 440 ps | from the mean clock arrival, both directions; sign-off sdc and constrained pass; Liberty check passes at SS, TT and FF | R10 |
| port registers within 30 ps of the mean arrival | met: -22.9 to +23.6 ps at SS, -19.8 to +22.9 at TT, -18.5 to +22.5 at FF (own clock report, which fails over 30 ps); sign-off port skew 24.5 ps against its 44.4 ps | R10 |
| clock-pin slew within the kit's limit (60 ps at TT) | 54.3 ps worst (sign-off clocks passes) | R10 |
| clock insertion and skew | 342.2 ps latency, 117.1 ps skew (sign-off); flops at 316.0 to 440.4 ps at SS | R10 |
| SLVT at most 25% of cells | 5.6% of 85,245 cells | R10 |
| outline 1.6:1 at 54% starting utilization | 1.600 and 53.9%, frozen at 211.248 x 132.030 um (die_area_um2 27,891, locked goal 27,890 to 27,892) | R10 |
| pins: snap, rec west; cmd, rpt, corr east; clk, scan south | floorplan check and abstract LEF check pass | R10 |
| layers M1 to M7, one M7 track in three reserved, power on M8 and M9 | 1,101 of 1,101 reserved tracks clear in the routed layout and in the abstract LEF; power pins on M9 | R10 |
| static IR drop 3% per rail | 1.23% (8.6 mV), static, supplies at the M9 pins (sign-off ir) | R10 |
| power | 55.8 mW at TT on the workload run (SRAM power estimated) | R10 |
| latency at most 10 cycles | 8 cycles (`bench_correction_latency`) | R10 |
| one record per cycle | 1.000 (`bench_record_rate`) | R10 |
| snapshots: all 16 in 512 cycles at two lanes | 511.9 cycles a set (`bench_snapshot_cycles`, locked goal at most 512) | R10 |
| 16 subcarriers on one leaf, then 16 single-subcarrier leaves | bit-exact against the model in bench run `leaves` (5,304 cycles, 34 corrections, 34 reports) | R10 |
| full scan, eight chains | 15,214 scan flops in eight chains; shift simulation and the hand-off netlist check pass on the final netlist | R10 |
| leaf loop worst setup slack, on its own | +72.1 ps at SS on the final database (`scripts/leaf_loop_check.tcl`) | R10 |
| about 50,000 placed cells (estimate) | 73,654 synthesized, 85,245 placed cells (plan restated at about 74,000 and 86,000) | R10 |
| DRC and LVS clean | sign-off routing, drc and lvs pass (0 router violations; drc on 62 of 308 windows, as the command draws them) | R10 |
| verification | lines 98.0%, mutants 29 of 30 and control 20 of 20 caught (the survivor is a power-only chip enable) | R10 |

The requirements estimated about 50,000 placed cells. The specification restates the plan at `LANES = 2` from the
synthesized design (about 74,000 synthesized and 86,000 placed cells), because the per-leaf sums, the 16-entry leaf
queue and the configuration registers are flops, as planned, and their read multiplexers and the kit's QN-only scan
flops (an inverter for each true output) make up most of the difference from the estimate.

## Hand-off views

`make views` builds every view from the final database in `build/flow` (it runs the flow first if needed), and
`make signoff` checks them. None of them is committed.

| view | file in `build/flow` | written by |
| --- | --- | --- |
| GDS | `final.gds` | finish stage (`flow/gds.py`) |
| abstract LEF | `weiser_cte.lef` | finish stage (`flow/finish.tcl`) |
| Liberty at SS, TT and FF | `weiser_cte_ss.lib`, `weiser_cte_tt.lib`, `weiser_cte_ff.lib` | finish stage (`flow/views.tcl`, one corner a session, no driving cell) |
| scan-inserted netlist | `final.v` | finish stage |
| SPEF | `final.spef` | finish stage |
| SDC of mode func and mode shift | `weiser_cte_func.sdc`, `weiser_cte_shift.sdc` | `make views` (`scripts/write_mode_sdc.tcl`) |

doc/integration.rst gives the pin edges and layers, the M7 reservation, power, clock, reset and the scan protocol.

## Use

The tools this repository needs are installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Python 3
with pytest and docutils, and the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make test` | the test command of CI: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through placement, the floorplan check and `signoff --early` on the placed database |
| `make finish` | RTL to GDS and the hand-off views in `build/flow` (synth, floorplan, pdn, place, cts, grt, route, eco, trim, finish); the eco stage runs rounds of extraction and repair on the routed database, each routing every signal net again on the kept guides, until a round finds nothing to repair or `ECO_ROUNDS` (one) have run; the trim stage then changes cell flavours only (no cell moves, no wire changes) for late port registers, setup and hold margin |
| `make views` | `make finish`, then the SDC of modes func and shift from the final database |
| `make signoff` | `make views`, the full `signoff run`, and the own checks: clock report at SS, TT and FF (fails on a port register over 30 ps from the mean arrival), leaf loop slack (fails below zero), scan shift through every chain, four-state simulation, floorplan check on the final database, and the checks of the abstract LEF, the Liberty models and the hand-off netlist; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. R10 took 141 minutes to the routed database (synthesis 1, placement 8, tree 9, global route 22, detailed route 100), 100 for the ECO round, 4 for the trim, 7 for finish and about 25 for sign-off and the own checks on 8 threads; each detailed route peaks at about 34 GB. Start it in the background |
| `make picture` | the layout picture of the final database (`runs/layout.png`) |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make test`; from a clean clone with an empty HOME it passed in 801 s at
commit 566525f on the 15-core build machine. A stage runs
again only when the content of its inputs changes. `THREADS` (default 8) pins the thread count. `build/`
may be a link to a cache folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `sim/` | simulation models of the two SRAM macros and of the kit's clock gate |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | self-checking testbench, vector generator and vectors, model tests, counter wrap testbench, four-state testbench |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings (`flow/config.mk`) |
| `scripts/` | own checks, table generator and picture |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
