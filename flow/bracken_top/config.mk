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
export SDC_FILE      = $(BRACKEN_FLOW)/scripts/top_flow.sdc
export FLOW_BASE_SDC = $(BRACKEN_FLOW)/scripts/flow.sdc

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
# Clock tree
# ---------------------------------------------------------------------------

# The tree builder takes clock gates and the partitions' clock pins as macro
# sinks, and by default groups them four at a time over up to 488 um: in run
# T2 one leaf net reached three partition clock pins 238 um apart (160 ps of
# slew at typical, against sign-off's 60). Groups of two within 30 um, and a
# buffer every 60 um along the tree's wires, keep the leaves short.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 30 \
                  -distance_between_buffers 60

# Leaf nets that still run far from their buffer get one beside their sinks,
# and leaves of late port registers move to an earlier tap (clock_leaf_fix.tcl)
export CLOCK_LEAF_FIX_TCL = $(BRACKEN_FLOW)/scripts/clock_leaf_fix.tcl

# Early gated branches then get delay in front of their gates, as in the
# partitions (clock_branch_balance.tcl): in run T4 the correction-out
# registers behind clock gate _4646_ arrived 49 ps before the mean, over
# sign-off's port skew limit of 47.05 ps.
export CLOCK_BRANCH_BALANCE_TCL = $(BRACKEN_FLOW)/scripts/clock_branch_balance.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(BRACKEN_FLOW)/scripts/top_final_report.tcl
