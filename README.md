# Keelson-DBD

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the CMTS MAC chip. It takes
packet descriptors from the queue manager at up to one a clock, numbers each packet in its flow's
sequence, places it on the shallowest queue of its bonding group that the cable modem's resequencing
window allows, and hands the framers a finished DOCSIS MAC header (DS EHDR and HCS) for each packet,
paced by per-channel token buckets. It is one flat level in sky130 (sky130_fd_sc_hd) at 104 MHz, with
fourteen SRAM macros, built from SystemVerilog RTL by the project's own Tcl flow.

![Placed layout](doc/images/placed.png)

The picture shows the placed design of commit 14680d6: the six flow macros in the west, the
distribution logic in the middle region, the eight queue macros in the east and the empty eFuse
keep-out in the northeast corner.

## Targets and results

Results come from the runs named beside them. Timing is at ss 1.60 V 100 C with 5% derates, 10% on
the SRAMs (typical-only views, so every SRAM figure is an estimate) and the specification's
uncertainty. No clock tree or routing exists yet, so timing is with ideal clocks and wires estimated
from placement.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 9.615 ns (104 MHz) | placed func WNS +0.044 ns, TNS 0 | `make place`, commit 14680d6 |
| Size | about 80,000 cells | 81,120 cells at `CHANNELS` = 32 | synth-3, commit 0668caa (runs/) |
| Outline | 3:2 at 55% starting utilization | 3312.96 x 2208.64 um, 55.04% | `make floorplan`, commit 14680d6 |
| Keep-out | 300 x 250 um northeast, no cells, no met1 to met3 | blockage and obstructions, 0 cells inside | `make place_check`, commit 14680d6 |
| Edges | descriptors west, headers and credits east, ring and scan south | 0 ports off their edge | `make place_check`, commit 14680d6 |
| Layers | signals on met1 to met4, met5 power | met5 straps are the supply pins; not routed yet | `make place_check`, commit 14680d6 |
| Descriptor acceptance | 100 per 100 cycles | 99.9 (814 of 815) | bench `test=workload`, commit 19227a4 |
| Channel rate | at least 55.0 Mbps | 55.47 Mbps on the slowest channel | bench `test=workload`, commit 19227a4 |
| Bench | every run passes | 12 of 12 | `make sim`, commit bcae62e |
| Equivalence | netlist equal to the RTL | placed netlist with scan proved equal | `make equiv-placed`, commit 94c62a7 |
| Constraints | budgets, derates, exceptions | lock, sdc, constrained, exceptions and taps pass | `signoff run --early` on the placed DEF, commit 94c62a7 |
| Mutants | 85% of 30 and 70% of 20 caught | 80% (24 of 30) and 75% (15 of 20) | `signoff run --only mutants`, commit bcae62e |
| Hold, transition, IR drop, DRC, LVS | hold 40 ps at ff, 1.5 ns, 3% | not run | |

## What is closed and what is open

Closed: the specification, the interface and the review table (doc/), the two protocol models (`make
model`), the full RTL at 32 channels, the reference model and the twelve-run testbench, both
constraint files, synthesis, the floorplan, the power grid, placement with 16 scan chains, the
placed-design check and the equivalence proof of the placed netlist.

Open, each listed with its figure in signoff/pending: every sign-off check that needs a clock tree, a
routed layout or a GDS (the flow ends at placement), coverage, the acceptance goal (99.9 of 100, one
follower hold), the mutant score over all modules (80% against 85%; control logic passes at 75%), and six placement
bins near the west-edge port registers above the 70% density kept free for the B0 ECO. The design is not signed off.
A whole `signoff run` has not been made yet.

There is one level, so no flat timing across a hierarchy is needed.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs lint, the testbench, the function sign-off groups (lock, design, bench, mutants), the flow to
placement, the placed-design check and its failure on known defects, the early sign-off on the placed
DEF and the equivalence proof, and ends with one line of passed and failed steps. The stages
(`make synth floorplan pdn place`) redo themselves when the content of their inputs changes.

Sign-off is the machine's `signoff` command (`signoff run signoff/dbd.toml`); the project needs it
installed, and only its SIGNOFF PASS counts as signed off. The tools that run synthesis, layout,
simulation and equivalence, with their versions, are described in tools/README.rst.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | testbench, reference model, SRAM behavioural models and the Murphi models |
| constraints/ | one SDC per mode |
| flow/ | floorplan, power grid and placement scripts, settings and the placed-design check |
| tools/ | the tool make include, synthesis script and equivalence job |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review table and model results |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs that the project's own checks use |
