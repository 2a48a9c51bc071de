set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# sram clock pins
# The tree builder would give the macros a tree of their own, clocked far ahead of the
# flops. Their pins come off the core clock here and are hung on the register tree once
# it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^u_lb[./]u_ram_[0-9]+[./]u_macro$} [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 950 "[$inst getName]/clk has no clock net"
    }
    lappend sram_pins [$inst getName]
    $iterm disconnect
}
if {[llength $sram_pins] != 24} {
    utl::error FLW 951 "found [llength $sram_pins] SRAM clock pins, not 24"
}

# clock root
# The test clock mux goes beside the PLL's CLKOUT pin, just east of the keep-out, so
# that the PLL's output wire stays short and needs no buffer of its own.
set mux [$block findInst u_clocks.u_mux.u_cell]
if {$mux eq "NULL"} {
    utl::error FLW 952 "the test clock mux u_clocks.u_mux.u_cell is missing"
}
set pll [$block findInst u_pll]
set pll_out [$pll findITerm CLKOUT]
set pll_net [$pll_out getNet]
set pll_loads {}
if {$pll_net ne "NULL"} {
    foreach iterm [$pll_net getITerms] {
        if {[$iterm getInst] ne $pll} {
            lappend pll_loads [$iterm getInst]
        }
    }
}
if {$pll_loads ne [list $mux]} {
    utl::error FLW 954 "u_pll/CLKOUT must drive the test clock mux alone"
}
lassign [$pll_out getAvgXY] found pin_x pin_y
set mux_x [expr {double([[$pll getBBox] xMax]) / $units + 6.5}]
set mux_y [expr {double($pin_y) / $units}]
$mux setLocation [expr {round($mux_x * $units)}] [expr {round($mux_y * $units)}]
$mux setPlacementStatus PLACED
set_dont_touch [get_cells u_clocks.u_mux.u_cell]
set_dont_touch [get_nets -of_objects [get_pins u_pll/CLKOUT]]
set root_net [[$mux findITerm Y] getNet]

# forwarded clock
# isp_clk leaves at the mux, ahead of the trunk, through one strong driver beside its
# pin. The buffers between the mux and the port (the RTL's port buffer, and the one
# that the flow put at the port) are walked back from the pin; the first one on the mux
# output becomes that driver, moves to the pin, and the others are removed. The driver
# is a BUFx12f: below about 50 fF it switches 2 to 3 ps sooner than a BUFx16f at SS.
set port_net [[$block findBTerm isp_clk] getNet]
set chain {}
set net $port_net
while {$net ne $root_net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $chain] > 4
            || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 953 "isp_clk is not driven from the mux output through buffers alone"
    }
    if {$net ne $port_net && [llength [$net getITerms]] != 2} {
        utl::error FLW 955 "the net [$net getName] between the mux and isp_clk has other loads"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
}
set port_driver [lindex $chain end]
set pin_location [[lindex $chain 0] getLocation]
set inner_nets [lmap inst [lrange $chain 0 end-1] {[$inst findITerm A] getNet}]
[$port_driver findITerm Y] disconnect
foreach inst [lrange $chain 0 end-1] {
    odb::dbInst_destroy $inst
}
foreach inner_net $inner_nets {
    if {[llength [$inner_net getITerms]] != 0 || [llength [$inner_net getBTerms]] != 0} {
        utl::error FLW 956 "the net [$inner_net getName] is still connected after its buffers went"
    }
    odb::dbNet_destroy $inner_net
}
[$port_driver findITerm Y] connect $port_net
$port_driver swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
$port_driver setLocation {*}$pin_location
$port_driver setPlacementStatus PLACED
set_dont_touch [get_cells [$port_driver getName]]

# trunk
# Two drivers carry the clock from the mux to the center of the die. Both are kept, so
# that the tree builder starts its balanced tree at the center.
set tree_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$port_driver getName]} {
        lappend tree_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set center_x [expr {double([$core xMin] + [$core xMax]) / 2 / $units}]
set center_y [expr {double([$core yMin] + [$core yMax]) / 2 / $units}]
set trunk_end [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $tree_loads \
    -location [list $center_x $center_y] -buffer_name clk_core_center -net_name clk_core_center]
set trunk_start [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [$trunk_end getName]/A \
    -location [list [expr {$mux_x + 2.0}] [expr {$mux_y - 3.0}]] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk]
set trunk_net [get_nets -of_objects [get_pins [$trunk_start getName]/Y]]
foreach inst [list $trunk_start $trunk_end] {
    set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch $trunk_net
# The mux output feeds only the trunk and the isp_clk driver; the tree builder would
# put a buffer of its own ahead of both.
set_dont_touch [get_nets -of_objects [get_pins u_clocks.u_mux.u_cell/Y]]

# input buffers at their pins
# Placement pulls the flow's input buffers toward their loads, up to 70 um from the
# pin, and the ISP top's driver then sees that wire as a lumped load in the timing
# model, several ps slower than it is. Each buffer that a signal port drives alone
# moves beside its pin, and the pin's net is kept as it is by later repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^input[0-9]+$} [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_nets -of_objects [get_pins [$buffer getName]/A]]
    incr port_buffers
}
puts "ports: $port_buffers input buffers moved beside their pins"
detailed_placement

# slvt buffers
# The flow marks the cells of DONT_USE_CELLS again just ahead of the tree builder, so
# SLVT is taken off that list for this step alone. The finishing hook bars it again
# before any repair, which keeps flops and logic in LVT.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_SL]

puts [format "clock: mux at (%.1f, %.1f) um, trunk to (%.1f, %.1f) um, %d SRAM clock pins held" \
    $mux_x $mux_y $center_x $center_y [llength $sram_pins]]
puts "clock: isp_clk driven by [$port_driver getName] ([[$port_driver getMaster] getName]) on the mux output,\
    [expr {[llength $chain] - 1}] buffer(s) removed"
