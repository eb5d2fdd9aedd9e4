.. ============================================================================
.. top_t13.rst                Top with its scan legs reordered by clock leaf
.. ============================================================================

=====================================================
Run t13: top scan legs reordered by clock leaf
=====================================================

Run t13 is run t12's placement (density 0.50, the partition's
global-route reserve) taken through the tree, the hold sessions and
global routing again, with the top's 33 scan legs reordered by clock leaf
after the tree (``top_scan_reorder.tcl``, ``SCAN_TREE_WEIGHT = 20`` as in
the partition). Its first pass stopped in the tree step at EST-0104
(repair read the parasitics of nets that the reorder had rewired); the
reorder now estimates them again.

1. Reorder
==========

The tree step's own lines:

::

   [INFO FLW-1014] reordered 11612 scan flops in 33 segments: 11377
                   moved, 10296 scan inputs rewired, 0 buffers removed,
                   0 lockup latches moved to their last flop's leaf,
                   9 synchronizers kept in pairs
   [INFO FLW-1015] leaf changes along the segments: 8893 before, 3373
                   after; flop to flop distance 17474 um before, 38562
                   um after

Each leg now changes leaf about once for each leaf that it holds (chain 0's
return leg: 296 changes before, 123 after, over 124 leaves). The outbound
legs' lockup latches keep the leaf that the tree gave them: the top's
gates are split by region, so a latch and its leg's last flop can hang
from two gates of one enable, which the partition's check (FLW-1018)
refused on the first trial. The top's own stop on a leg that feeds no
scan input (FLW-1020) was seen to fail on a bad input: chain 0's entry
given as the clock net.

2. Hold
=======

=========================== ============ ============ ===========
Session                     Hold before  Hold after   Cells added
=========================== ============ ============ ===========
slow, func                  -47.1 ps     +0.2 ps      320
fast, func                  -31.8 ps     +13.9 ps     2,296
fast, shift                 +13.9 ps     +14.1 ps     4
slow check, func            +36.6 ps     +36.6 ps     0
slow check, shift           +36.6 ps     +36.6 ps     0
=========================== ============ ============ ===========

443 endpoints missed hold at SS before the slow session (run t12:
1,204), and 355 at FF before the fast one. No setup miss at SS passed a hold cell, so the
check rounds removed nothing, and setup at SS reads +9.3 ps. Of the 2,620
hold cells, 1,924 still lie on scan-input paths (run t12: 7,530 of
8,173).

3. Global route
===============

No overflow. Usage by layer: M2 30.3%, M3 30.8%, M4 25.8%, M5 17.2%, M6
14.9%, M7 8.7% (run t12: 29.4, 30.6, 25.1, 17.1, 14.2 and 8.2%), since
the longer scan wire (+21 mm) outweighs the removed cells' pins.

Cell area and signal pins in 10 um bins of the top region (x below 100
um; every bin that holds a cell), read from the databases after global
routing:

=============================== ============ ============ ============
Item                            Run t9       Run t12      Run t13
=============================== ============ ============ ============
Cells west of x = 110 um        66,646       66,964       61,412
Their area                      9,729 um2    9,813 um2    9,246 um2
Fullest bin                     91.9%        75.1%        70.9%
Bin at the 90th percentile      83.0%        69.7%        64.1%
Bins above 70%                  67           17           1
Signal pins, 90th percentile    1,782        1,482        1,397
=============================== ============ ============ ============

The picture ``runs/pictures/top_t13_grt.png`` shows the placement after
global routing (wires hidden): the top region is filled to its corners.

4. Detailed route
=================

``make top-detail-route TOP_CORES=10``, with no other large job beside
it for most of the run. The first iteration took 1 h 02 min and left
20,515 violations (run t12: 19,473 in 1 h 11 min), with a peak of 24.3
GB:

============== ====== ====== ====== ====== ====== ====== ====== ======
Class          M1     M2     M3     M4     M5     M6     Vias   Total
============== ====== ====== ====== ====== ====== ====== ====== ======
eolKeepOut     0      5,478  543    1,028  126    6      0      7,181
Recheck        22     3,457  2,245  691    127    14     0      6,557
Short          0      1,225  403    350    278    22     91     2,370
Metal spacing  48     452    1,298  530    306    9      0      2,643
EOL            0      801    123    201    23     2      0      1,150
Cut spacing    0      0      0      0      0      0      614    614
============== ====== ====== ====== ====== ====== ====== ====== ======

The totals include one recheck and one short on M7. The progress steps
were those of run t12 within 6% (4,849 at 30%, 11,579 at 70%, 13,958 at
100% before the last count). So the 5,553 fewer hold cells did not cut
the router's first-iteration work: the reorder's 21 mm of added scan
wire lies in the same rows, and the violations stay end-of-line
keep-outs and rechecks at M2 pin access. The route was stopped in its
second iteration at the end of this pass; no routed top exists.

5. Complete detailed route
==========================

Run t13's global route was routed again in a later pass from the same
``5_1_grt.odb``, ``make top-detail-route TOP_CORES=12``, alone on the
machine but for the ECO's held route at 2 and 3 threads. The first
iteration repeated the earlier run's counts step for step (20,515
violations), and the router ended with none after 23 iterations in
4 h 38 min (peak 28.6 GB; log ``5_2_route.log`` of the run):

========= ========== ======== ========= ========== ========
Iteration Violations Time     Iteration Violations Time
========= ========== ======== ========= ========== ========
0         20,515     1 h 02   5         298        1 min
1         2,758      1 h 42   10        209        1 min
2         1,640      51 min   15        122        1 min
3         398        29 min   18        84         1 min
4         319        8 min    22        0          under 1 min
========= ========== ======== ========= ========== ========

The wires total 547,262 um with 634,396 vias. The second iteration
(1 h 42 min) is where the earlier passes stopped, at 20% to 30% of it;
the end-of-line keep-outs at M2 pin access that those records name as
the top's routing problem were cleared by the router's own iterations,
as in the partition's route (run s12: 23,429 after the first iteration,
0 after the fifth). The causes worked in runs t12 and t13 (density,
layer reserve, scan order) brought the first iteration from t4's and
t10's 27,276 to about 20,000; whether the route would have ended
without them was not tried.

The picture ``runs/pictures/top_t13_routed.png`` shows the routed top
with the wires of M2 to M6 drawn (M6 carries the grid's straps over the
partitions).


6. Post-route and final stages
==============================

``make top-post-route`` (one corner and mode a session on extracted
parasitics, fixes by Vt swaps): setup at SS in func -11.5 ps on 9
endpoints before, +7.9 ps after 18 swaps (worst path into
``u_unloader.g_flit[0].data_q[110]`` behind a four-buffer fan-out tree
of ``g_up[0].u_rx.read_index_q[1]``); SS shift +4,406.6 ps; hold +26.9
ps at SS and +8.1 ps at FF in both modes; 15 slow-net drivers swapped
faster, no slew miss left at SS in the flow's check. ``make top-final``
wrote the final database, SPEF and GDS. Its stock report reads a drop
of 5.13% on VDD at the slow corner with the flow's own source model,
which is not the sign-off's (the command's ir group, with the assumed
bump feed, was not run on this run).

``make flat-timing`` with run s15's partition: the session at SS in
func reads setup -195.6 ps, all on the crossing into ``u_stripe0``,
from the lockup latch of the top's scan leg 15 into ``u_stripe0``'s
``u_down.owed_q[3]``; hold +13.1 ps, crossings +79.8 ps. The top SDC's
false path to the partitions' ``w_scan_in`` pins names hierarchical
pins that the flat netlist does not offer as endpoints (STA warning
1551), so this session times shift-only paths at the functional clock.
The session at FF in func passes (setup +158.4 ps, hold +0.9 ps,
crossings hold +23.5 ps), and the one at SS in shift passes (hold +16.3
ps); the one at FF in shift was not run to its end.

``signoff run signoff/dog_top.toml --only routing`` on this run (27
min at 4 cores): the routing group finds no violation; its one failing
item was the pending row ``dog_top:routing``, which nothing failed
under, and the row is removed (``runs/signoff_dog_top_t13_routing.log``).

7. Sign-off
===========

A first whole ``signoff run signoff/dog_top.toml`` on this run (6
cores) passed every group that it finished except gatesim and five items
that only asked for pending rows to go (slack, electrical, clocks, lvs
and, earlier, routing): nothing failed under them any more. Gatesim
failed in all 24 runs at time 0, on the resampler's capture check in the
partitions' RTL (``runs/closure.rst``, section 8); the check now starts
at the first reset, and ``--only design,gatesim`` then passed 24 of 24.
The run was stopped in its drc group, with 113 of 452 windows done
(``runs/signoff_dog_top_t13_run1_stopped.log``), and the pending rows of
the top were removed.

The second whole run (9 cores, ``--record``) on the same database read:

=================== ========= ========= =========
Setup WNS (ps)      SS        TT        FF
=================== ========= ========= =========
func                +7.9      +155.4    +211.3
shift               +4,406.6  +4,585.8  +4,684.4
=================== ========= ========= =========

Hold WNS is +13.6 ps at SS, +13.5 ps at TT and +7.9 ps at FF, the same
in both modes. The static drop with the assumed bump feed is 0.75% on
VDD (5.27 mV) and 0.83% on VSS (5.81 mV); with the partition's own
0.79% and 0.75% (run s15) the sums are 1.54% and 1.58% against 3%.
Routing, LVS, electrical, clocks, gatesim, mutants, rtl and ir pass, and
drc finds nothing beyond a stock block's on 452 of the die's 2,256
windows (1,375,367 markers in 18 rules that stock blocks break too, not
judged). The run failed only ``levels``: it read the report of an
earlier run of the partition (``build/signoff/dog_stripe_s15``), written
before the RTL checks changed, and refused it as out of date
(``runs/signoff_dog_top_t13_run2.log``). The partition's rerun on the
changed RTL is SIGNOFF PASS (``runs/signoff_dog_stripe_s15b.log``), and
the top's configuration now names its report; ``--only levels`` then
passed.

The third whole run (11 cores, ``--record``) on the same database is
SIGNOFF PASS with 30 groups passed and the figures above
(``runs/signoff_dog_top_t13.log``; 1 h 48 min, the drc group the last
to end, at 1 h 43 min). Power at TT is 550.8 mW with the four partitions.
