# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/3_place.def"}]
set picture [file normalize [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/3_place.png"}]]

# Show cells, macros, blockages and the met5 straps
proc draw_picture {} {
    global picture
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/met5" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $picture
}
gui::show draw_picture false
puts "picture: $picture"
