# hold paths at one corner, for comparing the router's estimate with extraction
# usage: HOLD_DB=x.odb HOLD_SDC=x.sdc HOLD_CORNERS="slow fast"|fast HOLD_PARASITICS=global_route|placement|FILE.spef
#        HOLD_OUT=out.tsv [HOLD_COUNT=n] [HOLD_RC=wire values, the platform's by default] <layout tool> hold_correlation.tcl
# Each line gives an endpoint's slack at the fast corner and its parts: the launch clock
# arrival at the start point, the data arrival, the capture clock arrival and the check.
foreach name {HOLD_DB HOLD_SDC HOLD_CORNERS HOLD_PARASITICS HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set project [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set platform $::env(PLATFORM_DIR)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]
set count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 20000}]

# libraries as the flow loads them
set corner_tags {slow SS fast FF}
define_corners {*}$::env(HOLD_CORNERS)
foreach corner $::env(HOLD_CORNERS) {
    set tag [dict get $corner_tags $corner]
    set libraries [concat \
        [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*] \
        [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*] \
        [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*] \
        $platform/lib/NLDM/fakeram_256x64.lib $views/isp_pll_$tag.lib]
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HOLD_DB)
source [expr {[info exists ::env(HOLD_RC)] && $::env(HOLD_RC) ne "" ? $::env(HOLD_RC) : "$platform/setRC.tcl"}]

set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "global_route"} {
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    foreach corner $::env(HOLD_CORNERS) {
        read_spef -corner $corner $parasitics
    }
}

# The constraints come after the parasitics, since their port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tstart\tslack\tlaunch_clock\tdata_arrival\tcapture_clock\tcheck\tcrpr"
proc ps {seconds} { expr {$seconds * 1e12} }
set written 0
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1 \
        -slack_max 60] {
    set start_pin [get_full_name [get_property $end startpoint]]
    # With two corners loaded the early arrival is the fast corner's.
    set clock_pin [get_pins -quiet [get_full_name [[get_property $end startpoint] instance]]/CLK]
    set launch [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_min_rise] * 1e-12}]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" [get_full_name [$end pin]] $start_pin \
        [ps [$end slack]] [ps $launch] [ps [$end data_arrival_time]] [ps [$end target_clk_arrival]] [ps [$end margin]] [ps [$end check_crpr]]]
    incr written
}
close $out
if {$written == 0} {
    puts "Error: no hold path within 60 ps of failing at the fast corner"
    exit 1
}
puts "hold: wrote $written endpoints to $::env(HOLD_OUT)"
