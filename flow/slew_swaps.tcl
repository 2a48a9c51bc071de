# drivers to upsize for slew, as sign-off times the routed design
# usage: SWAPS_DEF=routed.def SWAPS_SDC=func.sdc SWAPS_OUT=swaps.tcl openroad -exit flow/slew_swaps.tcl
# The layout tool's timer reads some long scan enable nets at half the slew that
# OpenROAD and sign-off read on the same parasitics, so its repair leaves them over the
# limit. This session extracts the routed DEF at SS as sign-off does, and for each net
# with a pin over its slew limit steps its buffer or inverter driver up through the sizes of its
# flavor until every pin of the net is under it, and then one size more for margin. It
# writes the instance and master of each swap, for the hold stage to apply.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $views/isp_pll.lef
foreach pattern {*_LVT_SS_* *_SLVT_SS_* asap7sc7p5t_INVBUF_RVT_SS_*} {
    foreach file [lsort [glob $platform/lib/NLDM/$pattern]] {
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $views/isp_pll_SS.lib
read_def $::env(SWAPS_DEF)
set ::clock_tree_built 1
read_sdc $::env(SWAPS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# extraction, with the platform's via resistances as sign-off takes them
set vias 0
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    puts "Error: no via resistance in $platform/setRC.tcl"
    exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] slew_swaps_[pid].spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# pins over their limit, by driver
proc violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
proc over_pins {net} {
    set over {}
    foreach pin [violators] {
        if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq [get_full_name $net]} {
            lappend over $pin
        }
    }
    return $over
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} {
        set net [get_nets -of_objects [get_pins $inst_name/$pin_name]]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {$driver ne ""} {
            dict set drivers [get_full_name [$driver instance]] $net
        }
    }
}
puts "swaps: [sta::max_slew_violation_count] pins over their slew limit, [dict size $drivers] drivers"

set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set out [open $::env(SWAPS_OUT) w]
set unfixed 0
dict for {name net} $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.*)$} $master -> size flavor]} {
        set steps $sizes
    } elseif {[regexp {^(INVx[0-9]+)_ASAP7_75t_(.*)$} $master -> size flavor]} {
        set steps $inverter_sizes
    } else {
        puts "swaps: $name is a $master, neither a buffer nor an inverter, and stays"
        incr unfixed
        continue
    }
    set start [lsearch -exact $steps $size]
    set chosen ""
    set cleared 0
    foreach next [lrange $steps [expr {$start + 1}] end] {
        set cell [get_lib_cells -quiet */${next}_ASAP7_75t_$flavor]
        if {$cell eq ""} {
            continue
        }
        replace_cell $inst $cell
        set chosen ${next}_ASAP7_75t_$flavor
        if {$cleared} {
            break
        }
        set cleared [expr {[llength [over_pins $net]] == 0}]
    }
    if {!$cleared} {
        set chosen ""
    }
    if {$chosen eq ""} {
        puts "swaps: no size of $master brings the net of $name under the limit"
        incr unfixed
        continue
    }
    puts $out [list $name $chosen]
    puts "swaps: $name $master to $chosen"
}
close $out
puts "swaps: [sta::max_slew_violation_count] pins over their slew limit after the swaps"
exit [expr {$unfixed ? 1 : 0}]
