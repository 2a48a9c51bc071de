# laypnr -exit tools/eqcheck/write_placed.tcl, with PLACED_DB and EQUIV_INPUTS set
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# registers named as in the reference
# EQUIV_RENAME names a file of "instance register" lines. The checker pairs registers by
# name, and found no partner by behaviour for spare flops that hold a new register.
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
    set file [open $::env(EQUIV_RENAME)]
    foreach line [split [read $file] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line instance register
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || $register eq ""} {
            error "cannot rename '$line' of $::env(EQUIV_RENAME)"
        }
        $inst rename $register
        puts "write_placed: $instance named $register"
    }
    close $file
}

# Tap cells have no logic view, so they stay out of both netlists.
set physical_only {TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_only $::env(EQUIV_INPUTS)/placed.v

# scan outputs off
# The reference ties scan_out low while the chains drive it, so the proof runs on a
# copy without these ports. A net that keeps a port's name is renamed, because the
# netlist writer refuses a net named as a bit of a port that is gone.
set scan_ports {}
foreach port [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
        lappend scan_ports $chain $port
    }
}
if {[llength $scan_ports] < 6} {
    error "found [expr {[llength $scan_ports] / 2}] scan_out ports in $::env(PLACED_DB), not 3 or more"
}
foreach {chain port} $scan_ports {
    set net [$port getNet]
    set name [$port getName]
    $port disconnect
    odb::dbBTerm_destroy $port
    if {$net ne "NULL" && [$net getName] eq $name} {
        $net rename "scan_out_chain_$chain"
    }
}
puts "write_placed: [expr {[llength $scan_ports] / 2}] scan_out ports removed"
write_verilog -remove_cells $physical_only $::env(EQUIV_INPUTS)/placed_noscan.v
