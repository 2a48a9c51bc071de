# edited database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_1_edit.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CELLS)
source [file join [file dirname [file normalize [info script]]] route.tcl]

# repair settings
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 2}]
set rounds [expr {[env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 4}]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# cells of release 1.0 kept
# The cells of release 1.0 are not touched. The repair may only add buffers and size the
# cells that the ECO added.
set eco_names [dict create]
foreach cell $eco_cells {
    dict set eco_names [lindex $cell 0] 1
}
set home [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $eco_names [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set home [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}
puts "eco: [dict size $home] cells of release 1.0 kept as they are"

# The repair may shift a kept cell to make room, though it is dont_touch and locked (a
# port buffer of release 1.0 moved by two sites). Each kept cell goes back to its place
# before the placer runs, its nets are routed again, and the count is reported.
proc ::put_back {} {
    set moved {}
    dict for {name place} $::home {
        set inst [$::block findInst $name]
        lassign $place location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            lappend moved $name
        }
    }
    return $moved
}

proc ::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# extraction
# The technology LEF gives the cut layers no resistance, so they take the platform's
# own via resistances, as sign-off does.
set rc_file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set vias 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    utl::error ECO 11 "no via resistance in the platform's RC script"
}
define_process_corner -ext_model_index 0 X

proc ::extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# One line a corner: worst setup and hold slack and the endpoints below zero and below
# the hold margin, then the design rule misses. Returns the count of endpoints below zero
# and of design rule misses. The repair aims at the hold margin.
proc ::summary {label} {
    set misses 0
    foreach corner $::env(CORNERS) {
        set line "eco: $label, $corner"
        foreach {kind margin} [list max 0 min $::hold_margin] {
            set worst ""
            foreach end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
                set slack [expr {[$end slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                utl::error ECO 12 "no $kind path at the $corner corner"
            }
            set failing [llength [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]]
            set near [llength [find_timing_paths -path_delay $kind -corner $corner -slack_max [expr {$margin * 1e-12}] \
                -group_path_count 100000 -endpoint_path_count 1]]
            incr misses $failing
            append line [format ", %s %.1f ps (%d below 0, %d below %g)" [expr {$kind eq "max" ? "setup" : "hold"}] \
                $worst $failing $near $margin]
        }
        puts $line
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts "eco: $label, slew $slew, capacitance $cap, fanout $fanout misses"
    return [expr {$misses + $slew + $cap + $fanout}]
}

# repair rounds
set clean 0
set added_total 0
for {set round 1} {$round <= $rounds} {incr round} {
    ::extract 6_eco_2_close_$round
    if {[::summary "round $round"] == 0} {
        set clean 1
        break
    }
    if {$round == $rounds} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getPlacementStatus]
    }
    dict for {name place} $home {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 0 -skip_last_gasp
    repair_timing -hold -hold_margin [expr {$hold_margin * 1e-12}] -setup_margin 0
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    set put_back [::put_back]
    puts "eco: round $round put back [llength $put_back] cells of release 1.0 that the repair had moved"
    incr added_total [llength $added]
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [dict get $before $name]
        }
    }
    set moved [::put_back]
    if {[llength $moved] > 0} {
        utl::error ECO 17 "the placer moved [llength $moved] cells of release 1.0"
    }
    set touched [dict create]
    foreach name $put_back {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && ![dict exists $eco_names [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round added [llength $added] cells, routes [dict size $touched] nets again"
    global_route -end_incremental
    ::route 6_eco_2_close_$round
}
puts "eco: repair added $added_total cells in [expr {min($round, $rounds)}] rounds"

# antennas
for {set pass 1} {$pass <= 3} {incr pass} {
    set antennas [check_antennas]
    puts "eco: antenna check $pass, $antennas nets"
    if {$antennas == 0} {
        break
    }
    repair_antennas
    ::route 6_eco_2_antenna_$pass
}

# fill what stays free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[llength [::put_back]] > 0} {
    utl::error ECO 18 "cells of release 1.0 left their places"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {!$clean} {
    utl::error ECO 14 "timing or design rules still miss after $rounds rounds"
}
puts "eco: close done"
