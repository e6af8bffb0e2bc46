# =====================================================================
# closure.tcl : top settings of the stages after placement
# =====================================================================

set shift_sdc           constraints/vsr_top_shift.sdc
set report_corners      {ss ff tt}
set port_buffer         BUFx2_ASAP7_75t_L

# Clock trees
# LVT buffers only. Clock wires are estimated on M5, where the trunks
# run, rather than by the platform's value for all clock wires. Times
# in ps.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L
set clock_wire_layer    M5
set clock_max_skew      30
set clock_max_slew      40
set memory_clock_pins   {fakeram_256x64 {clk} fakeregfile_128x64 {rclk wclk}}
set memory_clock_buffer BUFx16f_ASAP7_75t_L

# Decoupling capacitance in fF: a share of the switching charge per
# cycle of the top's own cells at the power aim of release 1.1 (run
# record 'Decoupling capacitance').
set decap_target_ff     15580

# Timing repair
# The constraints' 10 ps hold uncertainty is the margin against the
# clock. The repair's own hold margin covers only the measured step from
# the flow's analysis to sign-off's (run record 'Hold repair at its
# cause'): at release 1.0 the repair on the global routes left +9.9 ps at
# FF and sign-off found +8.1 ps, in the slice +8.2 and +7.0 ps; in the
# first layouts of release 1.1 extraction took up to 2.4 ps from the
# slack on the global routes. In the first two top layouts of the 1 GHz
# grade, and in those of the merge's deeper queues at 800 MHz, detailed
# routing and extraction took 4 to 6 ps from the repaired slack of the
# L2 return's inputs, since the mean clock arrival that the input delay
# counts from moves with the extracted tree. With 8 ps the 800 MHz top
# ended at +1.4 ps at FF on l2_ret_data[126], 6.3 ps below its repaired
# slack, and sign-off has read the top's hold up to 2.6 ps below the
# final stage (run record 'Trial of the 1 GHz grade'; run record 'Port
# mends and the merge's lookahead'). The margin is 10 ps, and the stages
# repair only the ends that miss it (-hold_missed_only).
set setup_margin        10
set hold_margin         10
set port_hold_extra     5

# Routing
# M8 and M9 carry only the supply mesh. The platform gives them no
# resistance; these are the extraction rules' values.
set upper_layer_rc      {M8 8.4e-3 M9 8.9e-3}
set upper_layer_cap     1.47e-1
set route_adjustment    {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_setup_limit   25
set route_hold_limit    5
# Share of each slew and load limit, in percent, that the repair on the
# global routes keeps in hand for what detailed routing and extraction
# add. Without it a scan enable net into a clock gate ended 1.7 ps over
# its 320 ps limit at sign-off.
set route_design_margin 5
set planar_pin_memories {fakeregfile_128x64}
set pin_column_reach    0.028
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
