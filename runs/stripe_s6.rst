.. ============================================================================
.. stripe_s6.rst              Partition from synthesis to GDS
.. ============================================================================

=====================================
Run s6: partition clocked and routed
=====================================

Run s6 took the partition from synthesis to GDS with the 12-bit discard
count (the RTL at freeze), scan segments stitched by location, the SRAM
clock pins on the register tree and the spine kept out of the tree. Three
clock tree attempts on the placement of run s5 came first and decided the
settings.

Attempt one joined every SRAM clock pin to the single tree leaf whose path
named the root net ``clk``, because the tree builder had split the root
into a macro tree and a register tree. Skew read 786 ps and hold
-767 ps. The SRAM pins now go to the nearest leaf below their original
net, whichever branch it is on.

Attempt two gave 428 ps of setup skew between the clock gates and the
registers:

::

     563.93 source latency e_rst_n$_DFF_P_/CLK ^
    -158.41 target latency u_update.u_pipeline_gate.u_icg/CLK ^

The tree builder puts the 61 clock gates on its macro tree, close to the
root, and balances every branch to the deepest gated tree (3,946 flops
behind the update pipeline's gate). Gate enables then lose up to 400 ps,
and the worst path is the resampler's pipeline gate enable (-139 ps). This
is the largest class of setup violation and is left open. Repair of all
899 endpoints made no progress on it in 20 minutes, so placement and tree
repair take the worst tenth.

The same attempt showed 15,606 hold buffers and -318 ps of hold on every
east output. The east budgets then took the partition's insertion as one
number, measured at the slow corner, and the fast corner's hold check
used it too. Every east budget now counts from the mean register clock at
each corner through a reference pin, with d_ft added only where it
tightens the budget (specification section 10.2), and hold after the
tree fell to -76 ps.

Each scan segment ends in a lockup latch that opens on the falling edge,
so the scan outputs carry half-cycle paths (-472 ps in attempt one). They
are timed for setup in ``shift`` only.

The figures of run s6 are listed below, from the flow's reports (WNS and
TNS at SS, hold at FF, ``flow`` mode with the test ports free).

=============================== ============== ============== ==============
Figure                          Placed         Clock tree     Global route
=============================== ============== ============== ==============
Cells at synthesis              77,374
Cells                           81,131
Utilization                     51.6%
WNS (ps)                        -27.3 (ideal)  -139.8
TNS (ns)                        -1.37          -43.9
Worst hold (ps)                 -12.6 (ideal)  -76.1
Hold buffers                                   15,260
SLVT share                      7.3%
Overflow                                                      0
Usage M2 to M6                                                29.4%
Wire length                                                   958 mm
=============================== ============== ============== ==============

Repair after global routing took over 40 minutes on the scan hold paths
and did not move the worst setup path, so it was skipped. Detailed
routing needed about 40 minutes for its first iteration at 8 threads
(27,132 violations left) and over 50 for the second, which would not
have ended in the time of this pass. The database was therefore routed
with one router iteration at 15 threads (``DETAILED_ROUTE_END_ITERATION
= 0`` on the command line), which leaves the 27,132 violations of the
first iteration in the layout. The router's report lists the classes below
(26,692 entries, of which 10,000 are regions left for a recheck). Routed
timing has not been read yet. The final report extracted the layout and
wrote the GDS; its own drop analysis, with the flow's default power and
supply sources, reads 9.64% on VDD and 9.83% on VSS.

::

    10000 violation type: Recheck
     8108 violation type: Lef58EolKeepOut
     3618 violation type: Short
     2795 violation type: Metal Spacing
     1436 violation type: Lef58SpacingEndOfLine
      584 violation type: Lef58CutSpacingTable
      149 violation type: Cut Short


The remaining hold misses after the tree are scan paths from one flop's
output to the next flop's scan input, between flops on leaves up to 90 ps
apart (``u_update.queue_q[137]/SI``, -57 ps at FF). Stitching by location
ignores the tree's leaves, and reordering each band by leaf after the
tree is the planned fix.

The routed layout's timing, drop, DRC and LVS as the sign-off command
reads them are in the record of the first whole sign-off runs (setup
-162.6 ps at SS, hold -89.0 ps at SS and -64.2 ps at FF, 15,542 router
violations, static drop 0.76%).
