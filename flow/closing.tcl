# Layout settings from the clock tree on

source flow/settings.tcl

set fast_lib $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set rc_rules $platform_dir/rcx_patterns.rules
# Extraction of the routed design at each corner
# The kit's maximum rules serve ss and its minimum rules ff, as in the sign-off's extraction. The
# platform's single set read 0.2 ns more setup slack and up to 41% less transition than the sign-off.
set kit_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rc_rules [dict create slow $kit_rc_rules.max.calibre fast $kit_rc_rules.min.calibre]
set hook_dir [expr {[info exists ::env(HOOKS)] ? $::env(HOOKS) : ""}]

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_slew 0.18
set sram_clock_pins {clk0 clk1}
set sram_clock_levels {sky130_sram_2kbyte_1rw1r_32x512_8 2 sky130_sram_1kbyte_1rw1r_32x256_8 1}
set sram_early_allowance 0.5
# Registers clocked early, by name pattern and tree levels: the core reset's second stage
# launches the recovery paths to every core register, across the die from the reset pin
set early_clock_registers {u_core_reset.second_stage* 2}

# Timing repair
# Slew and load repair keeps a margin, because extraction at sign-off reads more wire than the estimates.
set slew_margin 10
set cap_margin 25
# Setup repair aims 0.15 ns above zero at ss, because the sign-off read up to 0.09 ns less slack than
# the layout's own extraction (route-1, route-4, route-6), and B0's hold and slew fixes come on top.
set setup_margin 0.15
# On the routed design the wires are extracted with the kit's maximum rules, which read about 0.1 ns
# less setup slack than the sign-off (-0.171 against -0.049 ns on one layout), so the ECO aims lower.
set routed_setup_margin 0.05
set hold_margin 0.05

# Global routing: share of each layer's tracks held back
set layer_adjustments {met1 0.25 met2 0.20 met3 0.10 met4 0.05}

# Antenna repair
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30

# Fill
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}
