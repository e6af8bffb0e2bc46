# =====================================================================
# vsr_slice.sdc : slice constraints, mode func (ps, fF)
# =====================================================================

# Clock
set period 1250
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# Mode
# Functional mode: the reset synchronizer is in use, not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The memories have a typical view only, so they take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64 */fakeregfile_128x64}]

# Ports by interface
set descriptor_inputs [get_ports -filter "direction == input" drw_*]
set l2_inputs         [get_ports -filter "direction == input" l2_*]
set merge_inputs      [get_ports -filter "direction == input" out_*]
set control_inputs    [get_ports {cfg_soft_reset scan_en scan_in[*]}]
set timed_inputs      [concat $descriptor_inputs $l2_inputs $merge_inputs $control_inputs]
set reset_port        [get_ports rst_n]

# Drivers and loads, as at the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every slice port is registered inside the slice, so the slice needs
# only its port register and the wire to its pin (about 120 ps at SS).
# The top's longest route to a slice runs from the draw sequencer at the
# south edge to slice 3's pins, about 330 um, which costs about 200 ps with
# repeaters, after 60 ps of clock-to-output and 80 ps of select logic:
# 340 ps, plus skew between the two levels' trees. The outside therefore
# gets 700 ps of every port (56% of the period), which leaves the top about
# 0.3 ns for skew and growth, and the slice 510 ps after the uncertainty.
# The earliest data input comes 20 ps after the mean clock arrival: at
# release 1.0 the top's earliest data reached a slice input at FF 35.1 ps
# after the mean early clock arrival at the slice's registers, from which
# the hold check counts (flat timing on the sign-off's parasitics; run
# record 'Hold repair at its cause'). A budget of 0 padded every input
# register with hold buffers for a path that the top never has; 20 ps
# leaves 15 ps for changes at the top, and flat timing checks what is
# left. The scan inputs come from the top's ports, 13.5 ps after it at
# the earliest, and keep 0.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk_core]
set budget   700
set earliest 20
set data_inputs [concat $descriptor_inputs $l2_inputs $merge_inputs [get_ports cfg_soft_reset]]
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $budget   $timed_inputs
set_input_delay  {*}$outside -min $earliest $data_inputs
set_input_delay  {*}$outside -min 0         $test_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]

# Reset
# rst_n is asynchronous and only enters the reset synchronizer, so its
# path is bounded, not timed against the clock.
set_max_delay $period -ignore_clock_latency -from $reset_port
# The synchronizer's first flop may go metastable; hold does not apply.
set_false_path -hold -from $reset_port
