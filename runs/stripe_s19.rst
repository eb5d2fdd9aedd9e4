.. ============================================================================
.. stripe_s19.rst             Run s19: partition route ECO routed in full
.. ============================================================================

====================
Run s19 (record)
====================

Purpose. Run s18b failed sign-off on port skew at SS, clock slew at TT
and 38 corner spacings that its held route left (``runs/stripe_s18.rst``,
section 7). Run s19 is run s18's routed layout taken through the same
stages with the route ECO of commit bb0e0f1: the builder's delay buffer
ahead of the late gated branches comes out, clock leaves are judged at
70 ps at SS on register and SRAM pins only, and the partition is routed
again in full after the ECO's edits.

Commands. From run s18's ``5_3_fillcell.odb``: ``make stripe-post-route``
at ``STRIPE_CORES = 8``, then ``make stripe-route-eco stripe-final`` at
``STRIPE_CORES = 12``, the same sequence that ``make stripe-build`` runs
after the detailed route. The synthesis is commit 7901d42's, as for run
s18.

1. Cause of the late port registers
===================================

A probe session on run s18b's final layout at SS walked the clock path of
the worst port registers. The gate tree runs ``clkbuf_3_5__f_clk`` (177
ps), ``delaybuf_14_clk`` (218 ps), ``clkbuf_leaf_44_clk`` (260 ps) and
``delaybuf_13_clk`` (304 ps), whose three loads are the gates
``u_east_rx.u_in_gate.u_icg``, ``u_update.u_pipeline_gate.u_icg_region41``
and ``u_counter.g_bank[3].u_bank.u_data_gate.u_icg_region3``. Their
registers sit two buffer levels below the gates at 420 to 431 ps, and the
35 port registers over the limit are all among them. A trial session that
took ``delaybuf_13_clk`` out of that layout moved them 35.5 ps earlier at
SS and left setup (+0.4 ps) and hold (+20.2 ps at SS, +5.0 ps at FF)
unchanged. The slowest clock pin, ``u_pa0.wdata_q[31]`` at 76.0 ps at SS
and 61.8 ps at TT, lay just under the ECO's old bound of 76 ps, and a
branch net that fed ten leaf buffers read 90.5 ps, which the leaf rule
now leaves alone.

2. Route ECO and route
======================

The post-route stage repeated run s18b's first pass (setup +0.3 ps at SS
after one swap, hold -31.3 ps at SS on 16 endpoints). The route ECO then
took ``delaybuf_13_clk`` out (213 sinks, the latest from 434.3 to 399.4
ps at SS against a mean register clock of 365.5 ps), gave the SRAM clock
pins of 8 leaves a driver of their own, split the three slow nets among
14 buffers and placed 46 delay cells, 68 cells in all. Every signal wire
was then taken out (90,320 nets) and the partition routed again from its
guides, at 12 threads in 59 min with a peak of 37.5 GB. The router's
iterations ended with 14,075, 1,563, 776, 4 and 0 violations, on 786,147
um of wire and 883,267 vias.

3. Post-route stage
===================

The first slow session read -8.9 ps on 5 endpoints on the new route and
met setup with Vt swaps, and the fast session mended one hold miss of
-1.5 ps. The check sessions read the figures below.

=============================== ============ ============
Check session                   SS           FF
=============================== ============ ============
Setup, func                     +1.4 ps      +133.4 ps
Setup, shift                    +14.9 ps     +133.4 ps
Hold, func and shift            +20.0 ps     +5.1 ps
=============================== ============ ============

4. Sign-off
===========

The first whole sign-off run (``-j 10``, ``--record``, 24 min,
``runs/signoff_dog_stripe_s19_rows.log``) passed every check of the
clocks, routing and drc groups and failed only on their three rows in
``signoff/pending``, which named run s18b's misses. With the rows taken
out, the second whole run (28 min, ``runs/signoff_dog_stripe_s19.log``)
gave SIGNOFF PASS with 29 groups passed. Its figures are listed below;
they are now the recorded ones in ``runs/signoff.csv``.

========================= ============ ============ ============
Sign-off, run s19         SS           TT           FF
========================= ============ ============ ============
Setup, func               +1.4 ps      +101.4 ps    +139.7 ps
Setup, shift              +16.7 ps     +101.4 ps    +139.7 ps
Hold, func and shift      +20.0 ps     +14.4 ps     +0.7 ps
Port skew, func           39.9 ps      26.9 ps      20.3 ps
========================= ============ ============ ============

Port skew is held to 46.9 ps; the worst port register is still
``u_update.g_factor[0].u_factor.u_factor_divider.stage_bits[131]``, at
381.1 ps against a mean of 341.2 ps at SS. The slowest clock pin reads
57.9 ps at TT (``u_pa3.rdata[38]``) against 60 ps. The router's check
found no violation, and the drc deck none beyond a stock block's in the
windows drawn. The drop is 0.815% on VDD and 0.771% on VSS against 1%,
the power at TT 121.3 mW and the wire 786,147 um. ``make
scan-sim-stripe`` on the final netlist passed (32 segments, 18,148
flops). ``layout_check.tcl`` on the final layout read 9.19% SLVT cells
and 54.13% of the core filled, so the utilization item still fails
(``signoff/pending``). The routed layout holds 3,878 delay cells, and
the final layout is pictured in ``runs/pictures/stripe_s19_final.png``.
