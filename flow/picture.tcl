# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}
set layout_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/3_place.def"}]
read_def $layout_def
set picture [file normalize $build_dir/[file rootname [file tail $layout_def]].png]

# Frame the die
set die [[ord::get_db_block] getDieArea]
set die_area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend die_area [ord::dbu_to_microns $corner]
}

# Show met2 to met5 and their vias, the cells and the SRAMs
# The met1 rails are left out, because at this scale they cover the core in one colour.
proc draw_picture {} {
    global picture die_area flow_master queue_master
    gui::set_display_controls "*" visible false
    foreach layer {via met2 via2 met3 via3 met4 via4 met5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/Physical/*" visible false

    # Colour the flow SRAMs yellow, the queue SRAMs green and the logic cells blue
    # Highlighting goes instance by instance, because a select filtered by master takes minutes here.
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $flow_master} {
            gui::highlight_inst [$inst getName] 1
        } elseif {[$master getName] eq $queue_master} {
            gui::highlight_inst [$inst getName] 0
        } elseif {[$master getType] eq "CORE"} {
            gui::highlight_inst [$inst getName] 7
        }
    }
    save_image -area $die_area -width 1600 $picture
}
gui::show draw_picture false
puts "picture: $picture"
