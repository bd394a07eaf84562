# Scan chains by location

source flow/settings.tcl
source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_global_place.odb
source flow/read_constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Follow a pin back through buffers, inverters and clock gates
# Returns the port or the first other cell pin that drives it.
proc driver_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set source NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set source $other
            }
        }
        if {$source eq "NULL"} {
            return NULL
        }
        set inst [$source getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $name]} {
            set iterm [$inst findITerm CLK]
        } else {
            return $source
        }
    }
    return NULL
}

# Sort scan flops by clock
# Synchronizer first stages are those whose data comes from a flop of the
# other clock. A chain may pass them, but must not end on one.
set flops [dict create]
set first_stages {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [driver_of [$inst findITerm CLK]]
        if {$root eq "NULL" || ![string match *dbBTerm $root]} {
            error "scan flop [$inst getName] has no clock port behind it"
        }
        dict lappend flops [$root getName] $inst
        dict set domain_of $inst [$root getName]
    }
}
foreach inst [dict keys $domain_of] {
    set source [driver_of [$inst findITerm D]]
    if {$source ne "NULL" && [string match *dbITerm $source]} {
        set from [$source getInst]
        if {[dict exists $domain_of $from] && [dict get $domain_of $from] ne [dict get $domain_of $inst]} {
            lappend first_stages $inst
        }
    }
}
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} {
        error "no scan flop is clocked by $clock"
    }
}
if {[llength [dict keys $flops]] != [llength [dict keys $scan_chains]]} {
    error "scan flops sit on clocks [dict keys $flops], chains are planned for [dict keys $scan_chains]"
}

# Find the clock gate in front of a flop
# Returns the gate instance, or NULL where the clock reaches the flop
# through buffers alone.
proc gate_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [[$iterm getNet] getFirstOutput]
        if {$source eq "NULL"} {
            return NULL
        }
        set driver [$source getInst]
        set name [[$driver getMaster] getName]
        if {[string match ICG* $name]} {
            return $driver
        } elseif {[regexp {^(BUF|INV)} $name]} {
            set iterm [$driver findITerm A]
        } else {
            return NULL
        }
    }
    return NULL
}

# Order the flops of one gate group from a point
# Each step takes the nearest flop left in the group.
proc order_group {insts here} {
    set left [lmap inst $insts { list $inst {*}[$inst getLocation] }]
    lassign $here x y
    set order {}
    while {[llength $left]} {
        set nearest 0
        set best ""
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        lassign [lindex $left $nearest] inst x y
        lappend order $inst
        set left [lreplace $left $nearest $nearest]
    }
    return $order
}

# Centre of a list of flops
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Build the chains
# Each clock's flops are sorted into gate groups, known exactly from the
# gates' loads. The groups follow one another from the scan pins, each to
# the nearest group left, and each group is stitched whole in location
# order, so that a chain crosses from one gate to another only where a
# group ends. The clock's flops are then cut into chains of equal length.
set scan_pin [[$block findBTerm "scan_in\[0\]"] getBBox]
set chains {}
set group_report {}
foreach {clock count} $scan_chains {
    set groups [dict create]
    foreach inst [dict get $flops $clock] {
        set gate [gate_of $inst]
        dict lappend groups [expr {$gate eq "NULL" ? "$clock" : [$gate getName]}] $inst
    }
    set here [list [$scan_pin xCenter] [$scan_pin yCenter]]
    set order {}
    while {[dict size $groups]} {
        set nearest ""
        dict for {name insts} $groups {
            lassign [centre_of $insts] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $name
                set best $distance
            }
        }
        set group [order_group [dict get $groups $nearest] $here]
        dict unset groups $nearest
        lappend group_report [list $clock $nearest [llength $group]]
        lappend order {*}$group
        set here [[lindex $group end] getLocation]
    }
    set total [llength $order]
    for {set band 0} {$band < $count} {incr band} {
        set start [expr {$band * $total / $count}]
        set end [expr {($band + 1) * $total / $count - 1}]
        set chain [lrange $order $start $end]
        for {set last [expr {[llength $chain] - 1}]} {[lindex $chain $last] in $first_stages} {incr last -1} {}
        if {$last != [llength $chain] - 1} {
            set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
        }
        lappend chains [list $clock $chain]
    }
}

# Report the group order
set report [open $reports/scan_groups.txt w]
foreach entry $group_report {
    puts $report [format "%-8s %5d %s" {*}[lreplace $entry 1 2 [lindex $entry 2] [lindex $entry 1]]]
}
close $report

# Find a port's net, making one where the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[set net [$bterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Find the net on an output pin, making one where it has none
proc output_net {iterm} {
    if {[set net [$iterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Stitch and gate each chain
# The RTL ties every scan output low, so the tie cell goes and a gate passes
# the last flop only in test mode, which keeps the output low in function.
set gate_master [[ord::get_db] findMaster $scan_out_gate]
set test_mode_net [port_net test_mode]
set report [open $reports/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [port_net "scan_in\[$index\]"]
    set length 0
    set here [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set here [list [$here xCenter] [$here yCenter]]
    set segments 0
    set group ""
    foreach inst $chain {
        if {[set gate [gate_of $inst]] ne $group || $segments == 0} {
            incr segments
            set group $gate
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
        lassign [$inst getLocation] x y
        set length [expr {$length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        set here [list $x $y]
    }

    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {![string match TIELO* [[$tie getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $test_mode_net
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    $gate setLocation [expr {[[$block getCoreArea] xMax] - [$gate_master getWidth]}] [$pin yMin]
    $gate setPlacementStatus PLACED

    puts $report [format "chain %d clock %s flops %d gate_groups %d wire_um %.0f first %s last %s" $index $clock [llength $chain] $segments \
        [expr {$length / double($dbu)}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts [read [open $reports/scan_chains.txt]]

# Buffer the scan enable and the other test ports
# The test ports are held by case analysis in the functional constraints,
# which keeps the repair off their nets unless it is told to buffer them.
set_dont_use $dont_use_cells
repair_design -case_ports

# Connect the new gates to the supplies
global_connect

save_stage 6_scan_stitch
