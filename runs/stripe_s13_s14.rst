.. ============================================================================
.. stripe_s13_s14.rst         Partition after the second route ECO
.. ============================================================================

=============================================
Runs s13 and s14: held route ECO on run s12
=============================================

Runs s13 and s14 are run s12 (routed, signed off in part) after a
second pass of the route ECO stage, ``make stripe-route-eco`` with
``ROUTE_ECO_REROUTE = held``, then the post-route sessions and the final
stage. They were made for the one clock pin that run s12 left over the
clock slew limit, and they are the first runs to route only the touched
nets. Run s13's GDS lost 28 wire ends against its database (section 5);
run s14 is the same ECO with that mended, and it is the partition of
record.

1. Cause of the clock slew miss
===============================

The sign-off clocks group read 69.1 ps of clock slew at TT (limit 60)
on ``u_counter.u_sc1.rdata[39]`` on run s12, although the route ECO of
that run had given the leaf a BUFx16f. The leaf net
``clknet_leaf_432_clk_regs`` was read in the routed database: it drives
eight registers and a dummy load within 8 um of the driver, and the two
clock pins (``rclk``, ``wclk``) of the fakeregfile ``u_sc1.u_macro``,
25 fF each in its Liberty view, which stand at the macro's pin edge
10.8 um east of the driver. The route runs from the driver along M2 at
y = 191.9 um to the macro's pins, and the register of ``rdata[39]``
hangs off that trunk. The 50 fF of the macro pins, behind the resistance
of the M2 and M3 trunk that the register shares, slows the register's
edge however strong the driver is; the route ECO's own estimate of the
leaf's slowest sink at SS was the macro pin ``wclk``, 88.6 ps.

2. Edits
========

The route ECO now gives a slow leaf that drives SRAM clock pins and
registers a second buffer for the SRAM pins alone, of the leaf driver's
type, placed at the pins' centre and fed from the net that feeds the
leaf driver, so that the SRAM stays at the same depth of the tree and the
leaf keeps its registers. The session's lines:

::

   [INFO FLW-1144] before the ECO: setup 0.6 ps (0 endpoints below 0),
                   hold 18.2 ps (0 endpoints below 0), 0 slew violations
   [INFO FLW-1163] clock leaf clknet_leaf_432_clk_regs: 2 macro clock pins to
                   route_eco_macro_clock119345 on clknet_6_61__leaf_clk_regs,
                   9 registers stay; slowest sink 88.6 ps
                   (u_counter.u_sc1.u_macro/wclk) before
   [INFO FLW-1153] u_feedthrough.east_dn_data[33]$_DFF_P_/D: hold 18.2 to
                   30.0 ps, setup 326.5 to 320.7 ps
   [INFO FLW-1153] u_feedthrough.east_dn_data[99]$_DFF_P_/D: hold 19.5 to
                   31.4 ps, setup 326.1 to 320.0 ps
   [INFO FLW-1155] 3 cells added, 0 resized; 9 nets to route again (4 had wires)

The "9 registers" count the dummy load with the eight registers. The
two delay cells are the stage's hold margin of 20 ps at SS at work on
two west inputs of ``u_feedthrough``.

3. Held route
=============

The router has no mode that routes a few nets and keeps the rest (run
s12's record). The stage's new mode (``held_route.tcl``) copies the
shapes of every untouched routed net into special boxes, detaches its
wire and guides, and lets the router route the touched nets among that
fixed metal; each held net then gets its wire and guides back. A hold
and release round trip on run s12's final database, written out as DEF,
was identical to the DEF of the database itself, and the guides were the
same net for net.

=============================== =====================================
Step                            Result
=============================== =====================================
Nets held                       90,645 (1,609,875 special boxes)
First attempt                   routed to 0 violations, then stopped
                                on a segmentation fault in
                                ``dbITerm::setAccessPoint`` while the
                                router wrote access points back
Second attempt                  stored access points (36,478) cleared
                                first: 18 violations after the first
                                iteration, 0 after the second
Router time                     about 10 minutes at 3 threads, peak
                                9.5 GB, beside the top's route
=============================== =====================================

4. Timing and checks (run s13)
==============================

The post-route sessions found nothing to swap at SS, two slower cells at
FF in func, and no slew miss at SS: setup +0.6 ps in func and +18.2 ps
in shift at SS, hold +0.9 ps at FF (flow, extracted). The final stage
wrote the GDS and SPEF. ``make layout-check`` reads 54.77% utilization
(unchanged to two decimals) and SLVT 9.35%. The partition's views, one
session a corner, give register insertion 331.7 / 250.3 / 204.0 ps and
d_ft 135.1 / 106.5 / 88.8 ps at SS / TT / FF.

5. Wire ends lost from run s13's GDS
====================================

Sign-off's LVS group on run s13 (whole run, stopped after it) failed
``gds/wires``: 28 wires, vias or pins of the database were missing from
the GDS, all on M2, for example at (122.556, 71.865) um. The shape there
belongs to ``scan_enable_l1_280_out``: in run s12's DEF the router's
segment ``M2 ( 122550 71865 ) ( 122553 * 0 )`` stands as a path of its
own, and in run s13's DEF the same metal is one step of a chained path,
``... VIA23 ( 122550 * ) ( 122553 * 0 )``, whose end the GDS writer drew
a few nm shorter. Every held net of run s13 had such chained wires
(one path where run s12 had 124 for that net, and the net marked as
ordered), so the wires were rewritten before they were held: the route
ECO session extracted its own parasitics at its start, and the extractor
orders the wires of the database that it reads. Run s12 did not show
it, since its route ECO removed every wire and routed again.

The route ECO now extracts in a session of its own
(``extract_spef.tcl``), and ``held_route.tcl`` stops with FLW-1173 when a
net that it is to hold has an ordered wire. The ECO trial that started
from run s13's database stopped so (90,141 such nets).

6. Run s14
==========

Run s14 is run s12 through the same ECO with the new extraction: the
same three cells and nine nets, 1,718,885 special boxes for 90,645 held
nets, 18 router violations after the first iteration and 0 after the
second, at 8 threads. The post-route sessions read the same figures as
run s13 (setup +0.6 ps at SS in func, hold +0.9 ps at FF), the final
stage wrote the GDS, ``make layout-check`` reads 54.77% and SLVT 9.35%,
and the scan shift simulation passes on the final netlist (32 chains,
18,092 flops).

7. Sign-off of run s14
======================

The whole ``signoff run`` on run s14 (``-j 6``, ``--record``,
``runs/signoff_dog_stripe_s14.log``) gave SIGNOFF FAIL with 27 groups
passed, among them lock, design, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
drc, lvs, corners, parasitics, slack, electrical, sdc, constrained,
exceptions, goals and faults. Two groups failed:

- clocks: its only failing item was the pending row ``dog_stripe:clocks``,
  under which nothing failed any more; the worst clock slew is 51.1 ps at
  TT (``u_counter.u_sc0.wdata_q[40]``; run s12: 69.1 ps), and port skew
  is 24.4 ps at SS against 46.9. The row is removed.
- routing: one M3 corner-spacing violation at (186.399, 126.798) um
  between ``net6308``, the input of the new delay cell
  ``route_eco_delay119346``, which the held route drew, and the held net
  ``_016742_`` (a scan input). The router had reported no violation; it
  saw the held net only as special metal. It stands in
  ``signoff/pending``.

============================= ============= ============= =============
Sign-off, run s14             SS            TT            FF
============================= ============= ============= =============
Setup, func (registers)       +0.6 ps       +230.1 ps     +347.8 ps
Setup at output ports         +9.6 ps       +98.3 ps      +139.2 ps
Hold, func and shift          +14.7 ps      +11.1 ps      +0.9 ps
Clock slew, worst             n/a           51.1 ps       n/a
Port skew (func)              24.4 ps       17.1 ps       13.3 ps
============================= ============= ============= =============

IR drop is 0.793% on VDD (at the new macro clock buffer) and 0.754% on
VSS, power 127.6 mW at TT on the workload, and DRC finds nothing beyond
a stock block's on the 92 windows that the deck ran.

8. Run s15
==========

Run s15 is run s14 through the route ECO once more with
``ROUTE_ECO_EXTRA_NETS = "net6308 _016742_"``: the two nets of the
corner-spacing violation lost their wires and were routed as ordinary
nets among the 90,650 held ones (2 router violations after the first
iteration, 0 after the second, at 6 threads). The stage found nothing
else to edit. The post-route sessions read the same figures as run s14,
and the final stage wrote the GDS. A subset run
(``--only routing,lvs,slack,electrical``,
``runs/signoff_dog_stripe_s15_subset.log``) passed LVS, slack and
electrical with run s14's figures to the picosecond, and its routing
group's only failing item was the pending row, under which nothing fails
any more (0 rule violations); the row is removed. Run s15 has had no
whole sign-off run, so the partition's verdict of record is run s14's.
