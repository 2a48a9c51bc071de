# paths from this file, so that a patched copy of the sources tests its own RTL and model
HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/arith
PYTHON ?= python3
SEED ?= 1
JOBS ?= 1
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j $(JOBS) -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

RTL_displace = $(ROOT)/rtl/cac_displace.sv
RTL_gather = $(ROOT)/rtl/cac_gather.sv
RTL_interp = $(ROOT)/rtl/cac_interp.sv
COUNT_displace = 20000
COUNT_gather = 4000
COUNT_interp = 20000

RUNS = displace_12 displace_10 displace_14 gather_12 gather_10 gather_14 interp_12
BAD_RUNS = bad_displace_12 bad_interp_12

.PHONY: all bad clean $(RUNS) $(BAD_RUNS)

all: $(RUNS)

# run name is unit_windowcolumns
define run_template
$(1): $(BUILD)/$(1)/pass

$(BUILD)/$(1)/vectors.vec: $(HERE)/make_vectors.py $(HERE)/arith_model.py
	rm -f $(BUILD)/$(1)/agree
	mkdir -p $(BUILD)/$(1)
	$(PYTHON) $(HERE)/make_vectors.py $(2) $$@ --count $(COUNT_$(2)) --seed $(SEED) --window-cols $(3)

$(BUILD)/$(1)/obj/V$(2)_tb: $(HERE)/$(2)_tb.sv $(RTL_$(2))
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(2)_tb -Mdir $(BUILD)/$(1)/obj \
	  -GVECTORS='"$(BUILD)/$(1)/vectors.vec"' $(4) $(HERE)/$(2)_tb.sv $(RTL_$(2))

$(BUILD)/$(1)/agree: $(HERE)/crosscheck.py $(ROOT)/model/cac_model.py $(BUILD)/$(1)/vectors.vec
	rm -f $$@
	$(PYTHON) $(HERE)/crosscheck.py $(2) $(BUILD)/$(1)/vectors.vec --window-cols $(3)
	touch $$@

$(BUILD)/$(1)/pass: $(BUILD)/$(1)/obj/V$(2)_tb $(BUILD)/$(1)/vectors.vec $(5)
	rm -f $$@
	$$< +verilator+seed+$(SEED) | tee $(BUILD)/$(1)/run.log
	grep -q '^PASS' $(BUILD)/$(1)/run.log
	touch $$@
endef

$(eval $(call run_template,displace_12,displace,12,-GRANGE_X16=32,$(BUILD)/displace_12/agree))
$(eval $(call run_template,displace_10,displace,10,-GRANGE_X16=16,$(BUILD)/displace_10/agree))
$(eval $(call run_template,displace_14,displace,14,-GRANGE_X16=48,$(BUILD)/displace_14/agree))
$(eval $(call run_template,gather_12,gather,12,-GWINDOW_COLS=12))
$(eval $(call run_template,gather_10,gather,10,-GWINDOW_COLS=10))
$(eval $(call run_template,gather_14,gather,14,-GWINDOW_COLS=14))
$(eval $(call run_template,interp_12,interp,12,,$(BUILD)/interp_12/agree))

# Each bad run flips one expected result. The cross-check and the bench must both fail on it.
define bad_template
bad_$(1): $(BUILD)/$(1)/vectors.vec
	rm -rf $(BUILD)/bad_$(1)
	mkdir -p $(BUILD)/bad_$(1)
	$(PYTHON) $(HERE)/corrupt_vectors.py $(2) $$< $(BUILD)/bad_$(1)/vectors.vec
	! $(PYTHON) $(HERE)/crosscheck.py $(2) $(BUILD)/bad_$(1)/vectors.vec --window-cols $(3)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(2)_tb -Mdir $(BUILD)/bad_$(1)/obj \
	  -GVECTORS='"$(BUILD)/bad_$(1)/vectors.vec"' $(4) $(HERE)/$(2)_tb.sv $(RTL_$(2))
	! $(BUILD)/bad_$(1)/obj/V$(2)_tb +verilator+seed+$(SEED) > $(BUILD)/bad_$(1)/run.log 2>&1
	grep 'FAIL $(2): 1 errors' $(BUILD)/bad_$(1)/run.log
endef

$(eval $(call bad_template,displace_12,displace,12,-GRANGE_X16=32))
$(eval $(call bad_template,interp_12,interp,12,))

bad: $(BAD_RUNS)

clean:
	rm -rf $(addprefix $(BUILD)/,$(RUNS) $(BAD_RUNS))
