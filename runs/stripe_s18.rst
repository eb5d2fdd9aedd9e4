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
(HB4xp67, 127.9 ps). Hold misses at SS on 16 endpoints (-31.3 ps, the
worst ``u_feedthrough.east_up_credit[1]``, a west-input path against the
spine's d_ft) and at FF on 5 (-11.4 ps), which swaps do not reach. These
are the paths that the route ECO mends with delay cells (runs s12 to
s15). ``make stripe-route-eco`` was started and stopped unfinished at the
end of the session, so run s18 has no final views, no sign-off run and
no utilization or hold-cell census after routing.
