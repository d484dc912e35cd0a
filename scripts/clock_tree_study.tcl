# ---------------------------------------------------------------------------
# clock_tree_study.tcl   Clock arrival spread and hold buffers of a build
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/clock_tree_study.tcl, with the make settings in the
# environment and
#   STUDY_DB      routed database (final.odb)
#   STUDY_SPEF    its parasitics
#   STUDY_STAGES  databases of the stages in flow order, to find the stage
#                 that inserted each cell (place cts grt route eco)
#   STUDY_OUT     report file
#   HOLD_MARGIN_PS  hold margin of the repair (flow/config.mk)

foreach name {STUDY_DB STUDY_SPEF STUDY_STAGES STUDY_OUT HOLD_MARGIN_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock study: $name is not set"
    }
}
foreach file [concat $::env(STUDY_DB) $::env(STUDY_SPEF) $::env(STUDY_STAGES)] {
    if {![file readable $file]} {
        error "clock study: cannot read $file"
    }
}

source flow/common.tcl
source flow/clock_sinks.tcl

set corners {ss tt ff}
set ::clock_tree_built 1
read_physical_views
read_timing_views $corners
read_db $::env(STUDY_DB)
read_constraints 0
set_parasitics_layers
foreach corner $corners {
    read_spef -corner $corner $::env(STUDY_SPEF)
}
# The port budgets count from the mean arrival on these parasitics
read_constraints 0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set out [open $::env(STUDY_OUT) w]
proc line {args} {
    global out
    set text [format {*}$args]
    puts $out $text
    puts $text
    flush $out
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc area_um2 {master} {
    global micron
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

line "# clock tree study of %s, parasitics %s" $::env(STUDY_DB) $::env(STUDY_SPEF)
line "# func mode, scan_en free as in the flow; times in ps, late arrivals unless noted"

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Early and late rising arrival of a pin at one corner, cached
set arrival_cache [dict create]
proc arrival {name corner {edge late}} {
    global arrival_cache
    if {![dict exists $arrival_cache $corner:$name]} {
        utl::redirectStringBegin
        report_arrival -scene $corner [get_pins $name]
        set text [utl::redirectStringEnd]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock study: no arrival at $name at $corner: $text"
        }
        dict set arrival_cache $corner:$name [list $early $late]
    }
    lindex [dict get $arrival_cache $corner:$name] [expr {$edge eq "late"}]
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Cells between the clk port and a net, leaf first, as {cell input output}
set chains [dict create]
proc clock_chain {net} {
    global chains
    set name [$net getName]
    if {[dict exists $chains $name]} {
        return [dict get $chains $name]
    }
    if {[llength [$net getBTerms]]} {
        dict set chains $name {}
        return {}
    }
    set output [driver_of $net]
    if {$output eq "NULL"} {
        error "clock study: clock net $name has no driver"
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
    } else {
        error "clock study: $master [$inst getName] on the clock net $name"
    }
    set cell [list [$inst getName] [$inst getName]/[[$input getMTerm] getName] \
        [$inst getName]/[[$output getMTerm] getName]]
    set chain [concat [list $cell] [clock_chain [$input getNet]]]
    dict set chains $name $chain
    return $chain
}

proc gated {chain} {
    foreach cell $chain {
        if {[string match ICG* [[[[ord::get_db_block] findInst [lindex $cell 0]] getMaster] getName]]} {
            return [lindex $cell 0]
        }
    }
    return ""
}

# Sinks: kind, pin, chain
set port_pins [dict create]
foreach name [port_registers $block] {
    dict set port_pins $name 1
}
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind sram
        set pin clk
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
        set pin CLK
    } elseif {[sequential_pin $inst] eq "CLK"} {
        set kind flop
        set pin CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "clock study: [$inst getName]/$pin is not connected"
    }
    lappend sinks [list $kind [$inst getName]/$pin [clock_chain [$iterm getNet]]]
}

# Group of a sink: SRAMs, gates, and flops by the gate above them
proc group_of {kind pin chain} {
    if {$kind ne "flop"} {
        return $kind
    }
    set gate [gated $chain]
    if {$gate eq ""} {
        return "flop ungated"
    }
    set net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
    regsub -all {\\?\[[0-9]+\\?\]} [$net getName] {[*]} family
    return "flop gated $family"
}

# Delay parts of a sink at one corner: cells, wires, leaf wire and gate
proc parts {pin chain corner} {
    set cells 0.0
    set wires 0.0
    set gate 0.0
    set load $pin
    set leaf_wire ""
    foreach cell $chain {
        lassign $cell name input output
        set wire [expr {[arrival $load $corner] - [arrival $output $corner]}]
        if {$leaf_wire eq ""} {
            set leaf_wire $wire
        }
        set delay [expr {[arrival $output $corner] - [arrival $input $corner]}]
        set wires [expr {$wires + $wire}]
        set cells [expr {$cells + $delay}]
        if {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
            set gate [expr {$gate + $delay}]
        }
        set load $input
    }
    set root_wire [arrival $load $corner]
    list $cells [expr {$wires + $root_wire}] $leaf_wire $gate
}

# ---------------------------------------------------------------------------
# Arrival by group
# ---------------------------------------------------------------------------

line ""
line "## sinks by group: late arrival min/mean/max, depth in cells from the clk port"
line "%-6s %-56s %6s  %7s %7s %7s  %5s %5s %5s" corner group sinks min mean max depth_min depth_mean depth_max
set groups [dict create]
foreach sink $sinks {
    lassign $sink kind pin chain
    dict lappend groups [group_of $kind $pin $chain] $sink
    if {$kind eq "flop" && [dict exists $port_pins $pin]} {
        dict lappend groups "flop port registers" $sink
    }
    if {$kind eq "flop"} {
        dict lappend groups "flop all" $sink
    }
}
set group_names [lsort [dict keys $groups]]
foreach corner $corners {
    foreach group $group_names {
        set late {}
        set depths {}
        foreach sink [dict get $groups $group] {
            lassign $sink kind pin chain
            lappend late [arrival $pin $corner]
            lappend depths [llength $chain]
        }
        lassign [summary $late] low mean high
        lassign [summary $depths] depth_low depth_mean depth_high
        line "%-6s %-56s %6d  %7.1f %7.1f %7.1f  %5d %5.1f %5d" $corner $group [llength $late] \
            $low $mean $high $depth_low $depth_mean $depth_high
    }
}

# Delay parts at every corner, means over the group
line ""
line "## mean delay parts by group: tree cells, wires (of which the leaf wire), clock gate cell"
line "%-6s %-56s %6s  %7s %7s %7s %7s %7s" corner group sinks arrival cells wires leaf_wire gate
foreach corner $corners {
    foreach group $group_names {
        set sums {0.0 0.0 0.0 0.0 0.0}
        set count [llength [dict get $groups $group]]
        foreach sink [dict get $groups $group] {
            lassign $sink kind pin chain
            set values [concat [arrival $pin $corner] [parts $pin $chain $corner]]
            set sums [lmap sum $sums value $values {expr {$sum + $value}}]
        }
        line "%-6s %-56s %6d  %7.1f %7.1f %7.1f %7.1f %7.1f" $corner $group $count \
            {*}[lmap sum $sums {expr {$sum / $count}}]
    }
}

# ---------------------------------------------------------------------------
# Histogram of flop arrivals
# ---------------------------------------------------------------------------

set bin 10.0
foreach corner $corners {
    line ""
    line "## flop late arrival at %s, bins of %.0f ps: ungated, gated, bar of all (# = 50 flops)" $corner $bin
    set counts [dict create]
    foreach sink [dict get $groups "flop all"] {
        lassign $sink kind pin chain
        set key [expr {int(floor([arrival $pin $corner] / $bin))}]
        set branch [expr {[gated $chain] eq "" ? "ungated" : "gated"}]
        dict incr counts $key,$branch
    }
    set keys [lsort -integer [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
    for {set key [lindex $keys 0]} {$key <= [lindex $keys end]} {incr key} {
        set free [expr {[dict exists $counts $key,ungated] ? [dict get $counts $key,ungated] : 0}]
        set held [expr {[dict exists $counts $key,gated] ? [dict get $counts $key,gated] : 0}]
        line "%s %3.0f-%3.0f  %5d %5d  %s" $corner [expr {$key * $bin}] [expr {($key + 1) * $bin}] \
            $free $held [string repeat # [expr {int(ceil(($free + $held) / 50.0))}]]
    }
}

# ---------------------------------------------------------------------------
# Tree levels
# ---------------------------------------------------------------------------

# Level 1 drives from the clk port; a cell may sit at one level only
set levels [dict create]
dict for {net chain} $chains {
    set depth [llength $chain]
    foreach cell $chain {
        dict set levels [lindex $cell 0] [list $depth $cell]
        incr depth -1
    }
}
line ""
line "## tree cells by level at ss: output arrival min/max, mean cell delay, mean wire into the cell"
line "%5s %6s %6s  %7s %7s  %7s %7s" level cells gates out_min out_max cell wire_in
set by_level [dict create]
dict for {name entry} $levels {
    dict lappend by_level [lindex $entry 0] [lindex $entry 1]
}
foreach level [lsort -integer [dict keys $by_level]] {
    set outputs {}
    set delays {}
    set wires {}
    set gate_count 0
    foreach cell [dict get $by_level $level] {
        lassign $cell name input output
        set inst [$block findInst $name]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gate_count
        }
        lappend outputs [arrival $output ss]
        lappend delays [expr {[arrival $output ss] - [arrival $input ss]}]
        set upstream [driver_of [[$inst findITerm [lindex [split $input /] end]] getNet]]
        if {$upstream eq "NULL"} {
            lappend wires [arrival $input ss]
        } else {
            set from [[$upstream getInst] getName]/[[$upstream getMTerm] getName]
            lappend wires [expr {[arrival $input ss] - [arrival $from ss]}]
        }
    }
    lassign [summary $outputs] low - high
    line "%5d %6d %6d  %7.1f %7.1f  %7.1f %7.1f" $level [llength $outputs] $gate_count $low $high \
        [lindex [summary $delays] 1] [lindex [summary $wires] 1]
}

# ---------------------------------------------------------------------------
# Long wires of the tree
# ---------------------------------------------------------------------------

# Every driver to load hop of the tree with its wire delay at ss
set hops {}
set seen [dict create]
foreach sink $sinks {
    lassign $sink kind pin chain
    set load $pin
    foreach cell $chain {
        lassign $cell name input output
        if {![dict exists $seen $load]} {
            dict set seen $load 1
            lappend hops [list [expr {[arrival $load ss] - [arrival $output ss]}] $output $load]
        }
        set load $input
    }
}
line ""
line "## longest wires of the tree at ss (driver output to load pin), distance in um"
line "%7s %7s %7s  %-34s %-22s %6s  %s" ss tt ff driver master fanout load
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 19] {
    lassign $hop wire output load
    set driver [$block findInst [lindex [split $output /] 0]]
    lassign [[sta::sta_to_db_pin [get_pins $output]] getAvgXY] - x0 y0
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] - x1 y1
    set fanout [expr {[llength [[[$driver findITerm [lindex [split $output /] end]] getNet] getITerms]] - 1}]
    line "%7.1f %7.1f %7.1f  %-34s %-22s %6d  %s (%.1f um)" $wire \
        [expr {[arrival $load tt] - [arrival $output tt]}] [expr {[arrival $load ff] - [arrival $output ff]}] \
        [$driver getName] [[$driver getMaster] getName] $fanout $load [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
}

# SRAM clock pins and the leaf net each hangs on
line ""
line "## SRAM clock pins at ss: leaf driver, flops on the leaf net, wire from the leaf driver"
foreach sink [dict get $groups sram] {
    lassign $sink kind pin chain
    lassign [lindex $chain 0] leaf - output
    set flops {}
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
        if {[sequential_pin [$iterm getInst]] eq "CLK"} {
            lappend flops [arrival [[$iterm getInst] getName]/CLK ss]
        }
    }
    lassign [summary $flops] low mean high
    line "%-40s %7.1f  leaf %-28s depth %d  leaf flops %d at %.1f to %.1f  wire %.1f" $pin \
        [arrival $pin ss] $leaf [llength $chain] [llength $flops] $low $high \
        [expr {[arrival $pin ss] - [arrival $output ss]}]
}

# Earliest and latest flops at ss
set flop_arrivals {}
foreach sink [dict get $groups "flop all"] {
    lassign $sink kind pin chain
    lappend flop_arrivals [list [arrival $pin ss] $pin $chain]
}
set flop_arrivals [lsort -real -index 0 $flop_arrivals]
foreach {title picks} [list earliest [lrange $flop_arrivals 0 4] latest [lreverse [lrange $flop_arrivals end-4 end]]] {
    line ""
    line "## %s flops at ss: arrival, cells, wires, leaf wire, gate, clock path from the leaf up" $title
    foreach pick $picks {
        lassign $pick late pin chain
        lassign [parts $pin $chain ss] cells wires leaf_wire gate
        line "%7.1f %6.1f %6.1f %6.1f %6.1f  %s  %s" $late $cells $wires $leaf_wire $gate $pin \
            [join [lmap cell $chain {lindex $cell 0}] " < "]
    }
}

# ---------------------------------------------------------------------------
# Inserted cells by stage
# ---------------------------------------------------------------------------

proc kind_of_name {name} {
    if {[regexp {^(hold|clkbuf|clkload|delaybuf|rebuffer|clone|split|wire|load_slew|place|input|output|eco[0-9]+_[a-z]+)} \
             $name -> kind]} {
        return $kind
    }
    return netlist
}

# Names of the cells each stage database adds to the one before it, read in
# side databases so that the design under study stays loaded
set origin [dict create]
set previous ""
line ""
line "## cells each stage added: kind, count, masters, area in um2"
foreach file $::env(STUDY_STAGES) {
    set stage [file rootname [file tail $file]]
    set side [odb::dbDatabase_create]
    odb::read_db $side $file
    set names [dict create]
    set added [dict create]
    foreach inst [[[$side getChip] getBlock] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        dict set names $name 1
        if {$previous ne "" && ![dict exists $previous $name]} {
            dict set origin $name $stage
            set kind [kind_of_name $name]
            dict incr added $kind,count
            dict set added $kind,masters [$master getName] 1
            if {![dict exists $added $kind,area]} {
                dict set added $kind,area 0.0
            }
            dict set added $kind,area [expr {[dict get $added $kind,area] + [area_um2 $master]}]
        }
    }
    if {$previous ne ""} {
        set removed 0
        dict for {name -} $previous {
            if {![dict exists $names $name]} {
                incr removed
            }
        }
        set kinds [lsort -unique [lmap key [dict keys $added] {lindex [split $key ,] 0}]]
        foreach kind $kinds {
            set masters [lsort [dict keys [dict get $added $kind,masters]]]
            if {[llength $masters] > 3} {
                set masters "[lrange $masters 0 2] and [expr {[llength $masters] - 3}] more"
            }
            line "%-6s %-12s %6d  %8.1f  %s" $stage $kind [dict get $added $kind,count] \
                [dict get $added $kind,area] $masters
        }
        line "%-6s %-12s %6d" $stage removed $removed
    }
    odb::dbDatabase_destroy $side
    set previous $names
}

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(hold[0-9]+|eco[0-9]+_holddly_[0-9]+)$} [$inst getName]]} {
        dict set hold_buffers [$inst getName] $inst
    }
}

# Kind of a load pin that ends a trace, or empty for a cell to pass through
proc endpoint_kind {iterm} {
    set cell [$iterm getInst]
    set master [$cell getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    if {[sequential_pin $cell] ne ""} {
        if {$pin in {SI D SE}} {
            return [dict get {SI scan D data SE enable} $pin]
        }
        return "flop $pin"
    }
    return ""
}

# Endpoints in the fan-out of a cell, through buffers and logic, at most
# eight cells deep, as a dict of pin to kind
proc endpoints_after {inst} {
    set found [dict create]
    set seen [dict create]
    set cells [list $inst]
    for {set depth 0} {$depth < 8 && [llength $cells]} {incr depth} {
        set next {}
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                foreach bterm [$net getBTerms] {
                    dict set found [$bterm getName] port
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set kind [endpoint_kind $load]
                    set name [[$load getInst] getName]
                    if {$kind ne ""} {
                        dict set found $name/[[$load getMTerm] getName] $kind
                    } elseif {![dict exists $seen $name]} {
                        dict set seen $name 1
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set cells $next
    }
    return $found
}

proc driven_by_hold_buffer {inst} {
    global hold_buffers
    set net [[$inst findITerm A] getNet]
    set driver [driver_of $net]
    expr {$driver ne "NULL" && [dict exists $hold_buffers [[$driver getInst] getName]]}
}

# A buffer counts at an SRAM input if any endpoint behind it is one, then at
# a scan input, then at a flop data pin
set buffer_class [dict create]
set endpoint_class [dict create]
dict for {name inst} $hold_buffers {
    set found [endpoints_after $inst]
    set kinds [lsort -unique [dict values $found]]
    set class other
    foreach kind {sram scan data} {
        if {$kind in $kinds} {
            set class $kind
            break
        }
    }
    dict set buffer_class $name $class
    dict for {pin kind} $found {
        if {$kind in {sram scan data}} {
            dict set endpoint_class $pin $kind
        }
    }
}

line ""
line "## hold buffers in the studied database by stage and place (sram input, scan input, flop data, other)"
line "%-6s %-22s %6s %6s %6s %6s %6s %7s  %8s" stage master sram scan data other total chained area_um2
set table [dict create]
dict for {name inst} $hold_buffers {
    set stage [expr {[dict exists $origin $name] ? [dict get $origin $name] : "unknown"}]
    set master [[$inst getMaster] getName]
    foreach row [list $stage,$master all,all] {
        dict incr table $row,[dict get $buffer_class $name]
        dict incr table $row,count
        dict incr table $row,chained [driven_by_hold_buffer $inst]
        if {![dict exists $table $row,area]} {
            dict set table $row,area 0.0
        }
        dict set table $row,area [expr {[dict get $table $row,area] + [area_um2 [$inst getMaster]]}]
    }
}
set rows [lsort -unique [lmap key [dict keys $table] {join [lrange [split $key ,] 0 1] ,}]]
foreach row [concat [lsearch -all -inline -not $rows all,all] all,all] {
    set counts [lmap class {sram scan data other count chained} {
        expr {[dict exists $table $row,$class] ? [dict get $table $row,$class] : 0}
    }]
    line "%-6s %-22s %6d %6d %6d %6d %6d %7d  %8.1f" {*}[split $row ,] {*}$counts [dict get $table $row,area]
}

# Endpoint kinds behind the buffers of the class other
set other_kinds [dict create]
dict for {name inst} $hold_buffers {
    if {[dict get $buffer_class $name] eq "other"} {
        set kinds [lsort -unique [dict values [endpoints_after $inst]]]
        dict incr other_kinds [expr {[llength $kinds] ? [join $kinds +] : "none"}]
    }
}
line "other: [lsort -stride 2 -index 1 -integer -decreasing $other_kinds]"

# Database name of a timing pin, with the escapes the cell names carry
proc db_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return [get_full_name $pin]
    }
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Worst hold path at ff into each endpoint behind a hold buffer. The figures
# are copied out of the paths before any other query, which would free them.
set endpoint_pins [lmap name [dict keys $endpoint_class] {get_pins $name}]
set hold_paths {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -to $endpoint_pins \
                      -group_path_count [llength $endpoint_pins] -endpoint_path_count 1] {
    set end [db_name [$path_end pin]]
    set pins [lmap pin [[$path_end path] pins] {db_name $pin}]
    if {[lindex $pins 0] eq $end} {
        set pins [lreverse $pins]
    }
    lappend hold_paths [list $end [to_ps [$path_end slack]] $pins]
}

# Clock pin of the cell of a pin, or empty for a port or a cell without one
proc clock_pin_of {name} {
    set inst [[ord::get_db_block] findInst [join [lrange [split $name /] 0 end-1] /]]
    if {$inst eq "NULL"} {
        return ""
    }
    set pin [sequential_pin $inst]
    expr {$pin eq "" ? "" : "[$inst getName]/$pin"}
}

# The paths carry their clock network, so the launch is the first clock pin
# of a register on the path
proc launch_clock {pins} {
    foreach name $pins {
        set clock [clock_pin_of $name]
        if {$clock ne "" && $clock eq $name} {
            return $clock
        }
    }
    return ""
}

# Skew is the capture clock's late arrival minus the launch clock's, at ff.
# A buffer is counted as spare when the slack over the margin, plus what a
# clock change gives back, covers its delay.
set margin $::env(HOLD_MARGIN_PS)
set hold_rows [dict create]
foreach entry $hold_paths {
    lassign $entry end slack pins
    set launch [launch_clock $pins]
    set capture [clock_pin_of $end]
    set skew ""
    if {$launch ne "" && $capture ne ""} {
        set skew [expr {[arrival $capture ff] - [arrival $launch ff]}]
    }
    set count 0
    set delay 0.0
    foreach name $pins {
        set cell [join [lrange [split $name /] 0 end-1] /]
        if {[dict exists $hold_buffers $cell] && [string match */Y $name]} {
            incr count
            set delay [expr {$delay + [arrival $name ff early] - [arrival $cell/A ff early]}]
        }
    }
    dict lappend hold_rows [dict get $endpoint_class $end] [list $end $slack $skew $count $delay]
}

proc spare {slack count delay gain} {
    global margin
    if {$count == 0} {
        return 0
    }
    set room [expr {$slack - $margin + $gain}]
    expr {max(0, min($count, int(floor($room / ($delay / $count)))))}
}

line ""
line "## endpoints behind hold buffers, worst hold path at ff: slack, skew (capture - launch clock, late at ff), hold buffers on the path"
line "%-6s %6s  %7s %7s %7s  %7s %7s %7s  %6s %7s %7s" class paths slack_min slack_mean slack_max skew_min skew_mean \
    skew_max with_buf buffers delay
set spares [dict create]
foreach class {sram scan data} {
    if {![dict exists $hold_rows $class]} {
        continue
    }
    set slacks {}
    set skews {}
    set buffered 0
    set buffers 0
    set delays 0.0
    foreach row [dict get $hold_rows $class] {
        lassign $row end slack skew count delay
        lappend slacks $slack
        if {$skew ne ""} {
            lappend skews $skew
        }
        if {$count} {
            incr buffered
        }
        incr buffers $count
        set delays [expr {$delays + $delay}]
        foreach gain {0 10 20 30} {
            dict incr spares $class,$gain [spare $slack $count $delay $gain]
        }
        dict incr spares $class,skew [spare $slack $count $delay [expr {$skew eq "" ? 0 : max(0.0, $skew)}]]
    }
    line "%-6s %6d  %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f  %6d %7d %7.1f" $class [llength $slacks] \
        {*}[summary $slacks] {*}[summary $skews] $buffered $buffers [expr {$buffers ? $delays / $buffers : 0}]
}
line ""
line "## hold buffers on those paths that the slack over %s ps would spare: now, with the capture clock 10/20/30 ps earlier, with no skew" $margin
foreach class {sram scan data} {
    if {[dict exists $hold_rows $class]} {
        line "%-6s %6d %6d %6d %6d %6d" $class {*}[lmap gain {0 10 20 30 skew} {dict get $spares $class,$gain}]
    }
}

# ---------------------------------------------------------------------------
# SRAM setup room
# ---------------------------------------------------------------------------

line ""
line "## setup slack around the SRAMs (worst over the corners): worst input pin, worst path through an output pin"
foreach sink [dict get $groups sram] {
    set name [lindex [split [lindex $sink 1] /] 0]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || [get_property $pin name] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $slack
        } else {
            lappend outputs $slack
        }
    }
    line "%-40s inputs %7.1f  outputs %7.1f" $name [tcl::mathfunc::min {*}$inputs 1e9] [tcl::mathfunc::min {*}$outputs 1e9]
}

# ---------------------------------------------------------------------------
# Worst setup paths
# ---------------------------------------------------------------------------

set setup_paths {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1] {
    set end [db_name [$path_end pin]]
    set pins [lmap pin [[$path_end path] pins] {db_name $pin}]
    if {[lindex $pins 0] eq $end} {
        set pins [lreverse $pins]
    }
    lappend setup_paths [list [to_ps [$path_end slack]] [launch_clock $pins] $end]
}
line ""
line "## worst 200 setup endpoints at ss: late arrival of the launch and capture clocks, skew (capture - launch) helps when positive"
set skews {}
set rows {}
foreach entry $setup_paths {
    lassign $entry slack launch end
    set capture [clock_pin_of $end]
    if {$launch eq "" || $capture eq ""} {
        continue
    }
    set skew [expr {[arrival $capture ss] - [arrival $launch ss]}]
    lappend skews $skew
    lappend rows [list $slack [arrival $launch ss] [arrival $capture ss] $skew $launch $capture]
}
set helps [llength [lsearch -all -inline -regexp $skews {^[0-9]}]]
lassign [summary $skews] low mean high
line "register paths %d of %d, skew helps on %d, skew min/mean/max %.1f / %.1f / %.1f" [llength $rows] \
    [llength $setup_paths] $helps $low $mean $high
line "%7s %7s %7s %7s  %s" slack launch capture skew "launch -> capture"
foreach row [lrange $rows 0 24] {
    line "%7.1f %7.1f %7.1f %7.1f  %s -> %s" {*}$row
}

close $out
report_checks -path_delay max -scenes ss -format full_clock_expanded >> $::env(STUDY_OUT)
report_clock_skew -setup >> $::env(STUDY_OUT)
