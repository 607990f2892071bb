# ============================================================================
# place_repair.tcl
# Setup repair after global placement, ahead of legalization
# ============================================================================

# The stock flow repairs setup only after the clock tree. The loop cycles
# are set by placement, so they are repaired here against ideal clocks and
# the detailed placement that follows legalizes the changes.
estimate_parasitics -placement
# Long nets are split into buffered stretches first (PLACE_MAX_WIRE_LENGTH,
# in um), with slew and capacitance margins (PLACE_SLEW_MARGIN and
# PLACE_CAP_MARGIN, in percent of the limits) as at global
# route. In top-route-8 a loop net ran unbuffered for about 300 um from a
# rotator to an outer tile's pin and took 126 ps of wire delay at SS after
# extraction, where the global-route estimate had read it about 125 ps
# faster, so no later repair saw it. On M4 and M5 (about 20 ohm and 0.19
# fF a um) a repeater at every 125 to 150 um gives the least delay for
# the kit's buffers.
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH) \
  -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
repair_timing_helper -setup

# Regions end with global placement
source $::env(TOP_FLOW)/region_members.tcl
release_regions $::env(RESULTS_DIR)/top_regions.txt
