# =====================================================================
# equiv.tcl : eqcheck job for a scan-stitched netlist against its RTL
# =====================================================================

# tclsh tools/equiv.tcl FOLDER TOP NETLIST STAGES CLOCK RESET HELD REMOVED LIBS THREADS
# The folder's inputs/ already holds the reference of gatesyn ref, which
# lacks the REMOVED outputs. eqcheck refuses inputs in its own folder, so
# they go one folder below it.
lassign $argv folder top netlist stages clock reset held removed libraries threads
set inputs [file join $folder inputs]
file mkdir $inputs

# Netlist copy
# The removed outputs become wires, so that both designs have the same
# ports; the scan chains they end are compared with scan_en held.
set source [open $netlist]
set text   [read $source]
close $source
foreach port $removed {
    regsub "(\\n\\s*)(\[A-Za-z_\]\[A-Za-z0-9_\]*),\\s*\\n\\s*$port\\);" $text "\\1\\2);" text
    regsub "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text
}
set output [open [file join $inputs $top.v] w]
puts -nonewline $output $text
close $output

# Synthesis stages as hints
file delete -force [file join $inputs stages]
file copy $stages [file join $inputs stages]

# Job
# Both designs start from the reset, held low long enough to pass the
# reset synchronizer and the registered reset behind it. Wide data
# registers have no reset and may power up in any state after it.
# The output queue (twelve entries) and the L2 port (three requesters)
# are read by indexes wider than their arrays: past the end the reference
# holds x and the netlist any value. Under golden_x dont_care that x may
# take any value; under free the check has to prove that the indexes stay
# in range, and it ends without an answer.
set quoted    [lmap library $libraries {format '%s' $library}]
set constants [join [lmap port $held {format "%s: 0" $port}] ", "]
set job [open [file join $folder job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/$top.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \['$clock'\]"
puts $job "constants: {$constants}"
puts $job "reset: {$reset: 0}"
puts $job "reset_cycles: 4"
puts $job "unset_registers: chosen_after_reset"
puts $job "hints: \['inputs/stages'\]"
puts $job "budget_wall_s: 600"
puts $job "threads: $threads"
puts $job "report_json: equiv.json"
puts $job "log_file: equiv_detail.log"
close $job
