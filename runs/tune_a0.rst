Repair rounds on the sign-off's extraction (route-10)
====================================================

route-10 is the flow of commit 6b514bf at 8 threads. Its stages up to the timing ECO are those of
route-9 (flow of commit 66df977) and gave the same databases. The new last stage repairs the layout
in rounds on the sign-off's own extraction.

Cause
-----

signoff-4 found setup at ss 0.017 ns short on one endpoint and 13 pins over 1.5 ns on route-9, where
the layout's own extraction on the kit's maximum rules had read +0.047 ns and no transition miss. The
layout was timed three ways in the router's timer, one corner loaded, to find which part differed.

.. list-table::
   :header-rows: 1

   * - Parasitics of route-9
     - net40194 capacitance (pF)
     - net40194 resistance (ohm)
     - load_slew92577/A at ss (ns)
     - Setup at ss (ns)
   * - router's extraction, maximum rules
     - 0.448
     - 755
     - 1.443
     - +0.033
   * - sign-off's extraction
     - 0.493
     - 968
     - 1.620
     - -0.021
   * - sign-off (signoff-4)
     - -
     - -
     - 1.623
     - -0.017

Both extractions read the same layout with the same rules file and the same via resistances. The
sign-off's extractor finds about 25% more coupling capacitance and up to 28% more resistance on long
nets. With the sign-off's SPEF loaded, the router's timer agrees with the sign-off within 5 ps and
3 ps of transition, so the difference lies in the extraction, not the timer. net40194 is a buf_6
output that crosses about 1.3 mm to four loads, one of them an inverter added by antenna repair.

Fix
---

The flow's last stage (flow/tune.sh, flow/tune.tcl) fills the layout, writes its DEF, has the
sign-off extract it (`signoff run signoff/dbd.toml --only parasitics`), and reads those SPEF files at
ss and ff. A layout with setup of at least 0.01 ns, no hold miss and no slew or load miss becomes
final. Otherwise slew and load repair (3% margin), setup repair (0.03 ns) and hold repair run on
those parasitics, unchanged cells stay locked while new and resized cells are legalized, the changed
nets are routed again with antenna repair, and the next round judges the result. Two repairs at most
are made.

Result
------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Pins over 1.5 ns
     - Loads over limit
     - Cells added / resized
     - Antenna nets
     - Router violations
   * - 0 (route-9 layout)
     - -0.021
     - +0.119
     - 13
     - 1
     - 15 / 12
     - 0
     - 0
   * - 1 (final)
     - +0.055
     - +0.119
     - 0
     - 0
     - -
     - 0
     - 0

Figures are those of the router's timer on the sign-off's extraction (build/dbd/reports/tune0.rpt
and tune1.rpt). The stage took 16 minutes alone and 22 minutes beside two other runs, most of it in
the two extractions of about 5.5 minutes each. The whole sign-off of this layout is signoff-5, which failed only because nothing failed under the pending rows of slack and electrical any more, and, with those rows removed, signoff-6 (SIGNOFF PASS, 29 groups).

Transition aimed at 1.0 ns (route-11, signoff-7)
------------------------------------------------

On route-10 the B0 ECO had 778 pins between B0's 1.0 ns and A0's 1.5 ns limits, and buffering them
cost about 1.1 ns of setup at ss. route-11 (the flow of commit d517d48) repairs transition to 1.0 ns
from the clock tree on. Its routed ECO ended at -0.031 ns on the router's extraction, and its repair
rounds read +0.025, +0.025 and -0.269 ns on the sign-off's extraction, with 2, 6 and 4 pins over
1.0 ns and none over 1.5 ns, so the first round's layout was kept.

signoff-7 (``signoff run signoff/dbd.toml -D layout=build/r11/final --record``, a copy of route-11,
checkout d517d48) then failed setup at ss by 0.024 ns on 3 endpoints, from ``hdr_ready`` to
``u_header_builder.header_out[8]``. The rounds had read the constraints before the sign-off's SPEF.
The port budgets count from the mean clock arrival, which the constraints measure as they are read,
so the rounds' input budgets were 0.05 ns easier than the sign-off's. The rounds now read the SPEF
first (commit ace2777). signoff-7 was stopped after that verdict, with DRC and mutants not run.
