# Hold slack of a layout as the flow times it

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(HOLD_DB)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : $layout_sdc}]
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
}

# Write every endpoint under the limit at the fast corner
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 100}]
set out [open $::env(HOLD_OUT) w]
puts $out "# hold slack (ps) at the fast corner of $::env(HOLD_DB) with $::env(HOLD_SPEF), endpoints under $limit ps"
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    puts $out [format "%s\t%s\t%.3f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    incr count
}

# Write every output port at any slack
# Their sign-off slack lies above the limit, but the comparison needs each one.
set ports 0
foreach path [find_timing_paths -path_delay min -scenes fast -to [all_outputs] -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_min $limit] {
    puts $out [format "%s\t%s\t%.3f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    incr ports
}
close $out
puts "hold slacks: $count endpoints under $limit ps and $ports output ports at or above it in $::env(HOLD_OUT)"
