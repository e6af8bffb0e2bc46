# =====================================================================
# vsr_top.sdc : top-level constraints, functional mode
# =====================================================================

# Clocks
create_clock -name clk_core -period 1250  [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 40 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_reg}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The draw table and the reorder buffer have only a typical view, so
# their arcs get twice the derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Test controls
# Scan shift and the reset synchronizer bypass are off in this mode;
# the shift mode times them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# Hold margin of the clk_core inputs
# The mean arrival that the port delays count from is taken over the
# top's own registers here and over the slices' registers too in flat
# timing, which read some picoseconds apart, and flat timing loses 4 to
# 6 ps of hold against a level's own analysis. The inputs' early delay
# keeps that margin.
set core_hold_margin -5

# L2 read port
set l2_inputs  [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay  {*}$core_edge -max 650 $l2_inputs
set_input_delay  {*}$core_edge -min $core_hold_margin $l2_inputs
set_output_delay {*}$core_edge -max 650 $l2_outputs
set_output_delay {*}$core_edge -min 0   $l2_outputs

# Draw stream
set draw_inputs  [get_ports -filter "direction == input" draw_*]
set draw_outputs [get_ports -filter "direction == output" draw_*]
set_input_delay  {*}$core_edge -max 550 $draw_inputs
set_input_delay  {*}$core_edge -min $core_hold_margin $draw_inputs
set_output_delay {*}$core_edge -max 550 $draw_outputs
set_output_delay {*}$core_edge -min 0   $draw_outputs

# Primitive output
set prim_inputs  [get_ports -filter "direction == input" prim_*]
set prim_outputs [get_ports -filter "direction == output" prim_*]
set_input_delay  {*}$core_edge -max 440 $prim_inputs
set_input_delay  {*}$core_edge -min $core_hold_margin $prim_inputs
set_output_delay {*}$core_edge -max 440 $prim_outputs
set_output_delay {*}$core_edge -min 0   $prim_outputs

# Register port
set reg_inputs  [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$reg_edge -max 4000 $reg_inputs
set_input_delay  {*}$reg_edge -min 0    $reg_inputs
set_output_delay {*}$reg_edge -max 4000 $reg_outputs
set_output_delay {*}$reg_edge -min 0    $reg_outputs

# Scan ports
# The chains carry no data in this mode. They keep the shift mode's
# share of 40% of their clock's period, so every path is still timed.
# The last chain is the register domain's; all others are on clk_core.
set chain_count   [llength [get_ports scan_in*]]
set reg_chain     [expr {$chain_count - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_edge -max 500  [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_edge -min 0    [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_edge -max 500  [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 500  [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$reg_edge  -max 4000 [get_ports "scan_in\[$reg_chain\]"]
set_input_delay  {*}$reg_edge  -min 0    [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_edge  -max 4000 [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_edge  -min 0    [get_ports "scan_out\[$reg_chain\]"]

# Reset
# rst_n is asynchronous and reaches the reset synchronizers and the port
# handshake gates; one core period bounds its paths, with no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Slice reset pins
# In mode shift rst_n runs on inside each slice, past its synchronizer,
# to the registers' reset logic: about 0.67 ns at SS, which the slice's
# timing view does not show. The top's share of the 1.25 ns is therefore
# 0.4 ns to each slice's rst_n pin, set in both modes so that the flow's
# repairs, made in mode func, keep it.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_slice*/rst_n]

# Register clock crossings
# The request and the acknowledge cross through two-flop synchronizers,
# and address, write data and read data are held stable while the
# synchronized handshake qualifies them. Every path between the two
# clocks is bounded by one core period, and hold is not checked because
# the receiving side samples only after synchronization.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
