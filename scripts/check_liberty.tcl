# ---------------------------------------------------------------------------
# check_liberty.tcl   Ports and interface timing of one Liberty view
# ---------------------------------------------------------------------------

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc finish {} {
    global failures corner
    if {$failures} {
        puts "LIBERTY CHECK FAILED ($corner): $failures of the checks above"
        exit 1
    }
    puts "LIBERTY CHECK PASSED ($corner)"
    exit 0
}

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set design weiser_cte
set model $build/${design}_$corner.lib
set netlist $build/final.v
set sdc $build/$design.sdc
set configs {signoff/weiser_cte.limits.toml signoff/weiser_cte.toml}
set mode func
set load_ff 4

# Ports that carry no budget in func, each for its own reason: rst_n is
# asynchronous to clk and scan_en is held low by case analysis.
set unbudgeted {rst_n scan_en}

foreach file [concat $model $netlist $sdc $configs] {
    check [file readable $file] "$file readable"
}
if {$failures} {
    finish
}

# ---------------------------------------------------------------------------
# Budgets
# ---------------------------------------------------------------------------

# The [[timing.clock]] and [[timing.port]] tables of the sign-off files
proc read_tables {files} {
    set tables {}
    foreach file $files {
        set handle [open $file]
        set kind ""
        foreach line [split [read $handle] \n] {
            regsub {#.*$} $line "" line
            set line [string trim $line]
            if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> header]} {
                if {$kind ne ""} {
                    lappend tables [list $kind $entry]
                }
                set kind [expr {$header in {timing.clock timing.port} ? $header : ""}]
                set entry {}
            } elseif {$kind ne "" && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
                dict set entry $key [string map {[ "" ] "" , " " \" ""} $value]
            }
        }
        if {$kind ne ""} {
            lappend tables [list $kind $entry]
        }
        close $handle
    }
    return $tables
}

proc in_mode {entry mode} {
    expr {![dict exists $entry modes] || $mode in [dict get $entry modes]}
}

set tables [read_tables $configs]
set period ""
foreach table $tables {
    lassign $table kind entry
    if {$kind eq "timing.clock" && [dict get $entry name] eq "clk" && [in_mode $entry $mode]} {
        set period [expr {[dict get $entry period_ns] * 1000}]
        lassign [dict get $entry uncertainty_ns] hold_uncertainty setup_uncertainty
        set hold_uncertainty [expr {$hold_uncertainty * 1000}]
        set setup_uncertainty [expr {$setup_uncertainty * 1000}]
    }
}
check {$period ne ""} "clock clk in $mode: period $period ps, setup uncertainty\
    [expr {$period ne "" ? $setup_uncertainty : "-"}] ps, hold uncertainty\
    [expr {$period ne "" ? $hold_uncertainty : "-"}] ps"

# Budget {min max} in ps of a port in one direction, or {} when none is set
proc port_budget {port key} {
    global tables mode
    set found {}
    foreach table $tables {
        lassign $table kind entry
        if {$kind ne "timing.port" || ![dict exists $entry $key] || ![in_mode $entry $mode]} {
            continue
        }
        foreach pattern [dict get $entry name] {
            if {[string match $pattern $port]} {
                lappend found [lmap value [dict get $entry $key] {expr {$value * 1000}}]
            }
        }
    }
    if {[llength [lsort -unique $found]] > 1} {
        error "$port has different $key budgets in $mode: $found"
    }
    lindex $found 0
}

# ---------------------------------------------------------------------------
# Ports of the hand-off netlist
# ---------------------------------------------------------------------------

set handle [open $netlist]
set header ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_]\S*\s*\()} $line] && ![regexp {^\s*module} $line]} {
        break
    }
    append header $line \n
}
close $handle

set bits {}
set declared {}
foreach {- direction msb lsb name} [regexp -all -inline {(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;} $header] {
    dict set declared $name [list $direction $msb $lsb]
    if {$msb eq ""} {
        dict set bits $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set bits $name\[$bit\] $direction
    }
}
check {[dict size $bits] > 0} "hand-off netlist $netlist: [dict size $bits] port bits"

# ---------------------------------------------------------------------------
# Model and wrapper
# ---------------------------------------------------------------------------

if {[catch {read_liberty $model} message]} {
    check 0 "$model reads into OpenSTA ($message)"
    finish
}
set library [get_name [lindex [get_libs *_$corner] 0]]
set cell [get_lib_cells -quiet $library/$design]
check {[llength $cell] == 1} "$model reads into OpenSTA as library $library, cell $design"
if {![llength $cell]} {
    finish
}

# Every port goes to a wrapper port of its own, so a port the model lacks
# shows as a missing instance pin rather than a link error
set wrapper [file tempfile wrapper_path view_wrapper.v]
set names [lsort [dict keys $declared]]
puts $wrapper "module view_wrapper ([join $names {, }]);"
dict for {name declaration} $declared {
    lassign $declaration direction msb lsb
    puts $wrapper "    $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $wrapper "    $design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
link_design view_wrapper
file delete $wrapper_path

# ---------------------------------------------------------------------------
# Ports of the model
# ---------------------------------------------------------------------------

set missing {}
set turned {}
dict for {bit direction} $bits {
    set pin [get_pins -quiet "block/$bit"]
    if {![llength $pin] || [get_property $pin direction] eq "unknown"} {
        lappend missing $bit
    } elseif {[get_property $pin direction] ne $direction} {
        lappend turned $bit
    }
}
# write_timing_model gives the supplies as plain input pins without arcs
set supplies {VDD VSS}
set extra {}
set supplied {}
foreach pin [get_lib_pins $library/$design/*] {
    set name [get_name $pin]
    if {$name in $supplies} {
        lappend supplied $name
    } elseif {![dict exists $bits $name] && ![llength [get_lib_pins -quiet "$library/$design/$name\[*\]"]]} {
        lappend extra $name
    }
}
check {![llength $missing] && ![llength $extra]} \
    "model has every netlist port bit and no other but the supplies ([llength $missing] missing[expr {[llength $missing] ? ": [lrange $missing 0 3]" : ""}],\
    [llength $extra] extra[expr {[llength $extra] ? ": [lrange $extra 0 3]" : ""}]; supplies [lsort $supplied])"
check {![llength $turned]} "port directions as in the netlist ([llength $turned] differ[expr {[llength $turned] ? ": [lrange $turned 0 3]" : ""}])"

# ---------------------------------------------------------------------------
# Insertion delay of the model
# ---------------------------------------------------------------------------

set handle [open $model]
set text [read $handle]
close $handle
set latency {}
foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $kind]
    if {[regexp $pattern $text -> value]} {
        dict set latency $kind $value
    }
}
check {[dict size $latency] == 2} "clock tree paths of the model, rising edge:\
    [expr {[dict exists $latency min] ? [dict get $latency min] : "-"}] to\
    [expr {[dict exists $latency max] ? [dict get $latency max] : "-"}] ps"
if {$failures} {
    finish
}

# The budgets count from the mean clock arrival inside the block, which the
# model does not carry. With an ideal clock OpenSTA takes the earliest path
# out of the setup arcs and the latest out of the hold and clock-to-output
# arcs. The midpoint of the two clock tree paths stands in for the mean, so
# each budget is widened by half their spread. The check is repeated with no
# widening (reference "earliest"), where the budgets count from the path
# that OpenSTA takes for each arc, the earliest for setup, as a top that
# reads the model without correction would count them.
set half_spread [expr {([dict get $latency max] - [dict get $latency min]) / 2}]
set references [list midpoint $half_spread earliest 0.0]

# ---------------------------------------------------------------------------
# Interface timing
# ---------------------------------------------------------------------------

# Both corners of an analysis read the same view, so the check values come
# from this model alone
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_load $load_ff [all_outputs]

# Worst slack of each group and the count of its bits that have a check
proc worst {pins delay} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set ends [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]
    if {![llength $paths]} {
        return [list {} {} 0]
    }
    set first [lindex $paths 0]
    list [format %.1f [sta::time_sta_ui [$first slack]]] [get_full_name [$first pin]] [llength $ends]
}

foreach {reference widening} $references {
    set groups {}
    set unset {}
    dict for {bit direction} $bits {
        set port [regsub {\[\d+\]$} $bit ""]
        if {$port eq "clk" || $port in $unbudgeted} {
            continue
        }
        set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
        set budget [port_budget $port $key]
        if {![llength $budget]} {
            lappend unset $bit
            continue
        }
        lassign $budget low high
        set group [lindex [split $port _] 0]_*
        dict lappend groups [list $group $direction] $bit
        if {$direction eq "input"} {
            set_input_delay -clock clk -max [expr {$high + $widening}] [get_ports $bit]
            set_input_delay -clock clk -min [expr {$low - $widening}] [get_ports $bit]
        } else {
            set_output_delay -clock clk -max [expr {$high + $widening}] [get_ports $bit]
            set_output_delay -clock clk -min $low [get_ports $bit]
        }
    }
    check {![llength $unset]} "every port but clk, [join $unbudgeted {, }] has a func budget\
        ([llength $unset] without[expr {[llength $unset] ? ": [lrange $unset 0 3]" : ""}])"

    puts "budgets from the $reference clock arrival, widened by [format %.1f $widening] ps"
    foreach key [lsort [dict keys $groups]] {
        lassign $key group direction
        set members [dict get $groups $key]
        set budget [port_budget [regsub {\[\d+\]$} [lindex $members 0] ""] \
            [expr {$direction eq "input" ? "input_ns" : "output_ns"}]]
        if {$direction eq "input"} {
            set pins [get_pins [lmap bit $members {format "block/%s" $bit}]]
            lassign [worst $pins max] slack where count
            check {$count == [llength $members] && $slack ne "" && $slack >= 0} \
                "$reference: $group inputs setup: $count of [llength $members] bits checked, worst slack $slack ps at $where\
                (budget [lindex $budget 1] ps)"
            lassign [worst $pins min] slack where count
            check {$count == [llength $members] && $slack ne "" && $slack >= 0} \
                "$reference: $group inputs hold: $count of [llength $members] bits checked, worst slack $slack ps at $where\
                (budget [lindex $budget 0] ps)"
        } else {
            set ports [get_ports $members]
            lassign [worst $ports max] slack where count
            check {$count == [llength $members] && $slack ne "" && $slack >= 0} \
                "$reference: $group outputs clock to output: $count of [llength $members] bits checked, worst slack $slack ps\
                at $where (budget [lindex $budget 1] ps, $load_ff fF)"
        }
    }
}

# ---------------------------------------------------------------------------
# Port drivers
# ---------------------------------------------------------------------------

# The model carries no driver of its own. A driving cell on the inputs of
# the session that wrote it would sit inside every input arc and the clock
# tree paths, and the top would count it a second time. The SDC of the
# views session is written from the constraints the models were made with.
set handle [open $sdc]
set constraints [read $handle]
close $handle
set drivers [regexp -all -line {^\s*set_(driving_cell|drive|input_transition)\M} $constraints]
set delays [regexp -all -line {^\s*set_input_delay\M} $constraints]
set clock [regexp -line {^\s*create_clock\M.*-period\s+([0-9.]+)} $constraints -> written_period]
check {$drivers == 0 && $delays > 0 && $clock && $written_period == $period} \
    "views SDC $sdc: $drivers port driver commands, $delays input delays,\
    clk period [expr {$clock ? $written_period : "-"}] ps"

finish
