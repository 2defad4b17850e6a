# ---------------------------------------------------------------------------
# common.mk  ORFS settings shared by every level
# ---------------------------------------------------------------------------

BRACKEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BRACKEN_FLOW := $(BRACKEN_ROOT)/flow

export PLATFORM = asap7

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# LVT comes first, so flops, clock buffers, ties and fill are LVT. The platform
# would synthesize at the fast corner.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical, only for the partitions' views that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# No adder map, so that counters and comparators are not built from the kit's
# slow full adders, and no quick ABC pass inside synth. The netlist is mapped
# once, by ABC's delay script, against the core period.
export SYNTH_SCRIPT           = $(BRACKEN_FLOW)/scripts/synth.tcl
export VERILOG_INCLUDE_DIRS   = $(BRACKEN_ROOT)/rtl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS   = 8

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

export POST_SYNTH_TCL        = $(BRACKEN_FLOW)/scripts/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(BRACKEN_FLOW)/scripts/scan_insert.tcl
export SCAN_MAX_FLOPS        = 800
export SCAN_BUFFER_CELL      = BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# ORFS unsets SDC_FILE before the tree step, where post_cts.tcl reads it again.
export FLOW_SDC               = $(SDC_FILE)
export PRE_CTS_TCL            = $(BRACKEN_FLOW)/scripts/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BRACKEN_FLOW)/scripts/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0
# Hold margin from the largest shortfall of sign-off FF against the repair
# step's fast corner, over the endpoints that repair left within 5 ps of its
# margin: 18.0 ps on slice R3 (3 ps of it from a clock buffer swapped since),
# 4.5 ps on decoder R2 (scripts/hold_margin.py). At 20 ps the scan hops, which
# have about 19.5 ps, each took a delay cell: four fifths of all hold cells.
export HOLD_SLACK_MARGIN      = 18
export TNS_END_PERCENT        = 100
