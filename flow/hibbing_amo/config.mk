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
export SDC_FILE = $(HIBBING_ROOT)/constraints/hibbing_amo_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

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
export REMOVE_ABC_BUFFERS = 1

# placement
export PRE_GLOBAL_PLACE_TCL = $(HIBBING_FLOW)/sections.tcl
export POST_GLOBAL_PLACE_TCL = $(HIBBING_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.55
endif
