# Hand-off constraints in a fresh session

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set netlist $views/$top.v
set grade [expr {[info exists ::env(VIEWS_GRADE)] ? $::env(VIEWS_GRADE) : $top}]
set constraints $views/sdc/${grade}_${mode}_$corner.sdc

# Find the files
foreach file [list $netlist $constraints] {
    if {![file exists $file]} {
        puts "FAIL  missing view: $file"
        exit 1
    }
}

# Look for the sign-off helper
# This session never loads it, so a copy that still calls it fails to read
# below. A copy that only sources it would read on this machine alone.
set in [open $constraints]
set text [read $in]
close $in
if {[regexp -line {^[^#]*(source|at_mean_arrival|mean_clock_arrival).*$} $text line]} {
    puts "FAIL  hand-off constraints: $constraints still needs another file: $line"
    exit 1
}

# Link the netlist with the kit's cells
# Fillers, decaps and tap cells have no Liberty view and stay black boxes.
# The kit's Liberty files give timing groups on a few output pins, which the
# reader skips with a warning each.
suppress_msg 198 1212
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# Read the constraints
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set report [sta::redirect_string_end]
if {$failed || [regexp -nocase {warning|error} $report]} {
    puts "FAIL  hand-off constraints: $constraints does not read cleanly"
    puts [string trim "$report\n[expr {$failed ? $message : ""}]"]
    exit 1
}
set clocks [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
puts "pass  hand-off constraints: $constraints reads without the sign-off helper ([join $clocks {, }])"
