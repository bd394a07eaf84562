# Timing ECO on the routed layout

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(RESULTS_DIR)/10_route.odb
set sdc $layout_sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Name the kind of a hold path
proc path_kind {path} {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {[$::block findBTerm $name] ne "NULL" || [$::block findBTerm [get_full_name [get_property $path startpoint]]] ne "NULL"} {
        return port
    } elseif {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return sram_input
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
        return scan_input
    }
    return register
}

# List the endpoints under a hold slack at the fast corner
proc hold_endpoints {limit} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $found $end]} {
            dict set found $end [list [get_property $path slack] [path_kind $path] [get_full_name [get_property $path startpoint]]]
        }
    }
    return $found
}

# List the cell pins of a net
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# Give the worst slack of a check at one corner
proc worst_slack {side corner} {
    return [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
}

# Time on extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $results/10_route.spef
}
report_stage eco_before
set setup_before [worst_slack max slow]
set hold_before [worst_slack min fast]
set thin_before [hold_endpoints $eco_hold_margin]

# Note every cell and the pins of every signal net
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair where a margin is missed
# The repair is skipped when both margins are met, so that such a layout is
# saved exactly as it was read.
global_route -start_incremental
if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold_before < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
}

# Find new and resized cells
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    dict set changed $name $inst
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# Legalize the changed cells alone
# Every other placed cell is locked, so that its wires stay valid.
if {[dict size $changed] || $removed} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
}

# Count moved cells
set moved 0
dict for {name cell} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lrange $cell 1 2]} {
        incr moved
    }
}

# Take the wires off nets whose pins changed or moved
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set rewire [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$rewire} {
            break
        }
        set inst [$iterm getInst]
        set rewire [expr {[dict exists $changed [$inst getName]] || [$inst getLocation] ne [lrange [dict get $cells_before [$inst getName]] 1 2]}]
    }
    if {$rewire} {
        incr touched
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $moved cells moved, $touched nets to route again"

# Route the touched nets
set violations 0
if {$touched} {
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set report [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco: route violations $violations, antenna violations $antennas"

save_stage 11_eco

# Time the result
# The nets that were routed again carry the repair's estimates, and every
# other net its extracted parasitics.
report_stage eco
set setup_after [worst_slack max slow]
set hold_after [worst_slack min fast]
set thin_after [hold_endpoints $eco_hold_margin]

# Compare before and after
set out [open $reports/eco_compare.txt w]
puts $out [format "%-20s %10s %10s" figure before after]
puts $out [format "%-20s %10.2f %10.2f" setup_slow_ps $setup_before $setup_after]
puts $out [format "%-20s %10.2f %10.2f" hold_fast_ps $hold_before $hold_after]
puts $out [format "%-20s %10d %10d" hold_under_margin [dict size $thin_before] [dict size $thin_after]]
foreach {figure value} [list cells_added $added cells_resized $resized cells_removed $removed cells_moved $moved \
                            nets_rerouted $touched route_violations $violations antenna_violations $antennas] {
    puts $out [format "%-20s %10s %10d" $figure - $value]
}

# List the thin hold endpoints
foreach {title endpoints} [list "before the ECO" $thin_before "after the ECO" $thin_after] {
    puts $out "\nhold endpoints under $eco_hold_margin ps at the fast corner $title"
    puts $out [format "%-10s %9s %9s  %s" kind before after "endpoint <- startpoint"]
    dict for {end found} $endpoints {
        lassign $found slack kind start
        set pin [get_pins -quiet $end]
        if {$pin eq ""} {
            set pin [get_ports $end]
        }
        set now [get_property [find_timing_paths -path_delay min -scenes fast -to $pin] slack]
        set was [expr {[dict exists $thin_before $end] ? [format %.2f [lindex [dict get $thin_before $end] 0]] : "-"}]
        puts $out [format "%-10s %9s %9.2f  %s <- %s" $kind $was $now $end $start]
    }
}
close $out
puts [exec head -13 $reports/eco_compare.txt]
