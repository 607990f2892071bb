# ============================================================================
# Makefile
# Oderzo-DFE tests, flow and sign-off
# ============================================================================

BUILD   ?= build
SIGNOFF ?= signoff
export BUILD

include flow/dfe_tile/level.mk
include flow/dfe_top/level.mk

.PHONY: test model-test cases-check bench bench-tile bench-top early early-tile early-top

# ============================================================================
# Test command of the README and CI
# ============================================================================

test: model-test cases-check bench tile-place tile-check scan-flush-placed early

# Reference model
model-test:
	python3 -m unittest discover -s model

# The committed cases are the generator's output, byte for byte
cases-check:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Lock, design, benches and mutants of both levels
bench: bench-tile bench-top

bench-tile: cases-check
	$(SIGNOFF) run signoff/dfe_tile.toml --only lock,design,bench,coverage,mutants

bench-top: cases-check
	$(SIGNOFF) run signoff/dfe_top.toml --only lock,design,bench,coverage,mutants

# Constraints and taps before routing
early: early-tile early-top

early-tile: tile-place
	$(SIGNOFF) run signoff/dfe_tile.toml --early $(TILE_PLACED_ODB)

# The top reads the tile's views, which exist only after tile-abstract, so
# its variables are evaluated in a make of its own.
early-top: tile-abstract
	$(MAKE) --no-print-directory top-synth TOP_TILE_VIEWS=$(TILE_WORK)
	$(SIGNOFF) run signoff/dfe_top.toml --early $(TOP_BUILD)/results/1_synth.v -D tile_views=$(BUILD)/dfe_tile

# ============================================================================
# Every level from a clean checkout to GDS, sign-off and the project checks
# ============================================================================

.PHONY: signoff signoff-tile signoff-top

signoff: signoff-tile signoff-top
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory handoff

signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/dfe_tile.toml

# The top reads the routed tile's views, so its variables are evaluated in
# a make of its own
signoff-top: tile-views
	$(MAKE) --no-print-directory top-final
	$(SIGNOFF) run signoff/dfe_top.toml

# ============================================================================
# Hand-off views of both levels
# ============================================================================

# GDS, LEF, netlist, SPEF, Liberty at SS and FF, the mode constraints and
# the Vt report of each level, in build/handoff
HANDOFF = $(abspath $(BUILD))/handoff

.PHONY: handoff handoff-tile handoff-top

handoff: handoff-tile handoff-top

handoff-tile: tile-final tile-views
	rm -rf $(HANDOFF)/dfe_tile
	mkdir -p $(HANDOFF)/dfe_tile
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/dfe_tile/dfe_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/dfe_tile/dfe_tile.v
	NETLIST_ODB=$(TILE_FINAL_ODB) NETLIST_OUT=$(HANDOFF)/dfe_tile/dfe_tile_pg.v $(CHECK_TCL) flow/common/netlist_pg.tcl
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/dfe_tile/dfe_tile.spef
	cp $(TILE_WORK)/routed/dfe_tile.lef $(TILE_WORK)/routed/dfe_tile_slow.lib $(TILE_WORK)/routed/dfe_tile_typ.lib \
	  $(TILE_WORK)/routed/dfe_tile_fast.lib $(HANDOFF)/dfe_tile/
	cp constraints/dfe_tile_func.sdc constraints/dfe_tile_shift.sdc $(HANDOFF)/dfe_tile/
	{ echo "Before recovery" && cat $(TILE_WORK)/vt_before_recovery.txt && echo && echo "Final" && \
	  VT_ODB=$(TILE_FINAL_ODB) VT_REPORT_ONLY=1 $(CHECK_TCL) scripts/vt_mix.tcl; } > $(HANDOFF)/dfe_tile/vt_report.txt

handoff-top: tile-views
	$(MAKE) --no-print-directory top-views
	rm -rf $(HANDOFF)/dfe_top
	mkdir -p $(HANDOFF)/dfe_top
	cp $(TOP_BUILD)/results/6_final.gds $(HANDOFF)/dfe_top/dfe_top.gds
	cp $(TOP_BUILD)/results/6_final.v $(HANDOFF)/dfe_top/dfe_top.v
	NETLIST_ODB=$(TOP_FINAL_ODB) NETLIST_OUT=$(HANDOFF)/dfe_top/dfe_top_pg.v $(CHECK_TCL) flow/common/netlist_pg.tcl
	cp $(TOP_BUILD)/results/6_final.spef $(HANDOFF)/dfe_top/dfe_top.spef
	cp $(TOP_BUILD)/views/results/dfe_top.lef $(TOP_BUILD)/views/results/dfe_top_slow.lib $(TOP_BUILD)/views/results/dfe_top_fast.lib $(HANDOFF)/dfe_top/
	cp constraints/dfe_top_func.sdc constraints/dfe_top_shift.sdc $(HANDOFF)/dfe_top/
	{ echo "Before recovery" && cat $(TOP_BUILD)/vt_before_recovery.txt && echo && echo "Final" && \
	  VT_ODB=$(TOP_FINAL_ODB) VT_REPORT_ONLY=1 VT_MACRO_LIBS="$(TILE_WORK)/routed/dfe_tile_typ.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
	  $(CHECK_TCL) scripts/vt_mix.tcl; } > $(HANDOFF)/dfe_top/vt_report.txt

# ============================================================================
# Project checks beyond the sign-off command
# ============================================================================

CHECK_WORK     = $(abspath $(BUILD))/checks
TILE_FINAL_ODB = $(TILE_RESULTS)/6_final.odb
TOP_FINAL_ODB  = $(TOP_BUILD)/results/6_final.odb
CHECK_TCL      = openroad -no_init -no_splash -exit

.PHONY: checks scan-flush-placed scan-flush-tile scan-flush-top xsim xsim-tile xsim-top loop-registers vt-mix vt-mix-tile vt-mix-top \
        flat-timing channels ir-sum mutant-proof

checks: scan-flush-tile scan-flush-top xsim loop-registers vt-mix flat-timing channels ir-sum mutant-proof

# Chains of the placed tile, in CI
scan-flush-placed: tile-place
	SCAN_ODB=$(TILE_PLACED_ODB) SCAN_WORK=$(CHECK_WORK)/scan_placed $(CHECK_TCL) scripts/scan_flush.tcl

scan-flush-tile:
	SCAN_ODB=$(TILE_FINAL_ODB) SCAN_WORK=$(CHECK_WORK)/scan_tile $(CHECK_TCL) scripts/scan_flush.tcl

scan-flush-top:
	SCAN_ODB=$(TOP_FINAL_ODB) SCAN_WORK=$(CHECK_WORK)/scan_top $(CHECK_TCL) scripts/scan_flush.tcl

# Four-state simulation of the RTL, no control output unknown after reset
xsim: xsim-tile xsim-top

xsim-tile:
	XSIM_LEVEL=dfe_tile XSIM_WORK=$(CHECK_WORK)/xsim_tile tclsh scripts/xsim.tcl

xsim-top:
	XSIM_LEVEL=dfe_top XSIM_WORK=$(CHECK_WORK)/xsim_top tclsh scripts/xsim.tcl

# Floating-tap loop, exactly three register stages across both levels
loop-registers:
	LOOP_TILE_ODB=$(TILE_FINAL_ODB) LOOP_TOP_ODB=$(TOP_FINAL_ODB) $(CHECK_TCL) scripts/loop_registers.tcl

# Vt shares and typical leakage of each level
vt-mix: vt-mix-tile vt-mix-top

vt-mix-tile:
	VT_ODB=$(TILE_FINAL_ODB) $(CHECK_TCL) scripts/vt_mix.tcl

vt-mix-top:
	VT_ODB=$(TOP_FINAL_ODB) VT_MACRO_LIBS="$(TILE_WORK)/routed/dfe_tile_typ.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
	  $(CHECK_TCL) scripts/vt_mix.tcl

# Setup, hold, insertion and skew across both levels at SS and FF, with the
# tile's SPEF read for each of its 16 instances
flat-timing:
	FLAT_TILE_NETLIST=$(TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	  FLAT_TOP_NETLIST=$(TOP_BUILD)/results/6_final.v FLAT_TOP_SPEF=$(TOP_BUILD)/results/6_final.spef \
	  FLAT_WORK=$(CHECK_WORK)/flat tclsh scripts/flat_timing.tcl

# Plain channels between the tiles, spine height and outline
channels:
	CHANNEL_ODB=$(TOP_FINAL_ODB) $(CHECK_TCL) scripts/channels.tcl

# Equivalence proofs of the two surviving control mutants of the top, about
# seven minutes, so outside the test command
mutant-proof:
	MUTANT_WORK=$(CHECK_WORK)/mutant_proof tclsh scripts/mutant_proof.tcl

# Static IR drop per rail summed over the levels, from the sign-off reports
ir-sum:
	IR_TILE_REPORT=$(BUILD)/signoff/dfe_tile/report.json IR_TOP_REPORT=$(BUILD)/signoff/dfe_top/report.json \
	  tclsh scripts/ir_sum.tcl

