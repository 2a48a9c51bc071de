# sram field
# Slot k holds the banks 2k and 2k+1. The slots stand as pairs in four columns of
# three, two west and two east of the hub. Every slot serves every window row in turn,
# so no slot is nearer the hub's work than another, and the order only keeps the banks
# of a slot together: slots 0 to 2 run down the outer west column, 3 to 5 the inner
# west, 6 to 8 the inner east and 9 to 11 the outer east. Bank 0 is mirrored (MY) and
# bank 1 upright (R0), so the pins of both, on the macro's left edge, face the channel
# between them that holds the read staging.
# the flow sources this file inside a procedure
global units
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_lb[./]u_ram_([0-9]+)[./]u_macro$} [$inst getName] -> index]} {
        dict set srams $index $inst
    }
}
if {[dict size $srams] != 24} {
    utl::error FLW 940 "found [dict size $srams] SRAMs named u_lb/u_ram_*/u_macro, not 24"
}
set master [[dict get $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

proc um {value} {
    global units
    expr {round($value * $units)}
}

# sizes
set site [um 0.054]
set row [um 0.27]
set channel [expr {round(10.0 * $units / $site) * $site}]
set gap [um 1.08]
# MACRO_FIELD_SIDE_MARGIN is the room west and east of the field (release 1.0: 12 um)
set side_margin [um $::env(MACRO_FIELD_SIDE_MARGIN)]
set pair_width [expr {2 * $sram_width + $channel}]
set column_height [expr {3 * $sram_height + 2 * $gap}]

# columns
# The hub takes what the four pair-columns and the west and east margins leave.
set core_width [expr {[$core xMax] - [$core xMin]}]
set hub_width [expr {$core_width - 2 * $side_margin - 4 * $pair_width - 2 * $gap}]
if {$hub_width < [um 8.0]} {
    utl::error FLW 941 "the hub is [expr {double($hub_width) / $units}] um wide"
}
set west [expr {[$core xMin] + $side_margin}]
set column_x [list $west [expr {$west + $pair_width + $gap}]]
set east [expr {[$core xMax] - $side_margin - $pair_width}]
lappend column_x [expr {$east - $pair_width - $gap}] $east

# rows
# Above the field lie the PLL with its halo and the north station band, below it the
# south station band and the AXI4-Lite registers. MACRO_FIELD_TOP_ROOM is the room above
# the field (release 1.0: 38 um).
set top_room [um $::env(MACRO_FIELD_TOP_ROOM)]
set bottom [expr {[$core yMax] - $top_room - $column_height}]
if {$bottom - [$core yMin] < [um 12.0]} {
    utl::error FLW 942 "the core is too low for the SRAM field"
}
set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row) * $row}]

# on-track rows
# The SRAM pins on M4 are reached only along M4 tracks, so each pair is lowered by the
# least step that puts the pin centers of its banks on the block's M4 track grid.
set tracks [$block findTrackGrid [$tech findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
proc track_shift {inst origin pitch} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [expr {([[$iterm getBBox] yCenter] - $origin) % $pitch}]
        }
    }
    return 0
}

for {set slot 0} {$slot < 12} {incr slot} {
    set column [expr {$slot / 3}]
    set level [expr {$slot % 3}]
    set x [lindex $column_x $column]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site) * $site}]
    set y [expr {$bottom + (2 - $level) * ($sram_height + $gap)}]
    foreach bank {0 1} orientation {MY R0} offset [list 0 [expr {$sram_width + $channel}]] {
        set inst [dict get $srams [expr {2 * $slot + $bank}]]
        $inst setOrient $orientation
        $inst setLocation [expr {$x + $offset}] $y
        set shift [track_shift $inst $track_origin $track_pitch]
        $inst setLocation [expr {$x + $offset}] [expr {$y - $shift}]
        $inst setPlacementStatus FIRM
    }
}

puts [format "srams: field from x %.3f to %.3f um, y %.3f to %.3f um, hub %.3f um wide" \
    [expr {double([lindex $column_x 0]) / $units}] [expr {double($east + $pair_width) / $units}] \
    [expr {double($bottom) / $units}] [expr {double($bottom + $column_height) / $units}] \
    [expr {double($hub_width) / $units}]]
