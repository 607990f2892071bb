# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings of dfe_top
# ============================================================================

ifeq ($(TOP_ROOT),)
  $(error TOP_ROOT is not set: run the flow through the targets of flow/dfe_top/level.mk)
endif

export TOP_FLOW = $(TOP_ROOT)/flow/dfe_top

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = dfe_top
export DESIGN_NICKNAME    = dfe_top
export PLATFORM           = asap7
export VERILOG_FILES      = $(TOP_VERILOG_FILES)
export SDC_FILE           = $(TOP_ROOT)/constraints/dfe_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The tile is a hard macro: its Liberty view makes it a black box in
# synthesis, like the two memories.
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TOP_TILE_LIB_SLOW) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT; the Vt mix is recovered later
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at SS; placement repairs at SS and checks FF.
# The memories have one view only, used at both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SLOW) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FAST) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Module boundaries are kept, so the placement regions find the spine, port
# and register-bank cells by instance name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from outline.tcl through level.mk
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# The resizer inside timing-driven global placement upsets the placement of
# the cells outside the regions (overflow stuck near 0.85, wire length
# up tenfold); timing is repaired after global placement instead.
export GPL_TIMING_DRIVEN      = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals up to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
