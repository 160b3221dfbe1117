# Timing reports

source flow/handoff/corner.tcl

set views_dir $::env(VIEWS)
set mode $::env(MODE)
set constraints $views_dir/sdc/${design_top}_$mode.sdc
set name ${mode}_$view_corner
file mkdir $views_dir/reports

# Read the routed design from its views
puts "reports: reading $views_dir/odb/$design_top.odb"
read_db $views_dir/odb/$design_top.odb

# Read the stand-alone constraints ahead of the corner's wires
# The SPEF comes last, because a load set after it is timed wrongly until the wires are read again.
puts "reports: reading $constraints"
read_sdc $constraints
puts "reports: read $constraints"
set parasitics $views_dir/spef/${design_top}_$view_corner.spef
puts "reports: reading $parasitics"
read_spef $parasitics

# Count the failing endpoints of one side
proc failing_endpoints {side} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    return [regexp -all {\(VIOLATED\)} $text]
}

# Write the summary
set figures [list "corner_library [file rootname [file tail [dict get $corner_libs $view_corner]]]" \
    "corner_parasitics [file tail $parasitics]"]
foreach side {max min} check {setup hold} {
    lappend figures "${check}_wns_ns [format %.3f [worst_slack -$side]]"
    lappend figures "${check}_tns_ns [format %.3f [total_negative_slack -$side]]"
    lappend figures "${check}_failing_endpoints [failing_endpoints $side]"
}
set summary [open $views_dir/reports/$name.rpt w]
puts $summary [join $figures \n]
close $summary
puts "reports: $name [join [lrange $figures 2 end] {, }]"

# Write the worst paths
foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -group_path_count $report_path_count -endpoint_path_count 1 \
        -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $views_dir/reports/${name}_$check.rpt
    puts "reports: wrote $views_dir/reports/${name}_$check.rpt"
}
