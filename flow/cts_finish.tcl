set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# clock buffers of the read staging
# With PLACE_STAGING_FENCES, each buffer of the tree whose loads all lie in one channel
# fence joins that fence. The tree builder places its buffers outside the fences, across
# the inner SRAMs, so the gated clocks of the capture flops crossed the macros twice and
# came 20 ps after the other flops. Parents follow once all their loads have joined.
if {[info exists ::env(PLACE_STAGING_FENCES)] && $::env(PLACE_STAGING_FENCES)} {
    set moved 0
    set joined 1
    while {$joined} {
        set joined 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]] || [$inst getGroup] ne "NULL"} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set group ""
            foreach sink [[$output getNet] getITerms] {
                if {$sink eq $output} {
                    continue
                }
                set sink_group [[$sink getInst] getGroup]
                if {$sink_group eq "NULL" || ($group ne "" && $sink_group ne $group)} {
                    set group ""
                    break
                }
                set group $sink_group
            }
            if {$group ne "" && [string match staging_* [$group getName]]} {
                $group addInst $inst
                incr moved
                set joined 1
            }
        }
    }
    detailed_placement
    puts "clock: $moved buffers of the capture clocks moved into their channel fences"
}

# The platform estimates clock wires at about 51 ohm/um, far above the M5 and M6 that
# the tree is routed on, which put the estimated flop arrival 120 ps late and the
# SRAM taps after the flops. Clock nets are estimated on M5 here.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# flop arrival
proc ::flop_arrival {} {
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
    expr {$total / $count}
}

# sram taps
# The two SRAMs of a slot face each other across their channel and share one strong
# driver there. It hangs on a net of the ungated core tree that switches about 60 ps
# ahead of the mean flop arrival, less the driver's own delay, so the macros' 50 ps
# hold is met without delay cells. A driver of their own keeps the tap wires off the
# flops' nets. The driver's delay, stub included, is first guessed, then measured on
# each slot, and the slots that land more than 10 ps off are moved to a better net.
set lead 60.0
set driver_delay 35.0

# A net counts only if buffers alone lead back to the tree's center: a net behind a
# clock gate would stop the SRAMs with it.
proc ::ungated {net} {
    for {set step 0} {$step < 40} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[regexp {^clk_core_center[0-9]*$} [[$driver getInst] getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc ::tap_nets {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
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
        if {![::ungated $net]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
    }
    return $taps
}

proc ::nearest_tap {taps x y target window} {
    set best ""
    set best_distance 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        if {abs($arrival - $target) > $window} {
            continue
        }
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $net $distance $arrival]
            set best_distance $distance
        }
    }
    return $best
}

proc ::tap_arrival {net} {
    set driver [$net getFirstOutput]
    get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

proc ::sram_arrival {slot} {
    set total 0.0
    foreach bank {0 1} {
        set total [expr {$total + [get_property [get_pins u_lb.u_ram_[expr {2 * $slot + $bank}].u_macro/clk] arrival_max_rise]}]
    }
    expr {$total / 2}
}

set flop_arrival [::flop_arrival]
set target [expr {$flop_arrival - $lead - $driver_delay}]
set taps [::tap_nets]
set sram_drivers {}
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
    set best [::nearest_tap $taps $pin_x $pin_y $target 15.0]
    if {$best eq ""} {
        utl::error FLW 961 "no ungated tree net switches within 15 ps of [format %.1f $target] ps for slot $slot"
    }
    set load_pins {}
    foreach iterm $pins {
        $iterm connect [lindex $best 0]
        lappend load_pins [[$iterm getInst] getName]/clk
    }
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $load_pins \
        -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
        -buffer_name clk_core_sram_$slot -net_name clk_core_sram_$slot]
    lappend sram_drivers [list $buffer $pin_x $pin_y]
}
puts [format "clock: mean flop arrival %.1f ps, SRAM taps first aimed at %.1f ps" $flop_arrival $target]
detailed_placement
estimate_parasitics -placement

# second and third passes
# The stub from a tap to its SRAM pair costs more the longer it is, so a slot's delay
# is modeled as its own offset plus a term in the square of the distance, fitted over
# the twelve slots of the first pass. A slot more than 10 ps off moves to the net of
# the best predicted lead within 150 um, and only if that gains 5 ps or more. The
# stubs on one tree net are held to 160 um of wire together, because their load
# delays every flop below that net. A moved stub loads its new net, so the third
# pass corrects what the second one shifted.
proc ::tap_distance {net pin_x pin_y} {
    lassign [[$net getFirstOutput] getAvgXY] found tap_x tap_y
    expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
for {set pass 2} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set flop_arrival [::flop_arrival]
    set taps [::tap_nets]

    # delay = offset + slope * distance^2, least squares over the slots
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    set measured {}
    for {set slot 0} {$slot < 12} {incr slot} {
        lassign [lindex $sram_drivers $slot] buffer pin_x pin_y
        set tap_net [[$buffer findITerm A] getNet]
        set delay [expr {[::sram_arrival $slot] - [::tap_arrival $tap_net]}]
        set square [expr {pow([::tap_distance $tap_net $pin_x $pin_y], 2)}]
        lappend measured [list $tap_net $delay $square]
        set sum_x [expr {$sum_x + $square}]
        set sum_y [expr {$sum_y + $delay}]
        set sum_xx [expr {$sum_xx + $square * $square}]
        set sum_xy [expr {$sum_xy + $square * $delay}]
    }
    set spread [expr {12 * $sum_xx - $sum_x * $sum_x}]
    set slope [expr {$spread > 0 ? max(0.0, (12 * $sum_xy - $sum_x * $sum_y) / $spread) : 0.0}]
    puts [format "clock: pass %d, stub delay %.2e ps per um2" $pass $slope]

    # stub wire on each tap net
    set stubs [dict create]
    for {set slot 0} {$slot < 12} {incr slot} {
        lassign [lindex $sram_drivers $slot] buffer pin_x pin_y
        set tap_net [[$buffer findITerm A] getNet]
        set loaded [expr {[dict exists $stubs $tap_net] ? [dict get $stubs $tap_net] : 0.0}]
        dict set stubs $tap_net [expr {$loaded + [::tap_distance $tap_net $pin_x $pin_y]}]
    }

    for {set slot 0} {$slot < 12} {incr slot} {
        lassign [lindex $sram_drivers $slot] buffer pin_x pin_y
        lassign [lindex $measured $slot] tap_net delay square
        set slot_lead [expr {$flop_arrival - [::sram_arrival $slot]}]
        set error [expr {abs($slot_lead - $lead)}]
        if {$error <= 10.0} {
            continue
        }
        set offset [expr {$delay - $slope * $square}]
        set best ""
        set best_error $error
        foreach tap $taps {
            lassign $tap net tap_x tap_y arrival
            set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $units}]
            set loaded [expr {[dict exists $stubs $net] ? [dict get $stubs $net] : 0.0}]
            if {$distance > 150.0 || $loaded + $distance > 160.0} {
                continue
            }
            set predicted [expr {$flop_arrival - ($arrival + $offset + $slope * $distance * $distance)}]
            if {abs($predicted - $lead) < $best_error - 5.0} {
                set best $net
                set best_error [expr {abs($predicted - $lead)}]
                set best_lead $predicted
            }
        }
        if {$best eq "" || $best eq $tap_net} {
            continue
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $best
        dict set stubs $tap_net [expr {[dict get $stubs $tap_net] - sqrt($square)}]
        dict set stubs $best [expr {([dict exists $stubs $best] ? [dict get $stubs $best] : 0.0) + [::tap_distance $best $pin_x $pin_y]}]
        puts [format "clock: pass %d, slot %d moved from %s (lead %.1f ps, driver %.1f ps) to %s (%.1f ps predicted)" \
            $pass $slot [$tap_net getName] $slot_lead $delay [$best getName] $best_lead]
    }
}
estimate_parasitics -placement
set flop_arrival [::flop_arrival]
for {set slot 0} {$slot < 12} {incr slot} {
    lassign [lindex $sram_drivers $slot] buffer pin_x pin_y
    set tap_net [[$buffer findITerm A] getNet]
    lassign [[$tap_net getFirstOutput] getAvgXY] found tap_x tap_y
    puts [format "clock: slot %d SRAMs on %s, %.1f um away, lead %.1f ps (estimate)" $slot [$tap_net getName] \
        [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $units}] \
        [expr {$flop_arrival - [::sram_arrival $slot]}]]
}
puts [format "clock: mean flop arrival %.1f ps (estimate)" $flop_arrival]
foreach entry $sram_drivers {
    set_dont_touch [get_cells [[lindex $entry 0] getName]]
}
# flops and logic stay LVT, unless the flow setting LOGIC_SLVT lets repair take SLVT
if {![info exists ::env(LOGIC_SLVT)] || $::env(LOGIC_SLVT) ne "1"} {
    set_dont_use [get_lib_cells *_SL]
}
detailed_placement
estimate_parasitics -placement

# scan chains in clock order, ahead of the hold repair
source [file join [file dirname [file normalize [info script]]] scan_order.tcl]

# timing repair
# The constraints are read again with the tree in place, so that the port delays count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC_FILE)
estimate_parasitics -placement

# endpoints that the hold repair will take on, by kind
set hold_kinds [dict create "scan input" 0 "SRAM" 0 "output port" 0 "functional, from a port" 0 "functional" 0]
foreach end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000000 \
        -endpoint_path_count 1] {
    set end_pin [$end pin]
    set start_pin [get_property $end startpoint]
    set end_name [get_full_name $end_pin]
    if {[string match */SI $end_name]} {
        set kind "scan input"
    } elseif {[string match *u_ram_* $end_name] || [string match *u_ram_* [get_full_name $start_pin]]} {
        set kind "SRAM"
    } elseif {[$end_pin is_top_level_port]} {
        set kind "output port"
    } elseif {[$start_pin is_top_level_port]} {
        set kind "functional, from a port"
    } else {
        set kind "functional"
    }
    dict incr hold_kinds $kind
}
puts "hold: before repair, endpoints below $::env(HOLD_SLACK_MARGIN) ps by kind: [join [lmap {kind count} $hold_kinds {format {%s %d} $kind $count}] {, }]"
# CTS_REPAIR_ARGS holds options of the repair that the make include gives, such as one
# that leaves alone the hold ends that already meet the margin.
if {[info exists ::env(CTS_REPAIR_ARGS)] && $::env(CTS_REPAIR_ARGS) ne ""} {
    repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose
