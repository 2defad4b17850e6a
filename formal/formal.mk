# ---------------------------------------------------------------------------
# formal.mk  Proofs of surviving mutants
# ---------------------------------------------------------------------------

FORMAL_OUT     ?= $(CURDIR)/build/formal
FORMAL_MUTANTS := $(FORMAL_OUT)/mutants
FORMAL_RTL     := $(wildcard rtl/*.v rtl/slice/*.v rtl/decoder/*.v rtl/top/*.v)
FORMAL_PROOFS  := solver_mask point_failed evaluator_start end_hints pass_protocol \
                  give_up_protocol form_limit context_count verdict_spacing round_trip \
                  early_block wait_count context_seven hazard_join
FORMAL_OPEN    :=
FORMAL_SEARCH_RUNS ?= 40
FORMAL_SEARCH_RTL  := rtl/top/bracken_arbiter.v rtl/slice/bracken_slice_request.v rtl/slice/bracken_rank.v \
                      rtl/slice/bracken_popcount31.v rtl/slice/bracken_locator_former.v rtl/slice/bracken_counter3.v \
                      rtl/bracken_gf_multiply.v $(wildcard rtl/decoder/*.v)

.PHONY: formal formal-open formal-setup formal-search $(FORMAL_PROOFS:%=formal-%) $(FORMAL_OPEN:%=formal-open-%)

formal: $(FORMAL_PROOFS:%=formal-%)

# Mutated copies, and the RTL in one file for the top-level proofs
formal-setup:
	rm -rf $(FORMAL_MUTANTS)
	mkdir -p $(FORMAL_OUT)
	$(or $(PYTHON),python3) formal/mutate.py --out $(FORMAL_MUTANTS)
	cat $(FORMAL_RTL) > $(FORMAL_OUT)/design.v

# Task proof must end in PASS. Task control runs the same check on an
# observable mutant or on a false claim, and its engine must return FAIL.
# The trace of a top-level control is not written out, because the witness
# conversion breaks on cut points, so the engine's own status is read.
$(FORMAL_PROOFS:%=formal-%): formal-%: formal-setup
	FORMAL_ROOT=$(CURDIR) FORMAL_MUTANTS=$(FORMAL_MUTANTS) FORMAL_OUT=$(FORMAL_OUT) \
	  sby -f -j 2 --sequential --prefix $(FORMAL_OUT)/$* formal/$*.sby > $(FORMAL_OUT)/$*.log 2>&1 || true
	@grep -q "$*_proof\] DONE (PASS" $(FORMAL_OUT)/$*.log \
	  || { grep "DONE\|ERROR" $(FORMAL_OUT)/$*.log; echo "FAIL  formal $*: proof did not pass"; exit 1; }
	@grep -q "$*_control\] summary: engine_0 .* returned FAIL" $(FORMAL_OUT)/$*.log \
	  || { grep "DONE\|ERROR" $(FORMAL_OUT)/$*.log; echo "FAIL  formal $*: control was not refused"; exit 1; }
	@echo "PASS  formal $*: proof passed, control refused"

# Undecided checks, run on request. Each reports the status of both tasks
# and fails on nothing, since its proof is not expected to finish.
formal-open: $(FORMAL_OPEN:%=formal-open-%)

$(FORMAL_OPEN:%=formal-open-%): formal-open-%: formal-setup
	FORMAL_ROOT=$(CURDIR) FORMAL_MUTANTS=$(FORMAL_MUTANTS) FORMAL_OUT=$(FORMAL_OUT) \
	  sby -f -j 1 --prefix $(FORMAL_OUT)/$* formal/$*.sby control > $(FORMAL_OUT)/$*.log 2>&1 || true
	FORMAL_ROOT=$(CURDIR) FORMAL_MUTANTS=$(FORMAL_MUTANTS) FORMAL_OUT=$(FORMAL_OUT) \
	  timeout 1500 sby -f -j 1 --prefix $(FORMAL_OUT)/$* formal/$*.sby proof >> $(FORMAL_OUT)/$*.log 2>&1 || true
	@grep "summary: engine_0 .* returned\|DONE\|ERROR" $(FORMAL_OUT)/$*.log
	@grep -q "$*_proof\] DONE" $(FORMAL_OUT)/$*.log || echo "OPEN  formal $*: proof stopped after 25 minutes"

# Random search for context 7 with the cut nets driven from random values.
# The control run watches context 6, which must be given out.
formal-search:
	mkdir -p $(FORMAL_OUT)/search
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module context_search \
	  --Mdir $(FORMAL_OUT)/search -o context_search formal/context_search.sv $(FORMAL_SEARCH_RTL) \
	  > $(FORMAL_OUT)/search/build.log 2>&1
	@$(FORMAL_OUT)/search/context_search +seed=1 +mode=1 +watch=6 | grep -q "^FAIL" \
	  || { echo "FAIL  formal search: control never gave out context 6"; exit 1; }
	@for run in $$(seq 1 $(FORMAL_SEARCH_RUNS)); do \
	  $(FORMAL_OUT)/search/context_search +seed=$$run +mode=$$((run % 4)) | grep "^PASS\|^FAIL"; \
	done | tee $(FORMAL_OUT)/search.log
	@! grep -q "^FAIL" $(FORMAL_OUT)/search.log
