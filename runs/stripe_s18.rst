.. ============================================================================
.. stripe_s18.rst             Runs s17 and s18: partition on the new RTL
.. ============================================================================

==========================
Runs s17 and s18 (record)
==========================

Purpose. The partition laid out on the RTL with exchange groups (run s17,
commit de0e6b7's partition RTL) and then on the RTL of record with the
count pass beside routing (run s18, commit 7901d42), from synthesis, on a
machine whose earlier build folders were gone.

RTL. Run s18 is synthesized from the RTL of commit 7901d42. The RTL of
record, commit eda0321, differs from it in ``dog_predict`` alone, where
the count pass steps past the slots that it counted at ``LANES`` 2 to 4.
``scripts/equiv_predict.sh 7901d42 1`` proves both commits' PREDICT
equivalent at ``LANES`` = 1 (3,602 of 3,602 equivalence cells, yosys
``equiv_simple`` and ``equiv_induct``); at ``LANES`` = 2 it leaves 11
unproven and fails. A synthesis of commit eda0321 gives 79,500 cells
against 79,736, since the netlist text differs, and was not laid out.

Commands. ``make stripe-synth stripe-floorplan stripe-place stripe-cts
stripe-hold stripe-grt`` at ``STRIPE_CORES = 8``, then ``make
stripe-detail-route`` at ``STRIPE_CORES = 14`` (run s18). Run s17 used
the tree of runs up to s15 (builder's arguments, gates of 64 registers)
and stopped after global routing, when the count pass changed the RTL.
Run s18 used the tree of run s16b (``STRIPE_TREE = leaves30_gates128``,
now the default). Both used the partition SDC of commit 560d088.

1. Figures before detailed routing
==================================

The flow's figures after each stage are listed below (slow corner in
func unless named, estimated parasitics, propagated clocks after the
tree).

=================================== ============ ============
Figure                              Run s17      Run s18
=================================== ============ ============
Cells at synthesis                  n/a          79,736
Utilization after placement         51.6%        51.8%
Setup after placement (ideal clock) +4.9 ps      +3.3 ps
Clock leaves, delay buffers         819, 266     321, 461
Setup / hold after the tree         +10.1 / +0.8 +10.3 / +0.5
Hold cells, hold sessions           10           47
Setup at SS after the sessions      +10.1 ps     +6.6 ps
Setup at SS in shift                -12.5 ps     -8.2 ps
Hold at FF after the sessions       +1.9 ps      +3.6 ps
Utilization after global routing    n/a          54.1%
Global route overflow               0            0
Global route wire (um)              940,675      943,497
=================================== ============ ============

The shift miss of run s18 is one port path, from the lock-up latch
``scan_east0_lockup`` to the output ``e_scan_out[0]``, which keeps the
budget of func in shift; the post-route stage's slow shift session mends
such paths by swaps. The floorplan check passes every item but the
utilization, which is 0.1 points over the band's top of 54% after global
routing and stands in ``signoff/pending``.

2. Detailed routing
===================

Run s18 was routed in detail from its global route at 14 threads
(``make stripe-detail-route``): 1 h 8 min, peak 37.3 GB, 0 violations
after 7 iterations. The router's counts per iteration are listed below.

========= ============ ================
Iteration Violations   Wire (um)
========= ============ ================
0         23,979       788,700
1         2,265        786,172
2         1,106        786,005
3         9            786,009
4 to 5    2            786,010
6         0            786,010
========= ============ ================

The routed partition is pictured in ``runs/pictures/stripe_s18_routed.png``
(wires of M2 to M6).


3. Post-route stage
===================

``make stripe-post-route`` (23.5 min, 8 threads) timed the routed layout
on extracted parasitics. Before its swaps setup at SS read -88.0 ps on
100 endpoints (-1.61 ns); 42 faster swaps left -0.8 ps on one endpoint,
the output ``w_dn_credit[2]`` behind the hold cell ``hold18260``
(HB4xp67, 127.9 ps). Hold missed at SS on 16 endpoints (-31.3 ps, the
worst ``u_feedthrough.east_up_credit[1]``, a west-input path against the
spine's d_ft) and at FF on 5 (-11.4 ps), which swaps do not reach.

4. Route ECO
============

``make stripe-route-eco`` at 12 threads timed the post-route layout at SS
on its own extraction and added 70 cells with the rest of the layout
locked: 61 delay cells on the short endpoints, 4 drivers that take the
macro clock pins off four clock leaves, and 5 buffers that split the
109 loads of ``net13223``. Hold at SS went from -31.3 ps to +20.0 ps
before extraction. The 142 touched nets were routed among the held
wires of the rest.

The first attempt left one M2 short between the split net
``route_eco_split4_net19120`` and the held net ``net11595`` after 64
iterations, and the stage went on to the post-route sessions. A second
attempt freed the held net after that route with its saved guides, and
the router stopped on them (DRT-0218). The stage now names ``net11595``
in ``ROUTE_ECO_EXTRA_NETS``, so that it is routed with the touched nets
from a new global route, and it stops when the router's report still
lists a violation. The third attempt ended with 0 violations in four
iterations (225, 11, 9, 0), peak 18.4 GB.

5. Post-route stage after the ECO
=================================

After the ECO the sessions read setup -0.7 ps at SS on the same port
path, whose only cell with a faster flavour is the delay cell
``hold18260`` (its flop is a scan flop). A probe session on the routed
layout read 54.4 ps of hold slack at FF through that cell, and with its
LVT flavour 46.4 ps at FF and +30.6 ps of setup at SS. The stage now
gives a delay cell on a setup miss its next faster flavour where the
fast sessions of both modes leave it at least 30 ps of hold slack.
``make stripe-post-route POST_ROUTE_START=5_5_route_eco.odb`` (12
threads, 20 min) swapped that one cell. Its check sessions, one corner
and mode a session on extracted parasitics, are listed below.

=============== ============ ============
Session         Setup (ps)   Hold (ps)
=============== ============ ============
SS, func        +0.4         +20.2
SS, shift       +2.0         +20.2
FF, func        +133.6       +5.0
FF, shift       +133.6       +5.0
=============== ============ ============

6. Sign-off run on run s18
==========================

``signoff run signoff/dog_stripe.toml -j 8`` on run s18's final views
(43 min, ``runs/signoff_dog_stripe_s18.log``) gave SIGNOFF FAIL with 25
groups passed, among them design, bench, equiv, rtl, lvs, slack,
corners, power, ir, gatesim, coverage and mutants. The design and bench
groups read the RTL of record, and the rtl and equiv groups compared it
and the synthesis of commit 7901d42 with the final netlist. Five groups
failed:

- electrical: 41 input pins of ``net13129`` (141 loads behind one
  BUFx24) at 345 ps at FF and 12 of them at 324 ps at TT, against 320 ps.
  The net read 316 ps at SS, under the kit's limit, so the route ECO,
  which looks at SS, left it whole.
- clocks: port skew at SS 61.9 ps against 46.9 ps (35 of 1,361 port
  registers, the worst ``u_update.g_factor[0].u_factor.u_factor_divider.stage_bits[131]``
  at 403.5 ps against a mean of 341.6 ps; TT 40.6 ps and FF 28.7 ps
  pass), and clock slew at TT 61.8 ps against 60 ps on 8 pins (the
  worst ``u_pa0.wdata_q[31]``).
- routing: 32 corner spacings (M2 5, M3 27), each between a net that
  the route ECO routed again and a held wire, which the router reads as
  special metal and does not check for corner spacing.
- drc: 5 corner-to-corner spacings (M2.S.6 1, M3.S.6 4) in the 92
  windows drawn, the same kind as the routing group's.
- record: the tile time (7,971 against 8,944) and the power (121.3 mW
  against 127.6 mW) differ from the figures recorded on run s15.

Setup and hold pass at every corner in both modes: setup +0.4 ps at SS,
+98.1 ps at TT and +137.3 ps at FF in func (shift +14.9 ps at SS); hold
+20.2 ps at SS, +14.5 ps at TT and +2.4 ps at FF. The drop is 0.818%
on VDD and 0.773% on VSS against 1%, the power at TT 121.3 mW, the core
54.13% filled, and the clock latency 341.6 ps at SS.

A probe session on the final layout at SS traced the late port
registers to gated groups whose gate hangs below delay buffers of the
gate tree: the east receiver's ``u_east_rx.in_data_q`` registers are
clocked at about 420 ps, behind the delay buffers ``delaybuf_14_clk``
and ``delaybuf_13_clk`` (36 to 38 ps each) and two buffer levels below
their gate. The tree stage's own balance reported the spread before
routing: ``461 delay buffers; leaves from -11.8 to +67.3 ps of the
target, 247 later than 12 ps`` (FLW-1024, target 378.2 ps), so the
balance delays early leaves but leaves late ones as the builder made
them. Why the builder's latency balancing (36 delay buffers, CTS-0036)
put delay buffers ahead of that gate was not found. The earlier tree
(builder's arguments, gates of 64 registers) held port skew to 24.4 ps
at SS on run s14.

7. Run s18b: slew margin and sign-off
=====================================

Run s18b is run s18's routed layout taken through the post-route stage,
the route ECO and the post-route stage again with the rules of sections
4 and 5 and with slow nets found against 288 ps at SS
(``ROUTE_ECO_SPLIT_SLEW``): ``make stripe-post-route`` (8 threads), ``make
stripe-route-eco`` and ``make stripe-final`` (12 threads). The first
post-route stage swapped the delay cell of ``w_dn_credit[2]`` and met
setup (+0.3 ps at SS) before the ECO. The ECO added 79 cells (61 delay
cells, 4 macro clock drivers, 14 buffers that split ``net13223``,
``net13129`` and ``net12385``), and its route of 153 nets ended with 0
violations after four iterations (262, 16, 10, 0). The check sessions
after it read the same slacks as section 5.

The whole sign-off run (``-j 10``, ``--record``, 26 min,
``runs/signoff_dog_stripe_s18b.log``) gave SIGNOFF FAIL with 26 groups
passed, electrical among them. Three groups failed, as on run s18:
clocks (port skew at SS 61.9 ps, clock slew at TT 61.8 ps), routing (38
corner spacings, M2 9 and M3 29, each at a net that the route ECO routed
again, three of them at clock leaves whose macro clock pins it moved)
and drc (6 corner-to-corner spacings). They stand in ``signoff/pending``;
the routing check's list is ``runs/stripe_s18b_routing_violations.txt``.
Its figures are listed below; they are now the recorded ones in
``runs/signoff.csv``.

========================= ============ ============ ============
Sign-off, run s18b        SS           TT           FF
========================= ============ ============ ============
Setup, func (registers)   +0.4 ps      +216.3 ps    +321.2 ps
Setup at output ports     +15.4 ps     +98.2 ps     +137.0 ps
Setup, shift              +4,248.9 ps  +4,387.7 ps  +4,465.9 ps
Hold, func and shift      +20.2 ps     +14.5 ps     +5.2 ps
Hold at output ports      +60.2 ps     +24.4 ps     +2.2 ps
========================= ============ ============ ============

The drop is 0.818% on VDD and 0.773% on VSS, the power at TT 121.3 mW,
the core 54.13% filled, the wire 786,250 um, and LVS, equivalence, the
rtl check, gate-level simulation and mutants pass. The routed layout
holds 3,893 delay cells, 61 of them from the route ECO. ``make
scan-sim-stripe`` on the final netlist passed (32 segments, 18,148
flops), and ``layout_check.tcl`` on the final layout read 9.18% SLVT
cells and 54.13% of the core filled (the utilization item fails). The final layout
is pictured in ``runs/pictures/stripe_s18b_final.png``.
