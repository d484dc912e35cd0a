# ---------------------------------------------------------------------------
# grt.tcl   Global routing and repair on global routes
# ---------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage $build/cts.odb
dont_use_cells

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# The router fills the lowest layers first, and a crowded M2 is where the
# detailed router stalls on end-of-line rules, so the low layers keep the
# larger share of their tracks free
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing global_route

write_db $build/grt.odb
