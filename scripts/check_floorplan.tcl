# openroad -exit scripts/check_floorplan.tcl
# Reads FLOORPLAN_DEF (the floorplan with scan flops) and PLACED_DEF (after global
# placement), with VIEWS_DIR for the PLL view, and exits 1 on any miss.
# FLOORPLAN_TARGET is the starting utilization in percent (52 unless given), and
# PIN_ORDER_DEF a DEF whose order of pins along each edge the placed design must keep
# (release 1.0's floorplan); without it the check misses. SPARE_GROUPS is the number of
# spare groups the placed design must hold; without it no spare cell may be present.
# SPARE_USED is the list of spare cells that a metal-only change has put to use; without
# it, or when empty, every spare cell must be unused.
# SCAN_CHAIN_TABLE names a chain table (flow/scan_boxes.tcl, which needs
# MACRO_FIELD_TOP_ROOM), whose chains then replace chains 0, 1 and 2. With it,
# PIN_REFERENCE_DEF is a DEF of an earlier release whose pins the placed design must keep
# unchanged, but for the new pins of the chains on the west and east edges. With
# PIN_REFERENCE_SCAN=1 the references hold those pins too, and every pin is compared
# in place and in order.
# SCAN_LONGEST_MAX (600 flops) and SCAN_PIN_DISTANCE_MAX (30 um, from a pin to its
# chain's box along the edge) are the limits of the table's chains.
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]
set misses 0

proc check {condition text} {
    global misses
    if {$condition} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x64.lef $views/isp_pll.lef] {
    read_lef $lef
}
foreach name {FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "MISS  $name is not given or does not exist"
        exit 1
    }
}

# chain table
set scan_table {}
set new_scan_pins [dict create]
if {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""} {
    source [file join $project flow scan_boxes.tcl]
    if {[catch {::scan_table_read $::env(SCAN_CHAIN_TABLE)} scan_table]} {
        puts "MISS  chain table not read: $scan_table"
        exit 1
    }
    foreach chain $scan_table {
        if {[dict get $chain pins] ne "south"} {
            dict set new_scan_pins "scan_in\[[dict get $chain index]\]" [dict get $chain index]
            dict set new_scan_pins "scan_out\[[dict get $chain index]\]" [dict get $chain index]
        }
    }
    puts "read  $::env(SCAN_CHAIN_TABLE): [llength $scan_table] chains, [dict size $new_scan_pins] pins on the west and east edges"
}

# pin order along each edge
# Pins are listed per edge from west to east (north and south) or from south to north
# (west and east), and each list must equal the reference DEF's.
proc edge_order {block} {
    set die [$block getDieArea]
    set order {north {} south {} west {} east {}}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        if {[$pin yMax] == [$die yMax]} {
            dict lappend order north [list [$pin xCenter] [$bterm getName]]
        } elseif {[$pin yMin] == [$die yMin]} {
            dict lappend order south [list [$pin xCenter] [$bterm getName]]
        } elseif {[$pin xMin] == [$die xMin]} {
            dict lappend order west [list [$pin yCenter] [$bterm getName]]
        } elseif {[$pin xMax] == [$die xMax]} {
            dict lappend order east [list [$pin yCenter] [$bterm getName]]
        }
    }
    dict for {edge pins} $order {
        dict set order $edge [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
    }
    return $order
}

# reference pin order
set reference_order ""
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
    read_def $::env(PIN_ORDER_DEF)
    puts "read  $::env(PIN_ORDER_DEF) for the pin order"
    set reference_order [edge_order [ord::get_db_block]]
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# reference pin shapes
# Each pin is kept as its sorted list of layer and box, in database units.
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lappend shapes [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        }
    }
    return [lsort $shapes]
}
set reference_pins ""
if {[llength $scan_table] && [info exists ::env(PIN_REFERENCE_DEF)] && [file exists $::env(PIN_REFERENCE_DEF)]} {
    read_def $::env(PIN_REFERENCE_DEF)
    puts "read  $::env(PIN_REFERENCE_DEF) for the pin shapes"
    set reference_pins [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set reference_pins [$bterm getName] [pin_shapes $bterm]
    }
    odb::dbChip_destroy [[ord::get_db] getChip]
}

# utilization and outline, at the floorplan
read_def $::env(FLOORPLAN_DEF)
puts "read  $::env(FLOORPLAN_DEF)"
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set target [expr {[info exists ::env(FLOORPLAN_TARGET)] && $::env(FLOORPLAN_TARGET) ne "" ? $::env(FLOORPLAN_TARGET) : 52.0}]
puts [format "read  die %.3f x %.3f um, core %s" [um [$die dx]] [um [$die dy]] [box_text $core]]
check [expr {abs($utilization - $target) <= 1.0}] [format "utilization %.2f%% (%s +- 1, cells and macros without taps)" $utilization $target]
check [expr {abs($aspect - 1.3) <= 0.005}] [format "aspect %.4f (1.3)" $aspect]
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(PLACED_DEF)
puts "read  $::env(PLACED_DEF)"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "read  utilization as placed %.2f%% (cells and macros without taps and fill)" \
    [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]

# pll corner, pins, halo and blockage
set pll [$block findInst u_pll]
check [expr {$pll ne "NULL"}] "u_pll present"
set box [$pll getBBox]
puts "read  u_pll [$pll getOrient] at [box_text $box]"
# The PLL stands lower than the corner by less than one M4 pitch, so its pins meet the tracks.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
set drop [expr {[$core yMax] - [$box yMax]}]
check [expr {[$box xMin] == [$core xMin] && $drop >= 0 && $drop < $track_pitch}] \
    [format "u_pll in the northwest corner of the core (%.3f um below its top edge)" [um $drop]]
set east 0
set west 0
foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]} {
        incr east
    } else {
        incr west
    }
}
check [expr {$east > 0 && $west == 0}] "u_pll signal pins face east ($east east, $west west)"

set halo [expr {round(6.0 * $units)}]
set halo_x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
set halo_y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
set halo_x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
set halo_y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
# Cells of a global placement are not legal yet, so the halo is judged by what holds it
# for the legalizer: no row reaches into it, and no tap or end cap stands in it.
set intruders {}
foreach inst [$block getInsts] {
    if {$inst eq $pll || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $halo_x0 && [$cell xMin] < $halo_x1 && [$cell yMax] > $halo_y0 && [$cell yMin] < $halo_y1} {
        lappend intruders [$inst getName]
    }
}
check [expr {[llength $intruders] == 0}] "no fixed cell within 6 um of u_pll ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
set rows_in 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $halo_x0 && [$row_box xMin] < $halo_x1 && [$row_box yMax] > $halo_y0 && [$row_box yMin] < $halo_y1} {
        incr rows_in
    }
}
check [expr {$rows_in == 0}] "no row within 6 um of u_pll ($rows_in found)"
set loose 0
foreach inst [$block getInsts] {
    if {$inst eq $pll || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $halo_x0 && [$cell xMin] < $halo_x1 && [$cell yMax] > $halo_y0 && [$cell yMin] < $halo_y1} {
        incr loose
    }
}
puts "read  $loose placed cells of the global placement overlap the halo, for the legalizer to move"
set covered 0
foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= $halo_x0 && [$blocked yMin] <= $halo_y0 && [$blocked xMax] >= $halo_x1 && [$blocked yMax] >= $halo_y1} {
        set covered 1
    }
}
check $covered "a placement blockage covers u_pll and its halo"
set grid_in 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape xMax] > $halo_x0 && [$shape xMin] < $halo_x1 && [$shape yMax] > $halo_y0 && [$shape yMin] < $halo_y1} {
                incr grid_in
            }
        }
    }
}
check [expr {$grid_in == 0}] "the core grid stops at the halo of u_pll ($grid_in shapes inside)"
set pin_gap [expr {round(0.5 * $units)}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set blocked [$obstruction getBBox]
        if {[[$blocked getTechLayer] getName] ne $layer_name} {
            continue
        }
        if {[$blocked xMin] <= [$box xMin] + $pin_gap && [$blocked xMax] >= [$box xMax] - $pin_gap &&
                [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    check $covered "routing blockage on $layer_name over u_pll"
}

# pin sides
proc side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        set pin [$bpin getBBox]
        if {[$pin yMax] == [$die yMax]} {
            lappend sides north
        } elseif {[$pin yMin] == [$die yMin]} {
            lappend sides south
        } elseif {[$pin xMin] == [$die xMin]} {
            lappend sides west
        } elseif {[$pin xMax] == [$die xMax]} {
            lappend sides east
        } else {
            lappend sides inside
        }
    }
    return [lsort -unique $sides]
}
proc pin_x {bterm} {
    [lindex [$bterm getBPins] 0] getBBox
}
set expected {
    west  {^(s_axis_.*|core_rst_n|isp_clk)$}
    east  {^m_axis_.*$}
    north {^(ptn_.*|fabric_clk|pll_ref_clk|pll_refdiv.*|pll_fbdiv.*|pll_postdiv.*|scan_clk|test_mode)$}
    south {^(pts_.*|s_axil_.*|axil_aclk|axil_aresetn|scan_en|scan_in.*|scan_out.*)$}
}
# The pins of the chains on the west and east edges go to the scan items.
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    if {[dict exists $new_scan_pins $name]} {
        continue
    }
    set want ""
    dict for {edge pattern} $expected {
        if {[regexp $pattern $name]} {
            set want $edge
        }
    }
    if {[side $bterm] ne $want} {
        lappend wrong "$name on '[side $bterm]', not '$want'"
    }
}
puts "read  $ports signal ports"
set table_note [expr {[dict size $new_scan_pins] ? ", [dict size $new_scan_pins] scan pins of the table left to the scan items" : ""}]
check [expr {[llength $wrong] == 0}] "every port on its edge ([llength $wrong] wrong[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]$table_note)"

set first_pass [$die xMax]
foreach bterm [$block getBTerms] {
    if {[regexp {^(ptn|pts)_} [$bterm getName]]} {
        set first_pass [expr {min($first_pass, [[pin_x $bterm] xMin])}]
    }
}
set late {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(pll_ref_clk|pll_refdiv.*|pll_fbdiv.*|pll_postdiv.*|scan_clk|test_mode|s_axil_.*|axil_a.*|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]] &&
            [[pin_x $bterm] xMax] >= $first_pass && ![dict exists $new_scan_pins [$bterm getName]]} {
        lappend late [$bterm getName]
    }
}
check [expr {[llength $late] == 0}] "reference, straps, test, AXI4-Lite and scan pins west of the pass-through ([llength $late] not$table_note)"
set unaligned {}
foreach bterm [$block getBTerms] {
    if {![regexp {^ptn_(data|strb|valid)(.*)$} [$bterm getName] -> field bit]} {
        continue
    }
    set partner [$block findBTerm "pts_$field$bit"]
    if {$partner eq "NULL" || [[pin_x $bterm] xCenter] != [[pin_x $partner] xCenter]} {
        lappend unaligned [$bterm getName]
    }
}
foreach {north south} {ptn_credit pts_credit} {
    if {[[pin_x [$block findBTerm $north]] xCenter] != [[pin_x [$block findBTerm $south]] xCenter]} {
        lappend unaligned $north
    }
}
check [expr {[llength $unaligned] == 0}] "pass-through pins aligned north and south ([llength $unaligned] not)"
set disorder 0
for {set bit 1} {$bit < 256} {incr bit} {
    if {[[pin_x [$block findBTerm "ptn_data\[$bit\]"]] xMin] <= [[pin_x [$block findBTerm "ptn_data\[[expr {$bit - 1}]\]"]] xMin]} {
        incr disorder
    }
}
check [expr {$disorder == 0}] "ptn_data in bit order from west to east"

# pin order
set placed_order [edge_order $block]
set order_with_scan [expr {[info exists ::env(PIN_REFERENCE_SCAN)] && $::env(PIN_REFERENCE_SCAN) eq "1"}]
if {$reference_order ne ""} {
    foreach edge {north south west east} {
        set have {}
        set left_out 0
        foreach name [dict get $placed_order $edge] {
            if {[dict exists $new_scan_pins $name] && !$order_with_scan} {
                incr left_out
            } else {
                lappend have $name
            }
        }
        set want [dict get $reference_order $edge]
        set first ""
        for {set index 0} {$index < max([llength $have], [llength $want])} {incr index} {
            if {[lindex $have $index] ne [lindex $want $index]} {
                set first ", first at [lindex $have $index] for [lindex $want $index]"
                break
            }
        }
        set note [expr {$left_out ? ", $left_out scan pins of the table left out" : ""}]
        check [expr {$have eq $want}] "$edge pins in the reference order ([llength $have] pins$first$note)"
    }
} else {
    puts "MISS  pin order not compared: PIN_ORDER_DEF is not given"
    incr misses
}

# srams
set srams {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lb[./]u_ram_([0-9]+)[./]u_macro$} [$inst getName] -> index]} {
        dict set srams $index $inst
    }
}
check [expr {[dict size $srams] == 24}] "24 SRAMs u_lb/u_ram_*/u_macro ([dict size $srams] found)"
set bad {}
set columns {}
for {set slot 0} {$slot < 12 && [dict size $srams] == 24} {incr slot} {
    set bank0 [dict get $srams [expr {2 * $slot}]]
    set bank1 [dict get $srams [expr {2 * $slot + 1}]]
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    if {[$bank0 getOrient] ne "MY" || [$bank1 getOrient] ne "R0" || [$box0 yMin] != [$box1 yMin] ||
            $channel < 8.0 || $channel > 12.0 || [$bank0 getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "slot $slot ([$bank0 getOrient] [$bank1 getOrient], channel $channel um)"
    }
    dict lappend columns [$box0 xMin] $slot
}
check [expr {[llength $bad] == 0}] "each slot a facing pair, bank 0 MY west and bank 1 R0 east, 8 to 12 um apart ([llength $bad] not[expr {[llength $bad] ? ", such as [lindex $bad 0]" : ""}])"
set heights [lsort -unique [lmap {x slots} $columns {llength $slots}]]
check [expr {[dict size $columns] == 4 && $heights eq "3"}] "four pair-columns of three ([dict size $columns] columns, heights $heights)"
set field_x [lsort -integer [dict keys $columns]]
set hub_west [lindex $field_x 1]
set hub_east [lindex $field_x 2]
check [expr {[llength $field_x] == 4 && [$core xCenter] > $hub_west && [$core xCenter] < $hub_east}] "two pair-columns west and two east of the center"

# scan chains
# A clock net before the tree holds thousands of pins, so the domain found for a net
# and the source found for a scan enable net are kept, and each net is walked once.
set domain_of_net [dict create]
set source_of_net [dict create]
proc clock_domain {inst} {
    global domain_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {![dict exists $domain_of_net $name]} {
        dict set domain_of_net $name [clock_domain_of_net $net]
    }
    return [dict get $domain_of_net $name]
}
proc clock_domain_of_net {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -regexp -- [$driver getName] {
            {^u_clocks[./]u_axil_gate[./]u_cell$} { return clk_axil }
            {^u_clocks[./]u_mux[./]u_cell$} { return clk_core }
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set input [$driver findITerm $input]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
# Placement may buffer any net, also by pairs of inverters, so the chains and scan_en
# are traced through buffers and inverters.
proc through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                lappend found [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}
proc source_of {net} {
    global source_of_net
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {![dict exists $source_of_net $name]} {
        dict set source_of_net $name [source_of_net_walk $net]
    }
    return [dict get $source_of_net $name]
}
proc source_of_net_walk {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}
set domains {0 clk_core 1 clk_axil 2 fabric_clk}
# The trace names the fabric clock by its port, so the table's clock names are mapped.
if {[llength $scan_table]} {
    set clock_ports {clk_core clk_core clk_axil clk_axil clk_fabric fabric_clk}
    set domains {}
    foreach chain $scan_table {
        set clock [dict get $chain clock]
        dict set domains [dict get $chain index] [expr {[dict exists $clock_ports $clock] ? [dict get $clock_ports $clock] : $clock}]
    }
}
set scan_en [$block findBTerm scan_en]
set on_chain {}
set chain_flops {}
set inst_count [llength [$block getInsts]]
foreach chain [dict keys $domains] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set foreign 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $inst_count} {
        set next ""
        foreach {kind sink} [concat {*}[through_buffers $net]] {
            if {$kind eq "pin" && [[$sink getMTerm] getName] eq "SI"} {
                set next [$sink getInst]
            }
            if {$kind eq "port" && [$sink getName] eq "scan_out\[$chain\]"} {
                set ended 1
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        dict set on_chain [$next getName] $chain
        dict lappend chain_flops $chain $next
        if {[clock_domain $next] ne [dict get $domains $chain]} {
            incr foreign
        }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    puts "read  chain $chain: $length flops, last [expr {$last eq "" ? "none" : [$last getName]}]"
    check [expr {$ended && $length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]"
    check [expr {$foreign == 0}] "chain $chain holds only flops of [dict get $domains $chain] ($foreign others)"
    check [expr {$last ne "" && ![string match *first_stage* [$last getName]]}] "chain $chain does not end on a synchronizer's first stage"
}

# chains of the table
if {[llength $scan_table]} {
    if {[catch {::scan_boxes $block $scan_table $::env(MACRO_FIELD_TOP_ROOM)} scan_boxes]} {
        puts "MISS  chain regions not drawn: $scan_boxes"
        exit 1
    }
    set in_ports 0
    set out_ports 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in(\[[0-9]+\])?$} [$bterm getName]]} {
            incr in_ports
        }
        if {[regexp {^scan_out(\[[0-9]+\])?$} [$bterm getName]]} {
            incr out_ports
        }
    }
    set chain_count [llength $scan_table]
    check [expr {$in_ports == $chain_count && $out_ports == $chain_count}] \
        "$chain_count chains in the table, as many as scan_in ($in_ports) and scan_out ($out_ports) ports"

    # lengths and balance
    set lengths {}
    set region_lengths {}
    foreach chain $scan_table {
        set index [dict get $chain index]
        set length [expr {[dict exists $chain_flops $index] ? [llength [dict get $chain_flops $index]] : 0}]
        dict set lengths $index $length
        if {[dict get $chain half] ne "-"} {
            dict set region_lengths $index $length
        }
    }
    puts "read  chain lengths [join [lmap {index length} $lengths {format %d:%d $index $length}] { }]"
    set shortest ""
    set longest ""
    set region_total 0
    dict for {index length} $region_lengths {
        incr region_total $length
        if {$shortest eq "" || $length < [dict get $region_lengths $shortest]} {
            set shortest $index
        }
        if {$longest eq "" || $length > [dict get $region_lengths $longest]} {
            set longest $index
        }
    }
    if {$shortest eq ""} {
        check 0 "region chains balanced within one flop (no region chain in the table)"
    } else {
        set low [dict get $region_lengths $shortest]
        set high [dict get $region_lengths $longest]
        check [expr {$high - $low <= 1}] "region chains balanced within one flop ([dict size $region_lengths] chains of $region_total flops, spread [expr {$high - $low}], shortest chain $shortest with $low, longest chain $longest with $high)"
    }
    set longest_max [expr {[info exists ::env(SCAN_LONGEST_MAX)] && $::env(SCAN_LONGEST_MAX) ne "" ? $::env(SCAN_LONGEST_MAX) : 600}]
    set longest ""
    dict for {index length} $lengths {
        if {$longest eq "" || $length > [dict get $lengths $longest]} {
            set longest $index
        }
    }
    set high [dict get $lengths $longest]
    check [expr {$high <= $longest_max}] "longest chain at most $longest_max flops (chain $longest with $high)"
    # Shift runs at the 100 MHz scan clock, 10 ns a flop.
    puts [format "read  pattern time %.2f us, %d shifts of 10 ns" [expr {$high * 0.01}] $high]

    # pin edges
    set off_edge {}
    set scan_pin_count 0
    foreach chain $scan_table {
        foreach kind {scan_in scan_out} {
            set name "$kind\[[dict get $chain index]\]"
            set bterm [$block findBTerm $name]
            incr scan_pin_count
            if {$bterm eq "NULL"} {
                lappend off_edge "$name missing"
            } elseif {[side $bterm] ne [dict get $chain pins]} {
                lappend off_edge "$name on '[side $bterm]', not '[dict get $chain pins]'"
            }
        }
    }
    check [expr {[llength $off_edge] == 0}] "scan pins on the edges of the table ($scan_pin_count pins, [llength $off_edge] not[expr {[llength $off_edge] ? ", such as [lindex $off_edge 0]" : ""}])"

    # pins beside their boxes
    # The distance runs along the edge, from the pin's middle to the box's y-range.
    set distance_max [expr {[info exists ::env(SCAN_PIN_DISTANCE_MAX)] && $::env(SCAN_PIN_DISTANCE_MAX) ne "" ? $::env(SCAN_PIN_DISTANCE_MAX) : 30}]
    set measured 0
    set beyond 0
    set worst 0
    set worst_pin ""
    foreach chain $scan_table {
        set index [dict get $chain index]
        if {[dict get $chain pins] eq "south"} {
            continue
        }
        if {![dict exists $scan_boxes $index]} {
            puts "read  chain $index has pins on the [dict get $chain pins] edge and no box"
            incr beyond 2
            continue
        }
        lassign [dict get $scan_boxes $index] x0 y0 x1 y1
        set parts {}
        foreach kind {scan_in scan_out} {
            set name "$kind\[$index\]"
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                lappend parts "$name missing"
                incr beyond
                continue
            }
            set y [[pin_x $bterm] yCenter]
            set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            incr measured
            if {$distance > round($distance_max * $units)} {
                incr beyond
            }
            if {$worst_pin eq "" || $distance > $worst} {
                set worst $distance
                set worst_pin $name
            }
            lappend parts [format "%s at %.3f um, %.3f um off" $name [um $y] [um $distance]]
        }
        puts [format "read  chain %d pins on the %s edge beside its box from %.3f to %.3f um: %s" $index \
            [dict get $chain pins] [um $y0] [um $y1] [join $parts {, }]]
    }
    check [expr {$measured == [dict size $new_scan_pins] && $beyond == 0}] [format \
        "scan pins of the west and east chains within %s um of their boxes along the edge (%d pins, worst %.3f um at %s, %d beyond)" \
        $distance_max $measured [um $worst] $worst_pin $beyond]

    # pins of the reference
    set reference_scan [expr {[info exists ::env(PIN_REFERENCE_SCAN)] && $::env(PIN_REFERENCE_SCAN) eq "1"}]
    if {$reference_pins eq ""} {
        puts "MISS  pins not compared: PIN_REFERENCE_DEF is not given or does not exist"
        incr misses
    } elseif {$reference_scan} {
        set compared 0
        set changed {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            incr compared
            if {![dict exists $reference_pins $name]} {
                lappend changed "$name not in the reference"
            } elseif {[pin_shapes $bterm] ne [dict get $reference_pins $name]} {
                lappend changed "$name on [pin_shapes $bterm], not [dict get $reference_pins $name]"
            }
        }
        dict for {name shapes} $reference_pins {
            if {[$block findBTerm $name] eq "NULL"} {
                lappend changed "$name missing"
            }
        }
        check [expr {[llength $changed] == 0}] "pins at the place, layer and size of the reference, the [dict size $new_scan_pins] scan pins of the table included ($compared pins, [llength $changed] not[expr {[llength $changed] ? ", such as [lindex $changed 0]" : ""}])"
    } else {
        set compared 0
        set changed {}
        set present {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[dict exists $new_scan_pins $name]} {
                if {[dict exists $reference_pins $name]} {
                    lappend present $name
                }
                continue
            }
            incr compared
            if {![dict exists $reference_pins $name]} {
                lappend changed "$name not in the reference"
            } elseif {[pin_shapes $bterm] ne [dict get $reference_pins $name]} {
                lappend changed "$name on [pin_shapes $bterm], not [dict get $reference_pins $name]"
            }
        }
        dict for {name shapes} $reference_pins {
            if {[$block findBTerm $name] eq "NULL"} {
                lappend changed "$name missing"
            }
        }
        check [expr {[llength $changed] == 0}] "pins at the place, layer and size of the reference, but for the [dict size $new_scan_pins] new scan pins ($compared pins, [llength $changed] not[expr {[llength $changed] ? ", such as [lindex $changed 0]" : ""}])"
        check [expr {[llength $present] == 0}] "the [dict size $new_scan_pins] new scan pins absent from the reference ([llength $present] present[expr {[llength $present] ? ", such as [lindex $present 0]" : ""}])"
    }

    # legs and wire length
    # A hop is measured between pin middles, from a port or a QN to the next SI or port.
    proc repeaters_before {net} {
        set count 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list [$bterm getName] $count]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
                return [list [expr {$driver eq "" ? "" : [$driver getName]}] $count]
            }
            incr count
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        return [list "" $count]
    }
    proc repeater_count {count} {
        expr {$count == 1 ? "1 repeater" : "$count repeaters"}
    }
    proc hop {from to} {
        expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}
    }
    set wire_total 0
    foreach chain $scan_table {
        set index [dict get $chain index]
        set flops [expr {[dict exists $chain_flops $index] ? [dict get $chain_flops $index] : {}}]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {[llength $flops] == 0 || $scan_in eq "NULL" || $scan_out eq "NULL"} {
            puts "read  chain $index legs not measured: no flop or no port"
            continue
        }
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set in_leg [hop [pin_x $scan_in] [[$first findITerm SI] getBBox]]
        set out_leg [hop [[$last findITerm QN] getBBox] [pin_x $scan_out]]
        lassign [repeaters_before [[$first findITerm SI] getNet]] in_source in_repeaters
        lassign [repeaters_before [$scan_out getNet]] out_source out_repeaters
        set in_note [expr {$in_source eq [$scan_in getName] ? "" : ", driven from '$in_source'"}]
        set out_note [expr {$out_source eq [$last getName] ? "" : ", driven from '$out_source'"}]
        set chain_wire [expr {$in_leg + $out_leg}]
        set previous $first
        foreach inst [lrange $flops 1 end] {
            set chain_wire [expr {$chain_wire + [hop [[$previous findITerm QN] getBBox] [[$inst findITerm SI] getBBox]]}]
            set previous $inst
        }
        set wire_total [expr {$wire_total + $chain_wire}]
        puts [format "read  chain %d legs: scan_in to first flop %.3f um, %s%s; last flop to scan_out %.3f um, %s%s; %.1f um in all hops" \
            $index [um $in_leg] [repeater_count $in_repeaters] $in_note [um $out_leg] [repeater_count $out_repeaters] $out_note [um $chain_wire]]
    }
    puts [format "read  scan wire length estimated at %.1f um, the Manhattan sum of every hop of the %d chains" [um $wire_total] $chain_count]
}
set plain 0
set off_chain 0
set free_enable 0
set spare_flops 0
set expected_groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : ""}]

# used spare cells
# The list has comment lines and one line per cell, its instance name and then its
# role. A cell on it counts as logic: its flops as scan flops, and it is left out of
# the items of unused spares.
set spares_used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set used_file $::env(SPARE_USED)
    if {![file readable $used_file]} {
        puts "MISS  list of used spares $used_file does not exist"
        exit 1
    }
    set faults {}
    set number 0
    set file [open $used_file]
    foreach line [split [read $file] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(spare_g[0-9]{2}_\w+)\s+\S} $line -> name]} {
            lappend faults "line $number unparsed"
        } elseif {[dict exists $spares_used $name]} {
            lappend faults "$name listed twice"
        } elseif {[$block findInst $name] eq "NULL"} {
            lappend faults "$name not in the layout"
        } else {
            dict set spares_used $name 1
        }
    }
    close $file
    puts "read  $used_file: [dict size $spares_used] used spare cells"
    check [expr {[dict size $spares_used] > 0 && [llength $faults] == 0}] \
        "list of used spares names spare cells of the layout ([dict size $spares_used] cells, [llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}])"
    check [expr {$expected_groups ne ""}] "spare groups given with the list of used spares (SPARE_GROUPS '$expected_groups')"
}
set used_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    }
    if {[string match SDFH* $master] && [dict exists $spares_used [$inst getName]]} {
        lappend used_flops $inst
    }
    if {[string match SDFH* $master] && [string match spare_g* [$inst getName]] &&
            ![dict exists $spares_used [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master]} {
        if {![dict exists $on_chain [$inst getName]]} {
            incr off_chain
        }
        if {[source_of [[$inst findITerm SE] getNet]] ne $scan_en} {
            incr free_enable
        }
    }
}
puts "read  [dict size $on_chain] flops on chains"
if {$spare_flops || $expected_groups ne ""} {
    puts "read  $spare_flops spare flops left out of the scan flop and scan enable items"
}
if {[llength $used_flops]} {
    puts "read  [llength $used_flops] used spare flops counted as scan flops"
}
check [expr {$plain == 0}] "no flop or latch without scan ($plain found)"
check [expr {$off_chain == 0}] "every scan flop on a chain ($off_chain not)"
check [expr {$free_enable == 0}] "every scan enable on scan_en ($free_enable not)"

# spare flop clocks
# The root of a clock net is found through buffers, inverters and clock gates, and
# kept for every net on the way, because a routed tree has many levels of buffers.
set clock_root_of_net [dict create]
proc clock_root {net {depth 0}} {
    global clock_root_of_net
    set name [$net getName]
    if {[dict exists $clock_root_of_net $name]} {
        return [dict get $clock_root_of_net $name]
    }
    set result [list $name 0]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] == 0 && $driver ne ""} {
        set master [[$driver getMaster] getName]
        set input ""
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
        } elseif {[string match ICG* $master]} {
            set input [[$driver findITerm CLK] getNet]
        }
        if {$depth >= 64} {
            set result [list "" 0]
        } elseif {$input ne "" && $input ne "NULL"} {
            lassign [clock_root $input [expr {$depth + 1}]] root gated
            set result [list $root [expr {$gated || [string match ICG* $master]}]]
        }
    }
    dict set clock_root_of_net $name $result
    return $result
}
proc majority_root {registers} {
    set votes {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict incr votes [lindex [clock_root $net] 0]
        }
    }
    set best ""
    dict for {root count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $root
        }
    }
    return $best
}

# spare cells
# Only names matching spare_g* are spares, because the input stage has registers of
# its own named u_in.spare.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        lappend spares [$inst getName]
    }
}
set spares [lmap name [lsort $spares] {$block findInst $name}]
if {$expected_groups eq ""} {
    check [expr {[llength $spares] == 0}] "no spare cells (none expected[expr {[llength $spares] ? ", [llength $spares] found, such as [[lindex $spares 0] getName]" : ""}])"
} else {
    # group contents
    set spare_mix {
        inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
        and2_0 AND2x2 or2_0 OR2x2 aoi22_0 AOI22x1 oai22_0 OAI22x1 xor2_0 XOR2x1 xnor2_0 XNOR2x1
        sdfh_0 SDFHx1 sdfh_1 SDFHx1 tiehi_0 TIEHIx1 tielo_0 TIELOx1
    }
    set spare_groups {}
    set group_cells {}
    set wrong_mix {}
    foreach inst $spares {
        if {[regexp {^(spare_g[0-9]{2})_(.+)$} [$inst getName] -> prefix member]} {
            dict set spare_groups $prefix $member [[$inst getMaster] getName]
            dict lappend group_cells $prefix $inst
        } else {
            lappend wrong_mix "[$inst getName] outside any group"
        }
    }
    dict for {prefix members} $spare_groups {
        set fault ""
        dict for {member cell} $spare_mix {
            if {$fault ne ""} {
                break
            }
            if {![dict exists $members $member]} {
                set fault "${prefix}_$member missing"
            } elseif {[dict get $members $member] ne "${cell}_ASAP7_75t_L"} {
                set fault "${prefix}_$member is [dict get $members $member]"
            }
        }
        dict for {member cell} $members {
            if {$fault eq "" && ![dict exists $spare_mix $member]} {
                set fault "${prefix}_$member is extra"
            }
        }
        if {$fault ne ""} {
            lappend wrong_mix $fault
        }
    }
    set group_count [dict size $spare_groups]
    check [expr {[string is integer -strict $expected_groups] && $group_count == $expected_groups}] \
        "spare group count ($group_count found, $expected_groups expected)"
    check [expr {[llength $wrong_mix] == 0}] "each spare group holds the 17-cell mix ([llength $wrong_mix] not[expr {[llength $wrong_mix] ? ", such as [lindex $wrong_mix 0]" : ""}])"

    # unused cells
    set unused_spares {}
    foreach inst $spares {
        if {![dict exists $spares_used [$inst getName]]} {
            lappend unused_spares $inst
        }
    }
    if {[dict size $spares_used]} {
        puts "read  [dict size $spares_used] used spare cells left out of the spare input, tie, output, clock and chain items"
    }

    # ties
    # A tie net counts for its group only when the group's own TIELO (L) or TIEHI (H)
    # is its one driver. A used tie cell drives logic, so its net is no spare tie.
    set tie_nets {}
    set outside {}
    dict for {prefix cells} $group_cells {
        foreach {kind pin} {tielo L tiehi H} {
            set net [$block findNet ${prefix}_$kind]
            if {$net eq "NULL" || [dict exists $spares_used ${prefix}_${kind}_0]} {
                continue
            }
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
                if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
                    lappend outside "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend outside "port [$bterm getName] on [$net getName]"
            }
            if {$drivers eq [list ${prefix}_${kind}_0/$pin]} {
                dict set tie_nets [$net getName] $prefix
            }
        }
    }
    set inputs 0
    set untied {}
    foreach inst $unused_spares {
        set prefix ""
        regexp {^(spare_g[0-9]{2})_} [$inst getName] -> prefix
        set flop [string match SDFH* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ($flop && [[$iterm getMTerm] getName] eq "CLK")} {
                continue
            }
            incr inputs
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $prefix} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
    }
    check [expr {[llength $untied] == 0}] "spare inputs on their group's ties ($inputs inputs, [llength $untied] not[expr {[llength $untied] ? ", such as [lindex $untied 0]" : ""}])"
    check [expr {[llength $outside] == 0}] "spare ties stay in their group ([dict size $tie_nets] driven tie nets, [llength $outside] outside the group[expr {[llength $outside] ? ", such as [lindex $outside 0]" : ""}])"

    # outputs
    set outputs 0
    set used_outputs {}
    foreach inst $unused_spares {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend used_outputs "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            }
        }
    }
    check [expr {[llength $used_outputs] == 0}] "spare outputs unconnected ($outputs outputs, [llength $used_outputs] connected[expr {[llength $used_outputs] ? ", such as [lindex $used_outputs 0]" : ""}])"

    # flop clocks
    set free_registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]] &&
                [$inst getGroup] eq "NULL"} {
            set cell [$inst getBBox]
            lappend free_registers [list [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}] $inst]
        }
    }
    set group_root {}
    set spare_flop_list {}
    foreach inst $unused_spares {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend spare_flop_list $inst
        }
    }
    set wrong_clock {}
    foreach inst $spare_flop_list {
        set fence [$inst getGroup]
        if {$fence ne "NULL"} {
            if {![dict exists $group_root [$fence getName]]} {
                set members {}
                foreach member [$fence getInsts] {
                    if {[string match SDFH* [[$member getMaster] getName]] && ![string match spare_g* [$member getName]]} {
                        lappend members $member
                    }
                }
                dict set group_root [$fence getName] [majority_root $members]
            }
            set reference [dict get $group_root [$fence getName]]
        } else {
            set cell [$inst getBBox]
            set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            set near [lmap register $free_registers {
                list [expr {abs([lindex $register 0] - $cell_x) + abs([lindex $register 1] - $cell_y)}] [lindex $register 2]
            }]
            set reference [majority_root [lmap entry [lrange [lsort -integer -index 0 $near] 0 15] {lindex $entry 1}]]
        }
        set net [[$inst findITerm CLK] getNet]
        set root ""
        set gated 0
        if {$net ne "NULL"} {
            lassign [clock_root $net] root gated
        }
        if {$root eq "" || $root ne $reference || $gated} {
            lappend wrong_clock "[$inst getName] on '$root'[expr {$gated ? " behind a clock gate" : ""}], not '$reference'"
        }
    }
    check [expr {[llength $spare_flop_list] > 0 && [llength $wrong_clock] == 0}] "spare flops on their region's clock root, ungated ([llength $spare_flop_list] flops, [llength $wrong_clock] not[expr {[llength $wrong_clock] ? ", such as [lindex $wrong_clock 0]" : ""}])"

    set chained {}
    foreach inst $spare_flop_list {
        if {[dict exists $on_chain [$inst getName]]} {
            lappend chained [$inst getName]
        }
    }
    check [expr {[llength $chained] == 0}] "spare flops on no chain ([llength $spare_flop_list] flops, [llength $chained] on a chain[expr {[llength $chained] ? ", such as [lindex $chained 0]" : ""}])"

    # used cells
    # Every used cell must drive a load, or the list and the layout disagree.
    # The used flops hold AXI4-Lite registers, so each hangs on a clock net that traces
    # back to the AXI clock gate and sits in the chain of that clock.
    if {[dict size $spares_used]} {
        set idle {}
        dict for {name -} $spares_used {
            set inst [$block findInst $name]
            set loaded 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" &&
                        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                lappend idle $name
            }
        }
        check [expr {[llength $idle] == 0}] "used spare cells drive a load ([dict size $spares_used] cells, [llength $idle] not[expr {[llength $idle] ? ", such as [lindex $idle 0]" : ""}])"

        set used_domain clk_axil
        set used_chain [lindex [dict keys [dict filter $domains value $used_domain]] 0]
        set off_tree {}
        set off_chain_used {}
        foreach inst $used_flops {
            set name [$inst getName]
            set net [[$inst findITerm CLK] getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            set domain [clock_domain $inst]
            set chain [expr {[dict exists $on_chain $name] ? [dict get $on_chain $name] : "none"}]
            puts "read  used flop $name on $net_name ([expr {$domain eq "" ? "no clock" : $domain}]), chain $chain"
            if {$domain ne $used_domain} {
                lappend off_tree "$name on $net_name of '$domain'"
            }
            if {$chain ne $used_chain} {
                lappend off_chain_used "$name in chain $chain"
            }
        }
        check [expr {[llength $off_tree] == 0}] "used spare flops on the $used_domain tree ([llength $used_flops] flops, [llength $off_tree] not[expr {[llength $off_tree] ? ": [join $off_tree {, }]" : ""}])"
        check [expr {[llength $off_chain_used] == 0}] "used spare flops in chain $used_chain ([llength $used_flops] flops, [llength $off_chain_used] not[expr {[llength $off_chain_used] ? ": [join $off_chain_used {, }]" : ""}])"
    }

    # reach
    set centers {}
    dict for {prefix cells} $group_cells {
        set cell [[lindex $cells 0] getBBox]
        lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] x0 y0 x1 y1
        foreach inst $cells {
            set cell [$inst getBBox]
            set x0 [expr {min($x0, [$cell xMin])}]
            set y0 [expr {min($y0, [$cell yMin])}]
            set x1 [expr {max($x1, [$cell xMax])}]
            set y1 [expr {max($y1, [$cell yMax])}]
        }
        lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set reach_limit [expr {round(30.0 * $units)}]
    set logic_cells 0
    set worst 0
    set worst_cell ""
    set beyond 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced] ||
                [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_g* [$inst getName]]} {
            continue
        }
        incr logic_cells
        set cell [$inst getBBox]
        set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set nearest ""
        foreach center $centers {
            set distance [expr {abs($cell_x - [lindex $center 0]) + abs($cell_y - [lindex $center 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > $reach_limit} {
            incr beyond
        }
        if {$nearest ne "" && $nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
    }
    check [expr {[llength $centers] > 0 && $beyond == 0}] [format "every logic cell within 30 um of a spare group center (%d cells, worst %.2f um at %s, %d beyond)" \
        $logic_cells [um $worst] $worst_cell $beyond]

    # keep-outs
    set pll_box [$pll getBBox]
    set halo_x0 [expr {[$pll_box xMin] - $halo}]
    set halo_y0 [expr {[$pll_box yMin] - $halo}]
    set halo_x1 [expr {[$pll_box xMax] + $halo}]
    set halo_y1 [expr {[$pll_box yMax] + $halo}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set near_pll {}
    set on_macro {}
    foreach inst $spares {
        set cell [$inst getBBox]
        if {[$cell xMax] > $halo_x0 && [$cell xMin] < $halo_x1 && [$cell yMax] > $halo_y0 && [$cell yMin] < $halo_y1} {
            lappend near_pll [$inst getName]
        }
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[$cell xMax] > [$macro_box xMin] && [$cell xMin] < [$macro_box xMax] &&
                    [$cell yMax] > [$macro_box yMin] && [$cell yMin] < [$macro_box yMax]} {
                lappend on_macro "[$inst getName] on [$macro getName]"
            }
        }
    }
    check [expr {[llength $near_pll] == 0}] "no spare cell within 6 um of u_pll ([llength $near_pll] found[expr {[llength $near_pll] ? ", such as [lindex $near_pll 0]" : ""}])"
    check [expr {[llength $on_macro] == 0}] "no spare cell over a macro ([llength $on_macro] found[expr {[llength $on_macro] ? ", such as [lindex $on_macro 0]" : ""}])"
}

# layers
set config [file join $project flow config.mk]
set settings {}
set file [open $config]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*[:?]?=\s*(\S+)} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
puts "read  $config: $settings"
check [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signals route up to M7"
# Signal wires are read from the DEF's NETS section, since a routed database gives
# its wires only through a decoder.
set high_signal 0
set def_file [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {\m(M8|M9)\M} $line]} {
        incr high_signal
    }
}
close $def_file
check [expr {$high_signal == 0}] "no signal wire above M7 ($high_signal found)"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                dict incr layers [[$shape getTechLayer] getName]
            }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                dict incr pin_layers [[$pin_box getTechLayer] getName]
            }
        }
    }
    puts "read  $net_name on [dict keys $layers], pins on [dict keys $pin_layers]"
    check [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "$net_name mesh on M8 and M9"
    check [expr {[dict keys $pin_layers] eq "M9"}] "$net_name pins on M9 only"
}
foreach net_name {VDDA VSSA} {
    set net [$block findNet $net_name]
    set connected 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] eq "u_pll"} {
                set connected 1
            }
        }
    }
    check [expr {$connected && [llength [$net getBTerms]] > 0}] "$net_name joins the u_pll pin and a block pin"
}

puts [expr {$misses ? "floorplan check: $misses misses" : "floorplan check: passed"}]
exit [expr {$misses ? 1 : 0}]
