# Varde-HLR flow settings

# VARDE_ROOT, VARDE_SOURCES, VARDE_KIT_MK, VARDE_GRADE_PERIOD and WORK_HOME come from the top-level Makefile.
export DESIGN_NAME     = varde_hlr
export DESIGN_NICKNAME = varde_hlr
export PLATFORM        = ihp-sg13g2

export VARDE_FLOW = $(VARDE_ROOT)/flow/varde_hlr
export VARDE_LIB  = $(VARDE_ROOT)/flow/lib

include $(VARDE_KIT_MK)

# Name the sources and views
export VERILOG_FILES   = $(VARDE_SOURCES)
export SDC_FILE        = $(VARDE_ROOT)/constraints/varde_hlr_flow.sdc
export VARDE_SDC       = $(VARDE_ROOT)/constraints/varde_hlr_flow.sdc
export ADDITIONAL_LEFS = $(VARDE_MACRO_LEFS)
export ADDITIONAL_GDS  = $(VARDE_MACRO_GDS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VARDE_MACRO_SLOW_LIBS)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VARDE_MACRO_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(VARDE_FLOW)/layer_rc.tcl

# Synthesize at the slow corner
# Map for delay at the grade's period, not for area. The area mapping turned the 19-bit
# adders of the accumulator into ripple chains that missed 8.0 ns by 0.12 ns after routing,
# and the delay mapping has 3% more cell area (52.5% at placement) and 16% fewer cells.
export LIB_FILES              = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo "$(VARDE_GRADE_PERIOD) * 1000 / 1" | bc)

# Set up the floorplan
export PRE_FLOORPLAN_TCL     = $(VARDE_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(VARDE_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL   = $(VARDE_FLOW)/floorplan.tcl

# Keep the outline fixed at RTL freeze (a 2:1 core at 52% after placement, in a 2:1 die).
# The floorplan stops if the netlist's estimate moves more than 2 points from 52%.
export VARDE_CORE_WIDTH      = 2556.00
export VARDE_CORE_HEIGHT     = 1281.42
export VARDE_DIE_WIDTH       = 2668.32
export VARDE_DIE_HEIGHT      = 1334.34
export VARDE_UTILIZATION     = 0.52
export VARDE_PLACE_ALLOWANCE = 0.05
export VARDE_TREE_ALLOWANCE  = 0.18

# Set the macro spacing
export VARDE_MACRO_GAP       = 20
export VARDE_MACRO_HALO      = 10

# Set the tracks, grid and layers
export MAKE_TRACKS           = $(VARDE_FLOW)/make_tracks.tcl
export FASTROUTE_TCL         = $(VARDE_FLOW)/fastroute.tcl
export TAPCELL_TCL           = $(VARDE_FLOW)/tapcell.tcl
export PDN_TCL               = $(VARDE_FLOW)/pdn.tcl
export PLACE_SITE            = CoreSite
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# Place the cells
export PLACE_DENSITY          = 0.60
# Drive global placement by timing, which took the resolver's worst path from -0.67 to +0.14 ns.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL   = $(VARDE_FLOW)/pins.tcl
export POST_IO_PLACEMENT_TCL  = $(VARDE_FLOW)/pins_post.tcl
export POST_GLOBAL_PLACE_TCL  = $(VARDE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(VARDE_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(VARDE_FLOW)/place_post.tcl

# Set the repair margins
# Repair slew and load with a 20% margin, which legalization and routing detours do not
# eat. At 10% on nominal wires, 15 SRAM inputs and 24 loads failed at sign-off's slow corner.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Leave setup margin for extraction
export SETUP_SLACK_MARGIN     = 0.1

# Set the scan chain counts
export VARDE_SCAN_CHAINS_CLK  = 7
export VARDE_SCAN_CHAINS_PCLK = 1

# Read the later stages' settings
# The clock tree, routing and GDS settings are kept in a file of their own, which only
# those stages' stamps read, so that a change there restarts the flow at the clock tree
# and not at synthesis.
include $(VARDE_FLOW)/route.mk
