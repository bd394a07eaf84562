# Functional ECO on the routed layout

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(ECO_START_DB)
set sdc $layout_sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# List the cell pins of a net
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# Give the worst slack of a check at one corner
proc worst_slack {side corner} {
    return [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
}

# Time the start on its own parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set setup_before [worst_slack max slow]
set hold_before [worst_slack min fast]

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

# Apply the logic change
global_route -start_incremental
source $::env(ECO_EDIT)

# Take off the nets that the change emptied
set emptied 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

# Find the new cells
set added {}
set removed 0
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        dict set added [$inst getName] $inst
    }
}
puts "eco: [dict size $added] cells added, $removed removed, $emptied nets emptied"

# Put each new cell at the centre of the cells that it joins
# New cells that join only new cells take the centre of those, so the
# cells are placed in the order of the edit, sources first.
dict for {name inst} $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        error "eco: new cell $name joins no placed cell"
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
}

# Legalize the cells that the start lacks
# Every other placed cell is locked, so that its wires stay valid.
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before [$inst getName]]} {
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

# Route again every net whose pins changed
# Returns the number of such nets.
proc route_changed {name} {
    set touched 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set net_name [$net getName]
        if {![dict exists $::pins_before $net_name] || [dict get $::pins_before $net_name] ne [net_pins $net]} {
            incr touched
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/${name}_drc.rpt -verbose 1
    return $touched
}

# Count start cells that moved
proc moved_cells {} {
    set moved 0
    dict for {name cell} $::cells_before {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne [lrange $cell 1 2]} {
            incr moved
        }
    }
    return $moved
}

# Time on freshly extracted wires
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    return [list [worst_slack max slow] [worst_slack min fast]]
}

legalize_new
set moved [moved_cells]
set touched [route_changed eco1]
lassign [time_extracted $results/eco1_routed.spef] setup_after hold_after
puts "eco: $moved cells moved, $touched nets routed again"
puts [format "eco: setup %.2f ps, hold %.2f ps, were %.2f and %.2f" $setup_after $hold_after $setup_before $hold_before]

# Repair only where a margin is missed
set repaired 0
if {$setup_after < $setup_margin || $hold_after < $eco_hold_margin} {
    set count [llength [$block getInsts]]
    global_route -start_incremental
    if {$setup_after < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold_after < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set repaired [expr {[llength [$block getInsts]] - $count}]
    legalize_new
    set moved [moved_cells]
    incr touched [route_changed eco1_repair]
    lassign [time_extracted $results/eco1_routed.spef] setup_after hold_after
    puts "eco: repair added $repaired cells, $moved cells moved"
}

# Check the routing
set violations 0
foreach file [glob $reports/eco1*_drc.rpt] {
    set report [open $file]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
puts "eco: route violations $violations, antenna violations $antennas"

# Save the routed change
# The finishing stage of the flow fills, extracts and checks the drop on it,
# as on the routed layout of release 1.0.
save_stage 11_eco

# Compare before and after
set out [open $reports/eco1_compare.txt w]
puts $out [format "%-20s %10s %10s" figure before after]
puts $out [format "%-20s %10.2f %10.2f" setup_slow_ps $setup_before $setup_after]
puts $out [format "%-20s %10.2f %10.2f" hold_fast_ps $hold_before $hold_after]
foreach {figure value} [list cells_added [dict size $added] cells_removed $removed cells_moved $moved \
                            repair_cells $repaired nets_emptied $emptied nets_rerouted $touched \
                            route_violations $violations antenna_violations $antennas] {
    puts $out [format "%-20s %10s %10d" $figure - $value]
}

# List the new cells with their places
puts $out "\nnew cells"
dict for {name inst} $added {
    lassign [$inst getLocation] x y
    puts $out [format "%-28s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out
puts [exec cat $reports/eco1_compare.txt]
