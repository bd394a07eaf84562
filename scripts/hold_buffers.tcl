# Hold buffers and the pins that they serve

source flow/settings.tcl
set def_file $::env(HOLD_DEF)
set out_file $::env(HOLD_OUT)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]

proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc port_or_pin {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
            return "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_name $iterm]
        }
    }
    return "none"
}

# The pins that a net feeds past hold buffers, inverters and buffers
proc sinks_past {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold $inst] || [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            foreach next [$inst getITerms] {
                if {[$next isOutputSignal] && [$next getNet] != "NULL"} {
                    lappend found {*}[sinks_past [$next getNet]]
                }
            }
        } else {
            set master [$inst getMaster]
            lappend found [list [pin_name $iterm] [$master getName] [$master isBlock]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
            lappend found [list "port:[$bterm getName]" port 0]
        }
    }
    return $found
}

# The pin that drives a hold buffer's chain
proc chain_driver {inst} {
    while 1 {
        set input_net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net == "NULL"} {
            return "none"
        }
        set driver "NULL"
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL" || ![is_hold $driver]} {
            return [port_or_pin $input_net]
        }
        set inst $driver
    }
}

# Write each buffer, its chain's driver and the pins past the chain
# A line holds the buffer, its master, the driver and each sink as pin,master,is-a-macro.
set out [open $out_file w]
set count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set output_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    set sinks {}
    if {$output_net != "NULL"} {
        set sinks [sinks_past $output_net]
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [chain_driver $inst] \
        [join [lmap sink $sinks {join $sink ","}] " "]] "\t"]
    incr count
}
close $out
puts "hold buffers: $count written to $out_file"
if {!$count} {
    puts "FAIL  no hold buffers in $def_file"
    exit 1
}
