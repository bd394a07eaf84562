# Scan order by clock-tree leaf

# Find the gate and the leaf in front of a flop
# The leaf is the cell that drives the clock pin. The gate is the clock gate
# behind it through buffers and inverters, or NULL for a flop clocked
# through buffers alone.
proc clock_source {inst} {
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set driver $leaf
    for {set depth 0} {$depth < 32} {incr depth} {
        set name [[$driver getMaster] getName]
        if {[string match ICG* $name]} {
            return [list $driver $leaf]
        } elseif {![regexp {^(BUF|INV)} $name]} {
            break
        }
        set source [[[$driver findITerm A] getNet] getFirstOutput]
        if {$source eq "NULL"} {
            break
        }
        set driver [$source getInst]
    }
    return [list NULL $leaf]
}

# Find the scan input that a net drives
# Returns the input and the buffers in front of it. The scan stitch repairs
# long links and the scan outputs with buffers, which are passed here.
proc scan_load {net} {
    set found {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        error "net [$net getName] drives [llength $found] scan inputs"
    }
    return [list [lindex $found 0] $buffers]
}

# Remove buffers left without loads
proc remove_unloaded {buffers} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst $buffers {
            if {[dict exists $::removed_buffers $inst]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                continue
            }
            dict set ::removed_buffers $inst 1
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}
set removed_buffers [dict create]

# Distance between two points
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Trace a chain from its scan input port
# Returns the net that drives the first flop's scan input, the flops, and
# the buffers on the links between them and to the scan output gate.
proc trace_chain {index} {
    lassign [scan_load [[$::block findBTerm "scan_in\[$index\]"] getNet]] iterm
    if {$iterm eq ""} {
        error "scan_in\[$index\] reaches no scan input"
    }
    set source [$iterm getNet]
    set chain {}
    set link_buffers {}
    while {$iterm ne ""} {
        set inst [$iterm getInst]
        lappend chain $inst
        lassign [scan_load [[$inst findITerm QN] getNet]] iterm buffers
        lappend link_buffers {*}$buffers
        if {[llength $chain] > 100000} {
            error "chain $index does not end"
        }
    }
    set end_net [[[$::block findInst "scan_out_gate_$index"] findITerm B] getNet]
    set ends [list [[[lindex $chain end] findITerm QN] getNet]]
    foreach buffer $link_buffers {
        lappend ends [[$buffer findITerm Y] getNet]
    }
    if {[lsearch -exact $ends $end_net] < 0} {
        error "chain $index does not end at scan_out_gate_$index"
    }
    return [list $source $chain $link_buffers]
}

# Count the links of a chain between leaves and its wire
proc chain_figures {chain start} {
    set crossings 0
    set wire 0
    set here $start
    set previous ""
    foreach inst $chain {
        set leaf [lindex [clock_source $inst] 1]
        if {$previous ne "" && $leaf ne $previous} {
            incr crossings
        }
        set previous $leaf
        set location [$inst getLocation]
        incr wire [distance $here $location]
        set here $location
    }
    return [list $crossings [expr {$wire / double($::dbu)}]]
}

# Find the clock port of a flop
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "no clock port behind [$inst getName]"
}

# Find synchronizer first stages
# Their data comes from a flop of the other clock, and no chain may end on
# one.
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [[[$inst findITerm D] getNet] getFirstOutput]
    while {$source ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
        set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]] &&
        [clock_port [$source getInst]] ne [clock_port $inst]} {
        lappend first_stages $inst
    }
}

# Reorder each chain within its gate groups
# The flops of one gate group stay where the chain has them, and only their
# order changes. Each step goes to the nearest flop left on the same leaf,
# and to the nearest flop of another leaf of the group once the leaf is used
# up, so that most links join flops of one leaf.
set report [open $reports/scan_reorder.txt w]
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    lassign [trace_chain $index] source chain link_buffers
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set start [list [$port_box xCenter] [$port_box yCenter]]
    lassign [chain_figures $chain $start] crossings_before wire_before

    set runs {}
    set run {}
    set group ""
    foreach inst $chain {
        lassign [clock_source $inst] gate leaf
        if {[llength $run] && $gate ne $group} {
            lappend runs $run
            set run {}
        }
        set group $gate
        lappend run [list $inst $leaf {*}[$inst getLocation]]
    }
    lappend runs $run

    set order {}
    set here $start
    foreach run $runs {
        set leaf ""
        while {[llength $run]} {
            set nearest ""
            set position 0
            foreach entry $run {
                set distance [distance $here [lrange $entry 2 3]]
                set other [expr {[lindex $entry 1] ne $leaf}]
                if {$nearest eq "" || $other < $best_other || ($other == $best_other && $distance < $best)} {
                    set nearest $position
                    set best $distance
                    set best_other $other
                }
                incr position
            }
            set entry [lindex $run $nearest]
            set run [lreplace $run $nearest $nearest]
            lappend order [lindex $entry 0]
            set leaf [lindex $entry 1]
            set here [lrange $entry 2 3]
        }
    }
    for {set last [expr {[llength $order] - 1}]} {[lindex $order $last] in $first_stages} {incr last -1} {}
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }
    if {[lsort $order] ne [lsort $chain]} {
        error "chain $index lost or gained flops in its new order"
    }

    set previous $source
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [[$block findInst "scan_out_gate_$index"] findITerm B] connect $previous
    set removed [remove_unloaded $link_buffers]

    lassign [chain_figures $order $start] crossings_after wire_after
    puts $report [format "chain %d flops %d gate_runs %d leaf_crossings %d -> %d wire_um %.0f -> %.0f link_buffers_removed %d" \
        $index [llength $order] [llength $runs] $crossings_before $crossings_after $wire_before $wire_after $removed]
    incr index
}
close $report
puts [read [open $reports/scan_reorder.txt]]
