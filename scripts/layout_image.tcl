# openroad -exit scripts/layout_image.tcl, with DEF_FILE, IMAGE_FILE and optionally VIEWS_DIR
# set; run with QT_QPA_PLATFORM=offscreen
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$project/views"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $views/isp_pll.lef
read_def $::env(DEF_FILE)

# The display controls need the GUI, which cannot write an image here, so the supply
# wires are dropped from this session to let the cells show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# With MARK_SPARES set, the signal wires are dropped as well and each spare group is
# marked by a placement blockage a few microns larger than the group.
if {[info exists ::env(MARK_SPARES)] && $::env(MARK_SPARES)} {
    set block [ord::get_db_block]
    set kept {}
    if {[info exists ::env(MARK_NETS)] && $::env(MARK_NETS) ne ""} {
        set file [open $::env(MARK_NETS)]
        foreach name [split [read $file] \n] {
            dict set kept $name 1
        }
        close $file
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL" && ![dict exists $kept [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
            set box [$inst getBBox]
            if {![dict exists $groups $group]} {
                dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign [dict get $groups $group] x0 y0 x1 y1
            dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    # MARK_USED names a list of used spares: only their groups are marked, and only the
    # wires of the nets in MARK_NETS are drawn.
    if {[info exists ::env(MARK_USED)] && $::env(MARK_USED) ne ""} {
        set used_groups {}
        set file [open $::env(MARK_USED)]
        foreach line [split [read $file] \n] {
            if {[regexp {^(spare_g[0-9]+)_} $line -> group]} {
                dict set used_groups $group 1
            }
        }
        close $file
        set groups [dict filter $groups script {group box} {dict exists $used_groups $group}]
    }
    dict for {group box} $groups {
        lassign $box x0 y0 x1 y1
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
            [expr {$y1 + $margin}]
    }
    puts "image: [dict size $groups] spare groups marked"
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(IMAGE_FILE)
