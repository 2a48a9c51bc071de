# Settings of release 1.6: release 1.4's synthesis, layout and spare groups, with the core
# flops in the regions of the chain table, and the repair after the clock tree buffering
# only the hold ends that miss its margin, as the second pass of the hold stage does.
SCANREV_SYNTH_LOGIC_VT := $(SPARE_SYNTH_LOGIC_VT)
SCANREV_LAYOUT_SETTINGS := $(SPARE_LAYOUT_SETTINGS)
SCANREV_BACKEND_SETTINGS := $(SPARE_BACKEND_SETTINGS)
SCANREV_HOLD_ECO_SHIFT_MARGIN := $(SPARE_HOLD_ECO_SHIFT_MARGIN)
SCANREV_HOLD_ECO_MISSED_ONLY := $(SPARE_HOLD_ECO_MISSED_ONLY)
SCANREV_CTS_HOLD_MISSED_ONLY := 1
SCANREV_CHAIN_TABLE := scan/chains.txt
SCANREV_FLOORPLAN_TARGET := $(SPARE_FLOORPLAN_TARGET)
SCANREV_GROUPS := $(SPARE_GROUPS)
