# the root Makefile includes every flow/*/*.mk, so these settings apply only where the layout flow reads this file
ifneq ($(filter %/flow/amo_slice/config.mk,$(DESIGN_CONFIG)),)
export DESIGN_NAME = amo_slice
export DESIGN_NICKNAME = amo_slice
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_ROOT)/constraints/amo_slice_flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export SLICE_UTILIZATION = 53
export SLICE_CORE_MARGIN = 1.08
export MACRO_CHANNEL = 6
export PRE_FLOORPLAN_TCL = $(SLICE_ROOT)/flow/amo_slice/die.tcl
export POST_FLOORPLAN_TCL = $(SLICE_ROOT)/flow/amo_slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_ROOT)/flow/amo_slice/macros.tcl
export PDN_TCL = $(SLICE_ROOT)/flow/amo_slice/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PRE_IO_PLACEMENT_TCL = $(SLICE_ROOT)/flow/amo_slice/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_ROOT)/flow/amo_slice/scan_stitch.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree
export LAYER_PARASITICS_FILE = $(SLICE_ROOT)/flow/amo_slice/rc.tcl
export SLICE_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(SLICE_ROOT)/flow/amo_slice/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_ROOT)/flow/amo_slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers. Its insertion delay falls from about
# 350 to 215 ps at SS, and with it the 5% derates on the branches that two
# flops do not share, which roughly halves the hold buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
	-buf_list {$(foreach size,4 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)}
# Hold is repaired to 5 ps, the amount by which flat timing of the top reads
# hold inside a block worse than the block alone.
export HOLD_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/amo_slice/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(SLICE_ROOT)/flow/amo_slice/route_pre.tcl
endif
