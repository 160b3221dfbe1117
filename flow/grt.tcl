# Global routing, antenna and timing repair

source flow/closing.tcl
source flow/corners.tcl

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

file mkdir $build_dir/reports
set report [open $build_dir/reports/5_grt.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}
if {$hook_dir ne "" && [file exists $hook_dir/grt.tcl]} {
    source $hook_dir/grt.tcl
}

# Route globally with room held back on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_masters -left 1 -right 1
global_route -congestion_report_file $build_dir/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
note "grt_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
note "grt_hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"

# Repair slew, load and timing on the global routes
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_congestion_repair.rpt

# Clear the antenna diode's gate area
# The kit's cell LEF gives the diode's pin a gate area as large as its diffusion area, and the
# sign-off's cell views give it none. Counted as a gate, one diode made an SRAM input (0.06 um2) look
# eight times safer, so the router passed nets that the sign-off fails. The database keeps the change.
[[[ord::get_db] findMaster $antenna_diode] findMTerm DIODE] createDefaultAntennaModel

# Repair antennas with diodes, with a margin below the ratios
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
note "antenna_nets [check_antennas -report_file $build_dir/reports/5_antenna.rpt]"

# Time the repaired design on its global routes
estimate_parasitics -global_routing
note "func_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
note "func_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
note "func_hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
note "func_hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/5_grt_hold.rpt
close $report

write_db $build_dir/5_grt.odb
