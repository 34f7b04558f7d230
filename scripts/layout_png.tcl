# Placed layout picture

# Read the placed database
read_db $::env(VARDE_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Show cells and TopMetal2
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Misc/*" visible false

# Write the picture
puts "layout_png: writing $::env(VARDE_PNG)"
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1600 $::env(VARDE_PNG)
