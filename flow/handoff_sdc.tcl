# Hand-off constraints at one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode_sdc $::env(VIEW_SDC)
set out_file $::env(VIEW_FILE)
set database $::env(RESULTS_DIR)/final.odb
set parasitics $::env(RESULTS_DIR)/final.spef
set_thread_count $threads

# Time the routed block as sign-off does
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Take the mean register arrival of each clock
set arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrival $name [format %.2f [mean_clock_arrival $name]]
    puts "mean arrival $name at $corner: [dict get $arrival $name] ps"
}

# Copy a constraints file with its port delays resolved
# The committed files count each port delay from a reference register that
# the sign-off helper picks after the clock tree. A copy names the clock alone
# and counts from its ideal edge instead, so that it reads in any session: the
# mean arrival is added to an input delay and taken from an output delay.
# Included files are copied in place, but for the file of the clk_core
# period: its variables are set as it sets them, and each use of them below
# is replaced by its value, so that the copy holds numbers only.
set period_file tuba_tlc_period.sdc
set constants {}
proc resolve {file} {
    global arrival corner period_file constants
    set lines {}
    set outside {}
    set in [open $file]
    foreach line [split [string trimright [read $in] \n] \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            set included [file join [file dirname $file] $name]
            if {$name eq $period_file} {
                uplevel #0 [list source $included]
                set names [regexp -all -inline -line {^set\s+(\w+)\s} [read [set period_in [open $included]]]]
                close $period_in
                foreach {whole variable} $names {
                    dict set constants $variable [set ::$variable]
                }
                set terms [lmap {variable value} $constants {format "%s %s" $variable $value}]
                lappend lines "# clk_core period and port budgets in ps, resolved below: [join $terms {, }]"
                continue
            }
            set included [resolve $included]
            lappend lines {*}[lrange $included 1 end]
            continue
        }
        foreach {variable value} $constants {
            regsub -all "\\\$$variable\\M" $line $value line
        }
        if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
            set terms [lmap {clock ps} $arrival {format "%s %s ps" $clock $ps}]
            lappend lines "# at $corner ([join $terms {, }]), resolved into each port delay below"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            dict set outside $variable $clock
            continue
        }
        set clock ""
        if {[regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $outside $variable]} {
            set clock [dict get $outside $variable]
            set line [string map [list "\{*\}\$$variable" "-clock $clock"] $line]
        } elseif {[regexp {\{\*\}\[at_mean_arrival\s+(\w+)\]} $line -> clock]} {
            regsub {\{\*\}\[at_mean_arrival\s+\w+\]} $line "-clock $clock" line
        }
        if {$clock ne ""} {
            if {![regexp {^(.*-(?:max|min)\s+)([-0-9.]+)(\s.*)$} $line -> head delay tail]} {
                error "no -max or -min delay to resolve in $file: $line"
            }
            set sign [expr {[string match *set_output_delay* $line] ? -1 : 1}]
            set line "$head[format %.2f [expr {$delay + $sign * [dict get $arrival $clock]}]]$tail"
        }
        lappend lines $line
    }
    close $in
    return $lines
}

set lines [resolve $mode_sdc]
set text [join $lines \n]
if {[regexp {at_mean_arrival|/signoff/|\{\*\}\$} $text]} {
    error "unresolved port delay left in the copy of $mode_sdc"
}
if {![dict size $constants]} {
    error "no clk_core period read from $period_file for the copy of $mode_sdc"
}
foreach variable [dict keys $constants] {
    if {[regexp "\\\$$variable\\M" $text]} {
        error "\$$variable left in the copy of $mode_sdc"
    }
}

# Write the copy
set title [string trimleft [lindex $lines 0] "# "]
set latency [lmap {clock ps} $arrival {format "#   %-9s %8s ps" $clock $ps}]
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# $title, hand-off copy at $corner"
puts $out "#"
puts $out "# Written by flow/handoff_sdc.tcl from $mode_sdc and the files it includes,"
puts $out "# on $database with $parasitics."
puts $out "# The port delays count from the ideal clock edge. Each holds the mean clock"
puts $out "# arrival at the registers at $corner, from the clock pins with the driving cell"
puts $out "# that these constraints set:"
puts $out [join $latency \n]
puts $out "# Time the block with propagated clocks."
puts $out [join [lrange $lines 1 end] \n]
close $out
puts "wrote $out_file"
