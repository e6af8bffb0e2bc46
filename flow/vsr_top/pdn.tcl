# =====================================================================
# pdn.tcl : top power grid, M8 and M9 mesh and supply bumps
# =====================================================================

source flow/platform.tcl
source [file dirname [info script]]/settings.tcl

read_db $::env(INPUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# The notch corner is the die polygon's one inner vertex.
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [ord::dbu_to_microns [lindex $point 0]]
    set y [ord::dbu_to_microns [lindex $point 1]]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
    }
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails and M5 straps serve the top's own rows. M6 and M7 carry no
# supply, so the top's wires keep those tracks; M5 reaches the M8 mesh
# through via stacks only.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset 1.0 -starts_with POWER

# Bumps
# VDD and VSS bumps are staggered: each net repeats at the bump pitch
# in both directions, and the other net sits half a pitch off in both.
# A bump whose pad would reach the notch or the die edge is dropped.
set quarter [expr {$bump_pitch / 4}]
set pad_half [expr {$bump_size / 2}]
set bumps {}
foreach {net start} [list VDD $quarter VSS [expr {3 * $quarter}]] {
    for {set x $start} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$x + $pad_half > $notch_x && $y + $pad_half > $notch_y} {
                continue
            }
            lappend bumps [list $net $x $y]
        }
    }
}

# M9 straps
# Three straps of each bump's net run under its pad, so that the pad
# feeds them all. Columns of the two nets alternate at half the pitch.
foreach {net start} [list VDD $quarter VSS [expr {3 * $quarter}]] {
    foreach shift [list [expr {-$m9_group_spread}] 0 $m9_group_spread] {
        add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $bump_pitch -nets $net \
            -offset [expr {$start + $shift - $m9_strap_width / 2}]
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The memories and the rows beside the notch draw their current through
# these stacks, so over the top's own rows they take more rows of cuts
# than the slices' stacks, which keep M6 and M7 free over the slices.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $m5_m8_cut_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slices' supply pins are M5 straps. Sign-off draws each slice's
# whole current at its centre, where the drop reached 2.2% (VDD) and
# 2.3% (VSS) with the core grid's M8 alone and two rows of cuts in each
# stack. Over the slices M8 therefore gets a second set of straps between
# the core grid's, and every stack eight rows of cuts. Doubling M8 over
# the whole die instead blocked M6 at the inner corner and cost the top
# its setup margin.
define_pdn_grid -name slices -macro -cells vsr_slice -halo 0
add_pdn_stripe -grid slices -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset [expr {1.0 + $m8_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Memories
# Their supply pins are M4 stripes, joined by the top's M5 straps.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Bump list
# The sign-off IR analysis feeds each net at these points: one at each
# strap under the pad, at the pad's centre row and at its two edges.
set points [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump net x y
    foreach shift_x [list [expr {-$m9_group_spread}] 0 $m9_group_spread] {
        foreach shift_y [list [expr {-$m9_group_spread}] 0 $m9_group_spread] {
            dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $shift_x}] [expr {$y + $shift_y}]]
        }
    }
}
set file [open $::env(REPORTS)/bumps.toml w]
puts $file "# Generated by flow/vsr_top/pdn.tcl (power grid stage): supply bumps of vsr_top.\n# Do not edit; make pdn-top writes it again and sign-off compares the copy."
foreach net {VDD VSS} {
    puts $file "power.sources.$net = \[\n    [join [dict get $points $net] ",\n    "]\n\]"
}
close $file
set file [open $::env(REPORTS)/bumps.csv w]
puts $file "net,x_um,y_um,pad_um"
foreach bump $bumps {
    puts $file [format "%s,%.3f,%.3f,%.1f" {*}$bump $bump_size]
}
close $file
puts "bumps: [llength $bumps], VDD [llength [lsearch -all -index 0 $bumps VDD]], VSS [llength [lsearch -all -index 0 $bumps VSS]]"

# Checkpoint
write_db  $::env(CHECKPOINT)
write_def [file rootname $::env(CHECKPOINT)].def
