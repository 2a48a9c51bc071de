set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The platform estimates clock wires at about 51 ohm/um, far above the M5 and M6 that
# the tree is routed on, which put the estimated flop arrival 120 ps late and the
# SRAM taps after the flops. Clock nets are estimated on M5 here.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# flop arrival
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock"] {
    if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
        continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} {
    utl::error FLW 960 "no flop of clk_core has a clock arrival"
}
set flop_arrival [expr {$total / $count}]

# sram taps
# The two SRAMs of a slot face each other across their channel and share one driver
# there. It hangs on the nearest net of the core tree that switches about 60 ps ahead
# of the mean flop arrival, less the driver's own delay, so the macros' 50 ps hold is
# met without delay cells. A driver of their own keeps the tap wires off the flops'
# nets.
set lead 60.0
set driver_delay 20.0
set target [expr {$flop_arrival - $lead - $driver_delay}]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkbuf*" [[$driver getInst] getName]]} {
        continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ne "clk_core"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $target) > 15.0} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $x $y]
}

for {set slot 0} {$slot < 12} {incr slot} {
    set pins {}
    set pin_x 0
    set pin_y 0
    foreach bank {0 1} {
        set iterm [[$block findInst u_lb.u_ram_[expr {2 * $slot + $bank}].u_macro] findITerm clk]
        lassign [$iterm getAvgXY] found x y
        set pin_x [expr {$pin_x + $x / 2}]
        set pin_y [expr {$pin_y + $y / 2}]
        lappend pins $iterm
    }
    set best ""
    set best_distance 0
    foreach tap $taps {
        lassign $tap net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 961 "no tree net switches within 15 ps of [format %.1f $target] ps for slot $slot"
    }
    set load_pins {}
    foreach iterm $pins {
        $iterm connect $best
        lappend load_pins [[$iterm getInst] getName]/clk
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $load_pins \
        -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
        -buffer_name clk_core_sram_$slot -net_name clk_core_sram_$slot]
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "clock: slot %d SRAMs on %s, %.1f um away" $slot [$best getName] [expr {double($best_distance) / $units}]]
}
puts [format "clock: mean flop arrival %.1f ps, SRAM taps aimed at %.1f ps" $flop_arrival $target]
set_dont_use [get_lib_cells *_SL]
detailed_placement
estimate_parasitics -placement

# timing repair
# The constraints are read again with the tree in place, so that the port delays count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
