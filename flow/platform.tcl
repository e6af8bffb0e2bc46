# =====================================================================
# platform.tcl : technology, cells, memories and wire values
# =====================================================================

# Technology, cells and memories, for a stage that starts from a netlist
proc read_technology {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# Liberty of one corner and the wire values
# The memories have one typical view, which every corner reads.
proc read_timing {corner} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
