# hold repair on the routed design, against extracted parasitics
# Runs between routing and the final stages, inside the flow's environment. The
# routed and filled database is extracted as sign-off extracts it, and every endpoint
# that misses hold at SS or FF with the 10 ps uncertainty as the only margin gets a
# buffer. The changed nets are routed again and the fill is put back. With nothing to
# mend the database is left as it was. HOLD_ECO_MARGIN, in ps and 0 by default, is the
# margin of the repair.
# A second pass may follow where a build asks for it. HOLD_ECO_SDC then names the
# constraints of another mode, read in place of the flow's, with one corner loaded as
# sign-off times each corner alone, and HOLD_ECO_SWAPS a file of instances and the
# masters that they take first (flow/slew_swaps.tcl writes it).
source $::env(SCRIPTS_DIR)/load.tcl
if {[env_var_exists_and_non_empty HOLD_ECO_SDC]} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/5_route.odb
    set ::clock_tree_built 1
    read_sdc $::env(HOLD_ECO_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    puts "hold eco: constraints $::env(HOLD_ECO_SDC), corners $::env(CORNERS)"
} else {
    load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set margin [expr {[env_var_exists_and_non_empty HOLD_ECO_MARGIN] ? $::env(HOLD_ECO_MARGIN) : 0}]

# extraction
# The technology LEF gives the cut layers no resistance, so they take the platform's
# own via resistances, as sign-off does.
proc ::extract_routed {name} {
    set vias 0
    set rc_file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
    foreach line [split [read $rc_file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
            incr vias
        }
    }
    close $rc_file
    if {$vias == 0} {
        utl::error FLW 991 "no via resistance in the platform's RC script"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc ::hold_summary {label} {
    foreach corner $::env(CORNERS) {
        set worst ""
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            utl::error FLW 992 "no hold path at the $corner corner"
        }
        set failing [llength [find_timing_paths -path_delay min -corner $corner -slack_max $::margin \
            -group_path_count 100000 -endpoint_path_count 1]]
        puts [format "hold eco: %s, %s corner, worst hold slack %.1f ps, %d endpoints below %g ps" \
            $label $corner $worst $failing $::margin]
        dict set ::failing $corner $failing
    }
}

::extract_routed 5_4_hold_eco_before
set ::failing [dict create]
::hold_summary "before"
set total 0
dict for {corner count} $::failing {
    incr total $count
}
set swaps {}
if {[env_var_exists_and_non_empty HOLD_ECO_SWAPS]} {
    set swaps_file [open $::env(HOLD_ECO_SWAPS)]
    set swaps [string trim [read $swaps_file]]
    close $swaps_file
    puts "hold eco: [llength [split $swaps \n]] swaps from $::env(HOLD_ECO_SWAPS)"
    if {$swaps eq ""} {
        set swaps {}
    } else {
        set swaps [split $swaps \n]
    }
}
if {$total == 0 && [llength $swaps] == 0} {
    puts "hold eco: nothing to repair"
    puts "hold eco: done"
    exit
}

# repair
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
set added {}
foreach swap $swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 993 "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    lappend added $name
    puts "hold eco: $name now $master_name"
}
# HOLD_ECO_REPAIR_ARGS holds further options of the repair that a build may give.
set repair_args [expr {[env_var_exists_and_non_empty HOLD_ECO_REPAIR_ARGS] ? $::env(HOLD_ECO_REPAIR_ARGS) : {}}]
if {$total > 0} {
    repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose {*}$repair_args
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]]} {
        lappend added [$inst getName]
    } elseif {[dict get $before_insts [$inst getName]] ne [$inst getLocation] && [$inst getName] ni $added} {
        lappend added [$inst getName]
        incr moved
    }
}
puts "hold eco: [expr {[llength $added] - [llength $swaps] - $moved}] cells added, [llength $swaps] swapped,\
    $moved moved"

# Nets whose pins were added or moved lose their wires and are routed again.
set touched [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
puts "hold eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extraction again, for the record
::extract_routed 5_4_hold_eco_after
::hold_summary "after"
orfs_write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_hold_eco.odb $::env(RESULTS_DIR)/5_route.odb
puts "hold eco: done"
