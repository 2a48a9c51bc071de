set block [ord::get_db_block]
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
set mux [$block findInst u_clocks.u_mux.u_cell]
if {$mux eq "NULL"} {
    utl::error FLW 952 "the test clock mux u_clocks.u_mux.u_cell is missing"
}
set root_net [[$mux findITerm Y] getNet]
set mux_box [$mux getBBox]
set mux_x [expr {double([$mux_box xMax]) / $units}]
set mux_y [expr {double([$mux_box yMin]) / $units}]

# forwarded clock
# isp_clk leaves at the mux, ahead of the trunk, through its own driver beside the mux.
set port_loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        if {"isp_clk" in [lmap bterm [[$output getNet] getBTerms] {$bterm getName}]} {
            lappend port_loads [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $port_loads] != 1} {
    utl::error FLW 953 "expected one driver of isp_clk on the core clock root, found [llength $port_loads]"
}
set port_driver [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $port_loads \
    -location [list [expr {$mux_x + 2.0}] [expr {$mux_y - 1.0}]] \
    -buffer_name clk_core_port -net_name clk_core_port]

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
foreach inst [list $port_driver $trunk_start $trunk_end] {
    set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch $trunk_net
detailed_placement

# slvt buffers
# The flow marks the cells of DONT_USE_CELLS again just ahead of the tree builder, so
# SLVT is taken off that list for this step alone. The finishing hook bars it again
# before any repair, which keeps flops and logic in LVT.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_SL]

puts [format "clock: mux at (%.1f, %.1f) um, trunk to (%.1f, %.1f) um, %d SRAM clock pins held" \
    $mux_x $mux_y $center_x $center_y [llength $sram_pins]]
