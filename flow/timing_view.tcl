# =====================================================================
# timing_view.tcl : Liberty view of a placed level at one corner
# =====================================================================

source flow/platform.tcl
read_db $::env(INPUT)
read_timing $::env(CORNER)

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

estimate_parasitics -placement
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(VIEW)
