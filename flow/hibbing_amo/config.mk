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
# The clock tree alone is built of SLVT buffers, because a shorter tree
# costs fewer hold buffers between branches. The dont-use list keeps every
# SLVT cell out of placement and repair.
export ASAP7_USE_VT = LVT RVT SLVT

# slice views, and repair at both corners
SLICE_VIEWS ?= $(HIBBING_ROOT)/build/amo_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/amo_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/amo_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/amo_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/amo_slice_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(HIBBING_FLOW)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(HIBBING_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HIBBING_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(HIBBING_FLOW)/taps.tcl
export PDN_TCL = $(HIBBING_FLOW)/pdn.tcl
export POST_PDN_TCL = $(HIBBING_FLOW)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HIBBING_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
export PRE_GLOBAL_PLACE_TCL = $(HIBBING_FLOW)/sections.tcl
export POST_GLOBAL_PLACE_TCL = $(HIBBING_FLOW)/place_post.tcl
export PLACE_DENSITY = 0.55
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HIBBING_FLOW)/buffer_chains.tcl

# clock tree
# The tree is built without timing repair, so that the port budgets can
# follow it. The hook reads the SDC again and repairs setup and hold.
export LAYER_PARASITICS_FILE = $(HIBBING_FLOW)/rc.tcl
export TOP_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(HIBBING_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The hub's clock gates clock registers along the whole west strip, about
# 200 um tall. Built from every buffer size with no bound on a tree edge,
# their trees ran nets of 100 to 225 um to five or six buffers, 60 to 91 um
# from BUFx6f to BUFx12f drivers, whose inputs read up to 81 ps at SS on the
# routed wires against the SDC's 60 ps clock-path limit (run 167). Tree
# edges of at most 50 um, on BUFx8 and larger, keep each net short and its
# driver strong.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
	-buf_list {$(foreach size,8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)} -distance_between_buffers 50
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(HIBBING_FLOW)/fastroute.tcl
# No repair after global routing. Its estimate read the worst clock pin 19
# to 60 ps above the routed wires in every tree of run 167, and its hold
# repair then took the hold buffers of the tree above from 2.34% to 4.10% of
# the cell area, against the specification's 4%. The routed database's
# repair (top.mk, eco.tcl) mends transitions, hold and setup on OpenRCX
# parasitics instead: 2.95% of hold buffers in the final database.
export SKIP_INCREMENTAL_REPAIR = 1
# The global route goes on with the few thousand tracks of overflow left in
# the row channels, which the stage report records, so that detailed routing
# can settle them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_DETAIL_ROUTE_TCL = $(HIBBING_FLOW)/route_post.tcl

# final database and GDS
export PRE_FINAL_REPORT_TCL = $(HIBBING_FLOW)/final_pre.tcl
export ADDITIONAL_GDS = $(HIBBING_ROOT)/build/amo_slice/results/asap7/amo_slice/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
endif
