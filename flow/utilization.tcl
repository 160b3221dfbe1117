# Utilization

# Return the keep-out as a box in microns, clipped to the core
proc keepout_box {} {
    global keepout_width keepout_height
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set x0 [expr {max([$die xMax] / $scale - $keepout_width, [$core xMin] / $scale)}]
    set y0 [expr {max([$die yMax] / $scale - $keepout_height, [$core yMin] / $scale)}]
    return [list $x0 $y0 [expr {[$core xMax] / $scale}] [expr {[$core yMax] / $scale}]]
}

# Sum the areas of cells, taps and macros in square microns.
# With -as_synthesized, scan flops count at the area of their plain twins, so the
# figure is that of the synthesized netlist.
proc instance_areas {args} {
    set as_synthesized [expr {"-as_synthesized" in $args}]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set areas [dict create cell 0.0 tap 0.0 macro 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$as_synthesized && [regexp {^sky130_fd_sc_hd__s(df[a-z]+_[0-9]+)$} [$master getName] -> twin]} {
            set master [$db findMaster sky130_fd_sc_hd__$twin]
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
        if {[$master isBlock]} {
            dict set areas macro [expr {[dict get $areas macro] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict set areas tap [expr {[dict get $areas tap] + $area}]
        } elseif {![$master isFiller]} {
            dict set areas cell [expr {[dict get $areas cell] + $area}]
        }
    }
    return $areas
}

# Relate cells and macros to the core less the keep-out. Taps are left out of the
# starting figure, as synthesis has none.
proc utilization_figures {args} {
    set areas [instance_areas {*}$args]
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
    lassign [keepout_box] x0 y0 x1 y1
    set keepout_area [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
    set used [expr {[dict get $areas cell] + [dict get $areas macro]}]
    dict set areas core $core_area
    dict set areas keepout $keepout_area
    dict set areas utilization [expr {100.0 * $used / ($core_area - $keepout_area)}]
    return $areas
}
