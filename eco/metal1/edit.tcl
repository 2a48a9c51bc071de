# LOCK_LOST in spare cells
# The cone of the patched RTL as synthesized, mapped by hand onto the spare groups beside
# the register block. Every object is found by query, so the same edit runs on the routed
# database of release 1.4 and on a placed copy with spare cells and no clock tree.
if {[info exists ::env(METAL1_DB)]} {
    read_db $::env(METAL1_DB)
} else {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 6_0_start.odb 6_0_start.sdc
}
set block [ord::get_db_block]
set out_dir [expr {[info exists ::env(METAL1_OUT)] ? $::env(METAL1_OUT) : $::env(RESULTS_DIR)}]

# cells by name without escapes
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
}

proc cell {name} {
    if {![dict exists $::cells $name]} {
        utl::error ECO 101 "no cell $name"
    }
    return [dict get $::cells $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error ECO 102 "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# inputs of the cone
# Registers give QN alone, so the cone starts from the complements (n* and rw*, ww*).
set inputs [dict create]
foreach {label register pin} {
    nA u_resets.axil_rst$_DFF_P_ QN
    nE u_resets.axil_rst_early$_DFF_P_ QN
    nL u_resets.u_lock_sync.data_out$_DFF_P_ QN
    nraf u_axil.read_address_full$_DFF_P_ QN
    nwaf u_axil.write_address_full$_DFF_P_ QN
    nwdf u_axil.write_data_full$_DFF_P_ QN
    nws1 u_axil.write_strobe[1]$_DFFE_PP_ QN
    nwd13 u_axil.write_data[13]$_DFFE_PP_ QN
    old0 u_axil.s_axil_rdata[0]$_DFFE_PP_ D
    old13 u_axil.s_axil_rdata[13]$_DFFE_PP_ D
} {
    dict set inputs $label [pin_net [cell $register] $pin]
}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set inputs rw$bit [pin_net [cell "u_axil.read_word\[$bit\]\$_DFFE_PP_"] QN]
    dict set inputs ww$bit [pin_net [cell "u_axil.write_word\[$bit\]\$_DFFE_PP_"] QN]
}

# gates
# group, kind, index, output, inputs. H and L are the group's own ties. Where a kind is
# short, an AOI22 or OAI22 stands in for a NAND2 or NOR2 and an XOR2 or XNOR2 for an
# inverter, with the other inputs tied.
set gates {
    {39 sdfh 0 nP {D Dseen}}
    {39 sdfh 1 nS {D Dlost}}
    {39 inv 0 rst {A nA}}
    {39 inv 1 lock {A nL}}
    {39 nor2 0 Dseen {A rst B nL}}
    {39 nor2 1 fall {A nP B lock}}
    {39 or2 0 h {A fall B keep}}
    {39 and2 0 Dlost {A nA B h}}
    {39 xor2 0 nold0 {A old0 B H}}
    {39 xnor2 0 nold13 {A old13 B L}}
    {39 aoi22 0 nterm0 {A1 t0 A2 nE B1 L B2 L}}
    {39 oai22 0 nterm13 {A1 t2 A2 L B1 nE B2 L}}
    {39 nand2 0 D0 {A nold0 B nterm0}}
    {39 nand2 1 D13 {A nold13 B nterm13}}
    {09 nor2 0 rp {A nraf B wp}}
    {09 nand2 0 c {A rw5 B rw4}}
    {09 nand2 1 d {A rw3 B rw2}}
    {09 nor2 1 ru {A c B d}}
    {09 aoi22 0 k {A1 rp A2 ru B1 L B2 L}}
    {09 oai22 0 e {A1 rw1 A2 L B1 rw0 B2 L}}
    {09 or2 0 nt0 {A k B e}}
    {09 inv 0 t0 {A nt0}}
    {09 inv 1 w1 {A rw1}}
    {09 and2 0 g {A w1 B rw0}}
    {09 xor2 0 ll {A nS B H}}
    {40 nand2 0 a {A ww5 B ww4}}
    {40 nand2 1 b {A ww3 B ww2}}
    {40 nor2 0 x2 {A a B b}}
    {40 nor2 1 wp {A nwaf B nwdf}}
    {40 aoi22 0 sd {A1 nws1 A2 H B1 nwd13 B2 H}}
    {40 inv 0 w0 {A ww0}}
    {40 oai22 0 wlo {A1 ww1 A2 w0 B1 H B2 H}}
    {40 and2 0 s {A wp B sd}}
    {40 inv 1 ns {A s}}
    {21 nand2 0 v {A x2 B wlo}}
    {21 nor2 0 clear {A v B ns}}
    {21 nor2 1 keep {A nS B clear}}
    {21 nand2 1 m {A g B ll}}
    {21 aoi22 0 t2 {A1 k A2 H B1 m B2 H}}
}
set roles {
    nP "lock_seen register" nS "lock_lost register" rst "AXI reset" lock "lock"
    Dseen "lock_seen next state" fall "lock fall" h "fall or kept" Dlost "lock_lost next state"
    nold0 "ID read data, old term" nold13 "STATUS read data, old term" nterm0 "ID read term"
    nterm13 "LOCK_LOST read term" D0 "read data bit 0" D13 "read data bit 13"
    rp "read perform" c "read word bits 5:4 zero" d "read word bits 3:2 zero" ru "read word bits 5:2 zero"
    k "read perform of words 0 to 3" e "read word bits 1:0 zero" nt0 "read of ID" t0 "read of ID"
    w1 "read word bit 1" g "read word bits 1:0 are 2" ll "lock_lost"
    a "write word bits 5:4 zero" b "write word bits 3:2 zero" x2 "write word bits 5:2 zero"
    wp "write perform" sd "byte 1 strobe and data bit 13" w0 "write word bit 0"
    wlo "write word bits 1:0 are 2" s "write perform of bit 13" ns "write perform of bit 13"
    v "write word is 2" clear "LOCK_LOST clear" keep "lock_lost kept" m "lock_lost in STATUS read"
    t2 "LOCK_LOST read"
}

# spares and their ties
set changed [dict create]
set used {}
set outputs [dict create]
foreach gate $gates {
    lassign $gate group kind index output pins
    set inst [cell spare_g${group}_${kind}_$index]
    set ties($group,L) [pin_net [cell spare_g${group}_tielo_0] L]
    set ties($group,H) [pin_net [cell spare_g${group}_tiehi_0] H]
    if {[dict exists $outputs $output]} {
        utl::error ECO 103 "$output driven twice"
    }
    dict set outputs $output [list $inst [expr {$kind eq "sdfh" ? "QN" : "Y"}]]
    lappend used [list [$inst getName] [dict get $roles $output]]
}

# new nets, one for each gate output
# A flop's QN net is new as well, because the spare flop's output is unconnected.
proc net_of {label group} {
    if {$label in {H L}} {
        return $::ties($group,$label)
    }
    if {[dict exists $::inputs $label]} {
        return [dict get $::inputs $label]
    }
    if {![dict exists $::outputs $label]} {
        utl::error ECO 104 "nothing drives $label"
    }
    set name metal1_$label
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lassign [dict get $::outputs $label] inst pin
        connect $inst $pin $net
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        return
    }
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend ::touched_nets $touched
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

# Spare gates are dont_touch, which bars a new connection: the flag is lifted for the
# edit and set again after it.
set touched {}
set touched_nets {}
foreach gate $gates {
    lassign $gate group kind index output pins
    set inst [cell spare_g${group}_${kind}_$index]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend touched $inst
    }
}
foreach gate $gates {
    lassign $gate group kind index output pins
    set inst [cell spare_g${group}_${kind}_$index]
    net_of $output $group
    foreach {pin label} $pins {
        connect $inst $pin [net_of $label $group]
    }
}

# the read data registers take the new terms
# The old next state of each read data bit now feeds the spare OR term.
foreach {register label} {u_axil.s_axil_rdata[0]$_DFFE_PP_ D0 u_axil.s_axil_rdata[13]$_DFFE_PP_ D13} {
    connect [cell $register] D [net_of $label 39]
}

# clock, scan enable and scan chain 1
# The chain is traced from scan_in[1]. The two flops go in
# ahead of the register block's nearest staged register on the chain, and take its clock
# leaf and scan enable.
set flop_a [cell spare_g39_sdfh_0]
set flop_b [cell spare_g39_sdfh_1]
# The next scan input along a net, through buffers and inverters that the repair put in.
proc next_scan_input {net} {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set through {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" &&
                $inst ne $::flop_a && $inst ne $::flop_b} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB|DLY|DLL)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend through [$output getNet]
                    }
                }
            }
        }
        lappend queue {*}$through
    }
    return ""
}

set chain {}
set iterm [next_scan_input [[$block findBTerm "scan_in\[1\]"] getNet]]
while {$iterm ne ""} {
    lappend chain $iterm
    set iterm [next_scan_input [pin_net [$iterm getInst] QN]]
}
set chain_length [llength $chain]
lassign [$flop_a getLocation] x0 y0
set best ""
foreach iterm $chain {
    set inst [$iterm getInst]
    if {![string match {u_axil.staged_*} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
    }
}
if {$best eq ""} {
    utl::error ECO 105 "no staged register of the register block on scan chain 1"
}
set after [$best getInst]
set chain_in [$best getNet]
set clock_leaf [pin_net $after CLK]
set scan_enable [pin_net $after SE]
connect $after SI [net_of nS 39]
connect $flop_a SI $chain_in
connect $flop_b SI [net_of nP 39]
foreach flop [list $flop_a $flop_b] {
    connect $flop CLK $clock_leaf
    connect $flop SE $scan_enable
}
puts "eco: scan chain 1 held $chain_length flops, the spare flops go in ahead of [$after getName]\
    on clock [$clock_leaf getName]"

foreach object [concat $touched $touched_nets] {
    $object setDoNotTouch 1
}

# wires of the changed nets
set routed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed
    }
}
puts "eco: [llength $gates] spare cells used, [dict size $changed] nets changed, $routed of them had wires"

# records
set file [open [file join $out_dir metal1_spares_used.txt] w]
puts $file "# spare cells used by the metal-only change, written by eco/metal1/edit.tcl"
foreach entry [lsort -index 0 $used] {
    puts $file "[lindex $entry 0] [lindex $entry 1]"
}
close $file
# The checker pairs registers by name, so the proof of the edit names the two flops by
# the registers of the patched RTL that they hold.
set file [open [file join $out_dir metal1_registers.txt] w]
puts $file "# spare flops and the registers they hold, written by eco/metal1/edit.tcl"
puts $file "spare_g39_sdfh_0 u_axil.lock_seen\$_DFF_P_"
puts $file "spare_g39_sdfh_1 u_axil.lock_lost\$_DFFE_PP_"
close $file
# The database keeps its pins in the order that the LEF abstract follows, and a DEF
# lists them by name, so the order goes with the edit to the final database.
set file [open [file join $out_dir metal1_pins.txt] w]
puts $file "# pins of the start database in its order, written by eco/metal1/edit.tcl"
foreach bterm [$block getBTerms] {
    puts $file [$bterm getName]
}
close $file
set file [open [file join $out_dir metal1_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file

if {[info exists ::env(METAL1_DB)]} {
    write_db [file join $out_dir 6_metal1_1_edit.odb]
    write_def [file join $out_dir 6_metal1_1_edit.def]
    write_verilog [file join $out_dir 6_metal1_1_edit.v]
} else {
    write_db $::env(RESULTS_DIR)/6_metal1_1_edit.odb
    write_def $::env(RESULTS_DIR)/6_metal1_1_edit.def
}
puts "eco: edit done"
