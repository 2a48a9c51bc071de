# times in ps, loads in fF

# scan clock
# In shift the test clock mux passes scan_clk, and the AXI clock gate passes every
# edge because its test enable is scan_en. Every clock runs at 100 MHz.
create_clock -name clk_scan -period 10000 [get_ports scan_clk]

# forwarded core clock
create_generated_clock -name clk_core_out -source [get_ports scan_clk] -master_clock clk_scan \
    -divide_by 1 [get_ports isp_clk]

# axi clock
# With its test enable high the gate is a plain buffer of the scan clock. The clock is
# named on its output, because a timer passes no edge through a gate whose enable is
# held.
create_generated_clock -name clk_axil -source [get_pins u_clocks.u_axil_gate.u_cell/CLK] \
    -master_clock clk_scan -divide_by 1 -combinational [get_pins u_clocks.u_axil_gate.u_cell/GCLK]
create_generated_clock -name clk_axil_out -source [get_pins u_clocks.u_axil_gate.u_cell/GCLK] \
    -master_clock clk_axil -divide_by 1 [get_ports axil_aclk]

# fabric and reference clocks
create_clock -name clk_fabric -period 10000 [get_ports fabric_clk]
create_clock -name clk_ref -period 10000 [get_ports pll_ref_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# No path joins the core and AXI clocks, the fabric clock and the PLL reference, so
# no clock groups are declared. A path that joins them later is timed and shows up.

# shift mode
# The tester holds test_mode and scan_en high while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has one typical view for every corner, so its own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core side ports, 40% of the period
set scan_outside [at_mean_arrival clk_scan]
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready
    scan_in[0] scan_in[1]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast
    scan_out[0] scan_out[1]}]
set_input_delay {*}$scan_outside -max 4000 $core_in
set_input_delay {*}$scan_outside -min 0 $core_in
set_output_delay {*}$scan_outside -max 4000 $core_out
set_output_delay {*}$scan_outside -min 0 $core_out

# axi4-lite ports, 40% of the period, against axil_aclk at its pin as in the
# functional mode: the register master runs from the forwarded AXI clock in test
# too. Counted from the core flops' mean arrival instead, the inputs reached the AXI
# registers, which sit behind the clock gate, about 30 ps before their clock.
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay -clock clk_axil_out -max 4000 $axil_in
set_input_delay -clock clk_axil_out -min 0 $axil_in
set_output_delay -clock clk_axil_out -max 4000 $axil_out
set_output_delay -clock clk_axil_out -min 0 $axil_out

# fabric side ports, 40% of the period
set fabric_outside [at_mean_arrival clk_fabric]
set fabric_in [get_ports {ptn_data[*] ptn_strb[*] ptn_valid ptn_rst_n pts_credit scan_in[2]}]
set fabric_out [get_ports {pts_data[*] pts_strb[*] pts_valid ptn_credit scan_out[2]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max 4000 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# straps, 40% of the reference period
set straps [get_ports {pll_refdiv[*] pll_fbdiv[*] pll_postdiv[*]}]
set_input_delay -clock clk_ref -max 4000 $straps
set_input_delay -clock clk_ref -min 0 $straps

# resets
# Both resets are asynchronous at the pins and pass a two-flop synchronizer, so only
# the wire to the first stage is bounded, to one core period. The bound needs a clock
# at the port to start from, or the first stages stay untimed.
set async_resets [get_ports {core_rst_n axil_aresetn}]
set_input_delay -clock clk_scan 0 $async_resets
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# LOCK starts at the PLL's REFCLK pin in its view. Lock rises long after the straps
# settle and is synchronized in the core domain, so it gets the same bound as the
# resets and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/REFCLK]
set_false_path -hold -from [get_pins u_pll/REFCLK]
