# Layout picture from a database

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : ""}]
if {$database eq "" || ![file exists $database] || $picture eq ""} {
  puts "picture: DATABASE and PICTURE must name an existing database and a PNG file"
  exit 1
}
read_db $database

# Draw cells and macros without nets, so the picture stays readable at a small size
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
append view "save_image -width 2400 $picture\n"
gui::show $view false
if {![file exists $picture]} {
  puts "picture: $picture was not written"
  exit 1
}
puts "picture: wrote $picture"
