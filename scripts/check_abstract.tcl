# usage: ABSTRACT_VIEW=model|netlist ABSTRACT_CORNER=SS|FF ABSTRACT_HANDOFF=dir ABSTRACT_OUT=dir <tool> check_abstract.tcl
# optional: ABSTRACT_MODEL (a Liberty model in place of the hand-off one), PLATFORM_DIR, VIEWS_DIR,
#           ABSTRACT_CORE_PERIOD (the core clock's period in ps, 1000 unless set; the AXI clock's is twice it)
# The model session runs first; the netlist session compares with its slacks.
set project [file dirname [file dirname [file normalize [info script]]]]
foreach name {ABSTRACT_VIEW ABSTRACT_CORNER ABSTRACT_HANDOFF ABSTRACT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set view $::env(ABSTRACT_VIEW)
set corner $::env(ABSTRACT_CORNER)
if {$view ni {model netlist} || $corner ni {SS TT FF}} {
    puts "Error: ABSTRACT_VIEW is $view and ABSTRACT_CORNER $corner, not model or netlist and SS, TT or FF"
    exit 1
}
set handoff $::env(ABSTRACT_HANDOFF)
set out $::env(ABSTRACT_OUT)
set model_file [expr {[info exists ::env(ABSTRACT_MODEL)] && $::env(ABSTRACT_MODEL) ne ""
    ? $::env(ABSTRACT_MODEL) : "$handoff/isp_cac_$corner.lib"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]
set tolerance 5.0
set core_period [expr {[info exists ::env(ABSTRACT_CORE_PERIOD)] && $::env(ABSTRACT_CORE_PERIOD) ne ""
    ? $::env(ABSTRACT_CORE_PERIOD) : 1000}]
file mkdir $out

foreach file [list $model_file $handoff/isp_cac_$corner.clocks $handoff/isp_cac.v $handoff/isp_cac.spef] {
    if {![file readable $file]} {
        puts "Error: $file is missing"
        exit 1
    }
}

# clock latencies of the corner
set clocks_file [open $handoff/isp_cac_$corner.clocks r]
foreach line [split [read -nonewline $clocks_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\w+) (-?[0-9]+\.[0-9]+)$} $line -> key value]} {
        puts "Error: $handoff/isp_cac_$corner.clocks: unparsed line '$line'"
        exit 1
    }
    set latency($key) $value
}
close $clocks_file
foreach key {isp_clk_pin_early isp_clk_pin_late axil_aclk_pin_early axil_aclk_pin_late clk_core_flop_mean} {
    if {![info exists latency($key)]} {
        puts "Error: $handoff/isp_cac_$corner.clocks gives no $key"
        exit 1
    }
}

# The neighbors' tree is built to the mean arrival at the core flops less the isp_clk
# latency, as the integration notes prescribe (section "Clocks at the ISP top").
set tree_delay [expr {$latency(clk_core_flop_mean) - $latency(isp_clk_pin_late)}]

# ports of the block
set ports {}
set netlist [open $handoff/isp_cac.v r]
set in_module 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^module isp_cac\M} $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
        if {$high ne "" && $low != 0} {
            puts "Error: bus $name of isp_cac does not end at bit 0"
            exit 1
        }
        if {$high eq ""} {
            lappend ports [list $name $direction]
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports [list "$name\[$bit\]" $direction]
            }
        }
        set width($name) [expr {$high eq "" ? 0 : $high + 1}]
    } elseif {$in_module && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $netlist
if {[llength $ports] < 100} {
    puts "Error: found [llength $ports] ports of isp_cac in $handoff/isp_cac.v"
    exit 1
}

# port groups and the clock of each group's register
# Each scan chain's ports go with the tree that clocks the chain, and "-" gets no register.
set scan_groups {
    {scan_in[0] scan_out[0]}                 scan    isp
    {scan_in[1] scan_out[1]}                 scan    axil
    {scan_in[2] scan_out[2]}                 scan    fabric
}

# chains of the chain table
if {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""} {
    source $project/flow/scan_boxes.tcl
    if {[catch {::scan_table_read $::env(SCAN_CHAIN_TABLE)} chains]} {
        puts "Error: $chains"
        exit 1
    }
    set scan_trees {clk_core isp clk_axil axil clk_fabric fabric}
    set scan_groups {}
    foreach chain $chains {
        set index [dict get $chain index]
        set clock [dict get $chain clock]
        if {![dict exists $scan_trees $clock]} {
            puts "Error: $::env(SCAN_CHAIN_TABLE): chain $index has clock $clock, which clocks no tree of the top"
            exit 1
        }
        foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
            if {[lsearch -exact -index 0 $ports $name] < 0} {
                puts "Error: chain $index of $::env(SCAN_CHAIN_TABLE) has no port $name in $handoff/isp_cac.v"
                exit 1
            }
        }
        lappend scan_groups [list "scan_in\[$index\]" "scan_out\[$index\]"] scan [dict get $scan_trees $clock]
    }
}

set port_groups [concat $scan_groups {
    {s_axis_* m_axis_*}                      pixel   isp
    {s_axil_*}                               axi     axil
    {ptn_* pts_*}                            pass    fabric
    {pll_refdiv* pll_fbdiv* pll_postdiv*}    strap   ref
    {core_rst_n axil_aresetn}                reset   -
    {test_mode scan_en}                      static  -
    {fabric_clk pll_ref_clk scan_clk isp_clk axil_aclk} clock -
}]
# Ports that are timed in neither view, with the reason.
set untimed_reasons {
    {pll_refdiv* pll_fbdiv* pll_postdiv*} "the straps reach only the PLL, whose view has no check on them"
    {s_axil_araddr[0] s_axil_araddr[1] s_axil_awaddr[0] s_axil_awaddr[1]} "the byte address bits have no load inside the block"
}
# Brackets in a pattern stand for themselves.
proc ::match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            return 1
        }
    }
    return 0
}

set clock_net(isp) isp_tree_clk
set clock_net(axil) axil_tree_clk
set clock_net(fabric) fabric_clk
set clock_net(ref) pll_ref_clk
set registered {}
foreach port $ports {
    lassign $port name direction
    set group ""
    foreach {patterns port_group clock} $port_groups {
        if {[::match_any $name $patterns]} {
            set group $port_group
            break
        }
    }
    if {$group eq ""} {
        puts "Error: port $name of isp_cac is in no group"
        exit 1
    }
    set port_group_of($name) $group
    if {$clock ne "-"} {
        lappend registered [list $name $direction $clock]
    }
}

# ISP top
# A launch register drives each timed input and a capture register takes each timed
# output. The top's own pins are the block's input clocks, resets and test controls.
# Each forwarded clock feeds one buffer, which stands for the top's tree: the isp_clk
# tree has the prescribed insertion delay, and the AXI4-Lite master sits at its pin.
proc ::register_name {prefix port} {
    return "${prefix}_[string map {[ _ ] _} $port]"
}
set top_inputs {fabric_clk pll_ref_clk scan_clk core_rst_n axil_aresetn test_mode scan_en}
set top_file $out/isp_top_${view}_$corner.v
set top [open $top_file w]
puts $top "module isp_top ([join $top_inputs {, }]);"
foreach name $top_inputs {
    puts $top "  input $name;"
}
set connections {}
foreach name [lsort [array names width]] {
    if {$name ni $top_inputs} {
        puts $top [expr {$width($name) ? "  wire \[[expr {$width($name) - 1}]:0\] $name;" : "  wire $name;"}]
    }
    lappend connections ".$name\($name\)"
}
puts $top "  wire isp_tree_clk, axil_tree_clk;"
puts $top "  isp_cac u_cac ([join $connections {, }]);"
puts $top "  BUFx16f_ASAP7_75t_SL u_isp_tree (.A(isp_clk), .Y(isp_tree_clk));"
puts $top "  BUFx16f_ASAP7_75t_SL u_axil_tree (.A(axil_aclk), .Y(axil_tree_clk));"
# nodes of each net between the top and the block, the top's driver first
set top_nets {}
dict set top_nets isp_clk [list "u_cac:isp_clk O" "u_isp_tree:A I"]
dict set top_nets axil_aclk [list "u_cac:axil_aclk O" "u_axil_tree:A I"]
dict set top_nets fabric_clk [list "fabric_clk I" "u_cac:fabric_clk I"]
dict set top_nets pll_ref_clk [list "pll_ref_clk I" "u_cac:pll_ref_clk I"]
foreach port $registered {
    lassign $port name direction clock
    if {$direction eq "input"} {
        set register($name) [::register_name launch $name]
        puts $top "  DFFHQNx1_ASAP7_75t_L $register($name) (.CLK($clock_net($clock)), .QN($name));"
        dict set top_nets $name [list "$register($name):QN O" "u_cac:$name I"]
    } else {
        set register($name) [::register_name capture $name]
        puts $top "  DFFHQNx1_ASAP7_75t_L $register($name) (.CLK($clock_net($clock)), .D($name));"
        dict set top_nets $name [list "u_cac:$name O" "$register($name):D I"]
    }
    if {$clock in {fabric ref}} {
        dict lappend top_nets $clock_net($clock) "$register($name):CLK I"
    }
}
puts $top "endmodule"
close $top

# libraries and design
set libraries [lsort [concat \
    [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] \
    [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]]]
if {[llength $libraries] != 10} {
    puts "Error: found [llength $libraries] cell libraries for $corner, not 10"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
if {$view eq "model"} {
    read_liberty $model_file
} else {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $views/isp_pll_$corner.lib
    read_verilog $handoff/isp_cac.v
}
read_verilog $top_file
link_design isp_top

# clocks
if {$view eq "model"} {
    create_clock -name clk_core -period $core_period [get_pins u_cac/isp_clk]
    set_clock_latency -source -early $latency(isp_clk_pin_early) [get_clocks clk_core]
    set_clock_latency -source -late $latency(isp_clk_pin_late) [get_clocks clk_core]
    create_clock -name clk_axil -period [expr {2 * $core_period}] -waveform [list 0 [expr {$core_period / 2.0}]] \
        [get_pins u_cac/axil_aclk]
    set_clock_latency -source -early $latency(axil_aclk_pin_early) [get_clocks clk_axil]
    set_clock_latency -source -late $latency(axil_aclk_pin_late) [get_clocks clk_axil]
} else {
    create_clock -name clk_core -period $core_period [get_pins u_cac/u_pll/CLKOUT]
    create_generated_clock -name clk_axil -source [get_pins u_cac/u_pll/CLKOUT] -master_clock clk_core \
        -edges {1 2 5} [get_pins {u_cac/u_clocks.u_axil_gate.u_cell/GCLK}]
}
create_clock -name clk_fabric -period 909.1 [get_ports fabric_clk]
create_clock -name clk_ref -period 10000 [get_ports pll_ref_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_axil clk_ref}]
set_clock_uncertainty -setup 27 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [all_clocks]
set_assigned_delay -cell -from [get_pins u_isp_tree/A] -to [get_pins u_isp_tree/Y] $tree_delay
set_assigned_delay -cell -from [get_pins u_axil_tree/A] -to [get_pins u_axil_tree/Y] 0

# derates
# The model's arcs already hold the block's derates, so its own instance takes none.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$view eq "model"} {
    set_timing_derate -cell_delay -early 1.0 [get_cells u_cac]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_cac]
} else {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    # The timer joins the block's parasitics to a top driver or load only through a net
    # of the top, so every net across the boundary gets one, of negligible resistance.
    # The forwarded clock pins carry 5 fF in all, the load that the block's constraints
    # and its views assume.
    set pin_load [expr {5.0 - [get_property [lindex [get_lib_pins */BUFx16f_ASAP7_75t_SL/A] 0] capacitance]}]
    set spef [open $out/isp_top_$corner.spef w]
    puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"isp_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    dict for {net nodes} $top_nets {
        set load [expr {$net in {isp_clk axil_aclk} ? $pin_load * 1e-3 : 0.0}]
        puts $spef "*D_NET $net $load\n*CONN"
        foreach node $nodes {
            puts $spef [expr {[string first : [lindex $node 0]] < 0 ? "*P $node" : "*I $node"}]
        }
        set root [lindex $nodes 0 0]
        puts $spef "*CAP\n1 $root $load\n*RES"
        set count 0
        foreach node [lrange $nodes 1 end] {
            puts $spef "[incr count] $root [lindex $node 0] 0.001"
        }
        puts $spef "*END\n"
    }
    close $spef
    read_spef $out/isp_top_$corner.spef
    read_spef -path u_cac $handoff/isp_cac.spef
}

# slacks
# An input's slack is read at its launch register's output, which drives that port
# alone, and an output's at its capture register's input.
set slack_file $out/slacks_${view}_$corner.txt
set slacks [open $slack_file w]
puts $slacks "# port group setup hold, in ps; none where no check is reached"
foreach port $registered {
    lassign $port name direction
    set pin [get_pins $register($name)/[expr {$direction eq "input" ? "QN" : "D"}]]
    set row "$name $port_group_of($name)"
    foreach property {slack_max slack_min} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            append row [format " %.2f" $value]
        } else {
            append row " none"
        }
    }
    puts $slacks $row
}
close $slacks
puts "abstract: wrote $slack_file"
if {$view eq "model"} {
    exit 0
}

# comparison with the model
proc ::read_slacks {file} {
    if {![file readable $file]} {
        puts "Error: $file is missing"
        exit 1
    }
    set channel [open $file r]
    set result {}
    foreach line [split [read -nonewline $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+) (\w+) (-?[0-9]+\.[0-9]+|none) (-?[0-9]+\.[0-9]+|none)$} $line -> name group setup hold]} {
            puts "Error: $file: unparsed line '$line'"
            exit 1
        }
        dict set result $name [list $group $setup $hold]
    }
    close $channel
    return $result
}
set model_slacks [::read_slacks $out/slacks_model_$corner.txt]
set netlist_slacks [::read_slacks $slack_file]

set failures {}
foreach name [lsort -dictionary [dict keys $netlist_slacks]] {
    lassign [dict get $netlist_slacks $name] group netlist_setup netlist_hold
    if {![dict exists $model_slacks $name]} {
        lappend failures "$name: not in the model's timing"
        continue
    }
    lassign [dict get $model_slacks $name] - model_setup model_hold
    set reason ""
    foreach {patterns text} $untimed_reasons {
        if {[::match_any $name $patterns]} {
            set reason $text
        }
    }
    foreach check {setup hold} model [list $model_setup $model_hold] netlist [list $netlist_setup $netlist_hold] {
        if {$reason ne ""} {
            if {$model ne "none" || $netlist ne "none"} {
                lappend failures "$name: $check slack $model with the model and $netlist with the netlist, where $reason"
            }
            continue
        }
        if {$model eq "none" || $netlist eq "none"} {
            lappend failures "$name: no $check slack with the [expr {$model eq "none" ? "model" : "netlist"}]"
            continue
        }
        set gap [expr {$model - $netlist}]
        if {![info exists worst($group,$check)] || abs($gap) > abs([lindex $worst($group,$check) 0])} {
            set worst($group,$check) [list $gap $name]
        }
        if {abs($gap) > $tolerance} {
            lappend failures [format "%s: %s slack %.2f with the model, %.2f with the netlist, %+.2f ps apart" \
                $name $check $model $netlist $gap]
        }
    }
    dict unset model_slacks $name
}
foreach name [dict keys $model_slacks] {
    lappend failures "$name: not in the netlist's timing"
}

puts [format "abstract: %s, model %s against the routed netlist, tree delay %.1f ps" \
    $corner $model_file $tree_delay]
puts [format "%-8s %6s  %-34s %-34s" group ports "worst setup gap (model - netlist)" "worst hold gap"]
foreach group {pixel axi pass scan strap} {
    set count 0
    dict for {name values} $netlist_slacks {
        if {[lindex $values 0] eq $group} {
            incr count
        }
    }
    set row [format "%-8s %6d " $group $count]
    foreach check {setup hold} {
        if {[info exists worst($group,$check)]} {
            append row [format " %-34s" [format "%+.2f ps (%s)" {*}$worst($group,$check)]]
        } else {
            append row [format " %-34s" "not timed"]
        }
    }
    puts $row
}
set unregistered {}
foreach port $ports {
    set name [lindex $port 0]
    if {[lsearch -exact -index 0 $registered $name] < 0} {
        lappend unregistered $name
    }
}
puts "not compared (no register in the top): [join $unregistered {, }]"
foreach failure $failures {
    puts "FAIL $failure"
}
puts "abstract: $corner: [dict size $netlist_slacks] ports compared, [llength $failures] failed"
exit [expr {[llength $failures] ? 1 : 0}]
