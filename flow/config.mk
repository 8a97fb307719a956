# Layout flow settings for ame

export DESIGN_NAME     = ame
export DESIGN_NICKNAME = ame
export PLATFORM        = asap7
export FLOW_DIR       := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Libraries
# The clock-gate wrapper instantiates the RVT gate, so RVT is read, and the flow
# keeps every other RVT cell out through its list of cells to avoid.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Floorplan. 46.25% keeps the outline of the earlier releases for the current
# netlist; at 46% its die came to 62,361 um2, over the limit of 62,100.
export CORE_UTILIZATION_TARGET = 46.25
export CORE_ASPECT_TARGET      = 1.3
export CORE_ASPECT_LEAST       = 1.25
export DIE_MARGIN              = 2.16
export CHANNEL_WIDTH           = 30
export CHANNEL_HALO            = 5
export CHANNEL_DENSITY         = 30
export MACRO_ROWS_HALO_X       = $(CHANNEL_HALO)
export MACRO_ROWS_HALO_Y       = 2

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_supply.tcl

# Placement
export PLACE_DENSITY         = 0.55
export SCAN_CHAINS_CORE      = 8
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_PITCH           = 15.12
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/release_channels.tcl

# Clock tree
# Both corners are read from here on, as lists for the flow's CORNERS, which
# the make targets of the later stages set.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
include $(FLOW_DIR)/../tools/tree.mk
export CTS_ROOT_BUFFER        = BUFx24_ASAP7_75t_L
export SRAM_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_ADVANCE     = 60
export SRAM_CLOCK_TOLERANCE   = 8

# Repair, margins in ps
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/modes.tcl
