.. ============================================================================
.. bench_tile_credit_status.rst  Bench runs of tile time, credits and status
.. ============================================================================

=============================================
Tile time, credits and status (bench record)
=============================================

Purpose. Three defects of the RTL of commit 560d088 against the
specification and the interface reference, each shown by a bench run
that fails on that RTL, then mended and measured again. Every figure
below is the top-level testbench's (Verilator 5.046, ``LANES`` = 1,
``clk`` at 0.9375 ns) on the RTL of the commit named, with the bench and
vectors of the fixes (the two-sided tiles are ``tile_time`` tiles 5 and
6).

1. Tile time above 9,500 cycles
===============================

Cause. The receiver took immigrants in a fixed alternation by flit and
waited for the link whose turn it was. In the crowded tile (stripe 0
empty, stripe 1 moving east into stripe 2, stripe 2 moving west into one
cell of stripe 1, stripe 3 staying), stripe 2 waited on its east link,
which carried nothing but stripe 3's mark after stripe 3's 1,024
stayers, while stripe 1's emigrants filled its west FIFO and stalled
stripe 1's PREDICT.

First fix (commit de0e6b7). The read order is cut into exchange groups of
16 read cycles, each closed on every link by a group end, and the
receiver alternates group by group, so a quiet link holds the other back
only while its sender trails. The final mark is a mark alone with data
bit 0 set, which the receive FIFO now loads for a mark alone too.

Review. A design review of the new rule worked a tile with two full
neighbours sending into one stripe (stripes 0 and 2 into one cell of
stripe 1, stripe 3 full). On commit de0e6b7 it took 9,672 to 9,727
cycles. The sequencer's phases showed stripe 2 in PREDICT for 3,088
cycles: its own routing ran at half rate behind stripe 1's alternation,
and its 1,024 immigrants from stripe 3 all arrived before its own
particles were done, so their count pass of 1,024 cycles came after
2,048 cycles of routing.

Second attempt (not kept). Immigrants that arrive after the own particles
are done were counted as they were written, the earlier ones by the pass.
The two-sided tile still took 9,691 cycles, since its immigrants arrive
early.

Third fix (commit 7901d42). The pass counts entry e once it is written
and e < 1,024 - (stayers written + particles not yet routed), which bounds
the final stayers, so it runs beside routing and reception. A first
version that took the routed slots one route group too far counted an
immigrant that a stayer then replaced, and the workload, alternation and
overflow runs failed on a cell record::

  BENCH FAIL output beat 2386 (line 2372): got ... ffed112cfa1e8005,
  expected ... ffed112cff1e8000 (clk cycle 11543, test workload)

2. Up-channel credits after reset
=================================

Cause. The top's up receivers left reset one cycle before ``u_stripe0``,
so each up channel's first credit reached a partition register in reset
and was lost: 7 credits over a round trip of 13 cycles to ``u_stripe3``.
Fix (commit de0e6b7): the receivers leave reset with ``stripe_rst_n_q``.
A copy of the bench that read the senders' counters found 8 credits on
every down channel and exchange link before the fix, 7 on every up
channel, and 8 everywhere after it. The committed run checks the rate
only, since a bench that reads inside the design fails the sign-off
command's design check.

3. TILES and LAST before the trailer moves
==========================================

Cause. The unloader updated its status when the trailer entered its
output buffer. Fix (commit de0e6b7): the status follows the trailer's
handshake at the port, with its leaver and discard figures read back from
the output register.

4. Results
==========

The runs on the RTL before and after the fixes are listed below.

=========================== ======================== ======================== ========================
Run                         Commit 5660bdb           Commit de0e6b7           Commit 7901d42
=========================== ======================== ======================== ========================
``tile_time``, tiles 0-4    9,886 (fails)            8,926                    7,902
``tile_time``, tiles 5-6    not run                  9,717 (fails)            8,684
``workload``, tile_cycles   9,608                    8,639                    7,971
``credits``, stripe 3 out   940 (fails, limit 842)   823                      823
``status``, TILES held      0x00000001 (fails)       0 and 0, 472 reads       0 and 0
=========================== ======================== ======================== ========================

The lines of the last run of ``tile_time`` on commit 5660bdb were::

  tile_time: 9886 cycles from the trailer of tile 1 to that of tile 2
  BENCH FAIL tile_time: 9886 cycles between the trailers of tiles 1 and 2,
  expected at most 9500 at one lane

Every other bench run passes on commits de0e6b7 and 7901d42, and the unit
benches pass at ``LANES`` 1, 2 and 4. On commit 5660bdb the alternation
and overflow runs also differ from the new vectors, by the alternation
rule alone. Not checked: a bench read of every sender's credit count in
the committed bench (see section 2), and ``LANES`` other than 1 at the top.
