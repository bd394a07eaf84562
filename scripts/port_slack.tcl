# Register file port slack

source flow/settings.tcl
if {[info exists ::env(SLACK_SDC)]} {
    set sdc $::env(SLACK_SDC)
}
source flow/read_libraries.tcl
set database $::env(SLACK_DB)
read_db $database
source flow/read_constraints.tcl

# Parasitics
# A routed database is timed with its extracted parasitics and its clock
# tree. Until then the wires are estimated from placement with ideal clocks,
# and the table says so.
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    set parasitics $::env(SLACK_SPEF)
    read_spef $parasitics
    set_propagated_clock [all_clocks]
    set basis "propagated clocks"
} else {
    set parasitics "estimated from placement"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set basis "ideal clocks (not a routed figure)"
}
puts "timing $database with parasitics $parasitics"

# Find the banks
set banks {}
foreach cell [get_cells {u_regfile.bank_slice[*].*}] {
    if {[regexp {^u_regfile\.bank_slice\[(\d+)\]} [get_full_name $cell] -> bank]} {
        lappend banks $bank
    }
}
set banks [lsort -integer -unique $banks]
if {![llength $banks]} {
    puts "FAIL  no register file banks (u_regfile.bank_slice) in $database"
    exit 1
}

# Ports and their paths
# A row names the RTL port and the registers at either end of its paths. The
# MAC lanes register both read buses, so every path into those registers
# passes the port. The LMS lanes write their taps back in the same cycle, so
# an LMS read row starts at the bank's own taps or entries and ends at its
# taps. A write row takes every path into the registers that the port writes.
set rows {}
foreach bank $banks {
    set taps "u_regfile.bank_slice\[$bank\].*.tap\[*\]*"
    set entries "u_regfile.bank_slice\[$bank\].*.entry\[*\]*"
    set mac "lane_slice\[$bank\].u_mac_lane"
    set tap_bits "[expr {32 * $bank + 31}]:[expr {32 * $bank}]"
    set entry_bits "[expr {24 * $bank + 23}]:[expr {24 * $bank}]"
    lappend rows [list "lms_tap\[$tap_bits\]" read $taps $taps "bank $bank taps through LMS lane $bank to bank $bank taps"]
    lappend rows [list "lms_entry\[$entry_bits\]" read $entries $taps "bank $bank entries through LMS lane $bank to bank $bank taps"]
    lappend rows [list "mac_tap\[$tap_bits\]" read {} [list $mac.tap_i\[*\]* $mac.tap_q\[*\]*] "into MAC lane $bank tap_i, tap_q"]
    lappend rows [list "mac_entry\[$entry_bits\]" read {} [list $mac.entry_i\[*\]* $mac.entry_q\[*\]*] "into MAC lane $bank entry_i, entry_q"]
}
foreach bank $banks {
    set tap_bits "[expr {32 * $bank + 31}]:[expr {32 * $bank}]"
    lappend rows [list "lms_new_tap\[$tap_bits\]" write {} "u_regfile.bank_slice\[$bank\].*.tap\[*\]*" "into bank $bank taps"]
}
set head [lindex $banks 0]
lappend rows [list "staged_u3 insert" write {} "u_regfile.bank_slice\[$head\].*.group_slice\[1\].entry\[*\]*" "into u3 entry 0 (bank $head, group 1)"]
lappend rows [list "staged_u5 insert" write {} "u_regfile.bank_slice\[$head\].*.group_slice\[3\].entry\[*\]*" "into u5' entry 0 (bank $head, group 3)"]

# Time each port
# Paths from the reset synchronizers are left out, because the synchronous
# clears are not part of any port.
set data_starts {}
foreach cell [all_registers -cells] {
    if {![string match u_sync* [get_full_name $cell]]} {
        lappend data_starts $cell
    }
}
set table {}
set failures 0
foreach row $rows {
    lassign $row port kind from to paths_text
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} {
        lappend options -from [get_cells $from]
    } else {
        lappend options -from $data_starts
    }
    lappend options -to [get_cells $to]
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        lappend table [list $port $kind "no path" $paths_text "" ""]
        incr failures
        continue
    }
    if {$worst < 0} {
        incr failures
    }
    lappend table [list $port $kind [format %.1f $worst] $paths_text $start $end]
}

# Compare the worst read and write with sign-off
# Sign-off's timing table holds the worst path to each endpoint, which may
# start elsewhere than the table's worst path.
set comparison {}
if {[info exists ::env(SLACK_SIGNOFF)] && $::env(SLACK_SIGNOFF) ne ""} {
    set signoff_timing $::env(SLACK_SIGNOFF)
    if {![file exists $signoff_timing]} {
        puts "FAIL  port slack: no sign-off timing table $signoff_timing"
        exit 1
    }
    set signoff_slack {}
    set in [open $signoff_timing]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 2] eq {slack max setup}} {
            dict set signoff_slack [lindex $fields 5] [list [lindex $fields 4] [lindex $fields 6]]
        }
    }
    close $in
    foreach kind {read write} {
        set worst ""
        foreach line $table {
            if {[lindex $line 1] eq $kind && [string is double -strict [lindex $line 2]]
                && ($worst eq "" || [lindex $line 2] < [lindex $worst 2])} {
                set worst $line
            }
        }
        lassign $worst port - slack - start end
        if {![dict exists $signoff_slack $end]} {
            puts "FAIL  port slack: sign-off's timing table has no setup slack at $end"
            exit 1
        }
        lassign [dict get $signoff_slack $end] signoff_ns signoff_start
        set signoff_ps [format %.1f [expr {$signoff_ns * 1000.0}]]
        lappend comparison [format "%-22s %-5s %10s %13s %10.1f  %s (sign-off from %s)" \
            $port $kind $slack $signoff_ps [expr {$slack - $signoff_ps}] $end $signoff_start]
    }
}

# Write the table
set out_file $::env(SLACK_TABLE)
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "Register file port slack from $database with parasitics $parasitics"
puts $out "worst setup slack at the slow corner (SS), functional mode, clk_core at [format %g [get_property [get_clocks clk_core] period]] ps, $basis"
puts $out ""
puts $out [format "%-22s %-5s %10s  %-52s  %s" Port Kind "Slack (ps)" Paths "Worst path"]
foreach line $table {
    lassign $line port kind slack paths_text start end
    set worst_path [expr {$start eq "" ? "" : "$start -> $end"}]
    puts $out [format "%-22s %-5s %10s  %-52s  %s" $port $kind $slack $paths_text $worst_path]
}
if {[llength $comparison]} {
    puts $out ""
    puts $out "Sign-off slack at the same endpoints, from $signoff_timing"
    puts $out [format "%-22s %-5s %10s %13s %10s  %s" Port Kind "Slack (ps)" "Sign-off (ps)" "Difference" Endpoint]
    puts $out [join $comparison \n]
}
close $out
puts [read [open $out_file]]

if {$failures} {
    puts "FAIL  port slack: $failures of [llength $table] ports without a path or with negative slack"
    exit 1
}
puts "pass  port slack: [llength $table] ports, all met"
