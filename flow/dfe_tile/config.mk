# ============================================================================
# config.mk
# ORFS settings of the dfe_tile partition
# ============================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT     := $(abspath $(TILE_FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = dfe_tile
export DESIGN_NICKNAME = dfe_tile

# Slow and fast corners in every OpenROAD step
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      = $(TILE_ROOT)/rtl/dfe_pkg.sv \
                            $(TILE_ROOT)/rtl/dfe_tile.sv \
                            $(sort $(wildcard $(TILE_ROOT)/rtl/tile_*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TILE_ROOT)/constraints/dfe_tile_func.sdc

# The SDC sets the period through a variable, which ORFS cannot parse
export ABC_CLOCK_PERIOD_IN_PS = 1204.7

# Slow corner for mapping. LVT comes first, so flops and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Carry logic is mapped by ABC for delay, without the stock adder map (FAx1,
# HAxp5) and the generic ABC pass
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived in floorplan.tcl from the synthesized cell area with
# every register replaced by its scan twin
export TILE_UTILIZATION = 58
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan.tcl

# Pins on the south edge, placed during the floorplan so that ORFS skips its
# own pin placer. Wide M6 stubs need one pin every 0.192 um, which can widen
# the outline (floorplan.tcl).
export FOOTPRINT_TCL  = $(TILE_FLOW_DIR)/pins.tcl
export TILE_PIN_PITCH = 0.192

export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

# Tiles route on M1 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Cells gather toward the south pins at this density. Global routing of the
# placed tile had no overflow, with M2 and M3 under half full.
export PLACE_DENSITY          = 0.68

export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
