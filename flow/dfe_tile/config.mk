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

# ============================================================================
# Clock tree
# ============================================================================

# LVT clock buffers on an M5 wire model (cts_wire.tcl), where the platform
# default is 51 ohm/um against M5's 19. The tile has about 200 ps of the
# 600 ps insertion cap.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL  = $(TILE_FLOW_DIR)/cts_wire.tcl

# Timing repair runs in cts_repair.tcl, after the SDC is read again with
# the tree built, so that port delays count from the registers' mean
# arrival. ORFS has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_FUNC_SDC          = $(TILE_ROOT)/constraints/dfe_tile_func.sdc

# Flat timing at the top reads hold 4 to 6 ps worse than the tile alone.
# Margins in ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# ============================================================================
# Routing
# ============================================================================

# Trunk rule assigned in cts_repair.tcl. Signals and clock stay on M6 and
# below (MAX_ROUTING_LAYER above).
export MIN_CLK_ROUTING_LAYER = M4

# ============================================================================
# Final
# ============================================================================

# Hold margin of the input registers after routing (eco_hold.tcl), in ps
export TILE_ECO_HOLD_MARGIN = 6

# Vt recovery after the hold ECO (vt_recover.tcl): setup margin at SS and
# the falling slack steps at which logic cells move to a higher Vt, in ps
export RECOVER_SETUP_MARGIN = 5
export RECOVER_STEPS        = 80 50 35 25 15
