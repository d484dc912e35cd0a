# ---------------------------------------------------------------------------
# weiser_cte.toml   Sign-off configuration of the weiser_cte block
# ---------------------------------------------------------------------------

include = "signoff/weiser_cte.limits.toml"
design  = "design.json"

# The build folder of the flow; another run's folder is given with -D build=PATH
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/weiser_cte.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/weiser_cte.sdc"]

# ---------------------------------------------------------------------------
# Port drivers, loads and the budgets the locked limits leave open
# ---------------------------------------------------------------------------

# The top drives every input from a BUFx4 and loads every output with 4 fF
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no function in func, where scan_en is held low
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift at 100 MHz: 40% of the period outside the block
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional interfaces keep their func budgets in shift
[[timing.port]]
name      = ["snap_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["rpt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["corr_*"]
modes     = ["shift"]
output_ns = [0.0, 0.440]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Crossings and inserted logic
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and passes the three-stage reset synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement"

# ---------------------------------------------------------------------------
# Extra benches
# ---------------------------------------------------------------------------

# All seven status counters past 65,536 on real events, one run for each
# source of events (about 8.6 million cycles in all). The mutants check tries
# it only on mutants that the design's runs miss.
[[extra_bench]]
top      = "counter_wrap_tb"
files    = ["tests/counter_wrap_tb.sv"]
plusargs = ["+test=records", "+test=updated", "+test=invalid", "+test=zero", "+test=rejects"]

# Report queue space with rpt_tready held low: the reports kept, the drops
# counted and the commands that execute on a full queue (about 7,000 cycles)
[[extra_bench]]
top      = "queue_space_tb"
files    = ["tests/queue_space_tb.sv"]
plusargs = ["+test=reports", "+test=commands"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
