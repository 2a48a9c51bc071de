# hand-off views of the routed block, one corner or one mode per session
# usage: VIEWS_DB=6_final.odb VIEWS_SPEF=6_final.spef VIEWS_CORNER=SS|TT|FF VIEWS_OUT=dir <tool> views.tcl
#        VIEWS_MODE=func|shift in place of VIEWS_CORNER writes that mode's constraints, at SS
# With several corners loaded, a timing model takes the slow corner's clock-to-output
# into the fast view, which hides hold at the ISP top, so each corner runs alone. The
# SLVT and LVT cells of the kit, the SRAM's single view and the PLL's view of the
# corner are read. The constraints are the functional ones without the driving cell
# at the inputs, which the model would otherwise count into every input arc. The LEF
# abstract comes with the slow corner's session, and scripts/port_arcs.tcl gives each
# model its port arcs.
set project [file dirname [file dirname [file normalize [info script]]]]
foreach name {VIEWS_DB VIEWS_SPEF VIEWS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
# CONSTRAINTS_DIR, where set, holds the constraints of another build (the speed grade)
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""
    ? $::env(CONSTRAINTS_DIR) : "$project/constraints"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
if {$mode ne ""} {
    if {$mode ni {func shift} || $corner ne ""} {
        puts "Error: VIEWS_MODE is $mode, not func or shift, or comes with VIEWS_CORNER"
        exit 1
    }
    set corner SS
} elseif {$corner ni {SS TT FF}} {
    puts "Error: VIEWS_CORNER is $corner, not one of SS, TT and FF"
    exit 1
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]
set out $::env(VIEWS_OUT)
file mkdir $out

read_db $::env(VIEWS_DB)
set libraries [lsort [concat \
    [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] \
    [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]]]
if {[llength $libraries] != 10} {
    puts "Error: found [llength $libraries] cell libraries for $corner, not 10"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $views/isp_pll_$corner.lib

# hand-off constraints
# The constraints of each mode as the timer holds them, with every port delay and
# reference pin resolved, so that they stand without the sign-off installation's
# file that they source.
set ::clock_tree_built 1
if {$mode ne ""} {
    # the driving cell of the inputs
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] 0]
    read_sdc $constraints/isp_cac_$mode.sdc
    read_spef $::env(VIEWS_SPEF)
    report_checks -path_delay min_max -group_path_count 1 -format end
    write_sdc -no_timestamp $out/isp_cac_$mode.sdc
    puts "views: wrote $out/isp_cac_$mode.sdc"
    exit 0
}

set ::timing_view 1
read_sdc $constraints/isp_cac_func.sdc
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# clock latencies
# The core clock starts inside the block, at u_pll/CLKOUT, so the port arcs count from
# the arrival at each forwarded clock pin, and that arrival is written beside the
# model, early and late, with the mean arrival over the flops of each tree, in ps
# after CLKOUT.
proc ::pin_arrival {port side} {
    set arrival [get_property [get_ports $port] arrival_${side}_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
        puts "Error: no clock arrival at $port"
        exit 1
    }
    return $arrival
}
proc ::mean_flop_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        puts "Error: no flop of $clock has a clock arrival"
        exit 1
    }
    expr {$total / $count}
}
set latencies [open $out/isp_cac_$corner.clocks w]
puts $latencies "# isp_cac clock latencies at $corner in ps after u_pll/CLKOUT (functional mode)"
puts $latencies "# the port arcs of isp_cac_$corner.lib count from the arrival at the isp_clk and axil_aclk pins"
foreach port {isp_clk axil_aclk} {
    puts $latencies [format "${port}_pin_early %.1f" [::pin_arrival $port min]]
    puts $latencies [format "${port}_pin_late %.1f" [::pin_arrival $port max]]
}
puts $latencies [format "clk_core_flop_mean %.1f" [::mean_flop_arrival clk_core]]
puts $latencies [format "clk_axil_flop_mean %.1f" [::mean_flop_arrival clk_axil]]
close $latencies
puts "views: wrote $out/isp_cac_$corner.clocks"

write_timing_model -library_name isp_cac_$corner -cell_name isp_cac $out/isp_cac_$corner.lib
source $project/scripts/port_arcs.tcl
puts "views: wrote $out/isp_cac_$corner.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/isp_cac.lef
    puts "views: wrote $out/isp_cac.lef"
}
