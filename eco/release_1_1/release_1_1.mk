# ---------------------------------------------------------------------------
# release_1_1.mk  Release 1.1, a functional ECO on release 1.0's top
# ---------------------------------------------------------------------------

RELEASE_1_1_VARIANT ?= base_1_1
RELEASE_1_1_REVB    ?= revb_1_1
RELEASE_1_1_DIR      = $(CURDIR)/eco/release_1_1
RELEASE_1_1_PATCH    = $(RELEASE_1_1_DIR)/lost_record.patch
RELEASE_1_1_BUILD    = $(CURDIR)/build/release_1_1
RELEASE_1_1_SRC      = $(RELEASE_1_1_BUILD)/src
RELEASE_1_1_FOLDERS  = rtl tb model tests doc

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The checkout's folders are copied and patched in a staging folder, and only
# files whose content differs are written into src, so that an unchanged file
# keeps its date and synthesis is not run again for nothing.
release_1_1_sources = $(shell find $(RELEASE_1_1_FOLDERS) -type f -not -path '*/__pycache__/*')

$(RELEASE_1_1_BUILD)/src.stamp: $(RELEASE_1_1_PATCH) $(release_1_1_sources)
	rm -rf $(RELEASE_1_1_BUILD)/staging
	mkdir -p $(RELEASE_1_1_BUILD)/staging $(RELEASE_1_1_SRC)
	rsync -r --exclude __pycache__ $(RELEASE_1_1_FOLDERS) $(RELEASE_1_1_BUILD)/staging/
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_1_1_BUILD)/staging < $(RELEASE_1_1_PATCH)
	rsync -r -c --delete $(RELEASE_1_1_BUILD)/staging/ $(RELEASE_1_1_SRC)/
	touch $@

.PHONY: release-1-1-src
release-1-1-src: $(RELEASE_1_1_BUILD)/src.stamp

# ---------------------------------------------------------------------------
# Revision A top
# ---------------------------------------------------------------------------

# The patched top is release 1.0's routed top (FLOW_VARIANT) with the patch
# made by ECO (eco_release_1_1.tcl) in its own variant, whose partitions are
# release 1.0's, linked. The patched RTL is synthesized first, with the
# project's synthesis except that new registers get no clock gate
# (synth_eco.tcl). The round runs again when release 1.0's top, the patched
# sources or a script change in content. RELEASE_1_1_ONLY=1 leaves release
# 1.0's flow targets out.
release_1_1_verilog = $$(echo $(RELEASE_1_1_SRC)/rtl/top/*.v) \
	$(RELEASE_1_1_SRC)/rtl/bracken_sync.v $(RELEASE_1_1_SRC)/rtl/bracken_reset_sync.v

release_1_1_inputs = $(addprefix $(call revision_results,bracken_top,$(FLOW_VARIANT))/,6_final.odb 6_final.spef 1_2_yosys.v) \
	$(release_1_1_verilog) $(RELEASE_1_1_SRC)/rtl/bracken_defines.vh \
	$(RELEASE_1_1_DIR)/synth_eco.tcl $(RELEASE_1_1_DIR)/eco_release_1_1.tcl $(RELEASE_1_1_DIR)/mode_timing.tcl \
	$(CURDIR)/flow/scripts/synth.tcl $(CURDIR)/flow/bracken_top/config.mk $(CURDIR)/flow/common.mk

.PHONY: flow-top-1-1 flow-top-1-1-eco flow-top-revb-1-1

flow-top-1-1: $(if $(RELEASE_1_1_ONLY),,flow-top-final) $(RELEASE_1_1_BUILD)/src.stamp
	set -e; \
	a=$(call revision_results,bracken_top,$(FLOW_VARIANT)); \
	b=$(call revision_results,bracken_top,$(RELEASE_1_1_VARIANT)); \
	mkdir -p $$b; \
	for level in bracken_slice bracken_decoder; do \
	  ln -sfn $(FLOW_VARIANT) $(call revision_results,$$level,$(RELEASE_1_1_VARIANT)); \
	done; \
	cat $(release_1_1_inputs) | md5sum > $$b/release_1_1.inputs.new; \
	if cmp -s $$b/release_1_1.inputs.new $$b/release_1_1.inputs && test -e $$b/6_final.gds; then \
	  echo "flow-top-1-1: release 1.1's top is up to date"; exit 0; \
	fi; \
	rm -f $$b/release_1_1.inputs $$b/1_* $$b/6_*; \
	cp $$a/6_final.odb $$b/release_1_0.odb; \
	cp $$a/6_final.spef $$b/release_1_0.spef; \
	cp $$a/1_2_yosys.v $$b/release_1_0_yosys.v; \
	cp $$a/1_synth.sdc $$b/1_synth.sdc; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-top-1-1-eco \
	  FLOW_VARIANT=$(RELEASE_1_1_VARIANT); \
	cp $$b/6_1_fill.sdc $$b/6_final.sdc; \
	mv $$b/release_1_1.inputs.new $$b/release_1_1.inputs

flow-top-1-1-eco:
	$(call orfs,bracken_top) SYNTH_SCRIPT=$(RELEASE_1_1_DIR)/synth_eco.tcl \
	  RELEASE_NETLIST=$(call flow_results,bracken_top)/release_1_0_yosys.v \
	  VERILOG_FILES="$(release_1_1_verilog)" VERILOG_INCLUDE_DIRS=$(RELEASE_1_1_SRC)/rtl \
	  $(call flow_results,bracken_top)/1_2_yosys.v
	$(call orfs,bracken_top) RUN_SCRIPT=$(RELEASE_1_1_DIR)/eco_release_1_1.tcl \
	  RUN_LOG_NAME_STEM=6_eco_release_1_1 run
	$(call orfs,bracken_top) do-6_report do-gds

# ---------------------------------------------------------------------------
# Revision B top
# ---------------------------------------------------------------------------

# Revision B's ECO (flow-top-revb) on the patched Revision A top
flow-top-revb-1-1: $(if $(RELEASE_1_1_ONLY),,flow-top-1-1)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-top-revb REVISION_B_ONLY=1 \
	  REVISION_A_VARIANT=$(RELEASE_1_1_VARIANT) REVISION_B_VARIANT=$(RELEASE_1_1_REVB)

# ---------------------------------------------------------------------------
# Tests of the patched design
# ---------------------------------------------------------------------------

# The patched model's unit tests, its cases checked, the unit bench of the
# top's units on the patched RTL, and the top's sign-off function groups on
# the patched design (bench runs of release 1.0 and run lost). CI runs it.
RELEASE_1_1_TEST = $(RELEASE_1_1_BUILD)/test

.PHONY: release-1-1-test

release-1-1-test: $(RELEASE_1_1_BUILD)/src.stamp
	set -o pipefail; cd $(RELEASE_1_1_SRC)/model && $(PYTHON) -m unittest 2>&1 | tail -4
	cd $(RELEASE_1_1_SRC) && $(PYTHON) model/check_case.py
	@mkdir -p $(RELEASE_1_1_TEST)/unit
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RELEASE_1_1_SRC)/rtl \
	  --top-module top_units_tb -Mdir $(RELEASE_1_1_TEST)/unit -o bench \
	  $(addprefix $(RELEASE_1_1_SRC)/,$(RTL) $(MODELS) tb/unit/top_units_tb.sv) > $(RELEASE_1_1_TEST)/unit/build.log 2>&1
	$(RELEASE_1_1_TEST)/unit/bench > $(RELEASE_1_1_TEST)/unit/run.log 2>&1; \
	  grep -q "BENCH PASS" $(RELEASE_1_1_TEST)/unit/run.log && ! grep -q "BENCH FAIL" $(RELEASE_1_1_TEST)/unit/run.log \
	  || { tail -5 $(RELEASE_1_1_TEST)/unit/run.log; exit 1; }
	@echo "release 1.1 unit top_units: BENCH PASS"
	signoff run signoff/bracken_top_1_1.toml --only $(SIGNOFF_CI_CHECKS) -j $(JOBS) --out $(RELEASE_1_1_TEST)/signoff

# Run lost of the patched bench on release 1.0's RTL, where every case that
# expects a drop must fail, and on the patched RTL, where every case passes
.PHONY: release-1-1-lost-on-1-0

release-1-1-lost-on-1-0: $(RELEASE_1_1_BUILD)/src.stamp
	eco/release_1_1/lost_on_1_0.sh $(RELEASE_1_1_TEST)/lost_on_1_0
	eco/release_1_1/lost_on_1_0.sh $(RELEASE_1_1_TEST)/lost_on_1_1 $(RELEASE_1_1_SRC)/rtl

# ---------------------------------------------------------------------------
# Proof of the record wait
# ---------------------------------------------------------------------------

# Task proof must pass on the patched ingest. Task control runs the claims
# without their helpers on a copy whose wait also counts cycles with a beat
# offered, and its engine must return FAIL. The copy is written here, and
# the edit must match exactly once.
RELEASE_1_1_FORMAL_DIR  ?= $(RELEASE_1_1_DIR)/formal
RELEASE_1_1_FORMAL_RTL  ?= $(RELEASE_1_1_SRC)/rtl
RELEASE_1_1_FORMAL_OUT   = $(RELEASE_1_1_BUILD)/formal
RELEASE_1_1_FORMAL_TIME ?= 600
RELEASE_1_1_WAIT_TERM    = wire wait_counted = head_sent && !in_sector && beats_empty

.PHONY: release-1-1-formal

release-1-1-formal: $(RELEASE_1_1_BUILD)/src.stamp
	rm -rf $(RELEASE_1_1_FORMAL_OUT)
	mkdir -p $(RELEASE_1_1_FORMAL_OUT)
	@test "$$(grep -cF '$(RELEASE_1_1_WAIT_TERM) && !offered;' $(RELEASE_1_1_FORMAL_RTL)/top/bracken_ingest.v)" = 1 \
	  || { echo "FAIL  release 1.1 formal record_wait: control edit does not match once"; exit 1; }
	sed 's/\($(RELEASE_1_1_WAIT_TERM)\) && !offered;/\1;/' \
	  $(RELEASE_1_1_FORMAL_RTL)/top/bracken_ingest.v > $(RELEASE_1_1_FORMAL_OUT)/bracken_ingest_control.v
	@test "$$(diff $(RELEASE_1_1_FORMAL_RTL)/top/bracken_ingest.v $(RELEASE_1_1_FORMAL_OUT)/bracken_ingest_control.v | grep -c '^>')" = 1 \
	  || { echo "FAIL  release 1.1 formal record_wait: control copy not written"; exit 1; }
	RECORD_WAIT_FORMAL=$(RELEASE_1_1_FORMAL_DIR) RECORD_WAIT_RTL=$(RELEASE_1_1_FORMAL_RTL) RECORD_WAIT_OUT=$(RELEASE_1_1_FORMAL_OUT) \
	  timeout $(RELEASE_1_1_FORMAL_TIME) sby -f -j 2 --sequential --prefix $(RELEASE_1_1_FORMAL_OUT)/record_wait \
	  $(RELEASE_1_1_FORMAL_DIR)/record_wait.sby > $(RELEASE_1_1_FORMAL_OUT)/record_wait.log 2>&1 || true
	@grep -q "record_wait_proof\] DONE (PASS" $(RELEASE_1_1_FORMAL_OUT)/record_wait.log \
	  || { grep "DONE\|ERROR" $(RELEASE_1_1_FORMAL_OUT)/record_wait.log; echo "FAIL  release 1.1 formal record_wait: proof did not pass"; exit 1; }
	@grep -q "record_wait_control\] summary: engine_0 .* returned FAIL" $(RELEASE_1_1_FORMAL_OUT)/record_wait.log \
	  || { grep "DONE\|ERROR" $(RELEASE_1_1_FORMAL_OUT)/record_wait.log; echo "FAIL  release 1.1 formal record_wait: control was not refused"; exit 1; }
	@echo "PASS  release 1.1 formal record_wait: proof passed, control refused"

# ---------------------------------------------------------------------------
# Checks of the patched tops
# ---------------------------------------------------------------------------

# The project's checks of release 1.0 (flow-targets, scan-shift, reset-xcheck,
# flow-flat; views and pictures), run on the patched tops of both revisions
# in folders of their own. The partitions are release 1.0's, linked into the
# patched variants. make signoff passes CHECK_STAGE and SCAN_STAGE.
RELEASE_1_1_CHECKS_A := flow-targets-1-1 scan-shift-1-1 reset-xcheck-1-1 flow-flat-1-1
RELEASE_1_1_CHECKS_B := flow-targets-revb-1-1 flow-flat-revb-1-1 scan-shift-revb-1-1 views-1-1 pictures-1-1

.PHONY: $(RELEASE_1_1_CHECKS_A) $(RELEASE_1_1_CHECKS_B)

flow-targets-1-1:
	$(MAKE) --no-print-directory flow-targets FLOW_VARIANT=$(RELEASE_1_1_VARIANT)

flow-targets-revb-1-1:
	$(MAKE) --no-print-directory flow-targets FLOW_VARIANT=$(RELEASE_1_1_REVB)

scan-shift-1-1:
	$(MAKE) --no-print-directory scan-shift FLOW_VARIANT=$(RELEASE_1_1_VARIANT) SCAN_BUILD=build/scan_1_1

scan-shift-revb-1-1:
	$(MAKE) --no-print-directory scan-shift-bracken_top FLOW_VARIANT=$(RELEASE_1_1_REVB) SCAN_BUILD=build/scan_revb_1_1

reset-xcheck-1-1: $(RELEASE_1_1_BUILD)/src.stamp
	RESET_XCHECK_RTL=$(RELEASE_1_1_SRC)/rtl scripts/reset_xcheck.sh build/scan_1_1/reset

flow-flat-1-1:
	$(MAKE) --no-print-directory flow-flat FLOW_VARIANT=$(RELEASE_1_1_VARIANT) FLAT_OUT=$(CURDIR)/build/flat_1_1

flow-flat-revb-1-1:
	FLAT_SDC_func=$(REVISION_B_SDC) $(MAKE) --no-print-directory flow-flat \
	  FLOW_VARIANT=$(RELEASE_1_1_REVB) FLAT_OUT=$(CURDIR)/build/flat_revb_1_1

views-1-1:
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(RELEASE_1_1_VARIANT) \
	  REVISION_B_VARIANT=$(RELEASE_1_1_REVB) HANDOFF_OUT=build/handoff_1_1

# Every level of Revision A, Revision B's top, and the ECO's patched region
pictures-1-1:
	$(MAKE) --no-print-directory pictures FLOW_VARIANT=$(RELEASE_1_1_VARIANT) PICTURES_OUT=$(CURDIR)/build/pictures_1_1
	$(PICTURES_PYTHON) $(RELEASE_1_1_DIR)/eco_picture.py \
	  $(call revision_results,bracken_top,$(RELEASE_1_1_VARIANT))/release_1_0.odb \
	  $(call revision_results,bracken_top,$(RELEASE_1_1_VARIANT))/6_final.odb \
	  --out $(CURDIR)/build/pictures_1_1/bracken_top_eco_1_1.png
	$(MAKE) --no-print-directory pictures FLOW_VARIANT=$(RELEASE_1_1_REVB) FLOW_LEVELS=bracken_top \
	  PICTURES_OUT=$(CURDIR)/build/pictures_revb_1_1

# ---------------------------------------------------------------------------
# Sign-off steps of release 1.1
# ---------------------------------------------------------------------------

# Used by make signoff (RELEASE=1.1, the default) in place of release 1.0's
# top and Revision B steps; see the Makefile's sign-off section.
.PHONY: signoff-flow-1-1 signoff-revb-flow-1-1 signoff-run-bracken_top_1_1 signoff-run-bracken_top_revb_1_1
.PHONY: signoff-checks-1-1-a signoff-checks-1-1-b

# Release 1.0's top is built (not judged), then the ECO makes the patched top
signoff-flow-1-1: flow-top-final
	$(MAKE) --no-print-directory flow-top-1-1 RELEASE_1_1_ONLY=1
	@$(call stage_time,flow of release 1.1 Revision A done)

# Revision B's ECO on the patched top, without Revision A's flow targets
signoff-revb-flow-1-1:
	$(MAKE) --no-print-directory flow-top-revb-1-1 RELEASE_1_1_ONLY=1
	@$(call stage_time,flow of release 1.1 Revision B done)

signoff-run-bracken_top_1_1:
	@$(call signoff_level,bracken_top_1_1,$(SIGNOFF_TOP_JOBS))

signoff-run-bracken_top_revb_1_1: signoff-revb-flow-1-1
	@$(call signoff_level,bracken_top_revb_1_1,$(SIGNOFF_TOP_JOBS))

signoff-checks-1-1-a:
	@$(call signoff_checks,$(RELEASE_1_1_CHECKS_A),build/signoff/checks_1_1_a.rc)

signoff-checks-1-1-b: signoff-revb-flow-1-1
	@$(call signoff_checks,$(RELEASE_1_1_CHECKS_B),build/signoff/checks_1_1_b.rc)
