# =====================================================================
# settings.tcl : top-level layout settings and paths
# =====================================================================

# Paths
# Stages run from the project root. SLICE_VIEW_DIR may point at another
# abstract of the slice than the one its flow writes.
set slice_view_dir build/vsr_slice/views
if {[info exists ::env(SLICE_VIEW_DIR)]} {
    set slice_view_dir $::env(SLICE_VIEW_DIR)
}
set func_sdc constraints/vsr_top.sdc

# Outline
# The notch for the primitive setup unit takes the die's northeast
# corner beyond these shares of the bounding box.
set notch_x_share     0.60
set notch_y_share     0.55
set channel_target    10.0
set channel_limit     12.0
set slice_grid_y      2.16
set slice_grid_x      0.432
set site_width        0.054
set row_height        0.27

# Macros
# Reorder buffer and draw table stand in one column at this distance
# east of the notch, so that the merge and the draw sequencer sit
# between them and the slices, on the macros' pin side.
set macro_column_gap  30.0
set macro_halo        2.0
set macro_stack_gap   4.0
set draw_table_lift   6.0
set arbiter_reach     20.0

# Pins
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_layer_over_slice M6
set south_pin_pitch      0.24
set notch_pin_pitch      0.192
set west_pin_pitch       0.128
set pin_group_gap        2.0

# Layers
set signal_layer_low  M2
set signal_layer_high M7
set supply_layers     {M8 M9}

# Power grid
set rail_width        0.018
set m5_strap_width    0.312
set m5_strap_pitch    5.4
set m5_m8_cut_rows    8
set m8_strap_width    1.6
set m8_strap_pitch    10.8
set m9_strap_width    1.6
set m9_group_spread   5.4
# At a 50 um bump pitch the notch took the VSS column over the slices'
# east side in the upper two slices, and VSS dropped most there.
set bump_pitch        40.0
set bump_size         16.0

# Placement
set place_density     0.55
set tap_distance      25

# Scan
set scan_chain_limit  1500

# Cells kept out of the layout's repairs: the platform's congesting
# cells, plain and low-enable flops after scan substitution, clock gates
# and latches.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
