# pass-through station bands
# Southbound station 1 and northbound station 2 sit along the north edge, the other
# two along the south edge, each under the span of the pins. The bands are fences for
# the station flops and their clock gates, which other cells may share.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# span of the pass-through pins
set span_min ""
set span_max ""
foreach bterm [$block getBTerms] {
    if {![string match ptn_* [$bterm getName]] && ![string match pts_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$span_min eq "" || $x < $span_min} {
            set span_min $x
        }
        if {$span_max eq "" || $x > $span_max} {
            set span_max $x
        }
    }
}
set margin [expr {round(2.0 * $units)}]
set band_x0 [expr {max([$core xMin], $span_min - $margin)}]
set band_x1 [expr {min([$core xMax], $span_max + $margin)}]
set band_height [expr {round(5.4 * $units)}]

set north [odb::dbRegion_create $block north_stations]
odb::dbBox_create $north $band_x0 [expr {[$core yMax] - $band_height}] $band_x1 [$core yMax]
set south [odb::dbRegion_create $block south_stations]
odb::dbBox_create $south $band_x0 [$core yMin] $band_x1 [expr {[$core yMin] + $band_height}]
set north_group [odb::dbGroup_create $north north_stations]
set south_group [odb::dbGroup_create $south south_stations]

set counts {north 0 south 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_pass[./](.*)$} $name -> local]} {
        continue
    }
    if {[regexp {(^|[./])(station1_(valid|data|strb)|station2_credit)} $local] || [string match *station1_gate* $local]} {
        $north_group addInst $inst
        dict incr counts north
    } elseif {[regexp {(^|[./])(station2_(valid|data|strb)|station1_credit)} $local] || [string match *station2_gate* $local]} {
        $south_group addInst $inst
        dict incr counts south
    }
}
if {[dict get $counts north] == 0 || [dict get $counts south] == 0} {
    utl::error FLW 960 "station cells found: $counts"
}
puts [format "bands: %d cells north, %d south, x %.3f to %.3f um" [dict get $counts north] \
    [dict get $counts south] [expr {double($band_x0) / $units}] [expr {double($band_x1) / $units}]]

# read staging in the channels
# With PLACE_STAGING_FENCES = 1, each pair-column's channel is a fence for the capture
# flops and clock gates of its six macros, so that read data never leaves the channel
# unregistered. PLACE_STAGING_FENCE_TYPE is the region type: EXCLUSIVE keeps other
# cells out, INCLUSIVE lets the tree's buffers in.
if {[info exists ::env(PLACE_STAGING_FENCES)] && $::env(PLACE_STAGING_FENCES)} {
    set channels [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_lb[./]u_ram_([0-9]+)[./]u_macro$} [$inst getName] -> index] && $index % 2 == 0} {
            set bank0 [$inst getBBox]
            set bank1 [[$block findInst [regsub {u_ram_[0-9]+} [$inst getName] u_ram_[expr {$index + 1}]]] getBBox]
            set column [$bank0 xMax]
            if {![dict exists $channels $column]} {
                dict set channels $column [list [$bank0 xMax] [$bank0 yMin] [$bank1 xMin] [$bank0 yMax]]
            }
            lassign [dict get $channels $column] x0 y0 x1 y1
            dict set channels $column [list $x0 [expr {min($y0, [$bank0 yMin])}] $x1 [expr {max($y1, [$bank0 yMax])}]]
            dict set channel_of $index $column
            dict set channel_of [expr {$index + 1}] $column
        }
    }
    set groups [dict create]
    foreach column [dict keys $channels] {
        lassign [dict get $channels $column] x0 y0 x1 y1
        set name "staging_[llength [dict keys $groups]]"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $::env(PLACE_STAGING_FENCE_TYPE)
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        dict set groups $column [odb::dbGroup_create $region $name]
    }
    set staged 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_lb[./]gen_capture\\?\[([0-9]+)\\?\][./](staged|u_gate)} [$inst getName] -> index]} {
            [dict get $groups [dict get $channel_of $index]] addInst $inst
            incr staged
        }
    }
    if {$staged != 24 * 65} {
        utl::error FLW 961 "found $staged capture cells, not [expr {24 * 65}]"
    }
    puts "bands: $staged capture cells fenced in [dict size $channels] channels"
}
