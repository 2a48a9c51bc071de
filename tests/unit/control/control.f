rtl/cells/cac_sync.sv
rtl/cells/cac_clock_gate.sv
rtl/cells/cac_clock_mux.sv
tb/cell_models.sv
tb/isp_pll_model.sv
rtl/cac_clocks.sv
rtl/cac_resets.sv
rtl/cac_axil_regs.sv
tests/unit/control/control_tb.sv
