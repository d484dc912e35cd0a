# ---------------------------------------------------------------------------
# Makefile   Build of the weiser_cte hard macro
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= build/flow
RTL_LIST     ?= rtl/files.f

export THREADS FLOW_HOME BUILD

include flow/config.mk

# Sources listed one a line, with comments and tool options left out
export RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_LIST) 2>/dev/null | grep -v '^[[:space:]]*[-+]' | xargs)

OPENROAD     = openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS        = yosys -c
FLOW_COMMON  = flow/common.tcl $(SDC_FILE)

.PHONY: all synth floorplan pdn place cts grt route eco trim finish check-floorplan clean FORCE
all: finish

# ---------------------------------------------------------------------------
# Settings each stage reads
# ---------------------------------------------------------------------------

COMMON_VARS    = DESIGN PLATFORM_DIR SDC_FILE VT_TAGS SRAM_MACROS DONT_USE_CELLS \
                 MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                 SOUTH_PINS LEAF_LOOP_REGS
SYNTH_VARS     = DESIGN PLATFORM_DIR VT_TAGS SRAM_MACROS DONT_USE_CELLS \
                 ABC_DELAY_PS KEEP_MODULES RTL_FILES
FLOORPLAN_VARS = $(COMMON_VARS) DIE_WIDTH DIE_HEIGHT UTILIZATION ASPECT_RATIO \
                 CORE_MARGIN MACRO_HALO BANK_CHANNEL BANK_ROW_START \
                 QUEUE_EAST_GAP STATE_START TAP_CELL TAP_DISTANCE M7_RESERVE_STEP
PDN_VARS       = $(COMMON_VARS) MACRO_HALO M7_RESERVE_STEP PDN_M5_PITCH \
                 PDN_M6_PITCH PDN_M7_GROUPS PDN_TOP_PITCH PDN_SRAM_M5_PITCH \
                 PDN_SRAM_HALO
PLACE_VARS     = $(COMMON_VARS) PLACE_DENSITY SCAN_CHAINS
CTS_VARS       = $(COMMON_VARS) CTS_BUFFERS CTS_ROOT_BUFFER HOLD_MARGIN_PS \
                 SETUP_MARGIN_PS SCAN_CHAINS SCAN_BIN_PS
GRT_VARS       = $(COMMON_VARS) HOLD_MARGIN_PS GRT_SETUP_MARGIN_PS ROUTE_ADJUSTMENTS
ROUTE_VARS     = $(COMMON_VARS) ROUTE_ITERATIONS
ECO_VARS       = $(COMMON_VARS) ROUTE_ITERATIONS ECO_ROUNDS ECO_SETUP_MARGIN_PS \
                 ECO_HOLD_MARGIN_PS ECO_SLEW_MARGIN ECO_PORT_SKEW_PS ECO_CLOCK_SLEW_PS \
                 ECO_MAX_FANOUT CTS_BUFFERS
TRIM_VARS      = $(COMMON_VARS) TRIM_PORT_SKEW_PS TRIM_SETUP_MARGIN_PS TRIM_HOLD_ROOM_PS \
                 TRIM_HOLD_MARGIN_PS TRIM_SETUP_ROOM_PS
FINISH_VARS    = $(COMMON_VARS) FILL_CELLS

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------

# A stage runs when the hash of its inputs (files, and the values of the
# settings it reads) differs from the one recorded at its last good run, so
# a touched but unchanged file rebuilds nothing.
# $(1) stage, $(2) input files, $(3) settings, $(4) command
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ $(foreach setting,$(3),echo '$(setting)=$($(setting))';) sha256sum $(2); } > $(BUILD)/$(1).hash.new
	@if [ -f $@ ] && cmp -s $(BUILD)/$(1).hash.new $(BUILD)/$(1).hash; then \
	    rm -f $(BUILD)/$(1).hash.new; \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(BUILD)/$(1).hash; \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(4) > $(BUILD)/logs/$(1).log 2>&1; then \
	        tail -n 30 $(BUILD)/logs/$(1).log; \
	        echo "$(1): failed"; \
	        exit 1; \
	    fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    mv $(BUILD)/$(1).hash.new $(BUILD)/$(1).hash; \
	fi
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(BUILD)/synth.v: FORCE
	@test -n "$(RTL_FILES)" || { echo "no sources in $(RTL_LIST)"; exit 1; }
	$(call run_stage,synth,flow/synth.tcl $(RTL_LIST) $(RTL_FILES),$(SYNTH_VARS),$(YOSYS) flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v FORCE
	$(call run_stage,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl $<,$(FLOORPLAN_VARS),$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb FORCE
	$(call run_stage,pdn,$(FLOW_COMMON) flow/pdn.tcl $<,$(PDN_VARS),$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/pdn.odb FORCE
	$(call run_stage,place,$(FLOW_COMMON) flow/place.tcl flow/scan.tcl $<,$(PLACE_VARS),$(OPENROAD) flow/place.tcl)

$(BUILD)/cts.odb: $(BUILD)/place.odb FORCE
	$(call run_stage,cts,$(FLOW_COMMON) flow/cts.tcl flow/scan.tcl $<,$(CTS_VARS),$(OPENROAD) flow/cts.tcl)

$(BUILD)/grt.odb: $(BUILD)/cts.odb FORCE
	$(call run_stage,grt,$(FLOW_COMMON) flow/grt.tcl $<,$(GRT_VARS),$(OPENROAD) flow/grt.tcl)

$(BUILD)/route.odb: $(BUILD)/grt.odb FORCE
	$(call run_stage,route,$(FLOW_COMMON) flow/route.tcl $<,$(ROUTE_VARS),$(OPENROAD) flow/route.tcl)

# Rounds of extraction (eco_extract.tcl) and repair with routing (eco.tcl), each on the last round's database, until a round finds nothing
# to repair or ECO_ROUNDS have run; the last database becomes eco.odb. A round routes the nets around its changes again, and when that
# stops on a pin without access point (DRT-1231) it is run once more with every signal wire routed again.
ECO = { rm -f $(BUILD)/eco.odb $(BUILD)/eco_round*.odb; in=$(BUILD)/route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    echo "=== eco round $$round on $$in"; \
	    ECO_DB_IN=$$in ECO_SPEF=$(BUILD)/eco_round$$round.spef $(OPENROAD) flow/eco_extract.tcl || exit 1; \
	    for reroute in local all; do \
	        log=$(BUILD)/logs/eco_round$${round}_$$reroute.log; \
	        ECO_REROUTE=$$reroute ECO_ROUND=$$round ECO_DB_IN=$$in ECO_SPEF=$(BUILD)/eco_round$$round.spef \
	            ECO_DB_OUT=$(BUILD)/eco_round$$round.odb $(OPENROAD) flow/eco.tcl > $$log 2>&1; \
	        status=$$?; \
	        cat $$log; \
	        [ $$status -eq 0 ] && break; \
	        if [ $$reroute = local ] && grep -q 'DRT-1231' $$log; then \
	            echo "=== eco round $$round: DRT-1231 on the local reroute, every signal wire is routed again"; \
	        else \
	            exit 1; \
	        fi; \
	    done; \
	    [ -f $(BUILD)/eco_round$$round.odb ] || break; \
	    in=$(BUILD)/eco_round$$round.odb; \
	done; \
	cp $$in $(BUILD)/eco.odb; }

$(BUILD)/eco.odb: $(BUILD)/route.odb FORCE
	$(call run_stage,eco,$(FLOW_COMMON) flow/clock_sinks.tcl flow/eco_extract.tcl flow/eco.tcl flow/wire_rc.tcl $<,$(ECO_VARS),$(ECO))

# Extraction of the ECO's database in a session of its own (eco_extract.tcl),
# then the flavour trim on it (trim.tcl)
TRIM = { ECO_DB_IN=$(BUILD)/eco.odb ECO_SPEF=$(BUILD)/trim.spef $(OPENROAD) flow/eco_extract.tcl \
	     && TRIM_SPEF=$(BUILD)/trim.spef $(OPENROAD) flow/trim.tcl; }

$(BUILD)/trim.odb: $(BUILD)/eco.odb FORCE
	$(call run_stage,trim,$(FLOW_COMMON) flow/clock_sinks.tcl flow/eco_extract.tcl flow/trim.tcl $<,$(TRIM_VARS),$(TRIM))

FINISH = { $(OPENROAD) flow/finish.tcl \
	       && for corner in ss tt ff; do VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done \
	       && klayout -zz -r flow/gds.py; }

$(BUILD)/final.gds: $(BUILD)/trim.odb FORCE
	$(call run_stage,finish,$(FLOW_COMMON) flow/finish.tcl flow/views.tcl flow/gds.py $<,$(FINISH_VARS),$(FINISH))

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
grt:       $(BUILD)/grt.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
trim:      $(BUILD)/trim.odb
finish:    $(BUILD)/final.gds

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan: $(BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py --odb $< --netlist $(BUILD)/synth.v --config flow/config.mk

clean:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------------------
# Tests, sign-off and picture
# ---------------------------------------------------------------------------

SIGNOFF = signoff run signoff/weiser_cte.toml -D build=$(BUILD)

.PHONY: test test-model test-rtl signoff clock-report leaf-loop views picture

test-model:
	python3 -m pytest -q tests/test_model.py

test-rtl:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/rtl
	python3 scripts/four_state_sim.py

# What CI runs: sources, bench, mutants and coverage, then the flow through
# placement held to the floorplan and to the constraints' limits
test: test-model test-rtl check-floorplan
	$(SIGNOFF) --early $(BUILD)/place.odb

# Insertion delay and skew of the routed tree, one corner a session
clock-report: $(BUILD)/final.gds
	for corner in ss tt ff; do \
	    CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef CLOCK_CORNER=$$corner \
	    CLOCK_OUT=$(BUILD)/reports/clock_$$corner.txt $(OPENROAD) scripts/clock_report.tcl \
	        > $(BUILD)/logs/clock_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/clock_$$corner.log; exit 1; }; \
	    cat $(BUILD)/reports/clock_$$corner.txt | sed -n '1,10p'; \
	done

# Hand-off views: those of the finish stage and the SDC of each mode, one
# session a mode
views: $(BUILD)/final.gds
	for mode in func shift; do \
	    VIEW_MODE=$$mode $(OPENROAD) scripts/write_mode_sdc.tcl > $(BUILD)/logs/sdc_$$mode.log 2>&1 \
	        || { tail -n 20 $(BUILD)/logs/sdc_$$mode.log; exit 1; }; \
	done

# Worst setup slack at SS among the leaf loop's registers, final database
leaf-loop: $(BUILD)/final.gds
	$(OPENROAD) scripts/leaf_loop_check.tcl > $(BUILD)/logs/leaf_loop.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/leaf_loop.log; exit 1; }
	grep '^leaf loop' $(BUILD)/logs/leaf_loop.log

# Every check runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=
signoff: views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory leaf-loop || status=1; \
	python3 scripts/four_state_sim.py || status=1; \
	python3 scripts/scan_shift_sim.py --netlist $(BUILD)/final.v || status=1; \
	openroad -python -exit scripts/check_floorplan.py --odb $(BUILD)/final.odb \
	    --netlist $(BUILD)/synth.v --config flow/config.mk || status=1; \
	openroad -python -exit scripts/check_abstract.py --lef $(BUILD)/weiser_cte.lef \
	    --odb $(BUILD)/final.odb --netlist $(BUILD)/final.v --config flow/config.mk || status=1; \
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner sta -no_init -exit scripts/check_liberty.tcl || status=1; \
	done; \
	openroad -python -exit scripts/check_handoff_netlist.py --netlist $(BUILD)/final.v \
	    --odb $(BUILD)/final.odb || status=1; \
	exit $$status

picture: $(BUILD)/final.gds
	openroad -python scripts/layout_picture.py $(BUILD)/final.odb runs/layout.png 900
