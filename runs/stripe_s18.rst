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

Run s18's detailed route was started from the global route at 14 threads.

