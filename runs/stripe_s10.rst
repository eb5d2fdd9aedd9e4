.. ============================================================================
.. stripe_s10.rst             Partition hold with both corners, first route
.. ============================================================================

==============================================
Run s10: hold with both corners, detailed route
==============================================

Run s10 took run s8's placement through the clock tree with SLVT clock
gates and hold repaired with both corners loaded, the west inputs'
minimum taking the fast corner's d_ft. The one-corner sessions of make
stripe-hold then checked the slow corner's own d_ft. Global routing and
the first detailed-route iteration followed. The router was ended by the
kernel at 33.2 GB, in its first iteration, when other jobs started on the
machine, and the run was not resumed.

1. Clock tree and hold
======================

The balance step delayed 276 leaves with 293 buffers (mean register clock
379.8 ps, leaves from -12.0 to +40.9 ps of it). Repair after the tree
gave the figures below (flow, estimated parasitics).

=============================== ============= =============
Figure                          Run s9        Run s10
=============================== ============= =============
Setup WNS at SS                 -66.5 ps      -46.7 ps
Setup endpoints below 0         711           683
Hold cells after the tree       3,755         7,660 + 457
Hold at SS (slow session)       -0.1 ps       +0.4 ps
Hold at FF (fast session)       +8.8 ps       +9.7 ps
SS setup misses through hold    163           0
cells (FLW-0977)
=============================== ============= =============

The slow session found nothing to mend at SS with the slow corner's own
d_ft, the fast sessions added 453 and 4 cells off the guarded nets, and
the checks passed in both modes. Repair with both corners uses BUFx2
only, since the platform bars the HB delay cells, hence 7,660 cells
against 3,755 delay cells in run s9. Run s11 frees the HB cells for that
repair.

2. Global route
===============

The first global route converged with no overflow (M2 39.7%, M5 18.5%).
Repair on its parasitics then read -65.2 ps on 1,682 endpoints, resized
536 cells, added 49 buffers, and placed 627 hold buffers, many at SRAM
inputs (its last 400 iterations stood at 9.7 ps against the 10 ps margin
at ``u_pa3.u_macro/ce_in``). The incremental route after it stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Global routing was run again without repair (no overflow, 18 minutes).
The flow now skips repair after global routing, and the routed layout's
misses are left to a scripted stage on it.

3. Detailed route
=================

The router's first iteration ran at 10 threads as listed below, against
run s7's at 11.

============ ====================== ======================
Progress     Run s7                 Run s10
============ ====================== ======================
30%          5,747 at 9.5 min       4,719 at 7.0 min
60%          11,362 at 26.7 min     8,998 at 19.5 min
90%          14,474 at 46.3 min     11,751 at 43.3 min
100%         17,473 at 51.1 min     ended at 58 min
============ ====================== ======================

The kernel ended the router (signal 9, peak 33.2 GB) when a sign-off run
and two other OpenROAD sessions started beside it. No layout of this run
was routed, and detailed routing must run alone on this machine.
