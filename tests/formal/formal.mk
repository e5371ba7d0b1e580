# Formal proofs of the shard's mutants

FORMAL_OUT := build/formal
FORMAL_DESIGN := designs/sch_shard.json
FORMAL_MUTANTS := 3 27 96
FORMAL_INPUTS := $(FORMAL_DESIGN) $(wildcard rtl/*.sv rtl/*/*.sv) $(wildcard tests/formal/*.sv) \
                 tests/formal/mutate.py tests/formal/build_miter.py

# Registers that may differ while nothing reads them, and the helpers that replace them
FORMAL_OPTIONS_3 := --define KEY_WITH_ENABLE \
                    --checks tests/formal/queue_view.sv tests/formal/shard_view.sv \
                    --free 'u_add_queue.g_entry?1?.entry' s1 s2_own s2_head_entry s2_link_slot \
                           s3_own s3_link_slot s4_own
FORMAL_OPTIONS_27 := --checks tests/formal/drr_checks.sv
FORMAL_OPTIONS_96 := --checks tests/formal/ctx_view.sv \
                     --free u_ctx.u_bank1_lo.u_macro.rdata_out u_ctx.u_bank1_hi.u_macro.rdata_out

# Mutants beside them that are not equivalent, to see each proof fail
FORMAL_OPTIONS_3bad := $(FORMAL_OPTIONS_3)
FORMAL_OPTIONS_27bad := $(FORMAL_OPTIONS_27)
FORMAL_OPTIONS_96bad := $(FORMAL_OPTIONS_96)

.PHONY: formal-mutants formal-mutants-selftest $(addprefix formal-mutant-,$(FORMAL_MUTANTS)) \
        $(addprefix formal-selftest-,$(FORMAL_MUTANTS))

formal-mutants: $(addprefix formal-mutant-,$(FORMAL_MUTANTS))

# Build the miter of the original and one mutant. Both copies start at 0 in reset and then run
# free, with scan_en held at 0 as in functional operation and each RAM cut to a read value that
# both copies share while their writes agree.
$(FORMAL_OUT)/%/miter.il: $(FORMAL_INPUTS)
	@echo "formal: building the miter of mutant $*"
	python3 tests/formal/mutate.py $* $(FORMAL_OUT)/$*/gate
	yosys -q -l $(FORMAL_OUT)/$*/miter.log -y tests/formal/build_miter.py -- \
	  --design $(FORMAL_DESIGN) --gate $(FORMAL_OUT)/$*/gate/files.f \
	  --boxes tests/formal/boxes.sv --macros tests/formal/macros.sv \
	  $(FORMAL_OPTIONS_$*) --hold-low scan_en --out $@

# Prove one mutant; only PASS passes
$(addprefix formal-mutant-,$(FORMAL_MUTANTS)): formal-mutant-%: $(FORMAL_OUT)/%/miter.il
	@echo "formal: proving mutant $* equivalent"
	sby -f -d $(FORMAL_OUT)/$*/proof tests/formal/mutant$*.sby proof
	@grep -q '^PASS' $(FORMAL_OUT)/$*/proof/status || { echo "formal: mutant $* not proved"; exit 1; }
	@echo "formal: mutant $* proved equivalent"

# Check that each proof rejects a mutant beside its own that is not equivalent
formal-mutants-selftest: $(addprefix formal-selftest-,$(FORMAL_MUTANTS))

$(addprefix formal-selftest-,$(FORMAL_MUTANTS)): formal-selftest-%: $(FORMAL_OUT)/%bad/miter.il
	@echo "formal: running the proof of mutant $* on mutant $*bad, which differs"
	-sby -f -d $(FORMAL_OUT)/$*bad/proof tests/formal/mutant$*.sby bad
	@grep -qE '^(FAIL|UNKNOWN)' $(FORMAL_OUT)/$*bad/proof/status \
	  || { echo "formal: the proof of mutant $* did not reject mutant $*bad"; exit 1; }
	@echo "formal: the proof of mutant $* rejected mutant $*bad, as it must"
