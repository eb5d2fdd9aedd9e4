.. ============================================================================
.. top_t4.rst                 Top level from floorplan to GDS
.. ============================================================================

===============================
Run t4: top routed and streamed
===============================

Run t4 took the top from its floorplan to GDS on the synthesis of run t3,
with the partition's views written from the routed database of run s6
and its SPEF, one corner a session (``make top-abstract``).

Why the floorplan was redone
----------------------------

The detailed router of run t3 stopped with DRT-0255 on 22 nets of the two
measurement SRAMs (``u_measure_store.u_mg0`` and ``u_mg1``), after
DRT-0418 and DRT-0419 on 523 of their pins: "No routing tracks pass
through the center of Term". The SRAM's 525 pins stand 0.144 um apart on
M4, whose tracks run every 0.048 um, and the placement script had put the
macros on row boundaries, 6 nm off the track grid. The script now places
them with ``place_macro``, which moves a macro onto the tracks; a check on
the floorplan then found all 522 signal pins of each SRAM on an M4 track,
and the router of run t4 gave no DRT-0418 or DRT-0419.

Partition views
---------------

============ ============== ============
Corner       Insertion (ps) d_ft (ps)
============ ============== ============
SS           433.5          134.2
TT           320.8          105.9
FF           257.9          88.1
============ ============== ============

Against the views of the clocked database (455.0 and 134.6 ps at SS) the
routed partition's insertion is 21.5 ps shorter, and d_ft is 0.4 ps
shorter.

Figures
-------

The flow's figures in the ``flow`` mode (test ports free), at SS:

=============================== =================================================
Figure                          Value
=============================== =================================================
Clock tree                      channel registers at 679.8 ps, ``u_stripe0``'s
                                registers at 591.4 ps; nine BUFx4 offset buffers
                                put them 138.1 ps after the channel registers
                                (d_ft 134.2 ps)
WNS after the tree              -150.6 ps (scan input of an up-channel receiver,
                                ``g_up[3].u_rx.g_entry[2].word_q[57]``)
Global route                    0 overflow, 20.61% of M2 to M7, 664 mm
Detailed route                  one iteration at 11 threads, 44.7 min, peak 23.7 GB;
                                27,385 violations left
Instances                       174,863, of which 57,642 cells count for the SLVT
                                share
SLVT share                      14.58% (``make layout-check``)
Channels                        9.992 um to the top region, 10.000 um between
                                partitions (``make layout-check``)
=============================== =================================================

The router's report lists these classes after its one iteration:

::

     9532 violation type: Lef58EolKeepOut
     8986 violation type: Recheck
     3621 violation type: Short
     2594 violation type: Metal Spacing
     1850 violation type: Lef58SpacingEndOfLine
      633 violation type: Lef58CutSpacingTable
      169 violation type: Cut Short

As in run s6, the router ran a single iteration
(``DETAILED_ROUTE_END_ITERATION = 0`` on the command line) so that the
top reached GDS in this pass; later iterations would clear most of these.
The final stage merged the partition's GDS of run s6 into the top's.

.. image:: pictures/top_t4_routed.png

The picture (``make picture``, wires hidden) shows the top region at the
west end with the two measurement SRAMs at the north and south edges, the
top's cells filling the region and the channels, and the four partitions
as abstracts.
