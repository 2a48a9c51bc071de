# Settings of release 1.7: release 1.6's synthesis, layout, spare groups, chain table and
# tree-stage hold repair. The macro placer takes no halo, since the macros are placed by
# the floorplan's own script and a halo's soft blockages fill the channels that fence the
# read staging (run start-a).
START_SYNTH_LOGIC_VT := $(SCANREV_SYNTH_LOGIC_VT)
START_LAYOUT_SETTINGS := $(SCANREV_LAYOUT_SETTINGS) MACRO_PLACE_HALO="0 0"
START_BACKEND_SETTINGS := $(SCANREV_BACKEND_SETTINGS)
START_HOLD_ECO_SHIFT_MARGIN := $(SCANREV_HOLD_ECO_SHIFT_MARGIN)
START_HOLD_ECO_MISSED_ONLY := $(SCANREV_HOLD_ECO_MISSED_ONLY)
START_CTS_HOLD_MISSED_ONLY := $(SCANREV_CTS_HOLD_MISSED_ONLY)
START_CHAIN_TABLE := $(SCANREV_CHAIN_TABLE)
START_FLOORPLAN_TARGET := $(SCANREV_FLOORPLAN_TARGET)
START_GROUPS := $(SCANREV_GROUPS)
