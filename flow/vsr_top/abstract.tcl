# =====================================================================
# abstract.tcl : LEF abstract of the top, kept off the notch
# =====================================================================

source flow/platform.tcl
read_db $::env(INPUT)

# The bloated abstract covers every occupied layer over the die's
# bounding box, the notch included, where the primitive setup unit
# stands. Each obstruction is therefore cut to the rectangles of the
# die's outline, which are taken as slabs between its corners' heights.
set box_view [file rootname $::env(VIEW)]_box.lef
write_abstract_lef -bloat_occupied_layers $box_view

set corners {}
foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lappend corners [lmap value $point {microns $value}]
}
set heights [lsort -real -unique [lmap corner $corners {lindex $corner 1}]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        lassign $start x0 y0
        lassign $end x1 y1
        if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
            lappend crossings $x0
        }
    }
    foreach {left right} [lsort -real $crossings] {
        lappend outline [list $left $low $right $high]
    }
}
puts "outline rectangles: $outline"

set source [open $box_view]
set lines  [split [read -nonewline $source] \n]
close $source
set output [open $::env(VIEW) w]
set in_obstruction 0
set cut 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        puts $output $line
        continue
    }
    foreach rect $outline {
        lassign $rect left low right high
        set cx0 [expr {max($x0, $left)}]
        set cy0 [expr {max($y0, $low)}]
        set cx1 [expr {min($x1, $right)}]
        set cy1 [expr {min($y1, $high)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
            puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $cx0 $cy0 $cx1 $cy1]
        }
    }
    incr cut
}
close $output
file delete $box_view
puts "obstructions cut to the outline: $cut"
