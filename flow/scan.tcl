# ---------------------------------------------------------------------------
# scan.tcl   Scan flop replacement and placement-ordered chain stitching
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Reset synchronizer
# ---------------------------------------------------------------------------

proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]
}

# Loads of a net reached through inverters and buffers only
proc loads_through_repeaters {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The three stages behind rst_n stay plain flops and out of every chain,
# because a chain must not end on the first stage of a synchronizer.
proc synchronizer_flops {block} {
    set found {}
    set nets [list [[$block findBTerm rst_n] getNet]]
    foreach stage {1 2 3} {
        set next {}
        foreach net $nets {
            foreach iterm [loads_through_repeaters $net] {
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
                    lappend found $inst
                    lappend next [[$inst findITerm QN] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# ---------------------------------------------------------------------------
# Scan flop replacement
# ---------------------------------------------------------------------------

proc replace_scan_flops {block} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set keep [synchronizer_flops $block]
    puts "scan: [llength $keep] synchronizer flops kept: [lmap inst $keep {$inst getName}]"

    set replaced 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            continue
        }
        if {$inst in $keep} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr replaced
    }
    puts "scan: $replaced flops replaced by SDFH"
}

# ---------------------------------------------------------------------------
# Chain stitching
# ---------------------------------------------------------------------------

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# West half upward, east half downward, from entries sorted by x
proc serpentine {stripe} {
    set middle [expr {[llength $stripe] / 2}]
    set climb [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set descent [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]
    lmap entry [concat $climb $descent] {lindex $entry 2}
}

# Flops are split into vertical stripes of equal count, one a chain. Each
# chain climbs the west half of its stripe and returns down the east half,
# so both of its ends lie near the scan ports on the south edge.

proc stitch_scan_chains {block count} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [instance_centre $inst] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $count} {
        error "scan: only $total scan flops for $count chains"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [serpentine [lrange $flops $first $last]]

        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set port [$block findBTerm scan_out\[$chain\]]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        remove_unloaded_drivers $tie_net
        puts "scan: chain $chain has [llength $order] flops"
    }
}

# scan_out was tied low in the RTL, and the tie and its buffers go with it
proc remove_unloaded_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded_drivers $input
    }
}

# ---------------------------------------------------------------------------
# Chain order on the built tree
# ---------------------------------------------------------------------------

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc scan_input_loads {net} {
    set found {}
    foreach iterm [loads_through_repeaters $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

# Flops of one chain in shift order, from the scan_in port
proc chain_order {block chain} {
    set order {}
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {1} {
        set next [scan_input_loads $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan: chain $chain forks after [llength $order] flops"
        }
        set inst [[lindex $next 0] getInst]
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $order
}

# Within each chain, flops that share a leaf clock net are kept together,
# because the common clock path then cancels the on-chip variation on their
# shift paths. The groups are taken in falling order of clock arrival at FF,
# in bins of SCAN_BIN_PS with a serpentine inside each bin, so a scan input is
# rarely clocked later than the flop that feeds it.
proc order_chains_by_arrival {block count bin_ps} {
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops [chain_order $block $chain]
        set head [[[lindex $flops 0] findITerm SI] getNet]

        # Tail: the pin nearest the last flop on the path to scan_out whose
        # net feeds nothing else. A repeater shared with logic stays on the
        # old flop, because moving its input would move the logic too.
        set tail_pin [$block findBTerm scan_out\[$chain\]]
        set tail [$tail_pin getNet]
        while {1} {
            set driver [driver_inst $tail]
            if {$driver eq "NULL"} {
                error "scan: scan_out\[$chain\] has no driver"
            }
            if {$driver eq [lindex $flops end] || [load_count $tail] > 1} {
                break
            }
            if {![is_repeater $driver]} {
                error "scan: [$driver getName] between the last flop and scan_out\[$chain\]"
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set tail_pin $iterm
                }
            }
            set tail [$tail_pin getNet]
        }

        # Leaf groups, binned by arrival, latest first
        set groups [dict create]
        foreach inst $flops {
            set pin [get_pins [$inst getName]/CLK]
            lassign [instance_centre $inst] x y
            dict lappend groups [[$inst findITerm CLK] getNet] \
                [list $x $y $inst [get_property $pin arrival_min_rise]]
        }
        set latest 0
        set summary [dict create]
        dict for {net entries} $groups {
            set x 0
            set y 0
            set arrival 0
            foreach entry $entries {
                set x [expr {$x + [lindex $entry 0]}]
                set y [expr {$y + [lindex $entry 1]}]
                set arrival [expr {$arrival + [lindex $entry 3]}]
            }
            set members [llength $entries]
            dict set summary $net [list [expr {$x / $members}] [expr {$y / $members}] [expr {$arrival / $members}]]
            set latest [expr {max($latest, $arrival / $members)}]
        }
        set bins [dict create]
        dict for {net centre} $summary {
            lassign $centre x y arrival
            dict lappend bins [expr {int(($latest - $arrival) / $bin_ps)}] [list [expr {int($x)}] [expr {int($y)}] $net]
        }
        set order {}
        foreach index [lsort -integer [dict keys $bins]] {
            foreach net [serpentine [lsort -integer -index 0 [dict get $bins $index]]] {
                lappend order {*}[serpentine [lsort -integer -index 0 [dict get $groups $net]]]
            }
        }

        # Rewire
        set stale {}
        set previous $head
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            if {$old ne $previous} {
                $scan_input disconnect
                $scan_input connect $previous
                lappend stale [$old getName]
            }
            set previous [[$inst findITerm QN] getNet]
        }
        set old [$tail_pin getNet]
        if {$old ne $previous} {
            $tail_pin disconnect
            $tail_pin connect $previous
            lappend stale [$old getName]
        }

        # By name, because one removal can take a later net with it
        foreach name [lsort -unique $stale] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                remove_unloaded_drivers $net
            }
        }
        puts "scan: chain $chain ordered as [dict size $groups] leaf groups in [dict size $bins] bins of $bin_ps ps"
    }
}
