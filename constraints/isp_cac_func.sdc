# times in ps, loads in fF

# core clock
create_clock -name clk_core -period 1000 [get_pins u_pll/CLKOUT]

# forwarded core clock
# isp_clk is tapped right after the test clock mux, ahead of the trunk. Its latency at
# the pin must stay within about 70 ps, so the neighboring stages can balance to it.
create_generated_clock -name clk_core_out -source [get_pins u_pll/CLKOUT] -master_clock clk_core \
    -divide_by 1 [get_ports isp_clk]

# axi clock
# The gate passes every second core edge and opens for half a core cycle, which makes
# a 2 ns clock with a 25% duty cycle (edges 1, 2 and 5 of clk_core).
create_generated_clock -name clk_axil -source [get_pins u_pll/CLKOUT] -master_clock clk_core \
    -edges {1 2 5} [get_pins u_clocks.u_axil_gate.u_cell/GCLK]
create_generated_clock -name clk_axil_out -source [get_pins u_clocks.u_axil_gate.u_cell/GCLK] \
    -master_clock clk_axil -divide_by 1 [get_ports axil_aclk]

# fabric and reference clocks
create_clock -name clk_fabric -period 909.1 [get_ports fabric_clk]
create_clock -name clk_ref -period 10000 [get_ports pll_ref_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_core_out clk_axil clk_axil_out clk_ref}]
set_clock_uncertainty -setup 27 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [all_clocks]

# No path joins the core and AXI clocks, the fabric clock and the PLL reference, so
# no clock groups are declared. A path that joins them later is timed and shows up.

# functional mode
# In operation test_mode and scan_en are held low, so the mux passes the PLL clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has one typical view for every corner, so its own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# The block's timing view is written without the driving cell, which its model would
# count into every input arc; the ISP top brings its own drivers.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel input
set core_outside [at_mean_arrival clk_core]
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_outside -max 450 $pixel_in
set_input_delay {*}$core_outside -min 0 $pixel_in
set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# pixel output
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$core_outside -max 400 $pixel_out
set_output_delay {*}$core_outside -min 0 $pixel_out
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# pass-through
set fabric_outside [at_mean_arrival clk_fabric]
set fabric_in [get_ports {ptn_data[*] ptn_strb[*] ptn_valid ptn_rst_n pts_credit}]
set fabric_out [get_ports {pts_data[*] pts_strb[*] pts_valid ptn_credit}]
set_input_delay {*}$fabric_outside -max 500 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max 500 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# axi4-lite, against axil_aclk at its pin
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay -clock clk_axil_out -max 1000 $axil_in
set_input_delay -clock clk_axil_out -min 0 $axil_in
set_output_delay -clock clk_axil_out -max 1000 $axil_out
set_output_delay -clock clk_axil_out -min 0 $axil_out

# straps
# The straps hold still while the PLL runs and reach nothing but the PLL. They take the
# reference clock and the shift mode's share, 40% of its period.
set straps [get_ports {pll_refdiv[*] pll_fbdiv[*] pll_postdiv[*]}]
set_input_delay -clock clk_ref -max 4000 $straps
set_input_delay -clock clk_ref -min 0 $straps

# scan
# scan_in reaches only SI pins, which scan_en keeps out of this mode, and scan_out is
# the last flop of a chain. The ports take the share of the shift mode, 40% of the
# period, so that none is left open.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fabric_outside -max 364 [get_ports {scan_in[2]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$fabric_outside -max 364 [get_ports {scan_out[2]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[2]}]

# resets
# Both resets are asynchronous at the pins and pass a two-flop synchronizer, so only
# the wire to the first stage is bounded, to one core period. The bound needs a clock
# at the port to start from, or the first stages stay untimed.
set async_resets [get_ports {core_rst_n axil_aresetn}]
set_input_delay -clock clk_core 0 $async_resets
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# LOCK starts at the PLL's REFCLK pin in its view. Lock rises long after the straps
# settle and is synchronized on clk_core, so it gets the same bound as the resets and
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/REFCLK]
set_false_path -hold -from [get_pins u_pll/REFCLK]
