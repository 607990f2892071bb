# ============================================================================
# place_repair.tcl
# Setup repair after global placement, ahead of legalization
# ============================================================================

# The stock flow repairs setup only after the clock tree. The loop cycles
# are set by placement, so they are repaired here against ideal clocks and
# the detailed placement that follows legalizes the changes.
estimate_parasitics -placement
repair_timing_helper -setup

# Regions end with global placement
source $::env(TOP_FLOW)/region_members.tcl
release_regions $::env(RESULTS_DIR)/top_regions.txt
