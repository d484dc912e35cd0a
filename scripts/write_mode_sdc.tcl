# ---------------------------------------------------------------------------
# write_mode_sdc.tcl   SDC of one mode from the final database
# ---------------------------------------------------------------------------

source flow/common.tcl

# The mode is chosen before the constraints are read, and a session writes
# one mode, because the port budgets refer to a register pin that OpenSTA
# cannot move once set
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    error "write_mode_sdc: VIEW_MODE must be func or shift, not $mode"
}
set ::clock_tree_built 1
set cte_mode $mode
set cte_scan_free 0

# The sign-off drivers and loads (BUFx4_ASAP7_75t_R, 4 fF) stay in, as
# they describe how the block was signed off. Unlike the timing views,
# these SDCs carry no arcs of the block that could count a driver twice.
set cte_ideal_drivers 0

read_physical_views
read_timing_views {ss ff}
read_db $build/final.odb
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}

# read_constraints fixes the mode at func, so the constraints are read
# here. A constraint that matches nothing stops the session, as in the flow.
utl::redirectStringBegin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
    error $message
}
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $log unmatched]} {
    error "constraints: $unmatched"
}

# Written SDC
set sdc $build/$::env(DESIGN)_$mode.sdc
write_sdc -no_timestamp $sdc

set handle [open $sdc]
set text [read $handle]
close $handle
set note "# Mode $mode, with the sign-off port drivers (BUFx4_ASAP7_75t_R) and loads (4 fF)"
regsub -line {^current_design .*$} $text "&\n$note" text
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle

# Read back
set period [get_property [get_clocks clk] period]
set expected [dict create func {888 0} shift {10000 1}]
lassign [dict get $expected $mode] expected_period expected_scan_en
set written_period [expr {[regexp -line {^create_clock -name clk -period ([0-9.]+)} $text -> value] ? $value : "-"}]
set written_case [expr {[regexp -line {^set_case_analysis ([01]) \[get_ports \{scan_en\}\]} $text -> value] ? $value : "-"}]
set drivers [regexp -all -line {^set_driving_cell -lib_cell BUFx4_ASAP7_75t_R } $text]
set loads [regexp -all -line {^set_load -pin_load 4.0000 } $text]
set reference [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
lassign [::clock_arrival::measure clk] - sinks means
# In shift the SDC takes its mean before scan_en is held (shift_mean), over
# the registers behind the clock gates too
if {$mode eq "shift"} {
    if {![info exists ::shift_mean] || ![dict size $::shift_mean]} {
        error "write_mode_sdc: the shift constraints hold no mean arrival"
    }
    set reached [dict size $sinks]
    set means $::shift_mean
    set sinks $::shift_registers
    puts "write_mode_sdc: shift, the clock reaches $reached registers with scan_en at 1"
}
set means [lmap corner {ss ff} {format "%s %.1f ps" $corner [sta::time_sta_ui [dict get $means $corner]]}]
puts "write_mode_sdc: $mode, clk period $written_period ps, scan_en held at $written_case,\
    $drivers driven inputs, $loads loaded outputs"
puts "write_mode_sdc: mean clock arrival over [dict size $sinks] registers [join $means {, }],\
    reference pin [lindex [split [lindex $reference 0] \{\}] 1]"
if {$written_period != $expected_period || $written_case ne $expected_scan_en || !$drivers || !$loads
        || [llength $reference] != 1 || $period != $expected_period} {
    error "write_mode_sdc: $sdc does not hold the $mode mode (period $expected_period ps, scan_en $expected_scan_en)"
}
puts "write_mode_sdc: wrote $sdc"
