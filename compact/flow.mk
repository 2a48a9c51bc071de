# Settings of the compact derivative's synthesis and layout. Each is a variable of the
# project's make files or of the flow, whose default is release 1.0's.
COMPACT_SYNTH_LOGIC_VT := LVT
COMPACT_LAYOUT_SETTINGS := FLOORPLAN_DIE_SIZE="236.952 182.250" MACRO_FIELD_TOP_ROOM=36 MACRO_FIELD_SIDE_MARGIN=8 \
    PLACE_STAGING_FENCES=1
# starting utilization of the scan netlist in the derivative's core, in percent, as the
# specification derives it; the floorplan check holds the floorplan to it within 1 point
COMPACT_FLOORPLAN_TARGET := 61.6
