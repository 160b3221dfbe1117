# Keelson-DBD

Keelson-DBD is the downstream channel-bonding distributor and sequencer of the CMTS MAC chip. It takes
packet descriptors from the queue manager at up to one a clock, numbers each packet in its flow's
sequence, places it on the shallowest queue of its bonding group that the cable modem's resequencing
window allows, and hands the framers a finished DOCSIS MAC header (DS EHDR and HCS) for each packet,
paced by per-channel token buckets. It is one flat level in sky130 (sky130_fd_sc_hd) at 104 MHz, with
fourteen SRAM macros, built from SystemVerilog RTL by the project's own Tcl flow.

![Routed layout](doc/images/routed.png)

The picture shows the routed A0 design of route-17: the six flow macros (yellow) in the west, each
word's two banks side by side in one row, the distribution logic in the middle region, the eight
queue macros (green) in the east, met2 to met5 wiring and the power grid, and the empty eFuse keep-out
in the northeast corner.

There are two steppings. A0 is the layout built from the RTL. B0 is a timing ECO on A0's routed
database for tighter hold and transition limits. A third, C0, was planned as a functional ECO on
B0 that changed the same-flow follower rule; that rule could place a follower on the deepest
channel of its group, so C0 keeps the rule of A0 and B0 and is not built. Its patches, ECO scripts
and sign-off configuration (eco/c0, flow/c0.mk, flow/c0, signoff/dbd_c0.toml, design_c0.json) stay
in the tree and run at commit a98e7c3.

## Targets and results

A0 figures come from route-17 (RTL of commit 872fe6f, flow of commit 0695aab), its own checks and
signoff-20, its whole sign-off with `--record` at commit d1716a3. B0 figures come from b0-16, B0's
repair rounds on route-17, its own checks and signoff-19, its whole sign-off with `--record` at commit
5541814. Bench figures come from the sign-off's bench group on commit 872fe6f's RTL. Setup, hold,
power and IR drop rest on the kit's typical-only SRAM timing and power views, which the sign-off
derates by 10%, so those figures are estimates. Release 1.2 (tag v1.2, commit cc87445) holds the A0
and B0 of the RTL before the service allowance and the HCS byte order; the present A0 and B0 are not
released.

| Target | Specification | A0 (route-17) | B0 (b0-16, on route-17) |
|---|---|---|---|
| Core clock | 9.615 ns (104 MHz), setup at ss | +0.012 ns (estimate) | +0.012 ns (estimate) |
| Hold, recovery | 40 ps uncertainty (B0 60 ps) | hold +0.131 ns at ff, recovery +0.178 ns at ss (estimates) | hold +0.112 ns at ff, recovery +0.178 ns at ss (estimates) |
| Transition | 1.5 ns on core nets (B0 1.0 ns) | worst 0.990 ns at ss, on an SRAM address pin | worst 0.932 ns at ss |
| Frozen placement | B0 moves existing cells only to legalize | - | 0 start cells moved |
| ECO size | B0 at most 2,500 instances added or resized, hold buffers under 2% | - | 35 (33 added, 2 resized), 1.237% |
| Size | about 80,000 cells | 81,241 synthesized | the same netlist |
| Outline | die at most 7,317,140 um2 | 7,317,136 um2 | unchanged |
| Layers, DRC, LVS, antenna | signals on met1 to met4 | pass | pass |
| Power and IR drop | drop at most 3% | 234.5 mW, 1.42% (estimates) | 234.5 mW, 1.42% (estimates) |
| Window | no packet lands outside its flow's window at the rated line rate; the channel that holds a flow's horizon is never masked for the flow | bench runs headers and followers (part horizonchannel: 19 cycles where the RTL before took 1,086) | same RTL |
| HCS | DOCSIS MAC header HCS, low byte first | bench run headers: C1 5F for the DOCSIS vector | same RTL |
| Same-flow burst | one descriptor a cycle | 32 in at most 57 cycles with a channel marked, 54 in run burst (listed); 12 on one idle channel in 17 | same RTL |
| Descriptor acceptance, channel rate | 100 per 100 cycles, at least 55.0 Mbps | 100.0, 55.47 Mbps (bench run workload) | same |
| Equivalence | netlist equal to the RTL | routed netlist proved (`make equiv-routed` and the sign-off) | routed netlist proved (`make equiv-b0` and the sign-off) |
| Own clock report | register skew at most 0.30 ns | 0.621 ns at ss (listed) | 0.621 ns at ss (listed) |
| Placed check | port-register bins under 0.70 | 4 of 866 at 0.70 or more, worst 0.765 (listed) | - |
| Routed check | no setup miss on the router's own extraction | -0.035 ns at ss on 16 endpoints where the sign-off's reads +0.012 ns (listed) | - |
| Supply grid | B0 keeps A0's grid on every layer | - | `make b0_grid_check` passes on b0-16 |

## What is closed and what is open

A0 and B0 sign off at their own targets: signoff-20 (A0) and signoff-19 (B0) end SIGNOFF PASS on
route-17 and b0-16. Each flow word's two banks share a macro row, so the bank select of word B's 32
read bits sits between its two macros, and the core reset's second stage hangs two clock tree levels
above its leaf, for its recovery paths across the die (*Keelson-DBD specification*, sections Flow
region and Core clock tree; the runs that led there are in the run record *The horizon's channel,
and B0's slew and frozen placement*). B0's repair rounds on route-17 were clean after one repair,
with no start cell moved and no pin over 1.0 ns at ss.

The RTL never masks the channel that holds a flow's horizon for the flow's later packets. The window
record keeps that channel beside the horizon, and a packet queued behind the one that set the horizon
leaves the line after it, so the service allowance narrows the window only on the other channels. In
bench run followers a pair with a window of 0 and 16 descriptors behind it take 19 cycles (1,086 on
the RTL before), and a burst of 12 takes 17 (5,391). Both protocol models carry the horizon's channel
and pass (run model-4). All 14 bench runs pass but the listed burst miss. The mutation check's one new
survivor (mutant 107) is equivalent, as an induction proof shows (*Mutant closure*, section Mutant
107).

The own checks list four misses: the core clock tree's register skew (0.621 ns at ss against 0.30 ns),
4 of 866 placement bins near port registers at 0.70 or more, the router's own extraction of route-17,
which reads -0.035 ns of setup at ss on 16 endpoints where the sign-off's reads +0.012 ns, and the
same-flow burst, which goes at one descriptor a cycle only while the follower check marks no channel
(bench runs followers and burst). Each is listed with its reason in signoff/pending. The run records
of the present RTL are *The horizon's channel, and B0's slew and frozen placement* and *Header
wait, HCS byte order and the follower rule*.

C0 is not built: it keeps the rule of A0 and B0, which the bench run followers checks on the case
that drew the C0 follower onto the deepest channel (*Keelson-DBD design review*, row C1). Its scripts
run at commit a98e7c3, where its ECO had not routed clean. The setup-wire splitting that was tried in
the repair rounds on route-16 was taken out again; its three runs are described in the run record.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs a bench lane at 4 threads (lint, the bench, the function and coverage sign-off groups, the
defect cases of B0's own check) beside a layout lane at
8 threads (the flow from synthesis to the repaired routed layout, the own routed, placed, clock,
scan, reset and grid checks with their defect cases, the early sign-off, the GDS merge, the routed
netlist's equivalence proof and B0's size on the A0 layout), and ends with one line of passed and
failed steps. On a clean clone of commit acbc67b it passed 22 of 22 steps in about 39 minutes, the
layout lane setting the time, and rebuilt route-17 byte for byte (*Releases and CI runs*). The stages (`make synth floorplan pdn place cts grt route eco finish gds`) redo
themselves when the content of their inputs changes, and repeat bit for bit at a fixed thread
count (8 by default).

`make signoff` rebuilds A0 to GDS with its own checks and the whole sign-off, then B0 with its own
checks (the supply grid check of every layer among them) and sign-off, and writes the hand-off views
of both (`make views`, checked by `make views_check`); `SIGNOFF_ARGS=--release` holds both sign-off
runs to the release bars. B0's grid check needs B0's layout, which CI does not build, so it runs in
`make signoff` only; its defect cases run in CI on A0's layout.

Sign-off is the machine's `signoff` command; the project needs it installed, and only its SIGNOFF
PASS counts as signed off. The tools that run synthesis, layout, simulation and equivalence, with
their versions and the step each runs, are described in the *Tools* document in tools/.

| Folder | Contents |
|---|---|
| rtl/ | the RTL of A0 and B0, one module per file |
| tb/, model/ | testbench, reference model, SRAM behavioural models and the Murphi models |
| constraints/ | one SDC per mode, and B0's in constraints/b0 |
| flow/ | the layout stages, the B0 ECO, the hand-off views, settings, the GDS merge, the picture and the layout checks; the C0 ECO (flow/c0.mk, not built) |
| eco/ | patches that an ECO applies to a copy of the RTL or bench (eco/c0, not built) |
| tools/ | the tool make includes, synthesis script, equivalence job and layout hooks |
| signoff/ | sign-off configurations of A0 and B0 (and C0's, not built), locked limits and open items |
| doc/ | specification, interface, review table, model results and integration notes |
| runs/ | the table of runs, release history and a record of each run that decided something |
| tests/ | the scan flush and reset check benches, and the defect cases of the project's own checks |
