# Transition repair without new nets
# Sourced by the repair rounds. A driver whose net is over the transition target is swapped for a
# stronger cell of its kind where the larger cell fits at the same origin, so that no cell moves
# and no net is added; only the swapped cells' own nets are routed again. A tie cell whose wire
# crosses the die gets a copy beside each load that the wire makes too slow. What this leaves
# over the target goes to the buffering repair.

# Nets with a pin over a transition, from the timer's report, as a dict of net to worst slew
# The report lists pins over the design's limit, so the limit is lowered to the scan value for it,
# and the command prefix restore puts the constraints back.
proc slew_violators {block scan restore} {
    set_max_transition $scan [current_design]
    set file [file tempfile path]
    close $file
    report_check_types -max_slew -violators > $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    file delete $path
    {*}$restore
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name _ slew]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && $pin ne ""} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "resize: no pin or port named $name in the slew report"
            }
            set net [$bterm getNet]
        }
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
            dict set nets $net $slew
        }
    }
    return $nets
}

# Worst slew over a net's loads, in ns (antenna diodes too, since the limit holds at their pins)
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Stronger cells of the same kind, weakest first: same name but for the drive, same pins
proc stronger_masters {master} {
    global dont_use
    set name [$master getName]
    if {![regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
        return {}
    }
    set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $other_name -> other_drive]} {
                continue
            }
            if {$other_drive <= $drive} {
                continue
            }
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $other_name]} {
                    set barred 1
                }
            }
            if {$barred || [lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} {
                continue
            }
            if {[get_lib_cells -quiet */$other_name] eq ""} {
                continue
            }
            lappend found [list $other_drive $other]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Room to the right of each placed cell, from the cells, macros and blockages in its row
proc row_room {block} {
    global padded_masters
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
    }
    set limits {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            set grow [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
            lappend limits [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend limits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set row_ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site [[lindex [$block getRows] 0] getSpacing]
    set room [dict create]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x0 x1 y1 inst
            # the row segment that holds the cell
            set end -1
            if {[dict exists $row_ends $y]} {
                foreach row_end [dict get $row_ends $y] {
                    lassign $row_end row_x0 row_x1
                    if {$row_x0 <= $x0 && $x1 <= $row_x1} {
                        set end $row_x1
                    }
                }
            }
            if {$end < 0} {
                continue
            }
            if {$i + 1 < $count} {
                lassign [lindex $cells [expr {$i + 1}]] next_x0 _ _ next
                set next_end $next_x0
                if {[[$next getMaster] getName] in $padded_masters} {
                    set next_end [expr {$next_x0 - $site}]
                }
                set end [expr {min($end, $next_end)}]
            }
            foreach limit $limits {
                lassign $limit lx0 ly0 lx1 ly1
                if {$ly0 < $y1 && $ly1 > $y && $lx1 > $x0} {
                    set end [expr {min($end, max($x1, $lx0))}]
                }
            }
            dict set room [$inst getName] [expr {$end - $x0}]
        }
    }
    return $room
}

# Swap a cell's master about its DEF origin
# The database keeps the cell's transform origin in a swap, so a wider master on a cell mirrored in x
# (MY or R180) grows to the left, over its neighbour (19 cells of b0-13). The origin is set back, so
# that every swapped cell grows to the right, where row_room measured the room.
proc swap_in_place {inst master} {
    lassign [$inst getLocation] x y
    $inst swapMaster $master
    $inst setLocation $x $y
}

# Swap the drivers of nets over the target for stronger cells that fit in place
# Returns the names of the swapped cells. Passes repeat, since a stronger cell loads its own inputs.
proc resize_in_place {block target passes restore} {
    set swapped [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set nets [slew_violators $block $target $restore]
        set room [row_room $block]
        set tried 0
        set fixed 0
        set changed 0
        foreach {net slew} [lsort -real -decreasing -stride 2 -index 1 $nets] {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [$driver isFixed] || ![dict exists $room [$driver getName]]} {
                continue
            }
            set start [$driver getMaster]
            set width [dict get $room [$driver getName]]
            set stronger [lsearch -all -inline -exact -not \
                [lmap master [stronger_masters $start] {expr {[$master getWidth] <= $width ? $master : ""}}] ""]
            if {$stronger eq {}} {
                continue
            }
            incr tried
            set touch [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            set best ""
            set best_slew $slew
            foreach master $stronger {
                swap_in_place $driver $master
                set new_slew [net_worst_slew $net]
                if {$new_slew < $best_slew - 0.005} {
                    set best $master
                    set best_slew $new_slew
                }
                if {$new_slew <= $target} {
                    break
                }
            }
            if {$best eq ""} {
                swap_in_place $driver $start
            } else {
                swap_in_place $driver $best
                if {![dict exists $swapped [$driver getName]]} {
                    dict set swapped [$driver getName] [$start getName]
                }
                incr changed
                if {$best_slew <= $target} {
                    incr fixed
                }
            }
            $driver setDoNotTouch $touch
        }
        puts "resize: pass $pass: [dict size $nets] nets over $target ns, $tried with room for a stronger driver,\
            $changed swapped, $fixed brought under"
        if {$changed == 0} {
            break
        }
    }
    return [dict keys $swapped]
}

# Give each slow load of a tie net a tie cell of its own
# The new cell is placed at the load and moves only in legalization.
proc clone_ties {block target restore} {
    set added {}
    set count 0
    dict for {net slew} [slew_violators $block $target $restore] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set tie [$driver getInst]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            if {[get_property [sta::db_to_sta_pin $iterm] slew_max] <= $target} {
                continue
            }
            incr count
            set name tie_copy_$count
            while {[$block findInst $name] ne "NULL"} {
                incr count
                set name tie_copy_$count
            }
            set copy [odb::dbInst_create $block [$tie getMaster] $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType SIGNAL
            [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
            set load [$iterm getInst]
            set touch [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy_net
            $load setDoNotTouch $touch
            set load_box [[$iterm getInst] getBBox]
            $copy setLocation [$load_box xMin] [$load_box yMin]
            $copy setOrient [[$iterm getInst] getOrient]
            $copy setPlacementStatus PLACED
            lappend added $name
        }
    }
    puts "resize: [llength $added] tie cells copied to slow loads"
    return $added
}

# Weaker cells of a buffer's kind, strongest first: same name but for the drive, same pins
proc buffer_sizes {master} {
    global dont_use
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $other_name -> other_drive]
                || $other_drive >= $drive || [get_lib_cells -quiet */$other_name] eq ""} {
                continue
            }
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $other_name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend found [list $other_drive $other]
            }
        }
    }
    return [lmap pair [lsort -integer -decreasing -index 0 $found] {lindex $pair 1}]
}

# Buffer the nets still over the target next to their drivers
# A strong buffer beside the driver takes over the net's wire as it is routed, so the net keeps its
# path and only a short net is added; buffers along the wire would add nets that the router may have
# to lead round the crowded channels between the SRAMs. Returns the new buffers and the nets that
# they split, which the later buffering leaves alone in this round. buffer_slew is the slew that
# the buffer itself is taken to give, in ns, and max_cap the most load that it takes, in pF.
proc buffer_at_drivers {block target restore buffer_cell buffer_slew max_cap} {
    set wired 0
    set added {}
    set held {}
    set failed 0
    set smaller 0
    set nets [slew_violators $block $target $restore]
    foreach {net slew} [lsort -real -decreasing -stride 2 -index 1 $nets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        # Only a net whose slew is mostly the driver's gains: the wire's part, taken as the root of
        # the difference of squares of the worst load's slew and the driver's, stays, and a strong
        # buffer's own slew comes on top of it
        set driver_slew [get_property [sta::db_to_sta_pin $driver] slew_max]
        set worst [net_worst_slew $net]
        set wire [expr {sqrt(max(0.0, $worst * $worst - $driver_slew * $driver_slew))}]
        if {hypot($wire, $buffer_slew) > $target} {
            incr wired
            continue
        }
        # nor a net whose load is more than the buffer alone can drive within the target, in pF
        set load [expr {[[sta::db_net_to_sta $net] capacitance [sta::find_corner slow] max] * 1e12}]
        if {$load > $max_cap} {
            incr wired
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {!$found} {
            set box [[$driver getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set dbu [$block getDbUnitsPerMicron]
        set name [get_full_name [sta::db_net_to_sta $net]]
        set owner [$driver getInst]
        set touch [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        set failure [catch {insert_buffer -buffer_cell $buffer_cell -net [string map {[ \\[ ] \\]} $name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name drive_buf -net_name drive_net} result]
        $owner setDoNotTouch $touch
        if {$failure} {
            puts "resize: no buffer after the driver of $name: $result"
            incr failed
            continue
        }
        set inst [$block findInst [get_full_name $result]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $result]
        }
        # A weak driver may be too slow into the buffer's own input: of the buffers of the kind, the
        # one with the lowest worst slew over both nets stays
        set driver_net [$driver getNet]
        set best ""
        foreach master [concat [list [$inst getMaster]] [buffer_sizes [$inst getMaster]]] {
            $inst swapMaster $master
            set both [expr {max([net_worst_slew $driver_net], [net_worst_slew $net])}]
            if {$best eq "" || $both < $best_slew - 0.005} {
                set best $master
                set best_slew $both
            }
        }
        $inst swapMaster $best
        if {[$best getName] ne $buffer_cell} {
            incr smaller
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend held [$iterm getNet]
            }
        }
    }
    puts "resize: [llength $added] nets buffered next to their drivers ($smaller with a smaller buffer),\
        $failed could not be, $wired left to buffering along the wire"
    if {$failed} {
        error "resize: $failed nets could not be buffered next to their drivers"
    }
    return [list $added $held]
}

# Places where a cell may stand: rows less macros (with halos) and hard blockages
proc placeable {block} {
    set limits {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            set grow [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
            lappend limits [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend limits [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    return [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $limits]
}

proc is_placeable {room x y} {
    lassign $room core limits
    lassign $core x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach limit $limits {
        lassign $limit lx0 ly0 lx1 ly1
        if {$x >= $lx0 && $x <= $lx1 && $y >= $ly0 && $y <= $ly1} {
            return 0
        }
    }
    return 1
}

# The grid cells that a net's routed wires cross, as a dict of {column row} to the cell's centre
# The cells are 6.9 um squares, the global router's grid.
proc route_cells {block net} {
    set cells [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $cells
    }
    set size [expr {round(6.9 * [$block getDbUnitsPerMicron])}]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        for {set column [expr {[$shape xMin] / $size}]} {$column * $size <= [$shape xMax]} {incr column} {
            for {set row [expr {[$shape yMin] / $size}]} {$row * $size <= [$shape yMax]} {incr row} {
                dict set cells [list $column $row] \
                    [list [expr {$column * $size + $size / 2}] [expr {$row * $size + $size / 2}]]
            }
        }
    }
    return $cells
}

# The route cell nearest a point
proc nearest_cell {cells x y} {
    set best ""
    set best_distance 0
    dict for {key centre} $cells {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}

# Steps from one route cell to every other along the route, and the way back to it
proc route_walk {cells from} {
    set steps [dict create $from 0]
    set back [dict create]
    set queue [list $from]
    while {$queue ne {}} {
        set queue [lassign $queue key]
        lassign $key column row
        foreach next [list [list [expr {$column + 1}] $row] [list [expr {$column - 1}] $row] \
            [list $column [expr {$row + 1}]] [list $column [expr {$row - 1}]]] {
            if {[dict exists $cells $next] && ![dict exists $steps $next]} {
                dict set steps $next [expr {[dict get $steps $key] + 1}]
                dict set back $next $key
                lappend queue $next
            }
        }
    }
    return [list $steps $back]
}

# Split the nets still over the target halfway along their routes
# Buffers placed on the estimated tree can land where the routes could not run, such as the channels
# between SRAMs, and their new nets are then led round; a buffer on the net's own routed wires splits
# the route where it runs, so both halves can follow the old path. The grid cells that the wires
# cross are walked from the driver to the slowest load, and the buffer stands on the placeable cell
# nearest halfway along that walk, so a route that was led round is split in the middle of its
# length. It takes the loads that lie beyond it along the route. skip holds nets to leave alone.
# Returns the new buffers and the nets that they split.
proc repeat_on_routes {block target restore buffer_cell skip} {
    set added {}
    set held {}
    set bare 0
    set room [placeable $block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [slew_violators $block $target $restore]
    foreach {net slew} [lsort -real -decreasing -stride 2 -index 1 $nets] {
        if {[$net getSigType] ne "SIGNAL" || $net in $skip} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || $loads eq {} || [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set cells [route_cells $block $net]
        if {[dict size $cells] == 0} {
            incr bare
            continue
        }
        # the slowest load
        set far ""
        set far_slew -1.0
        foreach iterm $loads {
            set load_slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$load_slew > $far_slew} {
                set far $iterm
                set far_slew $load_slew
            }
        }
        lassign [$driver getAvgXY] _ dx dy
        lassign [$far getAvgXY] _ fx fy
        lassign [route_walk $cells [nearest_cell $cells $dx $dy]] steps back
        set far_cell [nearest_cell $cells $fx $fy]
        if {![dict exists $steps $far_cell]} {
            incr bare
            continue
        }
        # the way from the slowest load back to the driver, and the placeable cell nearest its middle
        set way [list $far_cell]
        while {[dict exists $back [lindex $way end]]} {
            lappend way [dict get $back [lindex $way end]]
        }
        set middle [expr {[dict get $steps $far_cell] / 2}]
        set best ""
        foreach key $way {
            lassign [dict get $cells $key] cx cy
            if {![is_placeable $room $cx $cy]} {
                continue
            }
            set off [expr {abs([dict get $steps $key] - $middle)}]
            if {$best eq "" || $off < $best_off} {
                set best $key
                set best_off $off
            }
        }
        if {$best eq ""} {
            incr bare
            continue
        }
        lassign [dict get $cells $best] cx cy
        set reach [dict get $steps $best]
        # the loads beyond the buffer
        set beyond {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] _ lx ly
            set cell [nearest_cell $cells $lx $ly]
            if {[dict exists $steps $cell] && [dict get $steps $cell] > $reach} {
                lappend beyond [sta::db_to_sta_pin $iterm]
            }
        }
        if {$beyond eq {}} {
            continue
        }
        set owners {}
        foreach iterm [concat [list $driver] $loads] {
            set owner [$iterm getInst]
            lappend owners [list $owner [$owner isDoNotTouch]]
            $owner setDoNotTouch 0
        }
        set failure [catch {insert_buffer -buffer_cell $buffer_cell -load_pins $beyond \
            -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
            -buffer_name route_buf -net_name route_net} result]
        foreach pair $owners {
            lassign $pair owner touch
            $owner setDoNotTouch $touch
        }
        if {$failure} {
            error "resize: no buffer on the route of [$net getName]: $result"
        }
        set inst [$block findInst [get_full_name $result]]
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend held [$iterm getNet]
            }
        }
    }
    puts "resize: [llength $added] nets split on their routes, $bare without a place on them"
    return [list $added $held]
}

# Nets that the router led round: routed wire more than reach um outside the box of their pins
# The repairs' buffers on such a net take over parts of its wire, so a buffer that the timing repair
# places by the straight line between the pins drives the whole detour; these nets are split only
# on their own wires (repeat_on_routes).
proc detoured_nets {block reach} {
    set found {}
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape xMin] < [$box xMin] - $limit || [$shape xMax] > [$box xMax] + $limit
                || [$shape yMin] < [$box yMin] - $limit || [$shape yMax] > [$box yMax] + $limit} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Give each load of a heavy constant net that a buffer drives a tie cell of its own
# The router's timer gives no transition to a net whose value is constant, but the sign-off times
# through the constant: route-12's load_slew92565, a buf_6 that carries a tie-low value over
# 0.43 pF, read 1.32 ns at its output and 1.449 ns at its 32 loads in the sign-off of b0-11, and 0
# in the repair rounds. So a constant net of more than max_cap pF whose driver is not a tie cell
# has its loads moved to new tie cells beside them; the buffer stays, without loads. tie_master is
# the tie cell, with pins HI and LO.
proc tie_constant_loads {block max_cap tie_master} {
    set master [[ord::get_db] findMaster $tie_master]
    if {$master eq "NULL"} {
        error "resize: no cell $tie_master"
    }
    set corner [sta::find_corner slow]
    set added {}
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $tie_master} {
            continue
        }
        set value [sta::pin_sim_logic_value [sta::db_to_sta_pin $driver]]
        if {$value ni {0 1}} {
            continue
        }
        if {[[sta::db_net_to_sta $net] capacitance $corner max] * 1e12 <= $max_cap} {
            continue
        }
        set output [expr {$value ? "HI" : "LO"}]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            incr count
            set name tie_const_$count
            while {[$block findInst $name] ne "NULL"} {
                incr count
                set name tie_const_$count
            }
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType SIGNAL
            [$copy findITerm $output] connect $copy_net
            set load [$iterm getInst]
            set touch [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy_net
            $load setDoNotTouch $touch
            set load_box [$load getBBox]
            $copy setLocation [$load_box xMin] [$load_box yMin]
            $copy setOrient [$load getOrient]
            $copy setPlacementStatus PLACED
            lappend added $name
        }
        puts "resize: the [llength $added] loads so far of constant net [$net getName] have tie cells"
    }
    puts "resize: [llength $added] loads of constant nets over $max_cap pF moved to tie cells"
    return $added
}
