# Fill, final views and timing

source flow/closing.tcl
source flow/corners.tcl

set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_eco"}]
set finish_to [expr {[info exists ::env(FINISH_TO)] ? $::env(FINISH_TO) : "final"}]
read_db $build_dir/$finish_from.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

file mkdir $build_dir/reports
set report [open $build_dir/reports/[expr {$finish_to eq "final" ? "7_finish" : "7_$finish_to"}].rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final views before extraction
# Extraction drops the router's patches, so the database and DEF are written first.
write_db $build_dir/7_$finish_to.odb
write_def $build_dir/$finish_to.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/$finish_to.v

# Time the extracted layout at both corners
# The typical extraction is written too, for views at tt.
dict for {corner rules} $corner_rc_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $build_dir/${finish_to}_$corner.spef
}
extract_parasitics -ext_model_file $kit_rc_rules.nom.calibre
write_spef $build_dir/$finish_to.spef
dict for {corner rules} $corner_rc_rules {
    read_spef -corner $corner $build_dir/${finish_to}_$corner.spef
}
foreach corner {slow fast} {
    note "${corner}_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
    note "${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
}
note "func_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
note "func_hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/7_${finish_to}_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/7_${finish_to}_hold.rpt
close $report
