# Floorplan and scan check

# Inputs: the floorplan with scan flops, the placed design and the settings
set start_def $::env(CHECK_START_DEF)
set placed_def $::env(CHECK_PLACED_DEF)
set settings_file $::env(CHECK_SETTINGS)
foreach file [list $start_def $placed_def $settings_file] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# Targets of the specification
set required_utilization 0.52
set utilization_tolerance 0.005
set required_ratio {4 3}
set least_channel 8.0
set required_chains {clk_core 7 pclk 1}
set top_signal_layer M7

# Largest net of the scan enable tree
set widest_enable_net 100
set required_edges {
    north {tx_tdata tx_tuser tx_tvalid}
    west  {rx_tdata rx_tuser rx_tvalid clean_tdata clean_tuser clean_tvalid}
    south {clk_core rst_core_n pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb
           apb_pprot apb_prdata apb_pready apb_pslverr alarm}
    east  {test_mode scan_en scan_in scan_out}
}

set failures 0
proc verdict {passed what} {
    if {$passed} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc load_def {def} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    read_def $def
    return [ord::get_db_block]
}

# Check the settings
puts "settings $settings_file"
source $settings_file
verdict [expr {abs($target_utilization - $required_utilization) < 1e-9}] "starting utilization aimed at $target_utilization"
verdict [expr {$aspect_width * [lindex $required_ratio 1] == $aspect_height * [lindex $required_ratio 0]}] \
    "outline aimed at $aspect_width:$aspect_height"
verdict [expr {$macro_channel >= $least_channel}] "macro channel of $macro_channel um, at least $least_channel"
verdict [expr {$macro_halo > 0}] "macro halo of $macro_halo um"
verdict [expr {$scan_chains eq $required_chains}] "scan chains planned as $scan_chains"
verdict [expr {$signal_layers eq "M2-$top_signal_layer"}] "signal layers $signal_layers"
verdict [expr {[lindex [split $clock_layers -] 1] eq $top_signal_layer}] "clock layers $clock_layers"
foreach group $pin_groups {
    lassign $group edge start end names
    foreach name $names {
        verdict [expr {$name in [dict get $required_edges $edge]}] "pins $name planned on the $edge edge"
    }
}

# Load the placed design
puts "placed design $placed_def"
set block [load_def $placed_def]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the starting utilization and the outline
# The floorplan with scan flops is read as text: its components, with the
# macros and taps, are what the starting utilization counts.
set used 0.0
set text [open $start_def]
set inside 0
while {[gets $text line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name cell]} {
        set master [[ord::get_db] findMaster $cell]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
close $text
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - $required_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.4f within %.3f of %.2f" $utilization $utilization_tolerance $required_utilization]
lassign $required_ratio across upright
verdict [expr {abs([$die dx] * $upright - [$die dy] * $across) <= $across + $upright}] \
    [format "die %.3f x %.3f um is %d:%d" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $across $upright]

# Find the cells that drive and read a net, looking through buffers and inverters
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# A repeater that drives a cell of the SRAM interface serves it too, such as
# a hold buffer on the scan input of a channel flip-flop, and so does each
# repeater of a chain that ends there.
proc feeds_serving {inst serving {depth 0}} {
    if {![is_repeater $inst] || $depth > 8} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell in $serving || [feeds_serving $cell $serving [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
proc loads_through {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}
proc source_through {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[set net [$iterm getNet]] eq "NULL"} {
            return NULL
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            return $driver
        }
    }
    return NULL
}

# Find the clock gate in front of a flop, through repeaters
proc gate_through {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            break
        }
        set iterm [$driver findITerm A]
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
        return [$driver getName]
    }
    return ""
}

# Check the macros
set macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list $inst [[$inst getBBox] xMin]
}]]
set macros [lmap pair $macros { lindex $pair 0 }]
verdict [expr {[llength $macros] == 4}] "four macros ([llength $macros])"
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set halo [expr {round($macro_halo * $dbu)}]
foreach {left right} $macros {
    set west [$left getBBox]
    set east [$right getBBox]
    verdict [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}] \
        "pair [$left getName] [$left getOrient], [$right getName] [$right getOrient]"
    foreach box [list $west $east] inst [list $left $right] {
        set gap [expr {[$core yMax] - [$box yMax]}]
        verdict [expr {$gap >= 0 && $gap < $pitch}] [format "[$inst getName] flush north, %.3f um below the core edge" [expr {$gap / double($dbu)}]]
    }
    set channel [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
    verdict [expr {$channel >= $least_channel}] [format "channel of %.2f um between [$left getName] and [$right getName]" $channel]
    set outward 0
    foreach inst [list $left $right] facing [list xMax xMin] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getBBox] $facing] != [[$inst getBBox] $facing]} {
                incr outward
            }
        }
    }
    verdict [expr {$outward == 0}] "signal pins of the pair all face the channel ($outward do not)"

    # Cells in the channel must serve the macro pins
    set serving {}
    foreach inst [list $left $right] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set nets [list [$iterm getNet]]
            for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        if {$cell in [list $left $right] || [$other isClocked]} {
                            continue
                        }
                        lappend serving $cell
                        if {[is_repeater $cell]} {
                            foreach pin [$cell getITerms] {
                                if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                                    lappend next [$pin getNet]
                                }
                            }
                        }
                    }
                }
                set nets $next
            }
        }
    }
    set unrelated {}
    set held 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= [$west xMax] || [$box xMin] >= [$east xMin] || [$box yMax] <= [$west yMin]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master]} {
            continue
        }

        # Skip the fill of a routed layout
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            continue
        }
        if {$inst in $serving || [feeds_serving $inst $serving]} {
            incr held
        } else {
            lappend unrelated [$inst getName]
        }
    }
    verdict [expr {![llength $unrelated]}] "channel holds $held interface cells and [llength $unrelated] others [lrange $unrelated 0 2]"
}

# Check the halos
set crowding {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend crowding [$inst getName]
        }
    }
}
verdict [expr {![llength $crowding]}] "no cell within the $macro_halo um halo of a macro ([llength $crowding] are: [lrange $crowding 0 2])"

# Check the pins
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
set high {}
set order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high $name
            }
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set edge ""
    dict for {side names} $required_edges {
        if {$base in $names} {
            set edge $side
        }
    }
    switch $edge {
        north { set on [expr {[$box yMax] == [$die yMax]}]; set place [$box xMin] }
        south { set on [expr {[$box yMin] == [$die yMin]}]; set place [$box xMin] }
        west  { set on [expr {[$box xMin] == [$die xMin]}]; set place [$box yMin] }
        east  { set on [expr {[$box xMax] == [$die xMax]}]; set place [$box yMin] }
        default { set on 0; set place 0 }
    }
    if {!$on} {
        lappend misplaced $name
    }
    if {$bit ne ""} {
        dict lappend order $base [list $bit $place]
    }
}
verdict [expr {![llength $misplaced]}] "every pin on its edge ([llength $misplaced] are not: [lrange $misplaced 0 3])"
set scrambled {}
dict for {base bits} $order {
    set places [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
    if {$places ne [lsort -integer -increasing $places] && $places ne [lsort -integer -decreasing $places]} {
        lappend scrambled $base
    }
}
verdict [expr {![llength $scrambled]}] "bus pins ordered by bit along their edge ([llength $scrambled] are not: $scrambled)"
verdict [expr {![llength $high]}] "no signal pin above $top_signal_layer ([llength $high] are: [lrange $high 0 3])"

# Check that only the supplies use layers above the signal layers
set above {}
set mesh {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                if {[$net getSigType] in {POWER GROUND}} {
                    dict set mesh [$layer getName] 1
                } else {
                    lappend above [$net getName]
                }
            }
        }
    }
}
verdict [expr {![llength $above]}] "no signal net above $top_signal_layer ([llength [lsort -unique $above]] have shapes there)"
verdict [expr {[dict size $mesh] > 0}] "supplies on [lsort [dict keys $mesh]] above $top_signal_layer"

# Trace the scan chains from the scan inputs
# Each chain runs from scan_in[i] through SI and QN of its flops to a gate
# that test_mode opens onto scan_out[i]; all its flops share one clock port.
set clock_of [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [source_through [$inst findITerm CLK]]
        dict set clock_of $inst [expr {$root ne "NULL" && [string match *dbBTerm $root] ? [$root getName] : ""}]
    }
}
dict for {inst clock} $clock_of {
    set source [source_through [$inst findITerm D]]
    if {$source ne "NULL" && [string match *dbITerm $source] && [dict exists $clock_of [$source getInst]] &&
        [dict get $clock_of [$source getInst]] ne $clock} {
        lappend first_stages $inst
    }
}
set chained [dict create]
set by_clock [dict create]
set lengths [dict create]
set chain_count [expr {[tcl::mathop::+ {*}[dict values $required_chains]]}]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops {}
    set ending ""
    while {$net ne "NULL"} {
        set loads [loads_through $net]
        set next [lsearch -all -inline -not -exact [lmap load $loads {
            expr {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SI" ? $load : ""}
        }] ""]
        set gates {}
        foreach load $loads {
            if {[string match *dbITerm $load] && [[[$load getInst] getMaster] getName] eq $scan_out_gate &&
                [$block findBTerm "scan_out\[$index\]"] in [loads_through [[[$load getInst] findITerm Y] getNet]]} {
                lappend gates $load
            }
        }
        if {[llength $next] == 1 && ![llength $gates]} {
            set inst [[lindex $next 0] getInst]
            if {[dict exists $chained $inst]} {
                set ending "a loop at [$inst getName]"
                break
            }
            dict set chained $inst $index
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $gates] == 1 && ![llength $next]} {
            set gate [[lindex $gates 0] getInst]
            set out [loads_through [[$gate findITerm Y] getNet]]
            set enable [source_through [$gate findITerm [expr {[[lindex $gates 0] getMTerm] eq [[$gate findITerm A] getMTerm] ? "B" : "A"}]]]
            if {[llength $out] == 1 && [string match *dbBTerm [lindex $out 0]] && [[lindex $out 0] getName] eq "scan_out\[$index\]" &&
                $enable ne "NULL" && [string match *dbBTerm $enable] && [$enable getName] eq "test_mode"} {
                set ending "scan_out\[$index\]"
            } else {
                set ending "a gate that does not join test_mode to scan_out\[$index\]"
            }
            break
        } else {
            set ending "a net with [llength $next] scan inputs and [llength $gates] output gates"
            break
        }
    }
    set clocks [lsort -unique [lmap inst $flops { dict get $clock_of $inst }]]
    verdict [expr {$ending eq "scan_out\[$index\]" && [llength $clocks] == 1 && [llength $flops]}] \
        "chain $index: [llength $flops] flops on $clocks, ending at $ending"
    if {[llength $flops]} {
        verdict [expr {[lindex $flops end] ni $first_stages}] "chain $index does not end on a synchronizer's first stage"
        set runs 0
        set previous NONE
        set groups [dict create]
        foreach inst $flops {
            set gate [gate_through $inst]
            if {$gate ne $previous} {
                incr runs
                set previous $gate
            }
            dict set groups $gate 1
        }
        verdict [expr {$runs == [dict size $groups]}] \
            "chain $index leaves a clock gate's group only at its end ([dict size $groups] groups in $runs runs)"
    }
    if {[llength $clocks] == 1} {
        dict incr by_clock $clocks
        dict lappend lengths $clocks [llength $flops]
    }
}
dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    verdict [expr {[lindex $counts end] - [lindex $counts 0] <= 1}] \
        "chains on $clock balanced within one flop ([lindex $counts 0] to [lindex $counts end])"
}
set matched 1
dict for {clock count} $required_chains {
    if {![dict exists $by_clock $clock] || [dict get $by_clock $clock] != $count} {
        set matched 0
    }
}
verdict [expr {$matched && [dict size $by_clock] == [dict size $required_chains]}] "chains by clock: $by_clock"
set loose [expr {[dict size $clock_of] - [dict size $chained]}]
verdict [expr {$loose == 0}] "every scan flop in a chain ([dict size $clock_of] flops, $loose left out)"

# Check the scan enable tree
set stray 0
set widest 0
dict for {inst clock} $clock_of {
    set source [source_through [$inst findITerm SE]]
    if {$source eq "NULL" || ![string match *dbBTerm $source] || [$source getName] ne "scan_en"} {
        incr stray
    }
}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
verdict [expr {$stray == 0}] "every SE pin driven from scan_en ($stray are not)"
verdict [expr {$widest <= $widest_enable_net}] "scan_en buffered, at most $widest pins on one net of its tree"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures > 0}]
