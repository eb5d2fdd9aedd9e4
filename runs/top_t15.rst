.. ============================================================================
.. top_t15.rst                Top on run s19's views
.. ============================================================================

=====================
Run t15 (record)
=====================

Purpose. The top of the RTL of record on the final views of partition
run s19, with the placement step of run t14b (``top_cells_west.tcl``)
and small clock gates that drive their registers directly
(``top_gate_leaves.tcl``, SLVT gates).

Commands. ``make top-abstract`` (``TOP_CORES = 2``, one session a
corner, from run s19's final database and SPEF), ``make top-synth
top-place`` at ``TOP_CORES = 4``, then ``make top-cts top-hold top-grt``
at ``TOP_CORES = 8``.

1. Views and placement
======================

Run s19's views give an insertion of 329.9, 249.2 and 203.2 ps and a
spine delay d_ft of 128.2, 100.5 and 83.5 ps at SS, TT and FF.
Synthesis gave 52,534 cells, as in run t14. After global placement
``top_cells_west.tcl`` moved 259 top cells out of ``u_stripe0``'s
outline to x = 100 um (14,339 um in all), and the legalizer's largest
move was 15.5 um.

2. Clock tree
=============

The tree stage, with both corners loaded, put 8 offset buffers in front
of ``u_stripe0``'s clock (its registers 129.6 ps after the channel
registers at SS) and balanced the leaves with 367 delay buffers; it read
-91.7 ps of setup with the corners mixed. The session of
``top_gate_leaves.tcl`` then took 2,007 tree buffers out below 487 gate
copies, and the balance added 637 delay buffers (405 leaves delayed,
leaves from -12.0 to +63.7 ps of the target of 630.5 ps, 588 later than
12 ps). Setup at SS in that session, on estimated parasitics, read +2.5
ps, against -53.5 ps at the flit gates' enables in run t14b after its
hold sessions; hold read -56.5 ps before the hold sessions.

3. Hold sessions and global route
=================================

The hold sessions added 319 cells at SS and 2,042 at FF in func and 2 in
shift; the check rounds removed none. After them setup at SS read -2.5
ps on one endpoint, hold at SS +2.2 ps, and hold at FF -8.5 ps on two
scan inputs (``g_up[3].u_rx.g_entry[1].word_q[128]`` and
``g_up[0].u_rx.fill_q[3]``, SI pins), whose nets lie within the fast
session's 150 ps setup guard. Global routing ended with 0 overflow, at
21.59% of the resources (``5_1_grt.log``, 503 s). The top is not yet
routed in detail; those three endpoints are left to its post-route
stage and route ECO.
