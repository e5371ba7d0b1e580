# Metal-only ECO targets

# ECO folder, and its results laid out as a checkout
ECO ?=
ECO_DIR = build/eco/$(ECO)
ECO_LEVEL = $(notdir $(basename $(wildcard eco/$(ECO)/sch_shard.toml eco/$(ECO)/auriga_sch.toml)))
ECO_VARIANT = eco_$(ECO)
ECO_SYNTH = $(ECO_DIR)/$(BUILD_DIR)/synth
ECO_SYNTH_WORK = $(ECO_DIR)/synth_work$(GRADE_SUFFIX)/$(ECO_LEVEL)
ECO_PATCH = $(ECO_DIR)/patch$(GRADE_SUFFIX).tsv
ECO_LAYOUT = $(LAYOUT_ROOT)/$(ECO_DIR)/$(BUILD_DIR)/layout

# Reach of a spare from the mean of its gate's pins, in um
ECO_REACH ?= 16
ECO_SPARE_KINDS ?= logic
# A new net that a weak spare drives farther than this, in um, or to three pins gets a spare buffer
ECO_BUFFER_SPAN ?= 12

# Sign-off checks of an ECO, each set in a folder of its own
ECO_CHECKS ?= frozen,equiv,rtl,drc,lvs,routing,slack
ECO_SIGNOFF_JOBS ?= 4
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff$(GRADE_SUFFIX)/$(subst $(comma),_,$(ECO_CHECKS))
comma := ,

# Design files and cell views of each level
eco_design_sch_shard = $(if $(GRADE_SUFFIX),designs/sch_shard$(GRADE_SUFFIX).json,designs/sch_shard.json)
eco_design_auriga_sch = $(if $(GRADE_SUFFIX),designs/auriga_sch$(GRADE_SUFFIX).json,design.json)
eco_lefs_sch_shard = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_*.lef) $(KIT_DIR)/lef/fakeram_256x64.lef \
    $(KIT_DIR)/lef/fakeregfile_128x64.lef
eco_lefs_auriga_sch = $(eco_lefs_sch_shard) $(BUILD_DIR)/layout/sch_shard/sch_shard.lef

.PHONY: eco eco-check eco-rtl eco-synth eco-cones eco-layout eco-signoff

# Apply, synthesize, extract and lay out an ECO on its level's routed layout
eco: eco-check
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-cones
	$(MAKE) --no-print-directory eco-layout

eco-check:
	@test -n "$(ECO)" || { echo "eco: give ECO=NAME, a folder of eco/"; exit 1; }
	@test -d eco/$(ECO) || { echo "eco: no folder eco/$(ECO)"; exit 1; }
	@test $(words $(ECO_LEVEL)) = 1 || { echo "eco: eco/$(ECO) needs one sign-off configuration, sch_shard.toml or auriga_sch.toml"; exit 1; }
	@test -f eco/$(ECO)/registers || { echo "eco: eco/$(ECO)/registers is missing"; exit 1; }
	@test -n "$(wildcard eco/$(ECO)/*.patch)" || { echo "eco: eco/$(ECO) holds no patch"; exit 1; }
	@test -f $(call layout_results,$(ECO_LEVEL))/6_final.odb || { echo "eco: no base layout of $(ECO_LEVEL); run make layout first"; exit 1; }
	@echo "eco: $(ECO) on $(ECO_LEVEL), base $(call layout_results,$(ECO_LEVEL))/6_final.odb"

# Patch a copy of the RTL and point a copy of the design file at it
eco-rtl: eco-check
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(sort $(wildcard eco/$(ECO)/*.patch)); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	python3 scripts/eco_patch.py design --design $(eco_design_$(ECO_LEVEL)) --rtl $(ECO_DIR)/rtl \
	    --out $(ECO_DIR)/$(eco_design_$(ECO_LEVEL))

# Synthesize the patched copy onto the functions of the spare cells, and prove it against that RTL
eco-synth: eco-check
	SYNTH_FUNCTIONS="$$(python3 scripts/eco_patch.py functions --config flow/$(ECO_LEVEL)/config.mk)" \
	RTL_DIR=$(ECO_DIR)/rtl KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SHARD_VIEW=$(BUILD_DIR)/layout/sch_shard/sch_shard_slow.lib \
	  tools/synth.sh $(ECO_LEVEL) $(ECO_SYNTH_WORK) $(ECO_SYNTH)

# Copy the changed registers' cones out of the new netlist
eco-cones: eco-check
	python3 scripts/eco_patch.py cones --netlist $(ECO_SYNTH)/$(ECO_LEVEL).v \
	    --registers $(ECO_SYNTH_WORK)/registers.tsv \
	    --base $(LAYOUT_OUT)/$(ECO_LEVEL)/final/$(ECO_LEVEL).v --changed eco/$(ECO)/registers \
	    --lef $(eco_lefs_$(ECO_LEVEL)) --config flow/$(ECO_LEVEL)/config.mk --out $(ECO_PATCH)

# Wire the spares on the base's routed database, route the touched nets again and fill, as a flow
# variant of its own, then take it through the level's final stage
eco-layout: eco-check
	rm -rf $(LAYOUT_WORK)/$(ECO_LEVEL)/*/asap7/$(ECO_LEVEL)/$(ECO_VARIANT) $(ECO_LAYOUT)
	mkdir -p $(LAYOUT_WORK)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT) $(ECO_LAYOUT)/$(ECO_LEVEL)
	cp $(call layout_results,$(ECO_LEVEL))/6_final.odb \
	    $(LAYOUT_WORK)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)/6_eco_base.odb
	cp $(call layout_results,$(ECO_LEVEL))/5_route.sdc \
	    $(LAYOUT_WORK)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)/5_route.sdc
	cp $(LAYOUT_OUT)/$(ECO_LEVEL)/views.tcl $(ECO_LAYOUT)/$(ECO_LEVEL)/views.tcl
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

# Sign off an ECO's layout with its own configuration, on the checks that ECO_CHECKS names
eco-signoff: eco-check
	mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	$(SIGNOFF) run eco/$(ECO)/$(ECO_LEVEL).toml $(SIGNOFF_GRADE) -D root=$(ECO_DIR)/ --only $(ECO_CHECKS) \
	    -j $(ECO_SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)
