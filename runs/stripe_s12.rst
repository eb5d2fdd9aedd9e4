.. ============================================================================
.. stripe_s12.rst             Partition after the route ECO
.. ============================================================================

=====================================
Run s12: route ECO on run s11s
=====================================

Run s12 is run s11s (routed, with the post-route Vt swaps) after the
route ECO stage (``make stripe-route-eco``). The stage timed the routed
layout at SS on its own extraction and made three kinds of edit with
every other cell locked, then cleared every signal wire and routed the
partition again from its guides. The post-route sessions ran once more
on the new route, and the final stage wrote its GDS.

1. Edits
========

The session's own lines give the edits and their effect before routing.

::

   [INFO FLW-1149] clock leaf clknet_leaf_432_clk_regs: BUFx12_ASAP7_75t_L to
                   BUFx16f_ASAP7_75t_L, slowest sink 88.2 to 73.9 ps
   [INFO FLW-1151] net12162: 80 loads split among 4 buffers
   [INFO FLW-1151] net1448: 69 loads split among 3 buffers
   [INFO FLW-1153] u_feedthrough.east_dn_data[369]$_DFF_P_/D: hold -25.7 to
                   39.3 ps, setup 380.8 to 323.6 ps
   [INFO FLW-1154] 16 short endpoints, 16 delay cells
   [INFO FLW-1155] 23 cells added, 4 resized; 51 nets to route again

Four clock leaves took BUFx16f drivers, and all 16 delay cells went to
west inputs of ``u_feedthrough`` with more than 290 ps of setup slack.

2. Route
========

An incremental route of the 51 touched nets was tried first, twice. It
reached 10% of its first iteration in 11 minutes at 5 threads (17.8 GB),
and at 14 threads it read 1,042,657 violations at 30% with 40 GB, so both
attempts were stopped. The full route from the guides converged as run
s11's did.

================= ======== ======== ======== ====== =====
Iteration         0        1        2        3      4
================= ======== ======== ======== ====== =====
Violations, s11   23,801   2,385    1,142    18     0
Violations, s12   23,429   2,329    1,175    24     0
================= ======== ======== ======== ====== =====

The route took 1 h 48 min at 14 threads with a peak of 38.9 GB, and the
antenna check found no violation.

3. Timing
=========

The post-route sessions made three faster swaps (setup at SS from
-7.1 ps on 9 endpoints to +0.6 ps) and 32 slower ones at FF, and found no
slew miss at SS. The sign-off command's subset run
(``--only slack,electrical,clocks,lvs``) read the figures below.

=============== =========== =========== ===========
Sign-off        SS          TT          FF
=============== =========== =========== ===========
Setup, func     +0.6 ps     +98.3 ps    +139.4 ps
Setup, shift    +9.6 ps     +98.3 ps    +139.4 ps
Hold, both      +9.3 ps     +11.1 ps    +0.9 ps
=============== =========== =========== ===========

Slack and electrical failed only on their pending rows, under which
nothing failed any more (rows removed), and LVS passed. The clocks group
stays open: the leaf of ``u_counter.u_sc1.rdata[39]`` reads 69.1 ps of
clock slew at TT against 60 ps, on one pin (run s11: 66.7 ps on two),
although the session had estimated 73.9 ps at SS for it after the larger
driver, before the new route. A separate run (``--only routing,drc,antenna``,
``runs/signoff_dog_stripe_s12_routing_drc.log``) passed the routing and
DRC groups. The worst setup
path at SS runs from ``u_up.credit_count_q[0]`` to a clock gate enable of
the update pipeline (``runs/pictures/stripe_s12_worst_path.png``).

4. Checks
=========

``make layout-check`` reads 54.77% utilization (s11r: 54.76%) and SLVT
9.35%, and the scan shift simulation passes on the final netlist (32
segments, 18,092 flops). No whole sign-off run was made on this layout.
