# ---------------------------------------------------------------------------
# flow.mk  Physical flow targets, synthesis to placement
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(CURDIR)/build/flow
FLOW_CORES   ?= 4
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
# written in one session per corner. From a placed partition the clock is
# ideal, as at the top before its own tree.
FLOW_ABSTRACT_SOURCE ?= 3_place

.PHONY: flow-slice-cts flow-decoder-cts flow-abstracts flow-top-place

flow-slice-cts:
	$(call orfs,bracken_slice) cts

flow-decoder-cts:
	$(call orfs,bracken_decoder) cts

flow-abstracts: flow-slice-place flow-decoder-place
	for level in bracken_slice bracken_decoder; do \
	  for corner in slow fast; do \
	    $(call orfs,$$level) ABSTRACT_SOURCE=$(FLOW_ABSTRACT_SOURCE) CORNERS=$$corner \
	      FLOW_CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl run || exit 1; \
	  done; \
	done

flow-top-place: flow-abstracts
	$(call orfs,bracken_top) place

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
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_CORES=8 flow-slice-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_LEVELS=bracken_slice flow-vt flow-check
