# =====================================================================
# vsr_slice_shift.sdc : slice constraints, mode shift (ps, fF)
# =====================================================================

# Clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# Mode
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizer is bypassed, so rst_n resets directly.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The memories have a typical view only, so they take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]

# Ports
set timed_inputs [all_inputs -no_clocks]

# Drivers and loads, as at the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Shift timing gives every port 40% of the period, as at the top. The
# data inputs come from the top's registers, on the same tree as in the
# functional mode, and keep that mode's earliest arrival of 20 ps
# (constraints of mode func); the reset, the test controls and the scan
# inputs come from the top's ports and keep 0.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk_core]
set budget   [expr {0.4 * $period}]
set earliest 20
set data_inputs [get_ports -filter "direction == input" {drw_* l2_* out_* cfg_soft_reset}]
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -max $budget   $timed_inputs
set_input_delay  {*}$outside -min $earliest $data_inputs
set_input_delay  {*}$outside -min 0         $test_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
