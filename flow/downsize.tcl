# Downsizing where setup has room

# Group the usable cells by function and threshold voltage
# A cell's drive strength follows its x in the kit's names, and the weak
# sizes stay barred as they are everywhere else.
set sizes_of [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $name -> base vt] &&
            ![string match *x1p* $name] && ![string match *xp* $name]} {
            dict lappend sizes_of "$base $vt" [list [expr {[$master getWidth] * [$master getHeight]}] $name]
        }
    }
}

# Give the worst setup slack through a cell's pins
# A size whose output slew passes the bound counts as no slack at all.
proc cell_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $::downsize_slew} {
            return ""
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Find the candidates
# Logic cells only: the clock tree, registers, clock gates, port buffers,
# spare and tie cells keep their sizes.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(TAP|FILL|DECAP|TIE|SDFH|DFF|ICG|HB)} $name] ||
        [regexp {^(spare|input|output|hold)} [$inst getName]] ||
        ![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $name -> base vt]} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        continue
    }
    set slack [cell_slack [get_cells [$inst getName]]]
    if {$slack ne "" && $slack > $downsize_slack} {
        lappend candidates [list $inst $slack]
    }
}

# Take the next smaller size where slack stays above the bound
# Candidates go from the most slack down. A cell whose worst slack through
# its pins would fall under the bound keeps its size.
set area_before 0.0
set area_after 0.0
set resized 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    set master [$inst getMaster]
    regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(L|SL)$} [$master getName] -> base vt
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set smaller [lmap size [dict get $sizes_of "$base $vt"] { if {[lindex $size 0] >= $area} continue; set size }]
    if {![llength $smaller]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set original [$master getName]
    set kept $original
    foreach size [lsort -real -decreasing -index 0 $smaller] {
        replace_cell $cell [get_lib_cells */[lindex $size 1]]
        set slack [cell_slack $cell]
        if {$slack eq "" || $slack < $downsize_floor} {
            break
        }
        set kept [lindex $size 1]
    }
    if {$kept ne [get_property $cell ref_name]} {
        replace_cell $cell [get_lib_cells */$kept]
    }
    if {$kept ne $original} {
        incr resized
        set area_before [expr {$area_before + $area}]
        set new [[ord::get_db] findMaster $kept]
        set area_after [expr {$area_after + [$new getWidth] * [$new getHeight]}]
    }
}
puts [format "downsize: %d of %d cells with over %g ps resized, %.1f um2 of cell area recovered" \
    $resized [llength $candidates] $downsize_slack [expr {($area_before - $area_after) / $dbu / $dbu}]]
