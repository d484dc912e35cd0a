# ---------------------------------------------------------------------------
# config.mk   Flow settings of weiser_cte by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------

export DESIGN          = weiser_cte
export SDC_FILE        = constraints/weiser_cte.sdc
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export SRAM_MACROS     = fakeram_256x64 fakeram7_128x64

# Threshold flavours as the kit tags them. The first one gives the flops,
# ties and clock buffers.
export VT_TAGS         = L R SL

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export ABC_DELAY_PS    = 700
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
export KEEP_MODULES    = cte_ingest cte_snapshot_buffer cte_tap_moments \
                         cte_normalizer cte_leaf_integrator cte_filter \
                         cte_command

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Frozen at RTL freeze (commit a8a9d6a), where 54% of the core at 1.6:1 gave
# 211.248 x 132.030 um (27,891 um2 of die)
export DIE_WIDTH       = 211.248
export DIE_HEIGHT      = 132.030
export UTILIZATION     = 0.54
export ASPECT_RATIO    = 1.6
export CORE_MARGIN     = 1.08

export MACRO_HALO      = 2.0
export BANK_CHANNEL    = 12.0
export BANK_ROW_START  = 0.13
export QUEUE_EAST_GAP  = 0.12
export STATE_START     = 0.58
export SOUTH_PINS      = 0.40 0.54

export TAP_CELL        = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE    = 25

# Every third M7 track belongs to the top, counted from the west edge
export M7_RESERVE_STEP = 3

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export PDN_M5_PITCH      = 2.7
export PDN_M6_PITCH      = 5.4
export PDN_M7_GROUPS     = 14
export PDN_TOP_PITCH     = 10.8
export PDN_SRAM_M5_PITCH = 2.4
export PDN_SRAM_HALO     = 1.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------------------

export PLACE_DENSITY   = 0.62
export SCAN_CHAINS     = 8
export SCAN_EXCLUDE    = u_reset\.
export LEAF_LOOP_REGS  = u_leaf_integrator\.(forward_sum|operand_sum)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export CTS_BUFFERS     = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export SCAN_BIN_PS     = 10
export HOLD_MARGIN_PS  = 10
export SETUP_MARGIN_PS = 0

# Setup margin of the repair on global routes. R05 lost 15.8 ps of SS setup
# slack from the global-route estimate (-2.6 ps) to the extracted routing
# (-18.4 ps), so the repair there aims that far above zero.
export GRT_SETUP_MARGIN_PS = 15

# ---------------------------------------------------------------------------
# Routing and finish
# ---------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves free
export ROUTE_ADJUSTMENTS = M2 0.6 M3 0.5 M4 0.35 M5 0.2 M6 0.2 M7 0.2
export ROUTE_ITERATIONS = 64

# ECO rounds on the routed and extracted database (flow/eco.tcl). Each
# repairing round routes again the nets around its changes, so the margins
# cover the change in wiring: setup and hold at the worst corner in ps, and
# slew and capacitance in percent of the cells' limits. A net that the
# repair changes is timed on a Steiner estimate with this block's extracted
# RC per routed um (flow/wire_rc.tcl). With the kit's M4 RC in its place,
# setup fell about 29 ps from the repair's estimate to the routed extraction
# in R06 to R08 and 55 ps in R10, on the select nets that repair_design
# buffers (runs/r10_eco_correlation.rst). With flow/wire_rc.tcl the ECO
# trial on R11's routed database fell 12.7 ps (+26.6 to +13.9 ps) and hold
# at FF 5.3 ps (+14.3 to +9.0 ps) (runs/r11_eco_trial.rst). The setup
# margin of 30 ps leaves the routed ECO that 12.7 ps gap and about 17 ps
# above zero, from where the flavour trim below reaches the 25 ps that the
# release needs at SS. The slew margin of 35%
# makes repair_design buffer the wide select nets of the scale multipliers
# (one BUFx10 drove 90 loads at 296 ps of slew, against the 320 ps limit,
# and R07's worst path ran through it); on R06's routed database it buffered
# 95 nets and took setup from -4.5 to +2.6 ps before repair_timing. R07's
# rounds, with no estimate for changed nets (EST-0027), went from +13.3 ps
# repaired to -16.4 ps routed, and a second round with nets over 40 loads
# split ended at -86.6 ps.
export ECO_ROUNDS          = 1
export ECO_SETUP_MARGIN_PS = 30
# Hold at FF must end at least 10 ps positive, because a flat top times a
# block's hold 4 to 6 ps worse than the block alone. R10's ECO repaired to
# +12.0 ps and its route, the trim and the fill took that to +6.8 ps, so
# the repair aims 6 ps higher. In the ECO trial it reached +14.3 ps, routed
# to +9.0 ps, and the trim took it to +13.3 ps.
export ECO_HOLD_MARGIN_PS  = 18
export ECO_SLEW_MARGIN     = 35
export ECO_MAX_FANOUT      = 0
# Port registers clocked earlier than this before the mean flop arrival at
# SS get a clock buffer, and those clocked later than this after it have the
# tree buffers above them changed to SLVT (sign-off's limit is 5% of the
# period, 44.4 ps; the project's target is 30 ps)
export ECO_PORT_SKEW_PS    = 25
# Flop clock pins over this slew at TT get a clock buffer beside them
# (sign-off's limit is 60 ps at TT)
export ECO_CLOCK_SLEW_PS   = 55
# Flavour trim of the ECO's routed database (flow/trim.tcl): cells change
# only to another flavour of the same footprint, so no cell moves and no
# wire changes. Port registers later than TRIM_PORT_SKEW_PS after the mean
# at any corner get SLVT tree buffers above them (2 ps under the project's
# 30 ps, since the final extraction after fill reads the same wires);
# cells on paths under TRIM_SETUP_MARGIN_PS of setup slack at SS change to
# SLVT where TRIM_HOLD_ROOM_PS of hold slack is left through them; cells on
# paths under TRIM_HOLD_MARGIN_PS of hold slack change to the next slower
# flavour where TRIM_SETUP_ROOM_PS of setup slack is left through them. The
# setup margin is 5 ps over the release's 25 ps at SS (the ECO trial's trim
# stopped exactly at its margin of then 20 ps), and the hold margin and
# room keep hold at FF 3 ps above the 10 ps that a flat top needs, for the
# final extraction after fill.
export TRIM_PORT_SKEW_PS    = 28
export TRIM_SETUP_MARGIN_PS = 30
export TRIM_HOLD_ROOM_PS    = 16
export TRIM_HOLD_MARGIN_PS  = 13
export TRIM_SETUP_ROOM_PS   = 40
export FILL_CELLS      = $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) \
                           FILLER_ASAP7_75t_$(tag) DECAPx1_ASAP7_75t_$(tag) \
                           DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                           DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
