# Keelson-DBD

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the CMTS MAC chip. It takes
packet descriptors from the queue manager at up to one a clock, numbers each packet in its flow's
sequence, places it on the shallowest queue of its bonding group that the cable modem's resequencing
window allows, and hands the framers a finished DOCSIS MAC header (DS EHDR and HCS) for each packet,
paced by per-channel token buckets. It is one flat level in sky130 (sky130_fd_sc_hd) at 104 MHz, with
fourteen SRAM macros, built from SystemVerilog RTL by the project's own Tcl flow.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of route-4 (commit 986da92): the six flow macros (yellow) in the
west, the distribution logic in the middle region, the eight queue macros (green) in the east, met2
to met5 wiring and the power grid, and the empty eFuse keep-out in the northeast corner.

## Targets and results

Figures come from the runs named beside them; runs/ has the record of each. signoff-2 is the whole
sign-off run (`signoff run signoff/dbd.toml --record`) on the route-4 layout of commit 986da92, in
both modes at ss, tt and ff with extracted parasitics. route-5 is the flow of commit bf3d8e9 on the
same placement, run through the sign-off groups that its changes touch (`--only
antenna,electrical,clocks,slack`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 9.615 ns (104 MHz) | setup -0.665 ns at ss, 376 of 21,447 endpoints; +1.56 ns at tt, +2.41 ns at ff | route-5 (ss), signoff-2 (tt, ff) |
| Hold | met at every corner | +0.067 ns at ff, +0.153 ns at tt, +0.419 ns at ss | signoff-2 |
| Size | about 80,000 cells | 81,106 cells synthesized, 111,242 placed with tree, repair and taps | signoff-2 |
| Outline | 3:2 at 55% starting utilization | 3312.96 x 2208.64 um die, 55.04% at the floorplan, 59.2% routed | signoff-2 |
| Layers | signals on met1 to met4, met5 power | no signal above met4; 0 router violations, 0 DRC, LVS clean | signoff-2 |
| Power and IR drop | drop at most 3% | 228.99 mW on the sustained workload, drop 1.36% (24.6 mV) | signoff-2 |
| Clocks | tree, slew 150 ps at tt, port skew | pass; register skew of core_clk 0.75 ns at ss (own report) | route-5, route-4 |
| Antenna | none | 53 nets over their ratio | route-5 |
| Transition | 1.5 ns | 3 pins at 1.556 ns at ss | route-5 |
| Descriptor acceptance | 100 per 100 cycles | 99.9 (814 of 815) | signoff-2 |
| Channel rate | at least 55.0 Mbps | 55.47 Mbps on the slowest channel | signoff-2 |
| Coverage | 90% of lines and branches | 99.63% of lines, 98.78% of branches | signoff-2 |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% (28 of 30) and 90% (18 of 20) | signoff-2 |
| Equivalence | netlist equal to the RTL | the routed netlist with scan is proved equal | signoff-2, `make equiv-routed` |
| Scan | 16 chains, flushed | 16 of 16 chains flush at 40 ns on the routed netlist | `make scan_flush`, route-4 |
| Reset | control outputs known after each reset | 4 of 4 reset sequences pass from X on the routed netlist | `make xreset`, route-4 |

## What is closed and what is open

RTL freeze is declared at commit 8bc808d, the last change to rtl/. The outline measured by the
floorplan script at that RTL is a die of 3312.96 x 2208.64 um (7,317,136 um2), a core of 3292.68 x
2186.88 um (7,200,696 um2) and a starting utilization of 55.04%, and the die and core areas now stand
as goals in signoff/dbd.toml. A later RTL change needs a reason from a report, a review or a failing
test. The group-bound paths below are such a reason.

Closed: the specification, the interface and the review table (doc/), the two protocol models, the
full RTL at 32 channels, the reference model and the twelve-run testbench with 99.6% line coverage,
both constraint files, synthesis, the floorplan and power grid, placement with 16 location-stitched
scan chains, clock trees with the SRAM clock pins on the register tree, global and detailed routing
on met1 to met4, the timing ECO, fill and the GDS. In signoff-2, 24 groups passed, among them
equivalence, gate simulation, crossings, DRC, LVS, routing, grid, power, IR drop, placement and
mutants. The project's own scan flush, reset check, GDS check and clock report run on the routed
layout.

Open, each in signoff/pending with its figure:

- Setup at ss misses by 0.665 ns on the distributors' group-bound paths (about 40 logic levels from
  the group mask and walk registers into `bound_pick`), made worse by the 5% derate on a 6 ns clock
  tree with little common path. The bound walk needs a register stage in `dbd_distributor`.
- 53 nets break an antenna ratio in the sign-off's check that the router's own check and repair pass.
- 3 pins are 56 ps over the 1.5 ns transition limit at ss.
- The acceptance goal is 99.9 of 100: one same-flow follower is held one cycle by the conservative
  group bound.
- The register skew of core_clk is 0.75 ns at ss after routing (own clock report, limit 0.30 ns); the
  sign-off's port-register skew passes.

The design is not signed off.

There is one level, so no flat timing across a hierarchy is needed.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs lint, the testbench, the function and coverage sign-off groups, the flow from synthesis
through detailed routing, the timing ECO and fill, the routed-design gate (router violations,
antennas and slack not listed as pending), the placed-design check, the early sign-off on the placed
DEF, the GDS merge, the clock report, the scan flush and the reset check on the routed netlist, the
failure of each of these checks on known defects, and the equivalence proof of the routed netlist,
and ends with one line of passed and failed steps. A clean-clone run took 31 minutes on 8 threads
and rebuilt the route-4 layout bit for bit. The stages (`make synth floorplan pdn place cts grt
route eco finish gds`) redo themselves when the content of their inputs changes. `make signoff`
rebuilds every level from the sources to GDS, runs the project's own checks on the layout and then
the whole sign-off, which takes about 75 minutes.

Sign-off is the machine's `signoff` command (`signoff run signoff/dbd.toml`); the project needs it
installed, and only its SIGNOFF PASS counts as signed off. The tools that run synthesis, layout,
simulation and equivalence, with their versions and the step each runs, are described in
tools/README.rst.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | testbench, reference model, SRAM behavioural models and the Murphi models |
| constraints/ | one SDC per mode |
| flow/ | the layout stages from floorplan to fill, settings, the GDS merge, the picture and the layout checks |
| tools/ | the tool make includes, synthesis script, equivalence job and layout hooks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review table and model results |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the scan flush and reset check benches, and the defect cases of the project's own checks |
