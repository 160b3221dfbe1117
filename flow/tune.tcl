# Timing ECO on the sign-off's extraction

source flow/closing.tcl
source flow/corners.tcl
source flow/resize.tcl

set tune_from $::env(TUNE_FROM)
set tune_to $::env(TUNE_TO)
set tune_parasitics $::env(TUNE_PARASITICS)
set tune_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_file}]
set tune_report $::env(TUNE_REPORT)

# The router's timer reads the sign-off's parasitics within 5 ps of the sign-off (-0.021 against
# -0.017 ns on route-9), so the repair keeps a small margin on setup, slew and load.
set tune_setup_margin 0.03
set tune_hold_margin 0.02
set tune_slew_margin 3
set tune_cap_margin 3
# Swaps in place aim below the limit less the repair's own slew margin
set tune_resize_target 0.95
# A buf_16 beside a driver is taken to give 0.35 ns on its own: the kit gives it 0.37 ns of rise
# transition into 0.23 pF at ss, about the load of the nets that it drives here
set tune_drive_buffer sky130_fd_sc_hd__buf_16
set tune_drive_slew 0.35
# Beside the driver a buf_16 kept all 87 nets of up to 0.35 pF at ss under 0.95 ns, and 8 of the 15
# above it over (first round of b0-10), so heavier nets are split on their wires instead
set tune_drive_cap 0.35
# A net whose wires run more than this many um outside the box of its pins was led round crowded
# regions (257 nets of route-12, among them every net on B0's worst paths in b0-8 and b0-9)
set tune_detour_reach 100

read_db $build_dir/$tune_from.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set_placement_padding -masters $padded_masters -left 1 -right 1

set report [open $tune_report w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Read the sign-off's extraction of this layout
foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
    if {![file exists $tune_parasitics/$file]} {
        error "tune: $tune_parasitics/$file is missing"
    }
    read_spef -corner $corner $tune_parasitics/$file
}

# Read the constraints on those wires
# The port budgets count from the mean clock arrival, which the constraints measure as they are
# read, so the wires come first, as in the sign-off. Read before them, the budgets of route-11 came
# out 0.05 ns easier than the sign-off's.
read_sdc $tune_sdc
set_propagated_clock [all_clocks]

# Lift or restore the case analysis of the test controls
# With TUNE_TEST_NETS, the nets of scan_en and test_mode, which switch only in test, are judged and
# repaired for transition too, because B0's 1.0 ns limit holds in the shift mode as well.
set test_nets [expr {[info exists ::env(TUNE_TEST_NETS)] && $::env(TUNE_TEST_NETS)}]
proc test_controls {live} {
    global test_nets tune_sdc
    if {!$test_nets} {
        return
    }
    if {$live} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        tie_cases 1
    } else {
        tie_cases 0
        read_sdc $tune_sdc
        set_propagated_clock [all_clocks]
    }
}

# Time the nets behind tie cells as the sign-off does
# The router's timer gives no drive transition to a cell whose inputs a tie cell holds constant, and
# leaves constant pins out of its transition checks, while the sign-off times every arc and checks
# every pin. In b0-13 a tie-low through three buffers read 1.093 ns at load_slew67613/A in the
# sign-off and 0.433 ns here, and no round saw it. A rising case on each tie output makes the nets
# behind it unknown to the timer, which then times them both ways (1.095 ns on the same SPEF).
set tie_pins {}
proc tie_cases {live} {
    global block tie_pins
    if {$tie_pins ne {}} {
        unset_case_analysis $tie_pins
        set tie_pins {}
    }
    if {!$live} {
        return
    }
    foreach inst [$block getInsts] {
        if {![string match *__conb_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    if {$tie_pins ne {}} {
        set_case_analysis rising $tie_pins
    }
}

# Count the pins over the transition limit
test_controls 1
set limit_slews [sta::max_slew_violation_count]
note "limit_slew_misses $limit_slews"
test_controls 0

# Judge the layout as the sign-off times it
proc judge {} {
    global limit_slews
    set wns [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    test_controls 1
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    test_controls 0
    note "wns_ns [format %.3f $wns] hold_ns [format %.3f $hold] slew_misses $slews load_misses $loads"
    return [expr {$wns >= 0.01 && $hold >= 0.0 && $limit_slews == 0 && $loads == 0}]
}
if {[judge]} {
    note "clean 1"
    close $report
    exit 0
}
note "clean 0"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout}
if {!$::env(TUNE_REPAIR)} {
    close $report
    exit 0
}

# Note each cell's master and placement, to hold unchanged cells in place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [$inst getLocation] [$inst getOrient]]
}

# Hold every start cell to its size and place where the placement is frozen
# The repairs then only add buffers, and only new cells move in legalization.
set keep_places [expr {[info exists ::env(TUNE_KEEP_PLACES)] && $::env(TUNE_KEEP_PLACES)}]
if {$keep_places} {
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 1
    }
}

# Repair on the sign-off's parasitics
# With TUNE_RESIZE_IN_PLACE, drivers are first swapped for stronger cells that fit where they
# stand, slow loads of tie nets get their own tie cells, nets whose slew is mostly their driver's
# get a strong buffer beside it, and the rest are split by a buffer on their own global route, so
# that the repair's own buffering, whose new nets the router may lead round crowded regions, is
# left only what these cannot mend.
set resize_in_place [expr {[info exists ::env(TUNE_RESIZE_IN_PLACE)] && $::env(TUNE_RESIZE_IN_PLACE)}]
set swapped {}
remove_fillers
global_route -start_incremental
test_controls 1
proc restore_constraints {} {
    test_controls 0
    test_controls 1
}
if {$resize_in_place} {
    if {!$test_nets} {
        error "tune: TUNE_RESIZE_IN_PLACE needs TUNE_TEST_NETS, which restores the constraints"
    }
    set swapped [resize_in_place $block $tune_resize_target 3 restore_constraints]
    clone_ties $block $tune_resize_target restore_constraints
    # constant nets are found with the tie cells' values in force
    tie_cases 0
    set tied [tie_constant_loads $block $tune_drive_cap sky130_fd_sc_hd__conb_1]
    tie_cases 1
    lassign [buffer_at_drivers $block $tune_resize_target restore_constraints $tune_drive_buffer \
        $tune_drive_slew $tune_drive_cap] drive_buffers held_nets
    lassign [repeat_on_routes $block $tune_resize_target restore_constraints $tune_drive_buffer \
        $held_nets] route_buffers route_nets
    lappend held_nets {*}$route_nets
    note "swapped_in_place [llength $swapped] constant_ties [llength $tied]\
        drive_buffers [llength $drive_buffers] route_buffers [llength $route_buffers]"
    # the nets just mended were judged on the sign-off's wires; buffering leaves them to the next round
    foreach name $swapped {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend held_nets [$iterm getNet]
            }
        }
    }
    # nets led round by the router are left to the splits on their own wires in every round
    set detours [detoured_nets $block $tune_detour_reach]
    note "detoured_nets [llength $detours]"
    lappend held_nets {*}$detours
    set held_nets [lsort -unique $held_nets]
    set held_nets [lmap net $held_nets {expr {[$net isDoNotTouch] ? [continue] : $net}}]
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
}
repair_design -case_ports -slew_margin $tune_slew_margin -cap_margin $tune_cap_margin
test_controls 0
repair_timing -setup -setup_margin $tune_setup_margin
repair_timing -hold -hold_margin $tune_hold_margin
if {$resize_in_place} {
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}

# Legalize new and resized cells only
# Under TUNE_KEEP_PLACES every start cell is locked, resized or not, so only added cells move.
proc hold_cells {held locked} {
    foreach pair $held {
        lassign $pair inst status
        $inst setPlacementStatus [expr {$locked ? "LOCKED" : $status}]
    }
}
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master status
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        # a cell swapped where it stands is legal there and keeps its place
        if {!$keep_places && $name ni $swapped} {
            continue
        }
    }
    if {$status in {PLACED LOCKED}} {
        $inst setPlacementStatus LOCKED
        lappend held [list $inst $status]
    }
}
note "cells_added $added cells_resized $resized"
detailed_placement
hold_cells $held 0
if {$keep_places} {
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
}
check_placement -verbose
global_connect
global_route -end_incremental

# Route the changed nets, then repair the antennas that the wires leave
detailed_route -output_drc $build_dir/reports/${tune_to}_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $build_dir/reports/${tune_to}_antenna.rpt]
set placed 0
for {set round 1} {$round <= 3} {incr round} {
    set cells [llength [$block getInsts]]
    set diodes [repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin]
    set total [expr {[string is integer -strict $diodes] ? $diodes : [llength $diodes]}]
    set inserted [expr {[llength [$block getInsts]] - $cells}]
    note "antenna_round_$round nets $antennas diodes [expr {$total - $placed}] cells $inserted"
    set placed $total
    if {$inserted == 0} {
        break
    }
    # place the diodes around the start cells where the placement is frozen
    if {$keep_places} {
        hold_cells $held 1
    }
    detailed_placement
    hold_cells $held 0
    global_connect
    detailed_route -output_drc $build_dir/reports/${tune_to}_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set antennas [check_antennas -report_file $build_dir/reports/${tune_to}_antenna.rpt]
}
note "antenna_nets $antennas"

# Check that no start cell moved where the placement is frozen
if {$keep_places} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        lassign [dict get $before $name] _ _ location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved "$name ($location $orient to [$inst getLocation] [$inst getOrient])"
        }
    }
    note "start_cells_moved [llength $moved]"
    if {$moved ne {}} {
        error "tune: [llength $moved] start cells moved: [join [lrange $moved 0 4] {, }]"
    }
}

# Count the router's violations
set violations 0
if {[file exists $build_dir/reports/${tune_to}_drc.rpt]} {
    set stream [open $build_dir/reports/${tune_to}_drc.rpt]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $stream
}
note "router_violations $violations"
close $report

write_db $build_dir/$tune_to.odb
