BACKEND_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# spare cells
# SPARE_CELLS = 1 lays groups of spare cells over the logic after global placement,
# ahead of repair.
export SPARE_CELLS ?= 0
export PRE_RESIZE_TCL = $(BACKEND_DIR)/spares.tcl

# clock tree
# The tree hooks hold the SRAM clock pins and lay the trunk, and the repair after the
# tree reads the constraints again. The flow drops SDC_FILE before that step, so the
# path is passed under a name of its own.
export BACKEND_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(BACKEND_DIR)/cts.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CTS_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -repair_clock_nets $(LAYOUT_CTS_ARGS)

# repair
export SETUP_SLACK_MARGIN = 0
# The margin is the estimate's error on hold at FF, measured against extraction on the
# endpoints within 30 ps of failing: 99% of them read no more than 5 ps too good after
# the tree. What extraction still finds after routing is mended by the hold ECO.
export HOLD_SLACK_MARGIN = 5

# final
export PRE_FINAL_REPORT_TCL = $(BACKEND_DIR)/final_report.tcl
# The PLL view has no layout, so its cell is left empty in the merged GDS like the SRAMs.
export GDS_ALLOW_EMPTY = fakeram.*|isp_pll
