# scan chain table and chain regions
# Procedures shared by the pin placement, the stitch after the first global placement,
# the order step after the tree and the floorplan check. The table names each chain's
# clock, region and pin edge (see the table's header); the regions are boxes drawn from
# the SRAM field's geometry as the macro step will place it: the core area, the SRAM
# macro's height, three rows with 1.08 um gaps, and MACRO_FIELD_TOP_ROOM above the field.

# the table as a list of dicts with the keys index clock half bottom top pins
proc ::scan_table_read {path} {
    set chains {}
    set stream [open $path]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 6} {
            close $stream
            error "$path: line $number unparsed: $line"
        }
        lassign $line index clock half bottom top pins
        if {![string is integer -strict $index] || $index != [llength $chains]} {
            close $stream
            error "$path: line $number: chain $index out of order"
        }
        if {$pins ni {south west east}} {
            close $stream
            error "$path: line $number: pin edge $pins"
        }
        if {$half ni {west east -}} {
            close $stream
            error "$path: line $number: half $half"
        }
        lappend chains [dict create index $index clock $clock half $half bottom $bottom top $top pins $pins]
    }
    close $stream
    if {[llength $chains] == 0} {
        error "$path: no chain"
    }
    return $chains
}

# lines of the SRAM field in database units, as flow/macros.tcl places the field
proc ::scan_field_lines {block top_room_um} {
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster fakeram_256x64]
    if {$master eq "NULL"} {
        error "no master fakeram_256x64"
    }
    set sram_height [$master getHeight]
    set gap [expr {round(1.08 * $units)}]
    set row [expr {round(0.27 * $units)}]
    set column_height [expr {3 * $sram_height + 2 * $gap}]
    set bottom [expr {[$core yMax] - round($top_room_um * $units) - $column_height}]
    set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row) * $row}]
    set field_top [expr {$bottom + $column_height}]
    set above [expr {[$core yMax] - $field_top}]
    return [dict create \
        core_bottom [$core yMin] \
        core_top [$core yMax] \
        field_bottom $bottom \
        field_top $field_top \
        row1_middle [expr {$bottom + $sram_height / 2}] \
        gap1_middle [expr {$bottom + $sram_height + $gap / 2}] \
        gap2_middle [expr {$bottom + 2 * $sram_height + $gap + $gap / 2}] \
        top_third [expr {$field_top + $above / 3}] \
        top_two_thirds [expr {$field_top + 2 * $above / 3}]]
}

# each core chain's box {x0 y0 x1 y1} in database units, by chain index; the halves
# meet at the middle of the die
proc ::scan_boxes {block chains top_room_um} {
    set lines [::scan_field_lines $block $top_room_um]
    set core [$block getCoreArea]
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set boxes [dict create]
    foreach chain $chains {
        if {[dict get $chain half] eq "-"} {
            continue
        }
        foreach key {bottom top} {
            if {![dict exists $lines [dict get $chain $key]]} {
                error "chain [dict get $chain index]: no field line [dict get $chain $key]"
            }
        }
        set y0 [dict get $lines [dict get $chain bottom]]
        set y1 [dict get $lines [dict get $chain top]]
        if {[dict get $chain half] eq "west"} {
            set x0 [$core xMin]
            set x1 $middle
        } else {
            set x0 $middle
            set x1 [$core xMax]
        }
        dict set boxes [dict get $chain index] [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

# the order in which the boxes pass flops to each other when they are balanced: the west
# boxes from south to north, then the east boxes from north to south, so that each box
# shares an edge with the next (the two northern boxes share the middle line)
proc ::scan_box_path {boxes chains} {
    set west {}
    set east {}
    foreach chain $chains {
        set index [dict get $chain index]
        if {![dict exists $boxes $index]} {
            continue
        }
        set y0 [lindex [dict get $boxes $index] 1]
        if {[dict get $chain half] eq "west"} {
            lappend west [list $y0 $index]
        } else {
            lappend east [list $y0 $index]
        }
    }
    set path [lmap entry [lsort -integer -index 0 $west] {lindex $entry 1}]
    lappend path {*}[lmap entry [lsort -integer -decreasing -index 0 $east] {lindex $entry 1}]
    return $path
}

# the chains whose scan ports are not in a region's row, by edge and index
proc ::scan_chain_indices {chains edge} {
    set found {}
    foreach chain $chains {
        if {[dict get $chain pins] eq $edge} {
            lappend found [dict get $chain index]
        }
    }
    return $found
}
