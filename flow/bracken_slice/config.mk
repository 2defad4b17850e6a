# ---------------------------------------------------------------------------
# config.mk  ORFS settings for the slice partition
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = bracken_slice

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(BRACKEN_ROOT)/rtl/slice/*.v)) \
                       $(BRACKEN_ROOT)/rtl/bracken_gf_multiply.v \
                       $(BRACKEN_ROOT)/rtl/bracken_sram_256x128.v \
                       $(BRACKEN_ROOT)/rtl/bracken_sram_256x64.v \
                       $(BRACKEN_ROOT)/rtl/bracken_sync.v
export MODE_SDC      = $(BRACKEN_ROOT)/constraints/bracken_slice_func.sdc
export SDC_FILE      = $(BRACKEN_FLOW)/scripts/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export SCAN_CHAINS = clk:0-7

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, and the outline
# keeps the plan's 23:13.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.565
export CORE_MARGIN       = 1.08

export MACRO_PLACEMENT_TCL = $(BRACKEN_FLOW)/scripts/slice_macros.tcl
export IO_CONSTRAINTS      = $(BRACKEN_FLOW)/scripts/slice_pins.tcl
# Side pins on M4 alone: two copies of the slice are mirrored top to bottom,
# and no origin puts both M4 (48 nm pitch) and M6 (64 nm) pins on track then.
export IO_PLACER_H         = M4
export PDN_TCL             = $(BRACKEN_FLOW)/scripts/partition_pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Leaf groups of ten within 25 um, clock gates paired within 30 um and a
# buffer every 60 um keep the wires round the SRAMs short. Tree stage, SS:
# register spread 194.7 to 96.7 ps, mean insertion 420.6 to 383.4 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
                  -macro_clustering_size 2 -macro_clustering_max_diameter 30 \
                  -distance_between_buffers 60

# Registers that the leaf groups leave hung far from their net's buffer get a
# buffer beside them (clock_leaf_fix.tcl, registers only, no port-register
# moves): in run R4 one such register, 67 um from its buffer, missed
# sign-off's clock slew at typical (91.3 ps against 60).
export CLOCK_LEAF_FIX_TCL  = $(BRACKEN_FLOW)/scripts/clock_leaf_fix.tcl
export CLOCK_LEAF_SINKS    = registers
export CLOCK_LEAF_STRAY_UM = 40
export CLOCK_LEAF_SKEW     = 0

# Early gated branches then get delay in front of their gates
# (clock_branch_balance.tcl)
export CLOCK_BRANCH_BALANCE_TCL = $(BRACKEN_FLOW)/scripts/clock_branch_balance.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# The global-route repair runs with a slew margin, so that nets which routing
# lengthens still meet the slew limit and the routed repair finds nothing
# (grt_slew_margin.tcl). Placement is not affected.
export PRE_GLOBAL_ROUTE_TCL = $(BRACKEN_FLOW)/scripts/grt_slew_margin.tcl
export GRT_SLEW_MARGIN      = 20
