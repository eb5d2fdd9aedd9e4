.. ============================================================================
.. stripe_s9.rst              Partition hold by corner and route capacity
.. ============================================================================

==================================================
Run s9: hold one corner a session, layer capacity
==================================================

Run s9 took run s8's placement through the clock tree with the balance
target at the mean register clock, setup repair alone after the tree, and
hold repaired in sessions of one corner each with that corner's d_ft
(make stripe-hold). Global routing took new capacity adjustments by
layer. The run was stopped in global-route repair, and run s10 replaced
it.

1. Clock tree
=============

The balance step delayed 178 leaves with 192 buffers, against 2,329 in
run s8, and the leaves ended from -11.9 to +38.2 ps of the mean. Setup
after repair was -66.5 ps on 711 endpoints (TNS -17.8 ns). The worst
endpoints are the enables of the resampler's pipeline gates, then
arithmetic cones of the resampler and the counter bank.

The gates' clock pins arrive 75 to 108 ps ahead of their own registers
(``u_icg_region3``: 246.8 ps at the gate, 354.2 ps at its 36 registers),
and the ICG's enable setup is 47.5 ps at SS. The worst enable path runs
22 cells from ``u_resample.base_q`` through the compares of
``expand_last``:

.. code-block:: text

   397.13 ^ u_resample.base_q[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
  1171.09 ^ u_resample.u_pipeline_gate.u_icg_region21/ENA (ICGx4_ASAP7_75t_L)
  1174.46 ^ u_resample.u_pipeline_gate.u_icg_region21/CLK (ICGx4_ASAP7_75t_L)
   -47.48   library setup time
   -66.52   slack (VIOLATED)

The gates' registers are not early, so the balance step has nothing to
move above a gate. Run s10 takes the SLVT gate (enable setup 36 ps), and
the cones are for the RTL.

2. Hold
=======

The sessions ran as listed below (fast corner with a 10 ps margin, slow
corner mending to 0; the fast session kept off the 13,865 nets within
60 ps of setup at SS).

=================== ============ ============ ======================
Session             Hold before  Hold after   Cells added
=================== ============ ============ ======================
slow, func          -130.8 ps    -0.1 ps      891
fast, func          -31.8 ps     +8.8 ps      2,855
fast, shift         +8.8 ps      +10.0 ps     9
slow check, func    +0.6 ps      +0.6 ps      0 (stopped, FLW-0977)
=================== ============ ============ ======================

The check stopped the run: 163 setup misses at SS passed hold buffers,
all of them ``HB4xp67_ASAP7_75t_R`` (worst -50.8 ps). The delay cell
gives 38 to 62 ps at FF and 75 to 130 ps at SS, so a 60 ps guard let it
onto paths with more slack than that. 3,755 hold cells against run s8's
12,831 show that the fast corner's d_ft was the cause of most of s8's.

Run s10 repairs hold with both corners loaded, so that repair sees setup
at SS, and the SDC gives the west inputs' minimum the fast corner's d_ft
in such a session. The one-corner sessions then mend and check the slow
corner's own d_ft.

3. Global route
===============

Run s7's first detailed-route iteration had left 16,411 violations on M2
and 7,238 on M3 against 462 on M5. The global route now reserves 0.50 of
M2, 0.35 of M3, 0.25 of M4 and 0.10 of M5 and M6 (grt_layers.tcl), in
place of 0.25 on every layer. It converged after four extra iterations
with no overflow, and M2's demand fell as listed below.

======== ================ ================
Layer    Run s7 demand    Run s9 demand
======== ================ ================
M2       288,953          223,180
M3       445,681          383,429
M4       322,351          334,038
M5       147,426          204,229
M6       173,417          228,371
Total    1,377,828 (29%)  1,373,247 (30%)
======== ================ ================

Repair after global routing stayed at -68.2 ps at a gate enable for 900
iterations and was stopped. Detailed routing was not run.
