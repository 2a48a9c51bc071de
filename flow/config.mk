FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = isp_cac
export DESIGN_NICKNAME = isp_cac
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/cac_pkg.sv \
    $(filter-out %/cac_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)) \
    $(wildcard $(PROJECT_DIR)/rtl/cells/*.sv) \
    $(PROJECT_DIR)/views/isp_pll.v
# CONSTRAINTS_DIR holds the functional and shift constraints: the project's own, or
# another build's copy (the 1.1 GHz speed grade).
export CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/isp_cac_func.sdc

# threads
export NUM_CORES = 4

# libraries
# LVT is the main flavor. SLVT is loaded for the clock tree buffers, and the RVT buffer
# library only for the driving cell named by the constraints.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
VIEWS_DIR ?= $(PROJECT_DIR)/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(VIEWS_DIR)/isp_pll.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(VIEWS_DIR)/isp_pll_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(VIEWS_DIR)/isp_pll_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(VIEWS_DIR)/isp_pll_FF.lib

# The platform assigns its own list after this file is read, so the list is set with
# override. DFFHQx4 has no scan twin and RVT stays out. SLVT is kept for the clock tree,
# unless LOGIC_SLVT = 1 lets repair take SLVT cells for the logic too.
export LOGIC_SLVT ?= 0
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_R $(if $(filter 1,$(LOGIC_SLVT)),,*_SL)

# floorplan
# The die comes from the netlist area in the floorplan hook, not from CORE_UTILIZATION.
# FLOORPLAN_DIE_SIZE, the die's width and height in um, freezes it.
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT_RATIO = 1.3
export FLOORPLAN_CORE_MARGIN = 2.16
# Frozen outline: the die that 52% and 1.3:1 gave for the scan netlist of the frozen
# RTL (core 252.990 x 193.590 um inside a 2.16 um margin).
export FLOORPLAN_DIE_SIZE = 257.310 197.910
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/pll.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# room above the SRAM field and west and east of it, in um
export MACRO_FIELD_TOP_ROOM ?= 38
export MACRO_FIELD_SIDE_MARGIN ?= 12
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/bands.tcl
# fences for the read staging in the channels, and their region type
export PLACE_STAGING_FENCES ?= 0
export PLACE_STAGING_FENCE_TYPE ?= INCLUSIVE
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_keepout.tcl

# wire parasitics
# Every estimate of the flow takes the platform's wire values rescaled to the
# extraction that sign-off uses.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# placement
export PLACE_DENSITY = 0.55
# The estimates match extraction on the mean and no longer hold slew in hand: after
# global route 13 scan enable pins came out up to 1.8% over the slow corner's
# 320 ps transition limit once extracted. Slew and capacitance are repaired to
# 10% under their limits.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, repair, routing and finishing
include $(FLOW_DIR)/backend.mk
