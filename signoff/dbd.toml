# Keelson-DBD sign-off configuration
include = "signoff/dbd.limits.toml"
design = "design.json"

[files]
synth = "build/dbd/synth.v"
def = "build/dbd/final.def"
gds = "build/dbd/final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/dbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbd_shift.sdc"]

# Kit SRAMs with the project's own behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
