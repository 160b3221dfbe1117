# B0 timing figures

source flow/closing.tcl
source flow/corners.tcl

set layout $::env(B0_LAYOUT)
set stage $::env(B0_STAGE)
set mode $::env(B0_MODE)

read_db $layout
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

file mkdir $build_dir/reports
set report [open $build_dir/reports/b0_${stage}_$mode.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# Count the rows of a report of pins or endpoints
proc count_rows {path pattern} {
    set count 0
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        if {[regexp $pattern $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# Time the layout from wires extracted with the kit's maximum and minimum rules
set kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_parasitics -ext_model_file $kit_rules.max.calibre
write_spef $build_dir/b0_${stage}_${mode}_max.spef
extract_parasitics -ext_model_file $kit_rules.min.calibre
write_spef $build_dir/b0_${stage}_${mode}_min.spef
read_spef -corner slow $build_dir/b0_${stage}_${mode}_max.spef
read_spef -corner fast $build_dir/b0_${stage}_${mode}_min.spef
note "layout $layout"
note "sdc $sdc_file"

# Report setup at ss and hold at ff and ss
note "setup_wns_ss_ns [format %.3f [worst_slack -max -corner slow]]"
note "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
note "hold_wns_ff_ns [format %.3f [worst_slack -min -corner fast]]"
note "hold_wns_ss_ns [format %.3f [worst_slack -min -corner slow]]"

# Count hold endpoints under zero and under the repair margin
set endpoint_row {\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)}
set violated_row {\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)}
foreach {corner name} {fast ff slow ss} {
    set path $build_dir/reports/b0_${stage}_${mode}_hold_$name.rpt
    report_checks -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3 > $path
    note "hold_endpoints_${name} [count_rows $path $violated_row]"
    note "hold_endpoints_margin_${name} [count_rows $path $endpoint_row]"
}

# Count pins over their transition limit at ss, and give the worst
# The scan enable and test mode switch in test, so their nets are timed live here, as the
# sign-off's slew check times them.
unset_case_analysis [get_ports {scan_en test_mode}]

# Time the nets behind tie cells as well
# The timer leaves a net that a tie cell holds constant out of its transition checks, and the
# sign-off checks it, so a rising case on each tie output makes the timer time those nets.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *__conb_* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
}
if {$tie_pins ne {}} {
    set_case_analysis rising $tie_pins
}
note "tie_outputs_timed [llength $tie_pins]"
set path $build_dir/reports/b0_${stage}_${mode}_slew_ss.rpt
report_check_types -max_slew -violators -corner slow -digits 3 > $path
set slew_row {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)}
note "slew_pins_ss [count_rows $path $slew_row]"
report_check_types -max_slew -corner slow -digits 3 > $build_dir/reports/b0_${stage}_${mode}_slew_worst.rpt
set stream [open $build_dir/reports/b0_${stage}_${mode}_slew_worst.rpt]
set worst ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
        set worst "$slew $pin limit $limit"
        break
    }
}
close $stream
if {$worst eq ""} {
    error "b0_figures: no row in the slew report"
}
note "worst_slew_ss_ns $worst"
close $report
