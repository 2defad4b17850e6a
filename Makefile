# ---------------------------------------------------------------------------
# Makefile  Bracken-TLC build, tests and sign-off
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
JOBS   ?= 4

RTL    := $(wildcard rtl/*.v rtl/slice/*.v rtl/decoder/*.v rtl/top/*.v)
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
LEVELS := bracken_slice bracken_decoder bracken_top

.PHONY: all ci cases model-test case-check unit bench early signoff signoff-flow clean

all: ci

include flow/flow.mk
include flow/views.mk
include flow/pictures.mk
include formal/formal.mk

# ---------------------------------------------------------------------------
# Reference model and cases
# ---------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-test:
	cd model && $(PYTHON) -m unittest -v 2>&1 | tail -4

case-check:
	$(PYTHON) model/check_case.py

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

UNIT_BENCHES := solver evaluator rank locator_former popcount31 gf_inverse decoder slice top_units
UNIT_BUILD   := build/unit

unit: $(UNIT_BENCHES:%=unit-%)

unit-%:
	@mkdir -p $(UNIT_BUILD)/$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl \
	  --top-module $*_tb -Mdir $(UNIT_BUILD)/$* -o bench \
	  $(RTL) $(MODELS) tb/unit/$*_tb.sv > $(UNIT_BUILD)/$*/build.log 2>&1
	$(UNIT_BUILD)/$*/bench > $(UNIT_BUILD)/$*/run.log 2>&1; \
	  grep -q "BENCH PASS" $(UNIT_BUILD)/$*/run.log && ! grep -q "BENCH FAIL" $(UNIT_BUILD)/$*/run.log \
	  || { tail -5 $(UNIT_BUILD)/$*/run.log; exit 1; }
	@echo "unit $*: BENCH PASS"

# ---------------------------------------------------------------------------
# Sign-off groups used while working and in CI
# ---------------------------------------------------------------------------

SIGNOFF_CI_CHECKS ?= lock,design,bench

bench: $(LEVELS:%=bench-%)

bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) -j $(JOBS) --out build/signoff/$*.ci

early: early-bracken_slice early-bracken_decoder early-bracken_top

early-bracken_slice early-bracken_decoder: early-%:
	signoff run signoff/$*.toml -j $(JOBS) \
	  --early $(call flow_results,$*)/3_place.odb --out build/signoff/$*.early

early-bracken_top:
	signoff run signoff/bracken_top.toml -j $(JOBS) \
	  --early $(call flow_results,bracken_top)/1_2_yosys.v --out build/signoff/bracken_top.early

# ---------------------------------------------------------------------------
# Revision B limits
# ---------------------------------------------------------------------------

.PHONY: revb-limits revb-limits-check revb-limits-selftest

revb-limits:
	$(PYTHON) scripts/revb_limits.py

revb-limits-check:
	$(PYTHON) scripts/revb_limits.py --check

# A top limit changed in a copy: the committed Revision B limits must differ
revb-limits-selftest:
	@mkdir -p build/checks
	sed 's/^cells = 18000/cells = 18001/' signoff/bracken_top.limits.toml > build/checks/top_limits_changed.toml
	! $(PYTHON) scripts/revb_limits.py --check --limits build/checks/top_limits_changed.toml
	@echo "revb-limits-selftest: the check failed as it should"

# ---------------------------------------------------------------------------
# Scan shift and reset simulations
# ---------------------------------------------------------------------------

# SCAN_STAGE picks the database of every level, 6_final once routed.
SCAN_STAGE ?= 3_place
SCAN_BUILD ?= build/scan

scan_odb = $(call flow_results,$(1))/$(SCAN_STAGE).odb

.PHONY: scan-shift scan-shift-selftest reset-xcheck reset-xcheck-selftest

scan-shift: scan-shift-bracken_slice scan-shift-bracken_decoder scan-shift-bracken_top

scan-shift-bracken_slice scan-shift-bracken_decoder: scan-shift-%:
	$(PYTHON) scripts/scan_shift.py --out $(SCAN_BUILD)/$* $(call scan_odb,$*)

scan-shift-bracken_top:
	$(PYTHON) scripts/scan_shift.py --out $(SCAN_BUILD)/bracken_top $(call scan_odb,bracken_top) \
	  $(call scan_odb,bracken_slice) $(call scan_odb,bracken_decoder)

# One SI moved in a copy of the slice's netlist: its chain must fail
scan-shift-selftest:
	$(PYTHON) scripts/scan_shift.py --selftest --out $(SCAN_BUILD)/selftest $(call scan_odb,bracken_slice)

reset-xcheck:
	scripts/reset_xcheck.sh $(SCAN_BUILD)/reset

# A copy of the hints queue without its count reset: rh_valid must be unknown
reset-xcheck-selftest:
	scripts/reset_xcheck.sh $(SCAN_BUILD)/reset-selftest --selftest

# ---------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ---------------------------------------------------------------------------

# Every level is built to GDS, the partitions side by side (make -j2 signoff),
# then judged in full, the partitions first since the top reads their
# verdicts, then Revision B's top, whose partitions are Revision A's. The
# project's own checks and the hand-off views follow. Every step runs even
# when an earlier one fails; the target fails at the end if any did. Each
# step's wall time goes to build/signoff/stage_times.txt.
SIGNOFF_CONFIGS := $(LEVELS) bracken_top_revb
SIGNOFF_CHECKS  := flow-targets scan-shift reset-xcheck flow-flat flow-flat-revb views pictures
STAGE_TIMES     := build/signoff/stage_times.txt

signoff-flow: flow-top-final
	@mkdir -p build/signoff
	@echo "flow to Revision A's top done $$(date -u +%FT%TZ)" >> $(STAGE_TIMES)
	$(MAKE) --no-print-directory flow-top-revb
	@echo "flow of Revision B done $$(date -u +%FT%TZ)" >> $(STAGE_TIMES)

signoff: signoff-flow
	status=0; \
	for level in $(SIGNOFF_CONFIGS); do \
	  start=$$(date +%s); \
	  signoff run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || status=1; \
	  echo "signoff run $$level $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final SCAN_STAGE=6_final || status=1; \
	  echo "make $$check $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES); \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Top synthesis
# ---------------------------------------------------------------------------

# The top maps its partitions through their abstracts, so it follows them.
.PHONY: flow-top-synth
flow-top-synth: flow-abstracts
	$(call orfs,bracken_top) synth

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

.PHONY: ci-flow ci-unit ci-function

ci:
	$(MAKE) model-test case-check revb-limits-check revb-limits-selftest
	$(MAKE) -j3 ci-flow ci-unit ci-function
	$(MAKE) -j3 early scan-shift-bracken_slice scan-shift-bracken_decoder reset-xcheck

# CI synthesizes the top against the placed partitions' views.
ci-flow:
	$(MAKE) -j2 flow-ci flow-decoder-place
	$(MAKE) flow-top-synth FLOW_ABSTRACT_SOURCE=3_place

ci-unit:
	$(MAKE) -j2 unit

# Coverage joined at RTL freeze (commit 3a9301a).
ci-function:
	$(MAKE) -j3 bench SIGNOFF_CI_CHECKS=lock,design,bench,mutants,coverage

clean:
	rm -rf build/unit build/signoff build/flow
