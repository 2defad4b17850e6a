# ---------------------------------------------------------------------------
# config.mk  ORFS settings for the decoder partition
# ---------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = bracken_decoder

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(BRACKEN_ROOT)/rtl/decoder/*.v)) \
                       $(BRACKEN_ROOT)/rtl/bracken_gf_multiply.v
export MODE_SDC      = $(BRACKEN_ROOT)/constraints/bracken_decoder_func.sdc
export SDC_FILE      = $(BRACKEN_FLOW)/scripts/flow.sdc

export SCAN_CHAINS = clk:0-11

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Shortened and widened, so that below it at least 40 um of each north slice's
# column edge stays open for the slice's ports
export CORE_UTILIZATION  = 50
export CORE_ASPECT_RATIO = 0.73
export CORE_MARGIN       = 1.08

export IO_CONSTRAINTS = $(BRACKEN_FLOW)/scripts/decoder_pins.tcl
export PDN_TCL        = $(BRACKEN_FLOW)/scripts/partition_pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The stock tree leaves the gated branches up to 40 ps early; they get delay
# in front of their gates (clock_branch_balance.tcl). Tree stage, SS: spread
# 60.1 to 39.6 ps for 13 ps more insertion.
export CLOCK_BRANCH_BALANCE_TCL = $(BRACKEN_FLOW)/scripts/clock_branch_balance.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
