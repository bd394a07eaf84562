# Interface slack of the routed block

source flow/settings.tcl
set corner SS
set database $::env(SLACK_DB)
set parasitics $::env(SLACK_SPEF)
set constraints $::env(SLACK_SDC)
set out_file $::env(SLACK_ROWS)
set_thread_count $threads

# Time the block as sign-off does
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Find the worst setup path of each interface
set interfaces {
    "TX in"          in  {tx_*}
    "RX in"          in  {rx_*}
    "cleaned RX out" out {clean_*}
    "APB in"         in  {apb_*}
    "APB out"        out {apb_*}
    "alarm"          out {alarm}
}
set out [open $out_file w]
puts $out "# $constraints on $database with $parasitics at $corner"
puts "$constraints on $database with $parasitics at $corner"
foreach {interface direction pattern} $interfaces {
    set ports [get_ports -filter "direction == ${direction}put" $pattern]
    if {$direction eq "in"} {
        set ends [find_timing_paths -path_delay max -from $ports -group_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay max -to $ports -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        puts "FAIL  interface slack: no path for $interface"
        exit 1
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    set slack [format %.1f [get_property $worst slack]]
    puts $out [join [list slack $interface $slack $from $to] \t]
    puts [format "%-16s %8s  %s -> %s" $interface $slack $from $to]
}

# Take the arrival at each reference register of sign-off
# Sign-off counts the port budgets from the late arrival at the register
# nearest the mean arrival, which its timing table names.
if {[info exists ::env(SLACK_REFERENCES)] && $::env(SLACK_REFERENCES) ne ""} {
    set in [open $::env(SLACK_REFERENCES)]
    while {[gets $in line] >= 0} {
        if {![string match "reference\t*" $line]} {
            continue
        }
        lassign [split $line \t] -> clock pin
        set late [get_property [get_pins $pin] arrival_max_rise]
        puts $out [join [list reference $clock $pin [format %.2f $late]] \t]
        puts [format "reference %-9s late arrival %7.2f ps at %s" $clock $late $pin]
    }
    close $in
}
close $out
