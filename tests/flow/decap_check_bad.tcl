# =====================================================================
# decap_check_bad.tcl : check_decap_cells must fail on faulty decaps
# =====================================================================

# Environment: INPUT, a legalized database (a copy of a CTS stage's);
# REPORTS, a folder for the proc's report. The script places decaps,
# sees check_decap_cells pass, then makes one fault at a time, sees the
# check fail with the fault's message, and undoes the fault. It exits
# with an error where a fault goes unseen.

source flow/platform.tcl
source flow/spares.tcl
source flow/decap.tcl
read_db $::env(INPUT)
file mkdir $::env(REPORTS)
set block [ord::get_db_block]
insert_decap_cells 2000 $::env(REPORTS)/decap_bad.rpt
check_decap_cells

set decap [lindex [decap_instances] 0]
lassign [$decap getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
set half [expr {[$site getWidth] / 2}]

# A flop and its row line: a decap moved onto it overlaps it.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
lassign [$flop getLocation] flop_x flop_y

# A spare cell: a decap just beside it stands in its padding.
set spare [lindex [spare_instances] 0]
set spare_right [[$spare getBBox] xMax]
set spare_y     [[$spare getBBox] yMin]
set spare_orient [$spare getOrient]

# A FIRM instance cannot be moved, so each move frees it first.
proc move_firm {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
proc turn_firm {inst orient} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
proc place_beside {inst orient x y} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set orient [$decap getOrient]
set other  [expr {$orient eq "R0" ? "MX" : "R0"}]

set faults [list \
    [list "off the site grid" "off the site grid" \
        [list move_firm $decap [expr {$x + $half}] $y] [list move_firm $decap $x $y]] \
    [list "placed, not firm" "not FIRM" \
        [list $decap setPlacementStatus PLACED] [list $decap setPlacementStatus FIRM]] \
    [list "over a flop" "overlaps [$flop getName]" \
        [list move_firm $decap $flop_x $flop_y] [list move_firm $decap $x $y]] \
    [list "wrong orientation" "on a row of" \
        [list turn_firm $decap $other] [list turn_firm $decap $orient]] \
    [list "in a spare's padding" [$spare getName] \
        [list place_beside $decap $spare_orient $spare_right $spare_y] [list place_beside $decap $orient $x $y]] \
]
set unseen 0
foreach fault $faults {
    lassign $fault label expected make undo
    {*}$make
    if {[catch check_decap_cells message]} {
        if {[string first $expected $message] >= 0} {
            puts "decap_check_bad: $label: failed as it should: [string range $message 0 200]"
        } else {
            puts "decap_check_bad: $label: failed for another reason: $message"
            incr unseen
        }
    } else {
        puts "decap_check_bad: $label: PASSED, the fault was not seen"
        incr unseen
    }
    {*}$undo
}
check_decap_cells
if {$unseen > 0} {
    error "decap_check_bad: $unseen fault(s) not seen"
}
puts "decap_check_bad: PASS, all [llength $faults] faults seen"
