.. ============================================================================
.. integration.rst            Khamsin-DOG chip integration notes
.. ============================================================================

=============================
Khamsin-DOG integration notes
=============================

1. Design
=========

Khamsin-DOG is delivered as one hard block, ``dog_top``, of 934 x 230.31 um
in ASAP7. It holds four placed copies of the hardened partition
``dog_stripe`` (``u_stripe0`` to ``u_stripe3``) and the top logic with its
two measurement SRAMs. The block is a 4:1 strip that sits between the radar
DSP cluster to the north and the vision accelerator to the south, with its
west end beside the DMA. It runs on the fabric clock ``clk`` at 1.0667 GHz
and on the register ring's ``ring_clk`` at 200 MHz. Each figure in these
notes names the run that measured it.

2. Floorplan
============

2.1 Regions
-----------

The strip is divided along x as listed below. Every partition spans the
strip's height and is placed unrotated (R0) on the top's core, which starts
at y = 2.16 um.

=================== ===================== =========================================
Region              x (um)                Contents
=================== ===================== =========================================
Top region          0 to 100              top logic, SRAMs ``mg0`` and ``mg1``
Top channel         100 to 110            top wiring to ``u_stripe0``
``u_stripeK``       110 + 206 K, 196 wide partition K, K = 0 to 3
Channels            10 between copies     wiring between facing partition pins
East margin         924 to 934            top wiring only
=================== ===================== =========================================

Partitions route on M1 to M6. The top routes its signals on M1 to M7 and
uses M7 only in the top region, the channels and the east margin. M8 and
M9 carry power only.

2.2 Edges
---------

The strip's edges carry the signals below. The east edge has no pins.

====== ===== ================================================================
Edge   Layer Signals
====== ===== ================================================================
West   M4    tile streams, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
             ``scan_in`` and ``scan_out``
North  M5    ring input and its clock and reset, near the west end
South  M5    ring output, near the west end
====== ===== ================================================================

3. Pins
=======

3.1 Top pins
------------

The west pins stand on M4 tracks, one pin every five tracks (0.24 um) with
six tracks between groups, and ``clk`` lies on the strip's centre line. The
ring pins stand on M5 tracks near x = 12 um, also five tracks apart. The
groups are listed below in their order along each edge, with the positions
of the layout of run t13 (the same as run t4's).

====== ================ ================================================= ===== =====================
Edge   Group            Pins in order                                     Count Position (um)
====== ================ ================================================= ===== =====================
West   scan input       ``scan_in[0]`` to ``scan_in[16]``                 17    y = 182.17 to 178.33
West   input stream     ``s_axis_tile_tdata[255]`` to ``[0]``,            259   y = 177.80 to 115.88
                        ``s_axis_tile_tvalid``, ``s_axis_tile_tlast``,
                        ``s_axis_tile_tready``
West   clock and test   ``rst_n``, ``clk``, ``scan_en``, ``test_mode``    4     ``clk`` at y = 115.12
West   output stream    ``m_axis_tile_tready``, ``m_axis_tile_tvalid``,   259   y = 114.11 to 52.19
                        ``m_axis_tile_tlast``, ``m_axis_tile_tdata[0]``
                        to ``[255]``
West   scan output      ``scan_out[0]`` to ``scan_out[16]``               17    y = 51.66 to 47.82
North  ring input       ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,  11    x = 11.96 to 14.36
                        ``ring_in_data[0]`` to ``[7]``
South  ring output      ``ring_out_valid``, ``ring_out_data[0]`` to       9     x = 11.96 to 13.88
                        ``[7]``
====== ================ ================================================= ===== =====================

3.2 Partition pins
------------------

The partition's pins lie on its west and east edges only, on M4, each
0.4 x 0.024 um, one every two tracks (0.096 um) with six tracks between
groups. ``w_clk`` and ``e_clk`` lie on the partition's centre line at
y = 114.0 um, and the pins span y = 53.14 to 174.96 um. An east pin takes
the y of the west pin that it faces, so the east edge of ``u_stripeK``
meets the west edge of ``u_stripeK+1`` across its channel with straight
wires. The west groups are listed below from north to south with their
east partners. Each channel j occupies bits 128j+127 to 128j of ``data``,
bit j of ``valid`` and ``credit`` and bits 3j+2 to 3j of ``kind``.

==================== =============================================== ===== =======================================
West group           Pins in order                                   Count Facing east pins
==================== =============================================== ===== =======================================
scan input           ``w_scan_in[0]`` to ``[15]``                    16    ``e_scan_out[0]`` to ``[15]``
down channels 3 to 0 per channel: ``w_dn_data`` from its top bit,    532   ``e_dn_*`` of channels 2 to 0, none
                     ``w_dn_valid``, ``w_dn_kind``, ``w_dn_credit``        for channel 3
exchange input       ``w_x_in_data[63]`` to ``[0]``,                 67    ``e_x_out_*``
                     ``w_x_in_valid``, ``w_x_in_mark``,
                     ``w_x_in_credit``
clock and test       ``w_scan_en``, ``w_rst_n``,                     4     ``e_scan_en``, ``e_rst_n``, ``e_clk``,
                     ``w_clk``, ``w_test_mode``                            ``e_test_mode``
exchange output      ``w_x_out_data[63]`` to ``[0]``,                67    ``e_x_in_*``
                     ``w_x_out_valid``, ``w_x_out_mark``,
                     ``w_x_out_credit``
up channels 0 to 3   per channel: ``w_up_data`` from its top bit,    532   ``e_up_*`` of channels 0 to 2, none
                     ``w_up_valid``, ``w_up_kind``, ``w_up_credit``        for channel 3
scan output          ``w_scan_out[0]`` to ``[15]``                   16    ``e_scan_in[0]`` to ``[15]``
==================== =============================================== ===== =======================================

The west edge carries 1,234 pins and the east edge 968. ``u_stripe0``'s
west pins face the top's channel, and the top drives and receives them as
a west neighbour would. Channel 3 of ``u_stripe1`` to ``u_stripe3`` and
the exchange links at both ends of the row are tied idle by the top, and
the east pins of ``u_stripe3`` are left open except its scan loopback.

4. Clocks
=========

4.1 Entry
---------

``clk`` enters on the west edge at the centre line and drives the top's
tree. Buffers in front of ``u_stripe0``'s ``w_clk`` place that partition's
mean register clock d_ft after the mean of the top's channel registers at
the slow corner, as a west neighbour's spine would. Each partition carries
a spine of three BUFx12f cells on M5 along its centre line from ``w_clk``
to ``e_clk``, its tree taps the first spine buffer near the west edge, and
``u_stripeK+1`` takes its clock from ``e_clk`` of ``u_stripeK``. Each copy's
registers are therefore d_ft later than those of its west neighbour.
``ring_clk`` enters on the north edge and clocks the register ring and
the ring side of the two handshakes.

The constraints describe the spine with a generated clock on each
``e_clk``: ``clk_fwd`` in the partition's SDC, and ``clk_fwd0`` to
``clk_fwd2`` on ``u_stripe0/e_clk`` to ``u_stripe2/e_clk`` in the top's.
The partition's view carries ``w_clk`` to ``e_clk`` as one positive-unate
combinational arc.

4.2 Insertion and spine delay
-----------------------------

The spine delay d_ft below is, at each corner, the larger of the
partition's views of run s7 (clocked database, estimated parasitics) and
of run s15 (routed, extracted). The partition budgets take it at each
corner, and the flow takes the slow corner's value.

====== =========== ======================================
Corner d_ft (ps)   Use
====== =========== ======================================
SS     136.1       sign-off at SS and the flow
TT     106.5       sign-off at TT
FF     88.8        sign-off at FF
====== =========== ======================================

The insertion L from ``w_clk`` to the partition's mean register clock was
read from the views listed below. The hand-off writes both figures again
from the handed-off database into the partition's clock file of each
corner (section 9).

============================== ========== ========== ==========
Figure                         SS         TT         FF
============================== ========== ========== ==========
L (ps), run s6 routed, SPEF    433.5      320.8      257.9
d_ft (ps), run s6 routed       134.2      105.9      88.1
L (ps), run s7 clocked         348.0      261.0      211.5
d_ft (ps), run s7 clocked      136.1      106.2      88.1
L (ps), run s13 routed         331.7      250.3      204.0
d_ft (ps), run s13 routed      135.1      106.5      88.8
============================== ========== ========== ==========

The partition of record, run s15, has run s13's spine. Its route ECOs
after run s13 added one buffer at a clock leaf that drives SRAM clock
pins (run s14), and its views were not written again.

At the top, the tree of run t6 put the mean clock of the top's ``clk``
registers at 644.3 ps (11,260 clock pins) and that of the ``ring_clk``
registers at 184.7 ps (341 pins), as the flow estimated it after the tree.
Run t4 clocked ``u_stripe0`` 138.1 ps after the channel registers with nine
offset buffers, against the 134.2 ps d_ft of its partition views, and run
t5 145.8 ps with eight, against 136.1 ps.
The sign-off command read a clock latency of 445.0 ps at SS for the
partition of run s6 and 659.9 ps for the top of run t4.

5. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronized by two stages in each domain that it clears, and every other
register resets synchronously. The reset reaches the row through one
register of the top and one of each partition, so ``u_stripeK`` leaves
reset K + 2 ``clk`` cycles after the rest of the top (specification,
section 7.2). The minimum lengths below cover the synchronizers, the partition
stages and the other domain's synchronizer.

================ =================== =========================================================
Reset            Minimum low         Effect
================ =================== =========================================================
``rst_n``        32 ``clk`` cycles   clears the ``clk`` domain and aborts any tile, and keeps
                                     the ring registers and the committed set
``ring_rst_n``   4 ``ring_clk``      clears the ring and its registers, and lets a tile in
                 cycles              progress finish with its configuration
================ =================== =========================================================

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tile_tready`` and ``m_axis_tile_tvalid`` are low from the third
``clk`` edge after ``rst_n`` falls, and ``s_axis_tile_tready`` stays low
in the first cycle after it rises. Ring bytes are taken from the third
``ring_clk`` cycle after ``ring_rst_n`` rises. The constraints bound each
reset pin to every first synchronizer stage by one ``clk`` period and
carry no hold check there.

6. Supply feed
==============

The grid of ``dog_top`` reaches the partitions through their M6 pin straps
and is fed from above through M9. The specification gives no bump map, so
the drop analysis assumes the feed below. A chip bump plan must provide
the same feed, or the drop must be analysed again with the chip's bumps.

=============== ==========================================================
Item            Value
=============== ==========================================================
Pitch           51.5 um in x and 46.06 um in y
Columns         x = 1.983 + 51.5 k, k = 0 to 18, one over each
                partition's centre line and one over each channel
Rows            y = 23.03 + 46.06 j, j = 0 to 4
Arrangement     VDD and VSS alternate along rows and columns (48 VDD,
                47 VSS)
Pad             16 um square on M9, joined to the straps of its net
Analysis points each pad's M8 and M9 crossings of its net, 417 VDD and
                411 VSS, under ``power.sources`` in the top's sign-off
                configuration
=============== ==========================================================

The strip draws 550.8 mW at TT in the sign-off run of run t13, which is
787 mA a rail, and each partition draws 182 mA (127.6 mW, run s15).
The specification allows 3% of static drop a rail, divided as 1% for the
partition and 2% for the top. The drops with this feed are listed below.
The top's figures come from the sign-off command's drop check on the
routed top of run t13, and the partition's from its own grid with ideal
supplies at its M6 pins (run s15). ``make ir-check`` sums them.

=========================== ======= =======
Level                       VDD (%) VSS (%)
=========================== ======= =======
Top, with the bumps above   0.753   0.830
Partition                   0.793   0.754
Sum                         1.547   1.583
=========================== ======= =======

7. Scan and test
================

Every flip-flop is a scan flop, and the block has 17 chains. Chains 0 to 15
shift on ``clk`` and run from ``scan_in[n]`` through the top's outbound leg,
the eastbound segments of the four partitions, the westbound segments and
the top's return leg to ``scan_out[n]``. Chain 16 holds the ``ring_clk``
flops of the top. The lengths of runs s6 and t3 are listed below.

=================== =============================== ==============
Chain               Flops                           Lockup latches
=================== =============================== ==============
Partition segment   564 (578 and 579 for index 0)   1
Chains 0 to 15      352 out, 352 back, about 5,208  9
                    through the partitions
Chain 16            341 (``ring_clk``)              0
=================== =============================== ==============

The test has one mode, shift. ``scan_en`` and ``test_mode`` are held at 1,
which opens every clock gate, ``rst_n`` and ``ring_rst_n`` are held high,
and ``clk`` and ``ring_clk`` run in phase at 100 MHz. There is no capture
mode at speed. Scan input bits change at the falling edge and scan outputs
are sampled while the clock is low, since each segment ends in a lockup
latch (DLLx1) that is transparent then. The scan flop (SDFH) has only an
inverted output, so each stage inverts the shifted bit. In shift the scan
ports keep the stream budgets, 375 ps on inputs and 420 ps on outputs
against the mean register clock. The shift simulation of the final
netlists of runs s15 and t13 passed through all 17 chains (83,980 flops
with the partitions).

In the functional mode ``scan_en`` and ``test_mode`` must be 0. Both ports
are static in each mode, and each partition passes them east through
buffers.

8. Register ring
================

The 8-bit ring enters on the north edge and leaves on the south edge near
the west end, on ``ring_clk``. The node answers to address 0x10. A packet
is seven bytes on consecutive cycles with ``ring_in_valid`` high (node
address, command, register address and four data bytes, least significant
first), and packets are separated by at least one idle cycle. Every byte
leaves on ``ring_out_data`` one cycle after it arrived, so the node adds
one ``ring_clk`` cycle to the ring. Commands 0x01 (write) and 0x02 (read)
are answered with the command byte rewritten to 0x81 and 0x82. The
register map is given in the interface reference, section 3. The ring
ports are constrained to 2.5 ns in and out against the mean ``ring_clk``
register clock.

9. Hand-off
===========

``make handoff`` builds the views of the frozen design and then those of
the changed design (``make handoff-frozen`` and ``make handoff-eco``). Each
half is emptied and written again whole, and a missing input stops it
before any session starts. The frozen half reads the flow's routed
databases. The changed half reads the ECO's databases, its list of
changed cells and its run record.
The files of one half are listed below.

========================================= ===================================================
File                                      Contents
========================================= ===================================================
``dog_stripe/dog_stripe.gds``             partition layout
``dog_stripe/dog_stripe.v``               partition netlist
``dog_stripe/dog_stripe.spef``            partition parasitics, one extraction for all corners
``dog_stripe/dog_stripe.lef``             partition abstract
``dog_stripe/dog_stripe_CORNER.lib``      partition timing view at SS, TT and FF
``dog_stripe/dog_stripe_CORNER.clock``    insertion L and spine delay d_ft of that view
``dog_stripe/dog_stripe_MODE_CORNER.sdc`` partition constraints, written flat
``dog_stripe/dog_stripe_budgets.csv``     partition port budgets of each mode and corner
``dog_top/dog_top.gds``                   top layout with the partitions' layouts merged in
``dog_top/dog_top.v``                     top netlist, the partitions as instances
``dog_top/dog_top.spef``                  top parasitics
``dog_top/dog_top_MODE_CORNER.sdc``       top constraints, written flat
``flat/MODE_CORNER.rpt``                  flat timing of both netlists with their SPEF
``flat/summary.txt``                      flat timing verdict of each session
``dog_stripe/dog_stripe.odb``             changed half only, the ECO database
``dog_stripe/eco_cells.txt``              changed half only, the cells that the ECO changed
``eco.rst``                               changed half only, the ECO's run record
``MANIFEST``                              sha256 and size of every file, and of the inputs
========================================= ===================================================

MODE is ``func`` or ``shift`` and CORNER is SS, TT or FF. Each view is
written in an openroad session that loads one corner, from the routed
database with its SPEF and from the partition SDC without its
``set_driving_cell``, since the timing model would otherwise count the
driving cell into every arc. Each SDC is written by openroad after the
project SDC has been sourced with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER``
set, on the routed database with its SPEF. Every port budget then counts
from a register chosen at that corner as the one nearest the mean register
clock, and the partition's budgets take that corner's d_ft. The hand-off
stops where the view of a corner measures a longer spine than the d_ft of
that corner's budgets, since the budgets hold only up to it. The budget
table is read back from the partition's written SDC, so it holds the
values that the constraints apply. The flat timing report goes into the
hand-off with its verdict, passed or failed. A session that ends without
a verdict stops the hand-off.

10. Status of the figures
=========================

The partition of run s15 and the top of run t13 are signed off by the
sign-off command (SIGNOFF PASS, 29 and 30 groups); the partition's whole
run read the SDC before the spine delays of section 4.2 changed, and no
whole run on the changed SDC has ended (one was stopped and two were
ended by the kernel for memory; every group that ran to its end passed,
slack among them). Flat timing of the two
routed netlists with their extracted parasitics passes in every session,
as ``make flat-timing`` read it and as ``make handoff-frozen`` read it
again with the spine delays of section 4.2 (figures below, identical in
both). The hand-off of the frozen design holds 31 files. The changed
design of the late change is not signed off, and its hand-off was not
built.

====== ====== ============ ============ ========================
Corner Mode   Setup (ps)   Hold (ps)    Hold between levels (ps)
====== ====== ============ ============ ========================
SS     func   +0.6         +13.1        +79.8
SS     shift  +4,335.8     +16.3        +113.5
FF     func   +212.1       +0.9         +23.5
FF     shift  +4,676.3     +0.9         +29.4
====== ====== ============ ============ ========================

The SRAM models (fakeram_256x64, fakeram_256x128, fakeregfile_128x64 and
fakeram7_256x256) have a typical view only, which serves every corner with
a derate of 10% in each direction. Every figure on a path that starts or
ends at an SRAM is therefore an estimate, and so are the power figures
(127.6 mW a partition and 550.8 mW for the strip) and the drops of
section 6, which follow from that power.
