# isp_cac build and checks
# The tool commands and the flow invocation are in tools/tools.mk.

.DEFAULT_GOAL := ci
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

include tools/tools.mk

CONFIG := signoff/isp_cac.toml
ECO_CONFIG := signoff/isp_cac_eco1.toml
ECO_DIR := build/eco
PYTHON ?= python3
CI_OUT := build/ci
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.odb.def
FLOORPLAN_DEF := $(FLOW_RESULTS)/2_floorplan.odb.def

.PHONY: ci check-model check-docs function early check-floorplan check-slvt signoff clean help

help:
	@echo "make ci          the checks that run on every landing, on release 1.7: its bench, coverage and"
	@echo "                 mutants, the four-state run, the meeting probe and the frame counters, and its"
	@echo "                 layout through global placement with its 18 chains, ordered, flushed, checked"
	@echo "                 against release 1.6's floorplan and proved equal to its RTL"
	@echo "make signoff     release 1.7 to GDS with release 1.6's layout beside it as the reference, the"
	@echo "                 sign-off command on release 1.7, the project's own checks and the views"
	@echo "make start       release 1.7's copy of the sources, laid out from synthesis to GDS"
	@echo "make scan        release 1.6's copy of the sources, laid out from synthesis to GDS"
	@echo "make views       the hand-off views of the routed block in build/handoff"
	@echo "make check-abstract  the timing models of build/handoff against the routed netlist"
	@echo "The targets of releases 1.0 to 1.5 (eco, grade, compact, spare, metal1) stay as they were"
	@echo "released; ci and signoff no longer run them."

# every landing
# Release 1.7's copy of the sources is made once. Its layout steps share nothing else
# with the simulations and run beside them; its floorplan and scan check reads release
# 1.6's floorplan and runs last.
ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory start-source
	@status=0; \
	$(MAKE) --no-print-directory -o start-source start-ci-layout > $(CI_OUT)/start_ci_layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory -o start-source ci-steps || status=1; \
	wait $$layout || { status=1; echo "ci: release 1.7's layout steps failed"; }; \
	cat $(CI_OUT)/start_ci_layout.log; \
	$(MAKE) --no-print-directory -o start-source -o start-order-copy -o scan-floorplan start-check-floorplan-bad \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "ci: a step failed, see above"; exit 1; fi; \
	echo "ci: 14 passed, 0 failed"

.PHONY: ci-steps
ci-steps: check-model check-docs start-function start-four-state start-meeting-probe start-frames scan-floorplan

# the placed database must be complete before the netlist is written from it
equiv scan-flush: place

# reference model and vectors
check-model:
	$(PYTHON) -m model.selftest
	$(PYTHON) tests/cases/generate.py --check

# documents parse without warnings
DOCUMENTS := README.rst $(wildcard doc/*.rst runs/*.rst tools/*.rst tools/logs/*.rst tests/cases/*.rst)
check-docs:
	@mkdir -p $(CI_OUT)/docs
	@for document in $(DOCUMENTS); do \
	  $(PYTHON) -m docutils --halt=warning $$document $(CI_OUT)/docs/$$(basename $$document .rst).html || exit 1; \
	done
	@echo "check-docs: $(words $(DOCUMENTS)) documents parse"

# testbench on the RTL and its mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/function

# the bench on the patched copies of release 1.1, whose RTL patch is released; its
# coverage and mutants run in make signoff
.PHONY: eco-function
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(CI_OUT)/eco_function

eco-four-state eco-meeting-probe: eco-source

# the frame counters through their wrap at 2^16, and on a copy that saturates
.PHONY: eco-frames
eco-frames: eco-source
	sh $(ECO_SOURCE)/tests/unit/frames/run.sh $(abspath $(CI_OUT))/frames

# the grade's copy with its bench patch, and the bench at 1.1 GHz
.PHONY: grade-function grade-periods grade-floorplan
grade-function: grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 8 --out $(CI_OUT)/grade_function

# the grade's periods as the timer wrote them at its floorplan, and the same check failing
# on release 1.0's and 1.1's constraints
grade-periods: grade-floorplan floorplan
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory check-periods
	$(MAKE) --no-print-directory check-periods-bad

# the control, pixel and arithmetic unit benches on the patched copies of release 1.1
.PHONY: eco-unit
eco-unit: eco-source
	VIEWS_DIR=$(abspath views) sh $(ECO_SOURCE)/tests/unit/control/run.sh $(abspath $(CI_OUT))/eco_unit/control
	sh $(ECO_SOURCE)/tests/unit/pixel/run.sh verilator $(abspath $(CI_OUT))/eco_unit/pixel
	$(MAKE) --no-print-directory -f $(ECO_SOURCE)/tests/unit/arith/Makefile BUILD=$(abspath $(CI_OUT))/eco_unit/arith \
	    all bad

# constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j 8 --out $(CI_OUT)/early

# floorplan and scan targets of the placed design and the flow settings
check-floorplan: place
	@mkdir -p $(CI_OUT)
	set -o pipefail; FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) PIN_ORDER_DEF=$(FLOORPLAN_DEF) \
	  VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(CI_OUT)/check_floorplan.log | grep -v "^\[INFO"

check-slvt: place
	$(PYTHON) scripts/check_slvt.py $(PLACED_DEF)

# whole sign-off from the committed files: release 1.7 laid out from synthesis to GDS,
# with release 1.6's layout beside it as the reference of its pins, LEF, clock tree and
# hold buffers, then the sign-off command on release 1.7, and the project's own checks
# that the command does not make, the hand-off views and the check of their timing models.
# Every step runs even when one before it fails, and the target fails if any failed.
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv, after a change
# of layout that moves them. Releases 1.0 to 1.6, with the ECO of release 1.1 and the
# metal-only change of release 1.5, are rebuilt and signed off by this target at the
# commit that the README names.
FINAL_DEF := $(FLOW_RESULTS)/6_final.odb.def
SIGNOFF_ARGS ?=
.PHONY: base-checks eco eco-signoff eco-checks
signoff:
	@status=0; \
	mkdir -p build; \
	$(MAKE) --no-print-directory scan > build/scan_layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory start-signoff || status=1; \
	wait $$layout || { status=1; tail -20 build/scan_layout.log; echo "signoff: release 1.6's layout failed"; }; \
	$(MAKE) --no-print-directory start-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see above"; fi; \
	exit $$status

base-checks:
	@status=0; \
	DEF=$(FINAL_DEF) openroad -exit -no_splash scripts/check_clock_tree.tcl > build/check_clock_tree.log 2>&1 \
	    || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " build/check_clock_tree.log || status=1; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v SCAN_DIR=$(abspath build/scan/final) || status=1; \
	$(PYTHON) scripts/check_slvt.py $(FINAL_DEF) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-abstract || status=1; \
	if [ $$status -ne 0 ]; then echo "base-checks: a step failed, see above"; fi; \
	exit $$status

# release 1.1: the patched copies, their synthesis, the ECO's logic and its layout
eco: eco-source
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

ECO_CHECKS_DIR := $(ECO_DIR)/checks
eco-checks:
	@mkdir -p $(ECO_CHECKS_DIR)
	@status=0; \
	DEF=$(ECO_FINAL_DEF) openroad -exit -no_splash scripts/check_clock_tree.tcl \
	    > $(ECO_CHECKS_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(ECO_CHECKS_DIR)/check_clock_tree.log || status=1; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(abspath $(ECO_DIR)/scan) || status=1; \
	$(MAKE) eco-four-state || status=1; \
	$(MAKE) eco-unit || status=1; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(ECO_FINAL_DEF) PIN_ORDER_DEF=$(FLOORPLAN_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(ECO_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(ECO_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(ECO_FINAL_DEF) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(abspath $(ECO_DIR)/handoff) || status=1; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(ECO_DIR)/handoff) ABSTRACT_DIR=$(abspath $(ECO_DIR)/abstract) \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-checks: a step failed, see above"; fi; \
	exit $$status

# layout picture of release 1.1, made from the routed design of the ECO
doc/layout.png: $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(ECO_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(ECO_DIR)/layout_image.log 2>&1
	convert $(ECO_DIR)/layout_full.png -resize 560x -colors 64 $@

clean:
	rm -rf build/flow build/ci build/eco build/g1100 build/compact build/spare build/metal1 build/scan

# release 1.1 as an ECO on the routed database of release 1.0
# The patched copies of the sources stand under build/eco/src, the patched RTL is
# synthesized into build/eco/flow/synth, and the ECO's stages write build/eco/flow.
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb tests model $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; done
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# release 1.2: the 1.1 GHz speed grade of release 1.1
# The grade's copy of the sources stands under build/g1100/src: the project's sources and
# constraints, release 1.1's patches from eco/, then the grade's own from grade1100/. It is
# laid out anew from synthesis in build/g1100/flow, with the settings of grade1100/flow.mk.
GRADE_DIR := build/g1100
GRADE_SOURCE := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade1100/*.patch))
GRADE_CONFIG := signoff/isp_cac_1100.toml
include grade1100/flow.mk
GRADE_MAKE = $(MAKE) --no-print-directory -j1 SOURCE_DIR=$(abspath $(GRADE_SOURCE)) VIEWS_DIR=$(abspath views) \
    FLOW_WORK=$(abspath $(GRADE_DIR))/flow CONSTRAINTS_DIR=$(abspath $(GRADE_SOURCE))/constraints \
    SYNTH_LOGIC_VT='$(GRADE_SYNTH_LOGIC_VT)' LAYOUT_SETTINGS='$(GRADE_LAYOUT_SETTINGS)'

.PHONY: grade-source grade-synth grade-place grade
grade-source:
	rm -rf $(GRADE_SOURCE).new
	mkdir -p $(GRADE_SOURCE).new
	cp -r rtl tb tests model constraints $(GRADE_SOURCE).new/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE).new < $$patch || exit 1; done
	rm -rf $(GRADE_SOURCE)
	mv $(GRADE_SOURCE).new $(GRADE_SOURCE)

grade-synth: grade-source
	$(GRADE_MAKE) synth

grade-floorplan: grade-source
	$(GRADE_MAKE) floorplan

grade-place: grade-source
	$(GRADE_MAKE) place

grade: grade-source
	$(GRADE_MAKE) finish

GRADE_RESULTS := $(GRADE_DIR)/flow/results/asap7/isp_cac/base
GRADE_FINAL_DEF := $(GRADE_RESULTS)/6_final.odb.def
GRADE_CHECKS_DIR := $(GRADE_DIR)/checks
GRADE_VIEWS := $(GRADE_DIR)/views
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_CORE_PS := 909.1
GRADE_AXIL_PS := 1818.2
.PHONY: grade-signoff grade-checks check-periods check-periods-bad grade-four-state

grade-signoff:
	@status=0; \
	$(MAKE) --no-print-directory grade || status=1; \
	signoff run $(GRADE_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the grade's periods in the constraints as the timer wrote them, at the floorplan (CI) or
# in the hand-off views
PERIODS_SDC ?= $(GRADE_RESULTS)/2_floorplan.sdc
check-periods:
	$(PYTHON) scripts/check_periods.py $(PERIODS_SDC) $(GRADE_CORE_PS) $(GRADE_AXIL_PS)

# The same check on release 1.0's constraints as the timer wrote them must fail.
BAD_PERIODS_SDC ?= $(FLOW_RESULTS)/2_floorplan.sdc
check-periods-bad:
	@mkdir -p $(CI_OUT)
	! $(PYTHON) scripts/check_periods.py $(BAD_PERIODS_SDC) $(GRADE_CORE_PS) $(GRADE_AXIL_PS) \
	    > $(CI_OUT)/check_periods_bad.log
	cat $(CI_OUT)/check_periods_bad.log
	grep -q "^FAIL  clk_core period 1000.0 ps, not 909.1 ps" $(CI_OUT)/check_periods_bad.log

grade-four-state:
	$(MAKE) --no-print-directory eco-four-state ECO_SIM_SOURCE=$(GRADE_SOURCE) ECO_DESIGN_JSON=grade1100/design.json \
	    ECO_FOURSTATE_DIR=$(abspath $(GRADE_DIR))/fourstate

# The project's own checks on the grade's layout, as on the other two. The clock tree
# figures that the ISP top balances to are printed beside release 1.1's.
grade-checks:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@status=0; \
	DEF=$(GRADE_FINAL_DEF) SDC=$(abspath $(GRADE_SOURCE))/constraints/isp_cac_func.sdc \
	    openroad -exit -no_splash scripts/check_clock_tree.tcl > $(GRADE_CHECKS_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(GRADE_CHECKS_DIR)/check_clock_tree.log || status=1; \
	for figure in "isp_clk latency" "clk_core insertion, mean"; do \
	    grep -h "$$figure" $(ECO_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.1  /" || status=1; \
	    grep -h "$$figure" $(GRADE_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.2  /" || status=1; \
	done; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v SCAN_DIR=$(abspath $(GRADE_DIR)/scan) || status=1; \
	$(MAKE) grade-four-state || status=1; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(GRADE_FINAL_DEF) PIN_ORDER_DEF=$(FLOORPLAN_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(GRADE_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(GRADE_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(GRADE_FINAL_DEF) || status=1; \
	$(PYTHON) scripts/compare_macros.py $(FINAL_DEF) $(GRADE_FINAL_DEF) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(GRADE_RESULTS)) HANDOFF_DIR=$(abspath $(GRADE_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(GRADE_SOURCE))/constraints || status=1; \
	$(MAKE) check-periods PERIODS_SDC=$(GRADE_VIEWS)/isp_cac_func.sdc || status=1; \
	$(MAKE) check-periods-bad BAD_PERIODS_SDC=$(ECO_DIR)/handoff/isp_cac_func.sdc CI_OUT=$(GRADE_CHECKS_DIR) || status=1; \
	cmp $(GRADE_VIEWS)/isp_cac.lef build/handoff/isp_cac.lef && echo "ok    LEF abstract identical to release 1.0's" \
	    || { echo "FAIL  LEF abstract differs from release 1.0's"; status=1; }; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(GRADE_VIEWS)) ABSTRACT_DIR=$(abspath $(GRADE_DIR)/abstract) \
	    ABSTRACT_CORE_PERIOD=$(GRADE_CORE_PS) || status=1; \
	$(MAKE) grade-handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "grade-checks: a step failed, see above"; fi; \
	exit $$status

# The grade's hand-off views under names of their own (isp_cac_1100*), so that they
# never stand in for release 1.1's. The cell inside each is still isp_cac.
.PHONY: grade-handoff
grade-handoff:
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)
	for file in $(GRADE_VIEWS)/isp_cac.* $(GRADE_VIEWS)/isp_cac_*; do \
	    name=$$(basename $$file); \
	    cp $$file $(GRADE_HANDOFF)/isp_cac_1100$${name#isp_cac} || exit 1; \
	done
	sed -i 's/isp_cac_\(SS\|TT\|FF\)\.lib/isp_cac_1100_\1.lib/' $(GRADE_HANDOFF)/isp_cac_1100_*.clocks
	cp $(GRADE_VIEWS)/isp_pll* $(GRADE_HANDOFF)/
	ls $(GRADE_HANDOFF)

# picture of the 1.1 GHz grade's routed design
doc/layout_1100.png: $(GRADE_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(GRADE_FINAL_DEF) IMAGE_FILE=$(GRADE_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(GRADE_DIR)/layout_image.log 2>&1
	convert $(GRADE_DIR)/layout_full.png -resize 560x -colors 64 $@

# release 1.3: the compact derivative of release 1.1
# The derivative's copy of the sources stands under build/compact/src: the project's
# sources and constraints, release 1.1's patches from eco/, then the derivative's own from
# compact/. It is laid out anew from synthesis in build/compact/flow, with the settings of
# compact/flow.mk.
COMPACT_DIR := build/compact
COMPACT_SOURCE := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(sort $(wildcard compact/*.patch))
COMPACT_CONFIG := signoff/isp_cac_compact.toml
include compact/flow.mk
COMPACT_MAKE = $(MAKE) --no-print-directory -j1 SOURCE_DIR=$(abspath $(COMPACT_SOURCE)) VIEWS_DIR=$(abspath views) \
    FLOW_WORK=$(abspath $(COMPACT_DIR))/flow CONSTRAINTS_DIR=$(abspath $(COMPACT_SOURCE))/constraints \
    SYNTH_LOGIC_VT='$(COMPACT_SYNTH_LOGIC_VT)' LAYOUT_SETTINGS='$(COMPACT_LAYOUT_SETTINGS)' \
    HOLD_ECO_SHIFT_MARGIN=$(COMPACT_HOLD_ECO_SHIFT_MARGIN)

.PHONY: compact-source compact-synth compact-floorplan compact-place compact
compact-source:
	rm -rf $(COMPACT_SOURCE).new
	mkdir -p $(COMPACT_SOURCE).new
	cp -r rtl tb tests model constraints $(COMPACT_SOURCE).new/
	for patch in $(ECO_PATCHES) $(COMPACT_PATCHES); do patch -s -p1 -d $(COMPACT_SOURCE).new < $$patch || exit 1; done
	rm -rf $(COMPACT_SOURCE)
	mv $(COMPACT_SOURCE).new $(COMPACT_SOURCE)

compact-synth: compact-source
	$(COMPACT_MAKE) synth

compact-floorplan: compact-source
	$(COMPACT_MAKE) floorplan

compact-place: compact-source
	$(COMPACT_MAKE) place

compact: compact-source
	$(COMPACT_MAKE) finish

COMPACT_RESULTS := $(COMPACT_DIR)/flow/results/asap7/isp_cac/base
COMPACT_FLOORPLAN_DEF := $(COMPACT_RESULTS)/2_floorplan.odb.def
COMPACT_PLACED_DEF := $(COMPACT_RESULTS)/3_3_place_gp.odb.def
COMPACT_FINAL_DEF := $(COMPACT_RESULTS)/6_final.odb.def
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_VIEWS := $(COMPACT_DIR)/views
COMPACT_HANDOFF := $(COMPACT_DIR)/handoff
.PHONY: compact-early compact-check-floorplan compact-check-floorplan-bad compact-signoff compact-checks \
    compact-four-state compact-handoff

# constraints and taps on the derivative's placed design
compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PLACED_DEF) -j 8 --out $(CI_OUT)/compact_early

# the floorplan check on the derivative's own floorplan, at its own utilization, with
# release 1.0's pin order
COMPACT_CHECK_FLOORPLAN = FLOORPLAN_TARGET=$(COMPACT_FLOORPLAN_TARGET) PIN_ORDER_DEF=$(FLOORPLAN_DEF) \
    FLOORPLAN_DEF=$(COMPACT_FLOORPLAN_DEF) VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash scripts/check_floorplan.tcl
compact-check-floorplan: compact-place place
	@mkdir -p $(CI_OUT)
	set -o pipefail; PLACED_DEF=$(COMPACT_PLACED_DEF) $(COMPACT_CHECK_FLOORPLAN) 2>&1 \
	    | tee $(CI_OUT)/compact_check_floorplan.log | grep -v "^\[INFO"

# The same check must fail on a copy of the derivative's placed design in which one
# southbound pass-through pin stands one M5 track east of its northbound twin.
COMPACT_BAD_PIN := pts_data[7]
compact-check-floorplan-bad: compact-place place
	@mkdir -p $(CI_OUT)
	$(PYTHON) scripts/move_pin.py $(COMPACT_PLACED_DEF) '$(COMPACT_BAD_PIN)' 48 $(CI_OUT)/compact_bad_pin.def
	! PLACED_DEF=$(CI_OUT)/compact_bad_pin.def $(COMPACT_CHECK_FLOORPLAN) > $(CI_OUT)/compact_check_floorplan_bad.log 2>&1
	grep "^MISS" $(CI_OUT)/compact_check_floorplan_bad.log
	grep -q "^MISS  pass-through pins aligned north and south (1 not)" $(CI_OUT)/compact_check_floorplan_bad.log
	test $$(grep -c "^MISS" $(CI_OUT)/compact_check_floorplan_bad.log) -eq 1

compact-signoff:
	@status=0; \
	$(MAKE) --no-print-directory compact || status=1; \
	signoff run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

compact-four-state:
	$(MAKE) --no-print-directory eco-four-state ECO_SIM_SOURCE=$(COMPACT_SOURCE) ECO_DESIGN_JSON=compact/design.json \
	    ECO_FOURSTATE_DIR=$(abspath $(COMPACT_DIR))/fourstate

# The project's own checks on the derivative's layout, as on the other three. Its clock
# tree is new, so its figures are printed beside release 1.1's.
compact-checks:
	@mkdir -p $(COMPACT_CHECKS_DIR)
	@status=0; \
	DEF=$(COMPACT_FINAL_DEF) SDC=$(abspath $(COMPACT_SOURCE))/constraints/isp_cac_func.sdc \
	    openroad -exit -no_splash scripts/check_clock_tree.tcl > $(COMPACT_CHECKS_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(COMPACT_CHECKS_DIR)/check_clock_tree.log || status=1; \
	for figure in "isp_clk latency" "clk_core insertion, mean"; do \
	    grep -h "$$figure" $(ECO_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.1  /" || status=1; \
	    grep -h "$$figure" $(COMPACT_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.3  /" || status=1; \
	done; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v SCAN_DIR=$(abspath $(COMPACT_DIR)/scan) || status=1; \
	$(MAKE) compact-four-state || status=1; \
	PLACED_DEF=$(COMPACT_FINAL_DEF) $(COMPACT_CHECK_FLOORPLAN) > $(COMPACT_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(COMPACT_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(COMPACT_FINAL_DEF) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(COMPACT_RESULTS)) HANDOFF_DIR=$(abspath $(COMPACT_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(COMPACT_SOURCE))/constraints || status=1; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(COMPACT_VIEWS)) ABSTRACT_DIR=$(abspath $(COMPACT_DIR)/abstract) \
	    || status=1; \
	$(MAKE) compact-handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "compact-checks: a step failed, see above"; fi; \
	exit $$status

# The derivative's hand-off views under names of their own (isp_cac_compact*), LEF
# included. The cell inside each is still isp_cac.
compact-handoff:
	rm -rf $(COMPACT_HANDOFF)
	mkdir -p $(COMPACT_HANDOFF)
	for file in $(COMPACT_VIEWS)/isp_cac.* $(COMPACT_VIEWS)/isp_cac_*; do \
	    name=$$(basename $$file); \
	    cp $$file $(COMPACT_HANDOFF)/isp_cac_compact$${name#isp_cac} || exit 1; \
	done
	sed -i 's/isp_cac_\(SS\|TT\|FF\)\.lib/isp_cac_compact_\1.lib/' $(COMPACT_HANDOFF)/isp_cac_compact_*.clocks
	cp $(COMPACT_VIEWS)/isp_pll* $(COMPACT_HANDOFF)/
	ls $(COMPACT_HANDOFF)

# picture of the derivative's routed design
doc/layout_compact.png: $(COMPACT_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(COMPACT_FINAL_DEF) IMAGE_FILE=$(COMPACT_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(COMPACT_DIR)/layout_image.log 2>&1
	convert $(COMPACT_DIR)/layout_full.png -resize 560x -colors 64 $@

# release 1.4: release 1.3 with spare cells for metal-only changes
# Its copy of the sources stands under build/spare/src, written like the derivative's,
# and it is laid out anew from synthesis in build/spare/flow with the derivative's
# settings and the spare groups of spare/flow.mk, which act after global placement.
SPARE_DIR := build/spare
SPARE_SOURCE := $(SPARE_DIR)/src
SPARE_PATCHES := $(sort $(wildcard spare/*.patch))
SPARE_CONFIG := signoff/isp_cac_spare.toml
include spare/flow.mk
SPARE_MAKE = $(MAKE) --no-print-directory -j1 SOURCE_DIR=$(abspath $(SPARE_SOURCE)) VIEWS_DIR=$(abspath views) \
    FLOW_WORK=$(abspath $(SPARE_DIR))/flow CONSTRAINTS_DIR=$(abspath $(SPARE_SOURCE))/constraints \
    SYNTH_LOGIC_VT='$(SPARE_SYNTH_LOGIC_VT)' LAYOUT_SETTINGS='$(SPARE_LAYOUT_SETTINGS)' \
    BACKEND_SETTINGS='$(SPARE_BACKEND_SETTINGS)' HOLD_ECO_SHIFT_MARGIN=$(SPARE_HOLD_ECO_SHIFT_MARGIN) \
    HOLD_ECO_MISSED_ONLY=$(SPARE_HOLD_ECO_MISSED_ONLY)

.PHONY: spare-source spare-synth spare-floorplan spare-place spare
spare-source:
	rm -rf $(SPARE_SOURCE).new
	mkdir -p $(SPARE_SOURCE).new
	cp -r rtl tb tests model constraints $(SPARE_SOURCE).new/
	for patch in $(ECO_PATCHES) $(COMPACT_PATCHES) $(SPARE_PATCHES); do \
	    patch -s -p1 -d $(SPARE_SOURCE).new < $$patch || exit 1; \
	done
	rm -rf $(SPARE_SOURCE)
	mv $(SPARE_SOURCE).new $(SPARE_SOURCE)

spare-synth: spare-source
	$(SPARE_MAKE) synth

spare-floorplan: spare-source
	$(SPARE_MAKE) floorplan

spare-place: spare-source
	$(SPARE_MAKE) place

spare: spare-source
	$(SPARE_MAKE) finish

SPARE_RESULTS := $(SPARE_DIR)/flow/results/asap7/isp_cac/base
SPARE_FLOORPLAN_DEF := $(SPARE_RESULTS)/2_floorplan.odb.def
SPARE_FINAL_DEF := $(SPARE_RESULTS)/6_final.odb.def
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_VIEWS := $(SPARE_DIR)/views
SPARE_HANDOFF := $(SPARE_DIR)/handoff
.PHONY: spare-check-floorplan spare-check-floorplan-bad spare-signoff spare-checks spare-four-state spare-handoff

# the floorplan check with the spare items, at the derivative's utilization and with
# release 1.0's pin order
SPARE_CHECK_FLOORPLAN = FLOORPLAN_TARGET=$(SPARE_FLOORPLAN_TARGET) PIN_ORDER_DEF=$(FLOORPLAN_DEF) \
    SPARE_GROUPS=$(SPARE_GROUPS) VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash scripts/check_floorplan.tcl

# In CI the spares are laid on a copy of the derivative's placed database and legalized,
# since the layout of release 1.4 runs only in sign-off. A copy of that with one group
# removed must fail the check on the group count.
SPARE_CI_DIR := $(CI_OUT)/spare
SPARE_CI_DEF := $(SPARE_CI_DIR)/3_spares.def
SPARE_BAD_GROUP := spare_g07
spare-check-floorplan: compact-place place
	@mkdir -p $(SPARE_CI_DIR)
	SPARE_COPY_DB=$(abspath $(COMPACT_RESULTS))/3_3_place_gp.odb SPARE_COPY_DEF=$(abspath $(SPARE_CI_DEF)) \
	    $(SPARE_COPY_RUN) > $(SPARE_CI_DIR)/spare_copy.log 2>&1 || { tail -20 $(SPARE_CI_DIR)/spare_copy.log; exit 1; }
	grep "^spares: [0-9]" $(SPARE_CI_DIR)/spare_copy.log
	set -o pipefail; FLOORPLAN_DEF=$(COMPACT_FLOORPLAN_DEF) PLACED_DEF=$(SPARE_CI_DEF) $(SPARE_CHECK_FLOORPLAN) 2>&1 \
	    | tee $(SPARE_CI_DIR)/check_floorplan.log | grep -v "^\[INFO"

spare-check-floorplan-bad: spare-check-floorplan
	$(PYTHON) scripts/remove_spare_group.py $(SPARE_CI_DEF) $(SPARE_BAD_GROUP) $(SPARE_CI_DIR)/bad_group.def
	! FLOORPLAN_DEF=$(COMPACT_FLOORPLAN_DEF) PLACED_DEF=$(SPARE_CI_DIR)/bad_group.def $(SPARE_CHECK_FLOORPLAN) \
	    > $(SPARE_CI_DIR)/check_floorplan_bad.log 2>&1
	grep "^MISS" $(SPARE_CI_DIR)/check_floorplan_bad.log
	grep -qF "MISS  spare group count ($$(( $(SPARE_GROUPS) - 1 )) found, $(SPARE_GROUPS) expected)" \
	    $(SPARE_CI_DIR)/check_floorplan_bad.log

spare-signoff:
	@status=0; \
	$(MAKE) --no-print-directory spare || status=1; \
	signoff run $(SPARE_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

spare-four-state:
	$(MAKE) --no-print-directory eco-four-state ECO_SIM_SOURCE=$(SPARE_SOURCE) ECO_DESIGN_JSON=spare/design.json \
	    ECO_FOURSTATE_DIR=$(abspath $(SPARE_DIR))/fourstate

# The project's own checks on release 1.4's layout, as on the others, with its clock
# tree figures beside release 1.3's and its LEF abstract against release 1.3's.
spare-checks:
	@mkdir -p $(SPARE_CHECKS_DIR)
	@status=0; \
	DEF=$(SPARE_FINAL_DEF) SDC=$(abspath $(SPARE_SOURCE))/constraints/isp_cac_func.sdc \
	    openroad -exit -no_splash scripts/check_clock_tree.tcl > $(SPARE_CHECKS_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(SPARE_CHECKS_DIR)/check_clock_tree.log || status=1; \
	for figure in "isp_clk latency" "clk_core insertion, mean"; do \
	    grep -h "$$figure" $(COMPACT_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.3  /" || status=1; \
	    grep -h "$$figure" $(SPARE_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.4  /" || status=1; \
	done; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(SPARE_RESULTS)/6_final.v SCAN_DIR=$(abspath $(SPARE_DIR)/scan) || status=1; \
	$(MAKE) spare-four-state || status=1; \
	FLOORPLAN_DEF=$(SPARE_FLOORPLAN_DEF) PLACED_DEF=$(SPARE_FINAL_DEF) $(SPARE_CHECK_FLOORPLAN) \
	    > $(SPARE_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(SPARE_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(SPARE_FINAL_DEF) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(SPARE_RESULTS)) HANDOFF_DIR=$(abspath $(SPARE_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(SPARE_SOURCE))/constraints || status=1; \
	cmp $(SPARE_VIEWS)/isp_cac.lef $(COMPACT_VIEWS)/isp_cac.lef && echo "ok    LEF abstract identical to release 1.3's" \
	    || { echo "FAIL  LEF abstract differs from release 1.3's"; status=1; }; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(SPARE_VIEWS)) ABSTRACT_DIR=$(abspath $(SPARE_DIR)/abstract) \
	    || status=1; \
	$(MAKE) spare-handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "spare-checks: a step failed, see above"; fi; \
	exit $$status

# Release 1.4's hand-off views under names of their own (isp_cac_spare*), with the list
# of spare cells by group. The cell inside each is still isp_cac.
spare-handoff:
	rm -rf $(SPARE_HANDOFF)
	mkdir -p $(SPARE_HANDOFF)
	for file in $(SPARE_VIEWS)/isp_cac.* $(SPARE_VIEWS)/isp_cac_*; do \
	    name=$$(basename $$file); \
	    cp $$file $(SPARE_HANDOFF)/isp_cac_spare$${name#isp_cac} || exit 1; \
	done
	sed -i 's/isp_cac_\(SS\|TT\|FF\)\.lib/isp_cac_spare_\1.lib/' $(SPARE_HANDOFF)/isp_cac_spare_*.clocks
	cp $(SPARE_VIEWS)/isp_pll* $(SPARE_HANDOFF)/
	$(PYTHON) scripts/spare_list.py $(SPARE_FINAL_DEF) $(SPARE_HANDOFF)/isp_cac_spare_cells.csv
	ls $(SPARE_HANDOFF)

# picture of release 1.4's routed design
doc/layout_spare.png: $(SPARE_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SPARE_FINAL_DEF) IMAGE_FILE=$(SPARE_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(SPARE_DIR)/layout_image.log 2>&1
	convert $(SPARE_DIR)/layout_full.png -resize 560x -colors 64 $@

# release 1.4's placement with each spare group marked
doc/spares_spare.png: $(SPARE_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen MARK_SPARES=1 DEF_FILE=$(SPARE_FINAL_DEF) IMAGE_FILE=$(SPARE_DIR)/spares_full.png \
	  IMAGE_RESOLUTION=0.25 openroad -exit -no_splash scripts/layout_image.tcl > $(SPARE_DIR)/spares_image.log 2>&1
	grep "^image: [0-9]* spare groups marked" $(SPARE_DIR)/spares_image.log
	convert $(SPARE_DIR)/spares_full.png -resize 560x -colors 64 $@

# release 1.5: a metal-only change on release 1.4's routed database
# Its copy of the sources stands under build/metal1/src: release 1.4's sources with the
# patches of eco/metal1 on top. The patched RTL is synthesized for the equivalence check,
# and the edit works on a copy of release 1.4's routed database in build/metal1/flow.
METAL1_DIR := build/metal1
METAL1_SOURCE := $(METAL1_DIR)/src
METAL1_PATCHES := $(sort $(wildcard eco/metal1/*.patch))
METAL1_CONFIG := signoff/isp_cac_metal1.toml
METAL1_MAKE = $(MAKE) --no-print-directory -j1 SOURCE_DIR=$(abspath $(METAL1_SOURCE)) VIEWS_DIR=$(abspath views) \
    FLOW_WORK=$(abspath $(METAL1_DIR))/flow CONSTRAINTS_DIR=$(abspath $(METAL1_SOURCE))/constraints \
    SYNTH_LOGIC_VT='$(SPARE_SYNTH_LOGIC_VT)' LAYOUT_SETTINGS='$(SPARE_LAYOUT_SETTINGS)'

.PHONY: metal1-source metal1-synth metal1-function
metal1-source:
	rm -rf $(METAL1_SOURCE).new
	mkdir -p $(METAL1_SOURCE).new
	cp -r rtl tb tests model constraints $(METAL1_SOURCE).new/
	for patch in $(ECO_PATCHES) $(COMPACT_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES); do \
	    patch -s -p1 -d $(METAL1_SOURCE).new < $$patch || exit 1; \
	done
	rm -rf $(METAL1_SOURCE)
	mv $(METAL1_SOURCE).new $(METAL1_SOURCE)

metal1-synth: metal1-source
	$(METAL1_MAKE) synth

# the patched copy's bench, coverage and mutants
metal1-function: metal1-source
	signoff run $(METAL1_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/metal1_function

metal1: metal1-synth
	$(MAKE) --no-print-directory metal1-layout

METAL1_RESULTS := $(METAL1_DIR)/flow/results/asap7/isp_cac/metal1
METAL1_CHECKS_DIR := $(METAL1_DIR)/checks
METAL1_VIEWS := $(METAL1_DIR)/views
METAL1_HANDOFF := $(METAL1_DIR)/handoff
METAL1_USED := $(METAL1_RESULTS)/metal1_spares_used.txt
.PHONY: metal1 metal1-signoff metal1-checks metal1-four-state metal1-handoff metal1-copy metal1-equiv metal1-equiv-bad

metal1-signoff:
	@status=0; \
	$(MAKE) --no-print-directory metal1 || status=1; \
	signoff run $(METAL1_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# the meeting probe with the lock_lost run, whose W1C trials are aimed at the edge of a set
.PHONY: metal1-meeting-probe
metal1-meeting-probe: metal1-source
	$(MAKE) --no-print-directory eco-meeting-probe ECO_SIM_SOURCE=$(METAL1_SOURCE) ECO_DESIGN_JSON=eco/metal1/design.json \
	    ECO_PROBE_DIR=$(abspath $(METAL1_DIR))/probe PROBE_TESTS="axil meetings lock_lost"

metal1-four-state: metal1-source
	$(MAKE) --no-print-directory eco-four-state ECO_SIM_SOURCE=$(METAL1_SOURCE) ECO_DESIGN_JSON=eco/metal1/design.json \
	    ECO_FOURSTATE_DIR=$(abspath $(METAL1_DIR))/fourstate

# In CI the edit runs on the placed copy with spare cells that the floorplan check of
# release 1.4 builds, and the edited netlist is proved equal to the patched RTL.
METAL1_CI_DIR := $(CI_OUT)/metal1
metal1-copy: spare-check-floorplan metal1-source
	@mkdir -p $(METAL1_CI_DIR)
	METAL1_DB=$(abspath $(SPARE_CI_DIR))/3_spares.odb METAL1_OUT=$(abspath $(METAL1_CI_DIR)) \
	    $(METAL1_COPY_EDIT) eco/metal1/edit.tcl > $(METAL1_CI_DIR)/edit.log 2>&1 || { tail -20 $(METAL1_CI_DIR)/edit.log; exit 1; }
	grep "^eco:" $(METAL1_CI_DIR)/edit.log
	grep -q "^eco: edit done" $(METAL1_CI_DIR)/edit.log

metal1-equiv: metal1-copy metal1-synth
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(realpath build)/ci/metal1/equiv EQUIV_DESIGN=eco/metal1/design.json \
	    PLACED_DB=$(abspath $(METAL1_CI_DIR))/6_metal1_1_edit.odb EQUIV_RENAME=$(abspath $(METAL1_CI_DIR))/metal1_registers.txt \
	    SYNTH_STAGES=$(abspath $(METAL1_DIR))/flow/synth/stages EQUIV_SYNTH_NETLIST=$(abspath $(METAL1_SYNTH_NETLIST))

# The same proof must fail on an edit that feeds bit 13 of the read data with the ID term.
METAL1_BAD_DIR := $(METAL1_CI_DIR)/bad_edit
metal1-equiv-bad: metal1-copy metal1-synth
	@mkdir -p $(METAL1_BAD_DIR)
	sed 's/{39 nand2 1 D13 {A nold13 B nterm13}}/{39 nand2 1 D13 {A nold13 B nterm0}}/' eco/metal1/edit.tcl \
	    > $(METAL1_BAD_DIR)/edit.tcl
	! cmp -s eco/metal1/edit.tcl $(METAL1_BAD_DIR)/edit.tcl
	METAL1_DB=$(abspath $(SPARE_CI_DIR))/3_spares.odb METAL1_OUT=$(abspath $(METAL1_BAD_DIR)) \
	    $(METAL1_COPY_EDIT) $(METAL1_BAD_DIR)/edit.tcl > $(METAL1_BAD_DIR)/edit.log 2>&1 || { tail -20 $(METAL1_BAD_DIR)/edit.log; exit 1; }
	! $(MAKE) --no-print-directory equiv EQUIV_DIR=$(realpath build)/ci/metal1/equiv_bad EQUIV_DESIGN=eco/metal1/design.json \
	    PLACED_DB=$(abspath $(METAL1_BAD_DIR))/6_metal1_1_edit.odb EQUIV_RENAME=$(abspath $(METAL1_BAD_DIR))/metal1_registers.txt \
	    SYNTH_STAGES=$(abspath $(METAL1_DIR))/flow/synth/stages EQUIV_SYNTH_NETLIST=$(abspath $(METAL1_SYNTH_NETLIST)) \
	    > $(METAL1_BAD_DIR)/equiv.log 2>&1
	grep -F "Verdict: NOT-EQUIVALENT (exit 1)" $(realpath build)/ci/metal1/equiv_bad/placed.out
	grep -F "Found difference for PO: s_axil_rdata[13]" $(realpath build)/ci/metal1/equiv_bad/placed.out

# The project's own checks on release 1.5's layout, as on the others. The clock latencies
# that the SoC was balanced to are held within 2 ps of release 1.4's latency files, and
# the LEF abstract is compared with release 1.4's beyond its obstructions.
METAL1_LATENCY_PS := 2.0
metal1-checks:
	@mkdir -p $(METAL1_CHECKS_DIR)
	@status=0; \
	DEF=$(METAL1_FINAL_DEF) SDC=$(abspath $(METAL1_SOURCE))/constraints/isp_cac_func.sdc \
	    openroad -exit -no_splash scripts/check_clock_tree.tcl > $(METAL1_CHECKS_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(METAL1_CHECKS_DIR)/check_clock_tree.log || status=1; \
	for figure in "isp_clk latency" "clk_core insertion, mean"; do \
	    grep -h "$$figure" $(SPARE_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.4  /" || status=1; \
	    grep -h "$$figure" $(METAL1_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.5  /" || status=1; \
	done; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(METAL1_RESULTS)/6_final.v SCAN_DIR=$(abspath $(METAL1_DIR)/scan) \
	    SCAN_SPARES_USED=$(abspath $(METAL1_USED)) || status=1; \
	$(MAKE) metal1-four-state || status=1; \
	PLACED_DEF=$(METAL1_FINAL_DEF) $(METAL1_CHECK_FLOORPLAN) > $(METAL1_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(METAL1_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(METAL1_FINAL_DEF) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(METAL1_RESULTS)) HANDOFF_DIR=$(abspath $(METAL1_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(METAL1_SOURCE))/constraints || status=1; \
	$(PYTHON) scripts/compare_latency.py $(SPARE_VIEWS) $(METAL1_VIEWS) $(METAL1_LATENCY_PS) || status=1; \
	$(PYTHON) scripts/compare_lef.py $(SPARE_VIEWS)/isp_cac.lef $(METAL1_VIEWS)/isp_cac.lef || status=1; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(METAL1_VIEWS)) ABSTRACT_DIR=$(abspath $(METAL1_DIR)/abstract) \
	    || status=1; \
	for corner in SS FF; do \
	    for mode in func shift; do \
	        DEF=$(METAL1_FINAL_DEF) SPEF=$(METAL1_RESULTS)/6_final.spef CORNER=$$corner USED=$(METAL1_USED) \
	            SDC=$(METAL1_SOURCE)/constraints/isp_cac_$$mode.sdc openroad -exit -no_splash scripts/report_edit_paths.tcl \
	            > $(METAL1_CHECKS_DIR)/paths_$${corner}_$$mode.log 2>&1 || status=1; \
	        grep "^paths: [sh]" $(METAL1_CHECKS_DIR)/paths_$${corner}_$$mode.log | sed "s/^/$$corner $$mode /" || status=1; \
	    done; \
	done; \
	$(MAKE) metal1-handoff || status=1; \
	$(MAKE) metal1-checks-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "metal1-checks: a step failed, see above"; fi; \
	exit $$status

# Release 1.5's hand-off views under names of their own (isp_cac_metal1*), with the list
# of spare cells and the use of each. The cell inside each is still isp_cac.
metal1-handoff:
	rm -rf $(METAL1_HANDOFF)
	mkdir -p $(METAL1_HANDOFF)
	for file in $(METAL1_VIEWS)/isp_cac.* $(METAL1_VIEWS)/isp_cac_*; do \
	    name=$$(basename $$file); \
	    cp $$file $(METAL1_HANDOFF)/isp_cac_metal1$${name#isp_cac} || exit 1; \
	done
	sed -i 's/isp_cac_\(SS\|TT\|FF\)\.lib/isp_cac_metal1_\1.lib/' $(METAL1_HANDOFF)/isp_cac_metal1_*.clocks
	cp $(METAL1_VIEWS)/isp_pll* $(METAL1_HANDOFF)/
	$(PYTHON) scripts/spare_list.py $(METAL1_FINAL_DEF) $(METAL1_HANDOFF)/isp_cac_metal1_spare_cells.csv $(METAL1_USED)
	ls $(METAL1_HANDOFF)

# The LEF and latency comparisons must fail where release 1.0's and release 1.3's views
# stand in for release 1.5's, the floorplan check on a copy in which one used flop is back
# on the core clock, and the scan flush without the list of used spares, or with it on
# release 1.4's netlist.
METAL1_BAD_FLOP := spare_g39_sdfh_1
METAL1_CHECK_FLOORPLAN = FLOORPLAN_DEF=$(SPARE_FLOORPLAN_DEF) SPARE_USED=$(METAL1_USED) $(SPARE_CHECK_FLOORPLAN)
metal1-checks-bad:
	@mkdir -p $(METAL1_CHECKS_DIR)
	! $(PYTHON) scripts/compare_lef.py $(SPARE_VIEWS)/isp_cac.lef build/handoff/isp_cac.lef
	! $(PYTHON) scripts/compare_latency.py $(SPARE_VIEWS) $(COMPACT_VIEWS) $(METAL1_LATENCY_PS) \
	    > $(METAL1_CHECKS_DIR)/latency_bad.log
	grep "^FAIL" $(METAL1_CHECKS_DIR)/latency_bad.log
	$(PYTHON) scripts/move_clock.py $(METAL1_FINAL_DEF) $(METAL1_BAD_FLOP) --reference $(SPARE_FINAL_DEF) \
	    $(METAL1_CHECKS_DIR)/bad_clock.def
	! PLACED_DEF=$(METAL1_CHECKS_DIR)/bad_clock.def $(METAL1_CHECK_FLOORPLAN) > $(METAL1_CHECKS_DIR)/check_floorplan_bad.log 2>&1
	grep "^MISS" $(METAL1_CHECKS_DIR)/check_floorplan_bad.log
	grep -q "^MISS  used spare flops on the clk_axil tree .*$(METAL1_BAD_FLOP) on .* of 'clk_core'" \
	    $(METAL1_CHECKS_DIR)/check_floorplan_bad.log
	test $$(grep -c "^MISS" $(METAL1_CHECKS_DIR)/check_floorplan_bad.log) -eq 2
	! $(MAKE) --no-print-directory scan-flush-netlist SCAN_NETLIST=$(METAL1_RESULTS)/6_final.v \
	    SCAN_DIR=$(abspath $(METAL1_DIR)/scan_bad) > $(METAL1_CHECKS_DIR)/scan_flush_bad.log 2>&1
	grep "^the chains hold [0-9]* of [0-9]* scan flops, 2 on a chain but no scan flop" $(METAL1_CHECKS_DIR)/scan_flush_bad.log
	! $(MAKE) --no-print-directory scan-flush-netlist SCAN_NETLIST=$(SPARE_RESULTS)/6_final.v \
	    SCAN_SPARES_USED=$(abspath $(METAL1_USED)) SCAN_DIR=$(abspath $(METAL1_DIR)/scan_bad) \
	    > $(METAL1_CHECKS_DIR)/scan_flush_bad_base.log 2>&1
	grep "^the chains hold [0-9]* of [0-9]* scan flops, 2 off the chains" $(METAL1_CHECKS_DIR)/scan_flush_bad_base.log

# In CI the floorplan check and the scan flush run on the edited placed copy, and the
# floorplan check must fail on it with one used flop back on the core clock.
METAL1_CI_USED = $(METAL1_CI_DIR)/metal1_spares_used.txt
METAL1_CI_CHECK_FLOORPLAN = FLOORPLAN_DEF=$(COMPACT_FLOORPLAN_DEF) SPARE_USED=$(METAL1_CI_USED) $(SPARE_CHECK_FLOORPLAN)
.PHONY: metal1-check-floorplan metal1-check-floorplan-bad metal1-checks-bad

metal1-check-floorplan: metal1-copy
	set -o pipefail; PLACED_DEF=$(METAL1_CI_DIR)/6_metal1_1_edit.def $(METAL1_CI_CHECK_FLOORPLAN) 2>&1 \
	    | tee $(METAL1_CI_DIR)/check_floorplan.log | grep -v "^\[INFO"
	$(MAKE) --no-print-directory scan-flush-netlist SCAN_NETLIST=$(METAL1_CI_DIR)/6_metal1_1_edit.v \
	    SCAN_SPARES_USED=$(METAL1_CI_USED) SCAN_DIR=$(abspath $(METAL1_CI_DIR))/scan

metal1-check-floorplan-bad: metal1-check-floorplan
	$(PYTHON) scripts/move_clock.py $(METAL1_CI_DIR)/6_metal1_1_edit.def $(METAL1_BAD_FLOP) \
	    --reference $(SPARE_CI_DEF) $(METAL1_CI_DIR)/bad_clock.def
	! PLACED_DEF=$(METAL1_CI_DIR)/bad_clock.def $(METAL1_CI_CHECK_FLOORPLAN) > $(METAL1_CI_DIR)/check_floorplan_bad.log 2>&1
	grep "^MISS" $(METAL1_CI_DIR)/check_floorplan_bad.log
	grep -q "^MISS  used spare flops on the clk_axil tree .*$(METAL1_BAD_FLOP) on .* of 'clk_core'" \
	    $(METAL1_CI_DIR)/check_floorplan_bad.log
	test $$(grep -c "^MISS" $(METAL1_CI_DIR)/check_floorplan_bad.log) -eq 2
	! $(MAKE) --no-print-directory scan-flush-netlist SCAN_NETLIST=$(METAL1_CI_DIR)/6_metal1_1_edit.v \
	    SCAN_DIR=$(abspath $(METAL1_CI_DIR))/scan_bad > $(METAL1_CI_DIR)/scan_flush_bad.log 2>&1
	grep "^the chains hold [0-9]* of [0-9]* scan flops, 2 on a chain but no scan flop" $(METAL1_CI_DIR)/scan_flush_bad.log

# picture of release 1.5's routed design with the groups of the used spares marked and
# only the wires of the changed nets drawn
doc/layout_metal1.png: $(METAL1_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen MARK_SPARES=1 MARK_USED=$(METAL1_USED) MARK_NETS=$(METAL1_RESULTS)/metal1_nets.txt \
	  DEF_FILE=$(METAL1_FINAL_DEF) IMAGE_FILE=$(METAL1_DIR)/layout_full.png \
	  IMAGE_RESOLUTION=0.25 openroad -exit -no_splash scripts/layout_image.tcl > $(METAL1_DIR)/layout_image.log 2>&1
	convert $(METAL1_DIR)/layout_full.png -resize 560x -colors 64 $@

# release 1.6: release 1.5's function laid out anew with balanced scan chains
# Its copy of the sources stands under build/scan/src: release 1.5's sources (the
# frozen sources with release 1.1's and release 1.5's patches) with the patches of scan/
# on top. It is laid out anew from synthesis in build/scan/flow with release 1.4's
# settings and spare groups, the chain table of scan/ and the settings of scan/flow.mk.
SCANREV_DIR := build/scan
SCANREV_SOURCE := $(SCANREV_DIR)/src
SCANREV_PATCHES := $(sort $(wildcard scan/*.patch))
SCANREV_CONFIG := signoff/isp_cac_scan.toml
include scan/flow.mk
SCANREV_MAKE = $(MAKE) --no-print-directory -j1 SOURCE_DIR=$(abspath $(SCANREV_SOURCE)) VIEWS_DIR=$(abspath views) \
    FLOW_WORK=$(abspath $(SCANREV_DIR))/flow CONSTRAINTS_DIR=$(abspath $(SCANREV_SOURCE))/constraints \
    SYNTH_LOGIC_VT='$(SCANREV_SYNTH_LOGIC_VT)' LAYOUT_SETTINGS='$(SCANREV_LAYOUT_SETTINGS)' \
    BACKEND_SETTINGS='$(SCANREV_BACKEND_SETTINGS)' HOLD_ECO_SHIFT_MARGIN=$(SCANREV_HOLD_ECO_SHIFT_MARGIN) \
    HOLD_ECO_MISSED_ONLY=$(SCANREV_HOLD_ECO_MISSED_ONLY) CTS_HOLD_MISSED_ONLY=$(SCANREV_CTS_HOLD_MISSED_ONLY) \
    SCAN_CHAIN_TABLE=$(abspath $(SCANREV_CHAIN_TABLE))

.PHONY: scan-source scan-synth scan-floorplan scan-place scan
scan-source:
	rm -rf $(SCANREV_SOURCE).new
	mkdir -p $(SCANREV_SOURCE).new
	cp -r rtl tb tests model constraints $(SCANREV_SOURCE).new/
	for patch in $(ECO_PATCHES) $(COMPACT_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES) $(SCANREV_PATCHES); do \
	    patch -s -p1 -d $(SCANREV_SOURCE).new < $$patch || exit 1; \
	done
	rm -rf $(SCANREV_SOURCE)
	mv $(SCANREV_SOURCE).new $(SCANREV_SOURCE)

scan-synth: scan-source
	$(SCANREV_MAKE) synth

scan-floorplan: scan-source
	$(SCANREV_MAKE) floorplan

scan-place: scan-source
	$(SCANREV_MAKE) place

scan: scan-source
	$(SCANREV_MAKE) finish

SCANREV_RESULTS := $(SCANREV_DIR)/flow/results/asap7/isp_cac/base
SCANREV_FLOORPLAN_DEF := $(SCANREV_RESULTS)/2_floorplan.odb.def
SCANREV_PLACED_DEF := $(SCANREV_RESULTS)/3_3_place_gp.odb.def
SCANREV_FINAL_DEF := $(SCANREV_RESULTS)/6_final.odb.def
SCANREV_CHECKS_DIR := $(SCANREV_DIR)/checks
SCANREV_VIEWS := $(SCANREV_DIR)/views
SCANREV_HANDOFF := $(SCANREV_DIR)/handoff
SCANREV_CHAIN_FILE := $(abspath $(SCANREV_CHAIN_TABLE))
SCANREV_PORTS := scan_(in|out)\[([3-9]|1[0-7])\]
.PHONY: scan-early scan-order-copy scan-flush-placed scan-flush-placed-bad scan-check-floorplan \
    scan-check-floorplan-bad scan-ci-layout scan-signoff scan-checks scan-four-state scan-handoff

# constraints and taps on release 1.6's placed design
scan-early: scan-place
	signoff run $(SCANREV_CONFIG) --early $(SCANREV_PLACED_DEF) -j 8 --out $(CI_OUT)/scan_early

# In CI the order step of the tree stage runs on a copy of the placed database with ideal
# clocks, so that a chain that the trace cannot follow stops CI, and the copy's netlist is
# flushed through its 18 chains. With one chain cut, the flush must fail.
SCANREV_CI_DIR := $(CI_OUT)/scan_chains
SCANREV_ORDER_WORK = $(abspath $(SCANREV_CI_DIR))/order
SCANREV_ORDER_RESULTS = $(SCANREV_ORDER_WORK)/results/asap7/isp_cac/base
SCANREV_ORDER_LOG = $(SCANREV_ORDER_WORK)/logs/asap7/isp_cac/base/3_order.log
SCANREV_CUT := 13:200
scan-order-copy: scan-place
	rm -rf $(SCANREV_ORDER_WORK)
	mkdir -p $(SCANREV_ORDER_WORK)
	SCAN_ORDER_DB=$(abspath $(SCANREV_RESULTS))/3_3_place_gp.odb SCAN_ORDER_SDC=$(abspath $(SCANREV_RESULTS))/2_floorplan.sdc \
	    $(SCAN_ORDER_COPY) WORK_HOME=$(SCANREV_ORDER_WORK) VIEWS_DIR=$(abspath views) \
	    CONSTRAINTS_DIR=$(abspath $(SCANREV_SOURCE))/constraints $(SCANREV_LAYOUT_SETTINGS) \
	    SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) > /dev/null || { tail -20 $(SCANREV_ORDER_LOG); exit 1; }
	grep "^scan:" $(SCANREV_ORDER_LOG)
	grep -q "^scan order copy: done" $(SCANREV_ORDER_LOG)

scan-flush-placed: scan-order-copy
	$(MAKE) --no-print-directory scan-flush-netlist SCAN_NETLIST=$(SCANREV_ORDER_RESULTS)/3_order.v \
	    SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) SCAN_DIR=$(abspath $(SCANREV_CI_DIR))/flush

scan-flush-placed-bad: scan-order-copy
	$(MAKE) --no-print-directory scan-flush-netlist-bad SCAN_NETLIST=$(SCANREV_ORDER_RESULTS)/3_order.v \
	    SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) SCAN_DIR=$(abspath $(SCANREV_CI_DIR))/flush SCAN_CUT=$(SCANREV_CUT)

# the derivative's layout steps of CI, which share nothing with the others and run beside them
scan-ci-layout: scan-early scan-flush-placed scan-flush-placed-bad

# The floorplan and scan check on the ordered copy: chain count, lengths and balance, the
# longest chain, pin edges and places beside the boxes, and every other pin where release
# 1.5 has it (release 1.3's placed design in CI, whose pins releases 1.4 and 1.5 keep). A
# copy with two core chains out of balance must fail it.
SCANREV_CHECK_FLOORPLAN = FLOORPLAN_TARGET=$(SCANREV_FLOORPLAN_TARGET) PIN_ORDER_DEF=$(FLOORPLAN_DEF) \
    FLOORPLAN_DEF=$(SCANREV_FLOORPLAN_DEF) SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) MACRO_FIELD_TOP_ROOM=36 \
    VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash scripts/check_floorplan.tcl
scan-check-floorplan: scan-order-copy compact-place place
	set -o pipefail; PLACED_DEF=$(SCANREV_ORDER_RESULTS)/3_order.def PIN_REFERENCE_DEF=$(COMPACT_PLACED_DEF) \
	    $(SCANREV_CHECK_FLOORPLAN) 2>&1 | tee $(SCANREV_CI_DIR)/check_floorplan.log | grep -v "^\[INFO"

SCANREV_BAD_CHAINS := 6 3
scan-check-floorplan-bad: scan-check-floorplan
	$(PYTHON) scripts/unbalance_chains.py $(SCANREV_ORDER_RESULTS)/3_order.def $(SCANREV_BAD_CHAINS) \
	    $(SCANREV_CI_DIR)/unbalanced.def
	! PLACED_DEF=$(SCANREV_CI_DIR)/unbalanced.def PIN_REFERENCE_DEF=$(COMPACT_PLACED_DEF) $(SCANREV_CHECK_FLOORPLAN) \
	    > $(SCANREV_CI_DIR)/check_floorplan_bad.log 2>&1
	grep "^MISS" $(SCANREV_CI_DIR)/check_floorplan_bad.log
	grep -q "^MISS  region chains balanced within one flop" $(SCANREV_CI_DIR)/check_floorplan_bad.log
	test $$(grep -c "^MISS" $(SCANREV_CI_DIR)/check_floorplan_bad.log) -eq 1

scan-signoff:
	@status=0; \
	$(MAKE) --no-print-directory scan || status=1; \
	signoff run $(SCANREV_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

scan-four-state:
	$(MAKE) --no-print-directory eco-four-state ECO_SIM_SOURCE=$(SCANREV_SOURCE) ECO_DESIGN_JSON=scan/design.json \
	    ECO_FOURSTATE_DIR=$(abspath $(SCANREV_DIR))/fourstate

# The project's own checks on release 1.6's layout, as on the others: its clock tree
# beside release 1.5's, the flush of all 18 chains, the floorplan and scan check with the
# spare items and every other pin against release 1.5's routed design, the LEF abstract
# against release 1.5's with only the 30 new scan pins and obstructions free, the timing
# abstract, and the hold buffers against release 1.5's.
scan-checks:
	@mkdir -p $(SCANREV_CHECKS_DIR)
	@status=0; \
	DEF=$(SCANREV_FINAL_DEF) SDC=$(abspath $(SCANREV_SOURCE))/constraints/isp_cac_func.sdc \
	    openroad -exit -no_splash scripts/check_clock_tree.tcl > $(SCANREV_CHECKS_DIR)/check_clock_tree.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(SCANREV_CHECKS_DIR)/check_clock_tree.log || status=1; \
	for figure in "isp_clk latency" "clk_core insertion, mean"; do \
	    grep -h "$$figure" $(METAL1_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.5  /" || status=1; \
	    grep -h "$$figure" $(SCANREV_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.6  /" || status=1; \
	done; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(SCANREV_RESULTS)/6_final.v SCAN_DIR=$(abspath $(SCANREV_DIR)/scan) \
	    SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) || status=1; \
	$(MAKE) scan-four-state || status=1; \
	PLACED_DEF=$(SCANREV_FINAL_DEF) PIN_REFERENCE_DEF=$(METAL1_FINAL_DEF) SPARE_GROUPS=$(SCANREV_GROUPS) \
	    $(SCANREV_CHECK_FLOORPLAN) > $(SCANREV_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(SCANREV_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(SCANREV_FINAL_DEF) || status=1; \
	for netlist in $(METAL1_RESULTS)/6_final.v $(SCANREV_RESULTS)/6_final.v; do \
	    $(PYTHON) scripts/hold_buffers.py $$netlist || status=1; \
	done; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(SCANREV_RESULTS)) HANDOFF_DIR=$(abspath $(SCANREV_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(SCANREV_SOURCE))/constraints SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) || status=1; \
	$(PYTHON) scripts/compare_lef.py $(METAL1_VIEWS)/isp_cac.lef $(SCANREV_VIEWS)/isp_cac.lef \
	    --new-pins '$(SCANREV_PORTS)' --new-pin-count 30 || status=1; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(SCANREV_VIEWS)) ABSTRACT_DIR=$(abspath $(SCANREV_DIR)/abstract) \
	    SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) || status=1; \
	$(MAKE) scan-handoff || status=1; \
	$(MAKE) scan-checks-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "scan-checks: a step failed, see above"; fi; \
	exit $$status

# The LEF comparison must fail on release 1.6's abstract without the list of new pins.
scan-checks-bad:
	! $(PYTHON) scripts/compare_lef.py $(METAL1_VIEWS)/isp_cac.lef $(SCANREV_VIEWS)/isp_cac.lef

# Release 1.6's hand-off views under names of their own (isp_cac_scan*), with the list
# of spare cells and the chain table. The cell inside each is still isp_cac.
scan-handoff:
	rm -rf $(SCANREV_HANDOFF)
	mkdir -p $(SCANREV_HANDOFF)
	for file in $(SCANREV_VIEWS)/isp_cac.* $(SCANREV_VIEWS)/isp_cac_*; do \
	    name=$$(basename $$file); \
	    cp $$file $(SCANREV_HANDOFF)/isp_cac_scan$${name#isp_cac} || exit 1; \
	done
	sed -i 's/isp_cac_\(SS\|TT\|FF\)\.lib/isp_cac_scan_\1.lib/' $(SCANREV_HANDOFF)/isp_cac_scan_*.clocks
	cp $(SCANREV_VIEWS)/isp_pll* $(SCANREV_HANDOFF)/
	$(PYTHON) scripts/spare_list.py $(SCANREV_FINAL_DEF) $(SCANREV_HANDOFF)/isp_cac_scan_spare_cells.csv
	cp $(SCANREV_CHAIN_TABLE) $(SCANREV_HANDOFF)/isp_cac_scan_chains.txt
	ls $(SCANREV_HANDOFF)

# picture of release 1.6's routed design
doc/layout_scan.png: $(SCANREV_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SCANREV_FINAL_DEF) IMAGE_FILE=$(SCANREV_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(SCANREV_DIR)/layout_image.log 2>&1
	convert $(SCANREV_DIR)/layout_full.png -resize 560x -colors 64 $@

# release 1.7: release 1.6 with each start of frame decided on the core edge after its
# handshake, laid out anew
# Its copy of the sources stands under build/start/src: release 1.6's sources with the
# patches of start/ on top. It is laid out anew from synthesis in build/start/flow with
# release 1.6's settings and chain table (start/flow.mk). Release 1.6's layout is the
# reference of its pins, LEF, clock tree and hold buffers.
START_DIR := build/start
START_SOURCE := $(START_DIR)/src
START_PATCHES := $(sort $(wildcard start/*.patch))
START_CONFIG := signoff/isp_cac_start.toml
include start/flow.mk
START_MAKE = $(MAKE) --no-print-directory -j1 SOURCE_DIR=$(abspath $(START_SOURCE)) VIEWS_DIR=$(abspath views) \
    FLOW_WORK=$(abspath $(START_DIR))/flow CONSTRAINTS_DIR=$(abspath $(START_SOURCE))/constraints \
    SYNTH_LOGIC_VT='$(START_SYNTH_LOGIC_VT)' LAYOUT_SETTINGS='$(START_LAYOUT_SETTINGS)' \
    BACKEND_SETTINGS='$(START_BACKEND_SETTINGS)' HOLD_ECO_SHIFT_MARGIN=$(START_HOLD_ECO_SHIFT_MARGIN) \
    HOLD_ECO_MISSED_ONLY=$(START_HOLD_ECO_MISSED_ONLY) CTS_HOLD_MISSED_ONLY=$(START_CTS_HOLD_MISSED_ONLY) \
    SCAN_CHAIN_TABLE=$(abspath $(START_CHAIN_TABLE))

.PHONY: start-source start-synth start-floorplan start-place start start-function
start-source:
	rm -rf $(START_SOURCE).new
	mkdir -p $(START_SOURCE).new
	cp -r rtl tb tests model constraints $(START_SOURCE).new/
	for patch in $(ECO_PATCHES) $(COMPACT_PATCHES) $(SPARE_PATCHES) $(METAL1_PATCHES) $(SCANREV_PATCHES) \
	    $(START_PATCHES); do \
	    patch -s -p1 -d $(START_SOURCE).new < $$patch || exit 1; \
	done
	rm -rf $(START_SOURCE)
	mv $(START_SOURCE).new $(START_SOURCE)

start-synth: start-source
	$(START_MAKE) synth

start-floorplan: start-source
	$(START_MAKE) floorplan

start-place: start-source
	$(START_MAKE) place

start: start-source
	$(START_MAKE) finish

# the bench, coverage and mutants on release 1.7's copy
start-function: start-source
	signoff run $(START_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/start_function

START_RESULTS := $(START_DIR)/flow/results/asap7/isp_cac/base
START_FLOORPLAN_DEF := $(START_RESULTS)/2_floorplan.odb.def
START_PLACED_DEF := $(START_RESULTS)/3_3_place_gp.odb.def
START_FINAL_DEF := $(START_RESULTS)/6_final.odb.def
START_CHECKS_DIR := $(START_DIR)/checks
START_VIEWS := $(START_DIR)/views
START_HANDOFF := $(START_DIR)/handoff
START_CHAIN_FILE := $(abspath $(START_CHAIN_TABLE))
.PHONY: start-early start-order-copy start-flush-placed start-flush-placed-bad start-check-floorplan \
    start-check-floorplan-bad start-equiv start-equiv-bad start-four-state start-meeting-probe start-frames \
    start-ci-layout start-signoff start-checks start-checks-bad start-handoff

# constraints and taps on release 1.7's placed design
start-early: start-place
	signoff run $(START_CONFIG) --early $(START_PLACED_DEF) -j 8 --out $(CI_OUT)/start_early

# In CI the order step of the tree stage runs on a copy of the placed database with ideal
# clocks, so that a chain that the trace cannot follow stops CI, and the copy's netlist is
# flushed through its 18 chains. With one chain cut, the flush must fail.
START_CI_DIR := $(CI_OUT)/start_chains
START_ORDER_WORK = $(abspath $(START_CI_DIR))/order
START_ORDER_RESULTS = $(START_ORDER_WORK)/results/asap7/isp_cac/base
START_ORDER_LOG = $(START_ORDER_WORK)/logs/asap7/isp_cac/base/3_order.log
START_CUT := 13:200
start-order-copy: start-place
	rm -rf $(START_ORDER_WORK)
	mkdir -p $(START_ORDER_WORK)
	SCAN_ORDER_DB=$(abspath $(START_RESULTS))/3_3_place_gp.odb SCAN_ORDER_SDC=$(abspath $(START_RESULTS))/2_floorplan.sdc \
	    $(SCAN_ORDER_COPY) WORK_HOME=$(START_ORDER_WORK) VIEWS_DIR=$(abspath views) \
	    CONSTRAINTS_DIR=$(abspath $(START_SOURCE))/constraints $(START_LAYOUT_SETTINGS) \
	    SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) > /dev/null || { tail -20 $(START_ORDER_LOG); exit 1; }
	grep "^scan:" $(START_ORDER_LOG)
	grep -q "^scan order copy: done" $(START_ORDER_LOG)

start-flush-placed: start-order-copy
	$(MAKE) --no-print-directory scan-flush-netlist SCAN_NETLIST=$(START_ORDER_RESULTS)/3_order.v \
	    SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) SCAN_DIR=$(abspath $(START_CI_DIR))/flush

start-flush-placed-bad: start-order-copy
	$(MAKE) --no-print-directory scan-flush-netlist-bad SCAN_NETLIST=$(START_ORDER_RESULTS)/3_order.v \
	    SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) SCAN_DIR=$(abspath $(START_CI_DIR))/flush SCAN_CUT=$(START_CUT)

# the placed netlist proved equal to release 1.7's RTL, and an altered copy refused
START_EQUIV_ARGS = EQUIV_DESIGN=start/design.json PLACED_DB=$(abspath $(START_RESULTS))/3_3_place_gp.odb \
    SYNTH_STAGES=$(abspath $(START_DIR))/flow/synth/stages EQUIV_SYNTH_NETLIST=$(abspath $(START_DIR))/flow/synth/isp_cac.v
start-equiv: start-place
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -o place equiv EQUIV_DIR=$(realpath build)/ci/start_equiv $(START_EQUIV_ARGS)

start-equiv-bad: start-equiv
	$(MAKE) --no-print-directory -o place -o equiv-inputs equiv-bad EQUIV_DIR=$(realpath build)/ci/start_equiv $(START_EQUIV_ARGS)

# release 1.7's layout steps of CI, which run beside the simulations
start-ci-layout: start-early start-flush-placed start-flush-placed-bad start-equiv-bad

# The floorplan and scan check on the ordered copy: chain count, lengths and balance, the
# longest chain, pin edges and places beside the boxes, and every pin where release 1.6
# has it (release 1.6's floorplan in CI). A copy with two core chains out of balance, and
# a copy with one scan pin moved, must fail it.
START_CHECK_FLOORPLAN = FLOORPLAN_TARGET=$(START_FLOORPLAN_TARGET) FLOORPLAN_DEF=$(START_FLOORPLAN_DEF) \
    SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) MACRO_FIELD_TOP_ROOM=36 PIN_REFERENCE_SCAN=1 \
    VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash scripts/check_floorplan.tcl
start-check-floorplan: start-order-copy scan-floorplan
	set -o pipefail; PLACED_DEF=$(START_ORDER_RESULTS)/3_order.def PIN_ORDER_DEF=$(SCANREV_FLOORPLAN_DEF) \
	    PIN_REFERENCE_DEF=$(SCANREV_FLOORPLAN_DEF) $(START_CHECK_FLOORPLAN) 2>&1 \
	    | tee $(START_CI_DIR)/check_floorplan.log | grep -v "^\[INFO"

START_BAD_CHAINS := 6 3
START_BAD_PIN := scan_in[12]
start-check-floorplan-bad: start-check-floorplan
	$(PYTHON) scripts/unbalance_chains.py $(START_ORDER_RESULTS)/3_order.def $(START_BAD_CHAINS) \
	    $(START_CI_DIR)/unbalanced.def
	! PLACED_DEF=$(START_CI_DIR)/unbalanced.def PIN_ORDER_DEF=$(SCANREV_FLOORPLAN_DEF) \
	    PIN_REFERENCE_DEF=$(SCANREV_FLOORPLAN_DEF) $(START_CHECK_FLOORPLAN) > $(START_CI_DIR)/check_floorplan_bad.log 2>&1
	grep "^MISS" $(START_CI_DIR)/check_floorplan_bad.log
	grep -q "^MISS  region chains balanced within one flop" $(START_CI_DIR)/check_floorplan_bad.log
	test $$(grep -c "^MISS" $(START_CI_DIR)/check_floorplan_bad.log) -eq 1
	$(PYTHON) scripts/move_pin.py $(START_ORDER_RESULTS)/3_order.def '$(START_BAD_PIN)' -48 $(START_CI_DIR)/moved_pin.def
	! PLACED_DEF=$(START_CI_DIR)/moved_pin.def PIN_ORDER_DEF=$(SCANREV_FLOORPLAN_DEF) \
	    PIN_REFERENCE_DEF=$(SCANREV_FLOORPLAN_DEF) $(START_CHECK_FLOORPLAN) > $(START_CI_DIR)/check_pins_bad.log 2>&1
	grep "^MISS" $(START_CI_DIR)/check_pins_bad.log
	grep -F "MISS  pins at the place, layer and size of the reference, the 30 scan pins of the table included" \
	    $(START_CI_DIR)/check_pins_bad.log | grep -qF "1 not, such as $(START_BAD_PIN) on"

# four-state run, meeting probe and frame counters on release 1.7's copy
start-four-state: start-source
	$(MAKE) --no-print-directory eco-four-state ECO_SIM_SOURCE=$(START_SOURCE) ECO_DESIGN_JSON=start/design.json \
	    ECO_FOURSTATE_DIR=$(abspath $(START_DIR))/fourstate

start-meeting-probe: start-source
	$(MAKE) --no-print-directory eco-meeting-probe ECO_SIM_SOURCE=$(START_SOURCE) ECO_DESIGN_JSON=start/design.json \
	    ECO_PROBE_DIR=$(abspath $(START_DIR))/probe PROBE_TESTS="axil meetings lock_lost"

start-frames: start-source
	sh $(START_SOURCE)/tests/unit/frames/run.sh $(abspath $(CI_OUT))/start_frames

start-signoff:
	@status=0; \
	$(MAKE) --no-print-directory start || status=1; \
	signoff run $(START_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# The project's own checks on release 1.7's layout: its clock tree beside release 1.6's,
# the flush of all 18 chains, the four-state run, the floorplan and scan check with the
# spare items and every pin against release 1.6's routed design, the SLVT share, the hold
# buffers against release 1.6's, the views and the LEF abstract against release 1.6's
# with only obstructions free, and the timing abstract.
start-checks:
	@mkdir -p $(START_CHECKS_DIR) $(SCANREV_CHECKS_DIR)
	@status=0; \
	for release in 1.6 1.7; do \
	    if [ $$release = 1.6 ]; then def=$(SCANREV_FINAL_DEF); source=$(SCANREV_SOURCE); log=$(SCANREV_CHECKS_DIR); \
	    else def=$(START_FINAL_DEF); source=$(START_SOURCE); log=$(START_CHECKS_DIR); fi; \
	    DEF=$$def SDC=$(abspath $$source)/constraints/isp_cac_func.sdc \
	        openroad -exit -no_splash scripts/check_clock_tree.tcl > $$log/check_clock_tree.log 2>&1 || status=1; \
	done; \
	grep -E "^(ok|FAIL|PASS|read|  ) " $(START_CHECKS_DIR)/check_clock_tree.log || status=1; \
	for figure in "isp_clk latency" "clk_core insertion, mean"; do \
	    grep -h "$$figure" $(SCANREV_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.6  /" || status=1; \
	    grep -h "$$figure" $(START_CHECKS_DIR)/check_clock_tree.log | sed "s/^/release 1.7  /" || status=1; \
	done; \
	$(MAKE) scan-flush-netlist SCAN_NETLIST=$(START_RESULTS)/6_final.v SCAN_DIR=$(abspath $(START_DIR)/scan) \
	    SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) || status=1; \
	$(MAKE) -o start-source start-four-state || status=1; \
	PLACED_DEF=$(START_FINAL_DEF) PIN_ORDER_DEF=$(SCANREV_FLOORPLAN_DEF) PIN_REFERENCE_DEF=$(SCANREV_FINAL_DEF) \
	    SPARE_GROUPS=$(START_GROUPS) $(START_CHECK_FLOORPLAN) > $(START_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(START_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(START_FINAL_DEF) || status=1; \
	for netlist in $(SCANREV_RESULTS)/6_final.v $(START_RESULTS)/6_final.v; do \
	    $(PYTHON) scripts/hold_buffers.py $$netlist || status=1; \
	done; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(SCANREV_RESULTS)) HANDOFF_DIR=$(abspath $(SCANREV_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(SCANREV_SOURCE))/constraints SCAN_CHAIN_TABLE=$(SCANREV_CHAIN_FILE) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(abspath $(START_RESULTS)) HANDOFF_DIR=$(abspath $(START_VIEWS)) \
	    CONSTRAINTS_DIR=$(abspath $(START_SOURCE))/constraints SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) || status=1; \
	$(PYTHON) scripts/compare_lef.py $(SCANREV_VIEWS)/isp_cac.lef $(START_VIEWS)/isp_cac.lef || status=1; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(START_VIEWS)) ABSTRACT_DIR=$(abspath $(START_DIR)/abstract) \
	    SCAN_CHAIN_TABLE=$(START_CHAIN_FILE) || status=1; \
	$(MAKE) start-handoff || status=1; \
	$(MAKE) start-checks-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "start-checks: a step failed, see above"; fi; \
	exit $$status

# The LEF comparison must fail on release 1.7's abstract against a copy of release 1.6's
# without the pin $(START_BAD_PIN).
start-checks-bad:
	sed '/^ *PIN $(subst [,\[,$(subst ],\],$(START_BAD_PIN)))$$/,/^ *END $(subst [,\[,$(subst ],\],$(START_BAD_PIN)))$$/d' \
	    $(SCANREV_VIEWS)/isp_cac.lef > $(START_CHECKS_DIR)/isp_cac_pin_removed.lef
	test $$(diff $(SCANREV_VIEWS)/isp_cac.lef $(START_CHECKS_DIR)/isp_cac_pin_removed.lef | grep -c '^<') -gt 5
	! $(PYTHON) scripts/compare_lef.py $(START_CHECKS_DIR)/isp_cac_pin_removed.lef $(START_VIEWS)/isp_cac.lef

# Release 1.7's hand-off views, with the list of spare cells and the chain table.
start-handoff:
	rm -rf $(START_HANDOFF)
	mkdir -p $(START_HANDOFF)
	cp $(START_VIEWS)/isp_cac.* $(START_VIEWS)/isp_cac_* $(START_VIEWS)/isp_pll* $(START_HANDOFF)/
	$(PYTHON) scripts/spare_list.py $(START_FINAL_DEF) $(START_HANDOFF)/isp_cac_spare_cells.csv
	cp $(START_CHAIN_TABLE) $(START_HANDOFF)/isp_cac_chains.txt
	ls $(START_HANDOFF)

# picture of release 1.7's routed design
doc/layout_start.png: $(START_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(START_FINAL_DEF) IMAGE_FILE=$(START_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(START_DIR)/layout_image.log 2>&1
	convert $(START_DIR)/layout_full.png -resize 560x -colors 64 $@
