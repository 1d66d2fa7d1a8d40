# Stratford-TBR implementation flow

include flow/config.mk

THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export TMPDIR := /tmp
RUN := taskset -c $(CPUS)
OPENROAD := $(RUN) openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := $(RUN) yosys
PYTHON := python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAMP := $(PYTHON) flow/stamp.py
PICTURE = $(KLAYOUT_PYTHON) flow/picture.py $(1) $(2) --lef $(CELL_LEFS) $(MACRO_LEFS)

# Settings seen by each stage, also hashed into its stamp
kit_settings := TECH_LEF_SOURCE LYT_SOURCE LYP_SOURCE
synth_settings := DESIGN RTL SYNTH_LIBS SYNTH_BLACKBOX_LIBS DONT_USE ABC_DELAY_PS LCU_MAP TIE_HIGH \
    TIE_LOW FEEDTHROUGH_BUFFER CELL_LEFS MACRO_LEFS
library_settings := DESIGN PLATFORM_DIR CORNERS LIBS_SS LIBS_FF MACRO_LIBS DONT_USE REPAIR_DONT_USE
grid_settings := RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP MACRO_M5_STRAP M6_M7_CUT_PITCH MACRO_HALO
floorplan_settings := $(library_settings) TECH_LEF CELL_LEFS MACRO_LEFS UTILIZATION ASPECT DIE_SIZE CORE_MARGIN \
    SITE MACRO_SOUTH_SPACE PAIR_CHANNEL REGFILE_CHANNEL MACRO_GAP_MIN COLUMN_WEIGHTS MACRO_HALO \
    TAP_CELL TAP_DISTANCE PIN_LAYER_NS PIN_LAYER_WE PIN_PITCH_TRACKS PIN_LENGTH MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER $(grid_settings)
scan_settings := $(library_settings) SCAN_FLOP_SWAP
pdn_settings := $(library_settings) $(grid_settings)
global_settings := $(library_settings) SDC_FUNC PLACE_DENSITY SCAN_PLACE_OVERFLOW GLOBAL_TIMING_DRIVEN SCAN_CHAINS \
    SCAN_LENGTH_MAX LITE_GATE RESET_SYNCS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
place_settings := $(library_settings) SDC_FUNC PLACE_DENSITY SETUP_MARGIN_PS SLEW_MARGIN_PCT PORT_BUFFER MIN_ROUTING_LAYER \
    MAX_ROUTING_LAYER SLVT_SHARE_MAX
check_settings := UTILIZATION ASPECT MACRO_GAP_MIN SCAN_CHAINS SCAN_LENGTH_MAX MAX_ROUTING_LAYER \
    PIN_LAYER_NS PIN_LAYER_WE SLVT_SHARE_MAX

export $(sort $(kit_settings) $(synth_settings) $(floorplan_settings) $(scan_settings) \
    $(pdn_settings) $(global_settings) $(place_settings) $(check_settings) SDC_SHIFT)
values = -- $(foreach v,$(1),'$(v)=$($(v))')

# Stage command: log, run time and exit status of the tool
define stage
	@mkdir -p $(STAGE_DIR)
	@echo "== $(notdir $(STAGE_DIR))"
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(STAGE_DIR)/log.txt && \
	echo "$$(( $$(date +%s) - start )) s" > $(STAGE_DIR)/runtime.txt
endef

KIT_FILES := $(TECH_LEF) build/kit/$(notdir $(LYT_SOURCE)) build/kit/$(notdir $(LYP_SOURCE))
NETLIST := build/synth/$(DESIGN).v
FLOORPLAN_DB := build/floorplan/$(DESIGN).odb
SCAN_DB := build/scan/$(DESIGN).odb
PDN_DB := build/pdn/$(DESIGN).odb
GLOBAL_DB := build/place/global/global.odb
PLACE_DB := build/place/$(DESIGN).odb

.PHONY: all kit synth floorplan scan pdn global place ci-place check-floorplan \
    check-floorplan-fault check-constraints clean FORCE
all: place
kit: $(KIT_FILES)
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
global: $(GLOBAL_DB)
place: $(PLACE_DB)

# Kit
build/flow/kit.stamp: FORCE
	@$(STAMP) $@ flow/kit.py $(TECH_LEF_SOURCE) $(LYT_SOURCE) $(LYP_SOURCE) $(call values,$(kit_settings))
$(KIT_FILES) &: build/flow/kit.stamp
	$(call stage,$(PYTHON) flow/kit.py --lef $(TECH_LEF_SOURCE) --lyt $(LYT_SOURCE) --lyp $(LYP_SOURCE) --out build/kit)
	@touch $(KIT_FILES)
$(KIT_FILES): export STAGE_DIR := build/kit

# Synthesis
build/flow/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) flow/synth.tcl flow/synth_report.py $(call values,$(synth_settings))
$(NETLIST): build/flow/synth.stamp
	$(call stage,$(YOSYS) -c flow/synth.tcl)
	$(PYTHON) flow/synth_report.py $(STAGE_DIR)/stat.json --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --macros fakeram_256x128 fakeregfile_128x64 | tee $(STAGE_DIR)/cells.rpt
$(NETLIST): export STAGE_DIR := build/synth

# Floorplan
build/flow/floorplan.stamp: $(NETLIST) $(KIT_FILES) FORCE
	@$(STAMP) $@ $(NETLIST) $(TECH_LEF) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	    flow/grid.tcl flow/macro_checks.tcl flow/picture.py $(call values,$(floorplan_settings))
$(FLOORPLAN_DB): build/flow/floorplan.stamp
	$(call stage,$(OPENROAD) flow/floorplan.tcl)
	$(call PICTURE,$(FLOORPLAN_DB:.odb=.def),$(STAGE_DIR)/$(DESIGN).png)
$(FLOORPLAN_DB): export STAGE_DIR := build/floorplan
$(FLOORPLAN_DB): export SYNTH_NETLIST := $(NETLIST)

# Scan swap
build/flow/scan.stamp: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) flow/setup.tcl flow/scan.tcl $(call values,$(scan_settings))
$(SCAN_DB): build/flow/scan.stamp
	$(call stage,$(OPENROAD) flow/scan.tcl)
$(SCAN_DB): export STAGE_DIR := build/scan
$(SCAN_DB): export INPUT_DB := $(FLOORPLAN_DB)

# Power grid
build/flow/pdn.stamp: $(SCAN_DB) FORCE
	@$(STAMP) $@ $(SCAN_DB) flow/setup.tcl flow/pdn.tcl flow/grid.tcl flow/macro_checks.tcl \
	    $(call values,$(pdn_settings))
$(PDN_DB): build/flow/pdn.stamp
	$(call stage,$(OPENROAD) flow/pdn.tcl)
$(PDN_DB): export STAGE_DIR := build/pdn
$(PDN_DB): export INPUT_DB := $(SCAN_DB)

# Global placement and scan stitching
build/flow/global.stamp: $(PDN_DB) FORCE
	@$(STAMP) $@ $(PDN_DB) $(SDC_FUNC) flow/setup.tcl flow/global_place.tcl flow/stitch.tcl \
	    $(call values,$(global_settings))
$(GLOBAL_DB): build/flow/global.stamp
	$(call stage,$(OPENROAD) flow/global_place.tcl)
$(GLOBAL_DB): export STAGE_DIR := build/place/global
$(GLOBAL_DB): export INPUT_DB := $(PDN_DB)

# Repair and detailed placement
build/flow/place.stamp: $(GLOBAL_DB) FORCE
	@$(STAMP) $@ $(GLOBAL_DB) $(SDC_FUNC) flow/setup.tcl flow/place.tcl flow/picture.py \
	    $(call values,$(place_settings))
$(PLACE_DB): build/flow/place.stamp
	$(call stage,$(OPENROAD) flow/place.tcl)
	$(call PICTURE,$(PLACE_DB:.odb=.def),$(STAGE_DIR)/$(DESIGN).png)
$(PLACE_DB): export STAGE_DIR := build/place
$(PLACE_DB): export INPUT_DB := $(GLOBAL_DB)

# Checks
check-floorplan: $(GLOBAL_DB) $(FLOORPLAN_DB)
	$(OPENROAD) -python scripts/check_floorplan.py --floorplan $(FLOORPLAN_DB) --db $(GLOBAL_DB)

# A macro turned by 90 degrees, a utilization setting of 60 and a die off the frozen outline must each fail.
check-floorplan-fault: $(GLOBAL_DB) $(FLOORPLAN_DB)
	@mkdir -p build/flow/fault
	$(OPENROAD) -python scripts/break_floorplan.py $(GLOBAL_DB) build/flow/fault/rotated.odb
	@if $(OPENROAD) -python scripts/check_floorplan.py --floorplan $(FLOORPLAN_DB) \
	        --db build/flow/fault/rotated.odb > build/flow/fault/rotated.log 2>&1; then \
	    echo "check_floorplan passed a macro turned R90"; exit 1; fi
	@grep -q "^FAIL .*orientation" build/flow/fault/rotated.log || { echo "no orientation failure"; exit 1; }
	@if UTILIZATION=60 $(OPENROAD) -python scripts/check_floorplan.py --floorplan $(FLOORPLAN_DB) \
	        --db $(GLOBAL_DB) > build/flow/fault/utilization.log 2>&1; then \
	    echo "check_floorplan passed a utilization setting of 60"; exit 1; fi
	@grep -q "^FAIL .*utilization" build/flow/fault/utilization.log || { echo "no utilization failure"; exit 1; }
	$(OPENROAD) -python scripts/break_floorplan.py $(FLOORPLAN_DB) build/flow/fault/wide.odb die
	@if $(OPENROAD) -python scripts/check_floorplan.py --floorplan build/flow/fault/wide.odb \
	        --db $(GLOBAL_DB) > build/flow/fault/wide.log 2>&1; then \
	    echo "check_floorplan passed a die off the frozen outline"; exit 1; fi
	@grep -q "^FAIL outline: die" build/flow/fault/wide.log || { echo "no outline failure"; exit 1; }
	@echo "check_floorplan failed on all three broken inputs, as it should"

check-constraints: $(GLOBAL_DB)
	CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$(SDC_FUNC) $(OPENROAD) scripts/check_constraints.tcl
	CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$(SDC_SHIFT) $(OPENROAD) scripts/check_constraints.tcl

# CI places without timing-driven net weights, which take most of the stage's time.
ci-place:
	$(MAKE) GLOBAL_TIMING_DRIVEN=0 check-constraints check-floorplan check-floorplan-fault

clean:
	rm -rf build/kit build/synth build/floorplan build/scan build/pdn build/place build/cts build/route \
	    build/detail build/eco build/final build/gds \
	    build/flow/*.stamp build/flow/fault

FORCE:

# Project targets
.PHONY: ci ci-function ci-early bench model signoff-function
bench:
	bash tb/run.sh

model:
	bash model/run.sh

ci-function:
	signoff run signoff/tbr.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

ci-early: $(GLOBAL_DB)
	signoff run signoff/tbr.toml --early $(GLOBAL_DB) --out build/signoff/early

# CI places without timing-driven weights, so the early check reads that database.
ci:
	$(MAKE) ci-function
	$(MAKE) ci-place
	$(MAKE) GLOBAL_TIMING_DRIVEN=0 ci-early

# Clock tree to GDS
cts_settings := $(library_settings) SDC_FUNC CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS \
    PORT_REGISTER_WINDOW_PS PORT_REGISTER_REACH_UM MACRO_CLOCK_REACH_UM CLOCK_REPEATER_UM LITE_GATE \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER
repair_settings := $(library_settings) SDC_FUNC CLOCK_WIRE_LAYER SETUP_MARGIN_PS HOLD_CELLS HOLD_MARGIN_PS \
    HOLD_BUFFER_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export $(sort $(cts_settings) $(repair_settings))

CTS_DB := build/cts/$(DESIGN).odb
REPAIR_SS_DB := build/repair/ss/$(DESIGN).odb
REPAIR_DB := build/repair/$(DESIGN).odb

.PHONY: cts repair
cts: $(CTS_DB)
repair: $(REPAIR_DB)

# Clock tree, macro clock pins and port registers
build/flow/cts.stamp: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(PLACE_DB) $(SDC_FUNC) flow/setup.tcl flow/cts.tcl $(call values,$(cts_settings))
$(CTS_DB): build/flow/cts.stamp
	$(call stage,$(OPENROAD) flow/cts.tcl)
$(CTS_DB): export STAGE_DIR := build/cts
$(CTS_DB): export INPUT_DB := $(PLACE_DB)

# Repair at SS, then hold at FF
build/flow/repair_ss.stamp: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(SDC_FUNC) flow/setup.tcl flow/cts_repair.tcl $(call values,$(repair_settings))
$(REPAIR_SS_DB): build/flow/repair_ss.stamp
	$(call stage,$(OPENROAD) flow/cts_repair.tcl)
$(REPAIR_SS_DB): export STAGE_DIR := build/repair/ss
$(REPAIR_SS_DB): export INPUT_DB := $(CTS_DB)
$(REPAIR_SS_DB): export REPAIR_CORNER := ss

build/flow/repair_ff.stamp: $(REPAIR_SS_DB) FORCE
	@$(STAMP) $@ $(REPAIR_SS_DB) $(SDC_FUNC) flow/setup.tcl flow/cts_repair.tcl $(call values,$(repair_settings))
$(REPAIR_DB): build/flow/repair_ff.stamp
	$(call stage,$(OPENROAD) flow/cts_repair.tcl)
	@cp $(STAGE_DIR)/$(DESIGN).odb $@
$(REPAIR_DB): export STAGE_DIR := build/repair/ff
$(REPAIR_DB): export INPUT_DB := $(REPAIR_SS_DB)
$(REPAIR_DB): export REPAIR_CORNER := ff

route_settings := $(library_settings) SDC_FUNC SETUP_MARGIN_PS SLEW_MARGIN_PCT HOLD_CELLS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    ROUTE_LAYER_ADJUSTMENTS CLOCK_ROUTING_LAYERS
detail_settings := $(library_settings) SDC_FUNC MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    DETAIL_ROUTE_ITERATIONS
eco_settings := $(route_settings) DETAIL_ROUTE_ITERATIONS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS PORT_BUFFER \
    HOLD_CELL_DELAYS_PS TIE_LOW TIE_HIGH SLEW_LIMIT_PS SLEW_BUFFER ECO_WIRE_RC_SCALE LIBS_TT
final_settings := $(library_settings) SDC_FUNC FILL_CELLS
gds_settings := DESIGN TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_EMPTY
export $(sort $(route_settings) $(detail_settings) $(eco_settings) $(final_settings) $(gds_settings))

ROUTE_DB := build/route/$(DESIGN).odb
DETAIL_DB := build/detail/$(DESIGN).odb
ECO_DB := build/eco/$(DESIGN).odb
FINAL_DB := build/final/$(DESIGN).odb
FINAL_FILES := $(FINAL_DB) build/final/$(DESIGN).def build/final/$(DESIGN).v
GDS := build/final/$(DESIGN).gds

.PHONY: route detail eco final gds
route: $(ROUTE_DB)
detail: $(DETAIL_DB)
eco: $(ECO_DB)
final: $(FINAL_FILES)
gds: $(GDS)

# Global routing
build/flow/route.stamp: $(REPAIR_DB) FORCE
	@$(STAMP) $@ $(REPAIR_DB) $(SDC_FUNC) flow/setup.tcl flow/route.tcl $(call values,$(route_settings))
$(ROUTE_DB): build/flow/route.stamp
	$(call stage,$(OPENROAD) flow/route.tcl)
$(ROUTE_DB): export STAGE_DIR := build/route
$(ROUTE_DB): export INPUT_DB := $(REPAIR_DB)

# Detailed routing
build/flow/detail.stamp: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(SDC_FUNC) flow/setup.tcl flow/detail_route.tcl $(call values,$(detail_settings))
$(DETAIL_DB): build/flow/detail.stamp
	$(call stage,$(OPENROAD) flow/detail_route.tcl)
$(DETAIL_DB): export STAGE_DIR := build/detail
$(DETAIL_DB): export INPUT_DB := $(ROUTE_DB)

# ECO on the routed database: SS and FF together, hold cells at endpoints twice (the second
# time for the shift mode's endpoints too), FF alone for the lite clock, then routing
ECO_MAIN_DB := build/eco/main/$(DESIGN).odb
ECO_ENDPOINT_DB := build/eco/endpoint/$(DESIGN).odb
ECO_ENDPOINT2_DB := build/eco/endpoint2/$(DESIGN).odb
ECO_LITE_DB := build/eco/lite/$(DESIGN).odb
ECO_SHIFT_PATHS := build/eco/shift/hold_paths.txt
ECO_ROUTE_DB := build/eco/route/$(DESIGN).odb

build/flow/eco_main.stamp: $(DETAIL_DB) FORCE
	@$(STAMP) $@ $(DETAIL_DB) $(SDC_FUNC) flow/setup.tcl flow/eco.tcl $(call values,$(eco_settings))
$(ECO_MAIN_DB): build/flow/eco_main.stamp
	$(call stage,$(OPENROAD) flow/eco.tcl)
$(ECO_MAIN_DB): export STAGE_DIR := build/eco/main
$(ECO_MAIN_DB): export INPUT_DB := $(DETAIL_DB)
$(ECO_MAIN_DB): export ECO_STEP := main

build/flow/eco_endpoint.stamp: $(ECO_MAIN_DB) FORCE
	@$(STAMP) $@ $(ECO_MAIN_DB) $(SDC_FUNC) flow/setup.tcl flow/eco.tcl $(call values,$(eco_settings))
$(ECO_ENDPOINT_DB): build/flow/eco_endpoint.stamp
	$(call stage,$(OPENROAD) flow/eco.tcl)
$(ECO_ENDPOINT_DB): export STAGE_DIR := build/eco/endpoint
$(ECO_ENDPOINT_DB): export INPUT_DB := $(ECO_MAIN_DB)
$(ECO_ENDPOINT_DB): export ECO_STEP := endpoint

build/flow/eco_shift.stamp: $(ECO_ENDPOINT_DB) FORCE
	@$(STAMP) $@ $(ECO_ENDPOINT_DB) $(SDC_SHIFT) flow/setup.tcl flow/eco.tcl $(call values,$(eco_settings))
$(ECO_SHIFT_PATHS): build/flow/eco_shift.stamp
	$(call stage,$(OPENROAD) flow/eco.tcl)
$(ECO_SHIFT_PATHS): export STAGE_DIR := build/eco/shift
$(ECO_SHIFT_PATHS): export INPUT_DB := $(ECO_ENDPOINT_DB)
$(ECO_SHIFT_PATHS): export ECO_STEP := shift

build/flow/eco_endpoint2.stamp: $(ECO_ENDPOINT_DB) $(ECO_SHIFT_PATHS) FORCE
	@$(STAMP) $@ $(ECO_ENDPOINT_DB) $(ECO_SHIFT_PATHS) $(SDC_FUNC) flow/setup.tcl flow/eco.tcl \
	    $(call values,$(eco_settings))
$(ECO_ENDPOINT2_DB): build/flow/eco_endpoint2.stamp
	$(call stage,$(OPENROAD) flow/eco.tcl)
$(ECO_ENDPOINT2_DB): export STAGE_DIR := build/eco/endpoint2
$(ECO_ENDPOINT2_DB): export INPUT_DB := $(ECO_ENDPOINT_DB)
$(ECO_ENDPOINT2_DB): export ECO_STEP := endpoint
# private: the prerequisites, the first endpoint session among them, do not inherit it
$(ECO_ENDPOINT2_DB): private export ECO_SHIFT_PATHS := $(ECO_SHIFT_PATHS)

build/flow/eco_lite.stamp: $(ECO_ENDPOINT2_DB) FORCE
	@$(STAMP) $@ $(ECO_ENDPOINT2_DB) $(SDC_FUNC) flow/setup.tcl flow/eco.tcl $(call values,$(eco_settings))
$(ECO_LITE_DB): build/flow/eco_lite.stamp
	$(call stage,$(OPENROAD) flow/eco.tcl)
$(ECO_LITE_DB): export STAGE_DIR := build/eco/lite
$(ECO_LITE_DB): export INPUT_DB := $(ECO_ENDPOINT2_DB)
$(ECO_LITE_DB): export ECO_STEP := lite

build/flow/eco.stamp: $(ECO_LITE_DB) FORCE
	@$(STAMP) $@ $(ECO_LITE_DB) $(SDC_FUNC) flow/setup.tcl flow/eco_route.tcl $(call values,$(eco_settings))
$(ECO_ROUTE_DB): build/flow/eco.stamp
	$(call stage,$(OPENROAD) flow/eco_route.tcl)
$(ECO_ROUTE_DB): export STAGE_DIR := build/eco/route
$(ECO_ROUTE_DB): export INPUT_DB := $(ECO_LITE_DB)

# Threshold swap on the routed wires, then its hold guard in shift mode
ECO_VT_DB := build/eco/vt/$(DESIGN).odb

build/flow/eco_vt.stamp: $(ECO_ROUTE_DB) FORCE
	@$(STAMP) $@ $(ECO_ROUTE_DB) $(SDC_FUNC) flow/setup.tcl flow/eco_vt.tcl $(call values,$(eco_settings))
$(ECO_VT_DB): build/flow/eco_vt.stamp
	$(call stage,$(OPENROAD) flow/eco_vt.tcl)
$(ECO_VT_DB): export STAGE_DIR := build/eco/vt
$(ECO_VT_DB): export INPUT_DB := $(ECO_ROUTE_DB)

build/flow/eco_vt_shift.stamp: $(ECO_VT_DB) FORCE
	@$(STAMP) $@ $(ECO_VT_DB) build/eco/vt/swapped.txt build/eco/vt/routed.spef $(SDC_SHIFT) flow/setup.tcl \
	    flow/eco_vt_shift.tcl $(call values,$(eco_settings))
$(ECO_DB): build/flow/eco_vt_shift.stamp
	$(call stage,$(OPENROAD) flow/eco_vt_shift.tcl)
	@cp $(STAGE_DIR)/$(DESIGN).odb $@
$(ECO_DB): export STAGE_DIR := build/eco/vt_shift
$(ECO_DB): export INPUT_DB := $(ECO_VT_DB)
$(ECO_DB): export ECO_VT_SWAPS := build/eco/vt/swapped.txt
$(ECO_DB): export ECO_VT_SPEF := build/eco/vt/routed.spef

# Fill, final database, DEF and netlist
build/flow/final.stamp: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DB) $(SDC_FUNC) flow/setup.tcl flow/final.tcl $(call values,$(final_settings))
$(FINAL_FILES) &: build/flow/final.stamp
	$(call stage,$(OPENROAD) flow/final.tcl)
	$(call PICTURE,build/final/$(DESIGN).def,$(STAGE_DIR)/$(DESIGN).png)
	@touch $(FINAL_FILES)
$(FINAL_FILES): export STAGE_DIR := build/final
$(FINAL_FILES): export INPUT_DB := $(ECO_DB)

# GDS
build/flow/gds.stamp: build/final/$(DESIGN).def $(KIT_FILES) FORCE
	@$(STAMP) $@ build/final/$(DESIGN).def build/kit/$(notdir $(LYT_SOURCE)) $(TECH_LEF) flow/gds.py \
	    $(call values,$(gds_settings))
$(GDS): build/flow/gds.stamp
	$(call stage,$(KLAYOUT_PYTHON) flow/gds.py build/final/$(DESIGN).def $@ --top $(DESIGN) \
	    --lyt build/kit/$(notdir $(LYT_SOURCE)) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) \
	    --empty '$(GDS_EMPTY)')
$(GDS): export STAGE_DIR := build/gds

# The HOLD_CELL_DELAYS_PS setting, from the cells' Liberty
.PHONY: hold-cell-delays
hold-cell-delays:
	@LIB_DIR=$(LIB_DIR) $(RUN) sta -no_init -no_splash -exit scripts/hold_cell_delays.tcl

# Clock insertion, skew and port-register spread, one corner a session
CLOCK_DB ?= $(FINAL_DB)
CLOCK_REPORT_DIR ?= build/reports
CLOCK_SPEF ?= build/final/$(DESIGN).spef
export CLOCK_SPEF CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS
.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@missed=0; broken=0; for corner in ss ff; do \
	    rm -f $(CLOCK_REPORT_DIR)/clock_$$corner.rpt; \
	    if CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_REPORT_DIR)/clock_$$corner.rpt \
	            $(OPENROAD) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_$$corner.log 2>&1; then :; \
	    elif grep -q "^Error: clock_report.tcl, [0-9]* clock_report: limits missed at $$corner" \
	            $(CLOCK_REPORT_DIR)/clock_$$corner.log; then \
	        missed=1; \
	    else \
	        broken=1; echo "ERROR clock report at $$corner did not complete, see $(CLOCK_REPORT_DIR)/clock_$$corner.log"; \
	    fi; \
	    cat $(CLOCK_REPORT_DIR)/clock_$$corner.rpt 2>/dev/null; done; \
	if [ $$broken = 1 ]; then exit 2; fi; \
	if [ $$missed = 1 ]; then echo "MISS: clock-report limits missed"; exit 1; fi

# A limit far below any tree must fail the clock report.
.PHONY: clock-report-fault
clock-report-fault:
	@mkdir -p build/reports/fault
	@if $(MAKE) --no-print-directory clock-report CLOCK_SKEW_MAX_PS=10 CLOCK_REPORT_DIR=build/reports/fault \
	        > build/reports/fault/log.txt 2>&1; then \
	    echo "clock_report passed a skew limit of 10 ps"; exit 1; fi
	@grep -q "^FAIL core_clk .* skew" build/reports/fault/clock_ss.rpt || { echo "no skew failure"; exit 1; }
	@grep -q "^MISS: clock-report" build/reports/fault/log.txt || { echo "no MISS line"; exit 1; }
	@echo "clock_report failed on a skew limit of 10 ps, as it should"
	@if $(MAKE) --no-print-directory clock-report CLOCK_DB=build/reports/fault/missing.odb \
	        CLOCK_REPORT_DIR=build/reports/fault > build/reports/fault/missing.txt 2>&1; then \
	    echo "clock_report passed without a database"; exit 1; fi
	@! grep -q "^MISS: " build/reports/fault/missing.txt || { echo "a missing database read as a miss"; exit 1; }
	@grep -q "^ERROR clock report" build/reports/fault/missing.txt || { echo "no ERROR line"; exit 1; }
	@echo "clock_report failed without a database as an error, not a miss, as it should"

include $(wildcard mk/*.mk)

# Sign-off: the layout from a clean build, the signoff command, then the
# project's own checks and their fault cases. Both always run, and the target
# fails when either fails. A check listed in signoff/pending is open when it
# ran to its end and printed its MISS line; a crash or a missing input fails.
SIGNOFF_STEPS := scan-shift scan-shift-fault xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault \
    check-gds check-gds-fault check-ir check-ir-fault check-slvt check-slvt-fault clock-report clock-report-fault
.PHONY: signoff signoff-run signoff-checks
signoff: $(GDS) $(FINAL_FILES)
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/tbr.toml -j $(THREADS) --out build/signoff/tbr

signoff-checks:
	@mkdir -p build/signoff
	@: > build/signoff/checks.txt; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	        result=PASS; \
	    elif grep -q "^$$step[[:space:]]" signoff/pending 2>/dev/null && \
	            grep -q "^MISS: $$step" build/signoff/$$step.log; then \
	        result="OPEN"; \
	    else \
	        result=FAIL; \
	    fi; \
	    echo "$$result $$step" | tee -a build/signoff/checks.txt; \
	done; \
	! grep -q "^FAIL$$" <(sed 's/ .*//' build/signoff/checks.txt)
