# ---------------------------------------------------------------------------
# eco.tcl   One round of repair on the routed and extracted database
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_sinks.tcl

foreach name {ECO_ROUND ECO_DB_IN ECO_SPEF ECO_DB_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set round $::env(ECO_ROUND)
set corners {ss tt ff}

set ::clock_tree_built 1
load_stage $::env(ECO_DB_IN) $corners
dont_use_cells
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# Every net gets a placement estimate first, because a net that the repair
# changes is otherwise timed with no wire at all (EST-0027). The extraction
# then replaces the estimate of every net it holds. The estimate takes this
# block's extracted RC per routed um, vias included, in place of the kit's
# M4, which timed R10's new select nets at a third of their resistance.
source flow/wire_rc.tcl
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
# The port budgets count from the mean arrival, so the SDC is read again on
# the extracted parasitics
read_constraints
report_stage_timing eco${round}_in

proc slack_ps {scene kind} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}

proc flop_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[sequential_pin $inst] eq "CLK" && ![[$inst getMaster] isBlock]} {
            lappend pins [$inst getName]/CLK
        }
    }
    return $pins
}

# Late arrival at SS, in ps
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc mean_flop_arrival {block} {
    set sum 0.0
    set pins [flop_clock_pins $block]
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc early_port_registers {block limit} {
    set mean [mean_flop_arrival $block]
    set early {}
    foreach pin [port_registers $block] {
        if {[string match */CLK $pin]} {
            set offset [expr {[late_arrival $pin] - $mean}]
            if {$offset < -$limit} {
                lappend early $pin $offset
            }
        }
    }
    return $early
}

proc late_port_registers {block limit} {
    set mean [mean_flop_arrival $block]
    set late {}
    foreach pin [port_registers $block] {
        if {[string match */CLK $pin]} {
            set offset [expr {[late_arrival $pin] - $mean}]
            if {$offset > $limit} {
                lappend late $pin $offset
            }
        }
    }
    return $late
}

# The SLVT flavour of a cell of the same size, or empty if it is SLVT already
proc faster_flavour {master} {
    if {[regsub {_75t_(L|R)$} $master {_75t_SL} faster]} {
        return $faster
    }
    return ""
}

# Late port registers cannot be helped by a buffer, so the first tree buffer
# above each that is not SLVT yet changes flavour (same footprint, no cell
# moves), at most three passes
proc speed_up_late_registers {block late} {
    global round
    set swapped 0
    for {set pass 1} {$pass <= 3 && [llength $late]} {incr pass} {
        set drivers [dict create]
        foreach {pin offset} $late {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                    break
                }
                set faster [faster_flavour [[$driver getMaster] getName]]
                if {$faster ne ""} {
                    dict set drivers [$driver getName] $faster
                    break
                }
                set net NULL
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
        }
        if {![dict size $drivers]} {
            break
        }
        dict for {name master} $drivers {
            replace_cell $name $master
            incr swapped
            puts "eco $round: clock buffer $name now $master (pass $pass)"
        }
        set late [late_port_registers $block $::env(ECO_PORT_SKEW_PS)]
    }
    return $swapped
}

# Clock slew at TT, in ps
proc tt_clock_slew {pin} {
    utl::redirectStringBegin
    report_slews -scenes tt [get_pins $pin]
    set text [utl::redirectStringEnd]
    set worst 0.0
    foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    if {$worst == 0.0} {
        error "eco: no TT slew read at $pin: $text"
    }
    return $worst
}

proc slow_clock_pins {block limit} {
    set slow {}
    foreach pin [flop_clock_pins $block] {
        if {[get_property [get_pins $pin] slew_max] > $limit} {
            set value [tt_clock_slew $pin]
            if {$value > $limit} {
                lappend slow $pin $value
            }
        }
    }
    return $slow
}

proc location_of {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]
}

# Buffer in front of one pin, at its cell
proc insert_at {block buffer pin name} {
    set iterm [sta::sta_to_db_pin $pin]
    set where [location_of [$iterm getInst]]
    set old_net [$iterm getNet]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location $where \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer may append a number to the names given, so the new
    # buffer is found as the driver of the pin's new net
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$net eq $old_net || $driver eq "NULL" || [[$driver getMaster] getName] ne $buffer} {
        error "eco: insert_buffer put no $buffer in front of [get_full_name $pin]"
    }
    set at [location_of $driver]
    if {abs([lindex $at 0] - [lindex $where 0]) + abs([lindex $at 1] - [lindex $where 1]) > 5.0} {
        error "eco: [$driver getName] placed at $at, not at $where"
    }
    return [$driver getName]
}

# ---------------------------------------------------------------------------
# Misses
# ---------------------------------------------------------------------------

set setup_ss [slack_ps ss max]
set hold [tcl::mathfunc::min [slack_ps ss min] [slack_ps tt min] [slack_ps ff min]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set early_misses [llength [early_port_registers $block 30.0]]
set late_misses [llength [late_port_registers $block 30.0]]
set slow_misses [llength [slow_clock_pins $block 60.0]]
set early [early_port_registers $block $::env(ECO_PORT_SKEW_PS)]
set late [late_port_registers $block $::env(ECO_PORT_SKEW_PS)]
set slow [slow_clock_pins $block $::env(ECO_CLOCK_SLEW_PS)]
puts [format "eco %d: setup ss %.1f ps, hold %.1f ps; %d slew and %d capacitance misses; %d port registers over 30 ps early, %d over %s ps; %d over 30 ps late, %d over %s ps; %d clock pins over 60 ps at TT, %d over %s ps" \
    $round $setup_ss $hold $slew_misses $cap_misses [expr {$early_misses / 2}] \
    [expr {[llength $early] / 2}] $::env(ECO_PORT_SKEW_PS) [expr {$late_misses / 2}] \
    [expr {[llength $late] / 2}] $::env(ECO_PORT_SKEW_PS) [expr {$slow_misses / 2}] \
    [expr {[llength $slow] / 2}] $::env(ECO_CLOCK_SLEW_PS)]
foreach {pin offset} [concat $early $late] {
    puts [format "eco %d: port register %s at %+.1f ps from the mean" $round $pin $offset]
}
foreach {pin value} $slow {
    puts [format "eco %d: clock pin %s at %.1f ps at TT" $round $pin $value]
}

if {$setup_ss >= 0 && $hold >= 0 && $slew_misses == 0 && $cap_misses == 0
    && !$early_misses && !$late_misses && !$slow_misses} {
    puts "eco $round: nothing to repair"
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Nets and cells before the repair
set before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before net:[$net getName] [lsort $pins]
}
foreach inst [$block getInsts] {
    dict set before inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Clock buffers for early port registers and slow clock pins
set clock_buffer [lindex $::env(CTS_BUFFERS) end]
set added 0
for {set pass 1} {$pass <= 3 && [llength $early]} {incr pass} {
    foreach {pin offset} $early {
        incr added
        set name eco${round}_clkdly_$added
        puts "eco $round: [insert_at $block $clock_buffer [get_pins $pin] $name] delays $pin"
    }
    set early [early_port_registers $block $::env(ECO_PORT_SKEW_PS)]
}
foreach {pin offset} $early {
    puts [format "eco %d: port register %s still %+.1f ps from the mean" $round $pin $offset]
}
puts "eco $round: [speed_up_late_registers $block $late] clock buffers swapped to SLVT for late port registers"
foreach {pin offset} [late_port_registers $block $::env(ECO_PORT_SKEW_PS)] {
    puts [format "eco %d: port register %s still %+.1f ps from the mean" $round $pin $offset]
}
foreach {pin value} $slow {
    incr added
    set name eco${round}_clkslew_$added
    puts "eco $round: [insert_at $block $clock_buffer [get_pins $pin] $name] drives $pin"
}
puts "eco $round: $added clock buffers inserted"

# Port nets and port buffers stay as built
set held_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}

# Data path repair
if {$::env(ECO_MAX_FANOUT) > 0} {
    set wide 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $::env(ECO_MAX_FANOUT) + 1} {
            incr wide
        }
    }
    puts "eco $round: $wide signal nets with more than $::env(ECO_MAX_FANOUT) loads"
    set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
# Hold buffers must leave the setup margin, or they land on setup-critical
# paths that share an endpoint with a short one
proc hold_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}
set hold_before [hold_cells $block]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
puts "eco $round: [expr {[hold_cells $block] - $hold_before}] cells named hold<n> added by the hold repair"

# Hold endpoints that repair_timing left (RSZ-0064) get a delay buffer
set delay_buffer BUFx2_ASAP7_75t_R
set patched 0
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [$path pin]
        set name [get_full_name $pin]
        set setup_room [get_property $pin slack_max]
        if {$setup_room < 40} {
            puts [format "eco %d: hold at %s left, setup slack %.1f ps" $round $name $setup_room]
            continue
        }
        incr patched
        set cell eco${round}_holddly_$patched
        puts "eco $round: [insert_at $block $delay_buffer $pin $cell] delays $name"
    }
}
puts "eco $round: $patched delay buffers on hold endpoints that repair_timing left"

# Estimate of the repaired design
report_stage_timing eco${round}_repaired
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY) eq "1"} {
    # An error, so that a make run with the setting left on cannot take the
    # unrepaired database for a round that found nothing
    error "eco $round: ECO_REPAIR_ONLY=1, stopped before legalization and routing; nothing written"
}

# ---------------------------------------------------------------------------
# Legalization and routing
# ---------------------------------------------------------------------------

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    if {[dict exists $before $key] && [lindex [dict get $before $key] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
    }
}

# Touched nets get new guides
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set key net:[$net getName]
    if {![dict exists $before $key] || [dict get $before $key] ne [lsort $pins]} {
        dict set touched [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $key] || [dict get $before $key] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Only the touched nets and the nets of the cells beside a new or changed
# cell are routed again, so that the rest keep the wires that the repair
# timed on their extraction. A pin next to a new cell can lose the access
# point that its old wire used (DRT-1231), which is why the neighbours'
# nets go too. With ECO_REROUTE=all every signal wire is routed again.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "local"}]
if {$reroute ni {local all}} {
    error "eco: ECO_REROUTE must be local or all, not $reroute"
}
# Boxes of the new and changed cells, grown by 1 um and filed in bins of
# 10 um
set gap [expr {round(1.0 * $micron)}]
set bin [expr {round(10.0 * $micron)}]
set changed 0
set bins [dict create]
foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $key] && [dict get $before $key] eq $now} {
        continue
    }
    incr changed
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                  [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    lassign $area x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            dict lappend bins $x,$y $area
        }
    }
}

set reroute_nets $touched
if {$reroute eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set reroute_nets [$net getName] $net
        }
    }
} else {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
        if {[[$inst getMaster] isBlock] || ![dict exists $bins $x,$y]} {
            continue
        }
        foreach area [dict get $bins $x,$y] {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                    dict set reroute_nets [$net getName] $net
                }
            }
            break
        }
    }
}
set destroyed 0
dict for {name net} $reroute_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco $round: [dict size $touched] nets touched, $changed cells new or changed;\
    $destroyed signal wires destroyed ($reroute)"

set drc_report $reports/eco${round}_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
if {$violations > 0} {
    error "eco $round: detailed routing ended with $violations violations, see $drc_report"
}
check_antennas -report_file $reports/eco${round}_antennas.rpt
write_db $::env(ECO_DB_OUT)
puts "eco $round: repaired and routed database written to $::env(ECO_DB_OUT)"
