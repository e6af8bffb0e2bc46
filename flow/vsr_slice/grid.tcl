# =====================================================================
# grid.tcl : slice power grid, M1 to M5
# =====================================================================

source flow/platform.tcl
read_db $::env(INPUT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2 along every row, and M5 straps that are also the
# slice's supply pins, so the top feeds them along their whole length.
# The slice may drop 1% of the supply. At a 5.4 um strap pitch the short
# rows in the channel between the position and tag memories dropped 1.1%
# at 57 mW (typical corner, default activity), so the straps stand twice
# as close, which gave 0.3%.
set strap_pitch 2.7
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memory grid
# Memory supply pins are M4 stripes across the macro. The core's M5
# straps run on over every memory and drop onto them.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
define_pdn_grid -name memories -voltage_domains Core -macro -instances $memories -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CHECKPOINT)
