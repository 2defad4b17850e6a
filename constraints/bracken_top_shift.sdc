# ---------------------------------------------------------------------------
# bracken_top_shift.sdc  Top level, scan shift mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set period      10000.0
set ring_period 10000.0

create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# The shift clocks stay asynchronous, and no chain crosses between them. The
# mission crossings are still bounded to one core period, and hold has no
# meaning between unrelated edges.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The resets are asynchronous at the pins and sampled by a synchronizer, so the
# route to its first stage is bounded to one period of the clock behind it.
set_max_delay $period      -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Core ports and chains 0 to 46
set core_input_names  {si_valid si_data[*] co_ready ss_valid ss_data[*] rh_ready scan_en}
set core_output_names {si_ready co_valid co_data[*] ss_ready rh_valid rh_data[*]}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_input_names  "scan_in\[$chain\]"
  lappend core_output_names "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_input_names]
set core_outputs [get_ports $core_output_names]

set_input_delay  {*}$outside -max [expr {0.50 * $period}] $core_inputs
set_input_delay  {*}$outside -min 0                       $core_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $core_outputs
set_output_delay {*}$outside -min 0                       $core_outputs

# Control ring and chain 47
set ring_inputs  [get_ports {ring_in_frame ring_in_data[*] scan_in[47]}]
set ring_outputs [get_ports {ring_out_frame ring_out_data[*] scan_out[47]}]

set_input_delay  {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_outside -min 0                            $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0                            $ring_outputs

# Scan enable on ring_clk
# scan_en has no case analysis in this mode. Beside its core budget above, it
# takes the ring budget, since it also enables chain 47 and the ring's clock
# gates. Under the core budget alone those paths would fall under the clk to
# ring_clk bound and keep no hold check.
set_input_delay  {*}$ring_outside -max [expr {0.50 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_outside -min 0                            -add_delay [get_ports scan_en]
