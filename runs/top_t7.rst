.. ============================================================================
.. top_t7.rst                 Top on the clocked partition views of s10
.. ============================================================================

==============================================
Run t7: top tree, guarded hold, global route
==============================================

Run t7 took run t6's placement through the clock tree, the hold sessions
with the setup guard, and global routing, on views of run s10's clocked
partition (written one corner a session, before routing, so their clock
latency is an estimate).

The balance step put 244 delay buffers on ``clk`` (11,260 register
clocks, mean 644.7 ps, leaves from -12.1 to +36.1 ps) and balanced
``ring_clk`` (341 register clocks, mean 184.7 ps). The hold sessions gave
the figures below.

=================== ============ ============ ===========
Session             Hold before  Hold after   Cells added
=================== ============ ============ ===========
slow, func          -54.4 ps     -0.1 ps      1,165
fast, func          -35.3 ps     -7.1 ps      7,099
fast, shift         -7.1 ps      -7.1 ps      2
slow check, func    +4.2 ps      +4.2 ps      0
slow check, shift   +4.2 ps      +4.2 ps      0
=================== ============ ============ ===========

No setup miss at SS passed a hold buffer. Two endpoints stay at -7.1 ps at
FF after the fast session.

Global routing converged with no overflow (M2 22.0%, M7 8.7%). Repair on
its parasitics left 18 setup misses in func at SS, worst -102.9 ps. Thirteen
are scan inputs of the up-channel receivers' flops fed by the
partitions' scan outputs, which leave the partitions' lockup latches half
a period late:

.. code-block:: text

   953.81 v u_stripe0/w_clk (dog_stripe)
  1580.45 ^ u_stripe0/w_scan_out[0] (dog_stripe)
  1585.42 ^ g_up[0].u_rx.in_data_q[50]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
  -102.87   slack (VIOLATED)

Outside shift no scan flop selects its scan input, so the SDC now times
the setup of paths through the partitions' scan outputs in shift alone,
as it already did for paths into the partitions' scan inputs. The same
database then reads -0.98 ps at five bits of ``u_loader.u_input.out_data``
(TNS -2.6 ps). Detailed routing was not run.
