.. ============================================================================
.. plan.rst                   Khamsin-DOG specification
.. ============================================================================

==================================
Khamsin-DOG dynamic occupancy grid
==================================

1. Design
=========

Khamsin-DOG updates a dynamic occupancy grid held in DRAM, one tile of
128 x 64 cells at a time, at the fabric clock ``clk`` of 1.0667 GHz
(0.9375 ns). A tile holds up to 3,072 particles. It arrives on a 256-bit
AXI4-Stream, is split into four stripes of 32 x 64 cells, and each stripe is
updated by one instance of the partition ``dog_stripe``. The top level
``dog_top`` holds the tile loader and unloader, the measurement grid, the
boundary unit for particles that leave the tile, global weight
normalization and the register ring. The ring runs on ``ring_clk``
(200 MHz), asynchronous to ``clk``.

The levels are listed below.

=============== ================================ ========= =======================
Level           Instances                        SRAMs     Clocks
=============== ================================ ========= =======================
``dog_stripe``  ``u_stripe0`` to ``u_stripe3``   14 each   ``clk``
``dog_top``     1                                2         ``clk``, ``ring_clk``
=============== ================================ ========= =======================

The parameter ``LANES`` of ``dog_stripe`` (1 to 4) sets the number of
predict, update and resample lanes. Its value is fixed in section 12 from
the first synthesis. The top instantiates the partition with no parameter
override.

2. Records
==========

2.1 Particle
------------

A particle is a 64-bit record. Positions are in the tile frame in cell
units with 7 fraction bits, so x covers 0 to 127.99 cells and y covers the
tile's 0 to 63.99 cells in the lower half of its range. Velocities are
two's complement in 1/128 cell per update.

========= ======= ===========================================================
Bits      Field   Meaning
========= ======= ===========================================================
13:0      x       position, unsigned, 7 fraction bits
27:14     y       position, unsigned, 7 fraction bits
37:28     vx      velocity, signed
47:38     vy      velocity, signed
59:48     weight  occupancy mass carried, 4,096 is one cell's full mass
60        valid   record holds a particle
61        west    tile leaver that left through x < 0
62        east    tile leaver that left through x >= 128 cells
63        newborn particle was born in the last update
========= ======= ===========================================================

A record with ``valid`` at 0 pads a beat and is never stored. The exit
flags are 0 on every particle that is not a tile leaver.

2.2 Cell record and measurement
-------------------------------

A cell record is 32 bits and a measurement is 16 bits. Masses in a record
are 12-bit fractions of 4,095. Measured masses are 8-bit fractions of 255.

========= ====== ============================================================
Bits      Field  Meaning
========= ====== ============================================================
11:0      occ    occupied mass after the last update
23:12     free   free mass after the last update
31:24     share  newborn share of ``occ``, in 1/256
========= ====== ============================================================

========= ====== ============================================================
Bits      Field  Meaning
========= ====== ============================================================
7:0       occ    measured occupied mass
15:8      free   measured free mass
========= ====== ============================================================

2.3 Cells, counters and memories
--------------------------------

A stripe k covers tile columns 32k to 32k+31. Its cell (cx, cy), with
cx = x[11:7] and cy = y[12:7] of a particle inside it, has the index
c = 32 cy + cx. Cells are walked in index order.

Each partition holds the memories below. The slot s of a particle copy
lies in bank s mod 4 at address s / 4.

============ ================== ===== =========================================
Group        Macro              Count Contents
============ ================== ===== =========================================
``pa0``-3    fakeram_256x64     4     copy A, 1,024 particle slots
``pb0``-3    fakeram_256x64     4     copy B, 1,024 particle slots
``cm0``-1    fakeram_256x128    2     2,048 cell records, four a word
``sc0``-3    fakeregfile_128x64 4     2,048 16-bit counters, four a word
============ ================== ===== =========================================

Cell records lie four to a 128-bit word. Word w = c / 4 lies in ``cm0``
when w < 256 and in ``cm1`` otherwise, at address w mod 256, with cell
c mod 4 at bits 32 (c mod 4) + 31 to 32 (c mod 4).

Counters lie four to a 64-bit word, cell c mod 4 at bits 16 (c mod 4) + 15
to 16 (c mod 4). The word w = c / 4 = 8 cy + cx[4:2] lies in bank
(cx[4:2] + cy) mod 4 at address 2 cy + cx[4]. Neighbouring words in x and
in y so lie in different banks, and any four consecutive words lie in four
banks.

The top holds the measurement grid in two fakeram7_256x256 macros
(``mg0``, ``mg1``). Input beat b of the measurement section (section 4.2)
is stored at word b, which is address b mod 256 of ``mg0`` for b < 256 and
of ``mg1`` otherwise.

Every SRAM sits behind a wrapper that registers its inputs and its read
data. A request presented in cycle t is captured by the wrapper at the end
of t, reaches the macro at the end of t+1, and its read data is valid from
the wrapper in cycle t+3. The macro model returns the old word when a read
and a write to the same address meet at one edge. fakeregfile_128x64 has
separate read and write ports, each with this timing.

3. Tile processing
==================

3.1 Phases
----------

A partition takes each tile through the phases below, in order. At one
lane the sustained workload of section 11 takes at most 7,971 cycles
between trailers, and the slowest distributions found (``test=tile_time``)
8,684, against 9,500 (section 12.1).

=========== ============================================================
Phase       Work
=========== ============================================================
LOAD        configuration, particles into copy A, records into ``cm``
PREDICT     motion and noise, routing, copy B, counting
PREFIX      counters become start pointers
SCATTER     copy B to copy A in cell order
UPDATE      Dempster-Shafer combination, weight factors, masses out
NORMALIZE   stripe sum up, quota down
RESAMPLE    systematic draws and births into copy B
UNLOAD      particles of copy B out
CLEAR       counters to zero, overlapping UNLOAD
=========== ============================================================

The phases of consecutive tiles overlap only where they use different
memories and channels. A stripe accepts the particle and record flits of
tile n+1 only once RESAMPLE of tile n has ended, since both overwrite what
RESAMPLE reads. PREDICT of tile n+1 starts once the particles of tile n+1
are in copy A and UNLOAD of tile n has sent its last flit, since PREDICT
writes copy B and its tile leavers follow tile n's output. The records of
tile n+1 may still be loading then, and UPDATE waits for them. The top accepts the header of tile n+1 only once it has
sent the quotas of tile n, since the measurement grid is then free and no
flit of tile n+1 can pass a quota. Each stripe holds two configuration
sets, written by the configuration flit of a tile and selected by the
tile's sequence number, so a new configuration never reaches a tile in
progress.

3.2 Random numbers
------------------

Each lane l of stripe k owns a 32-bit xorshift generator. A draw replaces
the state s by s ^ (s << 13), then s ^ (s >> 17), then s ^ (s << 5), and
returns the new state. At the start of PREDICT of a tile with sequence
number t (section 6.4), the generator is loaded with

    seed ^ (t << 16) ^ (k << 8) ^ l

and with 1 where that value is 0. The state carries on from PREDICT into
RESAMPLE. With one seed, the sequences repeat after a reset of ``clk``,
where t restarts at 0, and after 65,536 tiles. A value of 0, loaded as 1,
equals the value of lane 1 where ``LANES`` is above 1.

3.3 PREDICT
-----------

Copy A holds the n particles loaded for the stripe at slots 0 to n-1. Lane
l takes the slots s with s mod ``LANES`` = l in increasing order, and the
lanes advance together, ``LANES`` slots a cycle, so the read order is slot
order. For each particle the lane draws r and computes, with sext8 meaning
an 8-bit field taken as signed and >>> an arithmetic shift:

=============== ================================================================
Quantity        Definition
=============== ================================================================
noise           nx = sext8(r[7:0]) >>> pos_shift, ny = sext8(r[15:8]) >>> pos_shift
velocity noise  nvx = sext8(r[23:16]) >>> vel_shift, nvy = sext8(r[31:24]) >>> vel_shift
velocity        vx' = sat10(vx + nvx), vy' = sat10(vy + nvy), saturated to -512..511
position        X = x + vx' + nx, Y = y + vy' + ny, as signed integers
destination     d = X[13:12] where 0 <= X < 16,384
=============== ================================================================

The new record keeps the weight and holds x = X mod 16,384, y = Y mod
16,384, vx', vy' and ``valid``. The particle is then routed as follows.

- A tile leaver has X < 0, X >= 16,384, Y < 0, Y >= 8,192, or d two or more
  stripes from k. It gets ``west`` for X < 0 and ``east`` for X >= 16,384
  and goes up the stripe's channel at once (section 5.2).
- An emigrant has d = k - 1 or d = k + 1 and goes to that neighbour over the
  exchange link (section 5.3). Emigrants leave on each link in read order.
- A stayer has d = k. Stayers are written to copy B from slot 0 upward in
  read order, and each increments its cell's counter.

The read order is divided into exchange groups of 16 read cycles, so group
g holds slots 16 x ``LANES`` x g to 16 x ``LANES`` x (g + 1) - 1. On each link
the sender closes every group with a group end, which travels with the
group's last emigrant on that link or alone when the group has none. Group
ends and marks go only on links that exist. Its
last group is closed by the final mark instead, so a sender of n particles
sends max(1, ceil(n / (16 x ``LANES``))) groups on each link.

Immigrants from the exchange links are taken group by group in a fixed
alternation: group 0 of the west link, group 0 of the east link, group 1 of
the west link, and so on. The receiver waits for the link whose turn it is
until that link's group end, which comes once the neighbour has routed the
group's 16 read cycles, so a link that carries no emigrants holds the other
back only while its sender's routing trails. A link whose final mark has
left its receive FIFO drops out of the alternation, and a link that does
not exist (the west link of stripe 0 and the east link of stripe 3) is out
from the start. Immigrant i in this order
is written to slot 1,023 - i of copy B if that slot lies above the stayers
written so far, and is discarded otherwise. A stayer written to a slot that
holds an immigrant replaces it, and a stayer wins a slot over an immigrant
in the same cycle. With S stayers and I immigrants, copy B so ends with
the stayers at slots 0 to S-1 and the first min(I, 1,024 - S) immigrants in
alternation order at slots 1,023 downward, whatever the timing. The
tile's trailer counts d = I - min(I, 1,024 - S) discarded immigrants,
those that a stayer replaced included.

When the stripe's own particles are all routed and sent, it sends its final
mark on each exchange link that exists and a mark up its channel.

The kept immigrants are counted by a pass that reads their slots of copy B
from slot 1,023 downward and increments their cells' counters, up to
``LANES`` a cycle, and steps past the slots that it counted. The pass counts an immigrant once it is stored and its slot lies
above every slot that the stayers can still reach, taking each particle
not yet routed as a stayer, so that no counted immigrant is replaced
later. The pass so runs beside routing and reception, and gives way to a
stayer at the counter and to a write on the same bank of copy B. PREDICT
ends once the own particles are all routed and written, a final mark has
left the receive FIFO of each link that exists, and every kept immigrant
is counted.

3.4 Counter read-increment-write
--------------------------------

Every bank of counters has a read-increment-write pipeline that accepts one
word operation a cycle. An operation carries the word address and four
increments of 0 to ``LANES``, one for each counter of the word, so particles
of one word that arrive in one cycle merge into one operation. Particles in
different words of one bank in one cycle are issued in lane order in
consecutive cycles, and the lanes wait meanwhile.

An operation issued in cycle t reads the bank in cycle t, has its read
data registered in cycle t+3, and adds its increments to that word in
cycle t+3. Its result is captured by the write register at the end of t+3
and written to the bank at the end of t+4. The operations issued in cycles
t-1, t-2 and t-3 have not reached the bank when this read samples it, so
the adder takes the newest of their results whose address matches, and the
read data only when none does. The compare and the add sit in the one
cycle between the registered read data and the write register. A
Murphi model of this pipeline (section 11.3) checks that every counter
ends equal to the number of increments issued to it.

3.5 PREFIX and SCATTER
----------------------

PREFIX replaces each counter by the number of particles in the cells before
it (an exclusive prefix sum), reading four words a cycle, one from each
bank, and writing them back.

SCATTER reads copy B in the order stayers (slots 0 to S-1), then kept
immigrants (slots 1,023 downward). For each particle it reads its cell's
pointer p, writes the particle to slot p of copy A and increments the
pointer, through the pipeline of section 3.4. Particles of one cell in one
operation get consecutive slots in read order. Copy A then holds the
stripe's particles sorted by cell, stable within a cell, and each counter
holds the end of its cell.

3.6 UPDATE
----------

UPDATE walks the cells in order, ``LANES`` a cycle, and reads the particles
of copy A in slot order, four a cycle. Cell c holds the slots from the end
of cell c-1 (0 for c = 0) up to its own end. With W the sum of their
weights (22 bits), f_prev the free mass of the cell's record, oz8 and fz8
its measurement, and decay and p_birth from the configuration, the cell is
computed as follows. All products are exact and >> truncates.

=============== =================================================================
Quantity        Definition
=============== =================================================================
predicted occ   o_p = min(4,095, W)
predicted free  f_p = min(4,095 - o_p, (f_prev decay) >> 8)
measured        oz = {oz8, oz8[7:4]}, fz = {fz8, fz8[7:4]}, then fz = min(fz, 4,095 - oz)
unknown         u_p = 4,095 - o_p - f_p, u_z = 4,095 - oz - fz
conflict        K = (o_p fz + f_p oz + 4,095) >> 12
numerators      n_o = (o_p (4,095 - fz) + u_p oz) >> 12, n_f = (f_p (4,095 - oz) + u_p fz) >> 12
denominator     D_K = 4,095 - K
updated occ     o' = min(4,095, floor(4,095 n_o / D_K)), 0 where D_K = 0
updated free    f' = min(4,095 - o', floor(4,095 n_f / D_K)), 0 where D_K = 0
newborn share   q = min(255, floor(256 p_birth (4,095 - o_p) / (256 o_p + p_birth (4,095 - o_p)))), 0 where the divisor is 0
newborn mass    rho_b = (o' q) >> 8
persistent mass rho_p = o' - rho_b
weight factor   F = min(65,535, floor(4,096 rho_p / W)), 0 where W = 0
=============== =================================================================

K reaches 4,095 only when o_p and fz are both 4,095, which is full conflict:
the cell then becomes unknown (o' = f' = 0) and no division is made. The
conflict mass K of the cell being written is held in the register
``conflict_mass`` beside the write port of ``cm``.

UPDATE writes {q, f', o'} back to the cell's record, replaces the cell's
counter by F, and sends the records up its channel, four cells a flit, as
the stripe's part of the mass section of the output. It adds o' to the
stripe weight sum S_k (23 bits), which is the persistent plus newborn
occupied mass of the stripe. The top sends each stripe the measurements of
its cells, eight a flit, in cell order.

3.7 NORMALIZE
-------------

Each stripe sends S_k up its channel. The top adds the four sums into T
(25 bits) and derives the values below. For T = 0 all three are 0 and no
division is made.

=========== =====================================================================
Value       Definition
=========== =====================================================================
scale       D = min(2^24 - 1, floor(3,072 2^24 / T)), by an iterative divider
unit weight w_u = max(1, min(4,095, (43,691 T) >> 27)), which is T / 3,072
quota       Q_k = min(1,024, (S_k D) >> 24)
=========== =====================================================================

The top returns Q_k, D and w_u to each stripe in one flit.

3.8 RESAMPLE
------------

RESAMPLE walks the cells in order. For each cell c it takes first the
cell's particles of copy A in slot order, each with the mass
min(4,095, (w F_c) >> 12), and then a birth entry with the mass rho_b of
the cell's new record. Lane 0 draws r once at the start, and the
accumulator P (48 bits) starts at r[23:0]. For each entry of mass m, P
grows by m D, and the entry is drawn (P_new >> 24) - (P_old >> 24) times.
Draws beyond the quota Q_k are dropped. RESAMPLE ends at the end of its
cell walk.

Each draw writes one particle to copy B, from slot 0 upward in draw order.
A draw of a particle copies its x, y, vx and vy, with weight w_u and only
``valid`` set. Birth j of the stripe (counted from 0 over the tile) draws r
from lane j mod ``LANES`` and places a particle uniformly in its cell:

=========== =============================================================
Field       Value
=========== =============================================================
x           128 (32k + cx) + r[6:0]
y           128 cy + r[13:7]
vx          sext9(r[22:14]) >>> birth_shift
vy          sext9(r[31:23]) >>> birth_shift
weight      w_u
flags       ``valid`` and ``newborn``
=========== =============================================================

The number of particles drawn, m_k, and the discarded immigrants, d_k, go
up the channel in one count flit after the last particle flit of UNLOAD.

3.9 UNLOAD and CLEAR
--------------------

UNLOAD sends copy B slots 0 to m_k - 1 up the channel, two particles a
flit, the second half zero when m_k is odd. It runs behind RESAMPLE and
sends a pair once RESAMPLE has written both slots or has ended, so the
output of a tile's particles overlaps its resampling. The count flit
follows the last particle flit. CLEAR sets every counter to 0 once
RESAMPLE has ended, and once after reset.

4. Tile streams
===============

4.1 Transfers
-------------

Both streams are AXI4-Stream with 256-bit ``tdata`` and ``tlast``, without
``tkeep``. A beat moves when ``tvalid`` and ``tready`` are both high at a
rising edge of ``clk``. Each section below interleaves the four stripes
beat by beat, so that one stripe's channel carries at most half the stream.
A rotation over the stripes skips those that have no beats left.

4.2 Input tile
--------------

An input tile is the sequence of beats below.

=============== ======== ================================================================
Section         Beats    Beat contents
=============== ======== ================================================================
header          1        n_k at bits 16k+10 to 16k, particles of stripe k, at most 1,024
measurements    512      beat b: stripe b mod 4, cells 16 (b / 4) to 16 (b / 4) + 15
particles       sum of   rotation over stripes; four particles of one stripe, slot order,
                ceil(    padded with invalid records
                n_k/4)
records         1,024    beat b: stripe b mod 4, cells 8 (b / 4) to 8 (b / 4) + 7
=============== ======== ================================================================

Element i of a beat lies at bits w(i+1)-1 to w i for its width w. A count
above 1,024 is taken as 1,024. ``tlast`` is expected on the last record
beat. The loader frames the tile by the counts alone, and each ``tlast``
out of place, or missing, adds one to the framing error count (section
6.3).

4.3 Output tile
---------------

An output tile is the sequence of beats below.

=============== ======== ================================================================
Section         Beats    Beat contents
=============== ======== ================================================================
tile leavers    one a    one or two leavers of one stripe at bits 127 to 0, upper half 0
                flit
records         1,024    beat b: stripe b mod 4, cells 8 (b / 4) to 8 (b / 4) + 7
particles       sum of   rotation over stripes; four particles of one stripe, slot order,
                ceil(    padded with zero records
                m_k/4)
trailer         1        section counts, ``tlast`` high
=============== ======== ================================================================

Tile leavers leave in the order they reach the top, which is free, and so
is the pairing of leavers into flits. A leaver flit is never empty, and an
unused particle position in it is zero. The trailer holds the fields below.

========= ===================================================================
Bits      Field
========= ===================================================================
15:0      tile leavers L
16k+31    particles m_k of stripe k, k = 0 to 3
to 16k+16
16k+95    discarded immigrants d_k of stripe k
to 16k+80
159:144   tile sequence number t
255:160   0
========= ===================================================================

5. Channels and links
=====================

5.1 Top channels
----------------

Each stripe has one channel down from the top and one up, each carrying
``data`` (128), ``valid``, ``kind`` (3) and, in the other direction, a
``credit`` bit. The flit kinds are listed below.

====== ========== ========== =============================================
Code   Kind       Direction  Data
====== ========== ========== =============================================
0      mark       up         end of the stripe's tile leavers, data 0
1      config     down       configuration set, section 5.4
2      particle   both       particle at 63:0, second particle at 127:64
3      mass       both       four cell records in cell order
4      measure    down       eight measurements in cell order
5      norm       both       up: S_k at 22:0. Down: Q_k at 10:0, D at 39:16, w_u at 59:48
6      count      up         m_k at 10:0, d_k at 27:16
7      leaver     up         two tile leavers as in a particle flit
====== ========== ========== =============================================

A down channel carries, for each tile in order, one config flit, the
particle flits, 512 mass flits, 256 measure flits and one norm flit. An up
channel carries the leaver flits and a mark, 512 mass flits, one norm
flit, ceil(m_k / 2) particle flits and one count flit. The number of
particle flits down is free, since the partition takes particle flits
until the first mass flit, and an invalid record takes no slot. The top
learns that a stripe has no particles left from its count flit, so the
rotation of the particle section needs no count in advance.

Every partition carries the channels of the partitions east of it, since
nothing can cross a partition at the top level. Its west edge has channels
0 to 3, where channel j belongs to the stripe j places east. The partition
terminates channel 0 and passes channels 1 to 3, with their credits in the
other direction, through one register stage each to channels 0 to 2 of its
east edge. Channel 3 of ``u_stripe1`` to ``u_stripe3`` is tied idle by the
top, and the east channels of ``u_stripe3`` are left open. A flit from a
top output register so reaches the input register of ``u_stripeK`` after
K + 1 cycles, and the same holds upward.

5.2 Credits
-----------

Credits run end to end between the top and the stripe, since the
feedthrough stages hold nothing. A sender may send one flit for each credit
it holds. Its counter resets to zero, and the receiver returns one credit a
cycle for each entry of its buffer once it has left reset, so nothing is
sent into logic in reset. The reset release and the credits both move one
register stage a cycle along the row, so a credit granted by the top never
reaches a stripe that is still in reset. The top's up receivers
therefore leave reset with the register that starts the partitions' reset
chain, one cycle after the rest of the top. After that a receiver returns
one credit for each entry that it frees. The round trip of ``u_stripeK``
is 7 + 2K cycles, 13 for ``u_stripe3``: K + 1 cycles down to its input
register, one into the buffer, one to pop, the credit count and the
credit register, K feedthrough stages, and the sender's credit register
and counter. Each receive buffer has 8 entries, which
carries 8 / 13 = 0.62 flits a cycle to the farthest stripe, against the
0.5 that the stream sections need.

5.3 Exchange link
-----------------

A stripe sends an emigrant to its neighbour on a 64-bit link with static
buffer allocation, as in the hop-by-hop scheme of the integrated rate and
credit flow control paper (section "Why Credit Based Control in Local Area
Networks"). Each direction carries ``data`` (64), ``valid``, ``mark`` and a
returned ``credit``. A flit carries an emigrant (``valid``), a group end
(``mark``, section 3.3) or both. A mark alone with data bit 0 set is the
final mark, and a mark alone otherwise carries data 0. Every flit passes
the receive FIFO in order. The FIFO has 8 entries against a round trip of
7 cycles (the sender's output register, the input register, the entry
write, the pop, the credit count and credit register, and the sender's
credit register and counter), and grants its entries after reset as in
section 5.2. The receive path never waits on the send path, and a lane that
waits for a credit holds no counter bank or copy-B slot. The links at the
two ends of the row are tied idle by the top.

5.4 Configuration flit
----------------------

The top sends the configuration to each stripe at the start of each tile,
with the stripe's index and particle count.

========= ============ ========================================================
Bits      Field        Meaning
========= ============ ========================================================
31:0      seed         generator seed
35:32     pos_shift    position noise shift
39:36     vel_shift    velocity noise shift
43:40     birth_shift  newborn velocity shift
51:44     p_birth      birth probability in 1/256
59:52     decay        free mass decay in 1/256
75:60     t            tile sequence number
77:76     k            stripe index
88:78     n_k          particles of the stripe
========= ============ ========================================================

6. Register ring
================

6.1 Packets
-----------

The 8-bit ring runs on ``ring_clk``. A packet is seven bytes on seven
consecutive cycles with ``ring_in_valid`` high: node address, command,
register address and four data bytes, least significant first. Packets
are separated by at least one idle cycle. Every byte passes the node with
one cycle of delay to ``ring_out_data``. A packet cut short by an idle
cycle is not acted on. Its bytes pass on, with the command byte, and for
a read the data bytes that left before the cut, rewritten where the
address and command matched, since they leave before the cut is seen.

The node answers to address 0x10. The commands are listed below.

======= ============== ========================================================
Code    Command        Node action
======= ============== ========================================================
0x01    write          writes the register on the last byte, command out 0x81
0x02    read           replaces the data bytes by the register, command out 0x82
others  none           passes unchanged
======= ============== ========================================================

A packet to another node passes unchanged. Reads of an unmapped address
return 0, and writes to it or to a read-only register are ignored.

6.2 Registers
-------------

The registers are listed below with their reset values.

======= ======== ======= ============ =======================================
Address Name     Access  Reset        Fields
======= ======== ======= ============ =======================================
0x00    ID       RO      0x444F4701   identification
0x04    COMMIT   WO      0            bit 0: 1 commits the set
0x08    SEED     RW      0x00000001   seed
0x0C    MOTION   RW      0x00000255   pos_shift 3:0, vel_shift 7:4, birth_shift 11:8
0x10    MASS     RW      0x0000E608   p_birth 7:0, decay 15:8
0x14    TILES    RO      0            tiles done 15:0, framing errors 31:16
0x18    LAST     RO      0            leavers 15:0, discarded immigrants d_0 + ... + d_3 31:16
======= ======== ======= ============ =======================================

6.3 Configuration commit and status
-----------------------------------

The SEED, MOTION and MASS registers are a set that the host writes in any
order. A write of 1 to COMMIT copies the set into the committed set, which
only a commit changes, and starts a transfer of the committed set to the
``clk`` domain. The transfer is a toggle handshake: the ring side holds the
data stable and toggles its request, the ``clk`` side sees the toggle
through two synchronizer stages, captures the data into its shadow set and
toggles its acknowledge, which the ring side sees through two stages. The
shadow set applies from the next tile header. A commit made during a
transfer is sent when that transfer ends, so the shadow ends with the last
committed set.

After a reset of ``clk`` alone the shadow is empty, and the ``clk`` side
requests the committed set by a level that the ring side sees through two
stages. The ring side answers with a transfer of its committed set, and
``s_axis_tile_tready`` stays low until it has arrived.

Status returns by the same kind of handshake once each tile's trailer
beat has moved at the port: tiles done, framing errors, and the last
tile's leavers and discarded immigrants. A status produced while a transfer is in progress replaces the
one waiting, so the ring reads the newest whole status.

6.4 Tile sequence number
------------------------

The top counts tiles from 0 after a reset of ``clk``. The count of a tile
is its sequence number t, sent in its configuration flit and its trailer.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed below.

============ ========== =============================================
Clock        Period     Source
============ ========== =============================================
``clk``      0.9375 ns  port ``clk``; ``w_clk`` of the partition
``clk_fwd``  0.9375 ns  generated on ``e_clk`` of the partition
``ring_clk`` 5.0 ns     port ``ring_clk``, asynchronous to ``clk``
============ ========== =============================================

Nothing can cross a partition at the top level, so each partition carries a
clock spine from ``w_clk`` to ``e_clk`` along its centre line, and
``u_stripeK+1`` takes its clock from ``e_clk`` of ``u_stripeK``. The
partition's tree taps the spine near the west edge. Each partition is then
later than its west neighbour by the spine delay d_ft, which the budgets
take at each corner as measured (section 10.1). Eastbound crossings gain d_ft of setup and lose it for hold, and
westbound crossings the reverse. The top clocks its channel registers d_ft
ahead of ``u_stripe0``'s registers, as a west neighbour would, so that one
set of partition budgets holds at both ends of the strip. Section 10
derives the budgets.

7.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and each is
synchronized in its own domain by two stages. Every other register resets
synchronously, since the kit's scan flops have no asynchronous reset. The
clock-gate wrapper opens while reset is asserted, so every register behind
a gate sees the reset. The top passes its reset to the row through one
register (``stripe_rst_n_q``), and each partition registers it once and
passes it east, so ``u_stripeK`` leaves reset K + 2 cycles after the rest
of the top. The top's up receivers leave reset with ``stripe_rst_n_q``. A
partition's valid, mark and credit outputs are low from the second
``w_clk`` edge after ``w_rst_n`` falls.

The resets and their effects are listed below.

================= ============ ==============================================================
Reset             Minimum low  Effect
================= ============ ==============================================================
``rst_n``         32 ``clk``   clears the ``clk`` domain and aborts any tile; ring registers
                  cycles       and the committed set are kept; the ring ends of both
                               handshakes are cleared
``ring_rst_n``    4 ``ring``   clears the ring and its registers; a tile in progress finishes
                  cycles       with its configuration; the ``clk`` ends of both handshakes
                               are cleared
================= ============ ==============================================================

The minimum of ``rst_n`` covers its two synchronizer stages, the four
partition stages and two cycles of ``ring_clk`` for the synchronizer into
the ring domain. The minimum of ``ring_rst_n`` covers its two stages and
the faster ``clk`` synchronizer. No port accepts a transfer while the logic
behind it is in reset: ``s_axis_tile_tready`` and ``m_axis_tile_tvalid``
are low from the third ``clk`` edge after ``rst_n`` falls, and ring bytes
are dropped and not forwarded. A ring byte is taken from the third
``ring_clk`` cycle after ``ring_rst_n`` rises.

A handshake caught halfway by a reset of one side is cleared at both ends.
A configuration transfer cut so by ``ring_rst_n`` leaves the shadow as it
was, and the next commit or request sends the set again. One cut by
``rst_n`` is followed by the request of section 6.3.

7.3 Modes
---------

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1,
and ``clk`` and ``ring_clk`` run at 100 MHz. There is no capture mode at
speed. ``test_mode`` opens every clock gate.

8. Top ports
============

The ports of ``dog_top`` are listed below.

=========================== ===== ====== ======== ==========================
Port                        Dir   Width  Edge     Clock
=========================== ===== ====== ======== ==========================
``clk``                     in    1      west
``rst_n``                   in    1      west     asynchronous
``s_axis_tile_tdata``       in    256    west     ``clk``
``s_axis_tile_tvalid``      in    1      west     ``clk``
``s_axis_tile_tlast``       in    1      west     ``clk``
``s_axis_tile_tready``      out   1      west     ``clk``
``m_axis_tile_tdata``       out   256    west     ``clk``
``m_axis_tile_tvalid``      out   1      west     ``clk``
``m_axis_tile_tlast``       out   1      west     ``clk``
``m_axis_tile_tready``      in    1      west     ``clk``
``ring_clk``                in    1      north
``ring_rst_n``              in    1      north    asynchronous
``ring_in_data``            in    8      north    ``ring_clk``
``ring_in_valid``           in    1      north    ``ring_clk``
``ring_out_data``           out   8      south    ``ring_clk``
``ring_out_valid``          out   1      south    ``ring_clk``
``scan_en``                 in    1      west     static
``test_mode``               in    1      west     static
``scan_in``                 in    17     west     16 of ``clk``, bit 16 ``ring_clk``
``scan_out``                out   17     west     16 of ``clk``, bit 16 ``ring_clk``
=========================== ===== ====== ======== ==========================

9. Partition ports
==================

Every partition port name starts with ``w_`` or ``e_`` for the edge it sits
on. Each port is registered inside, with no logic between pin and
register, except the clock spine and the buffered ``scan_en`` and
``test_mode`` feedthroughs. The ports are listed below.

=================== ===== ====== ===========================================
Port                Dir   Width  Contents
=================== ===== ====== ===========================================
``w_clk``           in    1      clock
``w_rst_n``         in    1      reset, synchronous to ``w_clk``
``w_scan_en``       in    1      scan enable
``w_test_mode``     in    1      test mode
``w_dn_data``       in    512    down channels 0 to 3
``w_dn_valid``      in    4
``w_dn_kind``       in    12
``w_dn_credit``     out   4
``w_up_data``       out   512    up channels 0 to 3
``w_up_valid``      out   4
``w_up_kind``       out   12
``w_up_credit``     in    4
``w_x_in_data``     in    64     exchange from the west neighbour
``w_x_in_valid``    in    1
``w_x_in_mark``     in    1
``w_x_in_credit``   out   1
``w_x_out_data``    out   64     exchange to the west neighbour
``w_x_out_valid``   out   1
``w_x_out_mark``    out   1
``w_x_out_credit``  in    1
``w_scan_in``       in    16     eastbound segments
``w_scan_out``      out   16     westbound segments
``e_clk``           out   1      clock spine
``e_rst_n``         out   1      registered reset
``e_scan_en``       out   1
``e_test_mode``     out   1
``e_dn_data``       out   384    down channels 0 to 2 of the east neighbour
``e_dn_valid``      out   3
``e_dn_kind``       out   9
``e_dn_credit``     in    3
``e_up_data``       in    384    up channels 0 to 2 of the east neighbour
``e_up_valid``      in    3
``e_up_kind``       in    9
``e_up_credit``     out   3
``e_x_in_data``     in    64     exchange from the east neighbour
``e_x_in_valid``    in    1
``e_x_in_mark``     in    1
``e_x_in_credit``   out   1
``e_x_out_data``    out   64     exchange to the east neighbour
``e_x_out_valid``   out   1
``e_x_out_mark``    out   1
``e_x_out_credit``  in    1
``e_scan_out``      out   16     eastbound segments
``e_scan_in``       in    16     westbound segments
=================== ===== ====== ===========================================

Channel j of a bus occupies bits 128j+127 to 128j of ``data``, bit j of
``valid`` and ``credit``, and bits 3j+2 to 3j of ``kind``. Ports that face
each other across a channel have identical offsets along the edge.

10. Partition budgets
=====================

Every partition port is registered inside, so each crossing between
neighbours is a path from a register in one copy to a register in the
next, split at the two pins. The four copies share one timing model, so
one set of budgets must hold at every boundary of the strip and at both of
its ends. The budgets are in ps and apply in both modes.

10.1 Quantities
---------------

The budgets are built from the quantities below.

=========== ========= ==========================================================
Symbol      Value     Meaning
=========== ========= ==========================================================
T           937.5     period of ``clk``
d_ft        by corner spine delay from ``w_clk`` to ``e_clk``, table below
L           measured  tree insertion from ``w_clk`` to the mean register clock
B_out       300       latest clock-to-pin delay of a sending partition
b_out       50        earliest clock-to-pin delay of a sending partition
w           10        channel wire of at most 12 um, with the facing pin load
u_s, u_h    28, 8     setup and hold uncertainty, applied in each copy
=========== ========= ==========================================================

The registers of ``u_stripeK`` are clocked at C_K = t_K + L, with t_K the
edge at its ``w_clk``. Its ``e_clk`` is at t_K + d_ft, which is the
``w_clk`` of its east neighbour, so the neighbour's registers are at
``e_clk`` + L = C_K + d_ft. L is the same in every copy, since they share
one layout.

The spine was planned at 60 ps, but its three BUFx12f and 190 um of wire
take more than twice that at the slow corner. Estimates on the clocked
database with faster buffers (LVT, SLVT, BUFx16f, BUFx24), M6 at up to
three times the width, and two buffers instead of three gave 68.5 ps at
best at SS, so the budgets carry the measured spine. A sign-off session
loads one corner and takes that corner's d_ft. The flow loads both
corners into one session, in which an input delay holds at every corner,
so it takes the largest d_ft. The values, the larger of the clocked
views of run s7 and the routed views of run s15 (section 12.5), are
listed below.

====== ========== ====================================
Corner d_ft (ps)  Sessions
====== ========== ====================================
SS     136.1      sign-off at SS, and the flow
TT     106.5      sign-off at TT
FF     88.8       sign-off at FF
====== ========== ====================================

10.2 Budgets
------------

Every port counts from the mean register clock of ``clk`` (at_mean_arrival),
which the two neighbours share to within d_ft because every copy has the
same layout. The spine delay enters only where it makes a budget tighter,
so the budgets hold for any spine up to the d_ft of the session's corner,
and the flow's value is safe at every corner. They are listed below.

===================== ========= ========================= ======================
Ports                 Clock     Max                       Min
===================== ========= ========================= ======================
west inputs           clk       B_out + w = 310           b_out - d_ft
west outputs          clk       T - B_out = 637.5         -b_out = -50
east inputs           clk       B_out + w + d_ft          b_out = 50
east outputs          clk       T - B_out = 637.5         -b_out = -50
``w_scan_en``,        clk       0                         0
``w_test_mode``
``e_scan_en``,        clk       0                         0
``e_test_mode``
===================== ========= ========================= ======================

The two budgets that depend on d_ft take the values below.

=================================== ======== ======== ========
Budget                              SS       TT       FF
=================================== ======== ======== ========
West input min, b_out - d_ft        -86.1    -56.5    -38.8
East input max, B_out + w + d_ft    446.1    416.5    398.8
=================================== ======== ======== ========

The west inputs are ``w_rst_n``, ``w_dn_data``, ``w_dn_valid``,
``w_dn_kind``, ``w_up_credit``, ``w_x_in_data``, ``w_x_in_valid``,
``w_x_in_mark``, ``w_x_out_credit`` and ``w_scan_in``. The east outputs
are their facing ports. The west outputs and east inputs are the rest,
except the clock pins. The scan outputs are timed for setup in ``shift``
only, since each segment ends in a lockup latch that opens on the falling
edge and no register samples a scan input outside ``shift``.
In ``shift`` (T = 10,000 ps) the latch launches at T/2, so a scan output
has T/2 - B_out = 4,700 as its maximum and a scan input T/2 + B_out + w =
5,310 (T/2 + B_out + w + d_ft = 5,446.1 at SS in the east); the budgets
of the table would leave the latch no time.

10.3 Derivation
---------------

An eastbound crossing leaves ``u_stripeK`` at most B_out after C_K and
reaches the receiver, whose registers are at C_K + d_ft, at B_out + w on
the sender's scale. The receiver's west input budget takes B_out + w from
its own clock, which is later, so the spine delay is a margin that neither
side counts. The receiver has T - B_out - w - u_s = 599.5 ps from pin to
register, and the sender B_out - u_s = 272 ps from register to pin.

A westbound crossing leaves ``u_stripeK+1`` B_out after its registers,
which are d_ft after those of ``u_stripeK``, so it arrives at B_out + w +
d_ft on the receiver's scale, the east input budget. The receiver then has
at least T - B_out - w - d_ft - u_s = 463.4 ps from pin to register at SS.

For hold, every sender keeps its outputs at least b_out after its own
registers. An eastbound crossing loses d_ft against the receiver's later
clock, so the west input minimum is b_out - d_ft, and the receiver's
pin-to-register path must take at least d_ft - b_out + u_h plus the
register's hold time: 94.1 ps at SS and 46.8 ps at FF. The flow repairs
against the SS figure at both corners, since a delay that meets 94.1 ps
at FF is longer still at SS. A westbound crossing gains d_ft, so the east
input minimum is b_out. Both output minimums are -b_out, so every
sender's register-to-pin path must take at least b_out + u_h = 58 ps at
the fast corner.

10.4 Test ports and clock
-------------------------

``scan_en`` and ``test_mode`` are static in each mode. Each partition
buffers them from ``w_`` to ``e_``, and the enable fans out to every scan
flop, so these paths take the whole period. Sign-off holds both ports by
case analysis, 0 in ``func`` and 1 in ``shift``. ``e_clk`` carries
``clk_fwd`` and no delay.

10.5 Ends of the strip
----------------------

The top clocks its channel registers d_ft ahead of the registers of
``u_stripe0`` and drives and receives the channels as a west neighbour
would, to these budgets. The east channels of ``u_stripe3`` are open and
the links at both ends are tied idle, so those ports carry no timed path.

10.6 Before the clock tree
--------------------------

With ideal clocks every register sits at the clock edge, so the mean
register clock is the edge itself. After the tree the mean is taken at
each corner from a register near it (a reference pin), so one SDC serves
a session with both corners loaded.

10.7 Drivers and loads
----------------------

Each input is driven as from the neighbour's port buffer, a BUFx4, and each
output carries 3 fF, the facing port buffer and 12 um of channel wire.

11. Verification
================

11.1 Reference model and vectors
--------------------------------

A bit-exact Python model of the subsystem follows sections 2 to 7 at
``LANES`` = 1, the value of section 12.1. Its generator writes the
testbench's inputs and expected outputs for the cases below, which are
generated files and are never edited by hand. The generator also asserts
the counts that each tile is built for, such as the discards of the
overflow tiles, and stops when the model no longer gives them.

The tiles of each case are listed below, in the order they are sent.

============== ==== ==================================================================
Case           Tile Contents
============== ==== ==================================================================
workload       0    768 particles a stripe in ordinary motion
               1    stripes 0 and 2 full, stripe 1 with all 1,024 particles in one cell
               2    stripes 0 to 2 full, each moving whole into its east neighbour
               3    768 particles a stripe, speeds up to 400 and weights up to 4,095
               4    stripe 0 empty, stripe 1 full in its three east columns and moving
                    east into stripe 2, stripe 2 full in one cell and moving west into
                    one cell of stripe 1, stripe 3 full in one cell and staying
leavers        0    374 particles, all leaving through the four edges and corners, 24
                    of them at full speed, so that the noise saturates the velocity
zero           0    no particles
               1    401 particles of zero weight
               2    24 cells of stripes 1 and 2 measured free under their particles,
                    20 of them in full conflict
overflow       0    stripes 0 to 2 full and shifting one cell east, so 32 particles
                    cross each boundary, with a header count of 2,047 for stripe 2
               1    1,010 stayers and 80 immigrants in stripe 1, 66 of them discarded
               2    stripe 1 without particles or measured mass, so it draws nothing
               3    1,024 stayers in stripe 1 while both neighbours send it all of
                    theirs, so all 2,048 immigrants are discarded
alternation    0    immigrants into stripes 1 and 2 from both sides, links that carry
                    only group ends and a final mark, invalid records between the
                    valid ones, and six particles of stripe 3 queued in the receive
                    FIFO of stripe 2 while it waits for its west link
               1    1,020 stayers in stripe 2, five immigrants from the west and three
                    from the east, of which alternation keeps four
births         0    no particles, two measured objects and a free row
               1    no particles, measurements spread over the tile
               2    no particles, every cell measured occupied, so the unit weight
                    is held at 4,095
exits          0    particles placed exactly on every edge, corner and stripe boundary
scale          0    no particles, eight empty cells a stripe measured occupied, so
                    every entry is a birth of large mass at D = 668,304 and each
                    product of the resampler's scale stage carries into bit 29
tile_time      0    as workload tile 4
               1    as tile 0, other draws
               2    stripes 0 to 2 full, each moving whole into one cell of its east
                    neighbour
               3    as tile 0, other draws
               4    as tile 0, other draws
               5    stripe 0 full in its east column and stripe 2 full in its west
                    column, each moving into one cell of stripe 1, which is empty and
                    discards 1,024 of its 2,048 immigrants, stripe 3 full in one cell
                    and staying
               6    as tile 5, other draws, with stripe 3 moving whole into one cell
                    of stripe 2
credits        0    1,024 particles of weight 2,000 at rest in cell 0 of stripe 3,
                    every measurement and record 0
               1    the same in stripe 0
               2    the same in stripe 1
               3    the same in stripe 2
status         0-5  10 to 40 particles a stripe, three of them leaving west
============== ==== ==================================================================

11.2 Testbench
--------------

The self-checking top-level testbench drives both streams and the ring
and compares every output beat with the model's, tile leavers as a
multiset since their order is free. Each test ends by reading TILES and
LAST against the last trailer. A run holds one or more tests, each
started from both resets. The twelve runs are listed below. They take
about 16 s together in Verilator.

======================= ============ ================================================
Run                     Case         Checks
======================= ============ ================================================
``workload``            workload     all tiles back to back, prints ``tile_cycles``
                                     (7,971 at one lane), R8, R11, R15
``stalls``              workload     tiles 0 and 1 with random stalls of 25% on the
                                     input and 50% on the output, R2, R4
``leavers,alternation`` leavers,     50% stalls on the output, R1; then 30% stalls on
                        alternation  both streams, R4, R5
``zero,births,exits``   zero,        R3, R13, R14; then the carry into bit 29 of the
                        births,      scale product (``+also=scale``)
                        exits, scale
``overflow``            overflow     20% stalls on both streams and a 16-cycle stop
                                     of the sink three beats before each trailer.
                                     The ring clock stops from tile 0 to tile 2, so
                                     a status waits for its handshake, and the
                                     status of tile 1 is read while the sink holds
                                     tile 2. LAST then shows the 2,048 discards of
                                     tile 3, R12
``ring``                leavers      register map and reset values, read-only and
                                     unmapped addresses, packets for another node or
                                     with another command, a packet of nine bytes,
                                     packets cut to 1 to 6 bytes, a commit during a
                                     tile, and a ``tlast`` moved to the header,
                                     which counts two framing errors, R6
``reset_clk``           workload     ``rst_n`` alone while tile 1 loads and tile 0
                                     unloads, with a SEED write pending, a header
                                     offered in the first cycle after it, then tile
                                     0 again, R6, R16
``reset_ring``          births       ``ring_rst_n`` alone in mid-tile, a byte in its
                                     last cycle and one in the first after it
                                     dropped, a read in the third answered, then a
                                     tile on the set that the ``clk`` side kept and
                                     one after a new commit, R6
``reset_both``          births       both resets from a random point, ``rst_n`` in
                                     each of 40 cycles of a configuration transfer,
                                     then 24 tiles with ``ring_rst_n`` in the
                                     configuration transfer before each and a reset
                                     of either side in the status transfer after
                                     every other one, R6
``tile_time``           tile_time    tiles back to back with both streams ready,
                                     fails when an interval between trailers
                                     exceeds 9,500 cycles (largest 8,684)
``credits``             credits      each tile alone after both resets and again
                                     after ``rst_n`` alone for 33 cycles; particle
                                     beats 2 to 256 within ceil(510 (7 + 2k) / 8),
                                     at least 510, plus 13 cycles, at the input and
                                     at the output
``status``              status       trailer held 400 cycles from its first offer,
                                     TILES and LAST read 12 ``ring_clk`` cycles
                                     later, then ``rst_n`` for 33 cycles with the
                                     trailer held and read again (0 and 0 both
                                     times); then all six tiles with 50% output
                                     stalls and trailer holds of 0 to 399 cycles
                                     while TILES is polled
======================= ============ ================================================

The partition is tested where it stands, in all four copies, by the same
runs. Unit testbenches of the channel, the counter, UPDATE, RESAMPLE, the
partition alone and the ring stand beside it.

11.3 Protocol models
--------------------

Two Murphi models were checked before the RTL of the exchange link and of
the counter pipeline was written: the link between three stripes with
group ends and final marks, the group alternation, the overflow rule, the
count pass and the credit grant after reset, and one counter bank cycle by
cycle with the three results in flight and merged increments. Both pass,
and each fails on every fault planted in it. They fixed two rules now in
section 3.3 and 5.2: the count pass counts an immigrant only once no
stayer can reach its slot, and a credit granted after reset never reaches
a stripe still in reset.
What each model covers and leaves out is given in the document "Murphi
models" beside them.

12. Implementation
==================

12.1 Lane count
---------------

The first synthesis of the complete partition at the slow corner gave the
counts below (flow run s1 and s2). The count of 25,000 cells is the
specification's estimate, and ``LANES`` is the setting that comes nearest
it.

=========== ========= ========== ============
``LANES``   Cells     Area (um2) Flip-flops
=========== ========= ========== ============
2           118,648   25,576     23,363
1           94,142    22,215     18,829
=========== ========= ========== ============

``LANES`` is therefore 1. Both counts exceed the estimate, because the
Dempster-Shafer dividers, the resampler's multipliers and the channel and
exchange buffers are pipelined for the clock. A resampler that takes
``LANES`` + 1 entries a cycle and the timing fixes of run s3 then brought
the partition to 77,251 cells (20,281 um2 including SRAM). At one lane the
tile time of the sustained workload is 7,971 cycles and the slowest
distributions found take 8,684 (``test=tile_time``), against the
specification's 9,500 for one lane and 8,000 for two.

12.2 Outline
------------

A partition holds 9,551 um2 of SRAM and about 10,700 um2 of standard cells
at synthesis, which global placement raised to 22,400 um2 in all (run s4).
At 52% utilization that needs a core of about 43,000 um2. The strip keeps
its 4:1 shape when the partition height h and width w satisfy
4 h = 110 + 4 w + 3 x 10 + 10, which gives the outline below. The top's
height is the partition's rounded up to whole rows above a core that
starts at 2.16 um, on both the row and the M4 track grid.

=================== ==================
Quantity            Value
=================== ==================
Partition           196 x 228 um
Partition pitch     206 um
Top region          0 to 100 um
Top channel         100 to 110 um
Partitions          x = 110 + 206 k
East margin         10 um
Strip               934 x 230.31 um
=================== ==================

12.3 Partition floorplan
------------------------

The SRAMs stand in two rows against the north and south edges, seven a
row: ``cm0``, ``pa0`` to ``pa3``, ``sc0`` and ``sc1`` in the north row,
``pb0`` to ``pb3``, ``sc2``, ``sc3`` and ``cm1`` in the south row. The
cell-mass macros sit at opposite ends, so the centre band is at least
228 - 84 - 42 = 102 um high everywhere. Macros stand back to back in pairs
so that each pair's pins face one shared channel of at least 8 um, with a
placement keep-out of 1.0 um in front of the pins and a row halo of
1.08 um. The north row is mirrored so that its address pins lie near the
band. West and east pins lie on M4 at identical offsets for every facing
pair, and the clock spine's three buffers stand on the centre line, the
tap near the west edge. The grid has M1 rails and M5 and M6 straps, with
M5 straps across every macro to its M4 supply pins, and its supply pins
are the M6 straps.

12.4 Scan
---------

Every flip-flop is a scan flop (SDFH, which has only an inverted output,
so each stage inverts the shifted bit). The partition's flops are
stitched by location before the clock tree: the upper half by height
forms the 16 eastbound segments and the lower half the 16 westbound ones,
each half cut into 16 bands of equal count that are walked in x in the
segment's direction. Each segment starts at a port buffer and ends in a
lockup latch (DLLx1, transparent while the clock is low) on the clock of
its last flop, followed by a port buffer. The top adds its own flops on
``clk`` to the 16 chains, an outbound leg from ``scan_in`` ending in a
lockup latch in front of ``u_stripe0`` and a return leg from
``u_stripe0``'s ``w_scan_out`` to ``scan_out``, and forms the 17th chain
from its ``ring_clk`` flops. The lengths of run s6 and t3 are listed
below.

=================== =============================== ==============
Chain               Flops                           Lockup latches
=================== =============================== ==============
Partition segment   564 (578 and 579 for index 0)   1
Top chain 0 to 15   352 out, 352 back, about 5,208  9
                    through the partitions
Top chain 16        341 (``ring_clk``)              0
=================== =============================== ==============

The two flops of each synchronizer stay next to each other in their
domain's chain, so that no chain enters a synchronizer's first stage from
another domain.

Stitching by location ignores the clock tree, so consecutive flops of a
segment sat on leaves up to 90 ps apart (run s6). Once the tree is built,
each segment is therefore reordered by leaf. It keeps its flops, its port
buffer, its lockup latch and its last flop. Its flops are grouped by the
net on their clock pin, the groups are ordered along a short path through
their centres, and a change of leaf counts 20 um for every tree level up
to the net that the two leaves share, so that the path prefers leaves
under one buffer. A segment then changes leaf exactly once less than the
number of its leaves. The lockup latch moves to the leaf of the last
flop. A walk of every segment from its port after the reorder checks the
count and order of its flops. The scan enable gets a buffer tree of its
own from the ``w_scan_en`` port buffer: BUFx4 buffers for at most 24 pins
within 30 um, BUFx8 buffers for at most 10 of those within 60 um, and
pairs above, held against later repair.

12.5 Clock trees
----------------

The partition's tree hangs on the first spine buffer. The spine past it
is kept out of the tree, so that d_ft is the delay of the three spine
buffers and their wire alone. The tree is designed in three steps around
the builder.

Before the tree, every clock gate that clocks more than 128 registers, or
whose registers spread over more than 25 um, is split into copies on the
same enable and test enable, one for each region found by halving its
registers along the longer side (64 registers up to run s17). Each gate is an ICGx4 SLVT cell
(``ICGx4_ASAP7_75t_SL``) placed at the centre of its own registers. The
update pipeline's gate, which clocked 3,946 flops over 146 x 105 um in
run s6, becomes 80 gates, and the
partition has 296 gates in all. Every gated branch is then two or three
levels deep, close to the depth of the free branches, so that the
builder's coarse balance between gated and free branches leaves little
to correct, and a gate's enable loses only its own branch's delay.

The builder forms leaves of up to 30 registers within 40 um and adds no
dummy loads, which takes about 0.8 points off the core's utilization
(run s16b: 53.91% after the tree, against 54.77% for run s15 routed). In run s18 the 61 gates
of the RTL take 188 copies, and the clock has 321 leaves.

The SRAM clock pins are taken off the clock net before the tree is built
and join the nearest leaf of the register tree afterwards, since the
builder would otherwise clock them on a tree of their own well ahead of
the flops.

After the tree, every leaf (a clock buffer or gate that drives registers
alone, and each SRAM clock pin) whose mean register clock lies more than
12 ps ahead of a target gets BUFx4 delay buffers at its input. Each
clock's leaves are balanced among themselves, and the builder's dummy
loads on a leaf net are ignored. The target is the clock's mean register
clock; a target above it (run s8) delayed most leaves, and their load on
the nets above made the late leaves later still. Late leaves are
reported and left. After
routing, the route ECO takes out a delay buffer of the builder where a
sink below it lies more than 30 ps after the mean register clock and
none would then lie more than 30 ps ahead of it (run s19:
``delaybuf_13_clk``, whose three gates clocked port registers 60 to 90
ps late). The targets and the figures of run s7 (slow corner, estimated parasitics
after the tree) are listed below.

=================================== ============== ======================
Figure                              Target         Run s7
=================================== ============== ======================
Mean register clock (insertion)     at most 400 ps 388.4 ps (target leaf)
Leaf offset from the target         -12 to +30 ps  -12.0 to +22.5 ps
                                                   (494 of 2,086 leaves)
Leaves delayed                                     259 (264 buffers)
Clock gates                                        296
=================================== ============== ======================

The top's tree is built the same way, with the same SLVT gates, and
buffers are then added in front of
``u_stripe0``'s ``w_clk`` until the partition's mean register clock
lies d_ft after the mean of the top's channel registers at the slow
corner. The partition's views give its insertion and d_ft at each corner.
A top gate copy that clocks at most 36 registers within 25 um then
drives them without tree buffers, and the top's leaves are balanced
again, so that the gate's own clock pin is delayed (run t15).
The figures of the partition's views are listed below: run s6 from its
routed database with the extracted SPEF, run s7 from its clocked
database.

=============================== ========== ========== ==========
Figure                          SS         TT         FF
=============================== ========== ========== ==========
Insertion L (ps), s6 routed     433.5      320.8      257.9
Spine delay d_ft (ps), s6       134.2      105.9      88.1
Insertion L (ps), s7 clocked    348.0      261.0      211.5
Spine delay d_ft (ps), s7       136.1      106.2      88.1
Insertion L (ps), s15 routed    331.7      250.3      204.0
Spine delay d_ft (ps), s15      135.1      106.5      88.8
Insertion L (ps), s19 routed    329.9      249.2      203.2
Spine delay d_ft (ps), s19      128.2      100.5      83.5
=============================== ========== ========== ==========

The spine delay is more than twice the 60 ps first planned, so the
budgets of section 10.2 take the measured d_ft at each corner, and the
west inputs carry the hold delay that an eastbound crossing then needs.

12.6 RTL freeze
---------------

The RTL was first frozen at commit d15d73f ("Partition discard count
carries the full 12-bit field"). From then on an RTL change needs a reason
from a report, a review or a failing test. Three such changes followed,
each with a bench run that fails without it: the exchange groups and the
count pass beside routing (tile time, R26 and R27), the up receivers'
reset (credits, R31) and the status on the trailer's handshake (R32), in
commits de0e6b7 and 7901d42. A fourth, in commit eda0321, makes the
count pass step past the slots that it counted at ``LANES`` 2 to 4 (the
unit bench of immigrants) and changes no logic at ``LANES`` = 1, where
PREDICT of both commits is proven equivalent. The RTL of commit eda0321
is the frozen design. The partition's layout is synthesized from commit
7901d42, and the late change starts from commit eda0321.

At the freeze the outline is the one that 52% utilization of the
partition gives (section 12.2). The placed partition fills 51.6% of its
core (run s6). The sizes are listed below.

=============== ===================== ==================================
Level           Die (um)              Core (um)
=============== ===================== ==================================
``dog_stripe``  196 x 228             193.84 x 225.84, margin 1.08
``dog_top``     934 x 230.31          934 x 228.15, from y = 2.16
=============== ===================== ==================================

The clock tree's 15,260 hold buffers add about 1,300 um2, about 3 points
of utilization, in run s6. They come mostly from scan paths between
distant tree leaves, which a scan order by leaf removes, so the outline
stays as it is.

12.7 Power grid and supply feed
-------------------------------

The specification allows a static drop of 3% on each rail. The drops of
the two levels add, so the partition takes 1% and the top 2%. The
partition's grid (section 12.3) keeps its own drop at 0.76% with its M6
pin straps held at the supply. The top grid carries the strip's 540.7 mW
at TT, 772 mA a rail of which each partition draws 180 mA, from the bumps
down to those straps.

M7, M8 and M9 all have 0.401 ohm a square in the sign-off kit, so the drop
follows the share of each layer that the grid covers. M8 and M9 carry no
signal and form a dense mesh over the whole strip. Top signals use M7 only
in the top region, the channels and the east margin, so M7 over each
partition is a dense field of straps with a via to every M6 pin strap that
it crosses. The layers of the top grid are listed below.

========= ========= ========== =============== ==============================
Layer     Direction Width (um) Pair pitch (um) Extent
========= ========= ========== =============== ==============================
M1, M2    x         0.018      rows            top region and channels
M5        y         0.120      5.4             top region and channels
M6        x         0.288      5.4             top region and channels
M7        y         0.544      10.8            top region, channels, margin
M7        y         0.544      1.28            over each partition
M8        x         1.6        5.4             whole strip
M9        y         1.6        5.4             whole strip
========= ========= ========== =============== ==============================

The 1.6 um straps stay below the width of 1.805 um at which the two-cut
rule applies, and their gap of 1.1 um clears the 1.0 um spacing of wide
wires. V6 arrays use a cut pitch of 0.078 um and V8 arrays 0.114 um,
which the deck's spacing rules need. The drop analysis draws each
partition's current at the midpoints of its M6 pin straps, 97.983 um from
its west edge, so one M7 pair is centred on that line (VDD at 97.663 um,
VSS at 98.303 um).

The specification gives no bump map, so the feed below is an integration
assumption. Its columns repeat with the partition pitch, so that every
partition sees the same bumps, and one column stands over each partition's
centre line and one over each channel.

=============== ==========================================================
Item            Value
=============== ==========================================================
Pitch           51.5 um in x (a quarter of the partition pitch), 46.06 um
                in y (five rows)
Columns         x = 1.983 + 51.5 k, k = 0 to 18
Rows            y = 23.03 + 46.06 j, j = 0 to 4
Arrangement     VDD and VSS alternate along rows and columns (48 VDD,
                47 VSS)
Pad             16 um square on M9, joined to the straps of its own net
Sign-off points each pad's M8 and M9 crossings of its net (417 VDD, 411
                VSS) in ``power.sources``
=============== ==========================================================

The drops with this feed are listed below. The top's figures come from the
sign-off command's drop check on a copy of the routed top database of run
t4 in which only the grid was rebuilt, so the new grid's routing and DRC
have not been checked yet.

=========================== ======= ======= ================================
Level                       VDD (%) VSS (%) Worst point
=========================== ======= ======= ================================
Top, bumps above            0.744   0.820   pin midpoints of ``u_stripe0``
                                            (VDD) and ``u_stripe1`` (VSS)
Partition, ideal M6 pins    0.748   0.757   clock buffers
Sum                         1.492   1.578   limit 3
=========================== ======= ======= ================================

The result depends mostly on the bump columns over the partitions' centre
lines. The same solver run on the same database, outside the command,
read the figures below for other feeds and grids.

=================================================== ======= =======
Case                                                VDD (%) VSS (%)
=================================================== ======= =======
Previous grid (M7 to M9 at 10.8 um), same bumps     3.64    4.24
Bumps shifted 25.75 um east, off the centre lines   1.81    1.65
Columns every 103 um, over centres and channels     1.15    1.11
M7 pairs not centred on the pin midpoints           0.75    1.03
=================================================== ======= =======

13. Conflict reset
==================

The changed design resets a cell whose conflict mass exceeds 7/8 to
unknown and gives its particles zero weight, where the frozen design
normalized the cell by D_K (section 3.6). The change is made to the
hardened partition after closure. It sits in the record stage beside the
write port of ``cm`` and replaces the full-conflict rule of section 3.6,
which becomes one of its cases. Every other cell follows sections 3.6 to
3.9 unchanged.

13.1 Threshold
--------------

Conflict mass is the 12-bit K of section 3.6, K = (x + 4,095) >> 12 with
the exact sum x = o_p fz + f_p oz, as the design holds it in
``conflict_mass``. K is a fraction of 4,095, and seven eighths of 4,095 is
3,583.125. K therefore exceeds 7/8 when 8 K > 28,665. The first value
above is K = 3,584 (0.87521) and the last value below is K = 3,583
(0.87497). No K equals 7/8, because 28,665 is odd. The logic compares
K >= 3,584, and since 3,584 is 0xE00 the compare is the AND of
``conflict_mass[11:9]``. A cell that meets it is called a reset cell.

Because the compare is made on K, a cell resets exactly when
x >= 14,675,969, an exact conflict x / 4,095^2 of 0.87518. No cell with
an exact conflict of 7/8 or less resets. A cell with x from 14,672,897 to
14,675,968 (3,072 values) has an exact conflict above 7/8 but K = 3,583,
and it is normalized. The two points below lie on either side of the
bound, both with W = o_p, f_prev = 0 and oz8 = 0, so f_p = oz = 0. Their
fz follows from fz8 by the measurement scaling of section 3.6.

=========== ===== ===== ===== ========== =========== ===== ==============================
Point       o_p   fz8   fz    x          x / 4,095^2 K     Result
=========== ===== ===== ===== ========== =========== ===== ==============================
Above       4,080 224   3,598 14,679,840 0.87541     3,584 reset cell, where the frozen
                                                           design wrote 0x00068F7E with
                                                           F = 3,981 and added 3,966
In window   4,025 227   3,646 14,675,150 0.87513     3,583 normalized, record 0x001EFDC7,
                                                           F = 3,589, adds 3,527 to S_k
=========== ===== ===== ===== ========== =========== ===== ==============================

13.2 Reset cell
---------------

The results of a reset cell are listed below.

=============== ======================================================================
Result          Value in a reset cell
=============== ======================================================================
record          o' = 0, f' = 0 and q = 0, so {q, f', o'} is 0x00000000 (section 2.2)
``cm`` write    the zero record at the cell's bits of its word (section 2.3)
mass flit       the same zero record at the cell's bits, and so in the records
                section of the output tile (section 4.3)
newborn mass    rho_b = 0
persistent mass rho_p = 0
weight factor   F = 0, with or without particles, written to the cell's counter
stripe sum      the cell adds o' = 0 to S_k
=============== ======================================================================

The share q is forced to 0 so that the record of a reset cell is all zero.
Its formula in section 3.6 gives more than 0 for o_p below 4,095 and
p_birth above 0. The next tile that loads this record has f_prev = 0, and
so f_p = 0 in the cell.

13.3 Particles and births
-------------------------

In RESAMPLE (section 3.8) every particle of a reset cell has the mass 0
whatever its weight, because F = 0, and the birth entry has the mass
rho_b = 0 taken from the new record. The accumulator P does not grow over
the cell, so the cell draws neither a particle nor a birth, and the birth
count j does not advance. The particles keep their records in copy A and
are walked as before, but none of them is drawn.

13.4 Normalization
------------------

A reset cell adds 0 to S_k and so to T (section 3.7). D therefore does not
fall, and a stripe below the quota limit of 1,024 draws at least as much
for its mass. T is unchanged where the frozen design already gave the cell
o' = 0, for example at o_p = 4,080, fz8 = 255 and f_p = oz = 0 (K = 4,080,
frozen record 0x00EEE000). A stripe in which every cell resets sends
S_k = 0 and receives Q_k = 0. It draws nothing, its count flit carries
m_k = 0, UNLOAD sends no particle flit for it (section 3.9), and its 512
mass flits are zero. When every cell of the tile resets, T is 0 and D,
w_u and every Q_k are 0 as section 3.7 states.

13.5 Full conflict
------------------

Full conflict (K = 4,095) meets the compare and is a reset cell. K reaches
4,095 only when x = 4,095^2. Because decay is 8 bits, f_p is at most
(4,095 decay) >> 8, which is 4,079 for decay = 255. The route
f_p = oz = 4,095 therefore does not occur, and full conflict requires
o_p = fz = 4,095. The share formula then gives
q = 0, and the frozen design wrote the same zero record with F = 0. Both
designs agree on every full-conflict cell. A cell that is normalized has
D_K = 4,095 - K of at least 512, so the case D_K = 0 of section 3.6 no
longer decides a result.

13.6 Cases
----------

The frozen design normalized every cell with K below 4,095 and reset
only at K = 4,095. The cases below give the difference at the register
reset values (decay = 230, p_birth = 8, section 6.2). With f_prev = 4,095,
oz8 = 255 and fz8 = 0, section 3.6 gives oz = 4,095, fz = 0 and
K = f_p = min(4,095 - W, 3,679), and such a cell resets exactly when W is
at most 511. Each result gives the record, F and the cell's addition to
S_k.

================= ===================== ===== ========================== ===========
Case              W, f_prev, oz8, fz8   K     Frozen design              Changed
================= ===================== ===== ========================== ===========
First above 7/8   511, 4,095, 255, 0    3,584 0x2E000FF6, 26,868, 4,086  0, 0, 0
Last below 7/8    512, 4,095, 255, 0    3,583 0x2D000FF7, 26,952, 4,087  as frozen
Full conflict     4,095, 0, 0, 255      4,095 0, 0, 0                    0, 0, 0
No particles      0, 4,095, 255, 0      3,679 0xFF000FF5, 0, 4,085       0, 0, 0
Stripe, occupied  256, 4,095, 255, 0    3,679 0x51000FF5, 44,688, 4,085  0, 0, 0
Stripe, empty     0, 4,095, 255, 0      3,679 0xFF000FF5, 0, 4,085       0, 0, 0
================= ===================== ===== ========================== ===========

In the first case o_p = 511, f_p = 3,584 and u_p = 0, so K = 3,584,
n_o = 510 and n_f = 0. The frozen design divided by D_K = 511 and wrote
o' = 4,086, f' = 0 and q = 46, which give rho_b = 734, rho_p = 3,352 and
F = 26,868. A single particle of weight 511 in that cell had the mass
3,351 in RESAMPLE and now has 0. The cell without particles had the birth
mass rho_b = 4,069 and now has none.

The stripe case holds one particle of weight 256 in each of cells 0 to
1,023 and none in cells 1,024 to 2,047, with the inputs above in every
cell. Its S_k falls from 8,366,080 to 0. With the other three stripes at
S_k = 1,000,000 each, T falls from 11,366,080 to 3,000,000, and the scale
D of section 3.7 rises from 4,534 to 17,179. D is truncated, so
Q_k = (S_k D) >> 24 gives 1,023 for each of the other stripes where the
exact ratio would give 1,024. The quotas therefore change from 1,024 (held
at the limit), 270, 270 and 270 to 0, 1,023, 1,023 and 1,023, and w_u from
3,699 to 976.

13.7 Implementation
-------------------

The change is confined to the record stage of ``dog_update``, where
``conflict_mass`` and the quotient and share registers of each update lane
meet the ``cm`` write port. With ``LANES`` = 1 (section 12.1) the stage
has one lane. The compare of section 13.1 replaces the frozen compare with
4,095 and drives the forcing of o' and f' that was already there, and
eight AND gates force q. This is about ten new cells a lane. No register
is added or renamed.

F needs no forcing of its own. It is formed in ``dog_update_factor`` from
the o' of the record stage after the forcing, so rho_b = rho_p = 0, the
factor divider returns 0, and the counter word carries F = 0 to RESAMPLE
through the counter write port as before. S_k and the mass flit also take
o' and the record after the forcing.

The compare reads only bits 11:9 of K. Synthesis therefore removes the
flip-flops that carried bits 8:0 of K to the record stage, 9 in
``conflict_mass`` and 117 in the tag of the occupied divider of
``dog_update_lane``. They drive nothing in the changed design, so a layout
change may also leave them in place. Synthesis of ``dog_update`` alone at
``LANES`` = 1, mapped to the ASAP7 RVT cells at the slow corner, gives the
counts below.

=========== ======== ========== ==========
Design      Cells    Flip-flops Area (um2)
=========== ======== ========== ==========
Frozen      21,849   5,459      3,310
Changed     21,659   5,333      3,263
=========== ======== ========== ==========

The logic cells differ by 64, more than the change itself adds, because
ABC maps the whole module afresh. The change, with the 126 flip-flops, is
far below the limit of 3% of the partition's instances, which is about
2,300 of the 77,251 cells of section 12.1. The compare is shallower than the 12-bit compare that it
replaces, so the path from ``conflict_mass`` to the record registers gets
no deeper. Its slack has not been measured yet and comes from the sign-off
of the changed layout.

13.8 Verification
-----------------

The changed design is checked by the directed bench runs below, on the
bench and vectors of the changed model, besides the runs of section 11.2.

=========================== ==============================================================
Run                         Checks
=========================== ==============================================================
``test=conflict_threshold`` cells at K = 3,584 and K = 3,583 (the first two cases of
                            section 13.6), the full-conflict case and the two points of
                            section 13.1, with bit-exact records, F and S_k
``test=conflict_cell``      a cell with particles and K above 7/8, in cell 0 of a stripe
                            and in mid-stripe. Its particles get zero weight, the cell is
                            not normalized, and it draws no particle and no birth
``test=conflict_stripe``    the stripe case of section 13.6, with S_k = 0, Q_k = 0,
                            m_k = 0, no particle flit, 512 zero mass flits, and the
                            quotas, D and w_u that the other stripes receive
``test=workload``           the sustained workload of section 11.2 on the changed design,
                            bit-exact, with ``tile_cycles`` below the 9,500 cycles allowed
                            at one lane (section 12.1)
=========================== ==============================================================
