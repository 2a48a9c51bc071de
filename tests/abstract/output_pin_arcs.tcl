# usage: <timer> output_pin_arcs.tcl, from this folder; optional PLATFORM_DIR
# A block's check and delay arcs related to its output clock pin, with the clock
# created on that pin by the top. The setup and hold checks at data_in and both
# clock-to-output delays of data_out must show up in the paths below.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ}_RVT_SS_nldm_2*.lib*] {
    read_liberty $library
}
read_liberty output_pin_arcs.lib
read_verilog output_pin_arcs.v
link_design top

create_clock -name clk -period 1000 [get_pins u_block/clk_out]
set_propagated_clock [all_clocks]
set_clock_latency -source -early 57 [get_clocks clk]
set_clock_latency -source -late 66 [get_clocks clk]
set_assigned_delay -cell -from [get_pins u_tree/A] -to [get_pins u_tree/Y] 230

report_checks -path_delay max -through [get_pins u_block/data_in] -format full_clock_expanded
report_checks -path_delay min -through [get_pins u_block/data_in] -format full_clock_expanded
report_checks -path_delay max -to [get_pins u_capture/D] -format full_clock_expanded
report_checks -path_delay min -to [get_pins u_capture/D] -format full_clock_expanded
