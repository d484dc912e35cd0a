# ---------------------------------------------------------------------------
# leaf_loop_check.tcl   Setup slack of the leaf loop at SS
# ---------------------------------------------------------------------------

source flow/common.tcl

foreach file [list $build/final.odb $build/final.spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        error "leaf loop: cannot read $file"
    }
}

# Final database and parasitics
set ::clock_tree_built 1
read_physical_views
read_timing_views ss
read_db $build/final.odb
read_constraints 0
set_parasitics_layers
read_spef $build/final.spef

# Worst path among the loop's registers
set registers [leaf_loop_registers]
if {![llength $registers]} {
    error "leaf loop: no register matches $::env(LEAF_LOOP_REGS)"
}
set paths [find_timing_paths -path_delay max -scenes ss -from $registers -to $registers -sort_by_slack]
if {![llength $paths]} {
    error "leaf loop: no path among the [llength $registers] registers matching $::env(LEAF_LOOP_REGS)"
}

# Read the path before any other query, which frees the paths found
set path [lindex $paths 0]
set slack [$path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
if {![string is double -strict $slack]} {
    error "leaf loop: no slack on the path from $start to $end ($slack)"
}

report_checks -path_delay max -scenes ss -from $registers -to $registers -format full_clock_expanded
puts "leaf loop: [llength $registers] registers, worst path $start to $end"
puts "leaf loop: setup slack at ss [to_ps $slack] ps, clock period [format %.0f [get_property [get_clocks clk] period]] ps"
if {$slack < 0} {
    error "leaf loop: setup slack at ss [to_ps $slack] ps is below zero"
}
