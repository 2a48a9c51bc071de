# test clock mux
# The mux is drawn in the RTL and kept as drawn: resized or cloned, it would lengthen
# the forwarded clock's path and hang the PLL's output on two loads. It is a cell of
# the clock path, so it takes the clock buffers' SLVT: in LVT the AO22x2 took 46 ps
# at SS to drive the trunk and the isp_clk wire.
set mux [[ord::get_db_block] findInst u_clocks.u_mux.u_cell]
if {$mux eq "NULL"} {
    utl::error FLW 902 "the test clock mux u_clocks.u_mux.u_cell is missing"
}
set mux_master [[ord::get_db] findMaster [regsub {_L$} [[$mux getMaster] getName] _SL]]
if {$mux_master eq "NULL" || ![string match *_SL [$mux_master getName]]} {
    utl::error FLW 903 "no SLVT twin of [[$mux getMaster] getName] for the test clock mux"
}
$mux swapMaster $mux_master
$mux setDoNotTouch 1

# die from the netlist area
# Every flop is counted at the area of its scan twin, because the swap follows the
# floorplan and the 52% utilization is meant for the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

set cell_area 0.0
set sram_area 0.0
set pll_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        incr flops
    }
    set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
    if {$name eq "fakeram_256x64"} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {$name eq "isp_pll"} {
        set pll_area [expr {$pll_area + $area}]
    } elseif {[$master isBlock]} {
        utl::error FLW 901 "unexpected block [$inst getName] of $name"
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set margin $::env(FLOORPLAN_CORE_MARGIN)
set core_area [expr {($cell_area + $sram_area + $pll_area) / $utilization}]

# The die is aspect times as wide as high and the core sits a margin inside it:
# (aspect * h - 2m) (h - 2m) = core area, solved for h.
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# die height on the row grid, width on the site grid
set row_height 0.27
set site_width 0.054
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]

puts [format "floorplan: computed die %.3f x %.3f um" $width $height]
if {[info exists ::env(FLOORPLAN_DIE_SIZE)] && $::env(FLOORPLAN_DIE_SIZE) ne ""} {
    lassign $::env(FLOORPLAN_DIE_SIZE) width height
    puts "floorplan: die frozen at $width x $height um"
}

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "floorplan: %d flops counted as scan flops" $flops]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, PLL %.1f um2" $cell_area $sram_area $pll_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $width $height $core_width $core_height]
puts [format "floorplan: utilization %.2f%%, aspect %.3f" \
    [expr {100.0 * ($cell_area + $sram_area + $pll_area) / ($core_width * $core_height)}] [expr {$width / $height}]]
