# Worst path of each group

source flow/settings.tcl
set signoff_dir $::env(WORST_SIGNOFF)
set corner $::env(WORST_CORNER)
set out_file $::env(WORST_OUT)
set side [dict get {SS max FF min} $corner]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  worst paths: $message"
}

proc give_up {} {
    puts "FAIL  worst paths: [llength $::failures] failures at $::corner"
    exit 1
}

# Groups
# Each group names its paths twice: by the names and clocks of a sign-off
# table row, and by the objects that a search of our own starts and ends at.
# A row of that table holds only the worst path into its endpoint, so a
# group that is known by its starts can miss its worst path there, and the
# search finds it. Crossings and reset pins have no hold check.
set groups {
    {reg_core "Register to register, clk_core" {} {/D$} clk_core clk_core 1
        {-from [registers clk_core] -to [data_pins clk_core D]}}
    {reg_pclk "Register to register, pclk" {} {/D$} pclk pclk 1
        {-from [registers pclk] -to [data_pins pclk D]}}
    {regfile_read "Register file read" {^u_regfile\.bank_slice\[\d+\]\..*\.(tap|entry)\[} {^lane_slice\[\d+\]\..*/D$} {} {} 1
        {-from [get_cells {u_regfile.bank_slice[*].*.tap[*]* u_regfile.bank_slice[*].*.entry[*]*}]
         -to [get_pins {lane_slice[*].*/D}]}}
    {regfile_write "Register file write" {} {^u_regfile\.bank_slice\[\d+\]\..*\.(tap|entry)\[.*/D$} {} {} 1
        {-to [get_pins {u_regfile.bank_slice[*].*.tap[*]*/D u_regfile.bank_slice[*].*.entry[*]*/D}]}}
    {sram_read "SRAM read" {^u_tx_intake\.u_history_\d+\.u_ram/} {} {} {} 1
        {-from [get_cells u_tx_intake.u_history_*.u_ram]}}
    {sram_inputs "SRAM inputs" {} {^u_tx_intake\.u_history_\d+\.u_ram/} {} {} 1
        {-to [get_cells u_tx_intake.u_history_*.u_ram]}}
    {tx_in "TX in" {^tx_[^/]*$} {} {} {} 1
        {-from [get_ports {tx_tdata[*] tx_tuser[*] tx_tvalid}]}}
    {rx_in "RX in" {^rx_[^/]*$} {} {} {} 1
        {-from [get_ports {rx_tdata[*] rx_tuser[*] rx_tvalid}]}}
    {clean_out "Cleaned RX out" {} {^clean_[^/]*$} {} {} 1
        {-to [get_ports {clean_tdata[*] clean_tuser[*] clean_tvalid}]}}
    {apb_in "APB in" {^apb_[^/]*$} {} {} {} 1
        {-from [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]}}
    {apb_out "APB out" {} {^apb_(prdata|pready|pslverr)} {} {} 1
        {-to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]}}
    {alarm "Alarm" {} {^alarm$} {} {} 1
        {-to [get_ports alarm]}}
    {config_crossing "Configuration crossing, pclk to clk_core" {} {} pclk clk_core 0
        {-from [get_clocks pclk] -to [get_clocks clk_core]}}
    {status_crossing "Status crossing, clk_core to pclk" {} {} clk_core pclk 0
        {-from [get_clocks clk_core] -to [get_clocks pclk]}}
    {reset "Reset pins to synchronizers" {^(rst_core_n|presetn)$} {} {} {} 0
        {-from [get_ports {rst_core_n presetn}]}}
    {scan "Scan links (SI)" {} {/SI$} {} {} 1
        {-to [data_pins {} SI]}}
}
set endpoint_count 5

# Read the sign-off table
# Every slack row must parse, and the table must close with its end row, so
# that a cut file fails here instead of losing its last groups.
set facts $signoff_dir/timing/func/$corner/sta.tsv
if {![file readable $facts]} {
    fail "no sign-off table $facts"
    give_up
}
puts "reading $facts"
set clock_of [dict create]
set rows {}
set ended 0
set number 0
set handle [open $facts]
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        sink {
            if {[llength $fields] != 4} {
                fail "$facts line $number: cannot parse the sink row"
                continue
            }
            set pin [lindex $fields 2]
            dict set clock_of [string range $pin 0 [expr {[string last / $pin] - 1}]] [lindex $fields 1]
        }
        slack {
            lassign $fields - row_side check port slack end start
            if {[llength $fields] != 7 || $row_side ni {max min} || ![string is double -strict $slack] || $end eq "" || $start eq ""} {
                fail "$facts line $number: cannot parse the slack row"
                continue
            }
            if {$row_side eq $side} {
                lappend rows [list [expr {$slack * 1000.0}] $end $start $check]
            }
        }
        end {
            set ended 1
        }
    }
}
close $handle
if {!$ended} {
    fail "$facts has no end row after line $number, so it was cut short"
}
if {![llength $rows]} {
    fail "$facts has no $side slack rows"
}
if {[llength $failures]} {
    give_up
}
set rows [lsort -real -index 0 $rows]
puts "[llength $rows] $side slack rows"

# Sort the rows into the groups
proc pin_clock {pin} {
    set cut [string last / $pin]
    if {$cut < 0} {
        return port
    }
    set instance [string range $pin 0 [expr {$cut - 1}]]
    if {[dict exists $::clock_of $instance]} {
        return [dict get $::clock_of $instance]
    }
    return ""
}

set picks [dict create]
foreach group $groups {
    lassign $group key title start_pattern end_pattern start_clock end_clock
    foreach row $rows {
        lassign $row slack end start
        if {$start_pattern ne "" && ![regexp $start_pattern $start]} continue
        if {$end_pattern ne "" && ![regexp $end_pattern $end]} continue
        if {$start_clock ne "" && [pin_clock $start] ne $start_clock} continue
        if {$end_clock ne "" && [pin_clock $end] ne $end_clock} continue
        dict set picks $key $row
        break
    }
}
puts "[dict size $picks] of [llength $groups] groups have a sign-off row"

# Load the signed-off layout
set database $signoff_dir/layout/final.odb
set parasitics $signoff_dir/parasitics/$corner.spef
foreach file [list $database $parasitics $sdc] {
    if {![file readable $file]} {
        fail "no $file"
    }
}
if {[llength $failures]} {
    give_up
}
set_thread_count $::env(WORST_THREADS)
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database

# Time it as sign-off does
# The port delays count from the mean arrival of the built tree, which the
# constraints take from the extracted clock nets, so the parasitics are read
# first. They are read again after the constraints, because a load that the
# constraints set reaches a net's reduced model only then.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $parasitics
set_cmd_units -time ps
puts "timing $database at $corner with $parasitics"

# Objects of the searches
proc registers {clock} {
    lmap cell [all_registers -cells -clock $clock] {
        if {[get_property $cell ref_name] eq $::macro_master} continue
        set cell
    }
}

proc data_pins {clock name} {
    set options [expr {$clock eq "" ? {} : [list -clock $clock]}]
    lmap pin [all_registers -data_pins {*}$options] {
        if {[get_property $pin lib_pin_name] ne $name} continue
        set pin
    }
}

proc object {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

proc instance_of {name} {
    set cut [string last / $name]
    return [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
}

# Time one path and find its largest stage
# The report lists every pin from the launch clock pin (or the input port)
# to the endpoint. A step within one instance is a cell arc, and a step
# between instances is a net. The input delay outside the block is left out.
set report_file [file rootname $out_file].rpt
file delete $report_file
proc time_path {start end} {
    set options [list -path_delay $::side -format full_clock_expanded -fields {input_pins} -digits 3 -to [object $end]]
    if {[string first / $start] < 0} {
        lappend options -from [get_ports $start]
    } else {
        lappend options -from [get_cells [instance_of $start]] -through [get_pins $start]
    }
    report_checks {*}$options > $::report_file.path
    set handle [open $::report_file.path]
    set text [read $handle]
    close $handle
    set handle [open $::report_file a]
    puts $handle $text
    close $handle
    set lines [split $text \n]
    set points {}
    set slack ""
    foreach line $lines {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> step arrival pin cell]} {
            lappend points [list $step $arrival $pin $cell]
        } elseif {[string match "*data arrival time*" $line]} {
            break
        }
    }
    foreach line $lines {
        regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack
    }
    set first [lsearch -exact [lmap point $points { instance_of [lindex $point 2] }] [instance_of $start]]
    if {$slack eq "" || $first < 0 || [instance_of [lindex $points end 2]] ne [instance_of $end]} {
        return {}
    }
    set largest {0 ""}
    set cells 0
    set nets 0.0
    for {set index [expr {$first + 1}]} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] - - from_pin
        lassign [lindex $points $index] step - to_pin cell
        if {[instance_of $from_pin] eq [instance_of $to_pin]} {
            set stage "cell [instance_of $to_pin] ($cell) [file tail $from_pin] to [file tail $to_pin]"
            incr cells
        } else {
            set nets [expr {$nets + $step}]
            if {[string first / $to_pin] < 0} {
                set net [get_nets -quiet $to_pin]
            } else {
                set net [get_nets -quiet -of_objects [get_pins $to_pin]]
            }
            set stage "net [expr {$net eq "" ? "into $to_pin" : [get_full_name $net]}]"
        }
        if {$step > [lindex $largest 0]} {
            set largest [list $step $stage]
        }
    }
    set data [expr {[lindex $points end 1] - [lindex $points $first 1]}]
    return [list $slack [lindex $largest 1] [lindex $largest 0] $data $cells $nets]
}

# Worst path of a search
proc search_worst {query} {
    set options [eval "list [string map [list \n " "] $query]"]
    set worst {}
    foreach path [find_timing_paths -path_delay $::side {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Time the picked paths
set signoff_slack [dict create]
foreach row $rows {
    lassign $row slack end
    if {![dict exists $signoff_slack $end]} {
        dict set signoff_slack $end $slack
    }
}
set out [open $out_file w]
puts $out [join [list source $signoff_dir $corner $side] \t]
puts [format "  %-16s %-8s %9s %9s %10s  %s" group kind own sign-off difference "start -> end"]

proc tenths {value} {
    set text [format %.1f $value]
    return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

set largest_difference ""
proc emit {key kind start end signoff timed note} {
    lassign $timed own stage stage_delay data cells nets
    set difference ""
    if {$signoff ne "" && $own ne ""} {
        set difference [expr {$own - $signoff}]
        if {$::largest_difference eq "" || abs($difference) > abs($::largest_difference)} {
            set ::largest_difference $difference
        }
    }
    set numbers [lmap value [list $own $signoff $difference $stage_delay $data $nets] {
        expr {$value eq "" ? "-" : [tenths $value]}
    }]
    set cells [expr {$cells eq "" ? "-" : $cells}]
    puts $::out [join [list path $key $kind $start $end {*}[lrange $numbers 0 2] $stage {*}[lrange $numbers 3 4] $cells [lindex $numbers 5] $note] \t]
    puts [format "  %-16s %-8s %9s %9s %10s  %s -> %s" $key $kind {*}[lrange $numbers 0 2] $start $end]
}

proc need_path {key start end timed} {
    if {![llength $timed]} {
        fail "$key: no path from $start to $end in this session"
    }
}

foreach group $groups {
    lassign $group key title - - - - hold_checked query
    puts $out [join [list group $key $title $hold_checked] \t]
    set worst [search_worst $query]
    if {[dict exists $picks $key]} {
        lassign [dict get $picks $key] signoff end start
        set timed [time_path $start $end]
        need_path $key $start $end $timed
        emit $key signoff $start $end $signoff $timed ""
        if {[llength $worst] && [lindex $worst 0] < $signoff - 1.0} {
            lassign $worst - hidden_start hidden_end
            set timed [time_path $hidden_start $hidden_end]
            set endpoint_slack [dict get $signoff_slack $hidden_end]
            emit $key hidden $hidden_start $hidden_end "" $timed "sign-off's row for the endpoint starts elsewhere, [format %.1f $endpoint_slack] ps"
        }
    } elseif {[llength $worst]} {
        lassign $worst - start end
        set timed [time_path $start $end]
        if {![llength $timed]} {
            fail "$key: cannot report the path from $start to $end"
            continue
        }
        if {[dict exists $signoff_slack $end]} {
            set note "sign-off's row for the endpoint starts elsewhere, [format %.1f [dict get $signoff_slack $end]] ps"
        } else {
            set note "sign-off's table has no $side row for the endpoint"
        }
        emit $key session $start $end "" $timed $note
    } elseif {$side eq "min" && !$hold_checked} {
        emit $key none - - "" {} "no hold check in the constraints"
    } else {
        fail "$key: no $side path, neither at sign-off nor here"
    }
}

# Time the worst endpoints
foreach row [lrange $rows 0 [expr {$endpoint_count - 1}]] {
    lassign $row signoff end start
    set timed [time_path $start $end]
    need_path worst $start $end $timed
    emit worst signoff $start $end $signoff $timed ""
}
puts $out end
close $out

if {[llength $failures]} {
    give_up
}
if {$largest_difference ne ""} {
    puts "largest difference, own minus sign-off slack: [tenths $largest_difference] ps"
}
puts "pass  worst paths at $corner: [llength $groups] groups and $endpoint_count endpoints timed, in $out_file"
