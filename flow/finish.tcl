# ---------------------------------------------------------------------------
# finish.tcl   Fill, final database, parasitics, abstract and netlist
# ---------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage $build/trim.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

# The database and DEF go out before extraction, which drops the router's
# patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
report_stage_timing final

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The M7 reservation belongs to the top, so the abstract shows the tracks
# free rather than as obstructions of the block. Shapes go out unbloated,
# because a bloated M7 shape spreads over a reserved track.
set m7 [[ord::get_db_tech] findLayer M7]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor 0 $build/$::env(DESIGN).lef
