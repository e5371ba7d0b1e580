# Tool set-up and synthesis rules

# Tools
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr
export GATESYN EQCHECK
OPENROAD_EXE := $(or $(shell command -v $(LAYPNR)),/usr/local/bin/laypnr)
export OPENROAD_EXE

# Simulator commands
SIM_RUN = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate

# Kit copy, shared by every speed grade
KIT_DIR := build/kit/asap7

# Synthesis folders and settings, under the speed grade's build folder
BUILD_DIR ?= build
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_WORK := $(BUILD_DIR)/synth_work
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_LEVELS := sch_shard auriga_sch

# Read the shard's slow timing view at the top once layout has written one
SHARD_VIEW ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/layout/sch_shard/sch_shard_,*slow*.lib *ss*.lib *.lib)))

# Netlists that layout reads
SYNTH_NETLIST_sch_shard := $(SYNTH_DIR)/sch_shard.v
SYNTH_NETLIST_auriga_sch := $(SYNTH_DIR)/auriga_sch.v

.PHONY: kit check-kit synth synth-sweep $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eqcheck-,$(SYNTH_LEVELS))
.PHONY: $(addprefix equiv-,$(SYNTH_LEVELS))

kit:
	flow/kit_setup.sh

check-kit: kit
	tools/check_kit.sh $(SYNTH_WORK)/check_kit

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: kit
	KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SHARD_VIEW=$(SHARD_VIEW) \
	  tools/synth.sh $* $(SYNTH_WORK)/$* $(SYNTH_DIR)

synth-sweep: kit
	KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  tools/synth_sweep.sh $(SYNTH_WORK)/sweep

# Prove a netlist of a level, the published one unless NETLIST names another
$(addprefix eqcheck-,$(SYNTH_LEVELS)): eqcheck-%:
	tools/eqcheck.sh $* $(or $(NETLIST),$(SYNTH_DIR)/$*.v) $(SYNTH_WORK)/$* $(SYNTH_WORK)/eqcheck_$*

# Give the same proof a name that files outside this folder can use
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: eqcheck-%
