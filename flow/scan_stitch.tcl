# chains of a chain table
# With SCAN_CHAIN_TABLE the core flops join chains by the region they stand in, so they
# are stitched once global placement has placed them among the pins (flow/scan_chains.tcl,
# from the placement checks). The quick placement below, without pins and timing, put
# some flops up to 200 um from where the final placement puts them, so regions taken
# from it held flops from all over the die.
if {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""} {
    puts "scan: chains of $::env(SCAN_CHAIN_TABLE) are stitched after global placement"
    return
}

# first placement
# The pins are placed by the floorplan, so the flow skips its own placement here. The
# chains need places, so one quick placement without timing is made first.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# chains by clock
# Chain 0 takes the flops of clk_core, chain 1 those of clk_axil and chain 2 those of
# clk_fabric, so no chain crosses a clock and none needs a lockup latch.
set chain_clocks {clk_core clk_axil clk_fabric}
set members {0 {} 1 {} 2 {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    set chain [lsearch -exact $chain_clocks [lindex $clocks 0]]
    if {[llength $clocks] != 1 || $chain < 0} {
        utl::error FLW 970 "[$inst getName] is clocked by '$clocks'"
    }
    dict lappend members $chain $inst
}

# order by place
# Each chain runs through bands 10 um high, west to east in one band and back in the
# next, from the south edge up. The second sort keeps the x order within a band,
# because Tcl's sort is stable.
set units [$block getDbUnitsPerMicron]
set band [expr {10.0 * $units}]
proc snake_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

foreach chain {0 1 2} {
    set keyed [lmap inst [dict get $members $chain] {list {*}[snake_key $inst $band] $inst}]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # A chain must not end on the first stage of a synchronizer, whose output may be
    # metastable at the scan output, so the last flop that is none moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < 0 || [string match *first_stage* [[lindex $order $last] getName]]} {
        utl::error FLW 971 "chain $chain has no flop to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # stitch
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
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

    # The RTL ties scan_out low. The tie cell goes and the port takes the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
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
    $scan_out connect $net
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" $chain [lindex $chain_clocks $chain] \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
