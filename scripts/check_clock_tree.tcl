# usage: DEF=layout.def openroad -exit scripts/check_clock_tree.tcl
# optional: SDC (default the functional constraints), PLATFORM_DIR, VIEWS_DIR
set project [file dirname [file dirname [file normalize [info script]]]]
set def_file $::env(DEF)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/isp_cac_func.sdc"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]

# limits in ps, at the slow corner
set limits {
    core_insertion_max 350
    axil_insertion_max 420
    isp_clk_latency 70
    core_skew 80
    axil_skew 80
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# views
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
if {[catch {read_def $def_file} message]} {
    fail "cannot read $def_file: $message"
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
# A routed layout is extracted, a placed one is estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The technology LEF gives the cut layers no resistance, so they take the
    # platform's own via resistances (kilo-ohms in its RC script, ohms on the layer).
    set vias 0
    set rc_file [open $platform/setRC.tcl]
    foreach line [split [read $rc_file] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            set layer [[ord::get_db_tech] findLayer $via]
            if {$layer eq "NULL"} {
                fail "the platform's RC script names a via layer $via that the technology lacks"
            }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr vias
        }
    }
    close $rc_file
    if {$vias == 0} {
        fail "no via resistance read from $platform/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The extractor keeps its result in the database; the timer reads it from SPEF.
    set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
        check_clock_tree_[pid].spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted with $vias via resistances"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as M5"
}
puts "read  $def_file, parasitics $parasitics, constraints $sdc_file"

# arrivals
proc arrivals {clock_name} {
    global latest earliest
    set flops {}
    set macros {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_register_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
            if {![info exists latest($clock_name)] || $arrival > [lindex $latest($clock_name) 1]} {
                set latest($clock_name) [list [get_full_name $pin] $arrival]
            }
            if {![info exists earliest($clock_name)] || $arrival < [lindex $earliest($clock_name) 1]} {
                set earliest($clock_name) [list [get_full_name $pin] $arrival]
            }
        }
    }
    if {[llength $flops] == 0} {
        fail "no flop is clocked by $clock_name"
    }
    list $flops $macros
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set misses 0
proc judge {name value limit} {
    global misses
    if {$value <= $limit} {
        puts [format "ok    %-28s %7.1f ps (at most %d)" $name $value $limit]
    } else {
        puts [format "FAIL  %-28s %7.1f ps (at most %d)" $name $value $limit]
        incr misses
    }
}

# core tree
lassign [arrivals clk_core] core_flops core_macros
set core_max [tcl::mathfunc::max {*}$core_flops]
set core_min [tcl::mathfunc::min {*}$core_flops]
set core_mean [mean $core_flops]
puts [format "      clk_core flops                %7d" [llength $core_flops]]
judge "clk_core insertion, max" $core_max [dict get $limits core_insertion_max]
puts [format "      clk_core insertion, mean      %7.1f ps" $core_mean]
judge "clk_core skew" [expr {$core_max - $core_min}] [dict get $limits core_skew]
puts "      clk_core earliest [lindex $earliest(clk_core) 0], latest [lindex $latest(clk_core) 0]"
if {[llength $core_macros] != 24} {
    fail "[llength $core_macros] SRAM clock pins are on clk_core, not 24"
}
puts [format "      SRAM lead on the flop mean    %7.1f ps (%.1f to %.1f)" \
    [expr {$core_mean - [mean $core_macros]}] \
    [expr {$core_mean - [tcl::mathfunc::max {*}$core_macros]}] \
    [expr {$core_mean - [tcl::mathfunc::min {*}$core_macros]}]]

# axi tree
lassign [arrivals clk_axil] axil_flops axil_macros
set axil_max [tcl::mathfunc::max {*}$axil_flops]
set axil_min [tcl::mathfunc::min {*}$axil_flops]
puts [format "      clk_axil flops                %7d" [llength $axil_flops]]
judge "clk_axil insertion, max" $axil_max [dict get $limits axil_insertion_max]
puts [format "      clk_axil insertion, mean      %7.1f ps" [mean $axil_flops]]
judge "clk_axil skew" [expr {$axil_max - $axil_min}] [dict get $limits axil_skew]

# forwarded core clock
# The timer gives no arrival on a port, so the latency is read at the output of the
# pin's driver, which must stand beside the pin for the figure to hold.
set drivers [get_pins -quiet -of_objects [get_nets isp_clk] -filter "direction == output"]
if {[llength $drivers] != 1} {
    fail "isp_clk has [llength $drivers] drivers"
}
set isp_clk [get_property $drivers arrival_max_rise]
if {$isp_clk eq "" || ![string is double $isp_clk] || abs($isp_clk) > 1e6} {
    fail "no clock arrival at [get_full_name $drivers]"
}
set block [ord::get_db_block]
set driver_box [[$block findInst [get_full_name [$drivers instance]]] getBBox]
set port_box [[$block findBTerm isp_clk] getBBox]
set distance [expr {(abs([$driver_box xMin] + [$driver_box xMax] - [$port_box xMin] - [$port_box xMax])
    + abs([$driver_box yMin] + [$driver_box yMax] - [$port_box yMin] - [$port_box yMax])) / 2.0 / [$block getDbUnitsPerMicron]}]
if {$distance > 10.0} {
    fail [format "the driver of isp_clk stands %.1f um from the pin" $distance]
}
judge "isp_clk latency at the pin" $isp_clk [dict get $limits isp_clk_latency]

if {$misses} {
    puts "FAIL  $misses of 5 clock tree targets missed"
    exit 1
}
puts "PASS  every clock tree target met"
exit 0
