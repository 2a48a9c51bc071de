# gatesyn tools/eco_synth.tcl OUT_DIR SOURCE TOP SDC
# Synthesizes a functional ECO's logic with the libraries and rules of the block's own
# synthesis, so that its cells can join the routed database.
lassign $argv out_dir source top sdc
if {$sdc eq ""} {
    error "usage: gatesyn tools/eco_synth.tcl OUT_DIR SOURCE TOP SDC"
}
file mkdir $out_dir

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASR* *_R *_SL}
read_liberty -dont_use $dont_use [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top $top $source

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc $sdc

synthesize

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/timing.txt
