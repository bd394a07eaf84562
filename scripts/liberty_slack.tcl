# Timing model against port slack

set model_rows $::env(MODEL_ROWS)
set router_rows $::env(ROUTER_ROWS)
set signoff_rows $::env(SIGNOFF_ROWS)
set signoff_timing $::env(SIGNOFF_TIMING)
set out_file $::env(SLACK_TABLE)

# Read a file of rows
proc rows {file} {
    if {![file exists $file]} {
        puts "FAIL  Liberty against port slack: no $file"
        exit 1
    }
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

# Take the top's slack through the first block
# The first line names the latency at which the top clocks the logic around
# the blocks, which is the mean arrival of the hand-off constraints.
set model_lines [rows $model_rows]
if {![regexp {clk_core ([0-9.]+) ps, pclk ([0-9.]+) ps} [lindex $model_lines 0] -> core_mean bank_mean]} {
    puts "FAIL  Liberty against port slack: no latency in the first line of $model_rows"
    exit 1
}
set mean [dict create clk_core $core_mean pclk $bank_mean]
set model {}
foreach line [lrange $model_lines 1 end] {
    lassign [split $line \t] interface instance arc slack start end
    if {![dict exists $model $interface]} {
        dict set model $interface [list $arc $slack [string map {u_group0/ {} group0_ {}} "$start $end"]]
    }
}

# Take the block's slack with the resolved constraints
set block {}
set reference {}
foreach {name file} [list router $router_rows signoff $signoff_rows] {
    foreach line [rows $file] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                dict set block $name [lindex $fields 1] [lindex $fields 2]
            }
            reference {
                dict set reference [lindex $fields 1] [lindex $fields 3]
            }
        }
    }
}
if {[dict size $reference] != 2} {
    puts "FAIL  Liberty against port slack: no reference arrivals in $signoff_rows"
    exit 1
}

# Take sign-off's worst setup slack at each interface
# Its table has one row for each endpoint, so an input port counts where it
# starts the worst path to its register.
# The clk_core budgets are the specification's shares of the grade's period.
set core_period $::env(CLK_CORE_PERIOD_PS)
set tx_budget [expr {$core_period * 0.45}]
set rx_budget [expr {$core_period * 0.65}]
set interfaces [list \
    "TX in"          in  clk_core $tx_budget {tx_*} \
    "RX in"          in  clk_core $rx_budget {rx_*} \
    "cleaned RX out" out clk_core $rx_budget {clean_*} \
    "APB in"         in  pclk     4000       {apb_*} \
    "APB out"        out pclk     4000       {apb_*} \
    "alarm"          out pclk     4000       {alarm}]
set signoff {}
foreach line [rows $signoff_timing] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
        continue
    }
    lassign [lrange $fields 4 6] slack end start
    foreach {interface direction clock budget pattern} $interfaces {
        set port [expr {$direction eq "in" ? $start : $end}]
        if {[string first / $port] >= 0 || ![string match $pattern $port]} {
            continue
        }
        set ps [expr {$slack * 1000.0}]
        if {![dict exists $signoff $interface] || $ps < [lindex [dict get $signoff $interface] 0]} {
            dict set signoff $interface [list $ps "$start $end"]
        }
    }
}

# Compare each interface
# Sign-off counts a budget from the late arrival at its reference register,
# so its inputs lose and its outputs gain the offset between that arrival and
# the mean that the model's top and the resolved constraints use.
set table {}
set largest 0.0
foreach {interface direction clock budget pattern} $interfaces {
    foreach source [list $model [dict get $block router] [dict get $block signoff] $signoff] {
        if {![dict exists $source $interface]} {
            puts "FAIL  Liberty against port slack: no slack for $interface"
            exit 1
        }
    }
    lassign [dict get $model $interface] arc model_slack model_path
    set offset [expr {[dict get $reference $clock] - [dict get $mean $clock]}]
    lassign [dict get $signoff $interface] signoff_slack signoff_path
    set nominal [expr {$signoff_slack + ($direction eq "in" ? $offset : -$offset)}]
    set residual [expr {$model_slack - $nominal}]
    set largest [expr {max($largest, abs($residual))}]
    lappend table [format "%-15s %-8s %6.1f %7.1f %8.1f %8.1f %8.1f %8.1f %7.1f %8.1f  %s" \
        $interface $clock $budget $arc $model_slack [dict get $block router $interface] [dict get $block signoff $interface] \
        $signoff_slack $offset $residual [lindex $signoff_path [expr {$direction eq "in" ? 0 : 1}]]]
}

# Write the table
set out [open $out_file w]
puts $out "Timing model against port slack, worst setup slack at the slow corner (SS), functional mode"
puts $out "model: [string trimleft [lindex $model_lines 0] {# }]"
puts $out "block: [string trimleft [lindex [rows $router_rows] 0] {# }]"
puts $out "block on sign-off parasitics: [string trimleft [lindex [rows $signoff_rows] 0] {# }]"
puts $out "sign-off: $signoff_timing"
puts $out ""
puts $out "Arc: the model's setup time at an input, its clock-to-output delay with the top's 5% derate at an output."
puts $out "Model: slack at the top through the model. Block and Block SO: the routed block with the resolved hand-off"
puts $out "constraints, on the layout's final parasitics (from which the model was written) and on sign-off's."
puts $out "Offset: sign-off's reference register late arrival minus the mean arrival. Residual: Model minus"
puts $out "Sign-off, with the offset added at an input and taken off at an output."
puts $out ""
puts $out [format "%-15s %-8s %6s %7s %8s %8s %8s %8s %7s %8s  %s" \
    Interface Clock Budget Arc Model Block "Block SO" Sign-off Offset Residual "Sign-off worst port"]
puts $out [join $table \n]
puts $out ""
puts $out [format "late reference arrivals: clk_core %.2f ps, pclk %.2f ps. Mean arrivals: clk_core %.2f ps, pclk %.2f ps." \
    [dict get $reference clk_core] [dict get $reference pclk] [dict get $mean clk_core] [dict get $mean pclk]]
close $out
puts [read [open $out_file]]
puts "table in $out_file, largest residual [format %.1f $largest] ps"
