# Routed layout picture

# Read the routed database
read_db $::env(VARDE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Show cells and signal routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/*" visible false

# Write the picture
puts "routed_png: writing $::env(VARDE_PNG)"
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(VARDE_PNG)
