# scan chains in clock order
# The chains were stitched by location before the tree existed, so many hops ran from
# a flop clocked early to one clocked later, and the hold repair put a buffer on most
# scan inputs. With the tree built, each chain is stitched again: the flops of one leaf
# driver stay together, ordered from the latest clock arrival to the earliest, and the
# leaf groups follow the same snake by location as before. Chain membership, the
# ports, the head and tail nets and the rule on the last flop stay as they were.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_clocks {clk_core clk_axil clk_fabric}

proc ::is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc ::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::early_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

proc ::later_hops {order threshold} {
    set count 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set skew [expr {[::early_arrival [lindex $order $index]] - [::early_arrival [lindex $order [expr {$index - 1}]]]}]
        if {$skew > $threshold} {
            incr count
        }
    }
    return $count
}

# present order
# Each flop's successor is the flop whose scan input hangs on its QN net, directly or
# behind repeaters that placement added.
proc ::scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {$depth < 32 && [::is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[::scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc ::present_order {chain members} {
    set block [ord::get_db_block]
    set first [::scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    set order {}
    while {[llength $first] == 1 && [dict exists $members [[lindex $first 0] getName]]
            && [llength $order] <= [dict size $members]} {
        lappend order [lindex $first 0]
        set first [::scan_loads [[[lindex $first 0] findITerm QN] getNet] 0]
    }
    if {[llength $order] != [dict size $members]} {
        utl::error FLW 980 "chain $chain: traced [llength $order] of [dict size $members] flops from scan_in"
    }
    return $order
}

# A chain of a chain table is traced from its scan_in alone: its members are the flops
# that the trace reaches, never those of a clock, since several chains share the core
# clock. The trace stops where a QN net reaches no further scan input.
proc ::traced_order {chain} {
    set block [ord::get_db_block]
    set first [::scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    set order {}
    set seen [dict create]
    while {[llength $first] == 1} {
        set inst [lindex $first 0]
        if {[dict exists $seen [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            utl::error FLW 983 "chain $chain: the trace from scan_in reaches [$inst getName] twice or off a scan flop"
        }
        dict set seen [$inst getName] 1
        lappend order $inst
        set first [::scan_loads [[$inst findITerm QN] getNet] 0]
    }
    if {[llength $first] > 1 || [llength $order] == 0} {
        utl::error FLW 980 "chain $chain: traced [llength $order] flops from scan_in, then [llength $first] scan inputs"
    }
    return $order
}

# leaf groups along the snake, each from its latest flop to its earliest; with a box,
# along the snake of that box (flow/scan_chains.tcl)
proc ::clock_order {order {box ""} {edge ""}} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {10.0 * $units}]
    set groups [dict create]
    foreach inst $order {
        # before the tree a clock port may drive the flops alone
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [::net_driver $clock_net]
        dict lappend groups [expr {$driver eq "" ? [$clock_net getName] : [[$driver getInst] getName]}] $inst
    }
    set keyed {}
    dict for {driver flops} $groups {
        set x 0.0
        set y 0.0
        foreach inst $flops {
            lassign [$inst getLocation] flop_x flop_y
            set x [expr {$x + double($flop_x) / [llength $flops]}]
            set y [expr {$y + double($flop_y) / [llength $flops]}]
        }
        if {$box ne ""} {
            lassign [::scan_snake_key $x $y $box $edge] row x
        } else {
            set row [expr {int($y / $band)}]
            if {$row % 2} {
                set x [expr {-$x}]
            }
        }
        set sorted [lmap entry [lsort -real -decreasing -index 0 \
            [lmap inst $flops {list [::early_arrival $inst] $inst}]] {lindex $entry 1}]
        lappend keyed [list $row $x $sorted]
    }
    set result {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend result {*}[lindex $entry 2]
    }
    return [list [dict size $groups] $result]
}

estimate_parasitics -placement
# With SCAN_CHAIN_TABLE the chains are those of the table, each traced from its scan_in;
# without it, chains 0, 1 and 2 hold the flops of clk_core, clk_axil and clk_fabric.
set table_order [expr {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""}]
if {$table_order} {
    source [file join [file dirname [file normalize [info script]]] scan_boxes.tcl]
    source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
    lassign [::scan_table_setup $block] table_chains table_boxes
    set chain_list [lmap entry $table_chains {dict get $entry index}]
    set traced [dict create]
} else {
    set chain_list {0 1 2}
    set members [dict create 0 {} 1 {} 2 {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
            continue
        }
        set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
        set chain [lsearch -exact $chain_clocks [lindex $clocks 0]]
        if {[llength $clocks] != 1 || $chain < 0} {
            utl::error FLW 981 "[$inst getName] is clocked by '$clocks'"
        }
        dict set members $chain [$inst getName] 1
    }
}

foreach chain $chain_list {
    if {$table_order} {
        set order [::traced_order $chain]
        foreach inst $order {
            if {[dict exists $traced [$inst getName]]} {
                utl::error FLW 984 "[$inst getName] is on chains [dict get $traced [$inst getName]] and $chain"
            }
            dict set traced [$inst getName] $chain
        }
        set before [::later_hops $order 15]
        if {[dict exists $table_boxes $chain]} {
            set entry [lindex $table_chains $chain]
            set extent [::scan_extent $order [dict get $table_boxes $chain]]
            lassign [::clock_order $order $extent [dict get $entry pins]] group_count new_order
        } else {
            lassign [::clock_order $order] group_count new_order
        }
    } else {
        set order [::present_order $chain [dict get $members $chain]]
        set before [::later_hops $order 15]
        lassign [::clock_order $order] group_count new_order
    }

    # A chain must not end on the first stage of a synchronizer, whose output may be
    # metastable at the scan output.
    set last [expr {[llength $new_order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $new_order $last] getName]]} {
        incr last -1
    }
    set new_order [concat [lreplace $new_order $last $last] [list [lindex $new_order $last]]]

    # head and tail
    # The head net feeds the first scan input now and keeps its driver. The tail is the
    # pin that leads to scan_out, a port or a repeater input, on the deepest net toward
    # the last flop that serves scan_out alone. Repair may share a repeater of the QN net
    # between scan_out and a functional load, and moving that repeater would rewire the
    # functional path, so the walk takes the tail no further than such a net.
    set head [[[lindex $order 0] findITerm SI] getNet]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set net [$tail getNet]
    set private 1
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [::net_driver $net]
        if {$driver eq "" || ![::is_repeater [$driver getInst]]} {
            break
        }
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {$loads + [llength [$net getBTerms]] > 1} {
            set private 0
        }
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        if {$private} {
            set tail $input
        }
        set net [$input getNet]
    }
    if {$driver eq "" || [$driver getInst] ne [lindex $order end] || [[$driver getMTerm] getName] ne "QN"} {
        utl::error FLW 982 "chain $chain: scan_out is not driven from [[lindex $order end] getName]/QN through repeaters"
    }

    # stitch again
    set old_nets {}
    foreach inst $order {
        set iterm [$inst findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    [[lindex $new_order 0] findITerm SI] connect $head
    for {set index 1} {$index < [llength $new_order]} {incr index} {
        set previous [lindex $new_order [expr {$index - 1}]]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$previous getName]_scan"]
            [$previous findITerm QN] connect $net
        }
        [[lindex $new_order $index] findITerm SI] connect $net
    }
    set tail_net [[[lindex $new_order end] findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block "[[lindex $new_order end] getName]_scan"]
        [[lindex $new_order end] findITerm QN] connect $tail_net
    }
    $tail disconnect
    $tail connect $tail_net

    # Repeaters that fed scan inputs alone now drive nothing and go.
    set removed 0
    set destroyed [dict create]
    foreach net $old_nets {
        if {$net eq "NULL" || [dict exists $destroyed $net]} {
            continue
        }
        while {1} {
            set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
            if {$loads > 0 || [llength [$net getBTerms]] > 0} {
                break
            }
            set driver [::net_driver $net]
            if {$driver eq "" || ![::is_repeater [$driver getInst]]} {
                break
            }
            set inst [$driver getInst]
            set input_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
            odb::dbInst_destroy $inst
            dict set destroyed $net 1
            odb::dbNet_destroy $net
            incr removed
            if {$input_net eq "NULL"} {
                break
            }
            set net $input_net
        }
    }

    estimate_parasitics -placement
    set after [::later_hops $new_order 15]
    puts [format "scan: chain %d, %d flops in %d leaf groups, hops clocked more than 15 ps later %d before, %d after, %d repeaters removed" \
        $chain [llength $new_order] $group_count $before $after $removed]
}

# every scan flop on one chain of the table
if {$table_order} {
    set off {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]
                && ![dict exists $traced [$inst getName]]} {
            lappend off [$inst getName]
        }
    }
    if {[llength $off] > 0} {
        utl::error FLW 985 "[llength $off] scan flops on no chain, such as [lindex $off 0]"
    }
    puts "scan: [dict size $traced] flops on [llength $chain_list] chains, every scan flop on one"
}
