rtl/cells/cac_clock_gate.sv
tb/cell_models.sv
tests/unit/control/clock_gate_order_tb.sv
