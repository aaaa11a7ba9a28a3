# design
export DESIGN_NAME = monywa_cluster
export DESIGN_NICKNAME = monywa_cluster
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_WORK)/platform
export NUM_CORES_PARAMETER ?= 2
export SDC_FILE = $(PROJECT_DIR)/constraints/monywa_cluster_func.sdc
export PROJECT_SDC = $(SDC_FILE)
export NUM_CORES = 8

# libraries
# Both corners carry the macros' views, so repair sees the SRAMs at each.
# The cell lists are written by the technology set-up from the kit.
export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
cell_list = $(shell grep -hv '^\#' $(1))
export DONT_USE_CELLS = $(call cell_list,$(PLATFORM_DIR)/cells/dont_use.txt $(PLATFORM_DIR)/cells/hold_only.txt)
export CLOCK_CELLS = $(call cell_list,$(PLATFORM_DIR)/cells/clock.txt)

# floorplan
# The outline followed from the synthesized area until RTL freeze. It is now
# the frozen outline, which the hook takes as it is: the synthesized cells and
# the twelve macros (2,783,030 um2 in flow_run10, the frozen RTL) at 62% of the
# core, 1.5:1, rounded up to whole rows and sites, with four rows of margin at
# the north and south edges and 22.56 um at the east and west edges. It is the
# outline that the hook computed in every run since flow_run1. The utilization
# stays for the hook's own computation, which runs only without an outline.
export FLOORPLAN_UTILIZATION = 0.62
export DIE_AREA = 0 0 2641.92 1761.48
export CORE_AREA = 22.56 15.12 2619.36 1746.36
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_COLUMN_GAP = 40
export FLOORPLAN_CENTRE_WIDTH = 200
export MACRO_HALO = 7.56
export MACRO_CHANNEL = 60
export MACRO_PLACE_HALO = 7.56 7.56
# Standard cells over the rows that they may stand in, for the whole core and
# for each core's half, at placement. The tree, repairs and hold padding add
# about 31% to the standard cells after placement, and a half at this bound
# ends near 92% of its rows (the plan, Floorplan, Placement utilization bound).
export PLACED_UTILIZATION_LIMIT = 0.70
# Each core's region reaches this far, in um, past the inner edge of its check
# macros into the strip between the halves, which the shared unit, the port
# registers and the pass-through fill to about a quarter. 85 um is the
# shortest reach, in steps of 5 um, that puts both halves under the bound
# above at placement (flow_run46: 69.7% and 69.1%; at 80 um core 0's half
# read 70.1% in flow_run44). The same plan section derives it.
export CORE_REGION_REACH = 85
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/regions.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/keep_in_halves.tcl

# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. The tree is built of the clock cells alone. No buffer distance is
# set: the tree builder raises any distance to 151 um, and with one the
# trees of clk_core and clk_shadow grew to 26 to 30 levels and 3.3 ns of
# insertion delay, against 7 to 10 levels and 1.4 to 1.8 ns without.
# The tree is kept shallow, since the derate on each tree's insertion comes
# off every path between the two core clocks (the plan, Clocks): buffers of
# drive 8 and 16 only, and the root buffer of drive 16. CTS_ARGS takes the
# place of the cluster size and buffer list, so both are given again here.
export CTS_BUF_LIST = $(filter sg13g2_buf_%,$(CLOCK_CELLS))
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size 8 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl

# margins
# Hold is repaired to 0.1 ns beyond zero, since hold into this kit's SRAMs
# and the shadow copies' 1.2 ns requirement lose that much between the tree
# and extraction. Behind the tree, setup is repaired to 0.2 ns beyond zero,
# and the general hold repair keeps that much setup slack on the paths that
# it pads: the stage slack record of flow_run46 and flow_run50 reads setup
# after the tree 0.19 to 0.20 ns better than extraction gives on the routed
# design, so hold padding that leaves a path 0.2 ns of estimated setup slack
# leaves it about none once routed.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# eco
# The ECO pads the extracted design at the sign-off's corners, which read
# within 0.01 ns of the sign-off's hold on release 1.0, and keeps 0.05 ns.
export ECO_HOLD_MARGIN = 0.05

# routing
# Timing is not repaired on the global routes: the repair there is slow and
# judges estimated wires. The ECO stage repairs the routed, extracted design
# instead.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/macro_diodes.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
