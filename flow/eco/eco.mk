# Metal-only ECO targets

# ECO folder, and its results laid out as a checkout
ECO ?=
ECO_DIR ?= build/eco/$(ECO)
ECO_CONFIGS = $(notdir $(basename $(wildcard eco/$(ECO)/sch_shard.toml eco/$(ECO)/auriga_sch.toml)))

# The level whose layout changes: the one with a gate-level patch (LEVEL.gates, LEVEL-950.gates),
# or else the one configuration beside a register list for a cone copy
ECO_GATES_LEVEL = $(firstword $(foreach level,sch_shard auriga_sch,$(if $(wildcard eco/$(ECO)/$(level)*.gates),$(level))))
ECO_LEVEL = $(or $(ECO_GATES_LEVEL),$(ECO_CONFIGS))
ECO_GATES = eco/$(ECO)/$(ECO_LEVEL)$(GRADE_SUFFIX).gates
# The top is laid out again around a changed shard when the ECO signs it off too
ECO_TOP = $(if $(filter sch_shard,$(ECO_LEVEL)),$(filter auriga_sch,$(ECO_CONFIGS)))

ECO_VARIANT = eco_$(ECO)

# An ECO can follow earlier ones, which eco/NAME/after names in order, one a line. It then starts
# from the last one's layouts, and its RTL carries their patches ahead of its own.
ECO_AFTER = $(strip $(shell cat eco/$(ECO)/after 2>/dev/null))
ECO_BASE_VARIANT = $(if $(ECO_AFTER),eco_$(lastword $(ECO_AFTER)),$(LAYOUT_VARIANT))
ECO_BASE_LAYOUT = $(if $(ECO_AFTER),$(LAYOUT_ROOT)/build/eco/$(lastword $(ECO_AFTER))/$(BUILD_DIR)/layout,$(LAYOUT_OUT))
eco_base_results = $(LAYOUT_WORK)/$(1)/results/asap7/$(1)/$(ECO_BASE_VARIANT)
ECO_SYNTH = $(ECO_DIR)/$(BUILD_DIR)/synth
ECO_SYNTH_WORK = $(ECO_DIR)/synth_work$(GRADE_SUFFIX)/$(ECO_LEVEL)
ECO_PATCH = $(ECO_DIR)/patch$(GRADE_SUFFIX).tsv
ECO_LAYOUT = $(LAYOUT_ROOT)/$(ECO_DIR)/$(BUILD_DIR)/layout
ECO_PATCHES ?= $(foreach name,$(ECO_AFTER) $(ECO),$(sort $(wildcard eco/$(name)/*.patch)))

# Reach of a spare from the mean of its gate's pins, in um
ECO_REACH ?= 16
ECO_SPARE_KINDS ?= logic
# A new net that a weak spare drives farther than this, in um, or to three pins gets a spare buffer
ECO_BUFFER_SPAN ?= 12

# Sign-off of an ECO: every check, or those that ECO_CHECKS names, each set in a folder of its own.
# The run's names and folders are the ECO's (root, label), and the top reads the ECO's shard.
ECO_CHECKS ?=
ECO_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
comma := ,
eco_signoff_vars = $(SIGNOFF_GRADE) -D root=$(ECO_DIR)/ -D label=$(1)-$(ECO) \
    $(if $(filter auriga_sch,$(1)),-D shard_root=$(ECO_DIR)/ -D shard_label=sch_shard-$(ECO))

# Design files and cell views of each level
eco_design_sch_shard = $(if $(GRADE_SUFFIX),designs/sch_shard$(GRADE_SUFFIX).json,designs/sch_shard.json)
eco_design_auriga_sch = $(if $(GRADE_SUFFIX),designs/auriga_sch$(GRADE_SUFFIX).json,design.json)
eco_lefs_sch_shard = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(KIT_DIR)/lef/fakeram_256x64.lef \
    $(KIT_DIR)/lef/fakeregfile_128x64.lef
eco_lefs_auriga_sch = $(eco_lefs_sch_shard) $(BUILD_DIR)/layout/sch_shard/sch_shard.lef

.PHONY: eco eco-check eco-check-base eco-rtl eco-synth eco-patch eco-layout eco-top eco-signoff eco-bench eco-ends

# Apply, synthesize and lay out an ECO on its level's routed layout, then the top around a changed
# shard
eco: eco-check-base
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-layout
	$(if $(ECO_TOP),$(MAKE) --no-print-directory eco-top)
	$(if $(wildcard eco/$(ECO)/ends),$(MAKE) --no-print-directory eco-ends)

eco-check:
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, a folder of eco/"; exit 1; }
	@test -d eco/$(ECO) || { echo "eco: no folder eco/$(ECO)"; exit 1; }
	@test -n "$(ECO_CONFIGS)" || { echo "eco: eco/$(ECO) holds no sign-off configuration, sch_shard.toml or auriga_sch.toml"; exit 1; }
	@test $(words $(ECO_LEVEL)) = 1 || { echo "eco: eco/$(ECO) needs a gate-level patch, or one configuration beside a register list"; exit 1; }
	@test -n "$(ECO_GATES_LEVEL)" || test -f eco/$(ECO)/registers || { echo "eco: eco/$(ECO) has neither LEVEL.gates nor registers"; exit 1; }
	@test -z "$(ECO_GATES_LEVEL)" || test -f $(ECO_GATES) || { echo "eco: no gate-level patch $(ECO_GATES) for grade $(GRADE)"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/$(ECO) holds no patch"; exit 1; }

# The base layout that the ECO's layout steps start from
eco-check-base: eco-check
	@test -f $(call eco_base_results,$(ECO_LEVEL))/6_final.odb || { echo "eco: no base layout of $(ECO_LEVEL) in $(call eco_base_results,$(ECO_LEVEL)); run make layout$(if $(ECO_AFTER), and make eco ECO=$(lastword $(ECO_AFTER))) first"; exit 1; }
	@echo "eco: $(ECO) on $(ECO_LEVEL), base $(call eco_base_results,$(ECO_LEVEL))/6_final.odb$(if $(ECO_TOP), and the top around it)"

# Patch copies of the RTL and the testbench, and point copies of the design files at them
eco-rtl: eco-check
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	for level in $(ECO_CONFIGS); do \
	  case $$level in sch_shard) design=$(eco_design_sch_shard);; *) design=$(eco_design_auriga_sch);; esac; \
	  python3 scripts/eco_patch.py design --design $$design --rtl $(ECO_DIR)/rtl --tb $(ECO_DIR)/tb \
	      $$(test -f eco/$(ECO)/$$level.plusargs && echo --plusargs eco/$(ECO)/$$level.plusargs) \
	      --out $(ECO_DIR)/$$design || exit 1; \
	done

# Synthesize the patched copy onto the functions of the spare cells, and prove it against that RTL.
# A top around a changed shard keeps release's own netlist, since its RTL is unchanged.
eco-synth: eco-check-base
	SYNTH_FUNCTIONS="$$(python3 scripts/eco_patch.py functions --config flow/$(ECO_LEVEL)/config.mk)" \
	RTL_DIR=$(ECO_DIR)/rtl KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SHARD_VIEW=$(BUILD_DIR)/layout/sch_shard/sch_shard_slow.lib \
	  tools/synth.sh $(ECO_LEVEL) $(ECO_SYNTH_WORK) $(ECO_SYNTH)
	$(if $(ECO_TOP),cp $(BUILD_DIR)/synth/auriga_sch.v $(ECO_SYNTH)/auriga_sch.v)

# Write the patch for the layout step: the gate-level patch, checked against the base netlist, or
# the changed registers' cones copied out of the new netlist
eco-patch: eco-check-base
ifneq ($(ECO_GATES_LEVEL),)
	python3 scripts/eco_patch.py gates --gates $(ECO_GATES) \
	    --base $(ECO_BASE_LAYOUT)/$(ECO_LEVEL)/final/$(ECO_LEVEL).v \
	    --lef $(eco_lefs_$(ECO_LEVEL)) --config flow/$(ECO_LEVEL)/config.mk --out $(ECO_PATCH)
else
	python3 scripts/eco_patch.py cones --netlist $(ECO_SYNTH)/$(ECO_LEVEL).v \
	    --registers $(ECO_SYNTH_WORK)/registers.tsv \
	    --base $(ECO_BASE_LAYOUT)/$(ECO_LEVEL)/final/$(ECO_LEVEL).v --changed eco/$(ECO)/registers \
	    --lef $(eco_lefs_$(ECO_LEVEL)) --config flow/$(ECO_LEVEL)/config.mk --out $(ECO_PATCH)
endif

# Wire the spares on the base's routed database, route the touched nets again and fill, as a flow
# variant of its own, then take it through the level's final stage
eco-layout: eco-check-base
	rm -rf $(LAYOUT_WORK)/$(ECO_LEVEL)/*/asap7/$(ECO_LEVEL)/$(ECO_VARIANT) $(ECO_LAYOUT)/$(ECO_LEVEL)
	mkdir -p $(LAYOUT_WORK)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT) $(ECO_LAYOUT)/$(ECO_LEVEL)
	cp $(call eco_base_results,$(ECO_LEVEL))/6_final.odb \
	    $(LAYOUT_WORK)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)/6_eco_base.odb
	cp $(call eco_base_results,$(ECO_LEVEL))/5_route.sdc \
	    $(LAYOUT_WORK)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)/5_route.sdc
	cp $(ECO_BASE_LAYOUT)/$(ECO_LEVEL)/views.tcl $(ECO_BASE_LAYOUT)/$(ECO_LEVEL)/scan_chains.rpt $(ECO_LAYOUT)/$(ECO_LEVEL)/
	$(MAKE) --no-print-directory eco-route-$(ECO_LEVEL) LAYOUT_VARIANT=$(ECO_VARIANT) LAYOUT_OUT=$(ECO_LAYOUT)
	$(MAKE) --no-print-directory layout-final-$(ECO_LEVEL) LAYOUT_VARIANT=$(ECO_VARIANT) LAYOUT_OUT=$(ECO_LAYOUT) \
	    LAYOUT_IMAGES=$(LAYOUT_ROOT)/$(ECO_DIR)
	@echo "eco: $(ECO) wrote $(ECO_LAYOUT)/$(ECO_LEVEL)/final"

eco-route-%:
	$(call layout_flow,$*,run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	    $(call layout_stage_vars,$*,eco) ECO_NAME=$(ECO) ECO_PATCH=$(LAYOUT_ROOT)/$(ECO_PATCH) \
	    ECO_START=6_eco_base.odb ECO_REACH=$(ECO_REACH) ECO_SPARE_KINDS="$(ECO_SPARE_KINDS)" \
	    ECO_BUFFER_SPAN=$(ECO_BUFFER_SPAN) \
	    ECO_REPORT=$(LAYOUT_OUT)/$*/eco.rpt)

# Take the top's routed base through its final stage again with the changed shard's views, which
# streams the changed shard into its GDS and times it around the new shard. Nothing of the top's
# own layout changes.
eco-top: eco-check-base
	rm -rf $(LAYOUT_WORK)/auriga_sch/*/asap7/auriga_sch/$(ECO_VARIANT) $(ECO_LAYOUT)/auriga_sch
	mkdir -p $(LAYOUT_WORK)/auriga_sch/results/asap7/auriga_sch/$(ECO_VARIANT) $(ECO_LAYOUT)/auriga_sch
	cp $(call eco_base_results,auriga_sch)/5_route.odb $(call eco_base_results,auriga_sch)/5_route.sdc \
	    $(LAYOUT_WORK)/auriga_sch/results/asap7/auriga_sch/$(ECO_VARIANT)/
	cp $(ECO_BASE_LAYOUT)/auriga_sch/views.tcl $(ECO_BASE_LAYOUT)/auriga_sch/scan_chains.rpt $(ECO_LAYOUT)/auriga_sch/
	$(MAKE) --no-print-directory layout-final-auriga_sch LAYOUT_VARIANT=$(ECO_VARIANT) LAYOUT_OUT=$(ECO_LAYOUT) \
	    SHARD_VIEWS=$(ECO_LAYOUT)/sch_shard LAYOUT_IMAGES=$(LAYOUT_ROOT)/$(ECO_DIR)
	cd $(ECO_LAYOUT)/auriga_sch && ECO_START_VIEWS=$(ECO_BASE_LAYOUT)/auriga_sch/views.tcl \
	    ECO_START_DEF=$(ECO_BASE_LAYOUT)/auriga_sch/final/auriga_sch.def ECO_START_ODB=$(ECO_LAYOUT)/auriga_sch/start.odb \
	    $(LAYOUT_VIEWER) -no_init -no_splash -exit $(LAYOUT_ROOT)/flow/eco/eco_start.tcl
	@echo "eco: $(ECO) wrote $(ECO_LAYOUT)/auriga_sch/final around the changed shard"

# Compare the final stage's slack at the ends that the ECO changes (eco/NAME/ends) with the base's
eco-ends: eco-check-base
	python3 scripts/eco_ends.py --base $(ECO_BASE_LAYOUT)/$(ECO_LEVEL)/timing \
	    --eco $(ECO_LAYOUT)/$(ECO_LEVEL)/timing --ends eco/$(ECO)/ends

# Sign off an ECO's layout with its own configurations, the changed level first
eco-signoff: eco-check-base
	mkdir -p $(ECO_DIR)/signoff$(GRADE_SUFFIX)
	$(foreach level,$(ECO_LEVEL) $(ECO_TOP),$(SIGNOFF) run eco/$(ECO)/$(level).toml $(call eco_signoff_vars,$(level)) \
	    $(if $(ECO_CHECKS),--only $(ECO_CHECKS) --out $(ECO_DIR)/signoff$(GRADE_SUFFIX)/$(level)/$(subst $(comma),_,$(ECO_CHECKS))) \
	    -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) && ) true

# Run the testbench groups of the ECO's configurations side by side, as CI does for the base
eco-bench: eco-check
	mkdir -p $(ECO_DIR)/bench$(GRADE_SUFFIX)
	status=0; pids=""; \
	$(foreach level,$(ECO_CONFIGS),$(SIGNOFF) run eco/$(ECO)/$(level).toml $(call eco_signoff_vars,$(level)) \
	    --only $(CHECKS) -j $(SIGNOFF_CORES) --out $(ECO_DIR)/bench$(GRADE_SUFFIX)/$(level) \
	    > $(ECO_DIR)/bench$(GRADE_SUFFIX)/$(level).log 2>&1 & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach level,$(ECO_CONFIGS),cat $(ECO_DIR)/bench$(GRADE_SUFFIX)/$(level).log;) \
	exit $$status
