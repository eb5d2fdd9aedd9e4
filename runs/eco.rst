.. ============================================================================
.. eco.rst                    Late change as an ECO on the routed partition
.. ============================================================================

=====================================
Late change: ECO on the partition
=====================================

The late change (a cell whose conflict exceeds 7/8 resets to unknown) is
specified in plan section 13 and kept as patches in ``eco/``. This record
follows its layout ECO (``make eco-layout``, ``eco_patch.tcl``) on the
routed partition. No ECO layout has been completed yet, so nothing here
is signed off, and the ECO's instance count against 3% has not been
taken on a routed ECO database.

1. Attempts
===========

All attempts start from the frozen partition's final database and the
changed RTL's synthesis (``make eco-synth``, the same settings as the
frozen partition).

============ ========== ==============================================
Attempt      Start      Result
============ ========== ==============================================
1            run s13    stopped at ODB-0373: a new register's scan
                        enable is a do-not-touch net of the scan-enable
                        tree
2            run s13    stopped at RSZ-3006: repair could not put a
                        buffer ahead of loads on do-not-touch cells
3            run s13    stopped at DPL-0033: frozen cells that repair
                        had upsized overlapped their neighbours
4            run s13    patch and repair done; stopped, as it should, at
                        FLW-1173 (run s13's wires were reordered)
5            run s14    ended by its memory group (12 GB) early in the
                        router's first iteration
6            run s14    ended by its memory group (16 GB) at 70% of the
                        router's first iteration (1,320 violations)
7            run s14    memory group of 22 GB; see section 3
8            run s15    route in rounds that free the held nets named
                        by the router's markers; see section 4
============ ========== ==============================================

Each stop was mended in the script: the do-not-touch flags are lifted
for the patch and set again before repair, every cell on a changed net
stays free for repair, and resized frozen cells are legalised with the
new ones and listed in ``frozen_except.toml``.

2. The patch
============

The session's own lines (attempt 7, the same as attempts 4 to 6):

::

   [INFO FLW-1101] 38692 endpoints, 5278 restructured with the same
                   function, 188 changed
   [INFO FLW-1102] 12 registers added, 131 removed by the new netlist,
                   3 numbered ones paired
   [INFO FLW-1112] 356 cells added, 111 removed, 7 nets matched by value
   [INFO FLW-1127] new cells from the nearer cm macro: median 61.1 um,
                   most 82.9 um
   [INFO FLW-1115] before repair: worst setup -238.6 ps, hold 3.3 ps
   [INFO FLW-1115] after repair: worst setup 10.4 ps, hold 3.3 ps
   [INFO FLW-1116] 763 nets changed, 0 of them still had wires

Timing here is on placement parasitics. Weaknesses read from the log:
the 131 registers that the new netlist drops are all still read by
frozen logic and stay (FLW-1105); the 12 new registers are on no scan
chain (FLW-1109); and the new cells stand a median 61.1 um from the
nearer cell-mass SRAM, not beside ``cm0`` and ``cm1`` as the plan asks.

3. Route
========

The 763 changed nets are routed among the held wires of the other
90,148 nets (``held_route.tcl``). Attempt 7's router, at 3 threads and
up to 16.6 GB, read 2,195 violations after its first iteration, 752
after the second, 347 after the eighth and 146 after the sixteenth, and
was still running when this record was written; its end, the ECO's
final stage, the instance count (``make eco-count``) and the ECO's
sign-off are not part of it. Run s14's own route ECO showed that the
router does not see every rule against held metal (one M3 corner
spacing in sign-off), so the ECO's route must also pass sign-off's
routing group.

4. Attempt 8 (run s15)
======================

The patch on run s15 gave the same figures as on run s14 (section 2):
188 changed endpoints, 356 cells added by the patch and 25 by repair
(381 in ``eco_cells.txt``), 111 removed, setup +10.4 ps after repair on
placement parasitics, and 763 changed nets. The patched database is now
saved ahead of routing (``6_0_eco_placed.odb``), so that the route runs
again on its own (``make eco-route``, ``eco_route.tcl``).

The held route was run in rounds of 16 iterations, attempt 7's best
point. The first round went from 2,040 violations after the first
iteration to 201 after the sixteenth. Its markers named 25 held nets,
which were then freed for a second round: given back their saved guides,
with their wires removed. The router stopped at once on one of them
(DRT-0218, guides not joined to the design, on a net that the partition's
route ECO had made), and, with guides drawn along the held wires
instead, on nine of them. A test that each freed net's saved guides
cover its pins passed all 25, so the run that used it was stopped before
the router read them. No freeing round is run now
(``ECO_FREE_ROUNDS = 0``).

A third run of the route stage from the saved database, with no
freeing round, was stopped in its first iteration at the end of this
pass. There is still no ECO layout, no instance count against 3% on a
routed ECO database, and no ECO sign-off. The held route's first round
reproduces exactly at 3 threads (2,040 violations after the first
iteration in both runs), so its 201 violations after 16 iterations are
the figure to beat; what the markers name beyond the 25 held nets (the
changed nets among themselves, pins and blockages) has not been read.

5. Attempt 9 (run s15): held nets over the new cells routed again
=================================================================

Attempt 8's 201 markers were read (``6_0_eco_route_drc.rpt``): 180 of
them lie in one 5 um window at about (50, 90) um, 150 are between two
changed nets, and 48 between a changed net and a held net whose M1 or
M2 metal lies over a new cell; 55 of the 120 cells in that window are
new (repair buffers ``eco_load_slew*`` among them). The held wires over
the change's cells leave their pins too little room, and the router may
not move them.

``eco_route.tcl`` now takes every held net with M1 or M2 metal or a V1
cut over a new or resized cell, or within 0.054 um of one, out of the
held set (``ECO_FREE_CROSSING = 1``, ``held_route::crossing_nets``).
Such a net loses its wire, and the global router routes it again in its
incremental mode, so that its guides are new and reach its pins (the
saved guides of attempt 8's second round stopped the router with
DRT-0218). A net is marked for the global router by taking one of its
pins off and back on; the guides of every such net are checked to
reach each of its pins before the route (FLW-1180). On run s15 this
takes in 377 held nets over 374 cells, so 1,140 nets are routed.

A first run that took in also the frozen cells on changed nets (1,920
nets over 1,359 cells) outgrew its 18 GB at a fifth of the first
iteration at 3 threads and was ended by the kernel; a second, at 3
threads with the 377 nets, was ended by the kernel for memory in its
second iteration while the top's route (``runs/top_t13.rst``) held 25
GB. The run recorded here ran at 2 threads (peak about 20.5 GB), with
its router set to 24 iterations (``ECO_ROUTE_ITERATIONS=24``):

========= ========= ========= =========
Iteration Attempt 8 Attempt 9 
========= ========= ========= =========
0         2,040     2,655
1         842       929
3         456       365
8         305       174
11        242       77
13        207       75
15        202       21
16        201       8
23        n/a       8
========= ========= ========= =========

The router ended its 24 iterations with 8 violations at two spots on M2
beside the new cells, at about (47.79, 87.88) and (42.35, 90.32) um: 6
end-of-line keep-outs and 2 metal spacings (``6_0_eco_route_drc.rpt``).
No routed net breaks the antenna rule and no cell was added for it; the
held nets then had their own wires back (FLW-1171). The ECO's final
stage (``make eco-finish``) was started on this database at the end of
this pass and had not ended; so there is still no ECO layout without
router violations, no instance count on a routed ECO database and no
ECO sign-off. The eight violations are to be mended by a further
scripted round on their two windows.
