# Scan chains with deliberate faults
# The floorplan check must fail on the DEF that this writes: one flop of
# chain 1 moves from its first gate group into its last, which splits that
# group, and one flop of chain 0 moves into chain 2, which leaves the
# clk_core chains out of balance.

read_db $::env(FAULTS_FROM)
set block [ord::get_db_block]

# Find the scan input that a net drives directly
proc direct_scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && ![$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# List the flops of a chain whose links in and out are direct
proc chain_flops {index} {
    set iterm [direct_scan_load [[$::block findBTerm "scan_in\[$index\]"] getNet]]
    set flops {}
    while {$iterm ne ""} {
        lappend flops [$iterm getInst]
        set iterm [direct_scan_load [[[$iterm getInst] findITerm QN] getNet]]
    }
    return $flops
}

# Take a flop out of its chain and put it after another
proc move_after {flop after} {
    set before [[$flop findITerm SI] getNet]
    set next [direct_scan_load [[$flop findITerm QN] getNet]]
    set following [direct_scan_load [[$after findITerm QN] getNet]]
    if {$next eq "" || $following eq ""} {
        error "[$flop getName] or [$after getName] has no direct link onwards"
    }
    $next connect $before
    $following connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect [[$after findITerm QN] getNet]
    puts "fault: [$flop getName] moved after [$after getName]"
}

# Split a gate group of chain 1
set flops [chain_flops 1]
if {[llength $flops] < 10} {
    error "chain 1 has only [llength $flops] flops with direct links"
}
move_after [lindex $flops 1] [lindex $flops end-2]

# Move a flop from chain 0 to chain 2
set from [chain_flops 0]
set to [chain_flops 2]
move_after [lindex $from 1] [lindex $to 1]

write_def $::env(FAULTS_TO)
