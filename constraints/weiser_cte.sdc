# ---------------------------------------------------------------------------
# weiser_cte.sdc   Timing constraints of weiser_cte, modes func and shift
# ---------------------------------------------------------------------------

# The sign-off session names the mode, the flow sets cte_mode itself
if {![info exists cte_mode]} {
    set cte_mode func
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set cte_mode $::env(SIGNOFF_MODE)
    }
}

# Times in ps and capacitances in fF, as the kit's Liberty states them
set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

set period [dict get {func 888 shift 10000} $cte_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

# Timing views are written without a driver, which would enter every arc
if {![info exists cte_ideal_drivers] || !$cte_ideal_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Mean clock arrival
# ---------------------------------------------------------------------------

# In shift, scan_en holds every clock gate open, but OpenSTA passes no edge
# through an ICG whose SE is held at 1, so the registers behind the gates
# would drop out of the mean. The shift mean is taken before the mode is set.
source /opt/signoff/sdc.tcl
set shift_mean {}
if {$cte_mode eq "shift"} {
    lassign [::clock_arrival::measure clk] - shift_registers shift_mean
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The flow leaves scan_en free so that shift paths get hold repair
if {![info exists cte_scan_free] || !$cte_scan_free} {
    # Scan shift is off in the functional mode and on in the shift mode
    set_case_analysis [dict get {func 0 shift 1} $cte_mode] [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Interfaces, budgets from the mean clock arrival
# ---------------------------------------------------------------------------

# In shift the reference is the register nearest the mean of every
# register, among those that the clock reaches with scan_en at 1
if {[dict size $shift_mean]} {
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set nearest {}
    foreach pin [sta::all_registers -clock_pins] {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[[[$pin instance] cell] name] in $macros || ![dict exists $rising clk]} {
            continue
        }
        set offset 0.0
        dict for {corner time} [dict get $rising clk] {
            set offset [expr {max($offset, abs($time - [dict get $shift_mean $corner]))}]
        }
        if {![llength $nearest] || $offset < [lindex $nearest 0]} {
            set nearest [list $offset $pin]
        }
    }
    set outside [list -clock clk -reference_pin [lindex $nearest 1]]
} else {
    set outside [at_mean_arrival clk]
}

proc set_port_budget {pattern budget} {
    global outside
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {![llength $inputs] && ![llength $outputs]} {
        error "no port matches $pattern"
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Snapshot stream, west
set_port_budget snap_* 400

# Record stream, west
set_port_budget rec_* 445

# Command stream, east
set_port_budget cmd_* 320

# Report stream, east (rpt_tready is an input)
set_port_budget rpt_* 355

# Correction port, east
set_port_budget corr_* 440

# Scan, south
set_port_budget {scan_in* scan_out*} [dict get {func 400 shift 4000} $cte_mode]
if {[info exists cte_scan_free] && $cte_scan_free} {
    set_port_budget scan_en 400

    # scan_en switches only while the clock runs at the 10 ns shift period,
    # so in the flow its paths get the eleven functional cycles of one shift
    # cycle.
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous to clk and enters only the first stage of u_reset.
# A zero input delay ties the port to clk so that the stage is no
# unconstrained endpoint, the bound holds its wire to one functional period,
# and hold is not checked.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
