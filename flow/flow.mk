# Layout flow targets

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= build
LAYOUT_OUT ?= $(LAYOUT_ROOT)/$(BUILD_DIR)/layout
LAYOUT_WORK ?= $(LAYOUT_ROOT)/$(BUILD_DIR)/layout_work
LAYOUT_SCRIPTS := $(LAYOUT_ROOT)/flow/scripts
LAYOUT_THREADS ?= 4
LAYOUT_VIEWER ?= openroad
# The final stage extracts and times the layout with the stock OpenROAD, as sign-off does: the
# router's own build extracts with another engine, which reads no cut resistance and gave the shard
# 7.7% more wire capacitance, and its timer takes the other branch of the port-budget helper.
LAYOUT_TIMER ?= openroad
FLOW_HOME ?= /opt/orfs/flow
# Flow variant of the stock flow's results, and the folder of the layout pictures. An ECO gives its
# own of each (flow/eco/eco.mk).
LAYOUT_VARIANT ?= base
LAYOUT_IMAGES ?= $(LAYOUT_ROOT)/doc/images

# Run the stock flow on one level: $(call layout_flow,LEVEL,TARGETS)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(LAYOUT_WORK)/$(1) \
    NUM_CORES=$(LAYOUT_THREADS) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    FLOW_VARIANT=$(LAYOUT_VARIANT) \
    $(if $(layout_dont_use_$(1)),DONT_USE_CELLS="$(layout_dont_use_$(1))") \
    -o $(call layout_results,$(1))/1_2_yosys.v \
    -o $(call layout_results,$(1))/1_2_yosys.sdc \
    $(2)
layout_results = $(LAYOUT_WORK)/$(1)/results/asap7/$(1)/$(LAYOUT_VARIANT)

# Cells that the flow may not choose in the shard, in place of the platform's list, which bars
# every xp cell: the shard frees the kit's delay cells (HB1xp67 to HB4xp67) for hold padding,
# because strings of BUFx2 padded its memory and scan paths, and a delay cell gives about twice
# the delay for its area at FF
layout_dont_use_sch_shard = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* \
    MAJI*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XNOR*xp*_ASAP7* \
    XOR*xp*_ASAP7* SDF* ICG*
layout_reports = $(LAYOUT_WORK)/$(1)/reports/asap7/$(1)/$(LAYOUT_VARIANT)
layout_logs = $(LAYOUT_WORK)/$(1)/logs/asap7/$(1)/$(LAYOUT_VARIANT)

# Constraints of a level, or a copy named by LAYOUT_SDC
layout_sdc = $(or $(LAYOUT_SDC),$(LAYOUT_ROOT)/constraints/$(1)_func.sdc)

# Files that the constraints source beside them: the speed grade and the level's shared file
layout_sdc_sources = $(wildcard $(addprefix $(dir $(call layout_sdc,$(1))),speed_grade.sdc $(1)_common.sdc))

# Picture of a stage, named with the speed grade except at 893 MHz: $(call layout_image,LEVEL,STAGE)
layout_image = $(LAYOUT_IMAGES)/$(1)$(subst -,_,$(GRADE_SUFFIX))_$(2).png

# Hand the synthesized netlist and the functional constraints to the flow
define layout_inputs
	@test -n "$(OPENROAD_EXE)" || { echo "layout: OPENROAD_EXE is not set"; exit 1; }
	@test -f $(LAYOUT_ROOT)/$(BUILD_DIR)/synth/$(1).v || { echo "layout: no netlist $(BUILD_DIR)/synth/$(1).v"; exit 1; }
	@test -f $(call layout_sdc,$(1)) || { echo "layout: no constraints $(call layout_sdc,$(1))"; exit 1; }
	mkdir -p $(call layout_results,$(1)) $(LAYOUT_OUT)/$(1)
	cp $(LAYOUT_ROOT)/$(BUILD_DIR)/synth/$(1).v $(call layout_results,$(1))/1_2_yosys.v
	printf 'set constraints_file %s\nsource %s\n' $(call layout_sdc,$(1)) \
	    $(LAYOUT_SCRIPTS)/read_constraints.tcl > $(call layout_results,$(1))/1_2_yosys.sdc
endef

# Time the placed level, write its DEF and draw it
define layout_report
	$(call layout_flow,$(1),run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/place_report.tcl \
	    RUN_LOG_NAME_STEM=place_report LAYOUT_OUT=$(LAYOUT_OUT)/$(1))
	cd $(LAYOUT_OUT)/$(1) && QT_QPA_PLATFORM=offscreen LAYOUT_OUT=$(LAYOUT_OUT)/$(1) \
	    LAYOUT_IMAGE=$(call layout_image,$(1),place) LAYOUT_SPARE_IMAGE=$(call layout_image,$(1),spares) \
	    $(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_SCRIPTS)/place_image.tcl
endef

# Inputs and results of each level's placement, for its stamp
layout_common_inputs = $(LAYOUT_ROOT)/flow/flow.mk $(LAYOUT_ROOT)/flow/kit_setup.sh $(LAYOUT_ROOT)/tools/tools.mk \
    $(wildcard $(LAYOUT_ROOT)/tools/*.tcl) \
    $(filter-out $(layout_route_scripts),$(wildcard $(LAYOUT_SCRIPTS)/*)) $(wildcard /opt/signoff/sdc.tcl)
layout_stamp_inputs = $(LAYOUT_ROOT)/$(BUILD_DIR)/synth/$(1).v $(LAYOUT_ROOT)/flow/$(1)/config.mk \
    $(call layout_sdc,$(1)) $(wildcard $(dir $(call layout_sdc,$(1)))$(1)_*.sdc) $(call layout_sdc_sources,$(1)) \
    $(layout_common_inputs)
layout_results_sch_shard = placed.def placed.v floorplan.json views.tcl place_timing.rpt scan_chains.rpt
layout_results_auriga_sch = placed.def placed.v floorplan.json views.tcl place_timing.rpt scan_chains.rpt
layout_views_auriga_sch = $(addprefix $(LAYOUT_OUT)/sch_shard/,sch_shard.lef sch_shard_slow.lib \
    sch_shard_insertion.txt)

# Check, write or clear a level's stamp: $(call layout_stamp,LEVEL,ACTION)
layout_stamp = python3 $(LAYOUT_SCRIPTS)/stamp.py $(2) --name $(1) --root $(LAYOUT_ROOT) \
    --stamp $(LAYOUT_OUT)/$(1)/inputs.sha256 \
    --outputs $(addprefix $(LAYOUT_OUT)/$(1)/,$(layout_results_$(1))) \
    --inputs $(call layout_stamp_inputs,$(1)) $(layout_views_$(1)) \
    --text "$$($(OPENROAD_EXE) -version 2>&1 | tail -1)" --text "threads $(LAYOUT_THREADS)" \
    --text "grade $(GRADE)"

# Place a level unless its stamp shows the same inputs, or LAYOUT_FORCE is set
layout_place = \
	if [ -z "$(LAYOUT_FORCE)" ] && $(call layout_stamp,$(1),check); then exit 0; fi; \
	$(call layout_stamp,$(1),clear) && \
	$(MAKE) --no-print-directory -C $(LAYOUT_ROOT) -f tools/tools.mk -f flow/flow.mk layout-run-$(1) && \
	$(call layout_stamp,$(1),write)

.PHONY: place-sch_shard place-auriga_sch layout-run-sch_shard layout-run-auriga_sch check-floorplan clean-layout

place-sch_shard:
	@$(call layout_place,sch_shard)

place-auriga_sch: final-sch_shard
	@$(call layout_place,auriga_sch)

layout-run-sch_shard:
	$(call layout_flow,sch_shard,clean_synth clean_floorplan clean_place clean_cts clean_route)
	$(call layout_inputs,sch_shard)
	$(call layout_flow,sch_shard,place place_repair_timing)
	$(call layout_report,sch_shard)

layout-run-auriga_sch:
	@test -f $(LAYOUT_OUT)/sch_shard/sch_shard.lef || { echo "layout: run final-sch_shard first"; exit 1; }
	$(call layout_flow,auriga_sch,clean_synth clean_floorplan clean_place clean_cts clean_route)
	$(call layout_inputs,auriga_sch)
	$(call layout_flow,auriga_sch,place place_repair_timing)
	$(call layout_report,auriga_sch)

# Check both levels, and fail if either fails
check-floorplan:
	status=0; \
	for level in sch_shard auriga_sch; do \
	  python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --level $$level --layout $(LAYOUT_OUT)/$$level || status=1; \
	done; \
	exit $$status

# Stages after placement. Each starts from the database of the stage before, and its stamp holds
# that stage's stamp, so that a change reruns the flow from the first stage that it touches.
layout_stages = cts grt route final
layout_previous_cts = inputs
layout_previous_grt = cts
layout_previous_route = grt
layout_previous_final = route
layout_scripts_cts = cts_prepare.tcl cts_repair.tcl stage_report.tcl read_constraints.tcl
layout_scripts_grt = stage_report.tcl grt_repair.tcl grt_design.tcl
layout_scripts_route = route_gate.tcl route_eco.tcl route_clean.tcl extract_spef.tcl corner_timing.tcl
layout_scripts_final = final_report.tcl stage_report.tcl gds_pins.py route_image.tcl write_abstract.tcl layer_rc.tcl \
    abstract_pins.py extract_spef.tcl corner_timing.tcl
layout_route_scripts = $(addprefix $(LAYOUT_SCRIPTS)/,$(sort $(filter-out read_constraints.tcl, \
    $(foreach stage,$(layout_stages),$(layout_scripts_$(stage))))))

# Databases and files that each stage leaves
layout_outputs_cts = $(call layout_results,$(1))/4_cts.odb $(LAYOUT_OUT)/$(1)/cts.rpt
layout_outputs_grt = $(call layout_results,$(1))/5_1_grt.odb $(LAYOUT_OUT)/$(1)/grt.rpt
layout_outputs_route = $(call layout_results,$(1))/5_route.odb $(LAYOUT_OUT)/$(1)/route.rpt
layout_outputs_final = $(addprefix $(LAYOUT_OUT)/$(1)/,final.rpt final/$(1).def final/$(1).gds final/$(1).v) \
    $(foreach mode,$(layout_timing_modes),$(foreach corner,SS TT FF,$(LAYOUT_OUT)/$(1)/timing/$(mode)_$(corner).rpt)) \
    $(layout_views_final_$(1))
layout_views_final_sch_shard = $(addprefix $(LAYOUT_OUT)/sch_shard/,sch_shard.lef sch_shard_slow.lib sch_shard_insertion.txt \
    sch_shard_typical.lib sch_shard_fast.lib)

# Check, write or clear a stage's stamp: $(call layout_stage_stamp,LEVEL,STAGE,ACTION)
layout_stage_stamp = python3 $(LAYOUT_SCRIPTS)/stamp.py $(3) --name $(1)-$(2) --root $(LAYOUT_ROOT) \
    --stamp $(LAYOUT_OUT)/$(1)/$(2).sha256 \
    --outputs $(call layout_outputs_$(2),$(1)) \
    --inputs $(LAYOUT_OUT)/$(1)/$(layout_previous_$(2)).sha256 $(LAYOUT_ROOT)/flow/$(1)/config.mk \
    $(LAYOUT_ROOT)/flow/flow.mk $(call layout_sdc,$(1)) $(call layout_sdc_sources,$(1)) \
    $(addprefix $(LAYOUT_SCRIPTS)/,$(layout_scripts_$(2))) \
    $(if $(filter final,$(2)),$(layout_gds_inputs_$(1))) \
    $(if $(filter route final,$(2)),$(call layout_timing_inputs,$(1))) \
    --text "$$($(OPENROAD_EXE) -version 2>&1 | tail -1)" --text "threads $(LAYOUT_THREADS)" \
    --text "grade $(GRADE)"
layout_gds_inputs_auriga_sch = $(LAYOUT_OUT)/sch_shard/final/sch_shard.gds
layout_gds_inputs_sch_shard = $(LAYOUT_ROOT)/signoff/sch_shard.toml

# Run a stage unless its stamp shows the same inputs, or LAYOUT_FORCE is set
layout_stage = \
	if [ -z "$(LAYOUT_FORCE)" ] && $(call layout_stage_stamp,$(1),$(2),check); then exit 0; fi; \
	$(call layout_stage_stamp,$(1),$(2),clear) && \
	$(MAKE) --no-print-directory -C $(LAYOUT_ROOT) -f tools/tools.mk -f flow/flow.mk layout-$(2)-$(1) && \
	$(call layout_stage_stamp,$(1),$(2),write)

# Settings of every stage after placement: both corners, and the constraints under a name that
# the flow does not clear
layout_stage_vars = CORNERS="slow fast" LAYOUT_CONSTRAINTS=$(call layout_sdc,$(1)) \
    LAYOUT_OUT=$(LAYOUT_OUT)/$(1) LAYOUT_SCRIPTS=$(LAYOUT_SCRIPTS) LAYOUT_STAGE=$(2)

define layout_stage_targets
.PHONY: $(2)-$(1)
$(2)-$(1): $(if $(filter cts,$(2)),place,$(layout_previous_$(2)))-$(1)
	@$$(call layout_stage,$(1),$(2))
endef
$(foreach level,sch_shard auriga_sch,$(foreach stage,$(layout_stages), \
    $(eval $(call layout_stage_targets,$(level),$(stage)))))

# Build the clock tree from the repaired placement
layout-cts-%:
	cp $(call layout_results,$*)/3_6_place_repair_timing.odb $(call layout_results,$*)/3_place.odb
	$(call layout_flow,$*,do-4_1_cts do-4_cts $(call layout_stage_vars,$*,cts))

# Route globally and repair on the routes' parasitics
layout-grt-%:
	$(call layout_flow,$*,do-5_1_grt $(call layout_stage_vars,$*,grt))
	grep -A 14 'Final congestion report' $(call layout_logs,$*)/5_1_grt.log | tail -n +3 >> $(LAYOUT_OUT)/$*/grt.rpt
	grep -E 'GRT-0752|GRT-9010' $(call layout_logs,$*)/5_1_grt.log | tail -n 2 >> $(LAYOUT_OUT)/$*/grt.rpt

# Route in detail, after a check that global routing left timing nearly met, and fill the rows
layout-route-%:
	$(call layout_flow,$*,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(call layout_stage_vars,$*,route) \
	    $(call layout_timing_vars,$*))
	printf 'route: %s router violations\n' "$$(cat $(call layout_reports,$*)/5_route_drc.rpt 2>/dev/null | grep -c '^ *violation type' || true)" \
	    > $(LAYOUT_OUT)/$*/route.rpt
	cat $(LAYOUT_OUT)/$*/route.rpt

# Modes and cut resistances of the final timing, which times each mode and corner in a session
# of its own as sign-off does. The resistances are the platform's via values in ohms, V9 as V8.
layout_timing_modes = func shift
layout_cut_resistance = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
layout_timing_helper = /opt/signoff/sdc.tcl
layout_timing_inputs = $(foreach mode,$(layout_timing_modes),$(LAYOUT_ROOT)/constraints/$(1)_$(mode).sdc) \
    $(wildcard $(layout_timing_helper))
layout_timing_vars = TIMING_EXE=$(LAYOUT_TIMER) TIMING_HELPER=$(layout_timing_helper) GRADE=$(or $(GRADE),893) \
    TIMING_MODES="$(foreach mode,$(layout_timing_modes),$(mode) $(LAYOUT_ROOT)/constraints/$(1)_$(mode).sdc)" \
    EXTRACT_CUT_RESISTANCE="$(layout_cut_resistance)"

# Time the extracted layout, stream it and publish the final files
layout-final-%:
	$(call layout_flow,$*,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds $(call layout_stage_vars,$*,final) \
	    $(call layout_timing_vars,$*))
	mkdir -p $(LAYOUT_OUT)/$*/final
	cp $(call layout_results,$*)/6_final.def $(LAYOUT_OUT)/$*/final/$*.def
	cp $(call layout_results,$*)/6_final.v $(LAYOUT_OUT)/$*/final/$*.v
	QT_QPA_PLATFORM=offscreen klayout -zz -rd input=$(call layout_results,$*)/6_final.gds \
	    -rd output=$(LAYOUT_OUT)/$*/final/$*.gds -r $(LAYOUT_SCRIPTS)/gds_pins.py
	$(if $(filter sch_shard,$*),$(call layout_views,$*))
	$(if $(filter sch_shard,$*),$(call layout_supply_pins,$*))
	cd $(LAYOUT_OUT)/$* && QT_QPA_PLATFORM=offscreen LAYOUT_OUT=$(LAYOUT_OUT)/$* LAYOUT_LEVEL=$* \
	    LAYOUT_IMAGE=$(call layout_image,$*,route) \
	    $(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_SCRIPTS)/route_image.tcl

# Write a block's LEF and its timing views, one corner a session, since a view written with
# several corners loaded takes the slow clock-to-output
define layout_views
	$(call layout_flow,$(1),run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_abstract.tcl CORNERS= \
	    RUN_LOG_NAME_STEM=abstract_slow LAYOUT_OUT=$(LAYOUT_OUT)/$(1) CORNER=WC ABSTRACT_VIEW=slow \
	    LAYOUT_CONSTRAINTS=$(call layout_sdc,$(1)))
	$(call layout_flow,$(1),run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_abstract.tcl CORNERS= \
	    RUN_LOG_NAME_STEM=abstract_typical LAYOUT_OUT=$(LAYOUT_OUT)/$(1) CORNER=TC ABSTRACT_VIEW=typical \
	    LAYOUT_CONSTRAINTS=$(call layout_sdc,$(1)))
	$(call layout_flow,$(1),run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/write_abstract.tcl CORNERS= \
	    RUN_LOG_NAME_STEM=abstract_fast LAYOUT_OUT=$(LAYOUT_OUT)/$(1) CORNER=BC ABSTRACT_VIEW=fast \
	    LAYOUT_CONSTRAINTS=$(call layout_sdc,$(1)))
endef

# Give the block's supply pins as the lands of the top's via stacks, so that the top's drop check
# loads the block where the top feeds it. The lands are the feed points of the block's own drop
# check, and are as tall as the top's M6 stack straps (TOP_STACK_WIDTH).
layout_stack_land = 0.576
define layout_supply_pins
	python3 $(LAYOUT_SCRIPTS)/abstract_pins.py --lef $(LAYOUT_OUT)/$(1)/$(1).lef \
	    --toml $(LAYOUT_ROOT)/signoff/$(1).toml --layer M5 --land $(layout_stack_land)
endef

clean-layout:
	rm -rf $(LAYOUT_WORK)/sch_shard $(LAYOUT_WORK)/auriga_sch $(LAYOUT_OUT)/sch_shard $(LAYOUT_OUT)/auriga_sch
