# Columba-ZROP layout settings

# Design
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME = zrop
export DESIGN_NICKNAME = zrop
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/zrop_func.sdc
export CONSTRAINTS_FILE = $(PROJECT_DIR)/constraints/zrop_func.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/zrop_func.sdc
export SCAN_CONTROLS_FREE = 1

# Libraries, both corners with the macros' views
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Plain flops only, so that each has an SDFH twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Floorplan
# The outline was fixed at RTL freeze from 54% starting utilization, and the outline script only
# reports the fitted figures of the netlist against it
export DIE_AREA = 0 0 232.038 145.800
export CORE_AREA = 1.080 1.080 230.958 144.720
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 1 1

# Rows stop 1 um short of every macro, which keeps cells out of the halo and leaves 13 um of rows in each channel
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_grid.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# At 0.60 the logic packed the south centre, where global routing overflowed at every column of
# via stacks under the M5 straps
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/check_place.tcl

# Clock trees, with the SRAMs on the register tree and the repair after the tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10

# Hold is repaired once, on the extracted wires after detailed routing, where the flow reads the
# parasitics that sign-off reads. The repair aims 2 ps above the block's own margin of 6 ps, for the
# change that routing the new buffers brings, and only ends that miss it get buffers.
export ROUTED_HOLD_MARGIN = 8
export BLOCK_HOLD_MARGIN = 6
export HOLD_REPAIR_ARGS ?=

# Signal routing up to M7, below the M8 and M9 supply straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The global-route hook repairs limits and setup itself, and leaves hold to the routed database
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_detail.tcl

# Fill and final report
export POST_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
export SKIP_REPORT_METRICS = 1
