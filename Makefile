# ---------------------------------------------------------------------------
# Makefile  Bracken-TLC build, tests and sign-off
# ---------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
JOBS   ?= 4

RTL    := $(wildcard rtl/*.v rtl/slice/*.v rtl/decoder/*.v rtl/top/*.v)
MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
LEVELS := bracken_slice bracken_decoder bracken_top

.PHONY: all ci cases model-test case-check unit bench early signoff clean

all: ci

include flow/flow.mk
include flow/views.mk
include flow/pictures.mk
include formal/formal.mk
include eco/release_1_1/release_1_1.mk
include eco/release_1_2/release_1_2.mk

# ---------------------------------------------------------------------------
# Reference model and cases
# ---------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

model-test:
	set -o pipefail; cd model && $(PYTHON) -m unittest -v 2>&1 | tail -4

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

.PHONY: scan-shift scan-shift-revb scan-shift-selftest reset-xcheck reset-xcheck-selftest

scan-shift: scan-shift-bracken_slice scan-shift-bracken_decoder scan-shift-bracken_top

scan-shift-bracken_slice scan-shift-bracken_decoder: scan-shift-%:
	$(PYTHON) scripts/scan_shift.py --out $(SCAN_BUILD)/$* $(call scan_odb,$*)

scan-shift-bracken_top:
	$(PYTHON) scripts/scan_shift.py --out $(SCAN_BUILD)/bracken_top $(call scan_odb,bracken_top) \
	  $(call scan_odb,bracken_slice) $(call scan_odb,bracken_decoder)

# Revision B's top, whose chains the ECO's cell changes cross
scan-shift-revb:
	$(MAKE) --no-print-directory scan-shift-bracken_top FLOW_VARIANT=$(REVISION_B_VARIANT) SCAN_BUILD=$(SCAN_BUILD)_revb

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

# Every level is built to GDS and judged in two phases, so that sign-off runs
# beside the flow where their inputs allow (make signoff runs its phases at
# -j3 itself):
#   1. the partitions' flows side by side, each partition judged once routed,
#      beside the other's flow and then the top's;
#   2. the tops judged, Revision A's beside Revision B's ECO on it and then
#      Revision B's sign-off, and beside the project's own checks.
# RELEASE picks the tops. Release 1.2 (the default): phase 1 also builds
# release 1.0's top and the release 1.1 ECO on it, which are not judged
# again, and the release 1.2 ECO on release 1.1's top
# (eco/release_1_2/release_1_2.mk); phase 2 judges the release 1.2 Revision A
# top (bracken_top_1_2), builds and judges Revision B on it
# (bracken_top_revb_1_2) and runs the project's checks on both. RELEASE=1.1
# runs release 1.1's steps (bracken_top_1_1 and bracken_top_revb_1_1), and
# RELEASE=1.0 release 1.0's as at b4a1534 (bracken_top and bracken_top_revb).
# The top reads the partitions' verdicts, so it is judged in phase 2 only.
# Phase 2 names no flow target of Revision A, so that nothing rewrites a
# database that a sign-off run is reading. Every step runs even when an
# earlier one fails: each sign-off run writes its exit status to
# build/signoff/LEVEL.rc and its output to build/signoff/LEVEL.log, and the
# target fails at the end if any step did. Each step's wall time goes to
# build/signoff/stage_times.txt.
RELEASE          ?= 1.2
SIGNOFF_CHECKS_A := flow-targets scan-shift reset-xcheck flow-flat
SIGNOFF_CHECKS_B := flow-flat-revb scan-shift-revb views pictures
STAGE_TIMES      := build/signoff/stage_times.txt

ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIGS  := $(LEVELS) bracken_top_revb
SIGNOFF_TOP_FLOW := flow-top-final
SIGNOFF_TOPS     := signoff-run-bracken_top signoff-run-bracken_top_revb
SIGNOFF_CHECKS   := signoff-checks-a signoff-checks-b
SIGNOFF_RCS      := $(SIGNOFF_CONFIGS) checks_a checks_b
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIGS  := bracken_slice bracken_decoder bracken_top_1_1 bracken_top_revb_1_1
SIGNOFF_TOP_FLOW := signoff-flow-1-1
SIGNOFF_TOPS     := signoff-run-bracken_top_1_1 signoff-run-bracken_top_revb_1_1
SIGNOFF_CHECKS   := signoff-checks-1-1-a signoff-checks-1-1-b
SIGNOFF_RCS      := $(SIGNOFF_CONFIGS) checks_1_1_a checks_1_1_b
else ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIGS  := bracken_slice bracken_decoder bracken_top_1_2 bracken_top_revb_1_2
SIGNOFF_TOP_FLOW := signoff-flow-1-2
SIGNOFF_TOPS     := signoff-run-bracken_top_1_2 signoff-run-bracken_top_revb_1_2
SIGNOFF_CHECKS   := signoff-checks-1-2-a signoff-checks-1-2-b
SIGNOFF_RCS      := $(SIGNOFF_CONFIGS) checks_1_2_a checks_1_2_b
else
$(error RELEASE is 1.0, 1.1 or 1.2, not $(RELEASE))
endif

.PHONY: signoff-record signoff-phase1 signoff-phase2 signoff-checks-a signoff-checks-b signoff-revb-flow

stage_time = echo "$(1) $$(date -u +%FT%TZ)" >> $(STAGE_TIMES)

# $(call signoff_level,CONFIG[,JOBS]): one sign-off run of CONFIG into
# build/signoff/CONFIG, with SIGNOFF_MODE. make signoff judges with the
# release bars (--release), whose record check compares each run's main
# figures with runs/signoff.csv; make signoff-record writes those rows
# (--record). Sign-off refuses the two flags in one run, so each target passes
# one. Only SIGNOFF PASS counts: an open verdict also exits 0. The release
# bars fail any open item, so a run with rows in signoff/pending fails too.
SIGNOFF_MODE     ?= --release
SIGNOFF_TOP_JOBS ?= 7
signoff_level = start=$$(date +%s); \
	signoff run signoff/$(1).toml -j $(or $(2),$(JOBS)) $(SIGNOFF_MODE) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	rc=$$?; tail -1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS' || rc=1; echo $$rc > build/signoff/$(1).rc; \
	echo "signoff run $(1) $(SIGNOFF_MODE) $$(( $$(date +%s) - start )) s, exit $$rc, ended $$(date -u +%FT%TZ)" >> $(STAGE_TIMES); \
	tail -1 build/signoff/$(1).log

# $(call signoff_status,PARTS): fails unless each part's .rc file reads 0
signoff_status = status=0; \
	for part in $(1); do \
	  test "$$(cat build/signoff/$$part.rc 2>/dev/null)" = 0 || { echo "$@: $$part did not pass"; status=1; }; \
	done

signoff-run-bracken_slice: flow-slice-final
	@$(call signoff_level,bracken_slice)

signoff-run-bracken_decoder: flow-decoder-final
	@$(call signoff_level,bracken_decoder)

# The top's runs, mostly DRC, get the cores that the flow no longer needs.
signoff-run-bracken_top:
	@$(call signoff_level,bracken_top,$(SIGNOFF_TOP_JOBS))

signoff-run-bracken_top_revb: signoff-revb-flow
	@$(call signoff_level,bracken_top_revb,$(SIGNOFF_TOP_JOBS))

signoff-phase1: $(SIGNOFF_TOP_FLOW) signoff-run-bracken_slice signoff-run-bracken_decoder
	@$(call stage_time,phase 1 of release $(RELEASE) done)

# Revision B's ECO without Revision A's flow targets ahead of it
signoff-revb-flow:
	$(MAKE) --no-print-directory flow-top-revb REVISION_B_ONLY=1
	@$(call stage_time,flow of Revision B done)

# $(call signoff_checks,TARGETS,STATUS FILE)
signoff_checks = status=0; \
	for check in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=6_final SCAN_STAGE=6_final || status=1; \
	  echo "make $$check $$(( $$(date +%s) - start )) s, ended $$(date -u +%FT%TZ)" >> $(STAGE_TIMES); \
	done; \
	echo $$status > $(2)

signoff-checks-a:
	@$(call signoff_checks,$(SIGNOFF_CHECKS_A),build/signoff/checks_a.rc)

signoff-checks-b: signoff-revb-flow
	@$(call signoff_checks,$(SIGNOFF_CHECKS_B),build/signoff/checks_b.rc)

signoff-phase2: $(SIGNOFF_TOPS) $(SIGNOFF_CHECKS)

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/*.rc
	@$(call stage_time,make signoff of release $(RELEASE) started with $(SIGNOFF_MODE))
	$(MAKE) --no-print-directory -j3 signoff-phase1
	$(MAKE) --no-print-directory -j3 signoff-phase2
	@$(call signoff_status,$(SIGNOFF_RCS)); \
	$(call stage_time,make signoff ended with status $$status); \
	exit $$status

# Recording, for a change meant to move the figures: the same flows and
# sign-off runs with --record, without the project's checks, the views and
# the pictures. Each run writes its level's rows of runs/signoff.csv, which
# is then committed with a note of the run that wrote it; make signoff then
# compares every level with those rows under the release bars.
signoff-record:
	@mkdir -p build/signoff
	@rm -f build/signoff/*.rc
	@$(call stage_time,make signoff-record of release $(RELEASE) started with --record)
	$(MAKE) --no-print-directory -j3 signoff-phase1 SIGNOFF_MODE=--record
	$(MAKE) --no-print-directory -j2 $(SIGNOFF_TOPS) SIGNOFF_MODE=--record
	@$(call signoff_status,$(SIGNOFF_CONFIGS)); \
	$(call stage_time,make signoff-record ended with status $$status); \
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
	$(MAKE) -j3 release-1-1-test reset-xcheck-1-1 release-1-1-lost-on-1-0 release-1-1-formal \
	  release-1-2-test reset-xcheck-1-2 release-1-2-faults-on-1-1 release-1-2-formal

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
