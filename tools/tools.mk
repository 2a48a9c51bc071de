TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(patsubst %/,%,$(dir $(TOOLS_DIR)))

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3

# sources may come from another checkout for a trial run
SOURCE_DIR ?= $(PROJECT_DIR)
VIEWS_DIR ?= $(SOURCE_DIR)/views
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
SYNTH_DIR = $(FLOW_WORK)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/isp_cac.v
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/isp_cac/base

# Settings that a build other than release 1.0's may give; their defaults are those of
# release 1.0. CONSTRAINTS_DIR holds the functional and shift constraints, SYNTH_LOGIC_VT
# is LVT or "LVT SLVT" for the logic of synthesis, and LAYOUT_SETTINGS holds flow
# variables for the layout (NAME=value words).
CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
export CONSTRAINTS_DIR
SYNTH_LOGIC_VT ?= LVT
LAYOUT_SETTINGS ?=
# BACKEND_SETTINGS holds flow variables that act only after global placement (NAME=value
# words). They enter the stamp of the clock tree and later stages, not the layout's.
BACKEND_SETTINGS ?=
# HOLD_ECO_SHIFT_MARGIN, in ps, asks for a second pass of the hold stage: the slew swaps
# that OpenROAD finds on the routed design (flow/slew_swaps.tcl), and hold repair in the
# shift mode with the fast corner alone, to that margin. Empty by default.
HOLD_ECO_SHIFT_MARGIN ?=
# HOLD_ECO_MISSED_ONLY = 1 has the hold stage buffer only the ends that miss its margin.
# By default the layout tool's repair also pads ends that already meet it: on release
# 1.3's routed design the second pass met the margin with 28 buffers in its first
# iteration and went on to 340 (run spare-hold, 7 buffers with the option).
HOLD_ECO_MISSED_ONLY ?=
HOLD_ECO_REPAIR_ARGS = $(if $(filter 1,$(HOLD_ECO_MISSED_ONLY)),-hold_missed_only)
# CTS_HOLD_MISSED_ONLY = 1 has the repair after the clock tree buffer only the ends that
# miss the hold margin, as HOLD_ECO_MISSED_ONLY does for the hold stage. Empty by default.
CTS_HOLD_MISSED_ONLY ?=
CTS_REPAIR_ARGS = $(if $(filter 1,$(CTS_HOLD_MISSED_ONLY)),-hold_missed_only)
# SCAN_CHAIN_TABLE names the chain table of a build whose core flops stand in chains of
# regions of their own (flow/scan_boxes.tcl); the pin placement, the stitch and the order
# step read it. Empty by default: chains 0, 1 and 2 hold the flops of one clock each.
SCAN_CHAIN_TABLE ?=
SCAN_CHAIN_FILES = $(if $(SCAN_CHAIN_TABLE),$(SCAN_CHAIN_TABLE) $(PROJECT_DIR)/flow/scan_boxes.tcl \
    $(PROJECT_DIR)/flow/scan_chains.tcl)
FLOW_SDC = $(CONSTRAINTS_DIR)/isp_cac_func.sdc
FLOW_SETTINGS = $(FLOW_WORK)/settings.txt
BACKEND_SETTINGS_FILE = $(FLOW_WORK)/backend_settings.txt

RTL_SOURCES = $(wildcard $(SOURCE_DIR)/rtl/*.sv $(SOURCE_DIR)/rtl/cells/*.sv) $(VIEWS_DIR)/isp_pll.v
PLL_VIEWS = $(VIEWS_DIR)/isp_pll.lef $(VIEWS_DIR)/isp_pll_SS.lib $(VIEWS_DIR)/isp_pll_FF.lib

# content stamps
# Each stage waits on a stamp of its inputs' checksums. The stamp is checked on every
# call and rewritten only when a checksum changes, so a new date alone redoes nothing.
CONTENT_STAMP = $(PROJECT_DIR)/scripts/content_stamp
SYNTH_STAMP = $(SYNTH_DIR)/inputs.stamp
LAYOUT_STAMP = $(FLOW_WORK)/layout.stamp
SYNTH_INPUTS = $(RTL_SOURCES) $(PLL_VIEWS) $(TOOLS_DIR)/synth.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
LAYOUT_HOOKS = rc floorplan pins scan_swap pll macros bands pdn pdn_keepout scan_stitch place_checks
LAYOUT_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) $(PLL_VIEWS) $(PROJECT_DIR)/flow/config.mk \
    $(patsubst %,$(PROJECT_DIR)/flow/%.tcl,$(LAYOUT_HOOKS)) $(SCAN_CHAIN_FILES)

# The settings are written on every call and stamped by content like the files.
.PHONY: content-check
content-check:
	@mkdir -p $(FLOW_WORK)
	@printf '%s\n' 'CONSTRAINTS_DIR=$(CONSTRAINTS_DIR)' 'SYNTH_LOGIC_VT=$(SYNTH_LOGIC_VT)' \
	    'LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)' $(if $(HOLD_ECO_SHIFT_MARGIN),'HOLD_ECO_SHIFT_MARGIN=$(HOLD_ECO_SHIFT_MARGIN)') \
	    $(if $(SCAN_CHAIN_TABLE),'SCAN_CHAIN_TABLE=$(SCAN_CHAIN_TABLE)') > $(FLOW_SETTINGS).new
	@cmp -s $(FLOW_SETTINGS).new $(FLOW_SETTINGS) && rm $(FLOW_SETTINGS).new || mv $(FLOW_SETTINGS).new $(FLOW_SETTINGS)
	@printf '%s\n' 'BACKEND_SETTINGS=$(BACKEND_SETTINGS)' \
	    $(if $(HOLD_ECO_MISSED_ONLY),'HOLD_ECO_MISSED_ONLY=$(HOLD_ECO_MISSED_ONLY)') \
	    $(if $(CTS_HOLD_MISSED_ONLY),'CTS_HOLD_MISSED_ONLY=$(CTS_HOLD_MISSED_ONLY)') > $(BACKEND_SETTINGS_FILE).new
	@cmp -s $(BACKEND_SETTINGS_FILE).new $(BACKEND_SETTINGS_FILE) && rm $(BACKEND_SETTINGS_FILE).new \
	    || mv $(BACKEND_SETTINGS_FILE).new $(BACKEND_SETTINGS_FILE)

$(SYNTH_STAMP): content-check
	@$(CONTENT_STAMP) $@ $(SYNTH_INPUTS)

$(LAYOUT_STAMP): $(SYNTH_NETLIST) content-check
	@$(CONTENT_STAMP) $@ $(LAYOUT_INPUTS)

# synthesis
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) $(SOURCE_DIR) $(VIEWS_DIR) \
	    $(FLOW_SDC) '$(SYNTH_LOGIC_VT)' > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# layout
# The flow takes the netlist as it stands. Both copies are named with -o, so make never
# sends the flow back to its own synthesis step.
# The tree hook and the tree options add settings that only this tool takes: a layer range
# for the trunk nets, a skew bound for the tree builder and no inverters in the tree.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) VIEWS_DIR=$(VIEWS_DIR) \
    CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) $(LAYOUT_SETTINGS) $(BACKEND_SETTINGS) \
    $(if $(SCAN_CHAIN_TABLE),SCAN_CHAIN_TABLE=$(SCAN_CHAIN_TABLE)) $(if $(CTS_REPAIR_ARGS),CTS_REPAIR_ARGS=$(CTS_REPAIR_ARGS)) \
    PRE_CTS_TCL=$(TOOLS_DIR)/pre_cts.tcl LAYOUT_CTS_ARGS="-max_skew 40 -no_inverters" \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FLOW_FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.odb.def
FLOW_PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.odb.def

# A change of netlist, constraints, PLL views or layout settings starts the layout afresh.
$(FLOW_FLOORPLAN_DEF): $(LAYOUT_STAMP)
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(ORFS) 2_floorplan.odb.def

$(FLOW_PLACED_DEF): $(FLOW_FLOORPLAN_DEF)
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) 3_3_place_gp.odb.def

.PHONY: floorplan place
floorplan: $(FLOW_FLOORPLAN_DEF)
place: $(FLOW_PLACED_DEF)

# clock tree, routing and finishing
# A change of the placed design or of a back-end hook starts again from the clock tree.
BACKEND_STAMP = $(FLOW_WORK)/backend.stamp
BACKEND_INPUTS = $(FLOW_PLACED_DEF) $(FLOW_SETTINGS) $(BACKEND_SETTINGS_FILE) $(PROJECT_DIR)/flow/backend.mk \
    $(TOOLS_DIR)/pre_cts.tcl $(patsubst %,$(PROJECT_DIR)/flow/%.tcl,spares cts cts_finish scan_order hold_eco slew_swaps final_report) \
    $(SCAN_CHAIN_FILES)
FLOW_FINAL_DEF = $(FLOW_RESULTS)/6_final.odb.def
FLOW_FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

$(BACKEND_STAMP): $(FLOW_PLACED_DEF) content-check
	@$(CONTENT_STAMP) $@ $(BACKEND_INPUTS)

# The hold ECO runs on the routed database in the flow's environment and, where it
# mends anything, replaces the routed database that the final stages take.
HOLD_ECO_LOG = $(FLOW_WORK)/logs/asap7/isp_cac/base/5_4_hold_eco.log
HOLD_ECO_SHIFT_LOG = $(FLOW_WORK)/logs/asap7/isp_cac/base/5_4_hold_eco_shift.log
SWAPS_LOG = $(FLOW_WORK)/logs/asap7/isp_cac/base/5_4_swaps.log

$(FLOW_FINAL_DEF): $(BACKEND_STAMP)
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) route
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_eco.tcl HOLD_ECO_REPAIR_ARGS=$(HOLD_ECO_REPAIR_ARGS) RUN_LOG_NAME_STEM=5_4_hold_eco > /dev/null
	grep "^hold eco:" $(HOLD_ECO_LOG)
	grep -q "^hold eco: done" $(HOLD_ECO_LOG)
	if [ -n "$(HOLD_ECO_SHIFT_MARGIN)" ]; then \
	    $(ORFS) 5_route.odb.def; \
	    SWAPS_DEF=$(FLOW_RESULTS)/5_route.odb.def SWAPS_SDC=$(FLOW_SDC) SWAPS_OUT=$(FLOW_RESULTS)/5_4_swaps.tcl \
	        VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash $(PROJECT_DIR)/flow/slew_swaps.tcl > $(SWAPS_LOG) 2>&1 \
	        || { tail -20 $(SWAPS_LOG); exit 1; }; \
	    grep "^swaps:" $(SWAPS_LOG); \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_eco.tcl HOLD_ECO_REPAIR_ARGS=$(HOLD_ECO_REPAIR_ARGS) RUN_LOG_NAME_STEM=5_4_hold_eco_shift \
	        HOLD_ECO_SDC=$(CONSTRAINTS_DIR)/isp_cac_shift.sdc HOLD_ECO_SWAPS=$(FLOW_RESULTS)/5_4_swaps.tcl \
	        HOLD_ECO_MARGIN=$(HOLD_ECO_SHIFT_MARGIN) CORNERS=fast > /dev/null; \
	    grep "^hold eco:" $(HOLD_ECO_SHIFT_LOG); \
	    grep -q "^hold eco: done" $(HOLD_ECO_SHIFT_LOG); \
	fi
	$(ORFS) finish
	$(ORFS) 6_final.odb.def

.PHONY: finish
finish: $(FLOW_FINAL_DEF)

# equivalence, four-state and scan simulation
include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/sim.mk

# hand-off views
# The routed block's GDS, netlist and SPEF, its constraints of both modes as the timer
# holds them, its LEF abstract, and one Liberty timing view and one file of clock
# latencies per corner, each corner and each mode in a session of its own.
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_RUN = VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef VIEWS_OUT=$(HANDOFF_DIR) \
    VIEWS_DIR=$(VIEWS_DIR) $(if $(SCAN_CHAIN_TABLE),SCAN_CHAIN_TABLE=$(SCAN_CHAIN_TABLE)) \
    $(LAYOUT_TOOL) -exit -no_init -threads 4 $(PROJECT_DIR)/flow/views.tcl

.PHONY: views views-only
views: $(FLOW_FINAL_DEF)
	$(MAKE) --no-print-directory views-only

# The views of the routed database in VIEWS_RESULTS, as it stands: the ECO's too.
views-only:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_CORNER=$$corner $(VIEWS_RUN) > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	    for view in clocks lib; do \
	        grep -q "views: wrote $(HANDOFF_DIR)/isp_cac_$$corner.$$view" $(HANDOFF_DIR)/views_$$corner.log \
	            || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	    done; \
	    grep "views: port arcs" $(HANDOFF_DIR)/views_$$corner.log; \
	done
	for mode in $(VIEWS_MODES); do \
	    VIEWS_MODE=$$mode $(VIEWS_RUN) > $(HANDOFF_DIR)/views_$$mode.log 2>&1 \
	        && grep -q "views: wrote $(HANDOFF_DIR)/isp_cac_$$mode.sdc" $(HANDOFF_DIR)/views_$$mode.log \
	        || { tail -20 $(HANDOFF_DIR)/views_$$mode.log; exit 1; }; \
	    ! grep -n "^source" $(HANDOFF_DIR)/isp_cac_$$mode.sdc || exit 1; \
	done
	test -s $(HANDOFF_DIR)/isp_cac.lef
	cp $(VIEWS_RESULTS)/6_final.gds $(HANDOFF_DIR)/isp_cac.gds
	cp $(VIEWS_RESULTS)/6_final.v $(HANDOFF_DIR)/isp_cac.v
	cp $(VIEWS_RESULTS)/6_final.spef $(HANDOFF_DIR)/isp_cac.spef
	cp $(VIEWS_DIR)/isp_pll.lef $(VIEWS_DIR)/isp_pll.v $(VIEWS_DIR)/isp_pll_SS.lib $(VIEWS_DIR)/isp_pll_TT.lib \
	    $(VIEWS_DIR)/isp_pll_FF.lib $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# the scan order step on a copy of a placed database, with ideal clocks, in the flow's
# environment (SCAN_ORDER_DB and SCAN_ORDER_SDC in; the caller gives WORK_HOME, the layout
# settings and SCAN_CHAIN_TABLE)
SCAN_ORDER_COPY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
    OPENROAD_EXE=$(LAYOUT_TOOL) VIEWS_DIR=$(VIEWS_DIR) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_order_copy.tcl \
    RUN_LOG_NAME_STEM=3_order

# spare groups laid on a copy of a placed database and legalized, for the floorplan
# check in CI (SPARE_COPY_DB in, SPARE_COPY_DEF out)
SPARE_COPY_RUN = $(LAYOUT_TOOL) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/spare_copy.tcl

# hold estimate against extraction
# The hold paths at FF as the flow's estimates see them, at global route and from
# placement, with the platform's wire values and with the flow's, against the routed
# design extracted as sign-off extracts it (the hold ECO's first extraction).
HOLD_DIR = $(PROJECT_DIR)/build/hold
HOLD_SESSION = HOLD_SDC=$(FLOW_SDC) HOLD_CORNERS=fast VIEWS_DIR=$(VIEWS_DIR) \
    $(LAYOUT_TOOL) -exit -no_init -threads 4 $(PROJECT_DIR)/scripts/hold_correlation.tcl
PLATFORM_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# It reads the routed stages as they stand and never starts the flow.
.PHONY: hold-correlation
hold-correlation:
	for stage in 5_1_grt.odb 5_3_fillcell.odb 5_4_hold_eco_before.spef 6_final.v; do \
	    test -s $(FLOW_RESULTS)/$$stage || { echo "hold-correlation: $(FLOW_RESULTS)/$$stage is missing"; exit 1; }; \
	done
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	HOLD_DB=$(FLOW_RESULTS)/5_3_fillcell.odb HOLD_PARASITICS=$(FLOW_RESULTS)/5_4_hold_eco_before.spef \
	    HOLD_OUT=$(HOLD_DIR)/extracted.tsv $(HOLD_SESSION) > $(HOLD_DIR)/extracted.log 2>&1
	HOLD_DB=$(FLOW_RESULTS)/5_1_grt.odb HOLD_PARASITICS=global_route HOLD_RC=$(PLATFORM_RC) \
	    HOLD_OUT=$(HOLD_DIR)/route_platform.tsv $(HOLD_SESSION) > $(HOLD_DIR)/route_platform.log 2>&1
	HOLD_DB=$(FLOW_RESULTS)/5_1_grt.odb HOLD_PARASITICS=global_route HOLD_RC=$(PROJECT_DIR)/flow/rc.tcl \
	    HOLD_OUT=$(HOLD_DIR)/route.tsv $(HOLD_SESSION) > $(HOLD_DIR)/route.log 2>&1
	HOLD_DB=$(FLOW_RESULTS)/5_3_fillcell.odb HOLD_PARASITICS=placement HOLD_RC=$(PLATFORM_RC) \
	    HOLD_OUT=$(HOLD_DIR)/placement_platform.tsv $(HOLD_SESSION) > $(HOLD_DIR)/placement_platform.log 2>&1
	HOLD_DB=$(FLOW_RESULTS)/5_3_fillcell.odb HOLD_PARASITICS=placement HOLD_RC=$(PROJECT_DIR)/flow/rc.tcl \
	    HOLD_OUT=$(HOLD_DIR)/placement.tsv $(HOLD_SESSION) > $(HOLD_DIR)/placement.log 2>&1
	for estimate in route_platform route placement_platform placement; do \
	    $(PYTHON) $(PROJECT_DIR)/scripts/hold_correlation.py $(HOLD_DIR)/$$estimate.tsv $(HOLD_DIR)/extracted.tsv \
	        >> $(HOLD_DIR)/hold_correlation.txt || exit 1; \
	done
	$(PYTHON) $(PROJECT_DIR)/scripts/hold_buffers.py $(FLOW_RESULTS)/6_final.v >> $(HOLD_DIR)/hold_correlation.txt
	cat $(HOLD_DIR)/hold_correlation.txt

# timing abstract against the routed block
# Reads what make views wrote. Every session runs even when one before it fails.
ABSTRACT_DIR ?= $(PROJECT_DIR)/build/abstract
ABSTRACT_CORNERS = SS FF
ABSTRACT_CORE_PERIOD ?= 1000
ABSTRACT_RUN = ABSTRACT_HANDOFF=$(HANDOFF_DIR) VIEWS_DIR=$(VIEWS_DIR) ABSTRACT_CORE_PERIOD=$(ABSTRACT_CORE_PERIOD) \
    $(if $(SCAN_CHAIN_TABLE),SCAN_CHAIN_TABLE=$(SCAN_CHAIN_TABLE)) $(LAYOUT_TOOL) -exit -no_init -threads 4 \
    $(PROJECT_DIR)/scripts/check_abstract.tcl
ABSTRACT_LINES = "^(abstract: (SS|TT|FF)|group |pixel |axi |pass |scan |strap |not compared|FAIL |Error)"
ABSTRACT_BAD_PIN = s_axis_tdata[3]

.PHONY: check-abstract check-abstract-bad
check-abstract:
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	@status=0; \
	for corner in $(ABSTRACT_CORNERS); do \
	    for view in model netlist; do \
	        ABSTRACT_VIEW=$$view ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(ABSTRACT_DIR) $(ABSTRACT_RUN) \
	            > $(ABSTRACT_DIR)/$${view}_$$corner.log 2>&1 || status=1; \
	        grep -E $(ABSTRACT_LINES) $(ABSTRACT_DIR)/$${view}_$$corner.log || true; \
	    done; \
	done; \
	echo "check-abstract: exit $$status"; exit $$status

# The same check on the slow model without one setup arc must fail on that port.
check-abstract-bad:
	rm -rf $(ABSTRACT_DIR)/bad
	mkdir -p $(ABSTRACT_DIR)/bad
	$(PYTHON) $(PROJECT_DIR)/scripts/drop_arc.py $(HANDOFF_DIR)/isp_cac_SS.lib '$(ABSTRACT_BAD_PIN)' setup_rising \
	    $(ABSTRACT_DIR)/bad/isp_cac_SS.lib
	@ABSTRACT_MODEL=$(ABSTRACT_DIR)/bad/isp_cac_SS.lib ABSTRACT_VIEW=model ABSTRACT_CORNER=SS \
	    ABSTRACT_OUT=$(ABSTRACT_DIR)/bad $(ABSTRACT_RUN) > $(ABSTRACT_DIR)/bad/model_SS.log 2>&1 \
	    || { tail -20 $(ABSTRACT_DIR)/bad/model_SS.log; exit 1; }; \
	ABSTRACT_MODEL=$(ABSTRACT_DIR)/bad/isp_cac_SS.lib ABSTRACT_VIEW=netlist ABSTRACT_CORNER=SS \
	    ABSTRACT_OUT=$(ABSTRACT_DIR)/bad $(ABSTRACT_RUN) > $(ABSTRACT_DIR)/bad/netlist_SS.log 2>&1 \
	    && status=0 || status=$$?; \
	grep -E $(ABSTRACT_LINES) $(ABSTRACT_DIR)/bad/netlist_SS.log || true; \
	echo "check-abstract-bad: slow model without the setup arc of $(ABSTRACT_BAD_PIN), exit $$status"; \
	test $$status -eq 1 \
	    && grep -qF "FAIL $(ABSTRACT_BAD_PIN): no setup slack with the model" $(ABSTRACT_DIR)/bad/netlist_SS.log

# functional ECO of release 1.1 on the routed database of release 1.0
# The patched RTL is synthesized for the equivalence check and for the names of the new
# registers. The ECO logic is synthesized on its own, and its cells join the routed
# database in two stages run in the flow's environment: the edit (eco/edit.tcl) and the
# timing and rule closure (eco/close.tcl). The flow's own final stages then write the
# netlist, the parasitics and the GDS. Each stage waits on a stamp of its inputs' content.
ECO_WORK = $(PROJECT_DIR)/build/eco/flow
ECO_VARIANT = eco1
ECO_RESULTS = $(ECO_WORK)/results/asap7/isp_cac/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/asap7/isp_cac/$(ECO_VARIANT)
ECO_SOURCE_DIR = $(PROJECT_DIR)/build/eco/src
ECO_SYNTH_NETLIST = $(ECO_WORK)/synth/isp_cac.v
ECO_LOGIC_DIR = $(PROJECT_DIR)/build/eco/logic
ECO_CELLS = $(ECO_LOGIC_DIR)/eco_cells.tcl
ECO_FINAL_DEF = $(ECO_RESULTS)/6_final.odb.def
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
    OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) VIEWS_DIR=$(VIEWS_DIR) \
    ECO_CELLS=$(ECO_CELLS) -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-synth eco-logic eco-layout
eco-synth:
	test -d $(ECO_SOURCE_DIR)
	$(MAKE) --no-print-directory synth SOURCE_DIR=$(ECO_SOURCE_DIR) FLOW_WORK=$(ECO_WORK) VIEWS_DIR=$(VIEWS_DIR)

ECO_LOGIC_STAMP = $(ECO_LOGIC_DIR)/inputs.stamp
ECO_LOGIC_INPUTS = $(PROJECT_DIR)/eco/frame_count_eco.sv $(PROJECT_DIR)/eco/frame_count_eco.sdc \
    $(PROJECT_DIR)/eco/eco_cells.py $(TOOLS_DIR)/eco_synth.tcl $(ECO_SYNTH_NETLIST)

$(ECO_LOGIC_STAMP): content-check
	@mkdir -p $(ECO_LOGIC_DIR)
	@$(CONTENT_STAMP) $@ $(ECO_LOGIC_INPUTS)

$(ECO_CELLS): $(ECO_LOGIC_STAMP)
	$(SYNTH_TOOL) $(TOOLS_DIR)/eco_synth.tcl $(ECO_LOGIC_DIR) $(PROJECT_DIR)/eco/frame_count_eco.sv frame_count_eco \
	    $(PROJECT_DIR)/eco/frame_count_eco.sdc > $(ECO_LOGIC_DIR)/synth.log 2>&1 || (tail -30 $(ECO_LOGIC_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|ERROR' $(ECO_LOGIC_DIR)/synth.log
	$(PYTHON) $(PROJECT_DIR)/eco/eco_cells.py $(ECO_LOGIC_DIR)/frame_count_eco.v $(ECO_SYNTH_NETLIST) $@

eco-logic: $(ECO_CELLS)

# edit: the start database is release 1.0's routed and filled one. A trial on a start
# database that stands already may pass ECO_BASE empty, so that make never rebuilds it.
ECO_BASE ?= $(FLOW_FINAL_DEF)
ECO_EDIT_STAMP = $(ECO_WORK)/edit.stamp
ECO_EDIT_DB = $(ECO_RESULTS)/6_eco_1_edit.odb
ECO_EDIT_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc $(ECO_CELLS) \
    $(PROJECT_DIR)/eco/edit.tcl $(PROJECT_DIR)/eco/route.tcl $(PROJECT_DIR)/flow/config.mk

$(ECO_EDIT_STAMP): $(ECO_BASE) $(ECO_CELLS) content-check
	@mkdir -p $(ECO_WORK)
	@$(CONTENT_STAMP) $@ $(ECO_EDIT_INPUTS)

$(ECO_EDIT_DB): $(ECO_EDIT_STAMP)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/reports/asap7/isp_cac/$(ECO_VARIANT) \
	    $(ECO_WORK)/objects/asap7/isp_cac/$(ECO_VARIANT) $(ECO_CLOSE_STAMP)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/edit.tcl RUN_LOG_NAME_STEM=6_eco_1_edit > /dev/null
	grep "^eco: [^u]" $(ECO_LOGS)/6_eco_1_edit.log
	grep -q "^eco: edit done" $(ECO_LOGS)/6_eco_1_edit.log

# closure, fill and the final stages
ECO_CLOSE_STAMP = $(ECO_WORK)/close.stamp
ECO_CLOSE_INPUTS = $(ECO_EDIT_DB) $(PROJECT_DIR)/eco/close.tcl $(PROJECT_DIR)/eco/route.tcl \
    $(PROJECT_DIR)/flow/final_report.tcl

$(ECO_CLOSE_STAMP): $(ECO_EDIT_DB) content-check
	@$(CONTENT_STAMP) $@ $(ECO_CLOSE_INPUTS)

$(ECO_FINAL_DEF): $(ECO_CLOSE_STAMP)
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_eco_2_*
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/close.tcl RUN_LOG_NAME_STEM=6_eco_2_close > /dev/null || true
	grep "^eco:" $(ECO_LOGS)/6_eco_2_close.log
	grep -q "^eco: close done" $(ECO_LOGS)/6_eco_2_close.log
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	$(ECO_ORFS) 6_final.odb.def

eco-layout: $(ECO_FINAL_DEF)

# metal-only change of release 1.5 on the routed database of release 1.4
# The edit (eco/metal1/edit.tcl) reconnects spare cells on a copy of release 1.4's
# routed database and takes the wires off the nets it changes. A session of its own from
# the edited DEF routes those nets alone, with every other net held as special wiring
# (eco/metal1/route.tcl), and their wiring is spliced into the edited DEF
# (eco/metal1/splice.py). The spliced DEF becomes the filled database that the flow's
# final stages take. Each stage waits on a stamp of its inputs' content.
METAL1_WORK = $(PROJECT_DIR)/build/metal1/flow
METAL1_VARIANT = metal1
METAL1_RESULTS = $(METAL1_WORK)/results/asap7/isp_cac/$(METAL1_VARIANT)
METAL1_LOGS = $(METAL1_WORK)/logs/asap7/isp_cac/$(METAL1_VARIANT)
METAL1_SYNTH_NETLIST = $(METAL1_WORK)/synth/isp_cac.v
METAL1_FINAL_DEF = $(METAL1_RESULTS)/6_final.odb.def
METAL1_BASE_RESULTS ?= $(PROJECT_DIR)/build/spare/flow/results/asap7/isp_cac/base
METAL1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(METAL1_WORK) FLOW_VARIANT=$(METAL1_VARIANT) \
    OPENROAD_EXE=$(LAYOUT_TOOL) SYNTH_NETLIST_FILES=$(METAL1_SYNTH_NETLIST) VIEWS_DIR=$(VIEWS_DIR) \
    -o $(METAL1_RESULTS)/1_2_yosys.v -o $(METAL1_RESULTS)/1_2_yosys.sdc

METAL1_EDIT_STAMP = $(METAL1_WORK)/edit.stamp
METAL1_EDIT_DEF = $(METAL1_RESULTS)/6_metal1_1_edit.def
METAL1_EDIT_INPUTS = $(METAL1_BASE_RESULTS)/6_final.odb $(METAL1_BASE_RESULTS)/6_final.sdc \
    $(METAL1_BASE_RESULTS)/5_route.sdc $(PROJECT_DIR)/eco/metal1/edit.tcl $(PROJECT_DIR)/flow/config.mk

.PHONY: metal1-edit metal1-layout
$(METAL1_EDIT_STAMP): content-check
	@mkdir -p $(METAL1_WORK)
	@$(CONTENT_STAMP) $@ $(METAL1_EDIT_INPUTS)

$(METAL1_EDIT_DEF): $(METAL1_EDIT_STAMP)
	rm -rf $(METAL1_RESULTS) $(METAL1_LOGS) $(METAL1_WORK)/reports/asap7/isp_cac/$(METAL1_VARIANT) \
	    $(METAL1_WORK)/objects/asap7/isp_cac/$(METAL1_VARIANT) $(METAL1_ROUTE_STAMP)
	mkdir -p $(METAL1_RESULTS)
	cp $(METAL1_BASE_RESULTS)/6_final.odb $(METAL1_RESULTS)/6_0_start.odb
	cp $(METAL1_BASE_RESULTS)/6_final.sdc $(METAL1_RESULTS)/6_0_start.sdc
	cp $(METAL1_BASE_RESULTS)/5_route.sdc $(METAL1_RESULTS)/5_route.sdc
	$(METAL1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal1/edit.tcl RUN_LOG_NAME_STEM=6_metal1_1_edit > /dev/null
	grep "^eco:" $(METAL1_LOGS)/6_metal1_1_edit.log
	grep -q "^eco: edit done" $(METAL1_LOGS)/6_metal1_1_edit.log

metal1-edit: $(METAL1_EDIT_DEF)

# routing of the changed nets, the splice and the final stages
METAL1_ROUTE_STAMP = $(METAL1_WORK)/route.stamp
METAL1_ROUTE_INPUTS = $(METAL1_EDIT_DEF) $(METAL1_RESULTS)/metal1_nets.txt $(PROJECT_DIR)/eco/metal1/route.tcl \
    $(PROJECT_DIR)/eco/metal1/splice.py $(PROJECT_DIR)/eco/metal1/pin_order.py $(PROJECT_DIR)/eco/metal1/load.tcl \
    $(PROJECT_DIR)/flow/final_report.tcl

$(METAL1_ROUTE_STAMP): $(METAL1_EDIT_DEF) content-check
	@$(CONTENT_STAMP) $@ $(METAL1_ROUTE_INPUTS)

$(METAL1_FINAL_DEF): $(METAL1_ROUTE_STAMP)
	rm -f $(METAL1_RESULTS)/6_metal1_2_* $(METAL1_RESULTS)/6_1_* $(METAL1_RESULTS)/6_final.*
	ROUTE_DEF_IN=$(METAL1_EDIT_DEF) ROUTE_NETS=$(METAL1_RESULTS)/metal1_nets.txt \
	    ROUTE_DEF_OUT=$(METAL1_RESULTS)/6_metal1_2_route_nets.def \
	    $(METAL1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal1/route.tcl RUN_LOG_NAME_STEM=6_metal1_2_route > /dev/null \
	    || { tail -30 $(METAL1_LOGS)/6_metal1_2_route.log; exit 1; }
	grep "^route:" $(METAL1_LOGS)/6_metal1_2_route.log
	grep -q "^route: wrote" $(METAL1_LOGS)/6_metal1_2_route.log
	$(PYTHON) $(PROJECT_DIR)/eco/metal1/splice.py $(METAL1_EDIT_DEF) $(METAL1_RESULTS)/6_metal1_2_route_nets.def \
	    $(METAL1_RESULTS)/metal1_nets.txt $(METAL1_RESULTS)/6_metal1_2_route.def
	$(PYTHON) $(PROJECT_DIR)/eco/metal1/pin_order.py $(METAL1_RESULTS)/6_metal1_2_route.def \
	    $(METAL1_RESULTS)/metal1_pins.txt $(METAL1_RESULTS)/6_metal1_2_route_pins.def
	$(METAL1_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal1/load.tcl RUN_LOG_NAME_STEM=6_metal1_3_load > /dev/null
	grep -q "^eco: load done" $(METAL1_LOGS)/6_metal1_3_load.log
	cp $(METAL1_RESULTS)/6_0_start.sdc $(METAL1_RESULTS)/6_1_fill.sdc
	$(METAL1_ORFS) do-6_final.sdc do-6_report
	$(METAL1_ORFS) do-gds
	$(METAL1_ORFS) 6_final.odb.def

metal1-layout: $(METAL1_FINAL_DEF)

# the edit on a placed copy with spare cells, as CI runs it (METAL1_DB in, METAL1_OUT out)
METAL1_COPY_EDIT = $(LAYOUT_TOOL) -exit -no_init -threads 4
