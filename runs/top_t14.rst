.. ============================================================================
.. top_t14.rst                Top on run s18's views, to global routing
.. ============================================================================

=========================================
Run t14: top on run s18's views (record)
=========================================

Run t14 is the top of the RTL of record laid out from synthesis on the
views of partition run s18 before its slew margin (``make top-abstract
top-synth top-place top-cts top-hold top-grt`` at ``TOP_CORES = 4``, one
view a corner). It was started to judge the placement while the
partition's sign-off ran, and stopped in global routing.

1. Figures
==========

The flow's figures are listed below (one corner a session, estimated
parasitics after placement).

=============================== =====================================
Figure                          Run t14
=============================== =====================================
Cells at synthesis              52,534
Hold cells, slow func session   327
Hold cells, fast func session   2,444 (17 more in the check rounds)
Hold cells, fast shift session  6
Hold at SS / FF after sessions  +16.0 / +4.1 ps
Setup at SS after sessions      -103.9 ps, 275 endpoints
Global route                    failed, overflow 5,849 (M2 2,064, M4 3,784)
Global route wire               675,790 um
=============================== =====================================

2. Setup at SS
==============

The worst setup paths end at the enables of the unloader's flit clock
gates (``u_unloader.g_flit[1].u_flit_gate.u_icg_region8/ENA`` and its
regions): 12 logic levels from ``u_unloader.state_q[2]`` with the gate's
clock 178 ps ahead of the launching register (637.2 against 815.5 ps),
-103.9 ps. The unloader's section machine now updates the status on the
trailer's handshake at the port, and its enables pass through that
logic. Run t12 (earlier RTL) read +15.0 ps in a session of the slow
corner alone at global route.

3. Global route
===============

The router ended with 5,848 overflowing cells of the congestion report,
5,836 of them cells with no capacity, all on M2 and M4 and all over
``u_stripe0`` (x 100 to 300 um, y 0 to 150 um), whose abstract blocks
those layers. They name 21 nets. Each runs from the east edge of the
top region (x about 96 um) across ``u_stripe0`` to cells that the
placer put in the channel between ``u_stripe0`` and ``u_stripe1`` (x
about 304 um): registers, clock gates and scan enables of the top's
down queue for stripe 2 (``g_down[2].u_queue``) and the repair's wire
buffers in front of them. Run t13 routed the same floorplan without
overflow. Why the placer moved those cells there was not found. The placement is pictured in
``runs/pictures/top_t14_grt.png``.

A trial that put placement blockages over the three channels between
partitions (``top_macro_placement.tcl``) stopped in global placement:
the placer diverged (GPL-0307). The cells in the channel east of
``u_stripe0`` are so likely an overflow of the top region itself, which
run t14's synthesis fills with 52,534 cells. The trial is not kept.

4. Cause of the overflow, and run t14b
======================================

Censuses of run t14's saved databases in 10 um bands disprove the
overflow of the top region. After global placement the region's free
rows were 43.4% filled (7,263 of about 16,725 um2), below the density
target of 0.50, and 269 top cells still lay inside ``u_stripe0``'s
outline, some 164 um deep (x 200 to 274 um). Global placement starts
every cell at the core centre (x about 467 um, inside ``u_stripe1``) and
stops at 10% overflow. The cells were mostly entry registers of
``g_down[2].u_queue`` with their muxes and scan enables, whose other
pins are all top cells at x 83 to 95 um. Repair then put wire buffers on
their long nets, still inside the outline, and the legalizer moved each
cell to the nearest free row, which past x = 208 um is the channel at x
= 306 um (30 cells, the farthest 104.2 um). In run t12 the stragglers
lay at most 23 um inside and went west.

``top_cells_west.tcl`` (``POST_GLOBAL_PLACE_TCL``) now moves every top
cell whose centre lies inside a partition's outline to the top region's
east edge at its own height, except cells with a net to a partition
other than ``u_stripe0`` (865 ties at the far ends). Run t14b applied it
to run t14's ``3_3_place_gp.odb`` (266 cells, 14,638 um in all) and ran
repair, legalization, the tree, the hold sessions and global routing
from there, calling the flow's stages directly at 4 threads. Whether a
fresh global placement gives the same database was not checked.

The table compares the two runs.

=============================== ============== ==============
Figure                          Run t14        Run t14b
=============================== ============== ==============
Largest legalizer move          104.2 um       32.7 um
Cells in the channels           30             0
Global route overflow           5,849          0
Global route wire               675,790 um     661,237 um
Setup at SS after sessions      -103.9 ps, 275 -53.5 ps, 18
Hold at SS / FF after sessions  +16.0 / +4.1   +10.1 / -9.0 ps
=============================== ============== ==============

Run t14b's layer usage was M2 30.2%, M3 30.9%, M4 25.7%, M5 17.2%, M6
15.0% and M7 8.3%. Its 18 setup misses all end at the enables of the
copies of ``u_unloader.g_flit[1].u_flit_gate``: the launching
``state_q[2]`` is clocked at 706.9 ps through 18 delay buffers of the
register tree, the gate's clock pin at 540.4 ps through 15 delay buffers
of the gate tree, and the two branches part at the clock port, so no
pessimism is removed. Each copy clocks about 8 registers through two
buffers below the gate, and one OR gate drives the enables of all 16
copies over 59 x 56 um. The two hold misses at FF were not traced.
