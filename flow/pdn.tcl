# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pll supply pins
# VDDA and VSSA come from their own bumps over the PLL, so each becomes a pin of the
# block on the PLL's own shape of that net on its highest layer.
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set transform [$pll getTransform]
foreach net_name {VDDA VSSA} {
    set net [$block findNet $net_name]
    set mterm [[$pll getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} {
        utl::error FLW 950 "the PLL view has no pin $net_name"
    }
    set top_layer ""
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                set top_layer $layer
                set shapes {}
            }
            if {$layer eq $top_layer} {
                lappend shapes [$box getBox]
            }
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach shape $shapes {
        $transform apply $shape
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $bpin setPlacementStatus FIRM
    }
    puts "pdn: $net_name pin on [$top_layer getName], [llength $shapes] shapes"
}

# core grid
# Rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9, whose straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the via spacing
# of the kit's deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram grid
# The SRAMs carry VDD and VSS on M4 across their width, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {^fakeram_256x64$} -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

# pll keep-out
# The PLL has no VDD or VSS pin, so a macro grid of its own would not clear its halo.
# Blockages over the PLL and its halo on every grid layer keep the core grid out while
# the grid is built, and the hook after it takes them away again.
global pll_grid_blockages
set pll_grid_blockages {}
set tech [[ord::get_db] getTech]
set halo [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
set box [$pll getBBox]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend pll_grid_blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
