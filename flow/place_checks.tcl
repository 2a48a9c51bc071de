# scan chains of a chain table, stitched among the placed flops (flow/scan_chains.tcl)
if {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] scan_boxes.tcl]
    source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
    ::scan_stitch_table [ord::get_db_block]
    estimate_parasitics -placement
}

# placed timing at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_3_setup_slow.rpt
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_3_worst_slack.rpt
report_tns -digits 1 > $::env(REPORTS_DIR)/3_3_tns.rpt

# placement gate
# Each fault below is gathered, and the stage ends with an error if there is any, so
# the placed design is never written on top of a gap in the constraints or the floorplan.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set faults {}

# constraint warnings
# The flow times a rewritten copy of the constraints, from which a name that matches
# nothing has already gone. The project's own file is read again here to see its
# warnings, and it sets the same values again.
set constraints [file normalize [file join [file dirname [info script]] .. constraints isp_cac_func.sdc]]
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
    set constraints $::env(CONSTRAINTS_DIR)/isp_cac_func.sdc
}
utl::teeStringBegin
read_sdc $constraints
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) [^\n]*} $sdc_log]
if {[llength $sdc_warnings]} {
    lappend faults "[llength $sdc_warnings] warnings from reading $constraints, first: [lindex $sdc_warnings 0]"
}

# unconstrained endpoints
# The forwarded clock ports carry a generated clock of their own and are no data
# endpoints, so they alone are passed over.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set declared 0
set listed {}
set unconstrained {}
foreach line [split $setup_log \n] {
    if {[regexp {There are ([0-9]+) unconstrained endpoints} $line -> declared]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend listed $endpoint
        if {$endpoint ni $clock_ports} {
            lappend unconstrained $endpoint
        }
    } elseif {[string trim $line] ne ""} {
        lappend faults "check_setup printed a line not understood: $line"
    }
}
if {[llength $listed] != $declared} {
    lappend faults "check_setup counts $declared unconstrained endpoints but lists [llength $listed]"
}
if {[llength $unconstrained]} {
    lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_pitch
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                set pin_box [$shape getBox]
                [$inst getTransform] apply $pin_box
                if {([$pin_box yCenter] - $track_origin) % $track_pitch} {
                    incr off_track
                }
            }
        }
    }
    if {$off_track} {
        lappend faults "$name has $off_track pin shapes on M4 off its tracks"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
puts "place checks: [llength $macros] macros read"

# supply nets
# The placed cells are not legal yet, so the core nets are checked as a grid. The PLL
# supplies have no grid, and their check includes the PLL's own pins.
foreach {net_name options} {VDD -floorplanning VSS -floorplanning VDDA {} VSSA {}} {
    if {[catch {check_power_grid -net $net_name {*}$options} message]} {
        lappend faults "check_power_grid -net $net_name: $message"
    }
}

foreach fault $faults {
    puts "place checks: $fault"
}
if {[llength $faults]} {
    utl::error FLW 980 "[llength $faults] faults found after global placement"
}
puts "place checks: passed"
