# Timing ECO on the routed design

source flow/closing.tcl
source flow/corners.tcl

read_db $build_dir/6_route.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_masters -left 1 -right 1

file mkdir $build_dir/reports
set report [open $build_dir/reports/6_eco.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

if {$hook_dir ne "" && [file exists $hook_dir/eco.tcl]} {
    source $hook_dir/eco.tcl
}

# Time the routed design from its extracted wires
proc time_routed {round} {
    global build_dir corner_rc_rules
    dict for {corner rules} $corner_rc_rules {
        extract_parasitics -ext_model_file $rules
        write_spef $build_dir/6_eco_$corner.spef
    }
    dict for {corner rules} $corner_rc_rules {
        read_spef -corner $corner $build_dir/6_eco_$corner.spef
    }
    set wns [worst_slack -max -corner slow]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    note "round_${round}_wns_ns [format %.3f $wns] hold_ns [format %.3f [worst_slack -min]] slew_misses $slews load_misses $loads"
    return [expr {$wns >= $::routed_setup_margin && $slews == 0 && $loads == 0}]
}

# Route the changed nets, then repair the antennas that the wires leave
# The repair runs even when the check finds nothing, to bring every net within the margin. It can
# add repeaters as well as diodes, so the count of new cells decides whether to route again.
proc route_changed {} {
    global build_dir block antenna_diode antenna_iterations antenna_margin
    detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set antennas [check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt]
    set placed 0
    for {set round 1} {$round <= 3} {incr round} {
        set cells [llength [$block getInsts]]
        set added [repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin]
        set total [expr {[string is integer -strict $added] ? $added : [llength $added]}]
        set diodes [expr {$total - $placed}]
        set placed $total
        set inserted [expr {[llength [$block getInsts]] - $cells}]
        note "antenna_round_$round nets $antennas diodes $diodes cells $inserted"
        if {$inserted == 0} {
            break
        }
        detailed_placement
        global_connect
        detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt \
            -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        set antennas [check_antennas -report_file $build_dir/reports/6_eco_antenna.rpt]
    }
    note "antenna_nets $antennas"
}

# Repair and route again until the extracted design meets its aim
# Rerouting the repaired nets can lengthen them again (a buffered net across the die came back at
# 2.1 ns of slew), so each round is timed on its own new wires. Slew and load keep no margin here,
# because the wires are extracted with the sign-off's rules. With a 10% slew margin the rounds swung
# to -1.6 ns and ended at -0.709 ns, and a load margin had put buffers on the SRAM outputs without
# regard to timing.
set eco_rounds 4
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[time_routed $round]} {
        break
    }
    global_route -start_incremental
    repair_design -case_ports
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    route_changed
}
if {$round > $eco_rounds} {
    time_routed final
}

# Count the router's violations
set violations 0
if {[file exists $build_dir/reports/6_eco_drc.rpt]} {
    set stream [open $build_dir/reports/6_eco_drc.rpt]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $stream
}
note "router_violations $violations"
close $report

write_db $build_dir/6_eco.odb
