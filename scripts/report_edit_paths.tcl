# usage: DEF=layout.def SPEF=layout.spef CORNER=SS|FF SDC=mode.sdc openroad -exit scripts/report_edit_paths.tcl
# The worst setup and hold paths through the outputs of the spare cells that a
# metal-only change uses (USED, the list of used spares).
set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]
set corner $::env(CORNER)

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $views/isp_pll.lef
foreach pattern [list *_LVT_${corner}_* *_SLVT_${corner}_* asap7sc7p5t_INVBUF_RVT_${corner}_*] {
    foreach file [lsort [glob $platform/lib/NLDM/$pattern]] {
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $views/isp_pll_${corner}.lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# used spares
set outputs {}
set file [open $::env(USED)]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set inst [lindex $line 0]
    foreach pin {Y QN} {
        set found [get_pins -quiet $inst/$pin]
        if {[llength $found]} {
            lappend outputs {*}$found
        }
    }
}
close $file
if {[llength $outputs] == 0} {
    fail "no output pin of a used spare found"
}
puts "paths: [llength $outputs] outputs of used spares at $corner, [file tail $::env(SDC)]"

# worst paths
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "no $kind path through the used spares"
    }
    set path [lindex $paths 0]
    puts [format "paths: %s slack %.1f ps, from %s to %s" $kind [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $outputs -path_delay $delay -format full_clock_expanded -digits 1
}
