# ---------------------------------------------------------------------------
# cts.tcl   Clock tree, port budgets on the tree and timing repair
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

load_stage $build/place.odb
dont_use_cells
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the SRAMs on a separate macro tree and clock
# them well before the flops. Their clock pins are taken off the net here and
# joined to the leaf of a nearby flop once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -repair_clock_nets

# True when the net is reached from the clk port through buffers and
# inverters only, with no clock gate on the way
proc ungated_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# The leaf net of the nearest ungated flop, taken from the wrapper's own
# output register next to the macro where there is one
proc sram_leaf_net {pin} {
    set macro [$pin getInst]
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    lassign [$macro getLocation] x y
    foreach scope [list $wrapper* *] {
        set best ""
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match {*DF*} [[$inst getMaster] getName]] || ![string match $scope [$inst getName]]} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$net ne "NULL" && ($best eq "" || $distance < $best_distance) && [ungated_clock $net]} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "no ungated flop for [$macro getName]"
}

foreach pin $sram_clocks {
    set leaf [sram_leaf_net $pin]
    $pin connect $leaf
    puts "cts: [[$pin getInst] getName] clocked from [$leaf getName]"
}

# Port budgets now count from the mean arrival on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

order_chains_by_arrival $block $::env(SCAN_CHAINS) $::env(SCAN_BIN_PS)
estimate_parasitics -placement
report_stage_timing cts_tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_stage_timing cts
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_latency -clock clk > $reports/cts_latency.txt

write_db $build/cts.odb
