.. ============================================================================
.. interface.rst              Ports, registers and observable behaviour
.. ============================================================================

===============================
Khamsin-DOG interface reference
===============================

1. Overview
===========

This reference gives what is seen at the ports and registers of
``dog_top``, fully enough to verify the subsystem from outside. Record
layouts, stream sections and arithmetic are those of the specification,
sections 2 to 4. Where two requests can meet on one address or resource,
section 6 states the outcome or that the order is free.

2. Ports
========

2.1 Streams
-----------

The tile streams are AXI4-Stream on ``clk``. Their signals are listed
below.

========================= ===== ===== ================================================
Port                      Dir   Width Behaviour
========================= ===== ===== ================================================
``s_axis_tile_tdata``     in    256   input beat, section 4.2 of the specification
``s_axis_tile_tvalid``    in    1     may rise and fall freely
``s_axis_tile_tlast``     in    1     expected on the last record beat of a tile
``s_axis_tile_tready``    out   1     low from the third ``clk`` edge after ``rst_n``
                                      falls, until the configuration and all credits
                                      are in, and while a beat cannot be taken
``m_axis_tile_tdata``     out   256   output beat, section 4.3 of the specification
``m_axis_tile_tvalid``    out   1     low from the third ``clk`` edge after ``rst_n``
                                      falls; once high, held until the beat moves
``m_axis_tile_tlast``     out   1     high on the trailer beat only
``m_axis_tile_tready``    in    1     may rise and fall freely
========================= ===== ===== ================================================

A beat moves on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are
both high. ``m_axis_tile_tdata`` and ``tlast`` stay stable while
``tvalid`` is high and ``tready`` low. A beat that moves up to the third
``clk`` edge after ``rst_n`` falls belongs to the tile that the reset
aborts, because the pin passes two synchronizer stages and the port
registers reset synchronously.

With both streams always ready the measurement section moves one beat a
cycle. The other sections move as fast as the stripes take and produce
them, which is about half a beat a cycle for the output records and
particles at one lane.

2.2 Register ring
-----------------

The ring ports are on ``ring_clk``. A packet is seven bytes on consecutive
cycles with ``ring_in_valid`` high: node address, command, register
address and four data bytes, least significant first. Packets are
separated by at least one idle cycle. Each byte leaves on
``ring_out_data`` one cycle after it arrived, with ``ring_out_valid``
following ``ring_in_valid`` one cycle later.

The node's actions are listed below.

======================================== ==========================================================
Packet                                   Output and action
======================================== ==========================================================
address 0x10, command 0x01               command byte out 0x81; register written after byte 7
address 0x10, command 0x02               command byte out 0x82; data bytes replaced by the register
address 0x10, other command              passes unchanged, no action
another address                          passes unchanged, no action
fewer than seven bytes                   no action; the command byte, and for a read the
                                         data bytes that left before the cut, are
                                         rewritten as above
======================================== ==========================================================

2.3 Clocks, resets and test
---------------------------

``clk`` runs at 1.0667 GHz and ``ring_clk`` at 200 MHz, with no phase
relation. ``rst_n`` must stay low at least 32 ``clk`` cycles and
``ring_rst_n`` at least 4 ``ring_clk`` cycles. ``scan_en`` and
``test_mode`` are 0 in operation. ``scan_in`` and ``scan_out`` carry the
scan chains in the shift mode only.

3. Registers
============

The registers are listed below. Addresses are byte addresses of 32-bit
registers. Unmapped addresses read 0 and ignore writes. An address that
is not a multiple of 4 is unmapped.

======= ======== ====== ============ ======================================================
Address Name     Access Reset        Fields
======= ======== ====== ============ ======================================================
0x00    ID       RO     0x444F4701   identification
0x04    COMMIT   WO     0            bit 0: writing 1 commits SEED, MOTION and MASS
0x08    SEED     RW     0x00000001   generator seed
0x0C    MOTION   RW     0x00000255   pos_shift 3:0, vel_shift 7:4, birth_shift 11:8
0x10    MASS     RW     0x0000E608   p_birth 7:0, decay 15:8
0x14    TILES    RO     0            tiles done 15:0, framing errors 31:16
0x18    LAST     RO     0            last tile's leavers 15:0, discarded immigrants 31:16
======= ======== ====== ============ ======================================================

Bits outside the listed fields read 0 and ignore writes. COMMIT reads 0.
A write to a read-only register is ignored. Both counts of TILES wrap at
65,536. TILES and LAST are updated once for each output trailer, a few
``ring_clk`` cycles after the trailer beat moves at the port, and read as
one consistent set. LAST holds the trailer's leaver count L and the sum of
its discards d_0 to d_3. The framing errors are counted as headers arrive,
so a status can include an error in the header of a tile that follows its
trailer.

4. Configuration
================

A tile is processed with the committed set that the ``clk`` domain holds
when its header beat moves. A commit made while a tile is in progress
applies from the next header that moves after the set has crossed, which
takes at most 10 ``ring_clk`` cycles. Commits made in quick succession
leave the last committed set in force. Writes to SEED, MOTION and MASS
without a commit never reach a tile.

5. Resets
=========

The effects of each reset, as seen at the ports, are listed below.

==================== =================================================================
Reset                Observable effect
==================== =================================================================
``rst_n`` alone      any tile is aborted and its output ends where it stands, without
                     a trailer; ``s_axis_tile_tready`` stays low until the committed
                     set has been requested again and every partition has granted its
                     credits; the next tile has sequence number 0; the ring registers
                     and the committed set are kept; TILES and LAST keep their values
                     until the next trailer, from which tiles done and framing errors
                     count again from 0; a status whose transfer ``rst_n`` cuts is lost
``ring_rst_n`` alone every ring register returns to its reset value, the committed set
                     included; a tile in progress finishes with its configuration;
                     the set in the ``clk`` domain stays in force until the next commit
both together        both effects; the first tile runs with the reset values
==================== =================================================================

Ring bytes are handled up to the second ``ring_clk`` edge after
``ring_rst_n`` falls and dropped from the third, and a dropped byte is not
forwarded. After ``ring_rst_n`` rises, bytes are dropped at the first two
edges and handled from the third. A packet whose first bytes fall in those
two dropped cycles has its bytes from the third cycle on taken as a new
packet. ``s_axis_tile_tready`` is low in the first cycle after ``rst_n``
rises, so no input beat moves then.

6. Requests that meet
=====================

The cases where two requests can meet on one address or resource are
listed below with their outcome.

============================================== ===========================================================
Case                                           Outcome
============================================== ===========================================================
two particles of one counter word in a cycle   merged into one increment; the counts are exact
two particles of one cell in SCATTER           consecutive slots in read order, so a cell is stable
a stayer and an immigrant on one copy-B slot   the stayer wins; the immigrant is discarded and counted
more immigrants than free slots                the first in west-east alternation order are kept
leavers of several stripes at the top          output in arrival order, which is free; the pairing into
                                               leaver flits is free too
the four stripes on the output stream          records and particles in strict rotation, section 4.3
a commit during a tile                         applies from the next header
a commit during a configuration transfer       sent when that transfer ends; the last commit is in force
a status during a status transfer              the newer status replaces the waiting one
a ring access during a reset of ``ring_clk``   dropped, section 5
a ring access during a reset of ``clk``        handled; a commit then is sent once the ``clk`` side is up
a stream beat during a reset of ``clk``        not taken: ``tready`` is low
============================================== ===========================================================

7. Figures
==========

The throughput figure is the largest interval between the last output
beats of consecutive tiles in the sustained workload, printed by the
testbench as ``tile_cycles``. The limit is 9,500 cycles at one lane
(8,000 at two).
