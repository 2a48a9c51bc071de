# usage: sourced by flow/views.tcl once the timing model is written, with $out and $corner set

# port arcs against the clock pins of the block's neighbors
# The model writer makes arcs only against clocks that start at a port, and leaves the
# block's derates out of them, so these ports get their arcs here and the writer's are
# dropped. Each arc counts from the clock's arrival at its pin, and a forwarded pin's own
# latency from u_pll/CLKOUT is given once, in the clock latency file.
set arc_groups {
    isp_clk clk_core_out
    {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_in[0]}
    {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready scan_out[0]}
    axil_aclk clk_axil_out
    {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
        s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[1]}
    {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
        s_axil_rresp[*] s_axil_rvalid scan_out[1]}
    fabric_clk clk_fabric
    {ptn_data[*] ptn_strb[*] ptn_valid ptn_rst_n pts_credit scan_in[2]}
    {pts_data[*] pts_strb[*] pts_valid ptn_credit scan_out[2]}
}

# chains of the chain table
# Each chain's ports move to the group of the pin that its clock leaves the block by.
if {[info exists ::env(SCAN_CHAIN_TABLE)] && $::env(SCAN_CHAIN_TABLE) ne ""} {
    source $project/flow/scan_boxes.tcl
    if {[catch {::scan_table_read $::env(SCAN_CHAIN_TABLE)} chains]} {
        puts "Error: $chains"
        exit 1
    }
    set scan_pins {clk_core isp_clk clk_axil axil_aclk clk_fabric fabric_clk}
    foreach pin [dict values $scan_pins] {
        set scan_inputs($pin) {}
        set scan_outputs($pin) {}
    }
    foreach chain $chains {
        set index [dict get $chain index]
        set clock [dict get $chain clock]
        if {![dict exists $scan_pins $clock]} {
            puts "Error: $::env(SCAN_CHAIN_TABLE): chain $index has clock $clock, which leaves the block by no pin"
            exit 1
        }
        foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
            if {[llength [get_ports -quiet $name]] != 1} {
                puts "Error: chain $index of $::env(SCAN_CHAIN_TABLE) has no port $name"
                exit 1
            }
        }
        lappend scan_inputs([dict get $scan_pins $clock]) "scan_in\[$index\]"
        lappend scan_outputs([dict get $scan_pins $clock]) "scan_out\[$index\]"
    }
    set table_groups {}
    foreach {pin clock inputs outputs} $arc_groups {
        set inputs [concat [lsearch -all -inline -not -glob $inputs scan_in*] $scan_inputs($pin)]
        set outputs [concat [lsearch -all -inline -not -glob $outputs scan_out*] $scan_outputs($pin)]
        lappend table_groups $pin $clock $inputs $outputs
    }
    set arc_groups $table_groups
}

# The top brings its own uncertainty, so none is counted here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set arc_inputs {}
set arc_outputs {}
set arc_clocked {}
foreach {pin clock inputs outputs} $arc_groups {
    set_input_delay -clock $clock 0 [get_ports $inputs]
    set_output_delay -clock $clock 0 [get_ports $outputs]
    set period [get_property [get_clocks $clock] period]
    foreach port [concat [get_ports $inputs] [get_ports $outputs]] {
        set arc_pin([get_full_name $port]) [list $pin $period]
        if {$pin eq "fabric_clk"} {
            lappend arc_clocked $port
        }
    }
    lappend arc_inputs {*}[get_ports $inputs]
    lappend arc_outputs {*}[get_ports $outputs]
}
foreach port [get_ports -quiet {scan_in[*] scan_out[*]}] {
    if {![info exists arc_pin([get_full_name $port])]} {
        puts "Error: scan port [get_full_name $port] is in no arc group"
        exit 1
    }
}

# sweep of clock slew, input slew and output load
# Each step sets one slew on every input and one load on every output; the two sets of
# paths share no port, so one timing update serves both. The slew at the forwarded
# pins does not reach the block, so only the ports on fabric_clk take the clock slew
# as a second variable.
set arc_transitions {0 5 10 20 40 80 160 320}
set arc_loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set input_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set output_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
    slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
foreach clock_transition $arc_transitions {
    set_input_transition $clock_transition [get_ports fabric_clk]
    set ports [expr {$clock_transition == 0 ? [concat $arc_inputs $arc_outputs] : $arc_clocked}]
    foreach transition $arc_transitions load $arc_loads {
        set_input_transition $transition $arc_inputs
        set_load $load $arc_outputs
        foreach port $ports {
            set name [get_full_name $port]
            set properties [expr {[get_property $port direction] eq "input" ? $input_properties : $output_properties}]
            foreach property $properties {
                lappend row($name,$property) [get_property $port $property]
            }
        }
    }
    foreach key [array names row] {
        lappend measured($key) $row($key)
    }
    array unset row
}
set_input_transition 0 [get_ports fabric_clk]

# values of one table, one row for each clock slew
# A transition that reaches no check reads INF at every step and gets no table.
proc ::arc_values {rows scale offset} {
    set result {}
    foreach row $rows {
        set values {}
        foreach value $row {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                return {}
            }
            lappend values [format %.2f [expr {$scale * $value + $offset}]]
        }
        lappend result $values
    }
    return $result
}

proc ::arc_table {kind template index rows} {
    upvar #0 arc_transitions transitions
    if {![llength $rows]} {
        return {}
    }
    set lines [list "        $kind\($template\) \{"]
    if {[llength $rows] == 1} {
        lappend lines "          index_1(\"[join $index ,]\");" "          values(\"[join [lindex $rows 0] ,]\");"
    } else {
        lappend lines "          index_1(\"[join $transitions ,]\");" "          index_2(\"[join $index ,]\");"
        set quoted [lmap values $rows { string cat \" [join $values ,] \" }]
        lappend lines "          values([join $quoted ", \\\n                 "]);"
    }
    lappend lines "        \}"
    return $lines
}

# timing groups of one port, given the pin's own capacitance
# Setup counts from the next edge, so setup = period - slack and hold = -slack. The
# clock-to-output delay is period - slack late and the slack itself early.
proc ::arc_groups_of {name direction capacitance} {
    upvar #0 measured measured arc_pin arc_pin arc_transitions transitions arc_loads loads
    lassign $arc_pin($name) pin period
    set suffix [expr {[llength $measured($name,slack_max_rise)] > 1 ? "_2d" : ""}]
    set lines {}
    if {$direction eq "input"} {
        foreach {type side scale offset} [list setup_rising max -1 $period hold_rising min -1 0] {
            set tables {}
            foreach edge {rise fall} {
                lappend tables {*}[::arc_table ${edge}_constraint port_transition$suffix $transitions \
                    [::arc_values $measured($name,slack_${side}_$edge) $scale $offset]]
            }
            if {[llength $tables]} {
                lappend lines "      timing() \{" "        related_pin : \"$pin\";" \
                    "        timing_type : $type;" {*}$tables "      \}"
            }
        }
        return $lines
    }
    set index [lmap load $loads { format %.4f [expr {$load + $capacitance}] }]
    # the early group carries an sdf_cond, as the model writer's groups do
    foreach {side scale offset condition} [list min 1 0 {"1'b1"} max -1 $period {}] {
        set tables {}
        foreach edge {rise fall} {
            set delays [::arc_values $measured($name,slack_${side}_$edge) $scale $offset]
            if {[llength $delays]} {
                lappend tables {*}[::arc_table cell_$edge port_load$suffix $index $delays] \
                    {*}[::arc_table ${edge}_transition port_load$suffix $index \
                        [::arc_values $measured($name,slew_${side}_$edge) 1 0]]
            }
        }
        if {![llength $tables]} {
            continue
        }
        lappend lines "      timing() \{" "        related_pin : \"$pin\";" "        timing_type : rising_edge;"
        if {$condition ne ""} {
            lappend lines "        sdf_cond : $condition;"
        }
        lappend lines {*}$tables "      \}"
    }
    return $lines
}

# edit of the written model
# The writer's own groups on these pins are dropped, and the new ones take their place.
set model_file $out/isp_cac_$corner.lib
set model [open $model_file r]
set model_lines [split [read -nonewline $model] \n]
close $model

set edited {}
set templates_added 0
set arc_ports 0
set pin_name ""
set dropping 0
foreach line $model_lines {
    if {!$templates_added && [regexp {^\s*lu_table_template\(} $line]} {
        lappend edited "  lu_table_template(port_transition) \{" \
            "    variable_1 : constrained_pin_transition;" \
            "    index_1(\"[join $arc_transitions ,]\");" "  \}" \
            "  lu_table_template(port_load) \{" \
            "    variable_1 : total_output_net_capacitance;" \
            "    index_1(\"[join $arc_loads ,]\");" "  \}" \
            "  lu_table_template(port_transition_2d) \{" \
            "    variable_1 : related_pin_transition;" \
            "    variable_2 : constrained_pin_transition;" \
            "    index_1(\"[join $arc_transitions ,]\");" \
            "    index_2(\"[join $arc_transitions ,]\");" "  \}" \
            "  lu_table_template(port_load_2d) \{" \
            "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            "    index_1(\"[join $arc_transitions ,]\");" \
            "    index_2(\"[join $arc_loads ,]\");" "  \}"
        set templates_added 1
    }
    if {$pin_name eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name] && [info exists arc_pin($name)]} {
        set pin_name $name
        set arc_seen($name) 1
        set pin_depth 0
        set pin_direction ""
        set pin_capacitance ""
    }
    if {$pin_name eq ""} {
        lappend edited $line
        continue
    }
    set depth_change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin_depth == 1 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set dropping 1
    }
    incr pin_depth $depth_change
    if {$dropping} {
        if {$pin_depth == 1} {
            set dropping 0
        }
        continue
    }
    regexp {^\s*direction : (\w+);} $line -> pin_direction
    regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> pin_capacitance
    if {$pin_depth == 0} {
        if {$pin_direction eq "" || $pin_capacitance eq ""} {
            puts "Error: pin $pin_name of the model has no direction or capacitance"
            exit 1
        }
        set groups [::arc_groups_of $pin_name $pin_direction $pin_capacitance]
        if {[llength $groups]} {
            lappend edited {*}$groups
            incr arc_ports
        } else {
            puts "views: $pin_name reaches no check, no arc"
        }
        set pin_name ""
    }
    lappend edited $line
}
if {!$templates_added} {
    puts "Error: the model written for $corner has no table template"
    exit 1
}
foreach name [array names arc_pin] {
    if {![info exists arc_seen($name)]} {
        puts "Error: the model written for $corner has no pin $name"
        exit 1
    }
}

set model [open $model_file.arcs w]
puts $model [join $edited \n]
close $model
file rename -force $model_file.arcs $model_file
puts "views: port arcs against isp_clk, axil_aclk and fabric_clk for $arc_ports ports"
