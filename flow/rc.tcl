# wire parasitics for estimates
# The platform's layer values put about 8% more capacitance and 5% more resistance on
# signal nets than the extraction rules that sign-off uses, and 26% and 15% more on
# the clock nets. Clock arrivals at FF came out 16 ps late at global route and the hold
# repair worked on a skew that was not there. Every layer and wire value of the
# platform is taken at 0.85 of its capacitance and 0.90 of its resistance, which brings
# the clock arrivals within 2 ps of extraction. The vias keep their values, which are
# the extraction's.
set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
source $platform_rc
set rc_file [open $platform_rc]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set scaled 0
foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-9])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
            $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance [expr {0.90 * $resistance}] -capacitance [expr {0.85 * $capacitance}]
        incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
            $line -> kind resistance capacitance]} {
        set_wire_rc $kind -resistance [expr {0.90 * $resistance}] -capacitance [expr {0.85 * $capacitance}]
        incr scaled
    }
}
if {$scaled != 8} {
    utl::error FLW 990 "scaled $scaled wire values of $platform_rc, not the 6 layers and 2 wire kinds expected"
}
