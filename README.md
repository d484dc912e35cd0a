# Weiser-CTE

Weiser-CTE is the per-leaf channel telemetry engine of the coherent hub DSP. It takes butterfly-equalizer tap
snapshots of 16 digital subcarriers and a record per cycle from carrier and timing recovery, integrates and filters
them for up to 16 leaves, and returns a frequency and clock-offset correction per leaf window and telemetry reports.
It is delivered as one ASAP7 hard macro, `weiser_cte`, at 1.125 GHz (888 ps), with six SRAM macros.

![Routed layout of run R07, cells coloured by unit](runs/layout.png)

Routed layout of run R07, final database (cells coloured by unit where their names keep it: leaf integrator orange,
filter green, command pink, tap moments light blue, normalizer blue, ingest and snapshot buffer yellow, gates flattened
by synthesis grey; SRAMs dark with their pin edge in red).

## Status

The block is **not signed off**. Run R07 (runs/r07_eco_rounds.rst) took R06's routed database through the reworked
ECO stage (one round: extraction in its own session, clock buffers for early port registers and slow clock pins,
setup, slew and hold repair, every signal net routed again on the kept guides), fill, extraction and the GDS, and the
full `signoff run` (both modes, SS, TT and FF; the block is one level, so this is also its flat timing) ended
`SIGNOFF FAIL` with two items open, each in `signoff/pending` with its figure and cause:

- **slack**: setup -16.4 ps at SS on 3 of 31,245 endpoints (TNS -31.5 ps), the integrator's scale-error path behind a
  wide select net. The repair reached +13.3 ps on its own estimate, which times every net it changed with no wire
  (EST-0027); R06 lost 29.8 ps the same way. Hold is met (+0.9 ps at FF).
- **electrical**: 34 pins over the 320 ps slew limit at SS (40 at TT, 69 at FF), worst 333 ps.

Passed in the same run: lock, design, bench, coverage, mutants (29 of 30, 19 of 20 in control logic; the survivors
are listed in doc/specification.rst), gatesim on the synthesized and the final netlist, size, structure, crossings,
equiv, rtl, placement, macros, grid, power (56.1 mW), IR drop (1.23%), corners, parasitics, sdc, constrained,
exceptions, goals, record, and now routing, drc and lvs (0 router violations, 0 judged DRC markers, no open or short)
and clocks (port skew 31.0 ps against 44.4, clock slew 54.4 ps at TT against 60). The own checks pass on the final
database: floorplan and scan check (M7 reservation clear in the routed layout, eight chains of 1,918 to 1,919 flops,
SLVT 4.4%), scan shift through every chain of the final netlist, four-state reset simulation; the clock report puts
the port registers at -22.9 to +31.4 ps from the mean at SS, 1.4 ps over the project's 30 ps target.

R07 is not a clean `make signoff`: its first ECO round ran through `make eco` (commit a751e27), and that make run was
stopped during its second round; the finish stage, the sign-off run and the own checks then ran by hand with the
commands make gives them on the first round's database. A second round by hand (commit 0aef260: nets over 40 loads
split, 20 ps setup margin) made setup far worse (-86.6 ps), so the ECO stage now runs one round with the first
round's margins (commit db6ec46); a clean `make signoff` with it has not been run.

The RTL is frozen at commit a8a9d6a with the die outline 211.248 x 132.030 um (27,891 um², core 209.088 x 129.870 um),
which 54% starting utilization at 1.6:1 gave. RTL changes since freeze, each with its reason: the report queue's
11-word rule (design review C1), the acknowledgment header register (rtl check report) and the normalizer multiplier
(R03 placement timing).

The table lists the specification's targets against the figures measured. Each figure names its run (runs/) and
commit; R07 ran the ECO's first round at a751e27 on R06's routed database (277fbbb).

| target (specification) | measured | run, commit |
| --- | --- | --- |
| clock 1.125 GHz (888 ps) at SS 0.63 V 100 C, 5% OCV | WNS -16.4 ps, TNS -31.5 ps, 3 endpoints (sign-off, final); -4.5 ps on the routed database before the ECO | R07, a751e27 |
| hold at SS and FF | met: +0.9 ps at FF, +19.8 ps at SS (sign-off, final) | R07, a751e27 |
| uncertainty 25 ps setup, 8 ps hold | in the SDC of both modes; sign-off sdc passes | R07, a751e27 |
| modes func and scan shift at 100 MHz | both modes signed off in one run; shift meets setup (+375 ps) and hold | R07, a751e27 |
| port budgets: snap 400, rec 445, cmd 320, rpt 355, corr 440 ps | from the mean clock arrival, both directions; sign-off sdc and constrained pass | R07, a751e27 |
| port registers within 30 ps of the mean arrival | -22.9 to +31.4 ps at SS (own clock report, scan chain ends included); sign-off port skew 31.0 ps, passes its 44.4 ps | R07, a751e27 |
| clock-pin slew within the kit's limit (60 ps at TT) | 54.4 ps worst of 15,352 pins (sign-off clocks passes) | R07, a751e27 |
| SLVT at most 25% of cells | 4.4% of 85,599 cells | R07, a751e27 |
| outline 1.6:1 at 54% starting utilization | 1.600 and 53.9%, frozen at 211.248 x 132.030 um | R03, a8a9d6a |
| pins: snap, rec west; cmd, rpt, corr east; clk, scan south | floorplan check passes on the final database | R07, a751e27 |
| layers M1 to M7, one M7 track in three reserved, power on M8 and M9 | 1,101 of 1,101 reserved tracks clear of wires, vias and pins in the routed layout | R07, a751e27 |
| static IR drop 3% per rail | 1.23% (8.6 mV), static, supplies at the M9 pins (sign-off ir) | R07, a751e27 |
| latency at most 10 cycles | 8 cycles (`bench_correction_latency`) | R07 sign-off, a751e27 |
| one record per cycle | 1.000 (`bench_record_rate`) | R07 sign-off, a751e27 |
| snapshots: all 16 in 512 cycles at two lanes | 511.9 cycles a set (`bench_snapshot_cycles`) | R07 sign-off, a751e27 |
| full scan, eight chains | 15,349 scan flops in chains of 1,918 and 1,919; shift simulation passes on the final netlist | R07, a751e27 |
| leaf loop worst setup slack, on its own | +70.9 ps after the ECO (extracted) | R07, a751e27 |
| about 50,000 placed cells (estimate) | 74,091 synthesized, 89,408 instances after the ECO (hold buffers included) | R07, a751e27 |
| DRC and LVS clean | sign-off routing, drc and lvs pass (drc on 62 of 308 windows, as the command draws them) | R07, a751e27 |

The cell count is about 1.8 times the estimate. The per-leaf sums, the 16-entry leaf queue and the configuration
registers are flops, as planned, and their read multiplexers and the kit's QN-only scan flops (an inverter for each
true output) make up most of the difference. `LANES = 2` was chosen because it comes nearest the estimate
(runs/r01_first_synthesis.rst).

## Use

The tools this repository needs are installed on the build machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Python 3
with pytest and docutils, and the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make test` | the test command of CI: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state simulation, the flow through placement, the floorplan check and `signoff --early` on the placed database |
| `make finish` | RTL to GDS and the hand-off views in `build/flow` (synth, floorplan, pdn, place, cts, grt, route, eco, finish); the eco stage runs rounds of extraction and repair on the routed database, each routing every signal net again on the kept guides, until a round finds nothing to repair or `ECO_ROUNDS` (one) have run |
| `make signoff` | `make finish`, the full `signoff run`, and the own checks (clock report of insertion delay and skew at ss, tt and ff, scan shift through every chain, four-state simulation, floorplan check on the final database); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A clean build takes about three hours on 8 threads and one more for each ECO round that repairs (a full detailed route of about 80 minutes and 35 GB); start it in the background |
| `make picture` | the layout picture of the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make test`; from a clean clone with an empty HOME its last run passed in
658 s on the 15-core build machine, and its placement repeats the flow's figures exactly. A stage runs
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
