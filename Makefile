# Auriga-SCH build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/own_checks.mk
include scripts/rebank.mk
include tests/formal/formal.mk

LEVELS := sch_shard auriga_sch
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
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
	mkdir -p build/bench
	$(SIGNOFF) run signoff/sch_shard.toml --only $(CHECKS) -j $(SIGNOFF_CORES) --out build/bench/sch_shard \
	    > build/bench/sch_shard.log 2>&1 & shard=$$!; \
	$(SIGNOFF) run signoff/auriga_sch.toml --only $(CHECKS) -j $(SIGNOFF_CORES) --out build/bench/auriga_sch \
	    > build/bench/auriga_sch.log 2>&1 & top=$$!; \
	status=0; \
	wait $$shard || status=1; \
	wait $$top || status=1; \
	cat build/bench/sch_shard.log build/bench/auriga_sch.log; \
	exit $$status

# Hold the placed shard and the top's synthesized netlist to their constraints and taps
early:
	$(SIGNOFF) run signoff/sch_shard.toml --early build/layout/sch_shard/placed.def
	$(SIGNOFF) run signoff/auriga_sch.toml --early \
	    $(if $(wildcard build/layout/auriga_sch/placed.def),build/layout/auriga_sch/placed.def,build/synth/auriga_sch.v)

# Place the main partition and synthesize the top, as CI does
ci-place:
	$(MAKE) synth-sch_shard
	$(MAKE) place-sch_shard
	$(MAKE) synth-auriga_sch

# Hold the placed shard to the floorplan and scan targets
ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level sch_shard --layout build/layout/sch_shard

# Prove the placed shard equal to its RTL
equiv-placed:
	$(MAKE) equiv-sch_shard NETLIST=build/layout/sch_shard/placed.v

# Build both levels, run the whole sign-off on each, one at a time, and the project's own checks
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
signoff: layout
	$(SIGNOFF) run signoff/sch_shard.toml -j 8 $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/auriga_sch.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# Every check of a landing, step by step, going on after a failure so that each result is printed
CI_STEPS := model-test check-kit ci-place ci-floorplan early equiv-placed bench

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
# parasitics of each sign-off corner and stand-alone constraints of each mode, then check them
# against sign-off. The top's own abstract is written here, one corner a session.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_JOBS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-check
handoff: layout
	$(MAKE) handoff-views
	$(MAKE) handoff-check

# Parasitics and constraints come from the sign-off run, so stop before anything is written without it
handoff-views:
	@for level in $(LEVELS); do \
	  test -f build/signoff/$$level/report.json || { echo "handoff: no sign-off run of $$level, run make signoff first"; exit 1; }; \
	done
	$(call layout_views,auriga_sch)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  echo "handoff: $$level"; \
	  cp build/layout/$$level/final/$$level.v build/layout/$$level/$$level.lef $(HANDOFF)/ || exit 1; \
	  for view in slow typical fast; do cp build/layout/$$level/$${level}_$$view.lib $(HANDOFF)/ || exit 1; done; \
	done
	cp build/layout/sch_shard/final/sch_shard.gds $(HANDOFF)/
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --top build/layout/auriga_sch/final/auriga_sch.gds \
	    --block sch_shard build/layout/sch_shard/final/sch_shard.gds --out $(HANDOFF)/auriga_sch.gds
	for level in $(LEVELS); do \
	  $(PYTHON) scripts/handoff_sdc.py --level $$level --out $(HANDOFF) --work $(HANDOFF_WORK)/$$level \
	      --jobs $(HANDOFF_JOBS) || exit 1; \
	done
	ls -l $(HANDOFF)

# Time every level, mode and corner on the hand-off views alone, then show that a dropped port
# budget fails
handoff-check:
	status=0; \
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work build/handoff_check --jobs $(HANDOFF_JOBS) || status=1; \
	$(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --work build/handoff_check \
	    --case tests/cases/handoff_missing_budget.sed || status=1; \
	exit $$status
