# Clock trees and timing repair

source flow/settings.tcl
source flow/read_corners.tcl
read_db $::env(RESULTS_DIR)/7_detail_place.odb
set sdc $layout_sdc
source flow/read_constraints.tcl
source flow/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Keep the port nets as buffered
# Setup repair can take a port buffer out and hang logic on the port net,
# which sign-off's port check refuses, so no later repair changes the net
# between a port and its buffer. The buffer itself may still be resized.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
}

# Move each clock gate to the centre of its sinks
# The placer leaves a gate near its enable logic, up to 88 um from the centre
# of the registers that it clocks, and the tree builder moves it only part
# of the way, so the tree below it starts off centre. Gates within a few
# microns of the centre stay where they are. The SRAM gates are placed with
# their macros below.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$sink getMaster] isBlock]} {
            continue
        }
        set box [$sink getBBox]
        incr sinks
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$sinks == 0} {
        continue
    }
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    set box [$inst getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) < $clock_gate_offset * $dbu} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
}
puts "$moved clock gates moved to the centre of their registers"
detailed_placement

# Take the SRAM gates off the clock net
# Each macro is clocked by its own gate. Left on the net, the gate would be
# balanced as a sink and the macro would trail the registers that feed it by
# the gate's delay, so the gate is hung on the register tree after it is
# built.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set macro_pin [$inst findITerm $sram_clock_pin]
    set gated_net [$macro_pin getNet]
    set gate [[$gated_net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set gate_pin [$gate findITerm CLK]
    lappend sram_gates $gate $macro_pin [$gate_pin getNet]
    $gate_pin disconnect
}

# Build the trees
# The tree builder aims its leaves at the libraries' own slew, 32.6 ps at
# the registers, unless told otherwise. It is given the 40 ps that the leaf
# sizing below allows, so that leaves drive more registers and the tree
# needs fewer stages.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_leaf_slew

# Find the leaf buffers behind a clock net, through buffers alone
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm isClocked]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

# Hang each SRAM gate on the register tree
# The gate takes the input net of a buffer two stages above the leaf
# nearest the macro's clock pin, so that gate and buffer stand in for tree
# stages and the macro is clocked with the channel flip-flops, most of which
# sit behind gates of their own. A clock buffer
# behind the gate drives the macro pin, because the gate alone cannot drive
# the pin's 25 fF within the clock slew limit. The buffer sits at the pin, in
# the channel's fence, and the gate outside the fence beside the tree buffer
# whose input net it taps. Placed at the pin, the gate hung 45 to 95 um of
# wire on that net after the tree was balanced, which made every register
# below the net late.
set sram_channels {}
foreach {gate macro_pin net} $sram_gates {
    set macro [$macro_pin getInst]
    set box [$macro_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf [leaf_buffers $net] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf buffer of [$net getName] for [$gate getName]"
    }
    set tap [[$nearest findITerm A] getNet]
    set tap_load $nearest
    for {set level 0} {$level < $sram_gate_levels_up} {incr level} {
        set parent [[$tap getFirstOutput] getInst]
        if {![string match BUF* [[$parent getMaster] getName]]} {
            break
        }
        set tap [[$parent findITerm A] getNet]
        set tap_load $parent
    }
    [$gate findITerm CLK] connect $tap
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK

    set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_drivers 0]] "[$macro getName].clock_buffer"]
    set pin_net [odb::dbNet_create $block "[$macro getName].clock"]
    $pin_net setSigType CLOCK
    $macro_pin disconnect
    [$driver findITerm A] connect $gated_net
    [$driver findITerm Y] connect $pin_net
    $macro_pin connect $pin_net

    set driver_width [[$driver getMaster] getWidth]
    set row_height [[$driver getMaster] getHeight]
    $driver setLocation [expr {$x - $driver_width / 2}] [expr {$y - $row_height}]
    $driver setPlacementStatus PLACED
    lassign [$tap_load getLocation] tap_x tap_y
    $gate setLocation $tap_x [expr {$tap_y - $row_height}]
    $gate setPlacementStatus PLACED
    if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] removeInst $gate
    }
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] - 2 * $dbu && $x <= [$box xMax] + 2 * $dbu && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $driver
                dict set sram_channels $gate $group
            }
        }
    }
    puts [format "[$macro getName] clocked by [$gate getName] through [$driver getName], on [$tap getName] above [$nearest getName] %.1f um away, gate %.1f um from the pin" \
        [expr {$best / double($dbu)}] [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]]
}
global_connect
detailed_placement

# Time the ports against the built tree
# The port delays count from the mean clock arrival, which the constraints
# find only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the clk_core tree at its root where it arrives early
# The top balances its clocks against release 1.2's mean arrival at the
# registers. One buffer after the root buffer delays every sink alike, by
# about 20 ps at SS, and the tree builder's depth varies by one level with
# the netlist, so the buffer stays only where it brings the mean arrival at
# the slow corner nearer the target.
set root_buffer [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] x y
set early_arrival [mean_clock_arrival clk_core slow]
insert_buffer -net [$root_net getName] -buffer_cell [get_lib_cells */$clock_root_delay] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_root_delay -net_name clock_root_delay
estimate_parasitics -placement
set late_arrival [mean_clock_arrival clk_core slow]
if {abs($late_arrival - $clock_arrival_target) < abs($early_arrival - $clock_arrival_target)} {
    puts [format "clk_core root stage kept: mean arrival %.1f ps at the slow corner, %.1f ps without it, target %.1f ps" \
        $late_arrival $early_arrival $clock_arrival_target]
} else {
    set delay_cell [get_cells clock_root_delay*]
    set head_net [get_nets -of_objects [get_pins [get_full_name $delay_cell]/A]]
    set delayed_net [get_nets -of_objects [get_pins [get_full_name $delay_cell]/Y]]
    disconnect_pin $head_net [get_pins [get_full_name $delay_cell]/A]
    disconnect_pin $delayed_net [get_pins [get_full_name $delay_cell]/Y]
    foreach pin [get_pins -of_objects $delayed_net] {
        disconnect_pin $delayed_net $pin
        connect_pin $head_net $pin
    }
    delete_instance $delay_cell
    delete_net $delayed_net
    estimate_parasitics -placement
    puts [format "clk_core root stage left out: mean arrival %.1f ps at the slow corner, %.1f ps with it, target %.1f ps" \
        [mean_clock_arrival clk_core slow] $late_arrival $clock_arrival_target]
}

# Size each SRAM gate and its buffer to the channel
# A tree stage is worth about 40 ps at SS, too coarse to put the macro within
# 10 ps of its channel flip-flops, so gate and buffer take the sizes whose
# pin arrival lies nearest the mean arrival of those flip-flops at both
# corners.
proc channel_offsets {macro_pin group} {
    set flops {}
    foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend flops [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
        }
    }
    set offsets {}
    foreach side {max min} {
        set total 0.0
        foreach flop $flops {
            set total [expr {$total + [get_property $flop arrival_${side}_rise]}]
        }
        lappend offsets [expr {[get_property $macro_pin arrival_${side}_rise] - $total / [llength $flops]}]
    }
    return $offsets
}
proc size_sram_gates {} {
    global sram_gates sram_channels sram_gate_cells sram_clock_drivers sram_clock_pin
    foreach {gate macro_pin net} $sram_gates {
        set macro [$macro_pin getInst]
        set pin [get_pins [$macro getName]/$sram_clock_pin]
        set driver [get_cells [$macro getName].clock_buffer]
        set best ""
        foreach gate_cell $sram_gate_cells {
            replace_cell [get_cells [$gate getName]] [get_lib_cells */$gate_cell]
            foreach driver_cell $sram_clock_drivers {
                replace_cell $driver [get_lib_cells */$driver_cell]
                lassign [channel_offsets $pin [dict get $sram_channels $gate]] slow fast
                set worst [expr {max(abs($slow), abs($fast))}]
                if {$best eq "" || $worst < $best_worst} {
                    set best [list $gate_cell $driver_cell $slow $fast]
                    set best_worst $worst
                }
            }
        }
        lassign $best gate_cell driver_cell slow fast
        replace_cell [get_cells [$gate getName]] [get_lib_cells */$gate_cell]
        replace_cell $driver [get_lib_cells */$driver_cell]
        puts [format "[$macro getName] takes $gate_cell and $driver_cell, %+.1f ps from its channel at SS and %+.1f ps at FF" $slow $fast]
    }
}
size_sram_gates
detailed_placement
estimate_parasitics -placement

# Even out the leaves
# The tree builder balances the branches behind the gates coarsely, and the
# registers of single leaves arrive up to 18 ps from the mean at SS. A leaf
# buffer whose registers lie further than the tolerance from the mean of
# their clock takes the tree buffer size that brings them nearest it at both
# corners, as long as the slew at those registers stays within the aim.
proc sink_offset {sinks means} {
    set offsets {}
    foreach side {max min} mean $means {
        set total 0.0
        foreach pin $sinks {
            set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
        }
        lappend offsets [expr {abs($total / [llength $sinks] - $mean)}]
    }
    return [tcl::mathfunc::max {*}$offsets]
}
proc sink_slew {sinks} {
    set slew 0.0
    foreach pin $sinks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}
foreach clock [all_clocks] {
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
    set means {}
    foreach side {max min} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
        }
        lappend means [expr {$total / [llength $pins]}]
    }
    set leaves {}
    foreach pin $pins {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[string match BUF* [get_property $driver ref_name]]} {
            dict lappend leaves [get_full_name $driver] $pin
        }
    }
    set resized 0
    dict for {name sinks} $leaves {
        set leaf [get_cells $name]
        set best [get_property $leaf ref_name]
        set best_offset [sink_offset $sinks $means]
        if {$best_offset <= $clock_leaf_tolerance} {
            continue
        }
        set first $best
        set slew_limit [expr {max([sink_slew $sinks], $clock_leaf_slew)}]
        foreach cell $clock_buffers {
            replace_cell $leaf [get_lib_cells */$cell]
            set offset [sink_offset $sinks $means]
            if {$offset < $best_offset && [sink_slew $sinks] <= $slew_limit} {
                set best $cell
                set best_offset $offset
            }
        }
        replace_cell $leaf [get_lib_cells */$best]
        if {$best ne $first} {
            incr resized
        }
    }
    puts "[get_name $clock]: [dict size $leaves] leaves, $resized resized"
}

# Size the SRAM gates again
# The leaf step moves the channel flip-flops, so a macro sized against them
# before it can end up more than 10 ps away.
detailed_placement
estimate_parasitics -placement
size_sram_gates

# Reorder the chains by leaf
source flow/scan_reorder.tcl

detailed_placement
estimate_parasitics -placement
report_stage cts_before_repair

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts

save_stage 8_cts
