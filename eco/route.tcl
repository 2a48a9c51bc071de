# Detailed routing, and again for the nets of any violation left: their wires are
# removed and they are routed anew.
proc ::route {stem} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set report $::env(REPORTS_DIR)/${stem}_${pass}_drc.rpt
        detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
        set nets [dict create]
        set violations 0
        if {[file exists $report]} {
            set file [open $report]
            foreach line [split [read $file] \n] {
                if {[string match "violation type:*" $line]} {
                    incr violations
                }
                foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                    set net [$::block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                        dict set nets $name $net
                    }
                }
            }
            close $file
        }
        puts "eco: $stem, routing pass $pass, $violations violations"
        if {$violations == 0} {
            return
        }
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
    utl::error ECO 15 "$stem: routing violations remain"
}
