# ============================================================================
# picture.tcl
# Layout picture of the routed top
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb
file mkdir $::env(TOP_REPORT_DIR)

# Signal and clock wires with the macros' outlines. The supply straps on M7
# to M9 would hide the routing.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set view "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Nets/*} visible true
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution [expr {$height / 1400.0}] $::env(TOP_REPORT_DIR)/route.png
"
gui::show $view false
