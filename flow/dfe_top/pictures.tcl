# ============================================================================
# pictures.tcl
# Placement and congestion pictures of dfe_top
# ============================================================================

set dir $::top_image_dir
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1400.0}]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Placement with regions, without wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution $resolution $dir/placement.png

# Power grid
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -resolution $resolution $dir/power_grid.png

# Routing congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution $resolution $dir/congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
