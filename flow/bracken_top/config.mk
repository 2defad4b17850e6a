# ---------------------------------------------------------------------------
# config.mk  ORFS settings for the top level
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = bracken_top

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(BRACKEN_ROOT)/rtl/top/*.v)) \
                       $(BRACKEN_ROOT)/rtl/bracken_sync.v \
                       $(BRACKEN_ROOT)/rtl/bracken_reset_sync.v
export MODE_SDC      = $(BRACKEN_ROOT)/constraints/bracken_top_func.sdc
export SDC_FILE      = $(BRACKEN_FLOW)/scripts/flow.sdc

# Partitions, hardened: the abstract of each placed or routed level
PARTITIONS        = bracken_slice bracken_decoder
partition_results = $(abspath $(WORK_HOME)/../$(1)/results/asap7/$(1)/$(FLOW_VARIANT))

export ADDITIONAL_LEFS = $(foreach level,$(PARTITIONS),$(call partition_results,$(level))/$(level).lef)
export ADDITIONAL_LIBS = $(foreach level,$(PARTITIONS),$(call partition_results,$(level))/$(level)_slow.lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(foreach level,$(PARTITIONS),$(call partition_results,$(level))/$(level)_fast.lib)
export ADDITIONAL_GDS  = $(foreach level,$(PARTITIONS),$(call partition_results,$(level))/6_final.gds)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(foreach level,$(PARTITIONS),$(call partition_results,$(level))/$(level)_typical.lib)

export SCAN_CHAINS = clk:44-46 ring_clk:47

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(BRACKEN_FLOW)/scripts/top_outline.tcl
export MACRO_PLACEMENT_TCL = $(BRACKEN_FLOW)/scripts/top_macros.tcl
export IO_CONSTRAINTS      = $(BRACKEN_FLOW)/scripts/top_pins.tcl
export PDN_TCL             = $(BRACKEN_FLOW)/scripts/top_pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Global placement leaves some cells of the overfull west channel over a
# partition, further than the legalizer's default reach from a free row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 300}

# Repair aims 30% under the Liberty's slew and 20% under its capacitance
# limits. In run T1, top nets that met 320 ps on the placement estimate reached
# up to 496 ps at SS once routed round the partitions.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(BRACKEN_FLOW)/scripts/top_final_report.tcl
