# Hand-off views at the top

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set lef $views/$top.lef
set liberty $views/${top}_$corner.lib
set netlist $views/$top.v
set grade [expr {[info exists ::env(VIEWS_GRADE)] ? $::env(VIEWS_GRADE) : $top}]
set handoff_sdc $views/sdc/${grade}_func_$corner.sdc
set port_slack $views/${grade}_port_slack.txt
set top_netlist tests/cases/views_top.v
set top_sdc tests/cases/views_top.sdc
set failures 0
puts "views of $grade in $views at $corner"

# Find every view
foreach file [list $lef $liberty $netlist $handoff_sdc $port_slack $top_netlist $top_sdc] {
    if {![file exists $file]} {
        puts "FAIL  missing view: $file"
        exit 1
    }
}

# Read the source of the port-slack table
set in [open $port_slack]
gets $in source
close $in
if {![regexp {^Register file port slack from (\S+) with parasitics (.+)$} $source -> database parasitics]} {
    puts "FAIL  port slack: the first line of $port_slack names no database and parasitics"
    incr failures
} else {
    puts "read $port_slack: from $database with parasitics $parasitics"
}

# Read the abstract with the kit's LEFs
if {[catch {
    read_lef $tech_lef
    foreach cell_lef [concat $cell_lefs $macro_lef] {
        read_lef $cell_lef
    }
    read_lef $lef
} message]} {
    puts "FAIL  LEF: $lef does not read: $message"
    exit 1
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL  LEF: no macro $top in $lef"
    exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
puts "read $lef: [string tolower [$master getType]], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [dict size $lef_pins] signal pins"

# Read the timing model with the kit's cells
# The kit's Liberty files give timing groups on a few output pins, which the
# reader skips with a warning each.
suppress_message STA 1212
if {[catch {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_liberty $liberty
} message]} {
    puts "FAIL  Liberty: $liberty does not read: $message"
    exit 1
}
set model [get_lib_cells -quiet */$top]
if {[llength $model] != 1} {
    puts "FAIL  Liberty: no single cell $top in $liberty"
    exit 1
}
set liberty_pins {}
foreach port [get_lib_pins -of_objects $model] {
    if {![$port is_bus]} {
        dict set liberty_pins [get_name $port] [get_property $port direction]
    }
}
puts "read $liberty: [dict size $liberty_pins] pins"

# Take the ports of the netlist
# Only the module header is read here, because the netlist and the model
# both define the block and a session links one of them.
set netlist_pins {}
set in [open $netlist]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set netlist_pins $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set netlist_pins "$name\[$bit\]" $direction
            }
        }
    }
}
close $in
if {![dict size $netlist_pins]} {
    puts "FAIL  netlist: no ports of $top in $netlist"
    exit 1
}
puts "read $netlist: [dict size $netlist_pins] ports"

# Compare the pins of the three views
set views_pins [list LEF $lef_pins Liberty $liberty_pins netlist $netlist_pins]
set names [lsort -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins] [dict keys $netlist_pins]]]
set differences {}
foreach name $names {
    set missing {}
    set directions {}
    foreach {view pins} $views_pins {
        if {[dict exists $pins $name]} {
            lappend directions [dict get $pins $name]
        } else {
            lappend missing $view
        }
    }
    if {[llength $missing]} {
        lappend differences "$name missing from [join $missing { and }]"
    } elseif {[llength [lsort -unique $directions]] > 1} {
        lappend differences "$name has directions [join $directions /] in LEF/Liberty/netlist"
    }
}
if {[llength $differences]} {
    foreach difference [lrange $differences 0 9] {
        puts "FAIL  pins: $difference"
    }
    if {[llength $differences] > 10} {
        puts "FAIL  pins: [expr {[llength $differences] - 10}] more differences"
    }
    incr failures
} else {
    puts "pass  pins: [llength $names] pins agree in LEF, Liberty and netlist, bus bits included"
}

# Take the clock latency and period of the hand-off constraints
set latency {}
set periods {}
set in [open $handoff_sdc]
foreach line [split [read $in] \n] {
    if {[regexp {^#\s+(clk_core|pclk)\s+([0-9.]+) ps$} $line -> clock ps]} {
        dict set latency $clock $ps
    }
    if {[regexp {^create_clock -name clk_core -period ([0-9.]+) } $line -> ps]} {
        lappend periods $ps
    }
}
close $in
if {[dict size $latency] != 2} {
    puts "FAIL  hand-off constraints: no clock latency in the header of $handoff_sdc"
    exit 1
}
if {[llength $periods] != 1} {
    puts "FAIL  hand-off constraints: no single clk_core period in $handoff_sdc"
    exit 1
}
set ::core_latency [dict get $latency clk_core]
set ::bank_latency [dict get $latency pclk]
set ::core_period [lindex $periods 0]
puts "outside logic clocked at clk_core $::core_latency ps, pclk $::bank_latency ps, clk_core period $::core_period ps (from $handoff_sdc)"

# Link the top with two blocks
if {[catch {
    read_verilog $top_netlist
    link_design tuba_tlc_pair
    read_sdc $top_sdc
} message]} {
    puts "FAIL  top: $top_netlist with $top_sdc does not link or constrain: $message"
    exit 1
}
set blocks [get_cells -filter "ref_name == $top" *]
puts "linked tuba_tlc_pair: [llength $blocks] blocks ([join [lmap block $blocks {get_name $block}] {, }])"

# Time each interface through each block
# Setup is timed at the slow corner and hold at the fast one. The arc is the
# block's setup or hold time at an input, and its clock-to-output delay with
# the top's derate at an output.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
set interfaces {
    "TX in"          in  {group*_tx_*}
    "RX in"          in  {group*_rx_*}
    "cleaned RX out" out {group*_clean_*}
    "APB in"         in  {apb_* group*_apb_psel}
    "APB out"        out {group*_apb_prdata[*] group*_apb_pready group*_apb_pslverr}
    "alarm"          out {group*_alarm}
}
set rows {}
set worst_options {}
puts ""
puts [format "%-16s %-10s %10s %10s  %s" Interface Block "Arc (ps)" "$check (ps)" "Worst path"]
foreach {interface direction pattern} $interfaces {
    set ports [get_ports $pattern]
    foreach block $blocks {
        set block_name [get_name $block]
        if {$direction eq "in"} {
            set options [list -from $ports -to [get_pins -of_objects $block -filter "direction == input"]]
        } else {
            set options [list -through [get_pins -of_objects $block -filter "direction == output"] -to $ports]
        }
        set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 1]
        if {![llength $ends]} {
            puts [format "%-16s %-10s %10s %10s" $interface $block_name "" "no path"]
            puts "FAIL  arcs: no $check path through [get_name $block] for $interface"
            incr failures
            continue
        }
        set worst [lindex $ends 0]
        foreach path_end $ends {
            if {[get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        if {$direction eq "in"} {
            set arc [expr {[$worst margin] * 1e12}]
            set options [list -from [get_ports $start] -to [get_pins $end]]
        } else {
            set output_arrival [get_property [lindex [get_property $worst points] 0] arrival]
            set clock_pin [get_pins $block_name/[get_name [get_property $worst startpoint_clock]]]
            set arc [expr {$output_arrival - [get_property $clock_pin arrival_${side}_rise]}]
            set options [list -through [get_pins $start] -to [get_ports $end]]
        }
        lappend rows [list $interface $block_name [format %.1f $arc] [format %.1f $slack] $start $end]
        puts [format "%-16s %-10s %10.1f %10.1f  %s -> %s" $interface $block_name $arc $slack $start $end]
        if {![dict exists $worst_options $block_name] || $slack < [lindex [dict get $worst_options $block_name] 0]} {
            dict set worst_options $block_name [list $slack $options]
        }
    }
}
puts ""
report_worst_slack -$side -digits 1

# Keep the rows for the port slack comparison
if {[info exists ::env(VIEWS_ROWS)]} {
    file mkdir [file dirname $::env(VIEWS_ROWS)]
    set out [open $::env(VIEWS_ROWS) w]
    puts $out "# $liberty at the top of $top_netlist, outside logic clocked at clk_core $::core_latency ps, pclk $::bank_latency ps"
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
}

# Show the worst path through each block
dict for {block_name worst} $worst_options {
    puts ""
    puts "worst $check path through $block_name:"
    report_checks -path_delay $side {*}[lindex $worst 1] -fields {slew cap} -digits 1
}

if {$failures} {
    puts "FAIL  views check at $corner: $failures failed"
    exit 1
}
puts "pass  views check at $corner: the views read, their pins agree and the top times through both blocks"
