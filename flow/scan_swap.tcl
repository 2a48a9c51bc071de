# scan flops
# Each DFFHQN becomes the SDFH of the same drive. SDFH has only QN, like DFFHQN, so
# the functional polarity stays and the shift data inverts at every flop. SI stays
# open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    utl::error FLW 920 "scan_en has no net"
}
set scan_enable [$scan_enable getNet]

# The masters differ in their pins, so each flop is rebuilt: a scan flop takes its
# place, pins and name, and the old one goes.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# flops left without a scan twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        utl::error FLW 923 "[$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped for scan flops"
