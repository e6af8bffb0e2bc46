# =====================================================================
# views.tcl : technology, cell, memory and slice views of the top
# =====================================================================

source flow/platform.tcl
source [file dirname [info script]]/settings.tcl

proc read_top_views {what} {
    global slice_view_dir
    if {"lef" in $what} {
        read_technology
        read_lef $slice_view_dir/vsr_slice.lef
    }
    if {"liberty" in $what} {
        read_timing ss
        read_liberty $slice_view_dir/vsr_slice_ss.lib
    }
}
