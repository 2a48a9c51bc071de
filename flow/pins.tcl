# pin placement by edge
# The flow sources this file inside a procedure, so the values that the procedures
# below read are declared global.
global die_width die_height track_offset track_pitch
set block [ord::get_db_block]
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_width [expr {[$die xMax] * $to_um}]
set die_height [expr {[$die yMax] * $to_um}]

# north and south pins on M5 tracks, east and west pins on M4 tracks
set track_offset 0.012
set track_pitch 0.048

proc on_track {value} {
    global track_offset track_pitch
    expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_row {names edge start pitch} {
    global die_width die_height
    set position $start
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            utl::error FLW 910 "pin $name is missing from the netlist"
        }
        set along [on_track $position]
        switch $edge {
            north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

# pixel input on the west edge, below the PLL
set west_pins [concat [bus s_axis_tdata 32] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready \
    core_rst_n]
set west_pitch 1.0
set west_start [expr {0.45 * $die_height - 0.5 * $west_pitch * [llength $west_pins]}]
place_row $west_pins west $west_start $west_pitch

# forwarded core clock
# isp_clk leaves right after the test clock mux at the PLL, so its pin stands at the top
# of the west edge just below the PLL's keep-out, which keeps its latency short.
place_row isp_clk west [expr {$die_height - 40.0}] 1.0

# pixel output on the east edge
set east_pins [concat [bus m_axis_tdata 32] m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tready]
set east_pitch 1.0
set east_start [expr {0.5 * $die_height - 0.5 * $east_pitch * [llength $east_pins]}]
place_row $east_pins east $east_start $east_pitch

# reference, straps and test clock at the west end of the north edge
# They start 4 um east of the PLL's halo, because no wire may cross the PLL and the
# port buffers need room outside the halo.
set pll_pins [concat pll_ref_clk [bus pll_refdiv 6] [bus pll_fbdiv 12] [bus pll_postdiv 3] scan_clk test_mode]
set pll_width [[[$block findInst u_pll] getMaster] getWidth]
set pll_start [expr {([[$block getCoreArea] xMin] + $pll_width) * $to_um + 6.0 + 4.0}]
place_row $pll_pins north $pll_start 0.5

# scan chain table
# SCAN_CHAIN_TABLE names the chain table of a build whose core chains stand in regions
# of their own (flow/scan_boxes.tcl). Without it the block has chains 0, 1 and 2, whose
# pins all stand on the south edge.
global scan_chains
set scan_chains {}
if {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] scan_boxes.tcl]
    set scan_chains [::scan_table_read $::env(SCAN_CHAIN_TABLE)]
    set south_chains [::scan_chain_indices $scan_chains south]
} else {
    set south_chains {0 1 2}
}
set south_scan_pins [concat [lmap chain $south_chains {format "scan_in\[%d\]" $chain}] \
    [lmap chain $south_chains {format "scan_out\[%d\]" $chain}]]

# axi4-lite and scan in the west part of the south edge
set axil_pins [concat axil_aclk axil_aresetn \
    [bus s_axil_awaddr 8] s_axil_awvalid s_axil_awready \
    [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
    [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus s_axil_araddr 8] s_axil_arvalid s_axil_arready \
    [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready \
    scan_en $south_scan_pins]
set axil_start 6.0
set axil_pitch 0.384
place_row $axil_pins south $axil_start $axil_pitch

# pass-through
# Each 32-bit group goes with its four strobes, as one clock gate serves them. The
# clock, reset, valid and credit sit at the middle of the span, since they reach every
# group. South pins take exactly the x of their north partners.
set span_start [expr {$axil_start + $axil_pitch * [llength $axil_pins] + 2.0}]
set span_end [expr {$die_width - 4.0}]
set north_pins {}
set south_pins {}
for {set group 0} {$group < 8} {incr group} {
    if {$group == 4} {
        lappend north_pins fabric_clk ptn_rst_n ptn_valid ptn_credit
        lappend south_pins {} {} pts_valid pts_credit
    }
    for {set bit [expr {32 * $group}]} {$bit < 32 * ($group + 1)} {incr bit} {
        lappend north_pins "ptn_data\[$bit\]"
        lappend south_pins "pts_data\[$bit\]"
    }
    for {set byte [expr {4 * $group}]} {$byte < 4 * ($group + 1)} {incr byte} {
        lappend north_pins "ptn_strb\[$byte\]"
        lappend south_pins "pts_strb\[$byte\]"
    }
}
set span_pitch [expr {($span_end - $span_start) / ([llength $north_pins] - 1)}]
if {$span_pitch < 2 * $track_pitch} {
    utl::error FLW 911 "pass-through pitch $span_pitch um is under two tracks"
}
set position $span_start
foreach north $north_pins south $south_pins {
    place_row [list $north] north $position $span_pitch
    if {$south ne ""} {
        place_row [list $south] south $position $span_pitch
    }
    set position [expr {$position + $span_pitch}]
}

# scan pins beside the chain regions
# Each chain of a region has its two pins on its edge, scan_in below scan_out, as a row
# of its own centered on the box's middle where that is free, or else at the nearest
# free place along the edge: 1 um clear of every pin placed before it, and on the west
# edge below the PLL and its 6 um halo, which hold the top of that edge.
proc scan_pin_spans {edge} {
    global die_width
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set spans {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$pin getBBox]
            set x [expr {0.5 * ([$box xMin] + [$box xMax]) * $to_um}]
            if {($edge eq "west" && $x < 1.0) || ($edge eq "east" && $x > $die_width - 1.0)} {
                lappend spans [list [expr {[$box yMin] * $to_um}] [expr {[$box yMax] * $to_um}]]
            }
        }
    }
    return $spans
}

if {[llength $scan_chains] > 0} {
    set scan_boxes [::scan_boxes $block $scan_chains $::env(MACRO_FIELD_TOP_ROOM)]
    set core [$block getCoreArea]
    set pll_height [expr {[[[$block findInst u_pll] getMaster] getHeight] * $to_um}]
    set edge_low [expr {[$core yMin] * $to_um + 1.0}]
    set edge_high(east) [expr {[$core yMax] * $to_um - 1.0}]
    set edge_high(west) [expr {[$core yMax] * $to_um - $pll_height - 6.0 - 1.0}]
    set clearance 1.0
    set row_pitch 0.5
    foreach chain $scan_chains {
        set edge [dict get $chain pins]
        set index [dict get $chain index]
        if {$edge eq "south"} {
            continue
        }
        lassign [dict get $scan_boxes $index] x0 y0 x1 y1
        set middle [expr {0.5 * ($y0 + $y1) * $to_um}]
        set spans [scan_pin_spans $edge]
        set found ""
        for {set step 0} {$step < 4000 && $found eq ""} {incr step} {
            foreach sign {-1 1} {
                set center [expr {$middle + $sign * $step * $track_pitch}]
                set low [expr {$center - 0.5 * $row_pitch - $clearance}]
                set high [expr {$center + 0.5 * $row_pitch + $clearance}]
                if {$low < $edge_low || $high > $edge_high($edge)} {
                    continue
                }
                set clear 1
                foreach span $spans {
                    if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found $center
                    break
                }
            }
        }
        if {$found eq ""} {
            utl::error FLW 913 "no room on the $edge edge for the pins of chain $index"
        }
        place_row [list "scan_in\[$index\]" "scan_out\[$index\]"] $edge [expr {$found - 0.5 * $row_pitch}] $row_pitch
        puts [format "pins: chain %d on the %s edge at %.3f um, box from %.3f to %.3f um" $index $edge $found \
            [expr {$y0 * $to_um}] [expr {$y1 * $to_um}]]
    }
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        utl::error FLW 912 "port [$bterm getName] has no place"
    }
}
puts [format "pins: pass-through from %.2f to %.2f um at %.3f um" $span_start $span_end $span_pitch]
