# pll in the northwest corner
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
    utl::error FLW 930 "u_pll is missing"
}
set master [$pll getMaster]
set width [$master getWidth]
set height [$master getHeight]

# pins face east
# R0 is taken if the signal pins of the view lie on its east half, MY if they lie on
# its west half. A view with pins on both halves stops the flow.
set east 0
set west 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] > $width} {
        incr east
    } else {
        incr west
    }
}
if {$west == 0} {
    set orientation R0
} elseif {$east == 0} {
    set orientation MY
} else {
    utl::error FLW 931 "the PLL view has signal pins on both halves"
}

# on-track origin
# The router reaches the pins only along M4 tracks, because the view blocks M3 and M5
# above them. The PLL is lowered from the corner by the least step that puts its pin
# centers on the block's M4 track grid.
set tracks [$block findTrackGrid [$tech findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
$pll setOrient $orientation
$pll setLocation [$core xMin] [expr {[$core yMax] - $height}]
set pin_y ""
foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_y [[$iterm getBBox] yCenter]
        break
    }
}
set shift [expr {($pin_y - $track_origin) % $track_pitch}]
$pll setLocation [$core xMin] [expr {[$core yMax] - $height - $shift}]
$pll setPlacementStatus FIRM
set box [$pll getBBox]

# placement halo
set halo [expr {round(6.0 * $units)}]
set halo_x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
set halo_y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
set halo_x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
set halo_y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
odb::dbBox_create $pll [expr {[$box xMin] - $halo_x0}] [expr {[$box yMin] - $halo_y0}] \
    [expr {$halo_x1 - [$box xMax]}] [expr {$halo_y1 - [$box yMax]}]
odb::dbBlockage_create $block $halo_x0 $halo_y0 $halo_x1 $halo_y1

# rows in the halo
# The row cutter keeps only its own margin around macros, so rows that enter the halo
# are shortened here, to keep taps and end caps out of it too.
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $halo_y0 || [$row_box yMin] >= $halo_y1} {
        continue
    }
    if {[$row_box xMin] >= $halo_x1 || [$row_box xMax] <= $halo_x0} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set x_right [expr {[$row_box xMin] + int(ceil(double($halo_x1 - [$row_box xMin]) / $site_width)) * $site_width}]
    set sites_left [expr {($halo_x0 - [$row_box xMin]) / $site_width}]
    set sites_right [expr {([$row_box xMax] - $x_right) / $site_width}]
    set x_left [$row_box xMin]
    odb::dbRow_destroy $row
    if {$sites_left > 0} {
        odb::dbRow_create $block ${name}_west $site $x_left $y $orient HORIZONTAL $sites_left $site_width
    }
    if {$sites_right > 0} {
        odb::dbRow_create $block $name $site $x_right $y $orient HORIZONTAL $sites_right $site_width
    }
}

# routing blockage over the footprint
# It stops 0.5 um short of the pin edge, so the router can still reach the pins on M4.
set pin_gap [expr {round(0.5 * $units)}]
set block_x0 [$box xMin]
set block_x1 [$box xMax]
if {$orientation eq "R0"} {
    set block_x1 [expr {$block_x1 - $pin_gap}]
} else {
    set block_x0 [expr {$block_x0 + $pin_gap}]
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $block_x0 [$box yMin] $block_x1 [$box yMax]
}

puts [format "pll: %s at (%.3f, %.3f) um, halo to (%.3f, %.3f) - (%.3f, %.3f) um" $orientation \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double($halo_x0) / $units}] [expr {double($halo_y0) / $units}] \
    [expr {double($halo_x1) / $units}] [expr {double($halo_y1) / $units}]]
