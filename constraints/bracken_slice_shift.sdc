# ---------------------------------------------------------------------------
# bracken_slice_shift.sdc  Slice partition, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

set period 10000.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Partition ports
# ---------------------------------------------------------------------------

# Every chain shifts at 100 MHz, and the top and the slice share each port's
# period equally. scan_en is left free in this mode, so its paths to the SE
# pins of every scan flop and clock gate are timed at this budget as well.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set top_share   [expr {0.50 * $period}]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max $top_share $inputs
set_input_delay  {*}$outside -min 0          $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0          $outputs
