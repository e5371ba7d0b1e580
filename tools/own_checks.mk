# Checks beside sign-off: scan shift, reset, flat timing, flat drop and targets

OWN_CHECKS := scan-shift reset-sim flat-timing flat-ir check-targets

.PHONY: own-checks $(OWN_CHECKS)

# Run on an ECO's design with ECO=NAME: its files under ECO_DIR, its sign-off runs as LEVEL-NAME,
# and the checks' work under ECO_DIR too
ifneq ($(ECO),)
.PHONY: own-checks-eco
own-checks $(OWN_CHECKS): export ECO_ROOT = $(ECO_DIR)/
own-checks $(OWN_CHECKS): export ECO_TAG = -$(ECO)
$(OWN_CHECKS): own-checks-eco

own-checks-eco:
	@test -d $(ECO_DIR) || { echo "own-checks: no ECO folder $(ECO_DIR), run make eco ECO=$(ECO) first"; exit 1; }
	@echo "own-checks: ECO $(ECO) from $(ECO_DIR)/, sign-off runs LEVEL-$(ECO)$(GRADE_SUFFIX)"
endif

# Run every check, and fail if any fails
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; echo "own-checks: $$check failed"; }; \
	done; \
	exit $$status

scan-shift:
	tools/scan_shift.sh sch_shard
	tools/scan_shift.sh auriga_sch

reset-sim:
	tools/reset_sim.sh all

flat-timing:
	tools/flat_timing.sh

flat-ir:
	$(or $(PYTHON),python3) scripts/flat_ir.py

check-targets:
	$(or $(PYTHON),python3) scripts/check_targets.py
