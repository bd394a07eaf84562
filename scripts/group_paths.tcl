# Worst path of each failing group

source flow/settings.tcl
set database $::env(GROUP_DB)
set parasitics $::env(GROUP_SPEF)
set worst_file $::env(GROUP_WORST)
set stages_shown 5

# Check the inputs
# The endpoints come from scripts/failing_groups.py --worst.
set_thread_count $threads

foreach file [list $database $parasitics $worst_file] {
    if {![file exists $file]} {
        puts "FAIL  group paths: no $file"
        exit 1
    }
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set in [open $worst_file]
set failed 0
foreach line [split [string trim [read $in]] \n] {
    lassign $line group endpoint startpoint
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        puts "FAIL  group paths: no pin $endpoint"
        incr failed
        continue
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $paths] != 1} {
        puts "FAIL  group paths: no path to $endpoint"
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set previous ""
    set stages {}
    set cells 0
    foreach point $points {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $point_pin]
        if {$previous ne ""} {
            set instance [get_cells -quiet -of_objects $point_pin]
            # Stages are counted at cell outputs, from the input before them
            if {$instance ne "" && [get_property $point_pin direction] eq "output"} {
                set master [get_property $instance ref_name]
                lappend stages [list [expr {($arrival - $start_of_stage)}] $name $master]
                incr cells
            }
        }
        if {$previous eq "" || [get_property $point_pin direction] eq "input"} {
            set start_of_stage $arrival
        }
        set previous $name
    }
    set first_arrival [get_property [lindex $points 0] arrival]
    set last_arrival [get_property [lindex $points end] arrival]
    puts [format "%s: slack %.1f ps, %s to %s" $group [expr {[get_property $path slack]}] $startpoint $endpoint]
    puts [format "  data %.1f ps in %d cells, clock at the launch %.1f ps" \
        [expr {($last_arrival - $first_arrival)}] $cells [expr {$first_arrival}]]
    set shown 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {[incr shown] > $stages_shown} break
        lassign $stage delay name master
        puts [format "  %6.1f ps  %s (%s)" $delay $name $master]
    }
}
close $in
if {$failed} {
    puts "FAIL  group paths: $failed endpoints not reported"
    exit 1
}
