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

# Insertion delay
# The model's clock tree paths are the earliest register's early
# arrival and the latest register's late one, derates included. A top
# that balances the level's clock pin against the latest then clocks
# the level's registers on average well before its own. Both tables of
# each clock port are moved so that they give, at the port's own slew,
# the mean arrival at the level's registers, which the port budgets
# also count from; the slope of each table stays. Before the tree there
# is no mean, and the tables stay as written.
proc view_insertion_delay {file clock mean} {
    set source [open $file]
    set text [read $source]
    close $source
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "timing view: no pin $clock in $file"
    }
    set moved 0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$at < 0} {
            error "timing view: no $kind on $clock in $file"
        }
        set shift ""
        foreach edge {cell_rise cell_fall} {
            set table [string first $edge $text $at]
            regexp -indices -start $table {values\("([^"]*)"\)} $text -> range
            set values [split [string range $text {*}$range] ,]
            if {$shift eq ""} {
                set shift [expr {$mean - [lindex $values 0]}]
            }
            set values [join [lmap value $values {format %.2f [expr {$value + $shift}]}] ,]
            set text [string replace $text {*}$range $values]
        }
        incr moved
    }
    set output [open $file w]
    puts -nonewline $output $text
    close $output
    return $moved
}
if {$routed} {
    set mean [mean_clock_arrival clk_core]
    view_insertion_delay $::env(VIEW) clk_core $mean
    puts [format "clk_core insertion delay at %s: %.2f ps, the registers' mean arrival" $::env(CORNER) $mean]
}
