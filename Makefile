# Auriga-SCH build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Speed grade of sched_clk: 893 MHz by default, or GRADE=950. The 950 MHz grade builds under
# build/grade950 and signs off as LEVEL-950, while the kit, models and formal proofs stay shared.
GRADES := 893 950
GRADE ?= 893
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not a speed grade, give one of $(GRADES))
endif
ifeq ($(GRADE),893)
BUILD_DIR := build
GRADE_SUFFIX :=
else
BUILD_DIR := build/grade$(GRADE)
GRADE_SUFFIX := -$(GRADE)
endif
export GRADE BUILD_DIR GRADE_SUFFIX
SIGNOFF_GRADE := $(if $(GRADE_SUFFIX),-D grade=$(GRADE))

include tools/tools.mk
include flow/flow.mk
include flow/eco/eco.mk
include model/model.mk
include tools/own_checks.mk
include scripts/rebank.mk
include tests/formal/formal.mk

LEVELS := sch_shard auriga_sch
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
PYTHON ?= python3
CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: all layout bench early ci-place ci-floorplan equiv-placed signoff

# Rebuild every result from the checkout: both levels to GDS, then the floorplan check
all: layout check-floorplan

# Synthesize both levels and take them to GDS, the shard first because the top reads its views
layout:
	$(MAKE) synth-sch_shard
	$(MAKE) final-sch_shard
	$(MAKE) synth-auriga_sch
	$(MAKE) final-auriga_sch

# Run the testbench groups of sign-off on both levels side by side
bench:
	mkdir -p $(BUILD_DIR)/bench
	$(SIGNOFF) run signoff/sch_shard.toml $(SIGNOFF_GRADE) --only $(CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD_DIR)/bench/sch_shard > $(BUILD_DIR)/bench/sch_shard.log 2>&1 & shard=$$!; \
	$(SIGNOFF) run signoff/auriga_sch.toml $(SIGNOFF_GRADE) --only $(CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD_DIR)/bench/auriga_sch > $(BUILD_DIR)/bench/auriga_sch.log 2>&1 & top=$$!; \
	status=0; \
	wait $$shard || status=1; \
	wait $$top || status=1; \
	cat $(BUILD_DIR)/bench/sch_shard.log $(BUILD_DIR)/bench/auriga_sch.log; \
	exit $$status

# Hold the placed shard and the top's synthesized netlist to their constraints and taps
early:
	$(SIGNOFF) run signoff/sch_shard.toml $(SIGNOFF_GRADE) --early $(BUILD_DIR)/layout/sch_shard/placed.def
	$(SIGNOFF) run signoff/auriga_sch.toml $(SIGNOFF_GRADE) --early \
	    $(or $(wildcard $(BUILD_DIR)/layout/auriga_sch/placed.def),$(BUILD_DIR)/synth/auriga_sch.v)

# Place the main partition and synthesize the top, as CI does
ci-place:
	$(MAKE) synth-sch_shard
	$(MAKE) place-sch_shard
	$(MAKE) synth-auriga_sch

# Hold the placed shard to the floorplan and scan targets
ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level sch_shard --layout $(BUILD_DIR)/layout/sch_shard

# Prove the placed shard equal to its RTL
equiv-placed:
	$(MAKE) equiv-sch_shard NETLIST=$(BUILD_DIR)/layout/sch_shard/placed.v

# The ECO that a release ships on a frozen base (RELEASE_ECO=NAME), or none for the base alone.
# Release 1.3 is a new layout of both levels, so it ships none.
RELEASE_ECO ?=

# Build both levels and the release's ECO, run the whole sign-off of each ECO configuration, one at
# a time on SIGNOFF_JOBS cores, and the project's own checks on the ECO's design
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
ifneq ($(RELEASE_ECO),)
signoff: layout
	$(MAKE) eco ECO=$(RELEASE_ECO)
	$(MAKE) eco-signoff ECO=$(RELEASE_ECO)
	$(MAKE) own-checks ECO=$(RELEASE_ECO)
else
signoff: signoff-base
endif

# Sign off the base alone: both levels as make layout builds them, and the own checks on them
.PHONY: signoff-base
signoff-base: layout
	$(SIGNOFF) run signoff/sch_shard.toml $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/auriga_sch.toml $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks ECO=

# The base's testbench, coverage and mutants, or with a release ECO the base's testbench and the
# ECO's testbench, coverage and mutants side by side
.PHONY: ci-bench
ifeq ($(RELEASE_ECO),)
ci-bench: bench
else
ci-bench:
	$(MAKE) --no-print-directory eco-rtl ECO=$(RELEASE_ECO)
	status=0; \
	$(MAKE) --no-print-directory bench CHECKS=$(CI_BASE_CHECKS) > $(BUILD_DIR)/ci_bench_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-bench ECO=$(RELEASE_ECO) > $(BUILD_DIR)/ci_bench_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD_DIR)/ci_bench_base.log $(BUILD_DIR)/ci_bench_eco.log; \
	exit $$status
endif
CI_BASE_CHECKS ?= lock,design,bench

# Every check of a landing, step by step, going on after a failure so that each result is printed
CI_STEPS := model-test check-kit ci-place ci-floorplan early equiv-placed ci-bench

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: step $$step passed in $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: step $$step FAILED in $$((SECONDS - start)) s"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Collect the hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist,
# parasitics of each sign-off corner and stand-alone constraints of each mode and corner, then check them
# against sign-off. The top's own abstract is written here, one corner a session. The views are
# those of the release's ECO, read from its folder and its sign-off runs.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_JOBS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_ROOT := $(if $(RELEASE_ECO),build/eco/$(RELEASE_ECO)/)
HANDOFF_TAG := $(if $(RELEASE_ECO),-$(RELEASE_ECO))
HANDOFF_LAYOUT := $(HANDOFF_ROOT)$(BUILD_DIR)/layout
handoff_env = ECO_ROOT=$(HANDOFF_ROOT) ECO_TAG=$(HANDOFF_TAG)

.PHONY: handoff handoff-views handoff-check
handoff: layout
	$(MAKE) handoff-views
	$(MAKE) handoff-check

# Parasitics and constraints come from the sign-off run, so stop before anything is written without it
handoff-views:
	@for level in $(LEVELS); do \
	  test -f build/signoff/$$level$(HANDOFF_TAG)$(GRADE_SUFFIX)/report.json \
	    || { echo "handoff: no sign-off run of $$level$(HANDOFF_TAG)$(GRADE_SUFFIX), run make signoff first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff-top-abstract \
	    $(if $(RELEASE_ECO),LAYOUT_VARIANT=eco_$(RELEASE_ECO) LAYOUT_OUT=$(LAYOUT_ROOT)/$(HANDOFF_LAYOUT) \
	    SHARD_VIEWS=$(LAYOUT_ROOT)/$(HANDOFF_LAYOUT)/sch_shard)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  echo "handoff: $$level from $(HANDOFF_LAYOUT)/$$level"; \
	  cp $(HANDOFF_LAYOUT)/$$level/final/$$level.v $(HANDOFF_LAYOUT)/$$level/$$level.lef $(HANDOFF)/ || exit 1; \
	  for view in slow typical fast; do cp $(HANDOFF_LAYOUT)/$$level/$${level}_$$view.lib $(HANDOFF)/ || exit 1; done; \
	done
	cp $(HANDOFF_LAYOUT)/sch_shard/final/sch_shard.gds $(HANDOFF)/
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --top $(HANDOFF_LAYOUT)/auriga_sch/final/auriga_sch.gds \
	    --block sch_shard $(HANDOFF_LAYOUT)/sch_shard/final/sch_shard.gds --out $(HANDOFF)/auriga_sch.gds
	for level in $(LEVELS); do \
	  $(handoff_env) $(PYTHON) scripts/handoff_sdc.py --level $$level --out $(HANDOFF) --work $(HANDOFF_WORK)/$$level \
	      --jobs $(HANDOFF_JOBS) || exit 1; \
	done
	ls -l $(HANDOFF)

.PHONY: handoff-top-abstract
handoff-top-abstract:
	$(call layout_views,auriga_sch)

# Time every level, mode and corner on the hand-off views alone, then show that a dropped port
# budget fails
handoff-check:
	status=0; \
	$(handoff_env) $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work $(BUILD_DIR)/handoff_check \
	    --jobs $(HANDOFF_JOBS) || status=1; \
	$(handoff_env) $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work $(BUILD_DIR)/handoff_check \
	    --case tests/cases/handoff_missing_budget.sed || status=1; \
	exit $$status
