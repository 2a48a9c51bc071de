# routed database of release 1.0
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells of the ECO logic
source $::env(ECO_CELLS)
source [file join [file dirname [file normalize [info script]]] route.tcl]

proc ::inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error ECO 1 "no instance $name in the routed database"
    }
    return $inst
}

proc ::pin_net {name pin} {
    set net [[[::inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 2 "$name/$pin has no net"
    }
    return $net
}

proc ::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# nets of release 1.0 that the ECO logic reads or replaces
# A source is a register's QN or an input buffer's output, and any buffered copy of it
# may serve. A D net is replaced at its register by the ECO logic's output.
set sources [dict create \
    core_rst_n [::pin_net {u_resets.core_rst$_DFF_P_} QN] \
    axil_rst_early_n [::pin_net {u_resets.axil_rst_early$_DFF_P_} QN] \
    frame_start_n [::pin_net {u_in.frame_start$_DFF_P_} QN] \
    m_axis_tvalid_n [::pin_net {u_out.m_axis_tvalid$_DFFE_PP_} QN] \
    m_axis_tuser_n [::pin_net {u_out.m_axis_tuser$_DFFE_PP_} QN] \
    read_address_full_n [::pin_net {u_axil.read_address_full$_DFF_P_} QN] \
    write_address_full_n [::pin_net {u_axil.write_address_full$_DFF_P_} QN] \
    write_data_full_n [::pin_net {u_axil.write_data_full$_DFF_P_} QN]]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set sources "read_word_n\[$bit\]" [::pin_net "u_axil.read_word\[$bit\]\$_DFFE_PP_" QN]
    dict set sources "write_word_n\[$bit\]" [::pin_net "u_axil.write_word\[$bit\]\$_DFFE_PP_" QN]
}
# m_axis_tready is taken behind its input buffer, because the pin's own net stays as built
set tready_port [$block findBTerm m_axis_tready]
set tready_buffers {}
foreach iterm [[$tready_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tready_buffers [$output getNet]
            }
        }
    }
}
if {[llength $tready_buffers] != 1} {
    utl::error ECO 3 "m_axis_tready drives [llength $tready_buffers] buffers, one was expected"
}
dict set sources m_axis_tready [lindex $tready_buffers 0]

set replaced [dict create \
    rresp_error {u_axil.s_axil_rresp[1]$_DFFE_PP_} \
    bresp_error {u_axil.s_axil_bresp[1]$_DFFE_PP_}]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set replaced "rdata\[$bit\]" "u_axil.s_axil_rdata\[$bit\]\$_DFFE_PP_"
}

# Signals that reach every part of the block give no hint of where a cell belongs.
set global_ports {core_clk core_rst_n axil_rst_early_n}

# Buffered copies of each source, found through buffers of the data nets. Each new pin
# takes the copy whose driver is nearest to it.
proc ::copies {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}
set source_copies [dict create]
dict for {port net} $sources {
    dict set source_copies $port [::copies $net]
}

# port of the ECO logic behind each pin name of the cell list
proc ::port_kind {port} {
    if {[dict exists $::sources $port]} {
        return source
    }
    if {[regexp {^(rdata|rresp_error|bresp_error)_next(\[\d+\])?$} $port -> base bit]} {
        return next
    }
    if {[regexp {^(rdata|rresp_error|bresp_error)_eco(\[\d+\])?$} $port -> base bit]} {
        return eco
    }
    if {$port eq "core_clk"} {
        return clock
    }
    return inner
}

proc ::replaced_register {port} {
    regexp {^(rdata|rresp_error|bresp_error)_(next|eco)(\[\d+\])?$} $port -> base kind bit
    return [dict get $::replaced "$base$bit"]
}

# targets
# A new cell goes to the mean place of the cells of release 1.0 that it joins. The
# counters and their incrementers join only each other, so they go beside the register
# that starts them: IN_FRAMES beside the frame-start flop of the input, OUT_FRAMES beside
# the tuser flop of the output.
set anchors [dict create \
    in [::center [::inst {u_in.frame_start$_DFF_P_}]] \
    out [::center [::inst {u_out.m_axis_tuser$_DFFE_PP_}]]]
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 32} {incr bit} {
    lassign [::center [::inst "u_axil.s_axil_rdata\[$bit\]\$_DFFE_PP_"]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
dict set anchors regs [list [expr {$sum_x / 32}] [expr {$sum_y / 32}]]

set targets [dict create]
foreach cell $eco_cells {
    lassign $cell name master group pins
    set points {}
    foreach {pin port} $pins {
        if {$port in $global_ports} {
            continue
        }
        switch [::port_kind $port] {
            source {
                lappend points [::center [::driver [dict get $sources $port]]]
            }
            next - eco {
                lappend points [::center [::inst [::replaced_register $port]]]
            }
        }
    }
    if {$group ne "regs" || [llength $points] == 0} {
        lappend points [dict get $anchors $group]
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set targets $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Routing follows the edits from here on.
global_route -start_incremental
set touched [dict create]

# The fill comes out for the placer and goes back once the repairs are routed. Where
# the gaps between cells stay as they were, it comes back cell for cell as it was.
remove_fillers

# cells and nets
# Each scan flop of the ECO is an SDFH, like the flops of release 1.0, whose SE and SI
# are joined below.
set inner_nets [dict create]
set new_flops {}
set placed_before [dict create]
set home [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getPlacementStatus]
    dict set home [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
foreach cell $eco_cells {
    lassign $cell name master_name group pins
    set master [$db findMaster $master_name]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.*)$} $master_name -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        lappend new_flops [list $name $group]
    }
    if {$master eq "NULL"} {
        utl::error ECO 5 "no master for $name ($master_name)"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        utl::error ECO 6 "$name exists already"
    }
    lassign [dict get $targets $name] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach {pin port} $pins {
        set iterm [$inst findITerm $pin]
        switch [::port_kind $port] {
            source {
                set best ""
                foreach net [dict get $source_copies $port] {
                    lassign [::center [::driver $net]] dx dy
                    set distance [expr {hypot($dx - $x, $dy - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set chosen $net
                    }
                }
                $iterm connect $chosen
                dict set touched [$chosen getName] $chosen
            }
            next {
                set net [::pin_net [::replaced_register $port] D]
                $iterm connect $net
                dict set touched [$net getName] $net
            }
            eco {
                if {![dict exists $inner_nets $port]} {
                    dict set inner_nets $port [odb::dbNet_create $block "eco1_[regsub -all {[\[\]]} $port _]"]
                }
                $iterm connect [dict get $inner_nets $port]
            }
            clock {
            }
            inner {
                if {![dict exists $inner_nets $port]} {
                    dict set inner_nets $port [odb::dbNet_create $block $port]
                }
                $iterm connect [dict get $inner_nets $port]
            }
        }
    }
}

# The D pin of each changed register moves from its old next-state net to the ECO's.
# The old net stays and feeds the ECO logic.
dict for {port register} $replaced {
    set iterm [[::inst $register] findITerm D]
    regexp {^(\w+)(\[\d+\])?$} $port -> base bit
    set eco_port "${base}_eco$bit"
    if {![dict exists $inner_nets $eco_port]} {
        utl::error ECO 7 "the ECO logic has no output $eco_port"
    }
    $iterm disconnect
    $iterm connect [dict get $inner_nets $eco_port]
}
puts "eco: [llength $eco_cells] cells added, [llength $new_flops] of them flops, [dict size $replaced] registers take a new next state"

# placement of the new cells
# Every other cell is locked while the placer legalizes, and gets its status back after.
foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved_before 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
        $inst setPlacementStatus [dict get $placed_before $name]
        if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $home $name]} {
            incr moved_before
        }
    }
}
if {$moved_before > 0} {
    utl::error ECO 10 "the placer moved $moved_before cells of release 1.0"
}
set moved 0
foreach cell $eco_cells {
    set name [lindex $cell 0]
    lassign [dict get $targets $name] x y
    lassign [::center [::inst $name]] px py
    set moved [expr {max($moved, hypot($px - $x, $py - $y))}]
}
puts [format "eco: new cells placed at most %.1f um from their targets" [expr {$moved / double($dbu)}]]


# clock
# Each new flop joins the nearest leaf net of the clk_core tree that no clock gate
# drives, as the flop that starts the input's frames does, and a leaf takes at most
# three new flops so that its delay barely moves.
proc ::clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [::driver $net]
        if {$inst eq "NULL"} {
            return [list [$net getName] $gated]
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
        } elseif {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
            return [list [$net getName] $gated]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [list [$net getName] $gated]
        }
        set net $input
    }
    utl::error ECO 8 "the clock path of [$net getName] does not end"
}

lassign [::clock_root [::pin_net {u_in.frame_start$_DFF_P_} CLK]] core_root gated
if {$gated} {
    utl::error ECO 9 "the frame-start flop is on a gated branch"
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $targets [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    dict lappend leaves [$net getName] [::center $inst]
}
set core_leaves {}
dict for {name points} $leaves {
    set net [$block findNet $name]
    lassign [::clock_root $net] root gated
    if {$root ne $core_root || $gated} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend core_leaves [list $net [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "eco: [llength $core_leaves] ungated leaf nets of the core clock (root $core_root)"
set taps [dict create]
foreach flop $new_flops {
    set name [lindex $flop 0]
    lassign [::center [::inst $name]] x y
    set best ""
    foreach leaf $core_leaves {
        lassign $leaf net lx ly
        if {[dict exists $taps [$net getName]] && [dict get $taps [$net getName]] >= 3} {
            continue
        }
        set distance [expr {hypot($lx - $x, $ly - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $net
        }
    }
    [[::inst $name] findITerm CLK] connect $chosen
    dict incr taps [$chosen getName]
    dict set touched [$chosen getName] $chosen
    puts [format "eco: %s on %s, %.1f um from the leaf's flops" $name [$chosen getName] [expr {$best / double($dbu)}]]
}

# scan
# The new flops of each counter form one run, ordered by nearest neighbour from the
# core flop nearest to them, and go into the chain just ahead of that flop: its SI net
# feeds the first new flop, and the last one feeds its SI. Each takes that flop's SE net.
foreach group {in out} {
    set members {}
    foreach flop $new_flops {
        if {[lindex $flop 1] eq $group} {
            lappend members [lindex $flop 0]
        }
    }
    if {[llength $members] == 0} {
        continue
    }
    lassign [::center [::inst [lindex $members 0]]] x y
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $targets [$inst getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set scan_in [[$inst findITerm SI] getNet]
        if {$clock eq "NULL" || $scan_in eq "NULL" || [lindex [::clock_root $clock] 0] ne $core_root} {
            continue
        }
        lassign [::center $inst] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set host $inst
        }
    }
    set order {}
    lassign [::center $host] x y
    while {[llength $members] > 0} {
        set best ""
        foreach name $members {
            lassign [::center [::inst $name]] fx fy
            set distance [expr {hypot($fx - $x, $fy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set next $name
            }
        }
        lappend order $next
        set members [lsearch -all -inline -exact -not $members $next]
        lassign [::center [::inst $next]] x y
    }
    set host_si [$host findITerm SI]
    set previous [$host_si getNet]
    dict set touched [$previous getName] $previous
    set scan_enable [[$host findITerm SE] getNet]
    dict set touched [$scan_enable getName] $scan_enable
    foreach name $order {
        set inst [::inst $name]
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
    }
    $host_si disconnect
    $host_si connect $previous
    puts "eco: [llength $order] flops of $group enter the chain ahead of [$host getName]"
}
global_connect

# routing
# Every net with a new or moved pin loses its wires and is routed again.
foreach cell $eco_cells {
    foreach iterm [[::inst [lindex $cell 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
::route 6_eco_1_edit
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_eco_1_edit.odb
puts "eco: edit done"
