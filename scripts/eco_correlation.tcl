# ---------------------------------------------------------------------------
# eco_correlation.tcl   ECO repair estimate against the routed extraction
# ---------------------------------------------------------------------------

# Steps go one a session in the order repair, routed (openroad), rc, tables
# (tclsh). The ECO settings of flow/config.mk must be in the environment.
set step $::env(ECO_STUDY_STEP)
set build $::env(BUILD)
set study $build/correlation
file mkdir $study
set path_count 20
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Signal wire RC of the estimate (setRC.tcl, M4), kohm/um and fF/um
set estimate_r 2.03083e-2
set estimate_c 1.89434e-1

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

proc write_study {name value} {
    global study
    set file [open $study/$name w]
    puts $file $value
    close $file
}

proc read_study {name} {
    global study
    set file [open $study/$name]
    set value [read $file]
    close $file
    return [string trim $value]
}

proc plain {name} {
    string map {\\ ""} $name
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# Paths of a report_checks text (full_clock_expanded, fields slew, cap,
# fanout and input pins). A point line ends in its pin and cell; a driver
# line carries five numbers (fanout, cap, slew, delay, time), any other
# three or fewer.
proc parse_paths {text} {
    set paths {}
    set path {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            if {[dict size $path]} {
                lappend paths $path
            }
            set path [dict create start $start points {} capture {} section launch \
                          uncertainty 0 crpr 0 setup 0 group ""]
            continue
        }
        if {![dict size $path]} {
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> end]} {
            dict set path end $end
            continue
        }
        if {[regexp {^Path Group: (.*)$} $line -> group]} {
            dict set path group [string trim $group]
            continue
        }
        if {![regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)+)(.*)$} $line -> numbers rest]} {
            continue
        }
        set numbers [regexp -all -inline {\S+} $numbers]
        set rest [string trim $rest]
        set section [dict get $path section]
        if {[regexp {^([\^v])\s+(\S+)\s+\((.+)\)$} $rest -> edge pin cell]} {
            set count [llength $numbers]
            set point [dict create pin $pin rise [expr {$edge eq "^"}] cell $cell \
                           time [lindex $numbers end] driver [expr {$count >= 5}] \
                           delay 0.0 slew 0.0 cap 0.0 fanout 0]
            if {$count >= 2} {
                dict set point delay [lindex $numbers end-1]
            }
            if {$count >= 3} {
                dict set point slew [lindex $numbers end-2]
            }
            if {$count >= 4} {
                dict set point cap [lindex $numbers end-3]
            }
            if {$count >= 5} {
                dict set point fanout [lindex $numbers end-4]
            }
            if {$section eq "launch"} {
                dict lappend path points $point
            } else {
                dict lappend path capture $point
            }
        } elseif {[string match "clock uncertainty*" $rest]} {
            dict set path uncertainty [lindex $numbers end-1]
        } elseif {[string match "clock reconvergence pessimism*" $rest]} {
            dict set path crpr [lindex $numbers end-1]
        } elseif {[string match "library setup time*" $rest]} {
            dict set path setup [lindex $numbers end-1]
        } elseif {[string match "data arrival time*" $rest] && $section eq "launch"} {
            dict set path arrival [lindex $numbers end]
            dict set path section capture
        } elseif {[string match "data required time*" $rest] && ![dict exists $path required]} {
            dict set path required [lindex $numbers end]
        } elseif {[string match "slack*" $rest]} {
            dict set path slack [lindex $numbers end]
        }
    }
    if {[dict size $path]} {
        lappend paths $path
    }
    return $paths
}

# Report text of a command. The redirect is always ended, because a
# redirect left open takes every later report and makes the next one fail
# (UTL-0102).
proc captured {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        error $message
    }
    return $text
}

set report_fields {-path_delay max -scenes ss -format full_clock_expanded \
                       -fields {capacitance slew input_pin fanout} -digits 2}

proc worst_paths {count} {
    global report_fields
    set paths [parse_paths [captured {
        report_checks {*}$report_fields -group_path_count $count -endpoint_path_count 1 -sort_by_slack
    }]]
    set paths [lsort -real -command {apply {{a b} {
        expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
    }}} $paths]
    mark_drivers [lrange $paths 0 [expr {$count - 1}]]
}

# A driver is an output pin or an input port
proc mark_drivers {paths} {
    set marked {}
    foreach path $paths {
        foreach key {points capture} {
            set points {}
            foreach point [dict get $path $key] {
                set pin [pin_named [dict get $point pin]]
                set direction [get_property $pin direction]
                if {[dict get $point cell] eq "in"} {
                    set driver 1
                } elseif {[dict get $point cell] eq "out"} {
                    set driver 0
                } else {
                    set driver [expr {$direction eq "output"}]
                }
                lappend points [dict replace $point driver $driver]
            }
            dict set path $key $points
        }
        lappend marked $path
    }
    return $marked
}

# Report names print brackets bare, the netlist holds them escaped
proc pin_named {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [get_pins -quiet $candidate]
        if {[llength $found] == 1} {
            return $found
        }
        set found [get_ports -quiet $candidate]
        if {[llength $found] == 1} {
            return $found
        }
    }
    error "eco_correlation: no pin $name"
}

# Index of the startpoint's own point (its clock pin, or the input port)
proc data_begin {path} {
    set start [dict get $path start]
    set index 0
    foreach point [dict get $path points] {
        set pin [dict get $point pin]
        if {$pin eq $start || [string first $start/ $pin] == 0} {
            return $index
        }
        incr index
    }
    error "eco_correlation: no startpoint point in path to [dict get $path end]"
}

# The same path, pin by pin and edge by edge, in the current session
proc same_path {path} {
    global report_fields
    set points [dict get $path points]
    set begin [data_begin $path]
    set args [list -from [pin_named [dict get [lindex $points $begin] pin]]]
    foreach point [lrange $points [expr {$begin + 1}] end-1] {
        lappend args [expr {[dict get $point rise] ? "-rise_through" : "-fall_through"}] \
            [pin_named [dict get $point pin]]
    }
    set last [lindex $points end]
    lappend args [expr {[dict get $last rise] ? "-rise_to" : "-fall_to"}] [pin_named [dict get $last pin]]
    set found [parse_paths [captured {report_checks {*}$report_fields {*}$args}]]
    if {[llength $found] != 1} {
        error "eco_correlation: path to [dict get $path end] not found again"
    }
    lindex [mark_drivers $found] 0
}

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------

proc add_to {lengths key value} {
    if {[dict exists $lengths $key]} {
        set value [expr {[dict get $lengths $key] + $value}]
    }
    dict set lengths $key $value
}

# Routed length per layer (um, centre lines) and via count of a net's wire.
# The shape iterator of the database has no Tcl wrapper, so the wire is
# walked path by path.
if {[llength [info commands odb::new_dbWirePathItr]]} {
    set path_walker [odb::new_dbWirePathItr]
    set wire_path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
}

proc wire_lengths {net} {
    global micron path_walker wire_path path_shape
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    odb::dbWirePathItr_begin $path_walker $wire
    while {[odb::dbWirePathItr_getNextPath $path_walker $wire_path]} {
        while {[odb::dbWirePathItr_getNextShape $path_walker $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} {
                set lengths [add_to $lengths via 1]
                continue
            }
            set dx [odb::dbShape_getDX $shape]
            set dy [odb::dbShape_getDY $shape]
            set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
            set lengths [add_to $lengths $layer [expr {double(max($dx, $dy) - min($dx, $dy)) / $micron}]]
        }
    }
    return $lengths
}

# Guide length per layer: each guide is a strip of gcells, whose centre line
# is its long side less its width
proc guide_lengths {net} {
    global micron
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set dx [$box dx]
        set dy [$box dy]
        set lengths [add_to $lengths [[$guide getLayer] getName] \
                         [expr {double(max($dx, $dy) - min($dx, $dy)) / $micron}]]
    }
    if {![llength [$net getGuides]]} {
        return none
    }
    return $lengths
}

proc wire_cap {net} {
    set text [captured {report_net -digits 5 [get_full_name $net]}]
    if {[regexp {Wire capacitance:\s*([0-9.eE+]+)} $text -> value]} {
        return $value
    }
    return 0
}

# Net facts of every driver on the paths: name, wire capacitance as timed,
# routed and guide lengths per layer
proc driver_nets {paths} {
    set facts {}
    foreach path $paths {
        foreach point [concat [dict get $path points] [dict get $path capture]] {
            set name [dict get $point pin]
            if {![dict get $point driver] || [dict exists $facts $name]} {
                continue
            }
            # Ports (the clock input) have no net query of their own
            if {[dict get $point cell] eq "in" || [catch {get_nets -quiet -of_objects [pin_named $name]} net]
                || [llength $net] != 1} {
                continue
            }
            if {[catch {
                set db_net [sta::sta_to_db_net $net]
                dict set facts $name [dict create net [get_full_name $net] wire_cap [wire_cap $net] \
                                          wire [wire_lengths $db_net] guides [guide_lengths $db_net]]
            } message]} {
                puts "eco_correlation: net of $name not read: $message"
            }
        }
    }
    return $facts
}

proc all_net_lengths {name} {
    set file [open $::study/$name w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        puts $file [list [plain [$net getName]] [wire_lengths $net] [guide_lengths $net]]
    }
    close $file
}

# A failed reading is reported and the session goes on to the next one,
# to avoid losing the repair that the session took minutes to make
proc attempt {script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "eco_correlation: failed: $message"
        puts $::errorInfo
    }
}

proc summary {label} {
    set line [format "%-12s setup ss %.1f ps, tns %.1f ps, hold ss %.1f ff %.1f ps" $label \
                  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
                  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
                  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
                  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
    puts "eco_correlation: $line"
    set file [open $::study/summary.txt a]
    puts $file $line
    close $file
}

proc trace_paths {label paths} {
    set again {}
    foreach path $paths {
        lappend again [same_path $path]
    }
    write_study paths_$label.tcl $again
    write_study nets_$label.tcl [driver_nets $again]
    return $again
}

# ---------------------------------------------------------------------------
# Parasitics files
# ---------------------------------------------------------------------------

# Name map of a SPEF as index to plain name, and per net its total
# capacitance (pF) and the sum of its resistors (ohm)
proc spef_totals {file_name} {
    set file [open $file_name]
    set names {}
    set totals {}
    set mode header
    set net ""
    while {[gets $file line] >= 0} {
        if {$mode eq "header"} {
            if {[string match "\*NAME_MAP*" $line]} {
                set mode map
            }
            continue
        }
        if {$mode eq "map"} {
            if {[regexp {^(\*[0-9]+) (\S+)} $line -> index name]} {
                dict set names $index [plain $name]
                continue
            }
            if {![string match "\*D_NET*" $line]} {
                continue
            }
            set mode nets
        }
        if {[string match "\*D_NET *" $line]} {
            lassign $line - index cap
            set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
            set resistance 0.0
            set section ""
            continue
        }
        switch -glob -- $line {
            "\*RES*" { set section res; continue }
            "\*CAP*" - "\*CONN*" { set section other; continue }
            "\*END*" {
                dict set totals $net [list $cap $resistance]
                set section ""
                continue
            }
        }
        if {$section eq "res"} {
            set resistance [expr {$resistance + [lindex $line 3]}]
        }
    }
    close $file
    return $totals
}

# Net of each driving pin (plain inst/pin) in a SPEF
proc spef_drivers {file_name} {
    set file [open $file_name]
    set names {}
    set drivers {}
    set net ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
            dict set names $index [plain $name]
        } elseif {[regexp {^\*D_NET \*([0-9]+)} $line -> index]} {
            set net [dict get $names $index]
        } elseif {[regexp {^\*I \*([0-9]+):(\S+) O} $line -> index pin]} {
            dict set drivers [dict get $names $index]/$pin $net
        }
    }
    close $file
    return $drivers
}

# ---------------------------------------------------------------------------
# Fits
# ---------------------------------------------------------------------------

# Least squares of y = sum of k_i x_i, by the normal equations
proc fit {rows columns} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set a($i,$j) 0.0
        }
    }
    foreach row $rows {
        lassign $row y x
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} {
                continue
            }
            for {set j 0} {$j < $size} {incr j} {
                set a($i,$j) [expr {$a($i,$j) + $xi * [lindex $x $j]}]
            }
            set a($i,$size) [expr {$a($i,$size) + $xi * $y}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set best $i
        for {set r [expr {$i + 1}]} {$r < $size} {incr r} {
            if {abs($a($r,$i)) > abs($a($best,$i))} {
                set best $r
            }
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $a($i,$j)
            set a($i,$j) $a($best,$j)
            set a($best,$j) $swap
        }
        if {$a($i,$i) == 0} {
            continue
        }
        for {set r 0} {$r < $size} {incr r} {
            if {$r == $i} {
                continue
            }
            set factor [expr {$a($r,$i) / $a($i,$i)}]
            for {set j $i} {$j <= $size} {incr j} {
                set a($r,$j) [expr {$a($r,$j) - $factor * $a($i,$j)}]
            }
        }
    }
    set result {}
    for {set i 0} {$i < $size} {incr i} {
        lappend result [lindex $columns $i] [expr {$a($i,$i) == 0 ? 0 : $a($i,$size) / $a($i,$i)}]
    }
    return $result
}

proc read_lengths {name} {
    set lengths {}
    foreach line [split [read_study $name] \n] {
        dict set lengths [lindex $line 0] [lrange $line 1 2]
    }
    return $lengths
}

proc total_length {lengths} {
    set sum 0.0
    dict for {layer value} $lengths {
        if {$layer ne "via"} {
            set sum [expr {$sum + $value}]
        }
    }
    return $sum
}

proc layer_text {lengths} {
    if {$lengths eq "none"} {
        return "no guide"
    }
    set parts {}
    foreach layer $::layers {
        if {[dict exists $lengths $layer] && [dict get $lengths $layer] >= 0.5} {
            lappend parts "$layer [format %.0f [dict get $lengths $layer]]"
        }
    }
    if {![llength $parts]} {
        return "-"
    }
    join $parts " "
}

# ---------------------------------------------------------------------------
# Step repair
# ---------------------------------------------------------------------------

# The flow's own ECO script is run in two pieces, so that the repaired
# database is kept exactly as the flow leaves it before its route
if {$step eq "repair"} {
    if {[info exists ::env(ECO_REPAIR_ONLY)]} {
        error "eco_correlation: unset ECO_REPAIR_ONLY"
    }
    file delete -force $study/summary.txt
    set file [open flow/eco.tcl]
    set eco [read $file]
    close $file
    set repaired_mark "report_stage_timing eco\${round}_repaired\n"
    set route_mark "global_route -end_incremental\n"
    set first_end [expr {[string first $repaired_mark $eco] + [string length $repaired_mark]}]
    set second_end [expr {[string first $route_mark $eco] + [string length $route_mark]}]
    if {$first_end < [string length $repaired_mark] || $second_end < $first_end} {
        error "eco_correlation: flow/eco.tcl has changed, marks not found"
    }

    uplevel #0 [string range $eco 0 [expr {$first_end - 1}]]
    summary estimate
    write_db $study/repaired.odb

    # Estimate as repaired
    attempt {
        set estimate [worst_paths $path_count]
        write_study paths_estimate.tcl $estimate
    }
    attempt {all_net_lengths lengths_route.txt}

    # Legalization and incremental global route, as the flow
    uplevel #0 [string range $eco $first_end [expr {$second_end - 1}]]
    write_study touched.txt [join [lmap name [dict keys $touched] {plain $name}] \n]
    puts "eco_correlation: [dict size $touched] nets touched"
    write_db $study/repaired_grt.odb
    attempt {all_net_lengths lengths_grt.txt}
}

# ---------------------------------------------------------------------------
# Step routed
# ---------------------------------------------------------------------------

if {$step eq "routed"} {
    source flow/common.tcl
    source flow/clock_sinks.tcl
    set corners {ss tt ff}
    set ::clock_tree_built 1
    load_stage $::env(ECO_ROUTED_DB) $corners
    dont_use_cells
    set micron [[ord::get_db_block] getDbUnitsPerMicron]

    # As the trim stage reads it
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_ROUTED_SPEF)
    }
    read_constraints
    summary extracted
    set estimate [read_study paths_estimate.tcl]
    attempt {trace_paths extracted $estimate}
    attempt {write_study paths_extracted_worst.tcl [worst_paths $path_count]}
    attempt {all_net_lengths lengths_routed.txt}
}

# ---------------------------------------------------------------------------
# Step rc
# ---------------------------------------------------------------------------

if {$step eq "rc"} {
    set touched {}
    foreach name [split [read_study touched.txt] \n] {
        dict set touched $name 1
    }
    set columns {M2 M3 M4 M5 M6 M7 via}
    set result {}
    foreach {label spef lengths_file} [list before $::env(ECO_SPEF) lengths_route.txt \
                                           after $::env(ECO_ROUTED_SPEF) lengths_routed.txt] {
        set totals [spef_totals $spef]
        set lengths [read_lengths $lengths_file]
        set c_rows {}
        set r_rows {}
        set layer_sums {}
        dict for {net pair} $lengths {
            set wire [lindex $pair 0]
            if {![dict exists $totals $net] || [total_length $wire] < 1.0 || [string match clknet* $net]} {
                continue
            }
            set x {}
            foreach column $columns {
                lappend x [expr {[dict exists $wire $column] ? [dict get $wire $column] : 0.0}]
            }
            lassign [dict get $totals $net] cap resistance
            lappend c_rows [list [expr {$cap * 1000.0}] $x]
            lappend r_rows [list $resistance $x]
            foreach column $columns {
                set layer_sums [add_to $layer_sums $column [lindex $x [lsearch $columns $column]]]
            }
        }
        dict set result $label c [fit $c_rows $columns]
        dict set result $label r [fit $r_rows $columns]
        dict set result $label nets [llength $c_rows]
        dict set result $label layers $layer_sums
        dict set result $label totals $totals
    }

    # Nets that no repair touched, both extractions
    set before [dict get $result before totals]
    set after [dict get $result after totals]
    set route_lengths [read_lengths lengths_route.txt]
    set routed_lengths [read_lengths lengths_routed.txt]
    set compared 0
    set changed_c 0
    set changed_length 0
    set sum_before 0.0
    set sum_after 0.0
    set deltas {}
    dict for {net pair} $before {
        if {[dict exists $touched $net] || ![dict exists $after $net] || [string match clknet* $net]} {
            continue
        }
        incr compared
        set cap_before [lindex $pair 0]
        set cap_after [lindex [dict get $after $net] 0]
        set sum_before [expr {$sum_before + $cap_before}]
        set sum_after [expr {$sum_after + $cap_after}]
        if {$cap_before > 0 && abs($cap_after - $cap_before) > 0.05 * $cap_before} {
            incr changed_c
        }
        if {[dict exists $route_lengths $net] && [dict exists $routed_lengths $net]} {
            set length_before [total_length [lindex [dict get $route_lengths $net] 0]]
            set length_after [total_length [lindex [dict get $routed_lengths $net] 0]]
            if {abs($length_after - $length_before) > 1.0} {
                incr changed_length
            }
        }
    }
    dict set result untouched [dict create nets $compared cap_changed $changed_c \
                                   length_changed $changed_length \
                                   cap_before $sum_before cap_after $sum_after]

    # Totals of the nets on the traced paths and of the touched nets
    set wanted $touched
    foreach file [glob -nocomplain $study/nets_*.tcl] {
        dict for {pin facts} [read_study [file tail $file]] {
            dict set wanted [plain [dict get $facts net]] 1
        }
    }
    foreach label {before after} {
        dict set result $label totals [dict filter [dict get $result $label totals] script {net pair} {
            dict exists $wanted $net
        }]
    }
    write_study rc.tcl $result
    foreach label {before after} {
        puts "$label: [dict get $result $label nets] nets"
        foreach {key value} [dict get $result $label c] {
            puts [format "  %-4s C %.4f fF/um  R %.2f ohm/um" $key $value [dict get $result $label r $key]]
        }
    }
    puts "untouched: [dict get $result untouched]"
}

# ---------------------------------------------------------------------------
# Step tables
# ---------------------------------------------------------------------------

# Launch clock, data cells, data wires and the capture side of a path, and
# its stages: the wire into each driving cell, the cell, and its load
proc path_parts {path} {
    set points [dict get $path points]
    set begin [data_begin $path]
    set parts [dict create launch [dict get [lindex $points $begin] time] cell 0.0 wire 0.0]
    set stages {}
    set wire_in 0.0
    for {set index [expr {$begin + 1}]} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set delay [dict get $point delay]
        if {[dict get $point driver]} {
            dict set parts cell [expr {[dict get $parts cell] + $delay}]
            lappend stages [dict merge $point [dict create wire_in $wire_in]]
            set wire_in 0.0
        } else {
            dict set parts wire [expr {[dict get $parts wire] + $delay}]
            set wire_in $delay
        }
    }
    dict set parts wire_end $wire_in
    dict set parts stages $stages
    dict set parts capture [dict get [lindex [dict get $path capture] end] time]
    dict set parts check [expr {[dict get $path uncertainty] + [dict get $path crpr] + [dict get $path setup]}]
    return $parts
}

proc emit {text} {
    global tables
    puts $text
    puts $tables $text
}

proc short {name} {
    if {[string length $name] > 44} {
        return ...[string range $name end-40 end]
    }
    return $name
}

if {$step eq "tables"} {
    set tables [open $study/tables.txt w]
    set touched {}
    foreach name [split [read_study touched.txt] \n] {
        dict set touched $name 1
    }
    set rc [read_study rc.tcl]
    set views {}
    foreach label {estimate extracted} {
        dict set views $label [read_study paths_$label.tcl]
    }
    dict set facts extracted [read_study nets_extracted.tcl]
    set grt_lengths [read_lengths lengths_grt.txt]

    emit "Whole block, setup and hold as each view reads them"
    foreach line [split [read_study summary.txt] \n] {
        if {[lindex $line 0] in {estimate extracted}} {
            emit $line
        }
    }
    emit ""

    # Per path
    emit "Paths: slack (ps) and what the extraction loses against the estimate (ps)"
    emit [format "%-3s %-44s %8s %8s %7s %7s %7s %7s %7s %7s %7s" \
              # endpoint estimate extract lost launch capture check cells wires w_end]
    set sums {}
    set estimate_paths [dict get $views estimate]
    set extracted_paths [dict get $views extracted]
    for {set index 0} {$index < [llength $estimate_paths]} {incr index} {
        set before [path_parts [lindex $estimate_paths $index]]
        set after [path_parts [lindex $extracted_paths $index]]
        set slack_before [dict get [lindex $estimate_paths $index] slack]
        set slack_after [dict get [lindex $extracted_paths $index] slack]
        set row [dict create \
                     lost [expr {$slack_before - $slack_after}] \
                     launch [expr {[dict get $after launch] - [dict get $before launch]}] \
                     capture [expr {[dict get $before capture] - [dict get $after capture]}] \
                     check [expr {[dict get $before check] - [dict get $after check]}] \
                     cells [expr {[dict get $after cell] - [dict get $before cell]}] \
                     wires [expr {[dict get $after wire] - [dict get $before wire]}]]
        dict for {key value} $row {
            set sums [add_to $sums $key $value]
        }
        emit [format "%-3d %-44s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" [expr {$index + 1}] \
                  [short [dict get [lindex $estimate_paths $index] end]] $slack_before $slack_after \
                  {*}[dict values $row] [expr {[dict get $after wire_end] - [dict get $before wire_end]}]]
    }
    emit [format "%-48s %8s %8s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" "sum of the paths" "" "" \
              {*}[dict values $sums]]
    emit ""

    # Wire capacitance of each path net as the estimate timed it: the load
    # on the path less the pin capacitance, which the extracted view gives
    set extracted_facts [dict get $facts extracted]
    set rc_before [dict get $rc before totals]
    set rc_after [dict get $rc after totals]
    set route_lengths [read_lengths lengths_route.txt]
    set routed_lengths [read_lengths lengths_routed.txt]
    set stage_rows {}
    for {set index 0} {$index < [llength $estimate_paths]} {incr index} {
        set rows {}
        set stages_before [dict get [path_parts [lindex $estimate_paths $index]] stages]
        set stages_after [dict get [path_parts [lindex $extracted_paths $index]] stages]
        foreach stage $stages_before other $stages_after {
            set pin [dict get $stage pin]
            set row [dict create pin $pin before $stage after $other net "" class untouched \
                         wire_before 0 wire_after 0 rcx_before -1 rcx_after -1 source -]
            if {[dict exists $extracted_facts $pin]} {
                set fact [dict get $extracted_facts $pin]
                set net [plain [dict get $fact net]]
                regexp {^[0-9.eE+]+} [dict get $fact wire_cap] wire_after
                set wire_before [expr {[dict get $stage cap] - [dict get $other cap] + $wire_after}]
                dict set row net $net
                dict set row wire_after $wire_after
                dict set row wire_before $wire_before
                if {[dict exists $touched $net]} {
                    dict set row class touched
                }
                if {[dict exists $rc_before $net]} {
                    dict set row rcx_before [expr {[lindex [dict get $rc_before $net] 0] * 1000}]
                }
                if {[dict exists $rc_after $net]} {
                    dict set row rcx_after [expr {[lindex [dict get $rc_after $net] 0] * 1000}]
                }
                # Timed on the extraction when the capacitance matches it
                set rcx [dict get $row rcx_before]
                dict set row source [expr {$rcx > 0 && abs($wire_before - $rcx) <= 0.03 * $rcx + 0.02 ? "rcx" : "steiner"}]
            }
            lappend rows $row
        }
        lappend stage_rows $rows
    }

    # Stages by their load net, touched by the repair or not
    set classes {}
    foreach rows $stage_rows {
        foreach row $rows {
            set stage [dict get $row before]
            set other [dict get $row after]
            set class [dict get $row class]/[dict get $row source]
            if {[dict get $stage fanout] >= 16} {
                set class $class,wide
            }
            set classes [add_to $classes $class:stages 1]
            set classes [add_to $classes $class:cell [expr {[dict get $other delay] - [dict get $stage delay]}]]
            set classes [add_to $classes $class:wire [expr {[dict get $other wire_in] - [dict get $stage wire_in]}]]
            set classes [add_to $classes $class:slew [expr {[dict get $other slew] - [dict get $stage slew]}]]
            set classes [add_to $classes $class:cap [expr {[dict get $row wire_after] - [dict get $row wire_before]}]]
        }
    }
    emit "Stages of the paths by the net each cell drives (ps lost, summed over the paths; wire is the wire into the cell)"
    emit [format "%-28s %7s %9s %9s %12s %14s" class stages cells wires "slew sum" "wire cap sum"]
    foreach class [lsort -unique [lmap key [dict keys $classes] {lindex [split $key :] 0}]] {
        emit [format "%-28s %7d %9.1f %9.1f %12.1f %14.2f" $class [dict get $classes $class:stages] \
                  [dict get $classes $class:cell] [dict get $classes $class:wire] [dict get $classes $class:slew] \
                  [dict get $classes $class:cap]]
    }
    emit ""

    # Each path stage by stage
    for {set index 0} {$index < [llength $estimate_paths]} {incr index} {
        set path [lindex $estimate_paths $index]
        emit "Path [expr {$index + 1}]: [dict get $path start] to [dict get $path end]"
        emit [format "  %-40s %-20s %11s %11s %11s %11s %13s %4s %-11s %-22s %-22s %s" driver cell "wire in" cell slew \
                  "load fF" "wire fF" fo net "estimate um" "global route um" "routed um"]
        foreach row [lindex $stage_rows $index] {
            set stage [dict get $row before]
            set other [dict get $row after]
            set net [dict get $row net]
            if {[dict get $row source] eq "steiner"} {
                set estimate_text [format "Steiner %.0f" [expr {[dict get $row wire_before] / $estimate_c}]]
            } elseif {[dict exists $route_lengths $net]} {
                set estimate_text [layer_text [lindex [dict get $route_lengths $net] 0]]
            } else {
                set estimate_text -
            }
            set guide_text -
            if {[dict exists $grt_lengths $net]} {
                set guide_text [layer_text [lindex [dict get $grt_lengths $net] 1]]
            }
            set routed_text -
            if {[dict exists $extracted_facts [dict get $row pin]]} {
                set routed_text [layer_text [dict get $extracted_facts [dict get $row pin] wire]]
            }
            emit [format "  %-40s %-20s %5.1f %5.1f %5.1f %5.1f %5.1f %5.1f %5.2f %5.2f %6.2f %6.2f %4s %-11s %-22s %-22s %s" \
                      [short [dict get $row pin]] [dict get $stage cell] [dict get $stage wire_in] [dict get $other wire_in] \
                      [dict get $stage delay] [dict get $other delay] [dict get $stage slew] [dict get $other slew] \
                      [dict get $stage cap] [dict get $other cap] [dict get $row wire_before] [dict get $row wire_after] \
                      [dict get $stage fanout] "[dict get $row class] [dict get $row source]" \
                      $estimate_text $guide_text $routed_text]
        }
        emit ""
    }

    # Path nets: wire capacitance as timed and the extracted totals
    emit "Nets of the paths: wire capacitance (fF) as timed, and extracted totals"
    emit [format "%-44s %-18s %9s %9s %9s %9s" net kind estimate "RCX in" extracted "RCX out"]
    set seen {}
    foreach rows $stage_rows {
        foreach row $rows {
            set net [dict get $row net]
            if {$net eq "" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            emit [format "%-44s %-18s %9.2f %9.2f %9.2f %9.2f" [short $net] "[dict get $row class] [dict get $row source]" \
                      [dict get $row wire_before] [dict get $row rcx_before] [dict get $row wire_after] [dict get $row rcx_after]]
        }
    }
    emit ""

    # The extraction's own worst paths, stage by stage, with both extractions
    # of each net (the estimate did not trace these paths)
    set drivers [spef_drivers $::env(ECO_ROUTED_SPEF)]
    set before_all [spef_totals $::env(ECO_SPEF)]
    set after_all [spef_totals $::env(ECO_ROUTED_SPEF)]
    set worst [read_study paths_extracted_worst.tcl]
    emit "The extraction's worst paths"
    emit [format "%-3s %8s %-44s %-44s %7s %7s %7s" # slack start end launch cells wires]
    set index 0
    foreach path $worst {
        set parts [path_parts $path]
        emit [format "%-3d %8.1f %-44s %-44s %7.1f %7.1f %7.1f" [incr index] [dict get $path slack] [short [dict get $path start]] \
                  [short [dict get $path end]] [dict get $parts launch] [dict get $parts cell] [dict get $parts wire]]
    }
    emit ""
    foreach index {0 1} {
        set path [lindex $worst $index]
        emit "Extraction's path [expr {$index + 1}]: [dict get $path start] to [dict get $path end], slack [dict get $path slack] ps"
        emit [format "  %-40s %-20s %7s %7s %7s %7s %4s %-9s %9s %9s %9s %9s %s" driver cell "wire in" cell slew "load" fo net \
                  "C in fF" "C out fF" "R in" "R out" "routed um"]
        foreach stage [dict get [path_parts $path] stages] {
            set pin [plain [dict get $stage pin]]
            set net [expr {[dict exists $drivers $pin] ? [dict get $drivers $pin] : ""}]
            set c_in -1
            set r_in -1
            set c_out -1
            set r_out -1
            if {[dict exists $before_all $net]} {
                lassign [dict get $before_all $net] c_in r_in
                set c_in [expr {$c_in * 1000}]
            }
            if {[dict exists $after_all $net]} {
                lassign [dict get $after_all $net] c_out r_out
                set c_out [expr {$c_out * 1000}]
            }
            set routed -
            if {[dict exists $routed_lengths $net]} {
                set routed [layer_text [lindex [dict get $routed_lengths $net] 0]]
            }
            emit [format "  %-40s %-20s %7.1f %7.1f %7.1f %7.2f %4s %-9s %9.2f %9.2f %9.0f %9.0f %s" [short $pin] \
                      [dict get $stage cell] [dict get $stage wire_in] [dict get $stage delay] [dict get $stage slew] \
                      [dict get $stage cap] [dict get $stage fanout] [expr {[dict exists $touched $net] ? "touched" : "untouched"}] \
                      $c_in $c_out $r_in $r_out $routed]
        }
        emit ""
    }

    # Layer RC
    emit "Layer RC: the kit's setRC.tcl and least-squares fits of the block's extractions"
    emit [format "%-5s %10s %10s %10s %10s %10s %10s %10s" layer "kit C" "C in" "C out" "kit R" "R in" "R out" "length out"]
    set kit {M2 {46.2311 0.184542} M3 {36.3251 0.153955} M4 {20.3083 0.189434} M5 {19.3005 0.171593}
        M6 {11.8619 0.176146} M7 {12.5311 0.147030} via {17.2 0}}
    foreach layer {M2 M3 M4 M5 M6 M7 via} {
        emit [format "%-5s %10.4f %10.4f %10.4f %10.2f %10.2f %10.2f %10.0f" $layer \
                  [lindex [dict get $kit $layer] 1] [dict get $rc before c $layer] [dict get $rc after c $layer] \
                  [lindex [dict get $kit $layer] 0] [dict get $rc before r $layer] [dict get $rc after r $layer] \
                  [dict get $rc after layers $layer]]
    }
    emit "untouched nets: [dict get $rc untouched]"
    emit ""

    # Guides
    foreach {label lengths} [list "after the global route" $grt_lengths "in the routed database" $routed_lengths] {
        set none 0
        set touched_none 0
        dict for {net pair} $lengths {
            if {[lindex $pair 1] eq "none"} {
                incr none
                if {[dict exists $touched $net]} {
                    incr touched_none
                }
            }
        }
        emit "nets without guides $label: $none ($touched_none touched) of [dict size $lengths]"
    }

    # Touched signal nets: guide and routed length, and the extracted R and C
    # per um against the estimate's M4 values
    set sums {}
    dict for {net pair} $routed_lengths {
        if {![dict exists $touched $net] || ![dict exists $after_all $net] || [string match clknet* $net]} {
            continue
        }
        set routed [lindex $pair 0]
        lassign [dict get $after_all $net] cap resistance
        set sums [add_to $sums nets 1]
        set sums [add_to $sums guide [total_length [lindex [dict get $grt_lengths $net] 1]]]
        set sums [add_to $sums routed [total_length $routed]]
        set sums [add_to $sums vias [expr {[dict exists $routed via] ? [dict get $routed via] : 0}]]
        set sums [add_to $sums cap [expr {$cap * 1000}]]
        set sums [add_to $sums resistance $resistance]
    }
    emit [format "touched signal nets %d: guides %.0f um, routed %.0f um, %d vias; extracted %.1f ohm/um and %.3f fF/um of routed length (estimate %.1f and %.3f)" \
              [dict get $sums nets] [dict get $sums guide] [dict get $sums routed] [dict get $sums vias] \
              [expr {[dict get $sums resistance] / [dict get $sums routed]}] [expr {[dict get $sums cap] / [dict get $sums routed]}] \
              [expr {$estimate_r * 1000}] $estimate_c]

    # Nets of the buffers on the extraction's two worst paths
    emit [format "%-18s %-10s %8s %8s %5s %9s %9s %9s %9s" driver net "guide um" "routed" vias "C fF" "R ohm" "M4 C fF" "M4 R ohm"]
    foreach index {0 1} {
        foreach stage [dict get [path_parts [lindex $worst $index]] stages] {
            set pin [plain [dict get $stage pin]]
            if {[dict get $stage fanout] < 16 || ![dict exists $drivers $pin]} {
                continue
            }
            set net [dict get $drivers $pin]
            set guide [total_length [lindex [dict get $grt_lengths $net] 1]]
            set routed [lindex [dict get $routed_lengths $net] 0]
            lassign [dict get $after_all $net] cap resistance
            emit [format "%-18s %-10s %8.1f %8.1f %5d %9.2f %9.0f %9.2f %9.0f" $pin $net $guide [total_length $routed] \
                      [dict get $routed via] [expr {$cap * 1000}] $resistance [expr {$guide * $estimate_c}] \
                      [expr {$guide * $estimate_r * 1000}]]
        }
    }
    close $tables
}
