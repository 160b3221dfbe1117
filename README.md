# Keelson-DBD

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the CMTS MAC chip. It takes
packet descriptors from the queue manager at up to one a clock, numbers each packet in its flow's
sequence, places it on the shallowest queue of its bonding group that the cable modem's resequencing
window allows, and hands the framers a finished DOCSIS MAC header (DS EHDR and HCS) for each packet,
paced by per-channel token buckets. It is one flat level in sky130 (sky130_fd_sc_hd) at 104 MHz, with
fourteen SRAM macros, built from SystemVerilog RTL by the project's own Tcl flow.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of route-6 (the flow of commit bf3d8e9): the six flow macros
(yellow) in the west, the distribution logic in the middle region, the eight queue macros (green) in
the east, met2 to met5 wiring and the power grid, and the empty eFuse keep-out in the northeast
corner.

## Targets and results

Figures come from signoff-3 unless another run is named; runs/ has the record of each.
signoff-3 is the whole sign-off run (`signoff run signoff/dbd.toml --record`, verdict SIGNOFF OPEN)
on the route-6 layout, made by the flow of commit bf3d8e9 from a checkout of commit 83180ca, in both
modes at ss, tt and ff with extracted parasitics. runs/signoff_report.txt has excerpts of its
report.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 9.615 ns (104 MHz) | setup -0.665 ns at ss, 376 of 21,447 endpoints; +1.579 ns at tt, +2.452 ns at ff | signoff-3 |
| Hold | met at every corner | +0.073 ns at ff, +0.177 ns at tt, +0.429 ns at ss | signoff-3 |
| Size | about 80,000 cells | 81,106 cells synthesized, 110,885 placed with tree, repair and taps | signoff-3 |
| Outline | 3:2 at 55% starting utilization | 3312.96 x 2208.64 um die, 55.04% at the floorplan, 60.1% routed | signoff-3 |
| Layers | signals on met1 to met4, met5 power | no signal above met4; 0 router violations, 0 DRC, LVS clean | signoff-3 |
| Power and IR drop | drop at most 3% | 234.0 mW on the sustained workload, drop 1.39% (25.1 mV) | signoff-3 |
| Clocks | tree, slew 150 ps at tt, port skew | pass (122.5 ps, port skew 0.303 ns); register skew of core_clk 0.79 ns at ss in the own report | signoff-3, route-6 |
| Antenna | none | 53 nets over their ratio | signoff-3 |
| Transition | 1.5 ns | 3 pins at 1.556 ns at ss | signoff-3 |
| Descriptor acceptance | 100 per 100 cycles | 99.9 (814 of 815) | signoff-3 |
| Channel rate | at least 55.0 Mbps | 55.47 Mbps on the slowest channel | signoff-3 |
| Coverage | 90% of lines and branches | 99.63% of lines, 98.78% of branches | signoff-3 |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% (28 of 30) and 90% (18 of 20) | signoff-3 |
| Equivalence | netlist equal to the RTL | the routed netlist with scan is proved equal | signoff-3, `make equiv-routed` in CI |
| Scan | 16 chains, flushed | 16 of 16 chains flush at 40 ns on the routed netlist | `make scan_flush` in CI, route-6 |
| Reset | control outputs known after each reset | 4 of 4 reset sequences pass from X on the routed netlist | `make xreset` in CI, route-6 |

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
on met1 to met4, the timing ECO, fill and the GDS. In signoff-3, 25 groups passed, among them
equivalence, gate simulation, crossings, DRC, LVS, routing, grid, clocks, power, IR drop, placement,
coverage and mutants, and the rest are open. The project's own scan flush, reset check, GDS check and clock report run on the routed
layout.

Open, each in signoff/pending with its figure:

- Setup at ss misses by 0.665 ns on the distributors' group-bound paths (about 40 logic levels from
  the group mask and walk registers into `bound_pick`), made worse by the 5% derate on a 6 ns clock
  tree with little common path. The bound walk needs a register stage in `dbd_distributor`.
- 53 nets break an antenna ratio in the sign-off's check that the router's own check and repair pass.
- 3 pins are 56 ps over the 1.5 ns transition limit at ss.
- The acceptance goal is 99.9 of 100: one same-flow follower is held one cycle by the conservative
  group bound.
- The register skew of core_clk is 0.79 ns at ss after routing (own clock report, limit 0.30 ns); the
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
and ends with one line of passed and failed steps. A clean-clone run of commit 83180ca took 30
minutes on 8 threads and rebuilt the route-6 layout bit for bit. The stages (`make synth floorplan pdn place cts grt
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
