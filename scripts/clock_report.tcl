# ---------------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew of the built clock tree
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/clock_report.tcl, with the make settings in the
# environment and
#   CLOCK_DB      database with the built tree (final.odb or cts.odb)
#   CLOCK_SPEF    its parasitics; empty to estimate them from placement
#   CLOCK_CORNER  ss, tt or ff (one corner a session)
#   CLOCK_OUT     report file
#
# The clock arrives at four kinds of sink: flops, clock gates, the SRAM clock
# pins and, among the flops, the port registers (the first and last flops of
# every port path, scan chain ends and the reset synchronizer's first stage
# included, as flow/clock_sinks.tcl finds them). For each kind the report gives the late
# and early arrival (insertion delay) as minimum, mean and maximum, and the
# skew as the spread of late arrivals. Port registers are also given against
# the mean late arrival of all flops, from which the port budgets count.
#
# The report fails when a port register is more than 30 ps from the mean
# flop arrival at the corner, the project's target at SS, TT and FF, and
# lists those registers. It also fails when it cannot measure: a missing
# file or setting, no flops or port registers, or a sink with no arrival.

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $::env(CLOCK_DB) $spef] {
    if {![file readable $file]} {
        error "clock report: cannot read $file"
    }
}

source flow/common.tcl
source flow/clock_sinks.tcl

set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_physical_views
read_timing_views [list $corner]
read_db $::env(CLOCK_DB)
read_constraints 0
set_parasitics_layers
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_pins {flops {} gates {} srams {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind srams
        set pin clk
    } elseif {[string match ICG* $name]} {
        set kind gates
        set pin CLK
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHLx|DLLx)} $name]} {
        set kind flops
        set pin CLK
    } else {
        continue
    }
    if {[$inst findITerm $pin] eq "NULL"} {
        error "clock report: [$inst getName] ($name) has no $pin pin"
    }
    dict lappend clock_pins $kind [$inst getName]/$pin
}
if {![llength [dict get $clock_pins flops]]} {
    error "clock report: no flops in $::env(CLOCK_DB)"
}

# A database without a tree has the flops on the clk port's own net
set unbuffered 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[sequential_pin [$iterm getInst]] ne ""} {
            incr unbuffered
        }
    }
}
if {$unbuffered} {
    error "clock report: $unbuffered registers hang on the clk port's net, so no tree is built"
}

dict set clock_pins ports [port_registers $block]
if {![llength [dict get $clock_pins ports]]} {
    error "clock report: no port registers found"
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc arrivals {pins edge} {
    set values {}
    foreach name $pins {
        set pin [get_pins $name]
        set value [get_property $pin arrival_${edge}_rise]
        if {![string is double -strict $value]} {
            error "clock report: no $edge arrival at $name ($value)"
        }
        lappend values $value
    }
    return $values
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$sum / [llength $values]}] $high]
}

set out [open $::env(CLOCK_OUT) w]
proc line {args} {
    global out
    puts $out [format {*}$args]
    puts [format {*}$args]
}

line "# clock report of %s at %s, parasitics %s" $::env(CLOCK_DB) $corner \
    [expr {$spef eq "" ? "estimated from placement" : $spef}]
line "# arrivals in ps at the rising clock pin, from the clk port, with the mode's derates"
line "%-8s %7s  %9s %9s %9s  %9s %9s %9s  %8s" kind sinks late_min late_mean late_max \
    early_min early_mean early_max skew

set late_flops [arrivals [dict get $clock_pins flops] max]
lassign [summary $late_flops] - flop_mean -
foreach kind {flops gates srams ports} {
    set pins [dict get $clock_pins $kind]
    if {![llength $pins]} {
        line "%-8s %7d  none" $kind 0
        continue
    }
    lassign [summary [arrivals $pins max]] late_min late_mean late_max
    lassign [summary [arrivals $pins min]] early_min early_mean early_max
    line "%-8s %7d  %9.1f %9.1f %9.1f  %9.1f %9.1f %9.1f  %8.1f" $kind [llength $pins] \
        $late_min $late_mean $late_max $early_min $early_mean $early_max [expr {$late_max - $late_min}]
}

# Flops and SRAM clock pins together: the register tree's skew
set register_late [concat $late_flops [arrivals [dict get $clock_pins srams] max]]
lassign [summary $register_late] low mean high
line "registers_and_srams_skew_ps %.1f" [expr {$high - $low}]
line "flop_mean_arrival_ps %.1f" $flop_mean

# Port registers against the mean flop arrival
set port_limit_ps 30.0
set port_pins [dict get $clock_pins ports]
set port_late [arrivals $port_pins max]
lassign [summary $port_late] low - high
line "port_registers_from_mean_ps %.1f to %+.1f" [expr {$low - $flop_mean}] [expr {$high - $flop_mean}]

set outliers {}
foreach pin $port_pins value $port_late {
    set offset [expr {$value - $flop_mean}]
    if {abs($offset) > $port_limit_ps} {
        lappend outliers [list [expr {abs($offset)}] $pin $offset]
    }
}
set outliers [lsort -real -decreasing -index 0 $outliers]
foreach outlier $outliers {
    lassign $outlier - pin offset
    line "port_register_over_limit %-60s %+7.1f" $pin $offset
}

# The tool's own view of the worst skew
close $out
report_clock_skew -setup >> $::env(CLOCK_OUT)
report_clock_min_period >> $::env(CLOCK_OUT)

if {[llength $outliers]} {
    lassign [lindex $outliers 0] - worst offset
    error [format "clock report: %d of %d port registers more than %.0f ps from the mean flop arrival at %s, worst %s at %+.1f ps" \
        [llength $outliers] [llength $port_pins] $port_limit_ps $corner $worst $offset]
}
puts [format "clock report: %d port registers within %.0f ps of the mean flop arrival at %s" \
    [llength $port_pins] $port_limit_ps $corner]
