# Weiser-CTE

Weiser-CTE is the per-leaf channel telemetry engine of the coherent hub DSP. It takes butterfly-equalizer tap
snapshots of 16 digital subcarriers and a record per cycle from carrier and timing recovery, integrates and filters
them for up to 16 leaves, and returns a frequency and clock-offset correction per leaf window and telemetry reports.
It is delivered as one ASAP7 hard macro, `weiser_cte`, at 1.125 GHz (888 ps), with six SRAM macros.

![Routed layout of run R09, cells coloured by unit](runs/layout.png)

Routed layout of run R09, final database (cells coloured by unit where their names keep it: leaf integrator orange,
filter green, command pink, tap moments light blue, normalizer blue, ingest and snapshot buffer yellow, gates flattened
by synthesis grey; SRAMs dark with their pin edge in red). R09 moved no cell of R08, so the picture is R08's too.

## Status

The block is **signed off**: the full `signoff run` on run R09's routed GDS (both modes, SS, TT and FF; the block is
one level, so this is also its flat timing) ended `SIGNOFF PASS weiser_cte: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`. Setup is met by 20.7 ps at SS and hold by 6.2 ps at FF, and the port
registers lie within the project's 30 ps of the mean clock arrival at every corner. The cell count is over the
estimate; that is listed in `signoff/pending` and below.

Run R09 (runs/r09_flavour_trim.rst) adds the stage `trim` (commit 4293b4d) to run R08's build: on the ECO's routed
and extracted database it changes cells only to another flavour of the same footprint, so no cell moves and no wire
changes. Six tree buffers above late port registers go to SLVT (R08's latest port registers sat behind one BUFx16f
that drives 18 leaf buffers over about 40 um, a wire of 33 ps at every corner), 263 cells on paths under 20 ps of
setup slack go to SLVT, and four cells on paths under 6 ps of hold slack go one flavour slower. Setup went from +1.1
to +20.7 ps, hold at FF from +1.3 to +6.2 ps, and the port registers from up to +33.9 ps (FF) to at most +27.2 ps.

Run R08 (runs/r08_clean_signoff.rst) is `make signoff` from a clean clone on 8 threads: synthesis to detailed route at
commit 119e120 (125 minutes), then the ECO at c62a871, whose repair read +30.1 ps on its estimate and +1.1 ps once
routed and extracted: the reroute cost 29.0 ps, as in R06 and R07, for a cause not yet isolated. R09's trim and
finish ran in that clone's build folder, whose earlier stages its hashes found up to date.

The RTL is frozen at commit a8a9d6a with the die outline 211.248 x 132.030 um (27,891 um², core 209.088 x 129.870 um),
which 54% starting utilization at 1.6:1 gave. RTL changes since freeze, each with its reason: the report queue's
11-word rule (design review C1), the acknowledgment header register (rtl check report) and the normalizer multiplier
(R03 placement timing).

The table lists the specification's targets against the figures measured. Each figure names its run (runs/) and
commit; R08 built synthesis to route at 119e120 and the ECO at c62a871, and R09 the trim and everything after it at
4293b4d in the same build folder.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| clock 1.125 GHz (888 ps) at SS 0.63 V 100 C, 5% OCV | met: WNS +20.7 ps at SS, +199.7 at TT, +269.7 at FF (sign-off, final) | R09, 4293b4d |
| hold at SS and FF | met: +6.2 ps at FF, +16.3 at TT, +26.3 at SS (sign-off, final) | R09, 4293b4d |
| uncertainty 25 ps setup, 8 ps hold | in the SDC of both modes; sign-off sdc passes | R09, 4293b4d |
| modes func and scan shift at 100 MHz | both modes signed off in one run; shift meets setup (+381.0 ps) and hold (+6.2 ps) | R09, 4293b4d |
| port budgets: snap 400, rec 445, cmd 320, rpt 355, corr 440 ps | from the mean clock arrival, both directions; sign-off sdc and constrained pass | R09, 4293b4d |
| port registers within 30 ps of the mean arrival | met: -21.0 to +18.9 ps at SS, -18.4 to +19.1 at TT, -17.6 to +27.2 at FF (own clock report, scan chain ends included); sign-off port skew 25.9 ps against its 44.4 ps | R09, 4293b4d |
| clock-pin slew within the kit's limit (60 ps at TT) | 50.7 ps worst (sign-off clocks passes) | R09, 4293b4d |
| SLVT at most 25% of cells | 4.8% of 85,667 cells | R09, 4293b4d |
| outline 1.6:1 at 54% starting utilization | 1.600 and 53.9%, frozen at 211.248 x 132.030 um | R03, a8a9d6a |
| pins: snap, rec west; cmd, rpt, corr east; clk, scan south | floorplan check passes on the final database | R09, 4293b4d |
| layers M1 to M7, one M7 track in three reserved, power on M8 and M9 | 1,101 of 1,101 reserved tracks clear of wires, vias and pins in the routed layout | R09, 4293b4d |
| static IR drop 3% per rail | 1.23% (8.6 mV), static, supplies at the M9 pins (sign-off ir) | R09, 4293b4d |
| latency at most 10 cycles | 8 cycles (`bench_correction_latency`) | R09 sign-off, 4293b4d |
| one record per cycle | 1.000 (`bench_record_rate`) | R09 sign-off, 4293b4d |
| snapshots: all 16 in 512 cycles at two lanes | 511.9 cycles a set (`bench_snapshot_cycles`) | R09 sign-off, 4293b4d |
| full scan, eight chains | 15,349 scan flops in chains of 1,918 and 1,919; shift simulation passes on the final netlist | R09, 4293b4d |
| leaf loop worst setup slack, on its own | +79.3 ps after the trim (extracted) | R09, 4293b4d |
| about 50,000 placed cells (estimate) | 74,091 synthesized, 85,667 placed cells, 89,476 instances with taps after the ECO and the trim | R09, 4293b4d |
| DRC and LVS clean | sign-off routing, drc and lvs pass (0 router violations; drc on 62 of 308 windows, as the command draws them) | R09, 4293b4d |

The cell count is about 1.7 times the estimate. The per-leaf sums, the 16-entry leaf queue and the configuration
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
| `make finish` | RTL to GDS and the hand-off views in `build/flow` (synth, floorplan, pdn, place, cts, grt, route, eco, trim, finish); the eco stage runs rounds of extraction and repair on the routed database, each routing every signal net again on the kept guides, until a round finds nothing to repair or `ECO_ROUNDS` (one) have run; the trim stage then changes cell flavours only (no cell moves, no wire changes) for late port registers, setup and hold margin |
| `make signoff` | `make finish`, the full `signoff run`, and the own checks (clock report of insertion delay and skew at ss, tt and ff, scan shift through every chain, four-state simulation, floorplan check on the final database); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A clean build with one ECO round took 254 minutes on 8 threads in R08 (125 to the routed database, 101 for the ECO round, 28 for finish, sign-off and the own checks; each detailed route peaks at about 34 GB); the trim stage adds about 6 minutes (R09); start it in the background |
| `make picture` | the layout picture of the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make test`; from a clean clone with an empty HOME its last run passed in
585 s on the 15-core build machine (commit f346b4f), and its placement repeats the flow's figures exactly. A stage runs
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
