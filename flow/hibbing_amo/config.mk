# The root Makefile includes every flow/*/*.mk, so these settings apply only
# where the layout flow reads this file.
ifneq ($(filter %/flow/hibbing_amo/config.mk,$(DESIGN_CONFIG)),)
HIBBING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HIBBING_FLOW := $(HIBBING_ROOT)/flow/hibbing_amo

export DESIGN_NAME = hibbing_amo
export DESIGN_NICKNAME = hibbing_amo
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(HIBBING_ROOT)/rtl/*.sv))
export SDC_FILE = $(HIBBING_ROOT)/constraints/hibbing_amo_flow.sdc
export CORNER = WC
# SLVT is left to the slices, whose share of the 28% cap it needs.
export ASAP7_USE_VT = LVT RVT

# slice views
SLICE_VIEWS ?= $(HIBBING_ROOT)/build/amo_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/amo_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/amo_slice_ss.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(HIBBING_FLOW)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(HIBBING_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HIBBING_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(HIBBING_FLOW)/taps.tcl
export PDN_TCL = $(HIBBING_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HIBBING_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
export PRE_GLOBAL_PLACE_TCL = $(HIBBING_FLOW)/sections.tcl
export POST_GLOBAL_PLACE_TCL = $(HIBBING_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HIBBING_FLOW)/buffer_chains.tcl
endif
