# ---------------------------------------------------------------------------
# weiser_cte.limits.toml   Specification limits of the Weiser-CTE block
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the 50,000 placed-cell estimate

[limits]
ir_drop_pct = 3                # static, per rail

[routing]
top_layer        = "M7"        # signals and clocks; the top owns one M7 track in three
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }   # estimates for the abstract SRAM models

# ---------------------------------------------------------------------------
# Clock, functional mode: 1.125 GHz at SS, 0.63 V, 100 C
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.888
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Clock, scan shift mode: 100 MHz
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Port budgets, functional mode, each interface in both directions
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["snap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["corr_*"]
modes     = ["func"]
output_ns = [0.0, 0.440]

# ---------------------------------------------------------------------------
# Bench goals: record throughput and correction latency
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_record_rate"           # records accepted per cycle, sustained workload
min    = 1.0

[[goal]]
figure = "bench_correction_latency"    # cycles, last record of a window to corr_valid
max    = 10

[[goal]]
figure = "bench_snapshot_cycles"       # cycles for a set of 16 subcarriers at two lanes (32 each)
max    = 512

# ---------------------------------------------------------------------------
# Outline, frozen at RTL freeze: 211.248 x 132.030 um, 1.6:1, 54% starting
# utilization of the synthesized netlist
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 27890
max    = 27892
