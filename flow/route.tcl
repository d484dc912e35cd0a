# ---------------------------------------------------------------------------
# route.tcl   Detailed routing on the global route guides
# ---------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage $build/grt.odb

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/route.odb
