# Settings of the 1.1 GHz speed grade's synthesis and layout. Each is a variable of the
# project's make files or of the flow, whose default is release 1.0's.
GRADE_SYNTH_LOGIC_VT := LVT
GRADE_LAYOUT_SETTINGS := LOGIC_SLVT=1
