# Settings of the compact derivative's synthesis and layout. Each is a variable of the
# project's make files or of the flow, whose default is release 1.0's.
COMPACT_SYNTH_LOGIC_VT := LVT
COMPACT_LAYOUT_SETTINGS := FLOORPLAN_DIE_SIZE="236.952 182.250" MACRO_FIELD_TOP_ROOM=36 MACRO_FIELD_SIDE_MARGIN=8 \
    PLACE_STAGING_FENCES=1
# A second pass of the hold stage: the slew swaps that OpenROAD finds, and hold repair in
# the shift mode at FF to 8 ps, since the layout tool's timer read 0.172 ns of slew on
# a scan enable net where sign-off read 0.348 ns, and +3.6 ps of hold on a pixel input
# where sign-off read 0.0 ps (run compact-k).
COMPACT_HOLD_ECO_SHIFT_MARGIN := 8
# starting utilization of the scan netlist in the derivative's core, in percent, as the
# specification derives it; the floorplan check holds the floorplan to it within 1 point
COMPACT_FLOORPLAN_TARGET := 61.6
