# gatesyn tools/synth.tcl OUT_DIR [SOURCE_DIR [VIEWS_DIR [SDC [LOGIC_VT]]]]
# LOGIC_VT is LVT (the default) or "LVT SLVT", which lets the logic take SLVT cells too.
lassign $argv out_dir source_dir views_dir constraints logic_vt
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[SOURCE_DIR \[VIEWS_DIR \[SDC \[LOGIC_VT\]\]\]\]"
}
if {$logic_vt eq ""} {
    set logic_vt LVT
}
if {$logic_vt ni {LVT {LVT SLVT}}} {
    error "LOGIC_VT is '$logic_vt', not LVT or 'LVT SLVT'"
}
if {$source_dir eq ""} {
    set source_dir [file normalize [file join [file dirname [info script]] ..]]
}
if {$views_dir eq ""} {
    set views_dir $source_dir/views
}
if {$constraints eq ""} {
    set constraints [file normalize [file join [file dirname [info script]] .. constraints isp_cac_func.sdc]]
}
file mkdir $out_dir

set_thread_count 4

# libraries
# LVT carries the flops and the logic. The RVT buffer library is read only for the
# driving cell of the constraints and is barred from use. With LOGIC_VT "LVT SLVT"
# the SLVT logic libraries are read as well and the logic may take their cells.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASR* *_R}
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
if {$logic_vt eq "LVT"} {
    lappend dont_use *_SL
} else {
    lappend logic_libs \
        $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
read_liberty -dont_use $dont_use [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    {*}$logic_libs \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $views_dir/isp_pll_SS.lib \
    $lib_dir/fakeram_256x64.lib]
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
if {$logic_vt ne "LVT"} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    {*}$cell_lefs \
    $platform/lef/fakeram_256x64.lef \
    $views_dir/isp_pll.lef]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources
set sources [list $source_dir/rtl/cac_pkg.sv]
foreach file [lsort [glob $source_dir/rtl/*.sv]] {
    if {[file tail $file] ne "cac_pkg.sv"} {
        lappend sources $file
    }
}
lappend sources {*}[lsort [glob $source_dir/rtl/cells/*.sv]] $views_dir/isp_pll.v
read_rtl -top isp_cac -blackbox isp_pll {*}$sources

# registers keep their names and values, so the equivalence check and the scan
# scripts find every flop of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $out_dir/stages

write_netlist $out_dir/isp_cac.v
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
