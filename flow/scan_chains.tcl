# scan chains of a chain table
# The stitch after the first global placement and the order step after the tree, for a
# build with SCAN_CHAIN_TABLE (flow/scan_boxes.tcl must be sourced first).

# the table, the boxes and the balancing path of this build
proc ::scan_table_setup {block} {
    set chains [::scan_table_read $::env(SCAN_CHAIN_TABLE)]
    set boxes [::scan_boxes $block $chains $::env(MACRO_FIELD_TOP_ROOM)]
    return [list $chains $boxes [::scan_box_path $boxes $chains]]
}

# Manhattan distance from a point to a box, 0 inside it
proc ::scan_box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# the segment that two boxes share, as a degenerate box
proc ::scan_shared_edge {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 > $x1 || $y0 > $y1 || ($x0 < $x1 && $y0 < $y1)} {
        error "boxes $first and $second share no edge"
    }
    return [list $x0 $y0 $x1 $y1]
}

# the snake key of a point in a box: rows from the box's south edge, an even count about
# 10 um high, so that the chain leaves and comes back on the pin edge; the first row runs
# away from the pin edge and the next comes back toward it
proc ::scan_snake_key {x y box edge} {
    lassign $box x0 y0 x1 y1
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set rows [expr {2 * max(1, round(double($y1 - $y0) / (20.0 * $units)))}]
    set row [expr {int(double($y - $y0) * $rows / ($y1 - $y0))}]
    set row [expr {min(max($row, 0), $rows - 1)}]
    set away [expr {$edge eq "east" ? -$x : $x}]
    return [list $row [expr {$row % 2 ? -$away : $away}]]
}

# The snake of a chain spans its box's width and the height of its flops: balancing can
# move many flops across an edge, so that a chain's flops may stand beside its box.
proc ::scan_extent {flops box} {
    lassign $box x0 y0 x1 y1
    set low ""
    set high ""
    foreach inst $flops {
        set y [lindex [$inst getLocation] 1]
        if {$low eq "" || $y < $low} {
            set low $y
        }
        if {$high eq "" || $y > $high} {
            set high $y
        }
    }
    return [list $x0 $low $x1 [expr {$high + 1}]]
}

# a chain in snake order, from a list of flops
proc ::scan_snake_order {flops box edge} {
    set box [::scan_extent $flops $box]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list {*}[::scan_snake_key $x $y $box $edge] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# the order of a chain that stands in no region: the released snake over the die, in
# 10 um bands from the south edge
proc ::scan_die_order {flops} {
    set band [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A chain must not end on the first stage of a synchronizer, whose output may be
# metastable at the scan output, so the last flop that is none moves to the end.
proc ::scan_safe_end {order chain} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < 0 || [string match *first_stage* [[lindex $order $last] getName]]} {
        utl::error FLW 971 "chain $chain has no flop to end on"
    }
    return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

proc ::scan_stitch_table {block} {
    lassign [::scan_table_setup $block] chains boxes path
    set units [$block getDbUnitsPerMicron]

    # members by clock, and the core flops by box
    set by_clock [dict create]
    set core_clock ""
    foreach chain $chains {
        set clock [dict get $chain clock]
        if {[dict get $chain half] eq "-"} {
            if {[dict exists $by_clock $clock]} {
                utl::error FLW 972 "two chains without a region on $clock"
            }
            dict set by_clock $clock [dict get $chain index]
        } elseif {$core_clock eq ""} {
            set core_clock $clock
        } elseif {$core_clock ne $clock} {
            utl::error FLW 972 "region chains on $core_clock and $clock"
        }
    }
    set members [dict create]
    foreach chain $chains {
        dict set members [dict get $chain index] {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
            continue
        }
        set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            utl::error FLW 970 "[$inst getName] is clocked by '$clocks'"
        }
        set clock [lindex $clocks 0]
        if {[dict exists $by_clock $clock]} {
            dict lappend members [dict get $by_clock $clock] $inst
            continue
        }
        if {$clock ne $core_clock} {
            utl::error FLW 970 "[$inst getName] is clocked by '$clocks'"
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        foreach index $path {
            set distance [::scan_box_distance $x $y [dict get $boxes $index]]
            if {$best eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            if {$distance == 0} {
                break
            }
        }
        dict lappend members $best $inst
    }

    # balance
    # The targets: an equal share, and one flop more for the first boxes of the path
    # while a remainder is left. The flow across each edge of the path is the running
    # excess of the boxes before it. A box gives the flops nearest the shared edge.
    set total 0
    foreach index $path {
        incr total [llength [dict get $members $index]]
    }
    set share [expr {$total / [llength $path]}]
    set remainder [expr {$total % [llength $path]}]
    set excess 0
    set flows {}
    set position 0
    foreach index [lrange $path 0 end-1] {
        set target [expr {$share + ($position < $remainder ? 1 : 0)}]
        set excess [expr {$excess + [llength [dict get $members $index]] - $target}]
        lappend flows $excess
        incr position
    }
    puts "scan: [llength $path] regions, $total core flops, before balancing [join [lmap index $path {format %d:%d $index [llength [dict get $members $index]]}] { }]"
    proc ::scan_move {members from to count boxes} {
        set edge [::scan_shared_edge [dict get $boxes $from] [dict get $boxes $to]]
        set flops [dict get $members $from]
        if {[llength $flops] < $count} {
            utl::error FLW 973 "region $from holds [llength $flops] flops and should give $count to region $to"
        }
        set keyed [lmap inst $flops {
            lassign [$inst getLocation] x y
            list [::scan_box_distance $x $y $edge] [$inst getName] $inst
        }]
        set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
        dict set members $to [concat [dict get $members $to] [lrange $sorted 0 [expr {$count - 1}]]]
        dict set members $from [lrange $sorted $count end]
        puts "scan: region $from gives $count flops to region $to"
        return $members
    }
    # forward flows first, each box passing on what the one before gave it, then the
    # backward flows from the end of the path
    for {set edge 0} {$edge < [llength $flows]} {incr edge} {
        set flow [lindex $flows $edge]
        if {$flow > 0} {
            set members [::scan_move $members [lindex $path $edge] [lindex $path [expr {$edge + 1}]] $flow $boxes]
        }
    }
    for {set edge [expr {[llength $flows] - 1}]} {$edge >= 0} {incr edge -1} {
        set flow [lindex $flows $edge]
        if {$flow < 0} {
            set members [::scan_move $members [lindex $path [expr {$edge + 1}]] [lindex $path $edge] [expr {-$flow}] $boxes]
        }
    }
    puts "scan: after balancing [join [lmap index $path {format %d:%d $index [llength [dict get $members $index]]}] { }]"

    # order and stitch
    foreach chain $chains {
        set index [dict get $chain index]
        set flops [dict get $members $index]
        if {[llength $flops] == 0} {
            utl::error FLW 974 "chain $index has no flop"
        }
        if {[dict exists $boxes $index]} {
            set order [::scan_snake_order $flops [dict get $boxes $index] [dict get $chain pins]]
        } else {
            set order [::scan_die_order $flops]
        }
        set order [::scan_safe_end $order $index]

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 975 "chain $index has no scan ports"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        # The RTL ties scan_out low, and global placement has buffered the port. The
        # port buffer takes the last flop, and the tie cell that fed it alone goes.
        set tied [$scan_out getNet]
        set port_buffer ""
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set port_buffer [$iterm getInst]
                }
            }
        }
        if {$port_buffer ne "" && [llength [$tied getITerms]] == 1} {
            set input [$port_buffer findITerm A]
            set old_net [$input getNet]
            $input disconnect
            $input connect $net
            if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
                set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $loads] == 0} {
                    foreach iterm [$old_net getITerms] {
                        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                            odb::dbInst_destroy [$iterm getInst]
                        }
                    }
                    if {[llength [$old_net getITerms]] == 0} {
                        odb::dbNet_destroy $old_net
                    }
                }
            }
            puts [format "scan: chain %d on %s, %d flops, from %s to %s" $index [dict get $chain clock] \
                [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
            continue
        }
        if {$tied ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match TIELO* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        # Global placement buffered every output port but these, which a tie cell drove,
        # so each gets a port buffer of its own, at the core's edge beside its pin.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        if {$port_net eq "NULL"} {
            utl::error FLW 976 "a net scan_out\[$index\] stands already"
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $scan_out connect $port_net
        set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "scan: chain %d on %s, %d flops, from %s to %s" $index [dict get $chain clock] \
            [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    global_connect
}
