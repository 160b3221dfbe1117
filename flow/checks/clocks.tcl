# Clock tree report

source flow/closing.tcl
source flow/corners.tcl

# Read the layout
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$build_dir/4_cts.odb"}]
puts "clocks: reading $layout"
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# Apply a test case's defects to the loaded design
if {[info exists ::env(CHECK_CASE)]} {
    puts "clocks: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set corners {slow fast}
# A register clocked early on purpose must lead the registers' mean by at least this much (a
# tree level takes about 0.3 ns at ss and 0.1 ns at ff)
set early_margin 0.05
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Latency of the active edge at a pin, midway between early and late, by clock
# The SDC derates early and late arrivals apart by 10%, so the midpoint keeps that spread out
# of the skew.
proc latencies {pin corner transition} {
    set found {}
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$transition eq "rise"} {
            set early $rise_early
            set late $rise_late
        } else {
            set early $fall_early
            set late $fall_late
        }
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set edge_time [expr {$source eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        dict set found $clock [expr {($early + $late) / 2.0 - $edge_time}]
    }
    return $found
}

# Greatest slew at a pin
proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
    set worst ""
    foreach value [regexp -all -inline {[-0-9.]+:[-0-9.]+} $text] {
        foreach number [split $value :] {
            if {$worst eq "" || $number > $worst} {
                set worst $number
            }
        }
    }
    return $worst
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    return [list $minimum [expr {$sum / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
}

# Sort the clock pins into registers, clock gates and SRAMs
# Clock gates are no registers to the timer, and their clock pins count for slew alone.
set sram_pins {}
set sram_count 0
set gate_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_clock_levels $master]} {
        incr sram_count
        foreach pin_name $sram_clock_pins {
            lappend sram_pins [get_pins [$inst getName]/$pin_name]
        }
    } elseif {[string match sky130_fd_sc_hd__*dlclkp_* $master]} {
        lappend gate_pins [get_pins [$inst getName]/CLK]
    }
}
set sinks {}
set clocked {}
# Registers that the flow clocks early on purpose (early_clock_registers), measured apart
set early_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {option transition} {-rise_clock rise -fall_clock fall} {
        foreach pin [all_registers $option $clock -clock_pins] {
            set inst [$block findInst [get_name [$pin instance]]]
            dict set clocked [get_full_name $pin] 1
            if {[$inst isBlock]} {
                continue
            }
            dict lappend sinks $name [list $pin $transition]
            foreach {pattern levels} $early_clock_registers {
                if {[string match $pattern [$inst getName]]} {
                    dict set early_pins [get_full_name $pin] 1
                }
            }
        }
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]] && ![[$block findInst [get_name [$pin instance]]] isBlock]} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "clocks: [llength $sram_pins] SRAM clock pins on $sram_count SRAMs, [llength $gate_pins] clock gates,\
    [llength $unclocked] register clock pins reached by no clock"
dict for {name pins} $sinks {
    puts "clocks: $name reaches [llength $pins] register clock pins"
}
verdict sram_pins [expr {[llength $sram_pins] == 2 * $sram_count && $sram_count > 0}] \
    "[llength $sram_pins] clk0 and clk1 pins on $sram_count SRAMs"
verdict clocked_registers [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] register clock pins without a clock [lrange $unclocked 0 3]"

# Find sinks fed straight from a clock port
set untreed {}
foreach pin [concat {*}[lmap {name pins} $sinks {lmap entry $pins {lindex $entry 0}}] $sram_pins] {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        lappend untreed [get_full_name $pin]
    }
}
verdict clock_tree [expr {[llength $untreed] == 0}] "[llength $untreed] clock pins fed straight from a clock port [lrange $untreed 0 3]"

# Clock cells from the port down to a pin, the first nearest the port
proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            break
        }
        set cells [linsert $cells 0 $driver]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Count the levels of each clock's tree
set levels {}
dict for {name entries} $sinks {
    foreach entry $entries {
        set iterm [$block findITerm [get_full_name [lindex $entry 0]]]
        if {[$iterm getNet] ne "NULL"} {
            dict lappend levels $name [llength [clock_cells $iterm]]
        }
    }
}

# Extract a routed layout, estimate a placed one
# The router keeps an extraction from the timer until its SPEF is read back, so the clock nets,
# from every clock pin up to its port, are written out and read again.
source $platform_dir/setRC.tcl
if {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"} {
    set clock_nets {}
    set pending {}
    foreach pin [concat {*}[lmap {name pins} $sinks {lmap entry $pins {lindex $entry 0}}] $sram_pins $gate_pins] {
        lappend pending [[$block findITerm [get_full_name $pin]] getNet]
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach input {A CLK} {
                    set upstream [[$iterm getInst] findITerm $input]
                    if {$upstream ne "NULL"} {
                        lappend pending [$upstream getNet]
                    }
                }
            }
        }
    }
    puts "clocks: extracting [dict size $clock_nets] routed clock nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    set spef_file $build_dir/clock_nets.spef
    write_spef -nets [get_nets [dict keys $clock_nets]] $spef_file
    read_spef $spef_file
} else {
    puts "clocks: estimating wires from the placement"
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
    estimate_parasitics -placement
}

# Measure latency, skew and slew
set table {}
set paths_table {}
set clock_worst_paths 10
set clock_path_search 3000
foreach corner $corners {
    set missing {}
    set sram_latencies {}
    set worst 0.0
    set worst_pin ""
    foreach pin $sram_pins {
        set found [latencies $pin $corner rise]
        if {[dict size $found] == 0} {
            lappend missing [get_full_name $pin]
        }
        dict for {name latency} $found {
            dict lappend sram_latencies $name $latency
        }
        set slew [worst_slew $pin $corner]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    foreach pin $gate_pins {
        set slew [worst_slew $pin $corner]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    dict for {name entries} $sinks {
        set period [get_property [get_clocks $name] period]
        set register_latencies {}
        set early_latencies {}
        foreach entry $entries {
            lassign $entry pin transition
            set found [latencies $pin $corner $transition]
            if {![dict exists $found $name]} {
                lappend missing [get_full_name $pin]
                continue
            }
            if {[dict exists $early_pins [get_full_name $pin]]} {
                lappend early_latencies [list [get_full_name $pin] [dict get $found $name]]
            } else {
                lappend register_latencies [dict get $found $name]
            }
            set slew [worst_slew $pin $corner]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        if {[llength $register_latencies] == 0} {
            verdict register_latency false "$name at $corner: no register clock pin has an arrival"
            continue
        }

        # Hold register skew to 2% of the period, at least 300 ps
        lassign [statistics $register_latencies] minimum mean maximum skew
        lappend table [list $name $corner registers [llength $register_latencies] $minimum $mean $maximum $skew]
        set skew_limit [expr {max(0.3, 0.02 * $period)}]
        verdict register_skew [expr {$skew <= $skew_limit}] \
            [format "%s at %s: %.3f ns, limit %.3f ns" $name $corner $skew $skew_limit]

        # Hold each register clocked early on purpose ahead of the registers' mean, by at least
        # the early margin and at most as far as the SRAMs may go
        if {[llength $early_latencies] > 0} {
            set early_limit [expr {max(0.5, 0.03 * $period) + $sram_early_allowance}]
            set early_ok 1
            set early_text {}
            foreach early $early_latencies {
                lassign $early pin latency
                set offset [expr {$latency - $mean}]
                if {$offset > -$early_margin || -$offset > $early_limit} {
                    set early_ok 0
                }
                lappend early_text [format "%s %+.3f ns" $pin $offset]
            }
            verdict early_registers $early_ok [format "%s at %s: %s from the register mean, early by %.3f to %.3f ns" \
                $name $corner [join $early_text ", "] $early_margin $early_limit]
        }

        # Hold the SRAMs' mean latency to the registers' within 0.5 ns or 3% of the period
        # The flow clocks the SRAMs up to two tree levels early on purpose, for their half-period
        # read paths, so an early mean may go beyond that by the early allowance.
        if {[dict exists $sram_latencies $name]} {
            lassign [statistics [dict get $sram_latencies $name]] sram_minimum sram_mean sram_maximum sram_skew
            lappend table [list $name $corner SRAMs [llength [dict get $sram_latencies $name]] \
                $sram_minimum $sram_mean $sram_maximum $sram_skew]
            set offset_limit [expr {max(0.5, 0.03 * $period)}]
            set offset [expr {$sram_mean - $mean}]
            verdict sram_latency [expr {$offset <= $offset_limit && -$offset <= $offset_limit + $sram_early_allowance}] \
                [format "%s at %s: SRAM mean %.3f ns, register mean %.3f ns, offset %+.3f ns, limit %.3f ns" \
                    $name $corner $sram_mean $mean $offset $offset_limit]
        }
    }

    # Trace the clock path that launch and capture share on each clock's worst paths
    # A path from or to a port or an SRAM has no register clock path to compare, so the search
    # goes on down the list until enough register paths are found.
    foreach name [dict keys $sinks] {
        set shared {}
        set captures {}
        set common_cells {}
        foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count $clock_path_search \
            -sort_by_slack -scenes $corner] {
            if {[llength $shared] >= $clock_worst_paths} {
                break
            }
            set ends {}
            foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
                set inst [$block findInst [get_name [$pin instance]]]
                if {$inst eq "NULL" || [$inst isBlock] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
                    break
                }
                lappend ends [$inst findITerm CLK]
            }
            if {[llength $ends] != 2} {
                continue
            }
            set launch [clock_cells [lindex $ends 0]]
            set capture [clock_cells [lindex $ends 1]]
            set common 0
            while {$common < min([llength $launch], [llength $capture]) && [lindex $launch $common] eq [lindex $capture $common]} {
                incr common
            }
            set found [latencies [get_pins [[[lindex $ends 1] getInst] getName]/CLK] $corner rise]
            if {![dict exists $found $name]} {
                continue
            }
            set capture_latency [dict get $found $name]
            set shared_latency 0.0
            if {$common > 0} {
                set cell [lindex $capture $common-1]
                set output [expr {[$cell findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
                set found [latencies [get_pins [$cell getName]/$output] $corner rise]
                if {![dict exists $found $name]} {
                    continue
                }
                set shared_latency [dict get $found $name]
            }
            lappend shared $shared_latency
            lappend captures $capture_latency
            lappend common_cells $common
        }
        if {[llength $shared] == 0} {
            error "clocks: no register path of $name at $corner to trace its shared clock path"
        }
        lassign [statistics $shared] shared_minimum shared_mean
        lassign [statistics $captures] - capture_mean
        lassign [statistics $common_cells] cells_minimum cells_mean
        lappend paths_table [list $name $corner [llength $shared] $shared_minimum $shared_mean $capture_mean $cells_minimum $cells_mean]
    }
    verdict arrivals [expr {[llength $missing] == 0}] \
        "$corner: [llength $missing] clock pins without a propagated arrival [lrange $missing 0 3]"
    verdict slews [expr {$worst_pin ne ""}] "$corner: slews read at the clock pins"
    lappend table [list worst_slew $corner $worst_pin $worst]
}

# Print the table
puts ""
puts [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner pins count min mean max skew]
foreach row $table {
    if {[lindex $row 0] eq "worst_slew"} {
        continue
    }
    lassign $row name corner kind count minimum mean maximum skew
    puts [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $kind $count $minimum $mean $maximum $skew]
}
foreach row $table {
    if {[lindex $row 0] eq "worst_slew"} {
        lassign $row - corner pin slew
        puts [format "worst clock pin slew at %s: %.3f ns at %s" $corner $slew $pin]
    }
}
puts "Latencies in ns, each pin's taken midway between its early and late arrival; slew is not judged."
puts ""

# Print the tree's depth and shared path beside the plan's targets
set clock_targets {core_clk {slow {latency 3.1 levels 8 shared 1.5}}}
puts [format "%-9s %-6s %6s %6s %6s %8s %8s %8s   %s" clock corner levels paths cells shared mean latency target]
foreach row $paths_table {
    lassign $row name corner count shared_minimum shared_mean capture_mean cells_minimum cells_mean
    lassign [statistics [dict get $levels $name]] level_minimum - level_maximum
    set target -
    if {[dict exists $clock_targets $name $corner]} {
        set goal [dict get $clock_targets $name $corner]
        set target [format "%.1f ns, %d levels, %.1f ns shared" [dict get $goal latency] [dict get $goal levels] [dict get $goal shared]]
    }
    puts [format "%-9s %-6s %3d-%-2d %6d %6.1f %8.3f %8.3f %8.3f   %s" $name $corner $level_minimum $level_maximum \
        $count $cells_mean $shared_minimum $shared_mean $capture_mean $target]
}
puts "Levels count the clock cells from the port to each register. On each clock's worst register paths,"
puts "launch and capture share the clock path down to a common cell: cells is its mean depth, shared its"
puts "least and mean latency, and latency the capture registers' mean. Targets are not judged."
puts ""
puts "clocks: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
