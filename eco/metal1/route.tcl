proc fail {message} {
    puts "route: FAILED, $message"
    exit 1
}

# inputs
foreach name {ROUTE_DEF_IN ROUTE_NETS ROUTE_DEF_OUT TECH_LEF SC_LEF MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set min_clock_layer $min_layer
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)] && $::env(MIN_CLK_ROUTING_LAYER) ne ""} {
    set min_clock_layer $::env(MIN_CLK_ROUTING_LAYER)
}
set extra_lefs {}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    set extra_lefs $::env(ADDITIONAL_LEFS)
}
set stem [file rootname $::env(ROUTE_DEF_OUT)]

proc elapsed {start} {
    return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# patched design
set start [clock milliseconds]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]
puts "route: design read in [elapsed $start] s"

# The check of antennas finds nothing where no layer has antenna rules, as in the
# ASAP7 technology LEF, so that case is reported with every count.
set antenna_note ""
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers == 0} {
    set antenna_note ", but no routing layer has antenna rules, so nothing was checked"
}

# changed nets
set file [open $::env(ROUTE_NETS)]
set names {}
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend names $line
    }
}
close $file
if {[llength $names] == 0} {
    fail "no net named in $::env(ROUTE_NETS)"
}
set changed [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "changed net $name is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        fail "changed net $name is a special or supply net"
    }
    if {[$net getWire] ne "NULL"} {
        fail "changed net $name still has wiring in the patched DEF"
    }
    dict set changed [$net getName] $net
}

# placement fingerprint
proc placement {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $cells]
}
set placed [placement $block]

# held nets as special nets
# Each wire shape and via of a held net becomes a fixed special box, and the net is
# marked special, so that neither router takes it up again. Moving regular wires to
# FIXED or dont_touch is not enough: the detailed router still reroutes them.
set start [clock milliseconds]
set held 0
set held_bare 0
set boxes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr held_bare
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            if {$x2 - $x1 > $y2 - $y1} {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $::odb::dbSBox_HORIZONTAL [expr {$y2 - $y1}]
            } elseif {$y2 - $y1 > $x2 - $x1} {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $::odb::dbSBox_VERTICAL [expr {$x2 - $x1}]
            } else {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}
puts "route: nets held $held ($held_bare of them without wiring), $boxes wire and via shapes fixed in [elapsed $start] s"

# held wiring fingerprint
proc fixed_wiring {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set text {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    append text "[$via getName] [$box getViaXY];"
                } else {
                    append text "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax];"
                }
            }
        }
        dict set shapes [$net getName] $text
    }
    return $shapes
}
set fixed [fixed_wiring $block]

# global route
set start [clock milliseconds]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
# Held wiring fills the gcells around the edit, so a route with overflow is tried once
# more with congestion allowed, and the detailed route decides.
if {[catch {global_route -congestion_report_file $stem.congestion.rpt} message]} {
    puts "route: global route failed ($message), trying again with congestion allowed"
    global_route -congestion_report_file $stem.congestion.rpt -allow_congestion
}
set guided {}
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        lappend guided [$net getName]
    }
}
foreach name $guided {
    if {![dict exists $changed $name]} {
        fail "global route gave guides to held net $name"
    }
}
puts "route: global route in [elapsed $start] s, [llength $guided] nets with guides"

# detailed route
# A pass that leaves violations removes the wires of the changed nets that they name and
# routes those nets again from fresh global routes, with another seed, because the same
# seed gives the same wires again.
proc violations {report changed} {
    if {![file exists $report]} {
        fail "the router wrote no report $report"
    }
    set count 0
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {![string match "srcs:*" $line] && ![string match "bbox*" $line] && $line ne ""} {
            fail "line not understood in $report: $line"
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $changed $name]} {
                dict set nets $name 1
            }
        }
    }
    close $file
    return [list $count $nets]
}

proc reroute {block names} {
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
    set start [clock milliseconds]
    set report $stem.drc_$pass.rpt
    file delete $report
    set seed {}
    if {$pass > 1} {
        set seed [list -or_seed $pass]
    }
    detailed_route -output_drc $report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1 {*}$seed
    lassign [violations $report $changed] drc_count drc_nets
    set antenna_count [check_antennas -report_file $stem.antenna_$pass.rpt]
    set antenna_nets {}
    dict for {name net} $changed {
        if {[check_antennas -net $name] > 0} {
            lappend antenna_nets $name
        }
    }
    puts "route: pass $pass in [elapsed $start] s, DRC violations after detailed route $drc_count,\
        antenna violations from check_antennas $antenna_count ([llength $antenna_nets] on changed nets)$antenna_note"
    if {$drc_count == 0 && $antenna_count == 0} {
        break
    }
    if {$pass == $passes} {
        break
    }
    if {$drc_count > 0 && [dict size $drc_nets] == 0} {
        fail "the violations in $report name no changed net"
    }
    # antennas are mended by moving wire to other layers, never by a diode
    set names [lsort -unique [concat [dict keys $drc_nets] $antenna_nets]]
    if {[llength $names] == 0} {
        fail "the antenna violations left are all on held nets"
    }
    puts "route: routing again [join $names {, }]"
    reroute $block $names
    if {[llength $antenna_nets] > 0} {
        repair_antennas -jumper_only
    }
}

# results
set unrouted {}
set routed 0
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    incr routed
    set lengths [dict create]
    set vias 0
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            incr vias
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer $length
    }
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend parts "$layer [format %.2f [expr {[dict get $lengths $layer] / double([$block getDbUnitsPerMicron])}]]"
    }
    puts "route: net $name, [format %.2f [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]] um, $vias vias, [join $parts {, }] um"
}
set rewired {}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        lappend rewired [$net getName]
    }
}
puts "route: nets routed $routed of [dict size $changed]"
if {$placed ne [placement $block]} {
    fail "cells were added, removed or moved"
}
if {$fixed ne [fixed_wiring $block]} {
    fail "the wiring of held or supply nets changed in the router"
}
puts "route: wiring of [dict size $fixed] held and supply nets unchanged"
if {[llength $rewired] > 0} {
    fail "held nets gained regular wiring: [lrange $rewired 0 9]"
}
if {[llength $unrouted] > 0} {
    fail "changed nets left without wiring: $unrouted"
}
if {$drc_count > 0} {
    fail "$drc_count routing violations left, see $report"
}
if {$antenna_count > 0} {
    fail "$antenna_count antenna violations left"
}

write_def $::env(ROUTE_DEF_OUT)
puts "route: wrote $::env(ROUTE_DEF_OUT)"
