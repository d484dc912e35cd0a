# ---------------------------------------------------------------------------
# eco_reroute.tcl   Global and detailed routing of the repaired database
# ---------------------------------------------------------------------------
#
# Runs when eco.tcl repaired the routed database. It loads the database that
# eco.tcl wrote after repair, legalization and incremental global routing,
# destroys the wires of every signal net (power and ground are special nets
# and stay), and routes the block again as grt.tcl and
# route.tcl do: global routing with the same layer adjustments, so that every
# guide covers the pins where they now stand, then detailed routing.

source flow/common.tcl

set ::clock_tree_built 1
load_stage $build/eco_repaired.odb
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_reroute: $destroyed signal wires destroyed"
if {$destroyed == 0} {
    error "eco_reroute: no routed signal net in eco_repaired.odb"
}

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt -verbose

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# The database goes out before extraction, which drops the router's patches
# (R06 wrote it after extraction: sign-off then read 22,211 M2 minimum-area
# misses and 13 M2 shapes missing from the GDS)
write_db $build/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
read_spef -corner ss $build/eco_after.spef
read_spef -corner ff $build/eco_after.spef
read_constraints
report_stage_timing eco
