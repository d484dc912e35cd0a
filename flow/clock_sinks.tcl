# ---------------------------------------------------------------------------
# clock_sinks.tcl   Clock pins of sequential cells and the port registers
# ---------------------------------------------------------------------------
#
# Sourced by the ECO stage and by scripts/clock_report.tcl, so that both
# find the same port registers.

# Clock pin of a sequential cell, or empty for any other cell
proc sequential_pin {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return clk
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHLx|DLLx)} [$master getName]]} {
        return CLK
    }
    return ""
}

# Port registers: the first sequential cells behind each input and the last
# ones ahead of each output, found through the gates between. The clock and
# the scan enable, which reaches every flop, are left out; the reset input
# and the scan chain ends count, as they do in sign-off's port skew check.
proc port_registers {block} {
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|scan_en)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend nets forward [$bterm getNet]
        } else {
            lappend nets backward [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach {direction net} $nets {
            foreach iterm [$net getITerms] {
                set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$wanted} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [sequential_pin $inst]
                if {$pin ne ""} {
                    dict set found [$inst getName]/$pin 1
                    continue
                }
                if {[dict exists $seen $direction:[$inst getName]]} {
                    continue
                }
                dict set seen $direction:[$inst getName] 1
                foreach other [$inst getITerms] {
                    set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend next $direction [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

