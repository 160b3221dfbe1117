# Keelson-DBD C0 sign-off configuration
include = "signoff/dbd.limits.toml"
design = "design_c0.json"

# C0 layout, and the synthesized patched RTL that it must equal
[vars]
layout = "build/dbd_c0/final"

[files]
synth = "build/dbd_c0/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes, the main one first
# C0 keeps B0's constraints, which read the A0 constraints of each mode and tighten hold
# uncertainty to 0.06 ns and the transition limit to 1.0 ns.
[[mode]]
name = "func"
sdc = ["constraints/b0/dbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/dbd_shift.sdc"]

# Hold uncertainty of B0 on both clocks, [hold, setup]
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.06, 0.3]

[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.06, 0.3]

# Functional ECO on the routed B0 layout, against the copy that it started from
# The follower logic is added beside B0's cells and no start cell may move or go. The clock tree
# keeps its cells, places and sinks, since the change adds no register. Of the power grid only met5
# and via4 are held here, because the met4 straps share their layer with signal routes; the own grid
# check compares the rest.
[frozen]
start = "build/dbd_c0/b0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]

# ECO size: instances added, removed or resized
# The follower logic synthesized alone is 594 to 1,269 cells in the trials, and B0's repair of 470
# instances is the measure of what the rounds add on top.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized"
max = 2500

# Kit SRAMs with the project's own behavioural models
# Their LEFs are the run-time copies with a gate area on every input, as the layout used.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's SRAM Liberty limits address and mask pins to a 0.04 ns transition, which no sky130_fd_sc_hd driver meets at ss; they are held to the SDC's 1.5 ns"

# Register ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request_level", "u_ring_cdc.acknowledge_level"]
reason = "four-phase request and acknowledge levels of the register ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.held_write", "u_ring_cdc.held_addr", "u_ring_cdc.held_wdata", "u_ring_cdc.held_status", "u_ring_cdc.held_rdata"]
reason = "request and response words, held without reset while the synchronized level that qualifies them is up"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode passes each reset pin around its synchronizer to every flop of its domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in the pin's own domain"

# Scan, added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; scan_out is tied low in the RTL"

# Core area at RTL freeze, as the floorplan measures it (55.04% starting utilization); the die area
# goal stands in the locked limits
[[goal]]
figure = "core_area_um2"
max = 7200700

# Fixed header fields
[[allow]]
what = "constant_output"
names = ["hdr_data[127]", "hdr_data[126]", "hdr_data[125]", "hdr_data[124]", "hdr_data[123]", "hdr_data[122]", "hdr_data[121]", "hdr_data[120]", "hdr_data[119]", "hdr_data[118]", "hdr_data[117]", "hdr_data[116]", "hdr_data[115]", "hdr_data[114]", "hdr_data[113]", "hdr_data[112]", "hdr_data[111]", "hdr_data[95]", "hdr_data[94]", "hdr_data[93]", "hdr_data[92]", "hdr_data[91]", "hdr_data[90]", "hdr_data[89]", "hdr_data[88]", "hdr_data[31]", "hdr_data[30]", "hdr_data[29]", "hdr_data[28]", "hdr_data[27]", "hdr_data[26]", "hdr_data[25]", "hdr_data[24]"]
reason = "fixed fields of the header (FC 0x01, MAC_PARM 0x06, EH_TYPE and EH_LEN 0x85, byte 12 zero) and the top bit of LEN, which a 14-bit length plus 6 never sets (Interface, Header layout)"

# Supply feeds at both ends of every met5 strap, where the chip grid joins the block
[power]
sources.VPWR = [
    ["met5", 1.00, 2125.88],
    ["met5", 3311.96, 2125.88],
    ["met5", 1.00, 1945.88],
    ["met5", 3311.96, 1945.88],
    ["met5", 1.00, 1765.88],
    ["met5", 3311.96, 1765.88],
    ["met5", 1.00, 1585.88],
    ["met5", 3311.96, 1585.88],
    ["met5", 1.00, 1405.88],
    ["met5", 3311.96, 1405.88],
    ["met5", 1.00, 1225.88],
    ["met5", 3311.96, 1225.88],
    ["met5", 1.00, 1045.88],
    ["met5", 3311.96, 1045.88],
    ["met5", 1.00, 865.88],
    ["met5", 3311.96, 865.88],
    ["met5", 1.00, 685.88],
    ["met5", 3311.96, 685.88],
    ["met5", 1.00, 505.88],
    ["met5", 3311.96, 505.88],
    ["met5", 1.00, 325.88],
    ["met5", 3311.96, 325.88],
    ["met5", 1.00, 145.88],
    ["met5", 3311.96, 145.88],
]
sources.VGND = [
    ["met5", 1.00, 2035.88],
    ["met5", 3311.96, 2035.88],
    ["met5", 1.00, 1855.88],
    ["met5", 3311.96, 1855.88],
    ["met5", 1.00, 1675.88],
    ["met5", 3311.96, 1675.88],
    ["met5", 1.00, 1495.88],
    ["met5", 3311.96, 1495.88],
    ["met5", 1.00, 1315.88],
    ["met5", 3311.96, 1315.88],
    ["met5", 1.00, 1135.88],
    ["met5", 3311.96, 1135.88],
    ["met5", 1.00, 955.88],
    ["met5", 3311.96, 955.88],
    ["met5", 1.00, 775.88],
    ["met5", 3311.96, 775.88],
    ["met5", 1.00, 595.88],
    ["met5", 3311.96, 595.88],
    ["met5", 1.00, 415.88],
    ["met5", 3311.96, 415.88],
    ["met5", 1.00, 235.88],
    ["met5", 3311.96, 235.88],
    ["met5", 1.00, 55.88],
    ["met5", 3311.96, 55.88],
]
