# ---------------------------------------------------------------------------
# flow.mk  Physical flow targets, synthesis to GDS
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(CURDIR)/build/flow
# Routing results depend on the thread count, so every run uses this one.
FLOW_CORES   ?= 8
FLOW_VARIANT ?= base
FLOW_LEVELS  ?= bracken_slice bracken_decoder bracken_top
FLOW_SLVT_MAX = 28

# Yosys maps every flop to DFFHQx4, which has no scan twin, unless it is barred.
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# Scan flops and clock gates stay free, so that repair can size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL) TARGET
# ORFS runs serially: its floorplan copies name a file that only a sibling
# target writes, which a parallel make looks for too early.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
flow_logs    = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)

# ORFS's finish: its merged GDS depends on a phony target (check-klayout), so
# each call merges the GDS again, and a level whose GDS has been judged gets a
# new one (run T6: the restarted make merged both partitions' GDS after their
# sign-off, and the top's level check failed). Once a level has its GDS and
# nothing up to its final report is out of date (make -q), finish is not run.
orfs_finish = if test -e $(call flow_results,$(1))/6_final.gds && \
	  $(call orfs,$(1)) -q $(call flow_logs,$(1))/6_report.log $(call flow_results,$(1))/6_final.sdc; then \
	  echo "$(1): final report and GDS are up to date, ORFS finish not run again"; \
	else $(call orfs,$(1)) finish; fi

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

.PHONY: flow-slice-place flow-decoder-place

flow-slice-place:
	$(call orfs,bracken_slice) place

flow-decoder-place:
	$(call orfs,bracken_decoder) place

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The top reads each partition through the abstract of one of its databases,
# written in one session per corner. From the routed partition the views
# carry the built tree and the extracted wires.
FLOW_ABSTRACT_SOURCE ?= 6_final

.PHONY: flow-slice-final flow-decoder-final flow-abstracts flow-top-place flow-top-final

# After the stock finish, setup misses left on the routed partition are
# repaired by Vt swap (eco_vt_swap.tcl), and the final report and GDS are made
# again. A stamp newer than the routed database marks that round as done.
flow_eco = test $(call flow_results,$(1))/6_eco.stamp -nt $(call flow_results,$(1))/5_route.odb || { \
	  $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl run && \
	  $(call orfs,$(1)) do-6_report do-gds && \
	  touch $(call flow_results,$(1))/6_eco.stamp; }

# Then a port register whose clock arrives more than 5% of the period after
# the mean gets its clock buffer swapped faster (eco_port_skew.tcl); the final
# report and GDS are made again only when a cell was swapped.
flow_eco_skew = test $(call flow_results,$(1))/6_eco_skew.stamp -nt $(call flow_results,$(1))/6_eco.stamp || { \
	  $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_skew.tcl run && \
	  { test ! -e $(call flow_results,$(1))/6_eco_skew.changed || $(call orfs,$(1)) do-6_report do-gds; } && \
	  touch $(call flow_results,$(1))/6_eco_skew.stamp; }

# The slice's routed nets round the SRAMs can miss the slew limit (R4's first
# sign-off: a 93-load net at 330 ps against 320), so it takes the routed
# slew and load repair of the top first.
flow-slice-final:
	$(call orfs_finish,bracken_slice)
	$(call flow_eco_repair,bracken_slice)
	$(call flow_eco,bracken_slice)
	$(call flow_eco_skew,bracken_slice)

flow-decoder-final:
	$(call orfs_finish,bracken_decoder)
	$(call flow_eco,bracken_decoder)
	$(call flow_eco_skew,bracken_decoder)

flow-abstracts: $(if $(filter 6_final,$(FLOW_ABSTRACT_SOURCE)),flow-slice-final flow-decoder-final,flow-slice-place flow-decoder-place)
	for level in bracken_slice bracken_decoder; do \
	  for corner in slow fast typical; do \
	    $(call orfs,$$level) ABSTRACT_SOURCE=$(FLOW_ABSTRACT_SOURCE) CORNERS=$$corner \
	      FLOW_CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl run || exit 1; \
	  done; \
	done

flow-top-place: flow-abstracts
	$(call orfs,bracken_top) place

# At the top, slews and loads over the Liberty's limits on nets routed round
# the partitions are repaired first (eco_repair_design.tcl). That round drops
# the Vt-swap stamp, so that the swap always follows it.
flow_eco_repair = test $(call flow_results,$(1))/6_eco_repair.stamp -nt $(call flow_results,$(1))/5_route.odb || { \
	  $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair_design.tcl run && \
	  { test ! -e $(call flow_results,$(1))/6_eco_repair.changed || $(call orfs,$(1)) do-6_report; } && \
	  rm -f $(call flow_results,$(1))/6_eco.stamp && \
	  touch $(call flow_results,$(1))/6_eco_repair.stamp; }

# Last, a port register still off its clock's mean arrival has its clock
# buffer chain moved to another net of the same tree, and the nets it touches
# routed again (eco_clock_tap.tcl); the final report and GDS are made again
# only when a chain moved.
# FLOW_TOP_TAP_ECO = 0 leaves the step out.
FLOW_TOP_TAP_ECO ?= 1
flow_eco_tap = test $(FLOW_TOP_TAP_ECO) != 1 || test $(call flow_results,$(1))/6_eco_tap.stamp -nt $(call flow_results,$(1))/6_eco.stamp || { \
	  $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_tap.tcl run && \
	  { test ! -e $(call flow_results,$(1))/6_eco_clock_tap.changed || \
	    { $(call orfs,$(1)) do-6_report do-gds && rm -f $(call flow_results,$(1))/6_eco_hold.stamp; }; } && \
	  touch $(call flow_results,$(1))/6_eco_tap.stamp; }

# Then hold misses left by routing get slower flavours on their paths
# (eco_hold_swap.tcl), and the final report and GDS are made again only when a
# cell was swapped.
flow_eco_hold = test $(call flow_results,$(1))/6_eco_hold.stamp -nt $(call flow_results,$(1))/6_eco.stamp || { \
	  $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_swap.tcl run && \
	  { test ! -e $(call flow_results,$(1))/6_eco_hold_swap.changed || $(call orfs,$(1)) do-6_report do-gds; } && \
	  touch $(call flow_results,$(1))/6_eco_hold.stamp; }

flow-top-final: flow-abstracts
	$(call orfs_finish,bracken_top)
	$(call flow_eco_repair,bracken_top)
	$(call flow_eco,bracken_top)
	$(call flow_eco_tap,bracken_top)
	$(call flow_eco_hold,bracken_top)

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------

.PHONY: flow-report flow-vt flow-check flow-ci

# Placed timing, utilization and worst paths by unit, into each level's reports
flow-report:
	for level in $(FLOW_LEVELS); do \
	  $(call orfs,$$level) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placement.tcl run || exit 1; \
	done

flow-vt:
	for level in $(FLOW_LEVELS); do \
	  VT_ODB=$(call flow_results,$$level)/3_place.odb VT_SLVT_MAX=$(FLOW_SLVT_MAX) \
	    openroad -no_init -exit $(CURDIR)/flow/scripts/vt_share.tcl || exit 1; \
	done

flow-check:
	CHECK_LEVELS="$(FLOW_LEVELS)" CHECK_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	  openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

# CI: the slice through placement, held to its floorplan, scan and Vt targets
flow-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-slice-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_LEVELS=bracken_slice flow-vt flow-check

# ---------------------------------------------------------------------------
# Layout targets
# ---------------------------------------------------------------------------

# Utilization, channels, SLVT share and scan chains on each level's latest
# database; make signoff passes CHECK_STAGE=6_final.
CHECK_STAGE  ?=
CHECKS_BUILD ?= $(CURDIR)/build/checks

check_targets = CHECK_LEVELS="$(FLOW_LEVELS)" CHECK_BUILD=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	$(if $(CHECK_STAGE),CHECK_STAGE=$(CHECK_STAGE)) openroad -no_init -exit $(CURDIR)/scripts/check_targets.tcl

.PHONY: flow-targets flow-targets-selftest

flow-targets:
	$(check_targets)

# Every limit drawn to zero, so each check must fail and the script exit 1
flow-targets-selftest:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_UTILIZATION_TOLERANCE=0 CHECK_CHANNEL_MAX=0 CHECK_SLVT_MAX=0 CHECK_CHAIN_MAX=1 \
	  $(check_targets) > $(CHECKS_BUILD)/targets_selftest.log 2>&1; \
	  test $$? -eq 1 || { echo "flow-targets-selftest: the script passed tightened limits"; exit 1; }
	for check in utilization channel revision_b_strip slvt_share scan_chain; do \
	  grep -Eq "^FAIL +[a-z_]+ +$$check " $(CHECKS_BUILD)/targets_selftest.log \
	    || { echo "flow-targets-selftest: $$check did not fail"; exit 1; }; \
	done
	@echo "flow-targets-selftest: every check failed as it should"
# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The top with its partitions linked as hierarchy, from each level's final
# netlist and parasitics: one sta session per mode and corner, then a table
FLAT_OUT ?= $(CURDIR)/build/flat

# $(call flat_session,OUTPUT FOLDER)
flat_session = FLAT_OUT=$(1) FLAT_BUILD=$(FLOW_BUILD) FLAT_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	sta -no_init -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl

.PHONY: flow-flat flow-flat-selftest

flow-flat:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(call flat_session,$(FLAT_OUT)) \
	      > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  done; \
	done; \
	FLAT_SUMMARY=1 $(call flat_session,$(FLAT_OUT)) || status=1; \
	exit $$status

# A missing SPEF must stop the session before anything is read
flow-flat-selftest:
	@mkdir -p $(FLAT_OUT)/selftest
	FLAT_MODE=func FLAT_CORNER=slow FLAT_SPEF_bracken_decoder=$(FLAT_OUT)/selftest/absent.spef \
	  $(call flat_session,$(FLAT_OUT)/selftest) > $(FLAT_OUT)/selftest/selftest.log 2>&1; \
	  test $$? -eq 1 || { echo "flow-flat-selftest: the session accepted a missing SPEF"; exit 1; }
	grep -q "^FAIL  missing file $(FLAT_OUT)/selftest/absent.spef" $(FLAT_OUT)/selftest/selftest.log \
	  || { echo "flow-flat-selftest: the missing SPEF was not named"; exit 1; }
	@echo "flow-flat-selftest: the missing SPEF failed the session as it should"

# ---------------------------------------------------------------------------
# Revision B
# ---------------------------------------------------------------------------

# Revision B is a pin and timing ECO on Revision A's routed top
# (eco_revision_b.tcl), in a variant of its own. The partitions are Revision
# A's, linked into that variant. The ECO is run again when Revision A's
# database, the script or the Revision B constraints change in content.
REVISION_A_VARIANT ?= $(FLOW_VARIANT)
REVISION_B_VARIANT ?= revb
REVISION_B_SDC      = $(CURDIR)/eco/revision_b/bracken_top_func.sdc

revision_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)
revision_b_inputs = $(call revision_results,bracken_top,$(REVISION_A_VARIANT))/6_final.odb \
	$(call revision_results,bracken_top,$(REVISION_A_VARIANT))/6_final.spef \
	$(CURDIR)/flow/scripts/eco_revision_b.tcl $(REVISION_B_SDC) $(CURDIR)/constraints/bracken_top_shift.sdc

.PHONY: flow-top-revb

flow-top-revb: $(if $(REVISION_B_ONLY),,flow-top-final)
	set -e; \
	a=$(call revision_results,bracken_top,$(REVISION_A_VARIANT)); \
	b=$(call revision_results,bracken_top,$(REVISION_B_VARIANT)); \
	mkdir -p $$b; \
	for level in bracken_slice bracken_decoder; do \
	  ln -sfn $(REVISION_A_VARIANT) $(call revision_results,$$level,$(REVISION_B_VARIANT)); \
	done; \
	cat $(revision_b_inputs) | md5sum > $$b/revision_b.inputs.new; \
	if cmp -s $$b/revision_b.inputs.new $$b/revision_b.inputs && test -e $$b/6_final.gds; then \
	  echo "flow-top-revb: Revision B is up to date"; exit 0; \
	fi; \
	rm -f $$b/revision_b.inputs $$b/6_final.*; \
	cp $$a/6_final.odb $$b/revision_a.odb; \
	cp $$a/6_final.spef $$b/revision_a.spef; \
	cp $$a/1_2_yosys.v $$a/1_synth.sdc $$b/; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-top-revb-eco \
	  FLOW_VARIANT=$(REVISION_B_VARIANT); \
	cp $$b/6_1_fill.sdc $$b/6_final.sdc; \
	mv $$b/revision_b.inputs.new $$b/revision_b.inputs

.PHONY: flow-top-revb-eco
flow-top-revb-eco:
	$(call orfs,bracken_top) MODE_SDC=$(REVISION_B_SDC) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revision_b.tcl run
	$(call orfs,bracken_top) MODE_SDC=$(REVISION_B_SDC) do-6_report do-gds

# Flat timing of Revision B: its top with Revision A's partitions, and the
# Revision B constraints in mode func
.PHONY: flow-flat-revb
flow-flat-revb:
	FLAT_SDC_func=$(REVISION_B_SDC) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  flow-flat FLOW_VARIANT=$(REVISION_B_VARIANT) FLAT_OUT=$(CURDIR)/build/flat_revb
