# Synthesis of dbd_top

# Arguments: build folder, thread count, top module, then parameters (NAME=VALUE) and RTL files
lassign $argv build threads top
set parameters {}
set sources {}
foreach word [lrange $argv 3 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend sources $word
    }
}
set kit $env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $threads
puts "synth: $top from [llength $sources] files into $build, $threads threads, parameters: $parameters"

# Read the slow corner and the SRAM views
# The SRAM Liberty is typical only. Its 0.04 ns pin limit steers nothing here and is left for sign-off.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the technology and cell views for wire estimates
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Bar cells the layout must not see
# Scan and enable flops are barred so that every flop is a plain one that the layout swaps for its
# scan twin. The enable flop's twin (sedfxtp) costs twice the delay of an sdf* cell.
# All dl* cells go too: latches, delay cells and the clock gate without a test enable.
set_dont_use {
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl*
}

# Keep registers as written
# Sign-off pairs registers of the netlist with those of the RTL, so none may be joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top $top {*}$parameters {*}$sources
link_design

# Keep every instantiated clock gate, also one whose enable turns out constant
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "synth: [llength $gates] clock gates kept"
set_dont_touch $gates

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/dbd_func.sdc

# Build the netlist
synthesize -stages $build/synth_stages

# Report
report_results > $build/synth_results.txt
report_cell_usage -flat > $build/synth_cells.txt
report_design_area >> $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_paths.txt
report_checks -path_count 200 -format end > $build/synth_ends.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_check_types -violators > $build/synth_checks.txt
report_self_check > $build/synth_self_check.txt

# Write
write_netlist $build/synth.v
puts "synth: wrote $build/synth.v"
