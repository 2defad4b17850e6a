# ---------------------------------------------------------------------------
# release_1_2.mk  Release 1.2, a functional ECO on release 1.1's top
# ---------------------------------------------------------------------------

RELEASE_1_2_VARIANT ?= base_1_2
RELEASE_1_2_REVB    ?= revb_1_2
RELEASE_1_2_DIR      = $(CURDIR)/eco/release_1_2
RELEASE_1_2_PATCH    = $(RELEASE_1_2_DIR)/release_1_2.patch
RELEASE_1_2_BUILD    = $(CURDIR)/build/release_1_2
RELEASE_1_2_SRC      = $(RELEASE_1_2_BUILD)/src

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# Release 1.1's copy with the release 1.2 patch on it. As for release 1.1,
# only files whose content differs are written into src.
$(RELEASE_1_2_BUILD)/src.stamp: $(RELEASE_1_1_BUILD)/src.stamp $(RELEASE_1_2_PATCH)
	rm -rf $(RELEASE_1_2_BUILD)/staging
	mkdir -p $(RELEASE_1_2_BUILD)/staging $(RELEASE_1_2_SRC)
	rsync -r $(RELEASE_1_1_SRC)/ $(RELEASE_1_2_BUILD)/staging/
	patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_1_2_BUILD)/staging < $(RELEASE_1_2_PATCH)
	rsync -r -c --delete $(RELEASE_1_2_BUILD)/staging/ $(RELEASE_1_2_SRC)/
	touch $@

.PHONY: release-1-2-src
release-1-2-src: $(RELEASE_1_2_BUILD)/src.stamp

# ---------------------------------------------------------------------------
# Revision A top
# ---------------------------------------------------------------------------

# The release 1.2 top is release 1.1's routed top with the patch made by ECO
# (eco_release_1_2.tcl) in its own variant, whose partitions are release
# 1.0's, linked. The routed slew and load repair of the top follows, since
# the ECO's copied gates can leave a net over the slew limit (run T15: five
# pins up to 336 ps against 320). The patched RTL is synthesized by release
# 1.1's synth_eco.tcl against release 1.1's netlist, so registers new in
# release 1.2 get no clock gate. The round runs again when release 1.1's top, the patched sources or a
# script change in content. RELEASE_1_2_ONLY=1 leaves the earlier releases'
# flow targets out.
release_1_2_verilog = $$(echo $(RELEASE_1_2_SRC)/rtl/top/*.v) \
	$(RELEASE_1_2_SRC)/rtl/bracken_sync.v $(RELEASE_1_2_SRC)/rtl/bracken_reset_sync.v

release_1_2_inputs = $(addprefix $(call revision_results,bracken_top,$(RELEASE_1_1_VARIANT))/,6_final.odb 6_final.spef 1_2_yosys.v) \
	$(release_1_2_verilog) $(RELEASE_1_2_SRC)/rtl/bracken_defines.vh \
	$(RELEASE_1_1_DIR)/synth_eco.tcl $(RELEASE_1_2_DIR)/eco_release_1_2.tcl $(RELEASE_1_1_DIR)/mode_timing.tcl \
	$(CURDIR)/flow/scripts/eco_repair_design.tcl \
	$(CURDIR)/flow/scripts/synth.tcl $(CURDIR)/flow/bracken_top/config.mk $(CURDIR)/flow/common.mk \
	$(CURDIR)/constraints/bracken_top_func.sdc $(CURDIR)/constraints/bracken_top_shift.sdc

.PHONY: flow-top-1-2 flow-top-1-2-eco flow-top-revb-1-2

flow-top-1-2: $(if $(RELEASE_1_2_ONLY),,flow-top-1-1) $(RELEASE_1_2_BUILD)/src.stamp
	set -e; \
	a=$(call revision_results,bracken_top,$(RELEASE_1_1_VARIANT)); \
	b=$(call revision_results,bracken_top,$(RELEASE_1_2_VARIANT)); \
	mkdir -p $$b; \
	for level in bracken_slice bracken_decoder; do \
	  ln -sfn $(FLOW_VARIANT) $(call revision_results,$$level,$(RELEASE_1_2_VARIANT)); \
	done; \
	cat $(release_1_2_inputs) | md5sum > $$b/release_1_2.inputs.new; \
	if cmp -s $$b/release_1_2.inputs.new $$b/release_1_2.inputs && test -e $$b/6_final.gds; then \
	  echo "flow-top-1-2: release 1.2's top is up to date"; exit 0; \
	fi; \
	rm -f $$b/release_1_2.inputs $$b/1_* $$b/6_*; \
	cp $$a/6_final.odb $$b/release_1_1.odb; \
	cp $$a/6_final.spef $$b/release_1_1.spef; \
	cp $$a/1_2_yosys.v $$b/release_1_1_yosys.v; \
	cp $$a/1_synth.sdc $$b/1_synth.sdc; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-top-1-2-eco \
	  FLOW_VARIANT=$(RELEASE_1_2_VARIANT); \
	cp $$b/6_1_fill.sdc $$b/6_final.sdc; \
	mv $$b/release_1_2.inputs.new $$b/release_1_2.inputs

flow-top-1-2-eco:
	$(call orfs,bracken_top) SYNTH_SCRIPT=$(RELEASE_1_1_DIR)/synth_eco.tcl \
	  RELEASE_NETLIST=$(call flow_results,bracken_top)/release_1_1_yosys.v \
	  VERILOG_FILES="$(release_1_2_verilog)" VERILOG_INCLUDE_DIRS=$(RELEASE_1_2_SRC)/rtl \
	  $(call flow_results,bracken_top)/1_2_yosys.v
	$(call orfs,bracken_top) RUN_SCRIPT=$(RELEASE_1_2_DIR)/eco_release_1_2.tcl \
	  RUN_LOG_NAME_STEM=6_eco_release_1_2 run
	$(call orfs,bracken_top) do-6_report do-gds
	cp $(call flow_results,bracken_top)/6_1_fill.sdc $(call flow_results,bracken_top)/6_final.sdc
	$(call orfs,bracken_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair_design.tcl run
	test ! -e $(call flow_results,bracken_top)/6_eco_repair.changed || $(call orfs,bracken_top) do-6_report do-gds

# ---------------------------------------------------------------------------
# Revision B top
# ---------------------------------------------------------------------------

# Revision B's ECO (flow-top-revb) on the release 1.2 Revision A top
flow-top-revb-1-2: $(if $(RELEASE_1_2_ONLY),,flow-top-1-2)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-top-revb REVISION_B_ONLY=1 \
	  REVISION_A_VARIANT=$(RELEASE_1_2_VARIANT) REVISION_B_VARIANT=$(RELEASE_1_2_REVB)

# ---------------------------------------------------------------------------
# Tests of the patched design
# ---------------------------------------------------------------------------

# As release-1-1-test, on release 1.2's copy. CI runs it.
RELEASE_1_2_TEST = $(RELEASE_1_2_BUILD)/test

.PHONY: release-1-2-test

release-1-2-test: $(RELEASE_1_2_BUILD)/src.stamp
	set -o pipefail; cd $(RELEASE_1_2_SRC)/model && $(PYTHON) -m unittest 2>&1 | tail -4
	cd $(RELEASE_1_2_SRC) && $(PYTHON) model/check_case.py
	@mkdir -p $(RELEASE_1_2_TEST)/unit
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RELEASE_1_2_SRC)/rtl \
	  --top-module top_units_tb -Mdir $(RELEASE_1_2_TEST)/unit -o bench \
	  $(addprefix $(RELEASE_1_2_SRC)/,$(RTL) $(MODELS) tb/unit/top_units_tb.sv) > $(RELEASE_1_2_TEST)/unit/build.log 2>&1
	$(RELEASE_1_2_TEST)/unit/bench > $(RELEASE_1_2_TEST)/unit/run.log 2>&1; \
	  grep -q "BENCH PASS" $(RELEASE_1_2_TEST)/unit/run.log && ! grep -q "BENCH FAIL" $(RELEASE_1_2_TEST)/unit/run.log \
	  || { tail -5 $(RELEASE_1_2_TEST)/unit/run.log; exit 1; }
	@echo "release 1.2 unit top_units: BENCH PASS"
	signoff run signoff/bracken_top_1_2.toml --only $(SIGNOFF_CI_CHECKS) -j $(JOBS) --out $(RELEASE_1_2_TEST)/signoff

# Run faults of the release 1.2 bench on release 1.1's RTL, where every part
# must fail, and on release 1.2's, where every part passes
.PHONY: release-1-2-faults-on-1-1

release-1-2-faults-on-1-1: $(RELEASE_1_2_BUILD)/src.stamp
	eco/release_1_2/faults_on_1_1.sh $(RELEASE_1_2_SRC) $(RELEASE_1_1_SRC)/rtl $(RELEASE_1_2_TEST)/faults_on_1_1
	eco/release_1_2/faults_on_1_1.sh $(RELEASE_1_2_SRC) $(RELEASE_1_2_SRC)/rtl $(RELEASE_1_2_TEST)/faults_on_1_2

# ---------------------------------------------------------------------------
# Proof of the record and sector waits
# ---------------------------------------------------------------------------

# Tasks proof and between must pass on release 1.2's ingest. Task control
# runs the claims without their helpers on a copy whose sector close sets no
# protocol flag, and its engine must return FAIL. The copy is written here,
# and the edit must match exactly once.
RELEASE_1_2_FORMAL_DIR  ?= $(RELEASE_1_2_DIR)/formal
RELEASE_1_2_FORMAL_RTL  ?= $(RELEASE_1_2_SRC)/rtl
RELEASE_1_2_FORMAL_OUT   = $(RELEASE_1_2_BUILD)/formal
RELEASE_1_2_FORMAL_TIME ?= 600
RELEASE_1_2_CLOSE_TERM   = if ((start_take && head_protocol) || eop_wrong

.PHONY: release-1-2-formal

release-1-2-formal: $(RELEASE_1_2_BUILD)/src.stamp
	rm -rf $(RELEASE_1_2_FORMAL_OUT)
	mkdir -p $(RELEASE_1_2_FORMAL_OUT)
	@test "$$(grep -cF '$(RELEASE_1_2_CLOSE_TERM) || sector_close)' $(RELEASE_1_2_FORMAL_RTL)/top/bracken_ingest.v)" = 1 \
	  || { echo "FAIL  release 1.2 formal record_wait: control edit does not match once"; exit 1; }
	sed 's/\($(RELEASE_1_2_CLOSE_TERM)\) || sector_close)/\1)/' \
	  $(RELEASE_1_2_FORMAL_RTL)/top/bracken_ingest.v > $(RELEASE_1_2_FORMAL_OUT)/bracken_ingest_control.v
	@test "$$(diff $(RELEASE_1_2_FORMAL_RTL)/top/bracken_ingest.v $(RELEASE_1_2_FORMAL_OUT)/bracken_ingest_control.v | grep -c '^>')" = 1 \
	  || { echo "FAIL  release 1.2 formal record_wait: control copy not written"; exit 1; }
	RECORD_WAIT_FORMAL=$(RELEASE_1_2_FORMAL_DIR) RECORD_WAIT_RTL=$(RELEASE_1_2_FORMAL_RTL) RECORD_WAIT_OUT=$(RELEASE_1_2_FORMAL_OUT) \
	  timeout $(RELEASE_1_2_FORMAL_TIME) sby -f -j 2 --sequential --prefix $(RELEASE_1_2_FORMAL_OUT)/record_wait \
	  $(RELEASE_1_2_FORMAL_DIR)/record_wait.sby > $(RELEASE_1_2_FORMAL_OUT)/record_wait.log 2>&1 || true
	@grep -q "record_wait_proof\] DONE (PASS" $(RELEASE_1_2_FORMAL_OUT)/record_wait.log \
	  || { grep "DONE\|ERROR" $(RELEASE_1_2_FORMAL_OUT)/record_wait.log; echo "FAIL  release 1.2 formal record_wait: proof did not pass"; exit 1; }
	@grep -q "record_wait_between\] DONE (PASS" $(RELEASE_1_2_FORMAL_OUT)/record_wait.log \
	  || { grep "DONE\|ERROR" $(RELEASE_1_2_FORMAL_OUT)/record_wait.log; echo "FAIL  release 1.2 formal record_wait: between did not pass"; exit 1; }
	@grep -q "record_wait_control\] summary: engine_0 .* returned FAIL" $(RELEASE_1_2_FORMAL_OUT)/record_wait.log \
	  || { grep "DONE\|ERROR" $(RELEASE_1_2_FORMAL_OUT)/record_wait.log; echo "FAIL  release 1.2 formal record_wait: control was not refused"; exit 1; }
	@echo "PASS  release 1.2 formal record_wait: proof and between passed, control refused"

# ---------------------------------------------------------------------------
# Checks of the patched tops
# ---------------------------------------------------------------------------

# The project's checks, as for release 1.1, on both release 1.2 tops in
# folders of their own. make signoff passes CHECK_STAGE and SCAN_STAGE.
RELEASE_1_2_CHECKS_A := flow-targets-1-2 scan-shift-1-2 reset-xcheck-1-2 flow-flat-1-2
RELEASE_1_2_CHECKS_B := flow-targets-revb-1-2 flow-flat-revb-1-2 scan-shift-revb-1-2 views-1-2 pictures-1-2

.PHONY: $(RELEASE_1_2_CHECKS_A) $(RELEASE_1_2_CHECKS_B)

flow-targets-1-2:
	$(MAKE) --no-print-directory flow-targets FLOW_VARIANT=$(RELEASE_1_2_VARIANT)

flow-targets-revb-1-2:
	$(MAKE) --no-print-directory flow-targets FLOW_VARIANT=$(RELEASE_1_2_REVB)

scan-shift-1-2:
	$(MAKE) --no-print-directory scan-shift FLOW_VARIANT=$(RELEASE_1_2_VARIANT) SCAN_BUILD=build/scan_1_2

scan-shift-revb-1-2:
	$(MAKE) --no-print-directory scan-shift-bracken_top FLOW_VARIANT=$(RELEASE_1_2_REVB) SCAN_BUILD=build/scan_revb_1_2

reset-xcheck-1-2: $(RELEASE_1_2_BUILD)/src.stamp
	RESET_XCHECK_RTL=$(RELEASE_1_2_SRC)/rtl scripts/reset_xcheck.sh build/scan_1_2/reset

flow-flat-1-2:
	$(MAKE) --no-print-directory flow-flat FLOW_VARIANT=$(RELEASE_1_2_VARIANT) FLAT_OUT=$(CURDIR)/build/flat_1_2

flow-flat-revb-1-2:
	FLAT_SDC_func=$(REVISION_B_SDC) $(MAKE) --no-print-directory flow-flat \
	  FLOW_VARIANT=$(RELEASE_1_2_REVB) FLAT_OUT=$(CURDIR)/build/flat_revb_1_2

views-1-2:
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(RELEASE_1_2_VARIANT) \
	  REVISION_B_VARIANT=$(RELEASE_1_2_REVB) HANDOFF_OUT=build/handoff_1_2

# Every level of Revision A, Revision B's top, and the ECO's patched region
pictures-1-2:
	$(MAKE) --no-print-directory pictures FLOW_VARIANT=$(RELEASE_1_2_VARIANT) PICTURES_OUT=$(CURDIR)/build/pictures_1_2
	$(PICTURES_PYTHON) $(RELEASE_1_1_DIR)/eco_picture.py \
	  $(call revision_results,bracken_top,$(RELEASE_1_2_VARIANT))/release_1_1.odb \
	  $(call revision_results,bracken_top,$(RELEASE_1_2_VARIANT))/6_final.odb \
	  --out $(CURDIR)/build/pictures_1_2/bracken_top_eco_1_2.png
	$(MAKE) --no-print-directory pictures FLOW_VARIANT=$(RELEASE_1_2_REVB) FLOW_LEVELS=bracken_top \
	  PICTURES_OUT=$(CURDIR)/build/pictures_revb_1_2

# ---------------------------------------------------------------------------
# Sign-off steps of release 1.2
# ---------------------------------------------------------------------------

# Used by make signoff (RELEASE=1.2, the default); see the Makefile's
# sign-off section. Release 1.0's and 1.1's tops are built, not judged.
.PHONY: signoff-flow-1-2 signoff-revb-flow-1-2 signoff-run-bracken_top_1_2 signoff-run-bracken_top_revb_1_2
.PHONY: signoff-checks-1-2-a signoff-checks-1-2-b

signoff-flow-1-2: flow-top-final
	$(MAKE) --no-print-directory flow-top-1-1 RELEASE_1_1_ONLY=1
	$(MAKE) --no-print-directory flow-top-1-2 RELEASE_1_2_ONLY=1
	@$(call stage_time,flow of release 1.2 Revision A done)

signoff-revb-flow-1-2:
	$(MAKE) --no-print-directory flow-top-revb-1-2 RELEASE_1_2_ONLY=1
	@$(call stage_time,flow of release 1.2 Revision B done)

signoff-run-bracken_top_1_2:
	@$(call signoff_level,bracken_top_1_2,$(SIGNOFF_TOP_JOBS))

signoff-run-bracken_top_revb_1_2: signoff-revb-flow-1-2
	@$(call signoff_level,bracken_top_revb_1_2,$(SIGNOFF_TOP_JOBS))

signoff-checks-1-2-a:
	@$(call signoff_checks,$(RELEASE_1_2_CHECKS_A),build/signoff/checks_1_2_a.rc)

signoff-checks-1-2-b: signoff-revb-flow-1-2
	@$(call signoff_checks,$(RELEASE_1_2_CHECKS_B),build/signoff/checks_1_2_b.rc)
