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

.PHONY: four-state four-state-bad meeting-probe meeting-probe-bad meetings-bad scan-flush scan-flush-netlist \
    scan-flush-bad scan-flush-netlist-bad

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

# meeting probe
# The sign-off bench with a second top that watches inside the design. Every meeting trial of
# the tests below must meet in one core cycle where the bench aims it, and nowhere else.
PROBE_DIR = $(PROJECT_DIR)/build/probe
PROBE_BENCH = tb/isp_cac_tb.sv tests/probe/meeting_probe.sv
PROBE_TESTS = axil meetings
PROBE_SIM = $(FOURSTATE_SIM) --top isp_cac_tb --top meeting_probe --seed $(SIM_SEED)

meeting-probe:
	@mkdir -p $(PROBE_DIR)
	@printf '%s\n' $(DESIGN_RTL) $(SIM_MODELS) $(PROBE_BENCH) > $(PROBE_DIR)/files.f
	cd $(PROJECT_DIR) && for test in $(PROBE_TESTS); do \
	    $(PROBE_SIM) -f $(PROBE_DIR)/files.f +test=$$test > $(PROBE_DIR)/$$test.log 2>&1 \
	        || { grep -v '^ *Time:' $(PROBE_DIR)/$$test.log | tail -20; exit 1; }; \
	    grep -q '^BENCH PASS' $(PROBE_DIR)/$$test.log; \
	    grep -E '^probe: [1-9][0-9]* trials, [1-9][0-9]* aimed and met, [0-9]+ apart as aimed, 0 faults' \
	        $(PROBE_DIR)/$$test.log | sed "s/^/$$test: /"; \
	done

# The meetings test on a bench copy that aims its W1C trials one core cycle late. It passes
# only when the probe finds an aimed trial that did not meet.
PROBE_BAD_DIR = $(PROBE_DIR)/bad_aim
meeting-probe-bad:
	@rm -rf $(PROBE_BAD_DIR) && mkdir -p $(PROBE_BAD_DIR)
	sed 's/localparam int MEET_CLEAR = 1;/localparam int MEET_CLEAR = 2;/' $(PROJECT_DIR)/tb/isp_cac_tb.sv \
	    > $(PROBE_BAD_DIR)/isp_cac_tb.sv
	! cmp -s $(PROJECT_DIR)/tb/isp_cac_tb.sv $(PROBE_BAD_DIR)/isp_cac_tb.sv
	@printf '%s\n' $(DESIGN_RTL) $(SIM_MODELS) $(PROBE_BAD_DIR)/isp_cac_tb.sv tests/probe/meeting_probe.sv \
	    > $(PROBE_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(PROBE_SIM) -f $(PROBE_BAD_DIR)/files.f +test=meetings > $(PROBE_BAD_DIR)/meetings.log 2>&1
	grep '^probe: trial [0-9]* (clear) aimed at one core cycle, and both requests acted together in 0 cycles' \
	    $(PROBE_BAD_DIR)/meetings.log

# The meetings test on an RTL copy in which a W1C write wins over an error event of the same
# core cycle. It passes only when the bench fails on that meeting.
MEETINGS_BAD_DIR = $(PROBE_DIR)/bad_rtl
meetings-bad:
	@rm -rf $(MEETINGS_BAD_DIR) && mkdir -p $(MEETINGS_BAD_DIR)
	cd $(PROJECT_DIR) && cp --parents $(DESIGN_RTL) $(MEETINGS_BAD_DIR)
	sed -i 's/status_errors <= (status_errors & ~clear_now) | error_events;/status_errors <= (status_errors | error_events) \& ~clear_now;/' \
	    $(MEETINGS_BAD_DIR)/rtl/cac_axil_regs.sv
	! cmp -s $(PROJECT_DIR)/rtl/cac_axil_regs.sv $(MEETINGS_BAD_DIR)/rtl/cac_axil_regs.sv
	@printf '%s\n' $(addprefix $(MEETINGS_BAD_DIR)/,$(DESIGN_RTL)) $(SIM_MODELS) tb/isp_cac_tb.sv > $(MEETINGS_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(FOURSTATE_SIM) -f $(MEETINGS_BAD_DIR)/files.f --top isp_cac_tb --seed $(SIM_SEED) +test=meetings \
	    > $(MEETINGS_BAD_DIR)/meetings.log 2>&1
	grep '\[clear\] beat 1 core cycles after the W1C write: ERR_NO_SOF reads 0, expected 1' $(MEETINGS_BAD_DIR)/meetings.log

# scan shift on the placed netlist
# The platform's cell models are the RVT ones, so the netlist copy takes their names.
SCAN_DIR = $(PROJECT_DIR)/build/scan
SCAN_NETLIST ?= $(PROJECT_DIR)/build/equiv/in/placed.v
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MODELS = tb/fakeram_256x64_model.sv tb/isp_pll_model.sv
SCAN_BENCH = tests/scan/scan_flush_tb.sv

scan-flush: equiv-inputs
	$(MAKE) --no-print-directory scan-flush-netlist

# The same on the netlist that SCAN_NETLIST names, with no step before it, so that the
# checks of one layout never rebuild another's. SCAN_SPARES_USED names the list of spare
# cells that a metal-only change uses, whose flops then count as scan flops. It is a
# variable of its own, and never taken from SPARE_USED, because a list given to one
# release must not reach the scan flush of the releases before it. SCAN_CHAIN_TABLE
# names the chain table of a build with more than the released three chains.
SCAN_SPARES_USED ?=
SCAN_CHAIN_TABLE ?=
SCAN_TABLE_OPTION = $(if $(SCAN_CHAIN_TABLE),--chain-table $(abspath $(SCAN_CHAIN_TABLE)))
scan-flush-netlist:
	test -s $(SCAN_NETLIST)
	$(if $(SCAN_SPARES_USED),test -s $(SCAN_SPARES_USED))
	$(if $(SCAN_CHAIN_TABLE),test -s $(SCAN_CHAIN_TABLE))
	mkdir -p $(SCAN_DIR)
	cd $(PROJECT_DIR) && $(PYTHON) tests/scan/make_scan_bench.py $(SCAN_NETLIST) \
	    $(if $(SCAN_SPARES_USED),--spares-used $(abspath $(SCAN_SPARES_USED))) $(SCAN_TABLE_OPTION) \
	    --out-netlist $(SCAN_DIR)/placed_sim.v --out-package $(SCAN_DIR)/scan_chains_pkg.sv
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MODELS) $(SCAN_DIR)/scan_chains_pkg.sv $(SCAN_DIR)/placed_sim.v $(SCAN_BENCH) \
	    > $(SCAN_DIR)/files.f
	cd $(PROJECT_DIR) && $(FOURSTATE_SIM) -nospecify -f $(SCAN_DIR)/files.f --top scan_flush_tb --seed $(SIM_SEED) \
	    > $(SCAN_DIR)/scan-flush.log 2>&1 || (grep -v '^ *Time:' $(SCAN_DIR)/scan-flush.log | tail -20; exit 1)
	grep -v '^ *Time:' $(SCAN_DIR)/scan-flush.log | $(if $(SCAN_CHAIN_TABLE),grep '^scan-flush: ',tail -8)

# The same shift with the scan input of one flop left open (by default on the AXI
# chain), while the expected lengths come from the intact netlist. It passes only when
# the bench fails on the chain that SCAN_CUT names.
SCAN_BAD_DIR = $(SCAN_DIR)/bad
SCAN_CUT ?= 1:100
SCAN_CUT_CHAIN = $(firstword $(subst :, ,$(SCAN_CUT)))
scan-flush-bad: equiv-inputs
	$(MAKE) --no-print-directory scan-flush-netlist-bad

# the same on the netlist that SCAN_NETLIST names, with no step before it
scan-flush-netlist-bad:
	$(if $(SCAN_CHAIN_TABLE),test -s $(SCAN_CHAIN_TABLE))
	mkdir -p $(SCAN_BAD_DIR)
	cd $(PROJECT_DIR) && $(PYTHON) tests/scan/make_scan_bench.py $(SCAN_NETLIST) --cut $(SCAN_CUT) $(SCAN_TABLE_OPTION) \
	    --out-netlist $(SCAN_BAD_DIR)/placed_sim.v --out-package $(SCAN_BAD_DIR)/scan_chains_pkg.sv
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MODELS) $(SCAN_BAD_DIR)/scan_chains_pkg.sv $(SCAN_BAD_DIR)/placed_sim.v $(SCAN_BENCH) \
	    > $(SCAN_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(FOURSTATE_SIM) -nospecify -f $(SCAN_BAD_DIR)/files.f --top scan_flush_tb --seed $(SIM_SEED) \
	    > $(SCAN_BAD_DIR)/scan-flush.log 2>&1
	grep -v '^ *Time:' $(SCAN_BAD_DIR)/scan-flush.log | $(if $(SCAN_CHAIN_TABLE),grep 'scan-flush: ',tail -8)
	grep -q 'scan-flush: chain $(SCAN_CUT_CHAIN) failed' $(SCAN_BAD_DIR)/scan-flush.log

# release 1.1
# The four-state run and the meeting probe on the patched copies that make eco-source
# writes to build/eco/src, with the RTL list of eco/design.json.
# The speed grade runs the same targets on its own copy (ECO_SIM_SOURCE, ECO_DESIGN_JSON).
ECO_SIM_SOURCE ?= build/eco/src
ECO_DESIGN_JSON ?= eco/design.json
ECO_DESIGN_RTL = $(shell cd $(PROJECT_DIR) && $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('$(ECO_DESIGN_JSON)'))['files'] if not f.startswith('views/')))")
ECO_SIM_MODELS = $(addprefix $(ECO_SIM_SOURCE)/,$(SIM_MODELS))
ECO_SOURCE_CHECK = test -f $(PROJECT_DIR)/$(ECO_SIM_SOURCE)/tb/isp_cac_tb.sv || { echo "no patched sources, run make eco-source"; exit 1; }

ECO_FOURSTATE_DIR ?= $(PROJECT_DIR)/build/eco/fourstate
ECO_FOURSTATE_BENCH = $(ECO_SIM_SOURCE)/$(FOURSTATE_BENCH)

.PHONY: eco-four-state eco-four-state-bad eco-meeting-probe eco-meeting-probe-bad

eco-four-state:
	@$(ECO_SOURCE_CHECK)
	@mkdir -p $(ECO_FOURSTATE_DIR)
	@printf '%s\n' $(ECO_DESIGN_RTL) $(ECO_SIM_MODELS) $(ECO_FOURSTATE_BENCH) > $(ECO_FOURSTATE_DIR)/files.f
	cd $(PROJECT_DIR) && set -o pipefail && $(FOURSTATE_SIM) -f $(ECO_FOURSTATE_DIR)/files.f --top fourstate_tb --seed $(SIM_SEED) \
	    2>&1 | tee $(ECO_FOURSTATE_DIR)/four-state.log | grep -v '^ *Time:'

# The same run on a copy of the patched RTL whose IN_FRAMES counter has lost its reset. It
# passes only when the bench fails on the FRAME_COUNT read.
ECO_FOURSTATE_BAD_DIR = $(ECO_FOURSTATE_DIR)/bad
eco-four-state-bad:
	@$(ECO_SOURCE_CHECK)
	@rm -rf $(ECO_FOURSTATE_BAD_DIR) && mkdir -p $(ECO_FOURSTATE_BAD_DIR)
	cd $(PROJECT_DIR) && cp --parents $(ECO_DESIGN_RTL) $(ECO_FOURSTATE_BAD_DIR)
	sed -i "/in_frames <= '0;/d" $(ECO_FOURSTATE_BAD_DIR)/$(ECO_SIM_SOURCE)/rtl/cac_stream_in.sv
	! cmp -s $(PROJECT_DIR)/$(ECO_SIM_SOURCE)/rtl/cac_stream_in.sv $(ECO_FOURSTATE_BAD_DIR)/$(ECO_SIM_SOURCE)/rtl/cac_stream_in.sv
	@printf '%s\n' $(addprefix $(ECO_FOURSTATE_BAD_DIR)/,$(ECO_DESIGN_RTL)) $(ECO_SIM_MODELS) $(ECO_FOURSTATE_BENCH) \
	    > $(ECO_FOURSTATE_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(FOURSTATE_SIM) -f $(ECO_FOURSTATE_BAD_DIR)/files.f --top fourstate_tb --seed $(SIM_SEED) \
	    > $(ECO_FOURSTATE_BAD_DIR)/four-state.log 2>&1
	grep 'FRAME_COUNT reads' $(ECO_FOURSTATE_BAD_DIR)/four-state.log

ECO_PROBE_DIR = $(PROJECT_DIR)/build/eco/probe
ECO_PROBE_BENCH = $(addprefix $(ECO_SIM_SOURCE)/,$(PROBE_BENCH))

eco-meeting-probe:
	@$(ECO_SOURCE_CHECK)
	@mkdir -p $(ECO_PROBE_DIR)
	@printf '%s\n' $(ECO_DESIGN_RTL) $(ECO_SIM_MODELS) $(ECO_PROBE_BENCH) > $(ECO_PROBE_DIR)/files.f
	cd $(PROJECT_DIR) && for test in $(PROBE_TESTS); do \
	    $(PROBE_SIM) -f $(ECO_PROBE_DIR)/files.f +test=$$test > $(ECO_PROBE_DIR)/$$test.log 2>&1 \
	        || { grep -v '^ *Time:' $(ECO_PROBE_DIR)/$$test.log | tail -20; exit 1; }; \
	    grep -q '^BENCH PASS' $(ECO_PROBE_DIR)/$$test.log; \
	    grep -E '^probe: [1-9][0-9]* trials, [1-9][0-9]* aimed and met, [0-9]+ apart as aimed, 0 faults' \
	        $(ECO_PROBE_DIR)/$$test.log | sed "s/^/$$test: /"; \
	done
	grep -E '^probe: trial [0-9]+ \(frames_in\) met in one core cycle' $(ECO_PROBE_DIR)/meetings.log
	grep -E '^probe: trial [0-9]+ \(frames_out\) met in one core cycle' $(ECO_PROBE_DIR)/meetings.log

# The meetings test on a bench copy that aims its FRAME_COUNT reads one core cycle late. It
# passes only when the probe finds aimed trials of both counts that did not meet.
ECO_PROBE_BAD_DIR = $(ECO_PROBE_DIR)/bad_aim
eco-meeting-probe-bad:
	@$(ECO_SOURCE_CHECK)
	@rm -rf $(ECO_PROBE_BAD_DIR) && mkdir -p $(ECO_PROBE_BAD_DIR)
	sed -e 's/localparam int MEET_IN_FRAMES = 0;/localparam int MEET_IN_FRAMES = 1;/' \
	    -e 's/localparam int MEET_OUT_FRAMES = 1;/localparam int MEET_OUT_FRAMES = 2;/' \
	    $(PROJECT_DIR)/$(ECO_SIM_SOURCE)/tb/isp_cac_tb.sv > $(ECO_PROBE_BAD_DIR)/isp_cac_tb.sv
	test $$(diff $(PROJECT_DIR)/$(ECO_SIM_SOURCE)/tb/isp_cac_tb.sv $(ECO_PROBE_BAD_DIR)/isp_cac_tb.sv | grep -c '^>') -eq 2
	@printf '%s\n' $(ECO_DESIGN_RTL) $(ECO_SIM_MODELS) $(ECO_PROBE_BAD_DIR)/isp_cac_tb.sv \
	    $(ECO_SIM_SOURCE)/tests/probe/meeting_probe.sv > $(ECO_PROBE_BAD_DIR)/files.f
	cd $(PROJECT_DIR) && ! $(PROBE_SIM) -f $(ECO_PROBE_BAD_DIR)/files.f +test=meetings > $(ECO_PROBE_BAD_DIR)/meetings.log 2>&1
	grep '^probe: trial [0-9]* (frames_in) aimed at one core cycle, and both requests acted together in 0 cycles' \
	    $(ECO_PROBE_BAD_DIR)/meetings.log
	grep '^probe: trial [0-9]* (frames_out) aimed at one core cycle, and both requests acted together in 0 cycles' \
	    $(ECO_PROBE_BAD_DIR)/meetings.log
