rtl/cells/cac_clock_gate.sv
tb/cell_models.sv
rtl/cac_pass_through.sv
tests/unit/control/pass_through_tb.sv
