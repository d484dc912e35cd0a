# ---------------------------------------------------------------------------
# eco.tcl   Timing repair on the routed and extracted database
# ---------------------------------------------------------------------------
#
# The routed database is extracted and timed. Where setup at SS or hold at SS
# or FF misses, or slew or capacitance exceeds its limit, repair_design and
# repair_timing work on the extracted parasitics with the port
# nets held, and the new and changed cells are legalized with every other
# cell locked. The repaired database goes to eco_repaired.odb, and the
# Makefile then runs eco_reroute.tcl, which routes every signal net again
# and writes eco.odb. A clean database goes to eco.odb unchanged.
#
# The detailed router was not run incrementally on the repaired database
# because it failed twice: R05 stopped on 'checkConnectivity break' at an
# input port net and crashed, and in R06 the router's first iteration over
# the whole block stood at 997,622 violations and 35 GB at 30% (5.5 minutes
# in; 25,577 at the end of the first iteration of a fresh route) and was
# stopped by hand. A full route of this block takes about 85 minutes.

source flow/common.tcl

set ::clock_tree_built 1
load_stage $build/route.odb
dont_use_cells
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef -corner ss $build/$name.spef
    read_spef -corner ff $build/$name.spef
    # The port budgets count from the mean arrival, so the SDC is read again
    # on the extracted parasitics: read at load time it took its reference
    # register from estimates, and R06's routed hold at input ports read
    # +0.9 ps at FF here against -6.1 ps in sign-off
    read_constraints
}

proc slack_ps {scene kind} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}

# Pins of every net and the master and place of every cell, to find what a
# repair changed
proc design_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set state net:[$net getName] [lsort $pins]
    }
    foreach inst [$block getInsts] {
        dict set state inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

extract eco_before
report_stage_timing route

set setup_ss [slack_ps ss max]
set hold_ss [slack_ps ss min]
set hold_ff [slack_ps ff min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: routed slack setup ss $setup_ss, hold ss $hold_ss, hold ff $hold_ff ps; $slew_misses slew and $cap_misses capacitance misses"

if {$setup_ss < 0 || $hold_ss < 0 || $hold_ff < 0 || $slew_misses > 0 || $cap_misses > 0} {
    set before [design_state $block]

    # Port nets and port buffers stay as built: the net that stopped R05's
    # incremental detailed route was an input port net, and the port paths
    # keep the timing that the budgets were closed on
    set port_cells 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
            incr port_cells
        }
    }
    puts "eco: port nets and $port_cells port cells held"

    global_route -start_incremental
    # Slew on the extracted wires: R06 had 151 pins over the kit's 320 ps at
    # SS, loads of nets with over 100 pins that the estimates kept under it
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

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
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                [$iterm getInst] setDoNotTouch 0
            }
        }
    }

    # Nets whose pins changed, and nets of cells that moved or changed
    set touched [dict create]
    foreach net [$block getNets] {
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
    set destroyed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

    global_route -end_incremental
    write_db $build/eco_repaired.odb
    puts "eco: repaired database written, eco_reroute.tcl routes it"
} else {
    puts "eco: nothing to repair"
    report_stage_timing eco
    # The routed database itself, since extraction dropped the router's
    # patches from the one in memory
    file copy -force $build/route.odb $build/eco.odb
}
