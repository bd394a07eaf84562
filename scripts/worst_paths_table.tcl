# Worst path tables

lassign $argv rst_file setup_file hold_file
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  worst path tables: $message"
}

# Read the rows of one corner
proc read_rows {file} {
    if {![file readable $file]} {
        fail "no $file"
        return {}
    }
    set rows {}
    set ended 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            source {
                lassign $fields - ::signoff_dir
            }
            group {
                if {[llength $fields] != 4} {
                    fail "$file: cannot parse \"$line\""
                }
                dict set ::titles [lindex $fields 1] [lindex $fields 2]
            }
            path {
                if {[llength $fields] != 14} {
                    fail "$file: cannot parse \"$line\""
                    continue
                }
                lappend rows [lrange $fields 1 end]
            }
            end {
                set ended 1
            }
            default {
                fail "$file: cannot parse \"$line\""
            }
        }
    }
    close $handle
    if {!$ended} {
        fail "$file has no end row"
    }
    return $rows
}

set titles [dict create]
set setup_rows [read_rows $setup_file]
set hold_rows [read_rows $hold_file]
if {$failures} {
    exit 1
}

# Format one row
proc literal {name} {
    expr {$name eq "-" ? "" : "``$name``"}
}

proc row_cells {check row} {
    lassign $row key kind start end own signoff difference stage stage_delay data cells nets note
    if {$kind eq "none"} {
        return [list $check "" "" "" "" "" "" "" $note]
    }
    if {$kind eq "hidden"} {
        set check "$check, behind another start"
    } elseif {$kind eq "session"} {
        set check "$check, own search"
    }
    set largest "[lindex $stage 0] [literal [lindex $stage 1]] [join [lrange $stage 2 end]], $stage_delay ps"
    set path "$data ps, $cells [expr {$cells == 1 ? "cell" : "cells"}], $nets ps in nets"
    return [list $check [literal $start] [literal $end] $own $signoff $difference $largest $path $note]
}

proc rst_table {title lines} {
    set text [list ".. list-table:: $title" "   :header-rows: 1" ""]
    foreach line [concat [list {Check Start End "Own slack (ps)" "Sign-off slack (ps)" "Own minus sign-off (ps)" "Largest stage" "Data path" Note}] $lines] {
        lappend text "   * - [lindex $line 0]"
        foreach cell [lrange $line 1 end] {
            lappend text [string trimright "     - $cell"]
        }
    }
    return "[join $text \n]\n"
}

# Write the tables
set out [open $rst_file w]
puts $out "Worst paths of the sign-off run in $signoff_dir, functional mode, setup at"
puts $out "SS and hold at FF. Start, end and sign-off slack are sign-off's own rows"
puts $out "(timing/func/SS and FF, sta.tsv). The own slack and the largest stage come"
puts $out "from a timing session on that run's database and parasitics, and the"
puts $out "difference between the two slacks is given for information. An own search"
puts $out "stands in where no sign-off row falls in the group, because each row holds"
puts $out "only the worst path into its endpoint.\n"
dict for {key title} $titles {
    set lines {}
    foreach row $setup_rows {
        if {[lindex $row 0] eq $key} {
            lappend lines [row_cells "setup, SS" $row]
        }
    }
    foreach row $hold_rows {
        if {[lindex $row 0] eq $key} {
            lappend lines [row_cells "hold, FF" $row]
        }
    }
    if {![llength $lines]} {
        fail "no rows for $title"
    }
    puts $out [rst_table $title $lines]
}
foreach {check corner rows} [list setup SS $setup_rows hold FF $hold_rows] {
    set lines {}
    foreach row $rows {
        if {[lindex $row 0] eq "worst"} {
            lappend lines [row_cells "$check, $corner" $row]
        }
    }
    if {![llength $lines]} {
        fail "no worst $check endpoints"
    }
    puts $out [rst_table "Worst $check endpoints at $corner" $lines]
}
close $out

if {$failures} {
    exit 1
}
puts [read [open $rst_file]]
puts "pass  worst path tables: [dict size $titles] groups in $rst_file"
