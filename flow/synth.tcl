# ---------------------------------------------------------------------------
# synth.tcl   Yosys synthesis of weiser_cte to ASAP7 cells
# ---------------------------------------------------------------------------

yosys -import

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------

set cell_libs {}
foreach tag $::env(VT_TAGS) {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${tag}VT_SS_nldm_${date}.lib*]
    }
}
set flop_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(VT_TAGS) 0]VT_SS_nldm_220123.lib]
set macro_libs {}
foreach macro $::env(SRAM_MACROS) {
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros instantiated in the RTL stay black boxes
read_liberty -lib {*}$cell_libs {*}$macro_libs

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Register arrays and case tables become flops under their own names before
# the memory passes, so no word is widened or moved behind a table. Otherwise
# round_count is packed into two 96-bit words whose flops reuse the RTL's
# names for other leaves, and closing_count is retimed into closing_scale.
yosys proc -norom
yosys memory -norom -nordff -nowiden

# Units keep their boundaries for the area report, the wrappers dissolve
foreach module $::env(KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Adders use a Kogge-Stone carry network, because the leaf loop is a 48-bit add
synth -top $::env(DESIGN) -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers take the names of the signals they drive
splitnets
yosys rename -wire {t:$_*DFF*}

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

# Flops map to DFFHQN, whose scan twin SDFH the floorplan swaps in
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Yosys's own script spends minutes in fraig and scorr on the lane
# multipliers, so the mapping runs choice computation and delay mapping only.
set abc_script "+strash;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc -D $::env(ABC_DELAY_PS) -script $abc_script {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
set tie_tag [lindex $::env(VT_TAGS) 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L
opt_clean -purge

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_units.txt stat {*}$stat_args

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Ports joined inside the block each get their own driver
insbuf -buf BUFx2_ASAP7_75t_$tie_tag A Y

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
