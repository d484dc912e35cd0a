# ---------------------------------------------------------------------------
# trim.tcl   Flavour trim of the routed database
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/clock_sinks.tcl

foreach name {TRIM_SPEF TRIM_PORT_SKEW_PS TRIM_SETUP_MARGIN_PS TRIM_HOLD_ROOM_PS
              TRIM_HOLD_MARGIN_PS TRIM_SETUP_ROOM_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "trim: $name is not set"
    }
}
set corners {ss tt ff}
set port_limit $::env(TRIM_PORT_SKEW_PS)

set ::clock_tree_built 1
load_stage $build/eco.odb $corners
dont_use_cells
foreach corner $corners {
    read_spef -corner $corner $::env(TRIM_SPEF)
}
# The port budgets count from the mean arrival on these parasitics
read_constraints
report_stage_timing trim_in
set block [ord::get_db_block]

set log [open $reports/trim_changes.txt w]
proc note {text} {
    global log
    puts $text
    puts $log $text
    flush $log
}

# ---------------------------------------------------------------------------
# Measures
# ---------------------------------------------------------------------------

proc slack_ps {scene kind} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}

proc timing_state {} {
    global corners
    set state [dict create setup [slack_ps ss max]]
    foreach corner $corners {
        dict set state hold_$corner [slack_ps $corner min]
    }
    return $state
}

proc state_text {state} {
    format "setup ss %.1f ps, hold ss %.1f tt %.1f ff %.1f ps" [dict get $state setup] \
        [dict get $state hold_ss] [dict get $state hold_tt] [dict get $state hold_ff]
}

# A pass may not make a miss, or make a miss worse
proc state_holds {before after} {
    dict for {key value} $after {
        if {$value < min(0.0, [dict get $before $key])} {
            return 0
        }
    }
    return 1
}

set flop_pins {}
foreach inst [$block getInsts] {
    if {[sequential_pin $inst] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend flop_pins [get_pins [$inst getName]/CLK]
    }
}
set port_pins {}
foreach name [port_registers $block] {
    if {[string match */CLK $name]} {
        lappend port_pins [get_pins $name]
    }
}
if {![llength $flop_pins] || ![llength $port_pins]} {
    error "trim: no flops or no port registers found"
}

# Late rising arrival of a clock pin at one corner, in ps
proc scene_arrival {pin scene} {
    utl::redirectStringBegin
    report_arrival -scene $scene $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "trim: no arrival read at [get_full_name $pin] at $scene: $text"
    }
    return $late
}

# Offsets of the port registers from the mean flop arrival: a dict of pin
# name to {latest earliest} over the corners
proc port_offsets {} {
    global corners flop_pins port_pins
    set offsets [dict create]
    foreach corner $corners {
        set sum 0.0
        foreach pin $flop_pins {
            set sum [expr {$sum + [scene_arrival $pin $corner]}]
        }
        set mean [expr {$sum / [llength $flop_pins]}]
        foreach pin $port_pins {
            set name [get_full_name $pin]
            set offset [expr {[scene_arrival $pin $corner] - $mean}]
            if {[dict exists $offsets $name]} {
                lassign [dict get $offsets $name] late early
                dict set offsets $name [list [expr {max($late, $offset)}] [expr {min($early, $offset)}]]
            } else {
                dict set offsets $name [list $offset $offset]
            }
        }
    }
    return $offsets
}

proc offset_range {offsets} {
    set late -1e9
    set early 1e9
    dict for {name range} $offsets {
        set late [expr {max($late, [lindex $range 0])}]
        set early [expr {min($early, [lindex $range 1])}]
    }
    list $late $early
}

# ---------------------------------------------------------------------------
# Flavour changes
# ---------------------------------------------------------------------------

# Another flavour of the same size, or empty. Scan flops (SDFH*) may change
# flavour although DONT_USE_CELLS keeps them from synthesis and repair.
proc other_flavour {inst pattern flavour} {
    set master [$inst getMaster]
    if {![regsub "_75t_($pattern)\$" [$master getName] "_75t_$flavour" other]} {
        return ""
    }
    set new [[ord::get_db] findMaster $other]
    if {$new eq "NULL" || ![llength [get_lib_cells -quiet */$other]]} {
        return ""
    }
    foreach excluded $::env(DONT_USE_CELLS) {
        if {[string match $excluded $other] && ![string match $excluded [$master getName]]} {
            return ""
        }
    }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
        return ""
    }
    return $other
}

# The SLVT flavour of an LVT or RVT cell
proc faster_flavour {inst} {
    other_flavour $inst {L|R} SL
}

# The next slower flavour: SLVT to LVT, LVT to RVT
proc slower_flavour {inst} {
    set other [other_flavour $inst SL L]
    if {$other eq ""} {
        set other [other_flavour $inst L R]
    }
    return $other
}

# Changes each cell to its new master and checks that it stayed in place;
# returns the list of {name old_master} to undo it
proc change_cells {changes} {
    set undo {}
    dict for {name master} $changes {
        set inst [[ord::get_db_block] findInst $name]
        set old [[$inst getMaster] getName]
        set place [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        replace_cell $name $master
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] ne $master
            || [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
            error "trim: $name did not change to $master in place"
        }
        lappend undo $name $old
        puts $::log "  $name $old -> $master"
    }
    return $undo
}

proc undo_cells {undo} {
    foreach {name master} $undo {
        replace_cell $name $master
        puts $::log "  $name back to $master"
    }
}

# The first buffer above a clock pin that is not SLVT yet, or empty
proc tree_buffer_to_speed {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        if {![string match *_75t_SL [[$driver getMaster] getName]]} {
            set faster [faster_flavour $driver]
            return [expr {$faster eq "" ? "" : [list [$driver getName] $faster]}]
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# 1. Late port registers
# ---------------------------------------------------------------------------

set state [timing_state]
set offsets [port_offsets]
lassign [offset_range $offsets] late early
note [format "trim: start: %s; port registers %+.1f to %+.1f ps from the mean" [state_text $state] $early $late]
set clock_changes 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set changes [dict create]
    set behind 0
    dict for {name range} $offsets {
        if {[lindex $range 0] > $port_limit} {
            incr behind
            set found [tree_buffer_to_speed [get_pins $name]]
            if {$found ne ""} {
                dict set changes {*}$found
            }
        }
    }
    if {!$behind} {
        break
    }
    if {![dict size $changes]} {
        note "trim: clock pass $pass: $behind port registers over $port_limit ps late, no tree buffer above them left to change"
        break
    }
    set undo [change_cells $changes]
    # The budgets count from the new mean arrival
    read_constraints
    set new_state [timing_state]
    set new_offsets [port_offsets]
    lassign [offset_range $new_offsets] new_late new_early
    set text [format "trim: clock pass %d: %d port registers over %s ps late, %d tree buffers to SLVT (%s): %s; port registers %+.1f to %+.1f ps" \
        $pass $behind $port_limit [dict size $changes] [join [dict keys $changes] " "] \
        [state_text $new_state] $new_early $new_late]
    # A pass that gains under 0.5 ps has reached buffers that clock most of
    # the flops, which moves the mean with them
    if {![state_holds $state $new_state] || $new_early < -$port_limit || $new_late > $late - 0.5} {
        undo_cells $undo
        read_constraints
        note "$text; undone"
        break
    }
    set late $new_late
    note $text
    incr clock_changes [dict size $changes]
    set state $new_state
    set offsets $new_offsets
}
set state [timing_state]
lassign [offset_range $offsets] late early
set still 0
dict for {name range} $offsets {
    if {[lindex $range 0] > $port_limit} {
        incr still
        note [format "trim: port register %s still %+.1f ps from the mean" $name [lindex $range 0]]
    }
}
note [format "trim: clock: %d tree buffers changed; port registers %+.1f to %+.1f ps from the mean, %d over %s ps late; %s" \
    $clock_changes $early $late $still $port_limit [state_text $state]]

# ---------------------------------------------------------------------------
# 2. Setup margin
# ---------------------------------------------------------------------------

# A cell that drives a clock net: a tree buffer or a clock gate
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Worst hold slack through a cell's outputs, over the corners
proc hold_room {inst} {
    set room 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set room [expr {min($room, [sta::time_sta_ui [get_property $pin slack_min]])}]
        }
    }
    return $room
}

# Names of the cells that drive a pin on a path under the slack limit, and
# the number of endpoints found: delay max (setup) or min (hold), at the
# given corners. The cells are gathered before any other query: a query in
# between updates the timing and frees the paths found (a crash).
proc cells_on_paths {delay scenes limit} {
    set names [dict create]
    set endpoints 0
    foreach scene $scenes {
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max $limit] {
            incr endpoints
            foreach pin [[$path_end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
                    dict set names [[$iterm getInst] getName] 1
                }
            }
        }
    }
    list $endpoints [dict keys $names]
}

# Up to four passes of one kind, each undone if it breaks the state; returns
# the number of cells changed. The settings, a dict:
#   name     setup or hold, for the lines written
#   delay    max or min;  scenes  corners read;  limit  slack limit in ps
#   where    text after the limit
#   flavour  proc giving the new master;  to  text for the new flavour
#   room     proc giving the other check's slack through a cell
#   needed   least room in ps;  other  name of the other check
#   flops    1 if flops may change
proc path_passes {settings} {
    global state block
    dict with settings {}
    set changed 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        lassign [cells_on_paths $delay $scenes $limit] endpoints names
        set changes [dict create]
        set tight 0
        foreach cell $names {
            set inst [$block findInst $cell]
            if {[is_clock_cell $inst] || (!$flops && [sequential_pin $inst] ne "")} {
                continue
            }
            set master [$flavour $inst]
            if {$master eq ""} {
                continue
            }
            if {[$room $inst] < $needed} {
                incr tight
                continue
            }
            dict set changes $cell $master
        }
        if {!$endpoints || ![dict size $changes]} {
            note "trim: $name pass $pass: $endpoints endpoints under $limit ps$where, no cell left to change ($tight without $other room)"
            break
        }
        set undo [change_cells $changes]
        set new_state [timing_state]
        set text [format "trim: %s pass %d: %d endpoints under %s ps%s, %d cells to %s (%d without %s room): %s" \
            $name $pass $endpoints $limit $where [dict size $changes] $to $tight $other [state_text $new_state]]
        if {![state_holds $state $new_state]} {
            undo_cells $undo
            note "$text; undone"
            break
        }
        note $text
        incr changed [dict size $changes]
        set state $new_state
    }
    return $changed
}

set setup_changes [path_passes [dict create name setup delay max scenes ss \
    limit $::env(TRIM_SETUP_MARGIN_PS) where " at SS" flavour faster_flavour to SLVT \
    room hold_room needed $::env(TRIM_HOLD_ROOM_PS) other hold flops 0]]

# ---------------------------------------------------------------------------
# 3. Hold margin
# ---------------------------------------------------------------------------

# Worst setup slack through a cell's signal pins (SS binds): through its
# outputs for a gate, and for a flop also the paths that end at it, since a
# slower flop has a longer setup time
proc setup_room {inst} {
    set room 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ([$iterm isOutputSignal] || [$iterm isInputSignal])} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set room [expr {min($room, [sta::time_sta_ui [get_property $pin slack_max]])}]
        }
    }
    return $room
}

set hold_changes [path_passes [dict create name hold delay min scenes $corners \
    limit $::env(TRIM_HOLD_MARGIN_PS) where "" flavour slower_flavour to "a slower flavour" \
    room setup_room needed $::env(TRIM_SETUP_ROOM_PS) other setup flops 1]]

# The flavour changes can move the clock arrivals a little (pin
# capacitances), so the port registers are read once more
set offsets [port_offsets]
lassign [offset_range $offsets] late early
note [format "trim: end: %d tree buffers and %d logic cells changed to SLVT, %d logic cells to a slower flavour; %s; port registers %+.1f to %+.1f ps from the mean" \
    $clock_changes $setup_changes $hold_changes [state_text $state] $early $late]
close $log

report_stage_timing trim_out
write_db $build/trim.odb
