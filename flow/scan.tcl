# Scan insertion

# Replace every plain flop by its scan twin under the same name, and tie its scan enable.
# The scan data input stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan: port $enable_port has no net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> plain]} {
            continue
        }
        set scan_master [$db findMaster sky130_fd_sc_hd__s$plain]
        if {$scan_master eq "NULL"} {
            error "scan: [$inst getName] of sky130_fd_sc_hd__$plain has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# Follow a clock net back through buffers, inverters and clock gates to its port.
# Ports are looked up by net, and each answer is kept, since a clock net has
# thousands of pins.
proc clock_root {net} {
    global port_of_net root_of_net
    set id [$net getId]
    if {[info exists root_of_net($id)]} {
        return $root_of_net($id)
    }
    set root ""
    if {[info exists port_of_net($id)]} {
        set root $port_of_net($id)
    } else {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver ne ""} {
            set inst [$driver getInst]
            set next [$inst findITerm CLK]
            if {[$inst findITerm GCLK] eq "NULL"} {
                set inputs {}
                foreach candidate [$inst getITerms] {
                    if {[$candidate isInputSignal]} {
                        lappend inputs $candidate
                    }
                }
                set next [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
            }
            if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                set root [clock_root [$next getNet]]
            }
        }
    }
    set root_of_net($id) $root
    return $root
}

# Order flops along a U: up the west half of their area and down the east half
proc u_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# Give a port its own net, or return the one it has
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with its driver and, in turn, the driver's own inputs
# once they drive nothing either
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver $iterm
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && $other ne $net} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach other [lsort -unique $inputs] {
        remove_dead_driver $other
    }
}

# Stitch the chains by location. Chain 0 to the second last take the core domain, cut
# into stripes of equal count from west to east, and the last takes the ring domain.
# The scan outputs leave the constant that the RTL drives on them and join the last Q.
proc stitch_scan_chains {chain_count core_port ring_port sync_pattern order_file} {
    global port_of_net root_of_net
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    array unset root_of_net
    array unset port_of_net
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            set port_of_net([[$bterm getNet] getId]) [$bterm getName]
        }
    }
    set domains [dict create $core_port {} $ring_port {}]
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            error "scan: [$inst getName] is not clocked on the rising edge"
        }
        set root [expr {[$clock_pin getNet] eq "NULL" ? "" : [clock_root [$clock_pin getNet]]}]
        if {![dict exists $domains $root]} {
            error "scan: the clock of [$inst getName] comes from '$root'"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $inst [expr {$x / $scale}] [expr {$y / $scale}]]
    }

    set core_flops [lsort -real -index 1 [dict get $domains $core_port]]
    set core_chains [expr {$chain_count - 1}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * [llength $core_flops] / $core_chains}]
        set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
        lappend chains [u_order [lrange $core_flops $first $last]]
    }
    lappend chains [u_order [dict get $domains $ring_port]]

    set order [open $order_file w]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [lindex $chains $chain]
        if {[llength $flops] == 0} {
            error "scan: chain $chain has no flops"
        }

        # Keep a synchronizer's first stage off the end of the chain
        set end [expr {[llength $flops] - 1}]
        for {set index $end} {$index >= 0} {incr index -1} {
            if {![string match $sync_pattern [[lindex $flops $index 0] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: chain $chain holds only synchronizer first stages"
        }
        if {$index != $end} {
            set moved [lindex $flops $index]
            set flops [lreplace $flops $index $index]
            lappend flops $moved
        }

        set previous [port_net "scan_in\[$chain\]"]
        set position 0
        foreach flop $flops {
            set inst [lindex $flop 0]
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $q connect $previous
            }
            puts $order "$chain $position [$inst getName]"
            incr position
        }

        set out [$block findBTerm "scan_out\[$chain\]"]
        set constant [$out getNet]
        $out disconnect
        $out connect $previous
        if {$constant ne "NULL"} {
            remove_dead_driver $constant
        }
        lappend lengths [llength $flops]
    }
    close $order
    return $lengths
}
