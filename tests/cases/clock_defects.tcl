# Clock tree with open clock pins

set block [ord::get_db_block]

# Open the read clock of one queue SRAM
[$block findITerm u_queue.u_queue_p0_b0_w0.u_macro/clk1] disconnect

# Open the clock of one register
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match sky130_fd_sc_hd__sdfrtp_* [[$inst getMaster] getName]] && [$clock_pin getNet] ne "NULL"} {
        puts "clock_defects: opening [$inst getName]/CLK"
        $clock_pin disconnect
        break
    }
}
