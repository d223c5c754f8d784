SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD ?= build
LANE := $(BUILD)/bbfb_lane
TOP := $(BUILD)/bbfb

# Every run uses the same thread count so that its results repeat.
NUM_THREADS := 4
export NUM_THREADS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash
STAMP := STAMP_VARS="NUM_THREADS" flow/stamp.sh

.PHONY: all lane top ci-flow help FORCE
FORCE:

all: lane top

help:
	@echo "make lane | top | all"
	@echo "make synth-lane floorplan-lane pdn-lane gplace-lane scan-lane place-lane abstract-lane image-lane"
	@echo "make synth-top floorplan-top pdn-top gplace-top scan-top place-top image-top"
	@echo "make cts-lane route-lane eco-lane final-lane | cts-top route-top eco-top final-top abstract-top"
	@echo "make signoff handoff check-flat-timing check-level-shares (with -bad cases)"
	@echo "make ci-flow check-floorplan check-floorplan-bad | check-floorplan-lane check-floorplan-top"

# sources
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
rtl_glob := $(filter-out rtl/common/model/%,$(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
lane_rtl := $(or $(wildcard $(call design_files,designs/bbfb_lane.json)),$(rtl_glob)) $(wildcard designs/bbfb_lane.json)
top_rtl := $(or $(wildcard $(call design_files,design.json)),$(rtl_glob)) $(wildcard design.json)
synth_scripts := $(wildcard flow/synth/*) flow/settings/synth.tcl

# the lane's abstract and timing views, and the stage they are written from
# CI writes them from the placed lane, because it does not route.
lane_views := $(LANE)/bbfb_lane.lef $(LANE)/bbfb_lane_ss.lib
ABSTRACT_SOURCE ?= 8_final
abstract_source := $(ABSTRACT_SOURCE)

# $(call run,LEVEL,LOG,COMMAND) runs one tool session with its log in LEVEL/logs
define run
@mkdir -p $(BUILD)/$(1)/logs
@start=$$(date +%s); \
  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) LANE_DIR=$(LANE) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 40 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.log
endef

# content stamps
$(BUILD)/%/.stamp/synth: $(synth_scripts) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(LANE)/.stamp/synth: $(lane_rtl)
$(TOP)/.stamp/synth: $(top_rtl)

$(BUILD)/%/.stamp/floorplan: $(BUILD)/%/1_synth.v flow/pnr/floorplan.tcl flow/scan/replace.tcl flow/pnr/setup.tcl flow/settings/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/.stamp/floorplan: $(lane_views)

$(BUILD)/%/.stamp/pdn: $(BUILD)/%/2_floorplan.odb flow/pnr/pdn.tcl flow/pnr/setup.tcl flow/settings/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/gplace: $(BUILD)/%/3_pdn.odb flow/pnr/gplace.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/constraints/%_func.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/.stamp/gplace: $(lane_views)

$(BUILD)/%/.stamp/scan: $(BUILD)/%/4_gplace.odb flow/scan/stitch.tcl flow/pnr/setup.tcl flow/settings/%.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/place: $(BUILD)/%/4_scan.odb flow/pnr/place.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/constraints/%_func.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(TOP)/.stamp/place: $(lane_views)

$(LANE)/.stamp/abstract: $(LANE)/$(abstract_source).odb flow/pnr/abstract.tcl flow/pnr/setup.tcl flow/settings/bbfb_lane.tcl flow/constraints/bbfb_lane_views.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# stages
$(BUILD)/%/1_synth.v: $(BUILD)/%/.stamp/synth
	$(call run,$*,1_synth,yosys -c flow/synth/synth.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/.stamp/floorplan
	$(call run,$*,2_floorplan,$(OPENROAD) flow/pnr/floorplan.tcl)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/.stamp/pdn
	$(call run,$*,3_pdn,$(OPENROAD) flow/pnr/pdn.tcl)

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/.stamp/gplace
	$(call run,$*,4_gplace,$(OPENROAD) flow/pnr/gplace.tcl)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/.stamp/scan
	$(call run,$*,4_scan,$(OPENROAD) flow/scan/stitch.tcl)

$(BUILD)/%/5_place.odb: $(BUILD)/%/.stamp/place
	$(call run,$*,5_place,$(OPENROAD) flow/pnr/place.tcl)

$(BUILD)/%/5_place.png: $(BUILD)/%/5_place.odb flow/pnr/image.tcl
	$(call run,$*,5_place_image,STAGE=5_place $(OPENROAD_GUI) flow/pnr/image.tcl)

# The lane's abstract and timing views for the top, one corner a session.
$(LANE)/bbfb_lane.lef $(LANE)/bbfb_lane_ss.lib $(LANE)/bbfb_lane_tt.lib $(LANE)/bbfb_lane_ff.lib &: $(LANE)/.stamp/abstract
	$(call run,bbfb_lane,abstract_lef,STAGE=$(abstract_source) $(OPENROAD) flow/pnr/abstract.tcl)
	$(call run,bbfb_lane,abstract_ss,STAGE=$(abstract_source) CORNER=SS $(OPENROAD) flow/pnr/abstract.tcl)
	$(call run,bbfb_lane,abstract_tt,STAGE=$(abstract_source) CORNER=TT $(OPENROAD) flow/pnr/abstract.tcl)
	$(call run,bbfb_lane,abstract_ff,STAGE=$(abstract_source) CORNER=FF $(OPENROAD) flow/pnr/abstract.tcl)

# stage targets by level
stages := synth floorplan pdn gplace scan place
stage_file_synth := 1_synth.v
stage_file_floorplan := 2_floorplan.odb
stage_file_pdn := 3_pdn.odb
stage_file_gplace := 4_gplace.odb
stage_file_scan := 4_scan.odb
stage_file_place := 5_place.odb

.PHONY: $(foreach stage,$(stages) image,$(stage)-lane $(stage)-top) abstract-lane
$(foreach stage,$(stages),$(eval $(stage)-lane: $(LANE)/$(stage_file_$(stage))))
$(foreach stage,$(stages),$(eval $(stage)-top: $(TOP)/$(stage_file_$(stage))))
image-lane: $(LANE)/5_place.png
image-top: $(TOP)/5_place.png
abstract-lane: $(lane_views)

lane: place-lane abstract-lane image-lane check-floorplan-lane
top: place-top image-top check-floorplan-top

# checks
.PHONY: check-floorplan check-floorplan-bad check-floorplan-lane check-floorplan-top

# CI holds the lane as its flow leaves it, after scan stitching.
check-floorplan: $(LANE)/4_scan.odb $(LANE)/1_synth.v
	$(call run,bbfb_lane,check_floorplan_scan,CHECK_STAGE=4_scan $(OPENROAD) scripts/check_floorplan.tcl)

# The check must refuse a settings file with a wrong utilization and a misplaced macro.
check-floorplan-bad: $(LANE)/4_scan.odb $(LANE)/1_synth.v
	@mkdir -p $(LANE)/logs
	@if LEVEL=bbfb_lane BUILD_DIR=$(LANE) CHECK_STAGE=4_scan PNR_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad settings file"; exit 1; \
	fi
	@grep '^FAIL' $(LANE)/logs/check_floorplan_bad.log

check-floorplan-lane: $(LANE)/5_place.odb $(LANE)/1_synth.v
	$(call run,bbfb_lane,check_floorplan,CHECK_STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl)

check-floorplan-top: $(TOP)/5_place.odb $(TOP)/1_synth.v
	$(call run,bbfb,check_floorplan,CHECK_STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl)

# CI takes the lane through global placement and scan stitching.
ci-flow: $(LANE)/4_scan.odb $(LANE)/1_synth.v
	$(call run,bbfb_lane,ci_check,STAGE=4_scan $(OPENROAD) flow/pnr/check.tcl)
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|not allowed|matches nothing)' $(LANE)/logs/ci_check.log; then \
	  echo "bbfb_lane: a constraint matches nothing"; exit 1; \
	fi

# project checks on the RTL
.PHONY: check-four-state check-four-state-bad check-latency check-latency-bad
check-four-state:
	python3 scripts/four_state_check.py
check-four-state-bad:
	python3 tests/cases/four_state_unreset_register.py
check-latency:
	python3 scripts/lane_latency.py
check-latency-bad:
	python3 tests/cases/lane_latency_against_rule.py

# clock tree, routing and final stage
# The tree and the router take more threads than the placer. The top runs
# alone after its lane, so it takes twelve. Each count is fixed, so that a
# level's results repeat.
route_threads_bbfb_lane := 8
route_threads_bbfb := 12

$(BUILD)/%/.stamp/cts: $(BUILD)/%/5_place.odb flow/pnr/cts.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/settings/%_route.tcl flow/constraints/%_func.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/route: $(BUILD)/%/6_cts.odb flow/pnr/route.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/settings/%_route.tcl flow/constraints/%_func.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/eco: $(BUILD)/%/7_route.odb flow/pnr/eco.tcl flow/pnr/scan_clock.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/settings/%_route.tcl flow/settings/%_eco.tcl flow/constraints/%_func.sdc flow/constraints/%_shift.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/swap: $(BUILD)/%/7_eco.odb flow/pnr/eco_swap.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/settings/%_eco.tcl flow/constraints/%_func.sdc flow/constraints/%_shift.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/trim: $(BUILD)/%/7_swap.odb flow/pnr/eco_trim.tcl flow/pnr/func_guard.tcl flow/pnr/guard_hold.tcl flow/settings/bbfb_trim.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/settings/%_route.tcl flow/settings/%_eco.tcl flow/constraints/%_shift.sdc flow/constraints/common.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/grid: $(BUILD)/%/7_trim.odb flow/pnr/grid_eco.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/.stamp/final: $(BUILD)/%/7_grid.odb flow/pnr/final.tcl flow/pnr/setup.tcl flow/settings/%.tcl flow/settings/%_route.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(BUILD)/%/6_cts.odb: $(BUILD)/%/.stamp/cts
	$(call run,$*,6_cts,NUM_THREADS=$(route_threads_$*) $(OPENROAD) flow/pnr/cts.tcl)

$(BUILD)/%/7_route.odb: $(BUILD)/%/.stamp/route
	$(call run,$*,7_route,NUM_THREADS=$(route_threads_$*) $(OPENROAD) flow/pnr/route.tcl)

# The last violations are repaired on the routed database, against extracted parasitics.
# A level that skips one of these stages copies its database, and Tcl's copy
# keeps the old date, so each stage's database is touched once it is written.
$(BUILD)/%/7_eco.odb: $(BUILD)/%/.stamp/eco
	$(call run,$*,7_eco_shift,ECO_MODE=shift NUM_THREADS=$(route_threads_$*) $(OPENROAD) flow/pnr/eco.tcl)
	$(call run,$*,7_eco,ECO_MODE=func NUM_THREADS=$(route_threads_$*) $(OPENROAD) flow/pnr/eco.tcl)
	@touch $@

# Hold misses left by the ECO's routing go to a slower flavour of their launching register.
$(BUILD)/%/7_swap.odb: $(BUILD)/%/.stamp/swap
	$(call run,$*,7_swap_shift,SWAP_MODE=shift $(OPENROAD) flow/pnr/eco_swap.tcl)
	$(call run,$*,7_swap,SWAP_MODE=func $(OPENROAD) flow/pnr/eco_swap.tcl)
	@touch $@

# The shift balance of a level's clock trees is trimmed on the routed database,
# and hold is mended in both modes, shift first, off the nets that the
# functional mode needs (flow/pnr/func_guard.tcl).
$(BUILD)/%/7_trim.odb: $(BUILD)/%/.stamp/trim
	$(call run,$*,7_trim_guard,GUARD_SOURCE=7_swap GUARD_SPEF=7_eco GUARD_OUT=7_trim_guard $(OPENROAD) flow/pnr/func_guard.tcl)
	$(call run,$*,7_trim_shift,TRIM_MODE=shift NUM_THREADS=$(route_threads_$*) $(OPENROAD) flow/pnr/eco_trim.tcl)
	$(call run,$*,7_trim,TRIM_MODE=func NUM_THREADS=$(route_threads_$*) $(OPENROAD) flow/pnr/eco_trim.tcl)
	@touch $@

# The top's side of the lane boundary is mended on the routed top after the
# trim: slew at the lane inputs and hold out of the lanes (flow/pnr/eco_port.tcl),
# shift first. The lane takes no such stage.
$(TOP)/.stamp/port: $(TOP)/7_trim.odb flow/pnr/eco_port.tcl flow/pnr/func_guard.tcl flow/pnr/guard_hold.tcl flow/settings/bbfb_trim.tcl flow/pnr/setup.tcl flow/settings/bbfb.tcl flow/settings/bbfb_route.tcl \
    flow/settings/bbfb_eco.tcl flow/settings/bbfb_port.tcl flow/constraints/bbfb_func.sdc flow/constraints/bbfb_shift.sdc \
    flow/constraints/common.sdc $(LANE)/bbfb_lane_ss.lib $(LANE)/bbfb_lane_tt.lib $(LANE)/bbfb_lane_ff.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/7_port.odb: $(TOP)/.stamp/port
	$(call run,bbfb,7_port_guard,GUARD_SOURCE=7_trim GUARD_SPEF=7_trim GUARD_OUT=7_port_guard $(OPENROAD) flow/pnr/func_guard.tcl)
	$(call run,bbfb,7_port_shift,PORT_MODE=shift NUM_THREADS=$(route_threads_bbfb) $(OPENROAD) flow/pnr/eco_port.tcl)
	$(call run,bbfb,7_port,PORT_MODE=func NUM_THREADS=$(route_threads_bbfb) $(OPENROAD) flow/pnr/eco_port.tcl)
	@touch $@

# Transition at the lane inputs is mended on the routed top after the port ECO,
# with strong repeaters and a setup repair after them (flow/pnr/eco_slew.tcl).
$(TOP)/.stamp/slew: $(TOP)/7_port.odb flow/pnr/eco_slew.tcl flow/pnr/setup.tcl flow/settings/bbfb.tcl flow/settings/bbfb_route.tcl \
    flow/settings/bbfb_eco.tcl flow/settings/bbfb_slew.tcl flow/constraints/bbfb_func.sdc flow/constraints/common.sdc \
    $(LANE)/bbfb_lane_ss.lib $(LANE)/bbfb_lane_tt.lib $(LANE)/bbfb_lane_ff.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/7_slew.odb: $(TOP)/.stamp/slew
	$(call run,bbfb,7_slew,NUM_THREADS=$(route_threads_bbfb) $(OPENROAD) flow/pnr/eco_slew.tcl)
	@touch $@

# Transition misses left on the routed top are mended by splitting the loads
# of the buffer that drives them (flow/pnr/eco_split.tcl).
$(TOP)/.stamp/split: $(TOP)/7_slew.odb flow/pnr/eco_split.tcl flow/pnr/setup.tcl flow/settings/bbfb.tcl flow/settings/bbfb_route.tcl \
    flow/constraints/bbfb_func.sdc flow/constraints/common.sdc $(LANE)/bbfb_lane_ss.lib $(LANE)/bbfb_lane_tt.lib $(LANE)/bbfb_lane_ff.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/7_split.odb: $(TOP)/.stamp/split
	$(call run,bbfb,7_split,NUM_THREADS=$(route_threads_bbfb) $(OPENROAD) flow/pnr/eco_split.tcl)
	@touch $@

# The top's hold chains are recast as delay cells on the routed top
# (flow/pnr/eco_hold.tcl), from a plan made on each mode and corner's slack,
# and the result is timed again in each.
$(TOP)/.stamp/hold: $(TOP)/7_split.odb flow/pnr/eco_hold.tcl flow/pnr/hold_slack.tcl flow/pnr/hold_slack.sh flow/pnr/hold_plan.py \
    flow/pnr/setup.tcl flow/settings/bbfb.tcl flow/settings/bbfb_route.tcl flow/settings/bbfb_hold.tcl flow/constraints/bbfb_func.sdc \
    flow/constraints/bbfb_shift.sdc flow/constraints/common.sdc $(LANE)/bbfb_lane_ss.lib $(LANE)/bbfb_lane_tt.lib $(LANE)/bbfb_lane_ff.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/7_hold.odb: $(TOP)/.stamp/hold
	$(call run,bbfb,7_hold_slack,flow/pnr/hold_slack.sh 7_split)
	$(call run,bbfb,7_hold_plan,python3 flow/pnr/hold_plan.py flow/settings/bbfb_hold.tcl $(TOP)/reports 7_split $(TOP)/reports/7_hold_plan.txt)
	$(call run,bbfb,7_hold,NUM_THREADS=$(route_threads_bbfb) $(OPENROAD) flow/pnr/eco_hold.tcl)
	@touch $@

# A recast that misses timing stops the flow here and keeps its database.
$(TOP)/reports/7_hold_check.txt: $(TOP)/7_hold.odb
	$(call run,bbfb,7_hold_check_slack,flow/pnr/hold_slack.sh 7_hold)
	$(call run,bbfb,7_hold_check,python3 flow/pnr/hold_plan.py --check $(TOP)/reports 7_hold $@)

$(TOP)/.stamp/grid: $(TOP)/7_hold.odb $(TOP)/reports/7_hold_check.txt

# The top's grid over the lanes is thickened on the routed database; a lane copies its database.
$(BUILD)/%/7_grid.odb: $(BUILD)/%/.stamp/grid
	$(call run,$*,7_grid,$(OPENROAD_PYTHON) flow/pnr/grid_eco.py)
	@touch $@

# final.tcl writes the DEF and the netlist after the database. They hang on the
# database alone: make weighs each target of a rule of several on its own, and
# took a stamp whose recipe had already run for the first as new for the others,
# so that the stage ran again with its inputs unchanged.
$(BUILD)/%/8_final.odb: $(BUILD)/%/.stamp/final
	$(call run,$*,8_final,$(OPENROAD) flow/pnr/final.tcl)

$(BUILD)/%/8_final.def $(BUILD)/%/8_final.v: $(BUILD)/%/8_final.odb
	@test -f $@

# The kit has no GDS for the SRAMs, so their cells stay empty in the stream.
asap7 := $(FLOW_HOME)/platforms/asap7
lane_vts := R L SL
lane_lefs := $(asap7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(lane_vts),$(asap7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(asap7)/lef/fakeram7_64x256.lef $(asap7)/lef/fakeram7_128x64.lef
lane_gds := $(foreach vt,$(lane_vts),$(asap7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout finds the LEFs relative to the DEF, so the technology file is written beside it.
# A stream is made again only when the content of its inputs changes, and it
# carries no dates, so the same inputs give the same bytes (flow/pnr/stream.py).
$(LANE)/.stamp/gds: $(LANE)/8_final.def flow/pnr/stream.py $(lane_lefs) $(lane_gds) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/8_final.gds: $(LANE)/.stamp/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(asap7)/KLayout/asap7.lyt \
	  --output $(LANE)/klayout.lyt --lef-files $(lane_lefs) --reference-dir $(LANE)
	$(call run,bbfb_lane,8_final_gds,klayout -zz -rd design_name=bbfb_lane \
	  -rd in_def=$(LANE)/8_final.def -rd in_files="$(lane_gds)" -rd out_file=$@ \
	  -rd tech_file=$(LANE)/klayout.lyt -r flow/pnr/stream.py)

.PHONY: cts-lane route-lane eco-lane final-lane
cts-lane: $(LANE)/6_cts.odb
route-lane: $(LANE)/7_route.odb
eco-lane: $(LANE)/7_eco.odb
final-lane: $(LANE)/8_final.odb $(LANE)/8_final.gds

# The top's stream takes each lane from the lane's own stream.
top_lefs := $(lane_lefs) $(LANE)/bbfb_lane.lef
top_gds := $(lane_gds) $(LANE)/8_final.gds

$(TOP)/.stamp/gds: $(TOP)/8_final.def flow/pnr/stream.py $(top_lefs) $(top_gds) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/8_final.gds: $(TOP)/.stamp/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(asap7)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(top_lefs) --reference-dir $(TOP)
	$(call run,bbfb,8_final_gds,klayout -zz -rd design_name=bbfb \
	  -rd in_def=$(TOP)/8_final.def -rd in_files="$(top_gds)" -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -r flow/pnr/stream.py)

.PHONY: cts-top route-top eco-top final-top
cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/7_eco.odb
final-top: $(TOP)/8_final.odb $(TOP)/8_final.gds

# sign-off, project checks and hand-off views
include $(wildcard mk/*.mk)
