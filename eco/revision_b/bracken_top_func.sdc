# ---------------------------------------------------------------------------
# bracken_top_func.sdc  Top level, functional mode, Revision B
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set period      941.0
set ring_period 8000.0

create_clock -name clk      -period $period      [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# Mission mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a two-stage synchronizer or
# data held stable by a synchronized handshake, so each path is bounded to one
# core period, within which it settles before the receiver's request arrives.
# Hold has no meaning between unrelated edges.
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

# Sector-in, at the Revision B budget
set_input_delay  {*}$outside -max [expr {0.55 * $period}] [get_ports {si_valid si_data[*]}]
set_input_delay  {*}$outside -min 0                       [get_ports {si_valid si_data[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports si_ready]
set_output_delay {*}$outside -min 0                       [get_ports si_ready]

# Correction-out, at the Revision B budget
set_input_delay  {*}$outside -max [expr {0.52 * $period}] [get_ports co_ready]
set_input_delay  {*}$outside -min 0                       [get_ports co_ready]
set_output_delay {*}$outside -max [expr {0.52 * $period}] [get_ports {co_valid co_data[*]}]
set_output_delay {*}$outside -min 0                       [get_ports {co_valid co_data[*]}]

# Sector status
set_input_delay  {*}$outside -max [expr {0.40 * $period}] [get_ports {ss_valid ss_data[*]}]
set_input_delay  {*}$outside -min 0                       [get_ports {ss_valid ss_data[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports ss_ready]
set_output_delay {*}$outside -min 0                       [get_ports ss_ready]

# Retry hints
set_input_delay  {*}$outside -max [expr {0.40 * $period}] [get_ports rh_ready]
set_input_delay  {*}$outside -min 0                       [get_ports rh_ready]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {rh_valid rh_data[*]}]
set_output_delay {*}$outside -min 0                       [get_ports {rh_valid rh_data[*]}]

# Control ring
set_input_delay  {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {ring_in_frame ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0                            [get_ports {ring_in_frame ring_in_data[*]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {ring_out_frame ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0                            [get_ports {ring_out_frame ring_out_data[*]}]

# Scan at the shift share of each period; chain 47 shifts on ring_clk
set core_scan_names {scan_en}
set core_scan_out_names {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_names     "scan_in\[$chain\]"
  lappend core_scan_out_names "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_names]
set core_scan_out [get_ports $core_scan_out_names]
set ring_scan_in  [get_ports {scan_in[47]}]
set ring_scan_out [get_ports {scan_out[47]}]

set_input_delay  {*}$outside      -max [expr {0.50 * $period}]      $core_scan_in
set_input_delay  {*}$outside      -min 0                            $core_scan_in
set_output_delay {*}$outside      -max [expr {0.50 * $period}]      $core_scan_out
set_output_delay {*}$outside      -min 0                            $core_scan_out
set_input_delay  {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_in
set_input_delay  {*}$ring_outside -min 0                            $ring_scan_in
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0                            $ring_scan_out

# Scan ports carry no mission data: scan_in reaches only SI pins, which
# scan_en = 0 deselects, and scan_out is read only while shifting. Their setup
# is judged in the shift mode, and their hold here as well.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to   [get_ports scan_out[*]]
