rtl/cac_pkg.sv
rtl/cac_axil_regs.sv
rtl/cac_clocks.sv
rtl/cac_displace.sv
rtl/cac_frame_ctrl.sv
rtl/cac_gather.sv
rtl/cac_interp.sv
rtl/cac_line_buffer.sv
rtl/cac_pass_through.sv
rtl/cac_resets.sv
rtl/cac_stream_in.sv
rtl/cac_stream_out.sv
rtl/cac_window.sv
rtl/isp_cac.sv
rtl/cells/cac_clock_gate.sv
rtl/cells/cac_clock_mux.sv
rtl/cells/cac_sram_256x64.sv
rtl/cells/cac_sync.sv
tb/cell_models.sv
tb/fakeram_256x64_model.sv
tb/isp_pll_model.sv
tb/isp_cac_tb.sv
