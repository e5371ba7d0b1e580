# Checks beside sign-off: scan shift, reset, flat timing, flat drop and targets

OWN_CHECKS := scan-shift reset-sim flat-timing flat-ir check-targets

.PHONY: own-checks $(OWN_CHECKS)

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
