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

# The core clock's period in ps, the engine's grade: 1000 (1 GHz) or 1111
# (900 MHz). The constraints read it, so every stage that reads them takes
# it in its command, and a new period reruns them.
CORE_PERIOD_PS ?= 1000
PERIOD_ENV   := env CORE_PERIOD_PS=$(CORE_PERIOD_PS)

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
SDC_COMMON   := $(wildcard constraints/common.sdc constraints/macros.sdc constraints/macro_timing.tcl)

FLOW_COMMON  := flow/setup.tcl flow/stage.sh
PLACE_COMMON := $(FLOW_COMMON) flow/place_settings.tcl flow/control_nets.tcl flow/spares.tcl flow/gates_at_registers.tcl
SCAN_COMMON  := flow/scan_chains.tcl flow/scan_trace.tcl flow/scan_restitch.tcl
ROUTE_COMMON := $(PLACE_COMMON) $(REPAIR_HOOK) flow/report_stage.tcl flow/test_modes.tcl flow/balance_trees.tcl flow/balance_partitions.tcl flow/mend_hold.tcl flow/edge_margins.tcl flow/useful_skew.tcl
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

export PLATFORM_DIR THREADS CORE_PERIOD_PS

# A netlist named on the command line is taken as it is, without synthesis.
PART_SYNTH   := $(if $(filter command line,$(origin PART_NETLIST)),,synth-part)
TOP_SYNTH    := $(if $(filter command line,$(origin TOP_NETLIST)),,synth-top)

.NOTPARALLEL:

.PHONY: all ci eco eco-part eco-top prove-synth-part prove-placed-part synth synth-part synth-top floorplan floorplan-part floorplan-top \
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
	  $(PERIOD_ENV) $(SYNTH_RUN) $(PART)

synth-top:
	$(STAGE) $(BUILD)/syn/$(TOP)/.synth.stamp $(BUILD)/syn/$(TOP)/synth.log \
	  "$(RTL) tools/synth.tcl $(TOP_SDC) $(SDC_COMMON)" "$(TOP_NETLIST)" \
	  $(PERIOD_ENV) $(SYNTH_RUN) $(TOP)

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
part_env = $(PERIOD_ENV) LEVEL=$(PART) RESULTS_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC=$(PART_SDC)

floorplan-part: $(PART_SYNTH)
	$(STAGE) $(PART_DIR)/.1_floorplan.stamp $(PART_DIR)/1_floorplan.log \
	  "$(PART_NETLIST) $(PART_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(PART).cfg.tcl flow/floorplan_part.tcl flow/grid_part.tcl" \
	  "$(PART_DIR)/1_floorplan.odb" $(part_env) $(PNR_RUN) flow/floorplan_part.tcl
	$(STAGE) $(PART_DIR)/.2_scan.stamp $(PART_DIR)/2_scan.log \
	  "$(PART_DIR)/1_floorplan.def $(PART_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(PART).cfg.tcl flow/scan_swap.tcl" \
	  "$(PART_DIR)/2_scan.odb" $(part_env) $(PNR_RUN) flow/scan_swap.tcl

gplace-part: floorplan-part
	$(STAGE) $(PART_DIR)/.3_gplace.stamp $(PART_DIR)/3_gplace.log \
	  "$(PART_DIR)/2_scan.def $(PART_SDC) $(SDC_COMMON) $(PLACE_COMMON) flow/$(PART).cfg.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/scan_trace.tcl" \
	  "$(PART_DIR)/3_gplace.odb" $(part_env) $(PNR_RUN) flow/place_global.tcl

place-part: gplace-part
	$(STAGE) $(PART_DIR)/.4_place.stamp $(PART_DIR)/4_place.log \
	  "$(PART_DIR)/3_gplace.def $(PART_SDC) $(SDC_COMMON) $(PLACE_COMMON) $(REPORT_HOOK) flow/$(PART).cfg.tcl flow/place.tcl" \
	  "$(PART_DIR)/4_place.odb" $(part_env) $(PNR_RUN) flow/place.tcl

cts-part: place-part
	$(STAGE) $(PART_DIR)/.5_cts.stamp $(PART_DIR)/5_cts.log \
	  "$(PART_DIR)/4_place.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) $(SCAN_COMMON) flow/$(PART).cfg.tcl flow/cts.tcl" \
	  "$(PART_DIR)/5_cts.odb $(PART_DIR)/scan_chains.txt" $(part_env) CORNER=both $(PNR_RUN) flow/cts.tcl
	$(STAGE) $(PART_DIR)/.bench_chains.stamp $(PART_DIR)/bench_chains.log \
	  "$(PART_DIR)/scan_chains.txt flow/bench_chains.py" "$(PART_DIR)/scan_chains_bench.txt" \
	  python3 flow/bench_chains.py part $(PART_DIR)/scan_chains.txt $(PART_DIR)/scan_chains_bench.txt

groute-part: cts-part
	$(STAGE) $(PART_DIR)/.6_groute.stamp $(PART_DIR)/6_groute.log \
	  "$(PART_DIR)/5_cts.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/groute.tcl" \
	  "$(PART_DIR)/6_groute.odb" $(part_env) CORNER=both $(PNR_RUN) flow/groute.tcl

route-part: groute-part
	$(STAGE) $(PART_DIR)/.7_route.stamp $(PART_DIR)/7_route.log \
	  "$(PART_DIR)/6_groute.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/route.tcl" \
	  "$(PART_DIR)/7_route.odb" $(part_env) CORNER=both $(PNR_RUN) flow/route.tcl

# Timing ECO on the routed database
eco-part: route-part
	$(STAGE) $(PART_DIR)/.7_eco.stamp $(PART_DIR)/7_eco.log \
	  "$(PART_DIR)/7_route.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/eco.tcl" \
	  "$(PART_DIR)/7_eco.odb" $(part_env) CORNER=both $(PNR_RUN) flow/eco.tcl

finish-part: eco-part
	$(STAGE) $(PART_DIR)/.final.stamp $(PART_DIR)/final.log \
	  "$(PART_DIR)/7_eco.def $(PART_SDC) $(SDC_COMMON) $(ROUTE_COMMON) flow/$(PART).cfg.tcl flow/finish.tcl" \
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
	  "$(VIEW_INPUTS)" "$(PART_DIR)/$(PART).lef $(PART_DIR)/$(PART)_slow.lib $(PART_DIR)/$(PART)_slow.insertion" \
	  $(part_env) CORNER=slow VIEW_STAGE=$(VIEW_STAGE) BLOCK_VIEWS=1 $(PNR_RUN) flow/abstract.tcl
	$(STAGE) $(PART_DIR)/.abstract_typical.stamp $(PART_DIR)/abstract_typical.log \
	  "$(VIEW_INPUTS)" "$(PART_DIR)/$(PART)_typical.lib $(PART_DIR)/$(PART)_typical.insertion" \
	  $(part_env) CORNER=typical VIEW_STAGE=$(VIEW_STAGE) BLOCK_VIEWS=1 $(PNR_RUN) flow/abstract.tcl
	$(STAGE) $(PART_DIR)/.abstract_fast.stamp $(PART_DIR)/abstract_fast.log \
	  "$(VIEW_INPUTS)" "$(PART_DIR)/$(PART)_fast.lib $(PART_DIR)/$(PART)_fast.insertion" \
	  $(part_env) CORNER=fast VIEW_STAGE=$(VIEW_STAGE) BLOCK_VIEWS=1 $(PNR_RUN) flow/abstract.tcl

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
top_env  = $(PERIOD_ENV) LEVEL=$(TOP) RESULTS_DIR=$(TOP_DIR) PART_DIR=$(PART_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC)
TOP_VIEWS = $(PART_DIR)/$(PART).lef $(PART_DIR)/$(PART)_slow.lib $(PART_DIR)/$(PART)_fast.lib
TOP_INSERTION = $(PART_DIR)/$(PART)_slow.insertion $(PART_DIR)/$(PART)_fast.insertion

floorplan-top: $(TOP_SYNTH) abstract
	$(STAGE) $(TOP_DIR)/.1_floorplan.stamp $(TOP_DIR)/1_floorplan.log \
	  "$(TOP_NETLIST) $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(FLOW_COMMON) flow/$(TOP).cfg.tcl flow/floorplan_top.tcl flow/grid_top.tcl flow/bump_sources.tcl" \
	  "$(TOP_DIR)/1_floorplan.odb" $(top_env) $(PNR_RUN) flow/floorplan_top.tcl
	@cmp -s $(TOP_DIR)/bumps.toml signoff/$(TOP)_bumps.toml || \
	  { echo "signoff/$(TOP)_bumps.toml differs from the floorplan's $(TOP_DIR)/bumps.toml: copy it over"; exit 1; }
	$(STAGE) $(TOP_DIR)/.2_scan.stamp $(TOP_DIR)/2_scan.log \
	  "$(TOP_DIR)/1_floorplan.def $(TOP_SDC) $(SDC_COMMON) $(FLOW_COMMON) flow/$(TOP).cfg.tcl flow/scan_swap.tcl" \
	  "$(TOP_DIR)/2_scan.odb" $(top_env) $(PNR_RUN) flow/scan_swap.tcl

gplace-top: floorplan-top
	$(STAGE) $(TOP_DIR)/.3_gplace.stamp $(TOP_DIR)/3_gplace.log \
	  "$(TOP_DIR)/2_scan.def $(TOP_SDC) $(SDC_COMMON) $(PLACE_COMMON) flow/$(TOP).cfg.tcl flow/place_global.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/scan_trace.tcl $(PART_DIR)/scan_chains.txt" \
	  "$(TOP_DIR)/3_gplace.odb" $(top_env) $(PNR_RUN) flow/place_global.tcl

place-top: gplace-top
	$(STAGE) $(TOP_DIR)/.4_place.stamp $(TOP_DIR)/4_place.log \
	  "$(TOP_DIR)/3_gplace.def $(TOP_SDC) $(SDC_COMMON) $(PLACE_COMMON) $(REPORT_HOOK) flow/$(TOP).cfg.tcl flow/place.tcl" \
	  "$(TOP_DIR)/4_place.odb" $(top_env) $(PNR_RUN) flow/place.tcl

cts-top: place-top
	$(STAGE) $(TOP_DIR)/.5_cts.stamp $(TOP_DIR)/5_cts.log \
	  "$(TOP_DIR)/4_place.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(TOP_INSERTION) $(ROUTE_COMMON) $(SCAN_COMMON) $(PART_DIR)/scan_chains.txt flow/$(TOP).cfg.tcl flow/balance_levels.tcl flow/cts.tcl" \
	  "$(TOP_DIR)/5_cts.odb $(TOP_DIR)/scan_chains.txt" $(top_env) CORNER=both $(PNR_RUN) flow/cts.tcl
	$(STAGE) $(TOP_DIR)/.bench_chains.stamp $(TOP_DIR)/bench_chains.log \
	  "$(TOP_DIR)/scan_chains.txt $(PART_DIR)/scan_chains.txt flow/bench_chains.py" "$(TOP_DIR)/scan_chains_bench.txt" \
	  python3 flow/bench_chains.py top $(TOP_DIR)/scan_chains.txt $(PART_DIR)/scan_chains.txt $(TOP_DIR)/scan_chains_bench.txt

groute-top: cts-top
	$(STAGE) $(TOP_DIR)/.6_groute.stamp $(TOP_DIR)/6_groute.log \
	  "$(TOP_DIR)/5_cts.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/groute.tcl" \
	  "$(TOP_DIR)/6_groute.odb" $(top_env) CORNER=both $(PNR_RUN) flow/groute.tcl

route-top: groute-top
	$(STAGE) $(TOP_DIR)/.7_route.stamp $(TOP_DIR)/7_route.log \
	  "$(TOP_DIR)/6_groute.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/route.tcl" \
	  "$(TOP_DIR)/7_route.odb" $(top_env) CORNER=both $(PNR_RUN) flow/route.tcl

eco-top: route-top
	$(STAGE) $(TOP_DIR)/.7_eco.stamp $(TOP_DIR)/7_eco.log \
	  "$(TOP_DIR)/7_route.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(TOP_INSERTION) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/balance_levels.tcl flow/eco.tcl" \
	  "$(TOP_DIR)/7_eco.odb" $(top_env) CORNER=both $(PNR_RUN) flow/eco.tcl

finish-top: eco-top
	$(STAGE) $(TOP_DIR)/.final.stamp $(TOP_DIR)/final.log \
	  "$(TOP_DIR)/7_eco.def $(TOP_SDC) $(SDC_COMMON) $(TOP_VIEWS) $(ROUTE_COMMON) flow/$(TOP).cfg.tcl flow/finish.tcl" \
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

eco: eco-part eco-top

finish: finish-part finish-top

gds: gds-part gds-top

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# The check reads the detailed placement, or the global one in CI.
CHECK_STAGE  ?= 4_place

check-floorplan: check-floorplan-part check-floorplan-top
	@echo "FLOORPLAN PASS: $(PART) and $(TOP)"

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
VIEWS        := $(BUILD)/views
MODES        := func shift capture
SDC_HELPER   := /opt/signoff/sdc.tcl

.PHONY: views abstract-top handoff-sdc check-handoff-sdc check-spares signoff insertion leakage path-classes

abstract-top: finish-top
	$(STAGE) $(TOP_DIR)/.abstract.stamp $(TOP_DIR)/abstract.log \
	  "$(TOP_DIR)/final.def $(FLOW_COMMON) flow/$(TOP).cfg.tcl flow/abstract_top.tcl" \
	  "$(TOP_DIR)/$(TOP).lef" $(top_env) $(PNR_RUN) flow/abstract_top.tcl

# The SDC of each mode is written by the timer from the committed SDC, so
# that it stands without the sign-off helper that the committed one sources.
# The written reasons of its exceptions stay in constraints/.
handoff-sdc: finish-part finish-top
	for mode in $(MODES); do \
	  $(STAGE) $(PART_DIR)/.$(PART)_$$mode.stamp $(PART_DIR)/$(PART)_$$mode.log \
	    "$(PART_DIR)/final.def $(PART_DIR)/final.spef $(PART_SDC) $(SDC_COMMON) $(SDC_HELPER) $(FLOW_COMMON) flow/$(PART).cfg.tcl flow/handoff_sdc.tcl" \
	    "$(PART_DIR)/$(PART)_$$mode.sdc" \
	    $(part_env) SIGNOFF_MODE=$$mode HANDOFF_SDC=$(PART_DIR)/$(PART)_$$mode.sdc $(PNR_RUN) flow/handoff_sdc.tcl || exit 1; \
	  $(STAGE) $(TOP_DIR)/.$(TOP)_$$mode.stamp $(TOP_DIR)/$(TOP)_$$mode.log \
	    "$(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_SDC) $(SDC_COMMON) $(SDC_HELPER) $(TOP_VIEWS) $(FLOW_COMMON) flow/$(TOP).cfg.tcl flow/handoff_sdc.tcl" \
	    "$(TOP_DIR)/$(TOP)_$$mode.sdc" \
	    $(top_env) SIGNOFF_MODE=$$mode HANDOFF_SDC=$(TOP_DIR)/$(TOP)_$$mode.sdc $(PNR_RUN) flow/handoff_sdc.tcl || exit 1; \
	done

# Each view as its name in the hand-off, the file it is copied from and the
# target that builds that file
VIEW_FILES   := $(PART).lef:$(PART_DIR)/$(PART).lef:abstract \
                $(PART)_slow.lib:$(PART_DIR)/$(PART)_slow.lib:abstract \
                $(PART)_typical.lib:$(PART_DIR)/$(PART)_typical.lib:abstract \
                $(PART)_fast.lib:$(PART_DIR)/$(PART)_fast.lib:abstract \
                $(PART).gds:$(PART_DIR)/final.gds:gds-part \
                $(PART).v:$(PART_DIR)/final.v:finish-part \
                $(PART).spef:$(PART_DIR)/final.spef:finish-part \
                $(PART)_scan_chains.txt:$(PART_DIR)/scan_chains.txt:cts-part \
                $(TOP).gds:$(TOP_DIR)/final.gds:gds-top \
                $(TOP).lef:$(TOP_DIR)/$(TOP).lef:abstract-top \
                $(TOP).v:$(TOP_DIR)/final.v:finish-top \
                $(TOP).spef:$(TOP_DIR)/final.spef:finish-top \
                $(TOP)_scan_chains.txt:$(TOP_DIR)/scan_chains.txt:cts-top \
                $(foreach level,$(PART) $(TOP),$(foreach mode,$(MODES), \
                  $(level)_$(mode).sdc:$(BUILD)/$(level)/$(level)_$(mode).sdc:handoff-sdc))
VIEW_ROW     := printf '%-28s  %-42s  %s\n'

views: gds abstract abstract-top handoff-sdc
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	echo "Hand-off views of $(TOP), written by make views." > $(VIEWS)/README
	echo >> $(VIEWS)/README
	$(VIEW_ROW) View Source "Make target" >> $(VIEWS)/README
	for view in $(VIEW_FILES); do \
	  IFS=: read -r name source target <<< "$$view"; \
	  cp $$source $(VIEWS)/$$name || exit 1; \
	  $(VIEW_ROW) $$name $$source $$target >> $(VIEWS)/README; \
	done
	echo >> $(VIEWS)/README
	echo "IR results are not copied here. They come from the sign-off command's ir check of each level at the functional and the shift load (make signoff, and signoff run signoff/LEVEL.toml -D load=shift), in report.json and ir/ of build/signoff/LEVEL." >> $(VIEWS)/README
	$(MAKE) check-handoff-sdc THREADS=$(THREADS)

# Clock insertion of both levels by mode and corner: a report, no check
insertion:
	env TIMER="$(PNR_RUN)" STAGE=$(or $(INSERTION_STAGE),final) PARASITICS=$(or $(INSERTION_PARASITICS),estimated) \
	  bash tests/insertion/run_insertion.sh

# Leakage and threshold flavours of both routed levels at SS, TT and FF: a
# report, no check. LEAKAGE_BUILD names another build folder.
leakage:
	env TIMER="$(PNR_RUN)" bash tests/leakage/run_leakage.sh

# Path classes of both routed levels in func at SS: the setup endpoints
# below CLASS_SLACK_PS (default 0), grouped by the class of their path
CLASS_SLACK_PS ?= 0
path-classes:
	mkdir -p $(BUILD)/classes
	$(part_env) LEVEL=$(PART) CLASS_ODB=$(PART_DIR)/final.odb CLASS_SPEF=$(PART_DIR)/final.spef CLASS_TREE=1 \
	  CLASS_SLACK_PS=$(CLASS_SLACK_PS) CLASS_OUT=$(BUILD)/classes/$(PART).txt RESULTS_DIR=$(BUILD)/classes \
	  $(PNR_RUN) flow/path_classes.tcl > $(BUILD)/classes/$(PART).log 2>&1
	$(top_env) CLASS_ODB=$(TOP_DIR)/final.odb CLASS_SPEF=$(TOP_DIR)/final.spef CLASS_TREE=1 \
	  CLASS_SLACK_PS=$(CLASS_SLACK_PS) CLASS_OUT=$(BUILD)/classes/$(TOP).txt RESULTS_DIR=$(BUILD)/classes \
	  $(PNR_RUN) flow/path_classes.tcl > $(BUILD)/classes/$(TOP).log 2>&1
	cat $(BUILD)/classes/$(PART).txt $(BUILD)/classes/$(TOP).txt

# Spare cells of both routed levels, by kind and region, with the largest
# distance from a register to a cluster
check-spares:
	bash tests/spares/run_spares.sh

# Each written SDC against the committed one, on the routed database
check-handoff-sdc:
	env TIMER="$(PNR_RUN)" SDC_DIR=$(VIEWS) bash tests/handoff_sdc/run_handoff_sdc.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Not part of CI. Every level is rebuilt to GDS with its views, then both
# levels are signed off at both loads and the project's own checks run
# (flow/signoff_all.sh), which ends with one line for each. SIGNOFF_ARGS
# reaches the whole runs, for example --record.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6

signoff: gds abstract views
	env THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	  bash flow/signoff_all.sh
