# Keelson-DBD

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the CMTS MAC chip. It takes
packet descriptors from the queue manager at up to one a clock, numbers each packet in its flow's
sequence, places it on the shallowest queue of its bonding group that the cable modem's resequencing
window allows, and hands the framers a finished DOCSIS MAC header (DS EHDR and HCS) for each packet,
paced by per-channel token buckets. It is one flat level in sky130 (sky130_fd_sc_hd) at 104 MHz, with
fourteen SRAM macros, built from SystemVerilog RTL by the project's own Tcl flow. B0 is a timing ECO
on the routed A0 layout for the tighter hold and transition limits of the B0 stepping.

![Routed layout](doc/images/routed.png)

The picture shows the routed A0 design of route-12 (the flow of commit f4da4de): the six flow
macros (yellow) in the west, the distribution logic in the middle region,
the eight queue macros (green) in the east, met2 to met5 wiring and the power grid, and the empty
eFuse keep-out in the northeast corner.

## Targets and results

A0 figures come from signoff-8 unless another run is named. signoff-8 is the whole sign-off
(`signoff run signoff/dbd.toml --record`, verdict SIGNOFF PASS) of the route-12 layout, made by the
flow of commit f4da4de from the sources, and run from a checkout of commit 392198f, in both modes at
ss, tt and ff with the sign-off's extracted parasitics. The excerpts of its report stand in runs/,
and *Runs* lists every run with its record. B0 figures come from signoff-12, the whole B0 sign-off
(`signoff run signoff/dbd_b0.toml --release`) of the b0-12 layout as `make signoff` rebuilt it on a
clean checkout of commit 0b06d6f, run after B0's recorded `eco_cells` figure was renewed (*Release
1.1*), unless another run is named; b0-12 is the ECO of commit da6f3de on route-12, and the rebuilt
B0 DEF is byte for byte that of b0-12 (*B0 on the route-12 layout*). The excerpts of signoff-12's
report stand in runs/ too.

| Target | Specification | A0 | B0 |
|---|---|---|---|
| Core clock | 9.615 ns (104 MHz), setup at ss | +0.055 ns at ss, +1.924 ns at tt, +2.678 ns at ff | +0.020 ns at ss, +1.923 ns at tt, +2.678 ns at ff |
| Hold | 40 ps uncertainty (B0 60 ps) | +0.119 ns at ff, +0.218 ns at tt, +0.412 ns at ss (worst of both modes) | +0.099 ns at ff, +0.201 ns at tt, +0.449 ns at ss (worst of both modes), with 60 ps |
| Transition | 1.5 ns on core nets (B0 1.0 ns) | 0 pins over 1.5 ns at ss, worst 1.263 ns (an SRAM address pin) | 0 pins over 1.0 ns at ss, worst 0.939 ns (an SRAM address pin); 567 pins over 1.0 ns on the A0 start (round 0 of b0-12) |
| B0 ECO size | at most 2,500 instances added or resized, hold buffers under 2% of cell area | - | 270 added, 200 resized (470), 0 moved, 3,192 nets rerouted (frozen check, 9 of 9); hold buffers 1.380% of cell area (`make b0_check`, b0-12) |
| Size | about 80,000 cells | 83,180 cells synthesized | same netlist, buffers and tie cells only |
| Outline | 3:2 at 55% starting utilization, die at most 7,317,140 um2 | 3312.96 x 2208.64 um die (7,317,136 um2), 55.25% at the floorplan of RTL freeze (*A0 closure*), 59.12% after routing (signoff-8) | unchanged (frozen) |
| Layers | signals on met1 to met4, met5 power | no signal above met4; 0 router violations, DRC and LVS pass | no signal above met4; 0 router violations, DRC and LVS pass |
| Antenna | none | 0 nets over their ratio | 0 nets over their ratio |
| Power and IR drop | drop at most 3% | 233.6 mW on the sustained workload, drop 1.42% (25.5 mV) on VPWR and 1.31% on VGND | 233.6 mW, drop 1.42% (25.5 mV) on VPWR and 1.31% on VGND |
| Clocks | tree, clock slew, port skew | pass: clock slew 109.7 ps at tt, port skew 0.272 ns at ss | pass: A0's tree unchanged (frozen), clock slew 109.6 ps at tt, port skew 0.272 ns at ss |
| Descriptor acceptance | 100 per 100 cycles | 100.0 (signoff-8 bench) | same netlist |
| Channel rate | at least 55.0 Mbps | 55.47 Mbps on the slowest channel | same netlist |
| Coverage | 90% of lines and branches | 99.47% of lines, 98.41% of branches | same RTL |
| Mutants | 85% of 30 and 70% of 20 caught | 93.3% (28 of 30) and 95% (19 of 20) | same RTL |
| Equivalence | netlist equal to the RTL | the routed netlist with scan is proved equal (signoff-8, and `make equiv-routed` on route-12) | the B0 netlist with scan is proved equal (signoff-12, and `make equiv-b0` on b0-12) |
| Scan | 16 chains, flushed | 16 of 16 chains flush on the routed netlist (`make scan_flush`, route-12) | 16 of 16 chains flush on the B0 netlist (`make scan_flush` with its netlist, b0-12) |
| Reset | control outputs known after each reset | 4 of 4 reset sequences pass from X (`make xreset`, route-12) | 4 of 4 pass on the B0 netlist (`make xreset` with its netlist, b0-12) |
| Own clock report | register skew at most 0.30 ns | 0.763 ns at ss, 0.334 ns at ff (route-12), listed | 0.760 ns at ss, 0.332 ns at ff on A0's unchanged tree (`make b0_clock_report`, b0-12), listed |
| Own placed check | every bin near port registers and macro pins below 70% | 3 of 874 bins at 0.70 or more, worst 0.795 (route-12), listed | - |

## What is closed and what is open

RTL freeze was declared at commit 8bc808d. The register stage in the distributor's group-bound walk
(commit 9d34400) is the one change since, made on the slack report of signoff-3 and reviewed again
(*Keelson-DBD design review*, rows H1 to H7). The floorplan keeps the outline of RTL freeze.

A0 is signed off: signoff-8 ends SIGNOFF PASS with 29 groups passed and none open, as signoff-6 did
on route-10, and signoff-10 passes the release bars (30 groups) on the same layout rebuilt from a
clean checkout. The last stage of the flow repairs the routed layout in rounds on the sign-off's own
extraction (*Repair rounds on the sign-off's extraction*), which cleared the setup and transition misses of signoff-4. The
project's own routed check, scan flush, reset check and equivalence proof pass on route-12. Two of
the project's own checks still miss, and are listed in signoff/pending with their attempts:

- The core clock tree is not the trunk of the plan: 5.70 ns of latency at ss against 3.1 ns, and
  0.763 ns of register skew against the own clock report's 0.30 ns (route-12). The sign-off's clock
  checks pass.
- 3 of 874 placement bins near port registers are at 0.70 or more (own placed check, route-12).
  Partial blockages did not hold them, and padding held them but crowded the middle region so that
  the repair rounds could not close (*Density near the port registers*).

B0 is signed off: signoff-12 ends SIGNOFF PASS with the release bars (31 groups passed, none open) on the b0-12
layout, which meets every B0 target: setup +0.020 ns at ss, hold +0.099 ns at ff with 60 ps of
uncertainty, no pin over 1.0 ns at ss (worst 0.939 ns), 470 instances added or resized of 2,500,
hold buffers 1.380% of the cell area, 0 start cells moved, and the netlist proved equal to the
frozen RTL. The own scan flush and reset check pass on its netlist (b0-12).

B0 is an ECO on a copy of A0's routed database (`make b0`, flow/tune.sh with flow/resize.tcl), in
repair rounds on the sign-off's extraction. A0 had 567 pins over 1.0 ns at ss with the scan
controls live (round 0 of b0-12). Each round swaps drivers for stronger cells that fit where they
stand (200 in b0-12), gives slow tie loads and the loads of heavy buffered
constants their own tie cells, buffers beside weak drivers of light nets, and splits heavy nets with
a buffer halfway along their own routed wires, before the repair's own buffering, setup and hold
repair. Nets that A0's router led round the SRAM channels are kept from the repair's own buffering,
since a buffer on such a net takes over its detour (*B0 on the route-12 layout*). Unchanged cells are held
in place; only new cells move in legalization. The first round of b0-12 was clean: +0.018 ns at ss,
+0.099 ns at ff with 60 ps of uncertainty, no pin over 1.0 ns. The sign-off of the run before it
(signoff-9, b0-11) failed only on 33 pins of one buffered tie-low net, which the repair rounds' timer
gives no transition; b0-12 gives those loads their own tie cells.

Also open: a same-flow burst into a group whose backlogs spread about one window runs at 32
descriptors in 54 cycles on each RF port, not one a cycle (bench run `burst` of sim-burst-1,
*Bench run burst on the current RTL*, listed); the sustained workload takes 100 per 100 cycles
(signoff-8's bench).

Release 1.2 (tag v1.2, record *Release 1.2*) carries the same two layouts. Its `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of commit a5cc09b ended with no step failed: A0 and B0
rebuilt byte for byte, signoff-13 (A0) and signoff-14 (B0) SIGNOFF PASS with the release bars and
the same figures as signoff-10 and signoff-12, every own check of both revisions passing or missing
only as listed, and the hand-off views of both written and checked (119 items each). The lock group
was not applicable there, as the clone stood where no locked limits lie beside it; run on its own
from this checkout it passes for both configurations.

Release 1.1 (tag v1.1, record *Release 1.1*) goes out with both revisions signed off.
Its `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit 0b06d6f rebuilt A0 byte for
byte (signoff-10: SIGNOFF PASS with the release bars) and B0 byte for byte; B0's sign-off in that run
(signoff-11) passed every check but the record, whose `eco_cells` figure came from the b0-11
layout, so that figure was renewed (`--only frozen,goals --record`, commit 0605195) and the B0 sign-off run again
with the release bars on the same build (signoff-12). Release 1.0 (tag v1.0, commit 487386c,
record *Release 1.0*) went out with B0 open. The misses above are listed in signoff/pending.

There is one level, so no flat timing across a hierarchy is needed.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side and ends with one line of passed and failed steps. The bench lane,
at 4 threads, runs lint, the testbench, the function and coverage sign-off groups and the failure of
B0's own check on known defects. The layout lane, at 8 threads, runs the flow from synthesis
through detailed routing, the timing ECO, fill and the repair rounds on the sign-off's extraction,
the routed-design gate (router violations, antennas and slack not listed as pending), the
placed-design check, the early sign-off on the placed DEF, the GDS merge, the clock report, the
scan flush and the reset check on the routed netlist, the failure of each of these checks on known
defects, the equivalence proof of the routed netlist, and B0's size on the routed A0 layout (`make
b0_size`: pins over 1.0 ns at ss and hold endpoints under 60 ps, held to the 2,500-instance
budget). A lane that stops without its tally counts as failed. `.ci/run` with an empty HOME on a
clean clone of commit 4ff90c1 passed 21 of 21 steps in 27 minutes 22 s, against 2219 s for CI on
commit cc87445 with every step in one lane: the bench lane took 750 s and the flow 1,380 s, b0_size
counted 777 pins over 1.0 ns at ss on the router's own extraction (the sign-off's reads 567, round 0
of b0-12), within the budget, and the final DEF is byte for byte route-12's.
The stages (`make synth floorplan pdn place cts grt route eco finish gds`) redo themselves when the
content of their inputs changes, and repeat bit for bit at a fixed thread count (8 by default); so do the B0 steps and the hand-off views.

`make signoff` rebuilds A0 from the sources to GDS, runs the project's own checks on it and the
whole sign-off, then builds B0 (`make b0`) on A0's routed database, runs its own checks (instance
budget and hold-buffer share, clock report, scan flush and reset check on its netlist,
equivalence) and the B0 sign-off (`signoff run signoff/dbd_b0.toml`), and ends with the hand-off
views of both revisions, their check and its defect cases;
`make signoff SIGNOFF_ARGS=--release` holds both sign-off runs to the release bars. B0 is built
there and not in CI, because the ECO and its proof would take CI well past 30 minutes (the ECO
alone took about 18 minutes at 8 threads in the b0-12 rebuild of commit 07fd406, *B0 on the
route-12 layout*). `make views`
writes the hand-off views of both revisions into build/views/a0 and build/views/b0 (database, DEF,
GDS, LEF, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF per corner,
stand-alone SDC per mode and timing reports, with a manifest), `make views_check` holds them to the
RTL's ports, and `make views_check_defect` shows that check failing on broken views. `make views_b0
views_check_b0` passed on b0-12 and `make views_a0 views_check_a0` on route-12 (117 items each),
and `make views_check_defect` caught 20 of 20 defects (route-12). Since the check also orders the
models' early clock tree delay by corner, `make views_check` passes 119 items on each of the same
views, and `make views_check_defect` still catches 20 of 20 (commit 191dfbc).

Sign-off is the machine's `signoff` command (`signoff run signoff/dbd.toml`); the project needs it
installed, and only its SIGNOFF PASS counts as signed off. The tools that run synthesis, layout,
simulation and equivalence, with their versions and the step each runs, are described in
the *Tools* document in tools/.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | testbench, reference model, SRAM behavioural models and the Murphi models |
| constraints/ | one SDC per mode, and B0's in constraints/b0 |
| flow/ | the layout stages from floorplan to fill, the B0 ECO, the hand-off views, settings, the GDS merge, the picture and the layout checks |
| eco/ | patches that an ECO applies to a copy of the RTL or bench (none for B0) |
| tools/ | the tool make includes, synthesis script, equivalence job and layout hooks |
| signoff/ | sign-off configurations of A0 and B0, locked limits and open items |
| doc/ | specification, interface, review table, model results and integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the scan flush and reset check benches, and the defect cases of the project's own checks |
