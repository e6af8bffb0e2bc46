# =====================================================================
# vsr_top_shift.sdc : top-level constraints, scan shift mode
# =====================================================================

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Scan shift is on and the reset synchronizers are bypassed, so the
# tester drives reset and shifts every chain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

# Core ports
# Every port but the clocks, the reset and the register domain's ports
# is timed against clk_core, at 40% of the shift period.
set core_inputs  {}
set core_outputs {}
foreach port [get_ports -filter "direction == input" {l2_* draw_* prim_* scan_en scan_mode}] {
    lappend core_inputs $port
}
foreach port [get_ports -filter "direction == output" {l2_* draw_* prim_*}] {
    lappend core_outputs $port
}
set chain_count [llength [get_ports scan_in*]]
set reg_chain   [expr {$chain_count - 1}]
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# Register domain ports
# The last chain is the register domain's.
set reg_inputs  [concat [get_ports -filter "direction == input" reg_*] [get_ports "scan_in\[$reg_chain\]"]]
set reg_outputs [concat [get_ports -filter "direction == output" reg_*] [get_ports "scan_out\[$reg_chain\]"]]
set_input_delay  {*}$reg_edge -max 4000 $reg_inputs
set_input_delay  {*}$reg_edge -min 0    $reg_inputs
set_output_delay {*}$reg_edge -max 4000 $reg_outputs
set_output_delay {*}$reg_edge -min 0    $reg_outputs

# Reset
# rst_n is asynchronous. Through the bypass it reaches every register's
# reset logic in this mode, and those paths are bounded by one core
# period and get no hold check.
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
# The functional crossings of the register port stay bounded as in the
# functional mode; the chains themselves never cross, since each chain
# holds the registers of one clock.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
