# ============================================================================
# Makefile : synthesis, layout stages, views, checks and pictures
# ============================================================================
include tools/tools.mk

SHELL        := /bin/bash
THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad -no_init -no_splash -threads $(THREADS) -exit
BUILD        := build
STAGE        := flow/stage.sh

PART         := gemv_part
TOP          := gemv_engine
PART_DIR     := $(BUILD)/$(PART)
TOP_DIR      := $(BUILD)/$(TOP)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
RTL          := $(sort $(wildcard rtl/*/*.sv))
PART_NETLIST ?= $(BUILD)/syn/$(PART)/synth.v
TOP_NETLIST  ?= $(BUILD)/syn/$(TOP)/synth.v
PART_SDC     ?= constraints/$(PART).sdc
TOP_SDC      ?= constraints/$(TOP).sdc
SDC_COMMON   := $(wildcard constraints/common.sdc)

FLOW_COMMON  := flow/setup.tcl flow/stage.sh
PLACE_COMMON := $(FLOW_COMMON) flow/place_settings.tcl
ROUTE_COMMON := $(PLACE_COMMON) flow/report_stage.tcl
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# GDS merge
STREAM       ?= klayout -zz -r flow/stream.py
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
NO_LAYOUT    := fakeram.*

# Source of the partition views: the routed partition, or 4_place for a
# top that starts early
VIEW_STAGE   ?= final

export PLATFORM_DIR THREADS

# A netlist named on the command line is taken as it is, without synthesis.
PART_SYNTH   := $(if $(filter command line,$(origin PART_NETLIST)),,synth-part)
TOP_SYNTH    := $(if $(filter command line,$(origin TOP_NETLIST)),,synth-top)

.NOTPARALLEL:

.PHONY: all ci hold-top prove-synth-part prove-placed-part synth synth-part synth-top floorplan floorplan-part floorplan-top \
        place place-part place-top gplace-part gplace-top abstract \
        cts cts-part cts-top groute groute-part groute-top route route-part route-top \
        finish finish-part finish-top gds gds-part gds-top \
        check-floorplan check-floorplan-part check-floorplan-top pictures

all: gds

# Proofs against the RTL: the synthesized partition, and the partition's
# netlist after global placement, with scan flops and stitched chains
prove-synth-part: synth-part
	$(PROVE_RUN) $(PART) 1200

prove-placed-part: gplace-part
	$(PROVE_RUN) $(PART) 1200 $(PART_DIR)/3_gplace.v

# The landing checks, which .ci/run calls
ci:
	bash tests/landing.sh

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: synth-part synth-top

synth-part:
	$(STAGE) $(BUILD)/syn/$(PART)/.synth.stamp $(BUILD)/syn/$(PART)/synth.log \
	  "$(RTL) tools/synth.tcl $(PART_SDC) $(SDC_COMMON)" "$(PART_NETLIST)" \
	  $(SYNTH_RUN) $(PART)

synth-top:
	$(STAGE) $(BUILD)/syn/$(TOP)/.synth.stamp $(BUILD)/syn/$(TOP)/synth.log \
	  "$(RTL) tools/synth.tcl $(TOP_SDC) $(SDC_COMMON)" "$(TOP_NETLIST)" \
	  $(SYNTH_RUN) $(TOP)

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
part_env = env LEVEL=$(PART) RESULTS_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC)

floorplan-part: $(PART_SYNTH)
	$(STAGE) $(PART_DIR)/.1_floorplan.stamp $(PART_DIR)/1_floorplan.log \
	  "$(PART_NETLIST) $(PART_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(PART).cfg.tcl flow/floorplan_part.tcl flow/grid_part.tcl" \
	  "$(PART_DIR)/1_floorplan.odb" $(part_env) $(PNR_RUN) flow/floorplan_part.tcl
	$(STAGE) $(PART_DIR)/.2_scan.stamp $(PART_DIR)/2_scan.log \
	  "$(PART_DIR)/1_floorplan.def $(PART_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(PART).cfg.tcl flow/scan_swap.tcl" \
	  "$(PART_DIR)/2_scan.odb" $(part_env) $(PNR_RUN) flow/scan_swap.tcl

gplace-part: floorplan-part
	$(STAGE) $(PART_DIR)/.3_gplace.stamp $(PART_DIR)/3_gplace.log \
	  "$(PART_DIR)/2_scan.def $(PART_SDC) $(SDC_COMMON) $(PLACE_COMMON) flow/$(PART).cfg.tcl flow/place_global.tcl flow/scan_stitch.tcl" \
	  "$(PART_DIR)/3_gplace.odb" $(part_env) $(PNR_RUN) flow/place_global.tcl

place-part: gplace-part
	$(STAGE) $(PART_DIR)/.4_place.stamp $(PART_DIR)/4_place.log \
	  "$(PART_DIR)/3_gplace.def $(PART_SDC) $(SDC_COMMON) $(PLACE_COMMON) $(REPORT_HOOK) flow/$(PART).cfg.tcl flow/place.tcl" \
	  "$(PART_DIR)/4_place.odb" $(part_env) $(PNR_RUN) flow/place.tcl

cts-part: place-part
	$(STAGE) $(PART_DIR)/.5_cts.stamp $(PART_DIR)/5_cts.log \
	  "$(PART_DIR)/4_place.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/cts.tcl" \
	  "$(PART_DIR)/5_cts.odb" $(part_env) CORNER=both $(PNR_RUN) flow/cts.tcl

groute-part: cts-part
	$(STAGE) $(PART_DIR)/.6_groute.stamp $(PART_DIR)/6_groute.log \
	  "$(PART_DIR)/5_cts.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/groute.tcl" \
	  "$(PART_DIR)/6_groute.odb" $(part_env) CORNER=both $(PNR_RUN) flow/groute.tcl

route-part: groute-part
	$(STAGE) $(PART_DIR)/.7_route.stamp $(PART_DIR)/7_route.log \
	  "$(PART_DIR)/6_groute.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/route.tcl" \
	  "$(PART_DIR)/7_route.odb" $(part_env) CORNER=both $(PNR_RUN) flow/route.tcl

finish-part: route-part
	$(STAGE) $(PART_DIR)/.final.stamp $(PART_DIR)/final.log \
	  "$(PART_DIR)/7_route.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/finish.tcl" \
	  "$(PART_DIR)/final.odb $(PART_DIR)/final.def" $(part_env) CORNER=both $(PNR_RUN) flow/finish.tcl

# The memories have no layout in the kit and stay black boxes in the GDS.
gds-part: finish-part
	$(STAGE) $(PART_DIR)/.final_gds.stamp $(PART_DIR)/final_gds.log \
	  "$(PART_DIR)/final.def flow/stream.py $(STREAM_TECH) $(CELL_GDS)" \
	  "$(PART_DIR)/final.gds" \
	  $(STREAM) -rd def=$(PART_DIR)/final.def -rd lefs="$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	  -rd cells="$(CELL_GDS)" -rd empty="$(NO_LAYOUT)" -rd tech=$(STREAM_TECH) -rd out=$(PART_DIR)/final.gds

# One session a corner, so that neither model takes the other's delays.
# BLOCK_VIEWS leaves the clock port without a driver, which the model
# would otherwise count into every arc.
VIEW_SOURCE  := $(if $(filter 4_place,$(VIEW_STAGE)),place-part,finish-part)
VIEW_INPUTS  := $(PART_DIR)/$(VIEW_STAGE).def $(PART_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(PART).cfg.tcl flow/abstract.tcl

abstract: $(VIEW_SOURCE)
	$(STAGE) $(PART_DIR)/.abstract_slow.stamp $(PART_DIR)/abstract_slow.log \
	  "$(VIEW_INPUTS)" "$(PART_DIR)/$(PART).lef $(PART_DIR)/$(PART)_slow.lib" \
	  $(part_env) CORNER=slow VIEW_STAGE=$(VIEW_STAGE) BLOCK_VIEWS=1 $(PNR_RUN) flow/abstract.tcl
	$(STAGE) $(PART_DIR)/.abstract_typical.stamp $(PART_DIR)/abstract_typical.log \
	  "$(VIEW_INPUTS)" "$(PART_DIR)/$(PART)_typical.lib" \
	  $(part_env) CORNER=typical VIEW_STAGE=$(VIEW_STAGE) BLOCK_VIEWS=1 $(PNR_RUN) flow/abstract.tcl
	$(STAGE) $(PART_DIR)/.abstract_fast.stamp $(PART_DIR)/abstract_fast.log \
	  "$(VIEW_INPUTS)" "$(PART_DIR)/$(PART)_fast.lib" \
	  $(part_env) CORNER=fast VIEW_STAGE=$(VIEW_STAGE) BLOCK_VIEWS=1 $(PNR_RUN) flow/abstract.tcl

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
top_env  = env LEVEL=$(TOP) RESULTS_DIR=$(TOP_DIR) PART_DIR=$(PART_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC)
TOP_VIEWS = $(PART_DIR)/$(PART).lef $(PART_DIR)/$(PART)_slow.lib $(PART_DIR)/$(PART)_fast.lib

floorplan-top: $(TOP_SYNTH) abstract
	$(STAGE) $(TOP_DIR)/.1_floorplan.stamp $(TOP_DIR)/1_floorplan.log \
	  "$(TOP_NETLIST) $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(FLOW_COMMON) flow/$(TOP).cfg.tcl flow/floorplan_top.tcl flow/grid_top.tcl" \
	  "$(TOP_DIR)/1_floorplan.odb" $(top_env) $(PNR_RUN) flow/floorplan_top.tcl
	$(STAGE) $(TOP_DIR)/.2_scan.stamp $(TOP_DIR)/2_scan.log \
	  "$(TOP_DIR)/1_floorplan.def $(TOP_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(TOP).cfg.tcl flow/scan_swap.tcl" \
	  "$(TOP_DIR)/2_scan.odb" $(top_env) $(PNR_RUN) flow/scan_swap.tcl

gplace-top: floorplan-top
	$(STAGE) $(TOP_DIR)/.3_gplace.stamp $(TOP_DIR)/3_gplace.log \
	  "$(TOP_DIR)/2_scan.def $(TOP_SDC) $(SDC_COMMON) $(PLACE_COMMON) flow/$(TOP).cfg.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/scan_chains.tcl $(PART_DIR)/scan_chains.txt" \
	  "$(TOP_DIR)/3_gplace.odb" $(top_env) $(PNR_RUN) flow/place_global.tcl

place-top: gplace-top
	$(STAGE) $(TOP_DIR)/.4_place.stamp $(TOP_DIR)/4_place.log \
	  "$(TOP_DIR)/3_gplace.def $(TOP_SDC) $(SDC_COMMON) $(PLACE_COMMON) $(REPORT_HOOK) flow/$(TOP).cfg.tcl flow/place.tcl" \
	  "$(TOP_DIR)/4_place.odb" $(top_env) $(PNR_RUN) flow/place.tcl

cts-top: place-top
	$(STAGE) $(TOP_DIR)/.5_cts.stamp $(TOP_DIR)/5_cts.log \
	  "$(TOP_DIR)/4_place.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/cts.tcl" \
	  "$(TOP_DIR)/5_cts.odb" $(top_env) CORNER=both $(PNR_RUN) flow/cts.tcl

# Hold in the test modes, where core and fabric logic share test_clk0
hold-top: cts-top
	$(STAGE) $(TOP_DIR)/.5_capture.stamp $(TOP_DIR)/5_capture.log \
	  "$(TOP_DIR)/5_cts.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/hold_test.tcl" \
	  "$(TOP_DIR)/5_capture.odb" $(top_env) CORNER=both SIGNOFF_MODE=capture STAGE_IN=5_cts STAGE_OUT=5_capture \
	  $(PNR_RUN) flow/hold_test.tcl
	$(STAGE) $(TOP_DIR)/.5_shift.stamp $(TOP_DIR)/5_shift.log \
	  "$(TOP_DIR)/5_capture.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/hold_test.tcl" \
	  "$(TOP_DIR)/5_shift.odb" $(top_env) CORNER=both SIGNOFF_MODE=shift STAGE_IN=5_capture STAGE_OUT=5_shift \
	  $(PNR_RUN) flow/hold_test.tcl

groute-top: hold-top
	$(STAGE) $(TOP_DIR)/.6_groute.stamp $(TOP_DIR)/6_groute.log \
	  "$(TOP_DIR)/5_shift.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/groute.tcl" \
	  "$(TOP_DIR)/6_groute.odb" $(top_env) CORNER=both STAGE_IN=5_shift $(PNR_RUN) flow/groute.tcl

route-top: groute-top
	$(STAGE) $(TOP_DIR)/.7_route.stamp $(TOP_DIR)/7_route.log \
	  "$(TOP_DIR)/6_groute.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/route.tcl" \
	  "$(TOP_DIR)/7_route.odb" $(top_env) CORNER=both $(PNR_RUN) flow/route.tcl

finish-top: route-top
	$(STAGE) $(TOP_DIR)/.final.stamp $(TOP_DIR)/final.log \
	  "$(TOP_DIR)/7_route.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/finish.tcl" \
	  "$(TOP_DIR)/final.odb $(TOP_DIR)/final.def" $(top_env) CORNER=both $(PNR_RUN) flow/finish.tcl

# Each partition instance takes the routed partition's own GDS.
gds-top: finish-top gds-part
	$(STAGE) $(TOP_DIR)/.final_gds.stamp $(TOP_DIR)/final_gds.log \
	  "$(TOP_DIR)/final.def $(PART_DIR)/final.gds flow/stream.py $(STREAM_TECH) $(CELL_GDS)" \
	  "$(TOP_DIR)/final.gds" \
	  $(STREAM) -rd def=$(TOP_DIR)/final.def -rd lefs="$(CELL_LEFS) $(MACRO_LEFS) $(PART_DIR)/$(PART).lef" \
	  -rd cells="$(CELL_GDS)" -rd blocks=$(PART_DIR)/final.gds -rd empty="$(NO_LAYOUT)" \
	  -rd tech=$(STREAM_TECH) -rd out=$(TOP_DIR)/final.gds

floorplan: floorplan-part floorplan-top

place: place-part place-top

cts: cts-part cts-top

groute: groute-part groute-top

route: route-part route-top

finish: finish-part finish-top

gds: gds-part gds-top

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# The check reads the detailed placement, or the global one in CI.
CHECK_STAGE  ?= 4_place

check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part:
	env LEVEL=$(PART) FLOORPLAN_DEF=$(PART_DIR)/1_floorplan.def \
	  PLACED_DEF=$(PART_DIR)/$(CHECK_STAGE).def \
	  $(OPENROAD) tests/floorplan/check_floorplan.tcl

# PLACED_OVERRIDE names another placed DEF, for the check's own fault test.
check-floorplan-top:
	env LEVEL=$(TOP) PART_DIR=$(PART_DIR) FLOORPLAN_DEF=$(TOP_DIR)/1_floorplan.def \
	  PLACED_DEF=$(or $(PLACED_OVERRIDE),$(TOP_DIR)/$(CHECK_STAGE).def) \
	  $(OPENROAD) tests/floorplan/check_floorplan.tcl

PICTURES := $(PART_DIR)/1_floorplan $(PART_DIR)/4_place $(PART_DIR)/final \
            $(TOP_DIR)/1_floorplan $(TOP_DIR)/4_place $(TOP_DIR)/final

pictures:
	for base in $(PICTURES); do \
	  env QT_QPA_PLATFORM=offscreen DEF=$$base.def PICTURE=$$base.png \
	    MACRO_LEFS="$(MACRO_LEFS) $(PART_DIR)/$(PART).lef" \
	    $(OPENROAD) flow/picture.tcl > $$base.picture.log 2>&1 || exit 1; \
	done

# The small picture of the routed top that runs/ and the README show
runs/gemv_engine.png: $(TOP_DIR)/final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=640 \
	  MACRO_LEFS="$(MACRO_LEFS) $(PART_DIR)/$(PART).lef" \
	  $(OPENROAD) flow/picture.tcl > $(TOP_DIR)/readme_picture.log 2>&1

runs/gemv_part.png: $(PART_DIR)/final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(PART_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=640 \
	  MACRO_LEFS="$(MACRO_LEFS)" \
	  $(OPENROAD) flow/picture.tcl > $(PART_DIR)/readme_picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The SDC of each mode is written by the timer from the committed SDC, so
# that it stands without the sign-off helper that the committed one sources.
# The written reasons of its exceptions stay in constraints/.
HANDOFF      := $(BUILD)/handoff
MODES        := func shift capture

.PHONY: views signoff

views: gds abstract
	mkdir -p $(HANDOFF)
	cp $(TOP_DIR)/final.gds   $(HANDOFF)/$(TOP).gds
	cp $(TOP_DIR)/final.v     $(HANDOFF)/$(TOP).v
	cp $(TOP_DIR)/final.spef  $(HANDOFF)/$(TOP).spef
	cp $(PART_DIR)/final.gds  $(HANDOFF)/$(PART).gds
	cp $(PART_DIR)/final.v    $(HANDOFF)/$(PART).v
	cp $(PART_DIR)/final.spef $(HANDOFF)/$(PART).spef
	cp $(PART_DIR)/$(PART).lef $(PART_DIR)/$(PART)_slow.lib $(PART_DIR)/$(PART)_typical.lib \
	  $(PART_DIR)/$(PART)_fast.lib $(HANDOFF)/
	cp $(PART_DIR)/scan_chains.txt $(HANDOFF)/$(PART)_scan_chains.txt
	cp $(TOP_DIR)/scan_chains.txt  $(HANDOFF)/$(TOP)_scan_chains.txt
	for mode in $(MODES); do \
	  $(part_env) SIGNOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(PART)_$$mode.sdc \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/$(PART)_$$mode.sdc.log 2>&1 || exit 1; \
	  $(top_env) SIGNOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$(TOP)_$$mode.sdc \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/$(TOP)_$$mode.sdc.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Not part of CI. Every level is rebuilt and signed off, then the project's
# own checks run. Each step runs even after an earlier one failed, and its
# name goes into a list. The target fails if the list is not empty. Each step
# stands on a line of its own, so that make -n runs only the inner makes.
SIGNOFF_OUT  := $(BUILD)/signoff
FAILED       := $(SIGNOFF_OUT)/failed_steps.txt

signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(FAILED)
	$(MAKE) gds THREADS=$(THREADS) || echo gds >> $(FAILED)
	signoff run signoff/$(PART).toml --out $(SIGNOFF_OUT)/$(PART) -j $(THREADS) || echo signoff_$(PART) >> $(FAILED)
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT)/$(TOP) -j $(THREADS) || echo signoff_$(TOP) >> $(FAILED)
	env PART_SIGNOFF=$(SIGNOFF_OUT)/$(PART) TOP_SIGNOFF=$(SIGNOFF_OUT)/$(TOP) \
	  bash tests/flat_timing/run_flat_timing.sh || echo flat_timing >> $(FAILED)
	bash tests/scan_shift/run_scan_shift.sh || echo scan_shift >> $(FAILED)
	tclsh tests/slvt_share/slvt_share.tcl $(PART)=$(PART_DIR)/final.v $(TOP)=$(TOP_DIR)/final.v \
	  || echo slvt_share >> $(FAILED)
	bash tests/latency/run_latency.sh || echo latency >> $(FAILED)
	bash tests/four_state/run_four_state.sh || echo four_state >> $(FAILED)
	$(MAKE) check-floorplan || echo check_floorplan >> $(FAILED)
	@if [ -s $(FAILED) ]; then echo "make signoff: failed steps: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi
	@echo "make signoff: every step passed"
