# Library views at the slow and fast corners

set_thread_count $thread_count

# Read the technology, cells and SRAM abstracts
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit_dir/$master.lef
}

# Read both corners
# The SRAMs have a typical view only, so it serves at both corners and the SDC derates it.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach master $sram_masters {
    read_liberty -corner slow $kit_dir/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $kit_dir/${master}_TT_1p8V_25C.lib
}
