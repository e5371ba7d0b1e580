# Rebank record

REBANK_RUN ?= signoff_3
REBANK_WORK ?= $(BUILD_DIR)/rebank
REBANK_CASES := $(wildcard tests/cases/rebank_*.spoil)

.PHONY: rebank rebank-check rebank-negative

# Write the generated rows of doc/rebank.rst from the final layouts and sign-off power
rebank:
	$(or $(PYTHON),python3) scripts/rebank.py --run $(REBANK_RUN)

# Fail if the rows differ from what the layouts give
rebank-check:
	$(or $(PYTHON),python3) scripts/rebank.py --run $(REBANK_RUN) --check

# Run the script on spoilt layout copies, each of which it must reject
rebank-negative:
	@test -n "$(REBANK_CASES)" || { echo "rebank-negative: no tests/cases/rebank_*.spoil"; exit 1; }
	@status=0; \
	for case in $(REBANK_CASES); do \
	  $(or $(PYTHON),python3) scripts/rebank.py --run $(REBANK_RUN) --case $$case --work $(REBANK_WORK) || status=1; \
	done; \
	exit $$status
