# laypnr -exit tools/eqcheck/write_placed.tcl, with PLACED_DB and EQUIV_INPUTS set
read_db $::env(PLACED_DB)

# Tap cells have no logic view, so they stay out of both netlists.
set physical_only {TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_only $::env(EQUIV_INPUTS)/placed.v

# scan outputs off
# The reference ties scan_out low while the chains drive it, so the proof runs on a
# copy without these ports.
set block [ord::get_db_block]
foreach chain {0 1 2} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan_out\[$chain\] is missing from $::env(PLACED_DB)"
    }
    $port disconnect
    odb::dbBTerm_destroy $port
}
write_verilog -remove_cells $physical_only $::env(EQUIV_INPUTS)/placed_noscan.v
