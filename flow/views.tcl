# Library views

set_thread_count $thread_count

# Read the technology, cells and SRAM abstracts
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}

# Read the slow corner
read_liberty $slow_lib
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}
