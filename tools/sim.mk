SIM_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(patsubst %/,%,$(dir $(SIM_TOOLS_DIR)))
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

FOURSTATE_SIM ?= poppy sim
SIM_SEED ?= 1

# RTL in the order of design.json, with the PLL stub left to its model
DESIGN_RTL = $(shell cd $(PROJECT_DIR) && $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.startswith('views/')))")
SIM_MODELS = tb/cell_models.sv tb/fakeram_256x64_model.sv tb/isp_pll_model.sv

FOURSTATE_DIR = $(PROJECT_DIR)/build/fourstate
FOURSTATE_BENCH = tests/fourstate/fourstate_tb.sv

.PHONY: four-state four-state-bad scan-flush scan-flush-bad

# four-state reset run on the RTL
four-state:
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(DESIGN_RTL) $(SIM_MODELS) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/files.f
	cd $(PROJECT_DIR) && set -o pipefail && $(FOURSTATE_SIM) -f $(FOURSTATE_DIR)/files.f --top fourstate_tb --seed $(SIM_SEED) \
	    2>&1 | tee $(FOURSTATE_DIR)/four-state.log | grep -v '^ *Time:'

# The same run on an RTL copy whose s_axil_bvalid flop has lost its reset. It passes
# only when the bench fails and names that output.
FOURSTATE_BAD_DIR = $(FOURSTATE_DIR)/bad
four-state-bad:
	@rm -rf $(FOURSTATE_BAD_DIR) && mkdir -p $(FOURSTATE_BAD_DIR)
	cd $(PROJECT_DIR) && cp --parents $(DESIGN_RTL) $(FOURSTATE_BAD_DIR)
	sed -i "/if (axil_rst_early)/,/end else/{/s_axil_bvalid <= 1'b0;/d}" $(FOURSTATE_BAD_DIR)/rtl/cac_axil_regs.sv
	! cmp -s $(PROJECT_DIR)/rtl/cac_axil_regs.sv $(FOURSTATE_BAD_DIR)/rtl/cac_axil_regs.sv
	@printf '%s\n' $(addprefix $(FOURSTATE_BAD_DIR)/,$(DESIGN_RTL)) $(SIM_MODELS) $(FOURSTATE_BENCH) > $(FOURSTATE_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(FOURSTATE_SIM) -f $(FOURSTATE_BAD_DIR)/files.f --top fourstate_tb --seed $(SIM_SEED) \
	    > $(FOURSTATE_BAD_DIR)/four-state.log 2>&1
	grep 's_axil_bvalid is x after its domain left reset' $(FOURSTATE_BAD_DIR)/four-state.log

# scan shift on the placed netlist
# The platform's cell models are the RVT ones, so the netlist copy takes their names.
SCAN_DIR = $(PROJECT_DIR)/build/scan
SCAN_NETLIST ?= $(PROJECT_DIR)/build/equiv/in/placed.v
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MODELS = tb/fakeram_256x64_model.sv tb/isp_pll_model.sv
SCAN_BENCH = tests/scan/scan_flush_tb.sv

scan-flush: equiv-inputs
	mkdir -p $(SCAN_DIR)
	cd $(PROJECT_DIR) && $(PYTHON) tests/scan/make_scan_bench.py $(SCAN_NETLIST) \
	    --out-netlist $(SCAN_DIR)/placed_sim.v --out-package $(SCAN_DIR)/scan_chains_pkg.sv
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MODELS) $(SCAN_DIR)/scan_chains_pkg.sv $(SCAN_DIR)/placed_sim.v $(SCAN_BENCH) \
	    > $(SCAN_DIR)/files.f
	cd $(PROJECT_DIR) && $(FOURSTATE_SIM) -nospecify -f $(SCAN_DIR)/files.f --top scan_flush_tb --seed $(SIM_SEED) \
	    > $(SCAN_DIR)/scan-flush.log 2>&1 || (grep -v '^ *Time:' $(SCAN_DIR)/scan-flush.log | tail -20; exit 1)
	grep -v '^ *Time:' $(SCAN_DIR)/scan-flush.log | tail -8

# The same shift with the scan input of one AXI chain flop left open, while the
# expected lengths come from the intact netlist. It passes only when the bench fails.
SCAN_BAD_DIR = $(SCAN_DIR)/bad
SCAN_CUT ?= 1:100
scan-flush-bad: equiv-inputs
	mkdir -p $(SCAN_BAD_DIR)
	cd $(PROJECT_DIR) && $(PYTHON) tests/scan/make_scan_bench.py $(SCAN_NETLIST) --cut $(SCAN_CUT) \
	    --out-netlist $(SCAN_BAD_DIR)/placed_sim.v --out-package $(SCAN_BAD_DIR)/scan_chains_pkg.sv
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MODELS) $(SCAN_BAD_DIR)/scan_chains_pkg.sv $(SCAN_BAD_DIR)/placed_sim.v $(SCAN_BENCH) \
	    > $(SCAN_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(FOURSTATE_SIM) -nospecify -f $(SCAN_BAD_DIR)/files.f --top scan_flush_tb --seed $(SIM_SEED) \
	    > $(SCAN_BAD_DIR)/scan-flush.log 2>&1
	grep -v '^ *Time:' $(SCAN_BAD_DIR)/scan-flush.log | tail -8
	grep -q 'scan-flush: chain 1 failed' $(SCAN_BAD_DIR)/scan-flush.log
