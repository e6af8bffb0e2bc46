# =====================================================================
# timing_view.tcl : Liberty view of a placed or routed level at one corner
# =====================================================================

source flow/platform.tcl
read_db $::env(INPUT)
read_timing $::env(CORNER)

# A routed level has its clock tree: the constraints then count the port
# budgets from the tree's mean arrival.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed

# The view is read behind the top's own drivers, so the constraints go in
# without their set_driving_cell lines, which would count a port driver
# into every arc.
set source [open $::env(SDC)]
set text   [read $source]
close $source
set copy [file rootname $::env(VIEW)].sdc
set output [open $copy w]
puts $output [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $output
read_sdc $copy

# Parasitics
# The timer takes extracted values from a SPEF.
if {$routed} {
    set_propagated_clock [all_clocks]
    set spef [file rootname $::env(VIEW)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(VIEW)
