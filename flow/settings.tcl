# Layout settings

# Design and run folders
set design_top dbd_top
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/dbd"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dbd_func.sdc"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit views
set kit_root $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_root/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_root/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set flow_master sky130_sram_2kbyte_1rw1r_32x512_8
set queue_master sky130_sram_1kbyte_1rw1r_32x256_8
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set track_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Floorplan: outline
set target_utilization 55.0
set die_aspect 1.5
# Rows of the outline at RTL freeze (3312.96 x 2208.64 um); 0 sizes the die from the netlist
set frozen_row_count 804
set core_margin 10.0
set keepout_width 300.0
set keepout_height 250.0

# Floorplan: width budget, west to east
set west_gap 40.0
set macro_spacing 60.0
set header_strip 120.0
set queue_channel_min 100.0
set macro_edge_min 40.0
set keepout_clearance 10.0
set queue_edge_min 25.0
set macro_halo 10.0
set tap_distance 14

# Floorplan: room for the ECO in front of macro pins and behind the pin spans
set eco_band 25.0
set eco_pin_band 60.0
set eco_blockage_density 50

# Floorplan: SRAM top edges sit this far above a line of the 6.9 um routing grid
set sram_grid 6.9
set sram_grid_offset 1.0

# Floorplan: flow macros by column and row (row 0 at the south)
# The two banks of a word share a row, so that the bank select of its read data sits between
# them: word B, whose 32 bits feed the lookup's adder, takes the south row and word A the north
# one. The two window records share the middle row.
set flow_slots {
    u_flow_b0 {west 0}
    u_flow_b1 {east 0}
    u_window0 {west 1}
    u_window1 {east 1}
    u_flow_a0 {west 2}
    u_flow_a1 {east 2}
}

# Floorplan: pins by edge, by port name prefix
set west_pins {desc_*}
set east_pins {hdr_* hreq_* credit_*}
set south_pins {core_clk core_rst_n ring_* scan_* test_*}
set desc_pin_span 240.0
set south_pin_span 700.0
set scan_pin_offset 12.0
set east_pin_clearance 20.0

# Power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 56.0
set met5_width 3.2
set met5_pitch 180.0

# Placement
set place_density 0.45
# Cells that break the implant spacing (npc.2) when they abut some neighbours
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set scan_chain_count 16
set ring_clock_port ring_clk
set sync_first_stage_pattern {*first_stage*}
set eco_bin_size 25.0
set eco_density_limit 0.70
set eco_density_margin 0.20
set port_register_ports {desc_* hdr_* hreq_* credit_* ring_in_* ring_out_*}
set port_register_inset 2.0
set report_path_count 10
