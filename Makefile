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
	@echo "make ci          the checks that run on every landing, release 1.1's function checks included"
	@echo "make signoff     release 1.0 to GDS and the ECO of release 1.1, the sign-off command on both,"
	@echo "                 the project's own checks and the views of both"
	@echo "make eco         the patched copies, their synthesis and the ECO on release 1.0's routed database"
	@echo "make views       the hand-off views of the routed block in build/handoff"
	@echo "make check-abstract  the timing models of build/handoff against the routed netlist"

# every landing
ci: check-model check-docs function place early check-floorplan check-slvt equiv four-state meeting-probe \
    eco-function eco-four-state eco-meeting-probe eco-frames
	@echo "ci: 14 passed, 0 failed"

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

# the same on the patched copies of release 1.1
.PHONY: eco-function
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/eco_function

eco-four-state eco-meeting-probe: eco-source

# the frame counters through their wrap at 2^16, and on a copy that saturates
.PHONY: eco-frames
eco-frames: eco-source
	sh $(ECO_SOURCE)/tests/unit/frames/run.sh $(abspath $(CI_OUT))/frames

# constraints and taps on the placed design
early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) -j 8 --out $(CI_OUT)/early

# floorplan and scan targets of the placed design and the flow settings
check-floorplan: place
	@mkdir -p $(CI_OUT)
	set -o pipefail; FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(CI_OUT)/check_floorplan.log | grep -v "^\[INFO"

check-slvt: place
	$(PYTHON) scripts/check_slvt.py $(PLACED_DEF)

# whole sign-off from the committed files: release 1.0 to GDS and its sign-off, then
# release 1.1 as an ECO on that database and its sign-off, and on both layouts the
# project's own checks that the command does not make, the hand-off views and the check
# of their timing models. The checks of release 1.0 run beside the ECO and its sign-off.
# Every step runs even when one before it fails, and the target fails if any failed.
# SIGNOFF_ARGS=--record writes the runs' main figures to runs/signoff.csv, after a
# change of layout that moves them.
FINAL_DEF := $(FLOW_RESULTS)/6_final.odb.def
SIGNOFF_ARGS ?=
.PHONY: base-checks eco eco-signoff eco-checks
signoff: finish four-state check-floorplan check-slvt
	@status=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -j 2 base-checks eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see above"; fi; \
	exit $$status

base-checks:
	@status=0; \
	DEF=$(FINAL_DEF) openroad -exit -no_splash scripts/check_clock_tree.tcl > build/check_clock_tree.log 2>&1 \
	    || status=1; \
	grep -E "^(ok|FAIL|PASS|read|  ) " build/check_clock_tree.log || status=1; \
	$(MAKE) scan-flush SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v SCAN_DIR=$(abspath build/scan/final) || status=1; \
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
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(abspath $(ECO_DIR)/scan) || status=1; \
	$(MAKE) eco-four-state || status=1; \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(ECO_FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(ECO_CHECKS_DIR)/check_floorplan.log 2>&1 || status=1; \
	grep -v "^\[INFO" $(ECO_CHECKS_DIR)/check_floorplan.log; \
	$(PYTHON) scripts/check_slvt.py $(ECO_FINAL_DEF) || status=1; \
	$(MAKE) views-only VIEWS_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(abspath $(ECO_DIR)/handoff) || status=1; \
	$(MAKE) check-abstract HANDOFF_DIR=$(abspath $(ECO_DIR)/handoff) ABSTRACT_DIR=$(abspath $(ECO_DIR)/abstract) \
	    || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-checks: a step failed, see above"; fi; \
	exit $$status

# layout picture of the README, made from the routed design of release 1.1
doc/layout.png: $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(ECO_DIR)/layout_full.png IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(ECO_DIR)/layout_image.log 2>&1
	convert $(ECO_DIR)/layout_full.png -resize 560x -colors 64 $@

clean:
	rm -rf build/flow build/ci build/eco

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
