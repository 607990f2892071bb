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

test: model-test cases-check bench tile-place tile-check early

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
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/dfe_top.toml --early $(TOP_BUILD)/results/1_synth.v
