# spare cell groups
# With SPARE_CELLS = 1, groups of spare cells are laid on a grid over every region where
# logic stands, after global placement and ahead of repair. The gates and ties of a group
# are fixed and kept from repair; its flops stay placed, not fixed, so that the tree
# builder takes them as sinks. A group inside a fence joins the fence's group.
if {![info exists ::env(SPARE_CELLS)] || !$::env(SPARE_CELLS)} {
    return
}

global spare_units
set db [ord::get_db]
set block [ord::get_db_block]
set spare_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_um {value} {
    global spare_units
    expr {round($value * $spare_units)}
}

proc spare_text {value} {
    global spare_units
    format %.3f [expr {double($value) / $spare_units}]
}

# group contents
# Two rows of about 4.1 um, since the rows in the channels and margins are about 5.8 um
# long between the SRAM halos and the end caps. Each entry is kind, cell and the tie of
# each input.
set spare_rows {
    {
        {sdfh 0 SDFHx1 {D L SE L SI L}}
        {xor2 0 XOR2x1 {A L B L}}
        {aoi22 0 AOI22x1 {A1 H A2 H B1 H B2 H}}
        {tielo 0 TIELOx1 {}}
        {inv 0 INVx2 {A L}}
        {nand2 0 NAND2x1 {A H B H}}
        {nor2 0 NOR2x1 {A L B L}}
        {and2 0 AND2x2 {A H B H}}
        {buf 0 BUFx2 {A L}}
    }
    {
        {sdfh 1 SDFHx1 {D L SE L SI L}}
        {xnor2 0 XNOR2x1 {A L B L}}
        {oai22 0 OAI22x1 {A1 L A2 L B1 L B2 L}}
        {tiehi 0 TIEHIx1 {}}
        {inv 1 INVx2 {A L}}
        {nand2 1 NAND2x1 {A H B H}}
        {nor2 1 NOR2x1 {A L B L}}
        {or2 0 OR2x2 {A L B L}}
    }
}
set spare_flavor L
foreach row_cells $spare_rows {
    set width 0
    foreach entry $row_cells {
        set master [$db findMaster [lindex $entry 2]_ASAP7_75t_$spare_flavor]
        if {$master eq "NULL"} {
            utl::error FLW 990 "no master [lindex $entry 2]_ASAP7_75t_$spare_flavor"
        }
        set width [expr {$width + [$master getWidth]}]
    }
    lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# macros and fences
set srams {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lb[./]u_ram_([0-9]+)[./]u_macro$} [$inst getName] -> index]} {
        dict set srams $index [$inst getBBox]
    }
}
if {[dict size $srams] != 24} {
    utl::error FLW 991 "found [dict size $srams] SRAMs, not 24"
}
set field_x0 [tcl::mathfunc::min {*}[lmap box [dict values $srams] {$box xMin}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box [dict values $srams] {$box xMax}]]
set field_y0 [tcl::mathfunc::min {*}[lmap box [dict values $srams] {$box yMin}]]
set field_y1 [tcl::mathfunc::max {*}[lmap box [dict values $srams] {$box yMax}]]

# pair-columns by the west edge of bank 0, each with its channel
set columns {}
dict for {index box} $srams {
    if {$index % 2 == 0} {
        set east [dict get $srams [expr {$index + 1}]]
        dict set columns [$box xMin] [list [$box xMin] [$box xMax] [$east xMin] [$east xMax]]
    }
}
set columns [lmap x [lsort -integer [dict keys $columns]] {dict get $columns $x}]
if {[llength $columns] != 4} {
    utl::error FLW 992 "found [llength $columns] pair-columns, not 4"
}
set level_pitch [expr {($field_y1 - $field_y0) / 3.0}]

set fences {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set groups [$region getGroups]
    if {[llength $boxes] == 1 && [llength $groups] == 1} {
        set box [lindex $boxes 0]
        dict set fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
}
foreach band {north_stations south_stations} {
    if {![dict exists $fences $band]} {
        utl::error FLW 993 "no fence $band"
    }
}
set north_band [dict get $fences north_stations]
set south_band [dict get $fences south_stations]


# regions where logic stands
# Each region is a box, the greatest pitch of its groups across and up, and its fence.
# The worst reach from a cell to a group center is then about half of each pitch.
set regions {}
lassign [lindex $columns 1] - - - hub_x0
lassign [lindex $columns 2] hub_x1
lappend regions [list hub $hub_x0 $field_y0 $hub_x1 $field_y1 [spare_um 21.0] [spare_um 32.0] ""]
foreach column $columns {
    lassign $column - channel_x0 channel_x1
    set fence ""
    dict for {name fence_box} $fences {
        if {[lindex $fence_box 0] <= $channel_x0 && [lindex $fence_box 2] >= $channel_x1 && [string match staging_* $name]} {
            set fence $name
        }
    }
    lappend regions [list channel $channel_x0 $field_y0 $channel_x1 $field_y1 [spare_um 12.0] $level_pitch $fence]
}
lappend regions [list west [$core xMin] $field_y0 $field_x0 $field_y1 [spare_um 12.0] $level_pitch ""]
lappend regions [list east $field_x1 $field_y0 [$core xMax] $field_y1 [spare_um 12.0] $level_pitch ""]
lappend regions [list above [$core xMin] $field_y1 [$core xMax] [lindex $north_band 1] [spare_um 20.0] [spare_um 36.0] ""]
lappend regions [list below [$core xMin] [lindex $south_band 3] [$core xMax] $field_y0 [spare_um 40.0] [spare_um 14.0] ""]
lappend regions [list stations {*}[lrange $north_band 0 3] [spare_um 54.0] [spare_um 6.0] north_stations]
lappend regions [list stations {*}[lrange $south_band 0 3] [spare_um 54.0] [spare_um 6.0] south_stations]

# free row spans
# Rows by their lower edge, and the fixed cells in each, so that a group goes only
# where two rows stand one above the other with room for its cells.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set y0 [expr {[$box yMin] - ([$box yMin] - [$core yMin]) % $row_height}]
    for {set y $y0} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc span_free {rows taken y x0 x1} {
    if {![dict exists $rows $y]} {
        return 0
    }
    set inside 0
    foreach row [dict get $rows $y] {
        if {[lindex $row 0] <= $x0 && [lindex $row 1] >= $x1} {
            set inside 1
        }
    }
    if {!$inside || ![dict exists $taken $y]} {
        return $inside
    }
    foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 0
        }
    }
    return 1
}

# the nearest spot to a center that holds the group inside its box
proc group_spot {rows taken row_height width center_x center_y box} {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set site [lindex [lindex [dict values $rows] 0] 0 3]
    set best ""
    foreach y [dict keys $rows] {
        set upper [expr {$y + $row_height}]
        if {$y < $box_y0 || $upper + $row_height > $box_y1} {
            continue
        }
        set row_x0 [lindex [dict get $rows $y] 0 0]
        set start [expr {$center_x - $width / 2}]
        set start [expr {$row_x0 + round(double($start - $row_x0) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {$x < $box_x0 || $x + $width > $box_x1} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $center_x) + abs($upper - $center_y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            if {[span_free $rows $taken $y $x [expr {$x + $width}]] &&
                    [span_free $rows $taken $upper $x [expr {$x + $width}]]} {
                set best [list $cost $x $y]
            }
        }
    }
    return $best
}

# region clocks
# A spare flop takes the clock root of the registers around it: the registers of its
# fence, or else the nearest registers outside any fence. The root is found through the
# clock gates, so the flop never hangs behind an enable.
proc clock_root {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return $net
}
set fenced {}
dict for {name fence} $fences {
    foreach inst [[lindex $fence 4] getInsts] {
        dict set fenced [$inst getName] $name
    }
}
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set fence [expr {[dict exists $fenced [$inst getName]] ? [dict get $fenced [$inst getName]] : ""}]
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $fence [$net getName]]
}
set root_of {}

proc region_clock {block registers root_of_name center_x center_y fence} {
    upvar $root_of_name root_of
    set near {}
    foreach register $registers {
        lassign $register x y register_fence net
        if {$register_fence eq $fence} {
            lappend near [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $net]
        }
    }
    set votes {}
    foreach entry [lrange [lsort -integer -index 0 $near] 0 15] {
        set net [lindex $entry 1]
        if {![dict exists $root_of $net]} {
            dict set root_of $net [[clock_root [$block findNet $net]] getName]
        }
        dict incr votes [dict get $root_of $net]
    }
    set best ""
    dict for {root count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $root
        }
    }
    return $best
}

# groups
set group_number 0
set cell_count 0
set centers {}
foreach region $regions {
    lassign $region kind x0 y0 x1 y1 pitch_x pitch_y fence
    set across [expr {max(1, int(ceil(double($x1 - $x0) / $pitch_x - 0.1)))}]
    set up [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_y - 0.1)))}]
    for {set row_index 0} {$row_index < $up} {incr row_index} {
        for {set column_index 0} {$column_index < $across} {incr column_index} {
            set center_x [expr {$x0 + round(($column_index + 0.5) * ($x1 - $x0) / $across)}]
            set center_y [expr {$y0 + round(($row_index + 0.5) * ($y1 - $y0) / $up)}]
            set spot [group_spot $rows $taken $row_height $group_width $center_x $center_y [list $x0 $y0 $x1 $y1]]
            if {$spot eq ""} {
                utl::error FLW 994 "no room for a spare group in region $kind near ([spare_text $center_x], [spare_text $center_y]) um"
            }
            lassign $spot - group_x group_y
            incr group_number
            set prefix [format spare_g%02d $group_number]
            set clock [region_clock $block $registers root_of $center_x $center_y $fence]
            if {$clock eq ""} {
                utl::error FLW 995 "no register near $prefix to take its clock from"
            }

            # ties first, then every cell on its row
            set ties {}
            foreach kind_name {tielo tiehi} pin {L H} {
                dict set ties $pin [odb::dbNet_create $block ${prefix}_$kind_name]
            }
            set members {}
            foreach row_cells $spare_rows row_offset {0 1} {
                set y [expr {$group_y + $row_offset * $row_height}]
                set row [lindex [dict get $rows $y] 0]
                set x $group_x
                foreach entry $row_cells {
                    lassign $entry cell_kind index cell inputs
                    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
                    set inst [odb::dbInst_create $block $master ${prefix}_${cell_kind}_$index]
                    $inst setOrient [lindex $row 2]
                    $inst setLocation $x $y
                    set x [expr {$x + [$master getWidth]}]
                    dict for {pin tie} $inputs {
                        [$inst findITerm $pin] connect [dict get $ties $tie]
                    }
                    if {$cell_kind eq "tielo" || $cell_kind eq "tiehi"} {
                        [$inst findITerm [expr {$cell_kind eq "tielo" ? "L" : "H"}]] connect \
                            [dict get $ties [expr {$cell_kind eq "tielo" ? "L" : "H"}]]
                    }
                    if {$cell_kind eq "sdfh"} {
                        [$inst findITerm CLK] connect [$block findNet $clock]
                        $inst setPlacementStatus PLACED
                    } else {
                        $inst setPlacementStatus FIRM
                        $inst setDoNotTouch 1
                    }
                    if {$fence ne ""} {
                        [lindex [dict get $fences $fence] 4] addInst $inst
                    }
                    lappend members $inst
                    incr cell_count
                    set box [$inst getBBox]
                    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
                }
            }
            dict for {pin tie} $ties {
                $tie setDoNotTouch 1
            }
            set group_center_x [expr {$group_x + $group_width / 2}]
            set group_center_y [expr {$group_y + $row_height}]
            lappend centers [list $group_center_x $group_center_y]
            puts [format "spares: %s %-8s at (%s, %s) um, clock %s%s" $prefix $kind [spare_text $group_x] \
                [spare_text $group_y] $clock [expr {$fence eq "" ? "" : ", fence $fence"}]]
        }
    }
}
global_connect

# reach
# Every placed logic cell within 30 um (Manhattan) of a group center.
set reach_limit [spare_um 30.0]
set worst 0
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach center $centers {
        set distance [expr {abs($cell_x - [lindex $center 0]) + abs($cell_y - [lindex $center 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach_limit} {
        incr beyond
    }
}
puts "spares: $group_number groups, $cell_count cells, reach at most [spare_text $worst] um from the global placement,\
    $beyond cells beyond 30 um"
