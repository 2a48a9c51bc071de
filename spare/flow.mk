# Settings of release 1.4: the compact derivative's synthesis and layout, and the spare
# cell groups after global placement. SPARE_GROUPS is the group count that the
# specification derives for the derivative's floorplan, which the floorplan check holds.
SPARE_SYNTH_LOGIC_VT := $(COMPACT_SYNTH_LOGIC_VT)
SPARE_LAYOUT_SETTINGS := $(COMPACT_LAYOUT_SETTINGS)
SPARE_BACKEND_SETTINGS := SPARE_CELLS=1
SPARE_HOLD_ECO_SHIFT_MARGIN := $(COMPACT_HOLD_ECO_SHIFT_MARGIN)
SPARE_HOLD_ECO_MISSED_ONLY := 1
SPARE_FLOORPLAN_TARGET := $(COMPACT_FLOORPLAN_TARGET)
SPARE_GROUPS := 52
