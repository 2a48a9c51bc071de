EQUIV_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(patsubst %/,%,$(dir $(EQUIV_TOOLS_DIR)))
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

EQUIV_SYNTH ?= gatesyn
EQUIV_LAYOUT ?= laypnr
EQUIV_CHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600

# inputs
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
PLACED_DB ?= $(FLOW_WORK)/results/asap7/isp_cac/base/3_3_place_gp.odb
SYNTH_STAGES ?= $(FLOW_WORK)/synth/stages
EQUIV_SYNTH_NETLIST ?= $(FLOW_WORK)/synth/isp_cac.v
EQUIV_DESIGN ?= design.json
EQUIV_RENAME ?=
EQUIV_RTL = $(shell cd $(PROJECT_DIR) && $(PYTHON) -c "import json; print(' '.join(json.load(open('$(EQUIV_DESIGN)'))['files']))")

# The checker refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved build folder with its inputs one level down.
EQUIV_DIR ?= $(realpath $(PROJECT_DIR)/build)/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(PROJECT_DIR)/views/isp_pll_SS.lib \
    $(EQUIV_LIB_DIR)/fakeram_256x64.lib
# The layout puts the test clock mux and the clock tree in SLVT, so the checker also
# reads those two SLVT libraries; the references are synthesized in LVT alone.
EQUIV_CHECK_LIBS = $(EQUIV_LIBS) \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_CHECK_LIBS),'$(lib)'))]

# Registers are matched freely and the first four ticks are not compared. A paired
# run left 16,527 reference register bits without a partner, and mode replace found
# no proof in 9 minutes without a reset that the PLL clocked domains can take.
EQUIV_MODE ?= settled

# job file, $(1) is the candidate and $(2) the reference
# With several clocks the pulse rule is off, so glitches on clocks and resets and
# clock domain crossings are not checked here. scan_en and test_mode are held low,
# which puts the proof in functional mode only. Only top inputs are taken as clocks.
# clk_core (u_pll/CLKOUT through the test mux) and clk_axil (the gate output) are
# refused by name, so they enter through the PLL box pins and the gate cell.
define equiv_job
input_paths:
  - ['in/$(2)', 'in/$(2).boxes']
  - ['in/$(1)', 'in/$(2).boxes']
verilog_design1_top: 'isp_cac'
verilog_design2_top: 'isp_cac'
liberty_files: $(EQUIV_LIB_LIST)
mode: $(EQUIV_MODE)
coarse_cells: true
clock: ['fabric_clk', 'pll_ref_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: $(basename $(1)).json
log_file: $(basename $(1)).log
endef
export EQUIV_PLACED_JOB = $(call equiv_job,placed_noscan.v,ref.v)
export EQUIV_SYNTH_JOB = $(call equiv_job,synth.v,ref_full.v)
export EQUIV_BAD_JOB = $(call equiv_job,placed_bad.v,ref.v)

.PHONY: equiv equiv-inputs equiv-synth equiv-bad

# references with and without the scan outputs, the placed netlist and the synthesis stages
equiv-inputs:
	rm -rf $(EQUIV_INPUTS) && mkdir -p $(EQUIV_INPUTS)
	cd $(PROJECT_DIR) && $(EQUIV_SYNTH) ref --top isp_cac --threads $(EQUIV_THREADS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox isp_pll --remove-port scan_out \
	    --findings $(EQUIV_INPUTS)/ref.findings -o $(EQUIV_INPUTS)/ref.v $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	! grep -E '^(stop|x|z|undriven|full_case|parallel_case|latch) ' $(EQUIV_INPUTS)/ref.findings
	cd $(PROJECT_DIR) && $(EQUIV_SYNTH) ref --top isp_cac --threads $(EQUIV_THREADS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox isp_pll -o $(EQUIV_INPUTS)/ref_full.v $(EQUIV_RTL) \
	    > $(EQUIV_DIR)/ref_full.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref_full.log; exit 1)
	PLACED_DB=$(PLACED_DB) EQUIV_INPUTS=$(EQUIV_INPUTS) EQUIV_RENAME=$(EQUIV_RENAME) $(EQUIV_LAYOUT) -exit -no_splash -threads $(EQUIV_THREADS) \
	    $(EQUIV_TOOLS_DIR)/eqcheck/write_placed.tcl > $(EQUIV_DIR)/write_placed.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/write_placed.log; exit 1)
	cp -rL $(SYNTH_STAGES) $(EQUIV_INPUTS)/stages
	cp -L $(EQUIV_SYNTH_NETLIST) $(EQUIV_INPUTS)/synth.v

# Only exit 0 is a proof. Exit 2 (no answer within the budget) fails like a difference.
equiv: equiv-inputs
	printf '%s\n' "$$EQUIV_PLACED_JOB" > $(EQUIV_DIR)/placed.yaml
	cd $(EQUIV_DIR) && $(EQUIV_CHECK) --config placed.yaml > placed.out 2>&1; status=$$?; \
	    grep -v 'search is at work' placed.out | tail -8; \
	    echo "equiv: placed netlist against RTL, exit $$status"; test $$status -eq 0

equiv-synth: equiv-inputs
	printf '%s\n' "$$EQUIV_SYNTH_JOB" > $(EQUIV_DIR)/synth.yaml
	cd $(EQUIV_DIR) && $(EQUIV_CHECK) --config synth.yaml > synth.out 2>&1; status=$$?; \
	    grep -v 'search is at work' synth.out | tail -8; \
	    echo "equiv: synthesized netlist against RTL, exit $$status"; test $$status -eq 0

# The output buffer of s_axil_bvalid turned into an inverter. This passes only when
# the checker finds the difference (exit 1) at s_axil_bvalid. A first AND2 turned into
# an OR2 ended in exit 2 after the whole budget, which fails equiv as well but shows no
# trace. The checker's exit is caught, because the shell's -e would stop the recipe there.
equiv-bad: equiv-inputs
	perl -0pe 's/BUF\w+_ASAP7_75t_L(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(s_axil_bvalid\)\))/INVx2_ASAP7_75t_L$$1/' \
	    $(EQUIV_INPUTS)/placed_noscan.v > $(EQUIV_INPUTS)/placed_bad.v
	! cmp -s $(EQUIV_INPUTS)/placed_noscan.v $(EQUIV_INPUTS)/placed_bad.v
	printf '%s\n' "$$EQUIV_BAD_JOB" > $(EQUIV_DIR)/bad.yaml
	cd $(EQUIV_DIR) && { $(EQUIV_CHECK) --config bad.yaml > bad.out 2>&1 && status=0 || status=$$?; }; \
	    grep -v 'search is at work' bad.out | tail -8; \
	    echo "equiv-bad: altered placed netlist against RTL, exit $$status"; test $$status -eq 1 \
	    && grep -F "Verdict: NOT-EQUIVALENT (exit 1)" bad.out && grep -F "Found difference for PO: s_axil_bvalid" bad.out
