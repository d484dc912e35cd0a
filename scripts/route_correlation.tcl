# ---------------------------------------------------------------------------
# route_correlation.tcl   Global route estimate against the routed extraction
# ---------------------------------------------------------------------------

# Steps go one a session in the order routed, estimate (openroad) and tables
# (tclsh). BUILD names the build folder, ROUTE_SPEF the extraction of its
# route.odb (flow/eco_extract.tcl). The path and net procedures are those of
# the ECO study. The estimate step also writes the estimate's parasitics
# (estimate.spef), which scripts/fit_layer_rc.py compares net by net.
#
# ROUTE_STUDY_KIND=eco compares the ECO's estimate with its routed result
# instead: both steps read ECO_ODB (the routed ECO database), the routed
# step with ROUTE_SPEF its extraction (trim.spef), the estimate step with
# the nets of OLD_SPEF, the extraction that the round read, whose pins it
# left as they were, and flow/wire_rc.tcl's placement estimate of the nets
# that it changed or created, joined by scripts/filter_spef.py into
# ESTIMATE_SPEF (a file a corner, _CORNER before its extension).
# DROPPED_NETS, that script's list of the changed nets, marks them in the
# tables.
set route_step $::env(ROUTE_STUDY_STEP)
set route_kind [expr {[info exists ::env(ROUTE_STUDY_KIND)] ? $::env(ROUTE_STUDY_KIND) : "grt"}]
if {$route_kind ni {grt eco}} {
    error "route_correlation: ROUTE_STUDY_KIND is grt or eco, not $route_kind"
}
set ::env(ECO_STUDY_STEP) none
source scripts/eco_correlation.tcl
set study $build/[expr {$route_kind eq "eco" ? "eco_route_correlation" : "route_correlation"}]
file mkdir $study

proc load_view {odb} {
    global micron
    uplevel #0 {source flow/common.tcl}
    set ::clock_tree_built 1
    load_stage $odb {ss ff}
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
}

# ---------------------------------------------------------------------------
# Step routed
# ---------------------------------------------------------------------------

# The extraction's worst paths, with the routed length of each of their nets
if {$route_step eq "routed"} {
    file delete -force $study/summary.txt
    load_view [expr {$route_kind eq "eco" ? $::env(ECO_ODB) : "$build/route.odb"}]
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(ROUTE_SPEF)
    }
    read_constraints
    summary extracted
    set extracted [worst_paths $path_count]
    write_study paths_extracted.tcl $extracted
    write_study nets_extracted.tcl [driver_nets $extracted]
}

# ---------------------------------------------------------------------------
# Step estimate
# ---------------------------------------------------------------------------

# The same paths on the global route estimate, as the grt stage ends, or on
# the ECO's estimate, as its repair ends
if {$route_step eq "estimate" && $route_kind eq "grt"} {
    load_view $build/grt.odb
    estimate_parasitics -global_routing -spef_file $study/estimate.spef
    summary estimate
    trace_paths estimate [read_study paths_extracted.tcl]
    attempt {write_study paths_estimate_worst.tcl [worst_paths $path_count]}
}
if {$route_step eq "estimate" && $route_kind eq "eco"} {
    load_view $::env(ECO_ODB)
    source flow/wire_rc.tcl
    estimate_parasitics -placement -spef_file $study/placement.spef
    # The estimate is written a corner a file, as placement_CORNER.spef
    foreach corner {ss ff} {
        set joined [file rootname $::env(ESTIMATE_SPEF)]_$corner.spef
        puts [exec python3 scripts/filter_spef.py $::env(OLD_SPEF) $::env(ROUTE_SPEF) \
                  $joined $::env(DROPPED_NETS) $study/placement_$corner.spef]
        read_spef -corner $corner $joined
    }
    read_constraints
    summary estimate
    trace_paths estimate [read_study paths_extracted.tcl]
    attempt {write_study paths_estimate_worst.tcl [worst_paths $path_count]}
}

# ---------------------------------------------------------------------------
# Step tables
# ---------------------------------------------------------------------------

proc via_count {lengths} {
    expr {[dict exists $lengths via] ? [dict get $lengths via] : 0}
}

if {$route_step eq "tables"} {
    set tables [open $study/tables.txt w]
    set extracted_paths [read_study paths_extracted.tcl]
    set estimate_paths [read_study paths_estimate.tcl]
    set extracted_nets [read_study nets_extracted.tcl]
    set estimate_nets [read_study nets_estimate.tcl]
    set spef [spef_totals $::env(ROUTE_SPEF)]
    # ECO study: the nets that the round changed or created
    set changed {}
    if {$route_kind eq "eco"} {
        set file [open $::env(DROPPED_NETS)]
        foreach net [split [string trim [read $file]] \n] {
            dict set changed [plain $net] 1
        }
        close $file
    }
    proc net_source {pin} {
        upvar 1 extracted_nets extracted_nets changed changed route_kind route_kind
        if {$route_kind ne "eco" || ![dict exists $extracted_nets $pin]} {
            return ""
        }
        expr {[dict exists $changed [plain [dict get $extracted_nets $pin net]]] ? "changed " : "kept "}
    }

    emit "Whole block, as each view reads it"
    foreach line [split [read_study summary.txt] \n] {
        emit $line
    }
    emit ""

    emit "Paths: slack (ps) and what the extraction loses against the estimate (ps)"
    emit [format "%-3s %-44s %8s %8s %7s %7s %7s %7s %7s %7s" \
              # endpoint estimate extract lost launch capture check cells wires]
    set sums {}
    set classes {}
    for {set index 0} {$index < [llength $extracted_paths]} {incr index} {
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
        emit [format "%-3d %-44s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" [expr {$index + 1}] \
                  [short [dict get [lindex $extracted_paths $index] end]] $slack_before $slack_after \
                  {*}[dict values $row]]

        # Nets by their fanout: the wire to the next stage's input and the
        # delay of the cell that the net feeds
        set previous ""
        foreach stage [dict get $before stages] other [dict get $after stages] {
            if {$previous ne ""} {
                set fanout [dict get $previous fanout]
                set class [dict get $previous source][expr {$fanout >= 16 ? "16 loads and more" : ($fanout >= 4 ? "4 to 15 loads" : "1 to 3 loads")}]
                set classes [add_to $classes $class:stages 1]
                set classes [add_to $classes $class:cell [expr {[dict get $other delay] - [dict get $stage delay]}]]
                set classes [add_to $classes $class:wire [expr {[dict get $other wire_in] - [dict get $stage wire_in]}]]
                set classes [add_to $classes $class:cap [expr {[dict get $previous cap_after] - [dict get $previous cap_before]}]]
            }
            set previous [dict create fanout [dict get $other fanout] cap_before [dict get $stage cap] cap_after [dict get $other cap] \
                              source [net_source [dict get $other pin]]]
        }
    }
    emit [format "%-48s %8s %8s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" "sum of the paths" "" "" {*}[dict values $sums]]
    emit ""

    emit "Path nets by fanout: the wire to the load on the path and the delay of that load cell (ps and fF, extraction less estimate)"
    emit [format "%-28s %7s %9s %9s %12s" class nets cells wires "load sum"]
    foreach class [lsort -unique [lmap key [dict keys $classes] {lindex [split $key :] 0}]] {
        emit [format "%-28s %7d %9.1f %9.1f %12.2f" $class [dict get $classes $class:stages] \
                  [dict get $classes $class:cell] [dict get $classes $class:wire] [dict get $classes $class:cap]]
    }
    emit ""

    # Each path stage by stage, with its net on the guides and as routed
    set layer_sums {}
    for {set index 0} {$index < [llength $extracted_paths]} {incr index} {
        set path [lindex $extracted_paths $index]
        emit "Path [expr {$index + 1}]: [dict get $path start] to [dict get $path end]"
        emit [format "  %-40s %-20s %4s %11s %11s %11s %11s %-24s %-24s %5s %8s" driver cell fo \
                  "cell ps" "wire in ps" "load fF" "RCX R ohm" [expr {$route_kind eq "eco" ? "ECO net" : "guides um"}] "routed um" vias "RCX fF"]
        foreach stage [dict get [path_parts [lindex $estimate_paths $index]] stages] \
            other [dict get [path_parts $path] stages] {
            set pin [dict get $other pin]
            set guides -
            set routed -
            set vias -
            set rcx_r -
            set rcx_c -
            if {[dict exists $extracted_nets $pin]} {
                set fact [dict get $extracted_nets $pin]
                set net [plain [dict get $fact net]]
                set routed [layer_text [dict get $fact wire]]
                set vias [via_count [dict get $fact wire]]
                if {[dict exists $spef $net]} {
                    lassign [dict get $spef $net] cap resistance
                    set rcx_r [format %.0f $resistance]
                    set rcx_c [format %.2f [expr {$cap * 1000.0}]]
                }
                dict for {layer value} [dict get $fact wire] {
                    set layer_sums [add_to $layer_sums routed:$layer $value]
                }
            }
            if {$route_kind eq "eco"} {
                set guides [string trim [net_source $pin]]
            } elseif {[dict exists $estimate_nets $pin]} {
                set fact [dict get $estimate_nets $pin]
                set guides [layer_text [dict get $fact guides]]
                if {[dict get $fact guides] ne "none"} {
                    dict for {layer value} [dict get $fact guides] {
                        set layer_sums [add_to $layer_sums guides:$layer $value]
                    }
                }
            }
            emit [format "  %-40s %-20s %4s %5.1f %5.1f %5.1f %5.1f %5.2f %5.2f %11s %-24s %-24s %5s %8s" \
                      [short $pin] [dict get $other cell] [dict get $other fanout] \
                      [dict get $stage delay] [dict get $other delay] \
                      [dict get $stage wire_in] [dict get $other wire_in] \
                      [dict get $stage cap] [dict get $other cap] $rcx_r $guides $routed $vias $rcx_c]
        }
        emit ""
    }

    emit "Length of the path nets per layer (um), summed over the stages"
    foreach layer $layers {
        set guide [expr {[dict exists $layer_sums guides:$layer] ? [dict get $layer_sums guides:$layer] : 0}]
        set wire [expr {[dict exists $layer_sums routed:$layer] ? [dict get $layer_sums routed:$layer] : 0}]
        if {$guide > 0 || $wire > 0} {
            emit [format "  %-4s guides %9.1f  routed %9.1f" $layer $guide $wire]
        }
    }
    emit [format "  vias routed %d" [expr {[dict exists $layer_sums routed:via] ? [dict get $layer_sums routed:via] : 0}]]
    close $tables
}
