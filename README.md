# Weiser-CTE

Weiser-CTE is the per-leaf channel telemetry engine of the coherent hub DSP. It takes butterfly-equalizer tap
snapshots of 16 digital subcarriers and a record per cycle from carrier and timing recovery, integrates and filters
them for up to 16 leaves, and returns a frequency and clock-offset correction per leaf window and telemetry reports.
It is delivered as one ASAP7 hard macro, `weiser_cte`, at 1.125 GHz (888 ps), with six SRAM macros.

![Routed layout of run R06, cells coloured by unit](runs/layout.png)

Routed layout of run R06, final database (cells coloured by unit where their names keep it: leaf integrator orange,
filter green, command pink, tap moments light blue, normalizer blue, ingest and snapshot buffer yellow, gates flattened
by synthesis grey; SRAMs dark with their pin edge in red).

## Status

The block is **not signed off**. Run R06 (runs/r06_eco_and_signoff.rst) took the frozen RTL from an empty build folder
through synthesis, placement, scan, clock tree, global and detailed routing, the routed ECO, fill, extraction and the
GDS, and the full `signoff run` (both modes, SS, TT and FF; the block is one level, so this is also its flat timing)
ended `SIGNOFF FAIL` with these items open, each in `signoff/pending` with its figure and cause:

- **slack**: setup -23.6 ps at SS on 7 of 31,245 endpoints (TNS -64.9 ps) and hold -6.7 ps at FF on one input port
  path. The routed database before the ECO read -4.5 ps; the ECO's full reroute after its repair lost 29.8 ps.
- **routing, drc, lvs**: the ECO stage wrote its database after extraction, which dropped the router's patches:
  22,211 M2 minimum-area misses, 20,835 V1 enclosure markers, 13 M2 shapes missing from the GDS. The routed database
  before the ECO passed the routing check. The fix (database written before extraction) is committed and not rerun.
- **clocks**: 3 of 696 port registers 49.0 ps from the mean at SS (at most 44.4), among them scan chain ends, and
  one clock pin at 83.5 ps of slew at TT (at most 60).
- **electrical**: 44 pins over the 320 ps slew limit at SS.

Passed in the same run: lock, design, bench, coverage, mutants (29 of 30, 19 of 20 in control logic; the survivors
are listed in doc/specification.rst), gatesim on the synthesized and the final netlist, size, structure, crossings,
equiv, rtl, placement, macros, grid, antenna, power (56.1 mW), IR drop, corners, parasitics, sdc, constrained,
exceptions, goals and record. The own checks pass on the final database: the floorplan and scan check (M7 reservation
clear in the routed layout, eight chains of 1,918 to 1,919 flops, SLVT 4.5%), the scan shift through every chain of
the final netlist, and the four-state reset simulation.

R06's stages ran through make (`make route`, then `make finish`), and the parts of `make signoff` were run one by one
with the same commands: `signoff run ... --record`, the clock report at three corners, the scan shift simulation,
the four-state simulation and the floorplan check. The ECO stage has changed since (commit 8ba6f00, database written
before extraction), so a clean `make signoff` now rebuilds a different final database than R06's; it has not been
run yet.

The RTL is frozen at commit a8a9d6a with the die outline 211.248 x 132.030 um (27,891 um², core 209.088 x 129.870 um),
which 54% starting utilization at 1.6:1 gave. RTL changes since freeze, each with its reason: the report queue's
11-word rule (design review C1), the acknowledgment header register (rtl check report) and the normalizer multiplier
(R03 placement timing).

The table lists the specification's targets against the figures measured. Each figure names its run (runs/) and
commit; R06 ran commit 277fbbb to detailed routing and 3d43ab3 for the ECO and finish stages.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| clock 1.125 GHz (888 ps) at SS 0.63 V 100 C, 5% OCV | WNS -23.6 ps, TNS -64.9 ps, 7 endpoints (sign-off, final); -4.5 ps on the routed database before the ECO | R06, 3d43ab3 and 277fbbb |
| hold at SS and FF | -6.7 ps at FF on one input port path; met at SS (sign-off, final) | R06, 3d43ab3 |
| uncertainty 25 ps setup, 8 ps hold | in the SDC of both modes; sign-off sdc passes | R06, 3d43ab3 |
| modes func and scan shift at 100 MHz | both modes signed off in one run; shift shows the same misses as func | R06, 3d43ab3 |
| port budgets: snap 400, rec 445, cmd 320, rpt 355, corr 440 ps | from the mean clock arrival, both directions; sign-off sdc and constrained pass | R06, 3d43ab3 |
| port registers within 30 ps of the mean arrival | +0.3 to +39.6 ps at SS (own clock report); sign-off: 3 of 696 over its 44.4 ps | R06, 3d43ab3 |
| clock-pin slew within the kit's limit (60 ps at TT) | 1 of 15,352 pins at 83.5 ps | R06, 3d43ab3 |
| SLVT at most 25% of cells | 4.5% of 85,225 cells | R06, 3d43ab3 |
| outline 1.6:1 at 54% starting utilization | 1.600 and 53.9%, frozen at 211.248 x 132.030 um | R03, a8a9d6a |
| pins: snap, rec west; cmd, rpt, corr east; clk, scan south | floorplan check passes on the final database | R06, 3d43ab3 |
| layers M1 to M7, one M7 track in three reserved, power on M8 and M9 | 1,101 of 1,101 reserved tracks clear of wires, vias and pins in the routed layout | R06, 3d43ab3 |
| static IR drop 3% per rail | 1.23% (8.6 mV), static, supplies at the M9 pins (sign-off ir) | R06, 3d43ab3 |
| latency at most 10 cycles | 8 cycles (`bench_correction_latency`) | R06 sign-off, 3d43ab3 |
| one record per cycle | 1.000 (`bench_record_rate`) | R06 sign-off, 3d43ab3 |
| snapshots: all 16 in 512 cycles at two lanes | 511.9 cycles a set (`bench_snapshot_cycles`) | R06 sign-off, 3d43ab3 |
| full scan, eight chains | 15,349 scan flops in chains of 1,918 and 1,919; shift simulation passes on the final netlist | R06, 3d43ab3 |
| leaf loop worst setup slack, on its own | +65.3 ps after the ECO (extracted) | R06, 3d43ab3 |
| about 50,000 placed cells (estimate) | 74,091 synthesized, 89,034 instances after the ECO (hold buffers included) | R06, 3d43ab3 |
| DRC and LVS clean | open: patches dropped by the ECO stage (above) | R06, 3d43ab3 |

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
| `make finish` | RTL to GDS and the hand-off views in `build/flow` (synth, floorplan, pdn, place, cts, grt, route, eco, finish); the eco stage repairs the extracted routed database and routes it again when it misses |
| `make signoff` | `make finish`, the full `signoff run`, and the own checks (clock report of insertion delay and skew at ss, tt and ff, scan shift through every chain, four-state simulation, floorplan check on the final database); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A clean build takes about four hours on 8 threads (two full detailed routes of about 85 minutes and 33 GB when the ECO repairs); start it in the background |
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
