B0 on the route-10 layout (b0-2, b0-3, b0-4)
============================================

B0 tightens the transition limit on core nets from 1.5 ns to 1.0 ns and hold uncertainty from
40 ps to 60 ps, with at most 2,500 instances added or resized. Three ways of building it on the
routed A0 layout were tried this session. None reached a B0 layout that meets its limits, so B0 has
no sign-off run.

Size on A0
----------

``make b0_size`` on the route-10 layout (own extraction, B0 constraints, scan controls live):
778 pins over 1.0 ns at ss in each mode, worst 1.489 ns, and no hold endpoint under the 60 ps
margin at ff or ss (worst hold +0.104 ns at ff). The size check passes (778 of 2,500). On the
sign-off's extraction of the same layout, slew repair found 274 nets over 1.0 ns in the functional
mode, and hold at ff read +0.099 ns with 60 ps of uncertainty.

b0-2: the ECO's own rounds on the router's extraction
-----------------------------------------------------

The former B0 script (flow/b0.tcl, removed in commit b1606bf) repaired slew, setup and hold in
rounds on the router's extraction with the kit's rules, kept start cells in place, and routed the
touched nets again. On route-10 its first round buffered the 741 pins over 1.0 ns, and its setup
repair, which changed about 73 cells, took the wires off 2,833 nets (GRT-1347): the incremental
global route was left 9,607 tracks over and the first detailed-routing pass had 8,204 violations.
With wires taken off only where pins changed, and setup repair only from the second round, the
first round routed clean, but the second round read -1.059 ns of setup at ss, and its 88 buffers,
196 resized cells and 69 hold buffers in the crowded area near (1450, 1570) um left 7 nets in
violation after mending, so the next extraction stopped (RCX-0577, 12 faults). The run took
44.7 minutes.

b0-3: repair rounds on the sign-off's extraction
------------------------------------------------

B0 was then built by the repair rounds that close A0 (flow/tune.sh), with B0's constraints and
every start cell held to its size and place, so that only buffers are added. These rounds still
read the constraints before the sign-off's SPEF (changed in commit ace2777), which makes input paths
about 0.05 ns easier than the sign-off finds them, so the setup figures below are about that much
optimistic on port paths.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at ss (ns)
     - Hold at ff, 60 ps (ns)
     - Pins over 1.0 ns
     - Cells added
   * - 0 (route-10 as it is)
     - +0.055
     - +0.099
     - 462
     - 298 slew buffers and 37 hold buffers
   * - 1
     - -1.147
     - +0.099
     - 67 (and 7 loads over)
     - 119

The worst path of round 1 runs from ``u_skew_tracker.u_window0`` read data through a new slew
buffer (``load_slew95475``, ``buf_4``) that drives 0.45 pF: the router took the new net round the
crowded spot. The same detour had cost the padded placement trial 0.569 ns (*Density near the port registers*).
The run was stopped in round 2.

b0-4: A0 repaired towards 1.0 ns (route-11)
-------------------------------------------

To leave B0 little to repair, A0's stages repaired transition to 1.0 ns (route-11, flow of commit
d517d48). The B0 start then had 166 pins over 1.0 ns with the scan controls live (2 in the
functional mode on the sign-off's extraction), but A0
itself missed setup at ss by 0.024 to 0.026 ns on the input paths from ``hdr_ready`` (signoff-7,
*Repair rounds on the sign-off's extraction*), and two repair rounds could not mend them. That flow was withdrawn (commit
f4da4de), and B0 built on it was stopped before its first repair.

Open
----

B0 needs its slew buffers placed and routed without detours in the crowded middle region, for
example by repairing A0's transition towards 1.0 ns only on the nets that do not bind setup, or by
routing the new nets in a scratch session on the DEF with the other nets held, as ECO flows do. The
scripted stage (``make b0``: copy, size check, repair rounds with start cells held, GDS), its
checks (``b0_check``, ``b0_check_defect``) and its configuration (signoff/dbd_b0.toml) stand, and
``make b0_check_defect`` passes.
