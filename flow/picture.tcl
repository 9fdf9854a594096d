# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# read the layout of a stage
set stage [flow_setting RBM_PICTURE_STAGE 3_place]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/$stage.def

# show cells and macros, without the supply grid and the taps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# draw the whole die about 1600 pixels across
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1600.0}] $results_dir/$stage.png
puts "picture: wrote $results_dir/$stage.png"
