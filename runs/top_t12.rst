.. ============================================================================
.. top_t12.rst                Top placed again at a lower density
.. ============================================================================

=====================================================
Run t12: top placement, hold and global route again
=====================================================

Run t12 placed the top again from its floorplan, with the cause of runs
t10 and t11 in view: the router's work lay in the top region west of
x = 100 um (run t4's markers, 95% there), where run t9's placement had
packed the middle of the region and left its four corners empty. It used
the partition's views of run s13 (the same outline and pins as run s15's,
written one corner a session).

1. Placement
============

Two settings changed (``flow/dog_top/config.mk``):

- ``PLACE_DENSITY`` 0.65 to 0.50, near the region's mean fill. The
  partition places at 0.55.
- ``PRE_GLOBAL_ROUTE_TCL`` = ``grt_layers.tcl``: the partition's
  global-route reserve by layer (0.50, 0.35, 0.25, 0.10, 0.10 on M2 to
  M6; M7 keeps the platform's 0.25). Run t9's global route reports a
  global adjustment of 0% and the full capacity on every layer.

The first pass stopped in legalisation (DPL-0036): the global placer had
left 22 cells that drive ``u_stripe0``'s west pins up to 23 um inside the
partition's outline, beyond the legalizer's default reach of 500 sites.
``DETAIL_PLACEMENT_ARGS = -max_displacement {1000 100}`` lets them reach
free rows west of the endpoint channel; the largest move was 73.7 um, the
mean 0.3 um.

Cell area and signal pins in 10 um bins of the top region (x below 100
um; every bin that holds a cell, 171 in run t9 and 180 in run t12), read
from each run's database after global routing:

=============================== ============ ============
Item                            Run t9       Run t12
=============================== ============ ============
Cells west of x = 110 um        66,646       66,964
Their area                      9,729 um2    9,813 um2
Fullest bin                     91.9%        75.1%
Bin at the 90th percentile      83.0%        69.7%
Bins above 70%                  67           17
Signal pins, fullest bin        1,934        1,630
Signal pins, 90th percentile    1,782        1,482
=============================== ============ ============

At global placement the region's bins read 42 to 52% in run t12, the
corners included, against 55 to 65% in the middle and about 1% in the
corners in run t9.

2. Hold sessions
================

=========================== ============ ============ ===========
Session                     Hold before  Hold after   Cells added
=========================== ============ ============ ===========
slow, func                  -63.5 ps     +0.1 ps      1,081
fast, func                  n/a          -9.8 ps      7,089
fast, shift                 -9.8 ps      -9.8 ps      3
=========================== ============ ============ ===========

The slow check then stopped (FLW-0977): 16 setup misses at SS, -69.9 ps,
passed one delay cell, ``hold14581``, which the fast session had put on a
net of side paths. The guard of the fast session holds only the pins of
each endpoint's worst path within 150 ps at SS, and this net lay on none.
The check now takes such cells out again, adds the pins of every path
that passed them to the guard and runs the fast session again, in rounds
that end when a check removes nothing (``top-hold-check``). The first
rerun put another cell on a side path (``hold18608``, 27 misses, -78.9
ps); after its removal the fast session added nothing, and the checks
read:

=========================== ======================================
Check                       Result
=========================== ======================================
slow, func                  hold +5.5 ps, setup +9.0 ps
fast, func                  hold -9.8 ps on one endpoint
=========================== ======================================

3. Global route
===============

No overflow. Usage by layer after the reserve:

======= ======== ========
Layer   Run t9   Run t12
======= ======== ========
M2      22.3%    29.4%
M3      25.1%    30.6%
M4      24.0%    25.1%
M5      15.4%    17.1%
M6      16.3%    14.2%
M7      7.8%     8.2%
======= ======== ========

The stock repair after global routing, with both corners loaded, reads
-47.1 ps at ``u_stripe2/e_x_in_valid`` (209 endpoints left), a forwarded
clock's path whose latency mixes the corners in such a session. A session
with the slow corner alone, on the same database with placement
parasitics, finds no setup miss: the worst are the enables of the
up-channel receivers' entry gates at +15.0 ps, and the partitions' links
have 271 ps.

4. Detailed route
=================

``make top-detail-route TOP_CORES=10``, beside the partition's ECO route
(3 threads). Pin access took 6 min 43 s. The first iteration took 1 h 11
min and left 19,473 violations (runs t10 and t11: 27,276), with a peak of
25.2 GB (run t11: 25.7 GB at 13 threads); the totals include one recheck
on M7:

============== ====== ====== ====== ====== ====== ====== ====== ======
Class          M1     M2     M3     M4     M5     M6     Vias   Total
============== ====== ====== ====== ====== ====== ====== ====== ======
eolKeepOut     0      5,076  603    917    129    3      0      6,728
Recheck        13     3,343  2,164  662    133    7      0      6,323
Short          0      1,159  411    296    275    12     94     2,247
Metal spacing  51     397    1,246  528    310    12     0      2,544
EOL            0      713    145    192    22     1      0      1,073
Cut spacing    0      0      0      0      0      0      558    558
============== ====== ====== ====== ====== ====== ====== ====== ======

The progress steps were more even than run t11's (4,412 at 10%, 8,322 at
40%, 13,150 at 100% before the last count), but the second iteration
ran slowly: 20% in 30 minutes at 14,346 violations. It was stopped there,
since it could not end in this pass, to rebuild the top on the cause
below. No routed top exists from run t12.

5. Hold cells on scan paths
===========================

Of the 8,173 hold cells in run t12's global route, 7,530 drive, directly
or through other hold cells, a flop's scan input (read from the
database); the other 643 lie on functional paths. The top's chains are
stitched by location before the tree, so neighbouring flops of a leg hang
from different leaves of its 634 split clock gates, and the fast corner's
skew between those leaves is repaired with delay cells, as in the
partition before its reorder (run s6: 15,260 hold buffers). The legs are
now reordered by leaf after the tree (``top_scan_reorder.tcl``, through
the partition's ``scan_reorder.tcl``). On run t12's tree the reorder
took the leaf changes along the 33 legs from 8,893 to 3,373, for a scan
wire length of 38,562 um against 17,474 um. Run t13 carries it.
