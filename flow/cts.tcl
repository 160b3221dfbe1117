# Clock trees and timing repair

source flow/closing.tcl
source flow/corners.tcl

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
read_sdc $sdc_file

file mkdir $build_dir/reports
set report [open $build_dir/reports/4_cts.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}
set clock_tree_options {}
if {$hook_dir ne "" && [file exists $hook_dir/cts.tcl]} {
    source $hook_dir/cts.tcl
}

# Build the trees
set_max_transition $clock_max_slew -clock_path [all_clocks]
set_placement_padding -masters $padded_masters -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Move a clock pin up the register tree by a number of levels
# The pin leaves its leaf net for the net that feeds the leaf's buffer, level by level, and a
# buffer left without loads is removed.
proc raise_clock_pin {inst iterm levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set leaf_net [$iterm getNet]
        set driver ""
        foreach candidate [$leaf_net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock buffer"
        }
        set buffer [$driver getInst]
        set parent_net [[$buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $parent_net
        if {[llength [$leaf_net getITerms]] == 1} {
            [$buffer findITerm A] disconnect
            $driver disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf_net
        }
    }
}

# Clock the SRAMs early on the register tree
# An SRAM launches read data from the falling edge, so its read paths have half a period and
# its input paths a full one. Each SRAM clock pin moves up the register tree by the levels set
# for its master. The flow memories go further up, because their read data feed an adder
# before the next edge.
set srams {}
foreach inst [$block getInsts] {
    if {[dict exists $sram_clock_levels [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set moved 0
foreach inst $srams {
    set levels [dict get $sram_clock_levels [[$inst getMaster] getName]]
    foreach pin_name $sram_clock_pins {
        raise_clock_pin $inst [$inst findITerm $pin_name] $levels
        incr moved
    }
}
note "sram_clock_pins_moved $moved"

# Clock the registers that launch the widest fans early
# The core reset's second stage drives the reset pin of every core register over the whole die,
# so its recovery paths are the longest wires of the design; its clock pin moves up the tree.
set raised 0
dict for {pattern levels} $early_clock_registers {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            raise_clock_pin $inst [$inst findITerm CLK] $levels
            incr found
        }
    }
    if {$found != 1} {
        error "cts: $found registers match $pattern, expected one"
    }
    incr raised
}
note "early_clock_registers $raised"
detailed_placement

# Read the constraints again, so that port budgets follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
note "cts_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
note "cts_hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Time the repaired design
estimate_parasitics -placement
note "func_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
note "func_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
note "func_hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
note "func_hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $build_dir/reports/4_cts_hold.rpt
report_clock_skew > $build_dir/reports/4_cts_skew.rpt
close $report

write_db $build_dir/4_cts.odb
