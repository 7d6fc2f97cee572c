export DESIGN_NAME = lemongrass_tcon
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= build/flow
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR REPO_DIR

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REPO_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export CONSTRAINTS_DIR = $(REPO_DIR)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 11765

# memories and pads
SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export CORNERS = slow fast
export SRAM_LIB_DIR = $(REPO_DIR)/$(WORK_HOME)/platform
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# the stock floorplan step needs a first size, which floorplan.tcl replaces with the die it derives
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1
export UTILIZATION_TARGET = 0.52
# cell area grew 1.66 times from synthesis to the routed layout in run 4 (scan, buffering, tree, hold and
# the repairs at global route), and the repair rounds on the routed database add a little more
export AREA_GROWTH = 1.70
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export CORE_RING_WIDTH = 10.0
# between the two rings on TopMetal1 (west and east sides) and on TopMetal2 (south and north sides): the kit's
# rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um
export CORE_RING_SPACINGS = 2.0 5.0
# from the core to the inner ring on the west, south, east and north sides: the TopMetal2 sides give 3 um of
# their offset to the wider spacing, so every side's band and the die stay as they were
export CORE_RING_OFFSETS = 4.5 1.5 4.5 1.5
# from the outer ring to the pad cells' core edge
export CORE_RING_PAD_SPACING = 2.0
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_HALO_UM = 20
export MACRO_PLACE_HALO = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_halo.tcl
export WEST_STRIP_UM = 480
# fence depth in front of each macro's pin edge
export BAND_REGION_UM = 70
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
export DONT_BUFFER_PORTS = 1
# timing-driven placement stops on the core reset net when it keeps its repairs (RSZ-2008), and with
# virtual repairs alone, the wide nets held, the worst setup slack after the tree was -0.497 ns against
# +0.188 ns without it (run 7)
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gpl_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
# constant pins share a tie cell within squares of this size, up to the library's default fanout limit
export TIE_SHARE_UM = 50
export TIE_SHARE_FANOUT = 8
export POST_RESIZE_TCL = $(FLOW_DIR)/check_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_clear.tcl
# the fences are gone by detailed placement, and the improver moved fenced cells out of their strips (DPL-0008),
# so legalization alone is kept
export ENABLE_DPO = 0
# margins for the routed parasitics, which the placement estimates undercount
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# the cells' fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
# at 100 um the register trees took 16 to 20 levels of buffers from the pads; 350 um cuts the trunks to a few
export CTS_BUF_DISTANCE = 350
# the builder moves branch points off the macros by default, which left the east strip's branch on the east macro
# column's west edge and its leaves on nets of about 0.9 mm (0.35 ns later than the west, run 12's placement); the
# branch points are kept where the tree puts them, and legalization moves them at most 24 um
# leaf buffers of buf_8 in place of the builder's buf_16 cut the tree's area by 11,000 um2 and the balancing cells
# from 153 to 118 on run 13's placement
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -no_obstruction_aware -sink_clustering_buffer sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# placement estimates miss the detours around the macro rows, so design and timing are repaired again
# with global-route parasitics, ahead of antenna repair
export SKIP_INCREMENTAL_REPAIR = 0

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
