.. ============================================================================
.. signoff_first.rst          First whole sign-off runs of both levels
.. ============================================================================

===================================
First whole sign-off of both levels
===================================

The sign-off command ran whole on the partition's layout of run s6 and on
the top's layout of run t4, each at its own level (``make signoff-stripe``,
``make signoff-top``, with ``--record``). The first run of each level found
faults in the configuration and the constraints, which were mended, and
the level ran whole again. The logs of every whole run are in this folder
(``signoff_dog_stripe_run1.log`` and so on). The tables below are printed
by ``scripts/signoff_table.py`` from each run's report.

Partition
=========

Run 1: SIGNOFF FAIL
-------------------

Eighteen checks passed. The failures that were not design misses:

- ``slack``, shift: every scan output read -4.98 ns. The lockup latch
  launches at the falling edge, and the output budget of the other ports
  (T - B_out) left it nothing at the 10 ns shift period. Scan ports in
  ``shift`` now get half a period (specification 10.2).
- ``structure``: bit 63 of the exchange data is constant, since PREDICT
  writes every moved particle without its newborn flag and only moved
  particles cross an exchange link (specification 2.1, 3.3). Listed under
  ``[[allow]]``.
- ``rtl``: 36 registers of the RTL had no partner (slot 3 of the update's
  record word and bits of its factor word, which with ``LANES`` = 1 go
  straight to the word being written, and two registers that synthesis
  found equal to others), and five registers that read them differed.
  Listed under ``[[retimed]]``; ``--only rtl`` then passed.
- ``size`` and ``ir``: nothing failed under their pending rows, which were
  removed. ``record``: the first recorded run wrote ``runs/signoff.csv``.

Run 2: SIGNOFF OPEN
-------------------

``SIGNOFF OPEN dog_stripe: 22 passed; open: routing, drc, lvs, slack,
electrical``, each under its row in ``signoff/pending``.

=========== ====== ============
Check       Status Items passed
=========== ====== ============
lock        PASS   2 of 2
design      PASS   14 of 14
bench       PASS   15 of 15
coverage    PASS   16 of 16
mutants     PASS   2 of 2
gatesim     PASS   24 of 24
size        PASS   2 of 2
equiv       PASS   6 of 6
rtl         PASS   7 of 7
structure   PASS   7 of 7
crossings   PASS   2 of 2
frozen      N/A    0 of 0
placement   PASS   4 of 4
macros      PASS   15 of 15
grid        PASS   7 of 7
routing     OPEN   4 of 35
antenna     N/A    0 of 0
power       PASS   3 of 3
ir          PASS   2 of 2
drc         OPEN   3 of 15
lvs         OPEN   6 of 7
corners     PASS   11 of 11
parasitics  PASS   3 of 3
slack       OPEN   27 of 36
clocks      PASS   10 of 10
electrical  OPEN   7 of 13
sdc         PASS   20 of 20
constrained PASS   19 of 19
exceptions  PASS   3 of 3
rebuilt     N/A    0 of 0
levels      N/A    0 of 0
goals       N/A    0 of 0
faults      N/A    0 of 0
record      N/A    0 of 0
=========== ====== ============

===== ====== ================ ===============
Mode  Corner Setup slack (ps) Hold slack (ps)
===== ====== ================ ===============
func  SS     -162.6           -89.0
func  TT     61.5             -74.0
func  FF     103.6            -64.2
shift SS     -0.8             -89.0
shift TT     61.5             -74.0
shift FF     103.6            -64.2
===== ====== ================ ===============

==================================== ===============
Figure                               Value
==================================== ===============
Cells at synthesis                   77,360
Logic cells (buffers and ties aside) 72,498
Placed cells                         100,412
Utilization (%)                      55.8
Die (um)                             196.00 x 228.00
Wire length (mm)                     797.9
Router violations                    15,542
DRC markers judged                   229
Power (mW)                           126.2
Static drop (%)                      0.76
Clock latency (ps)                   445.0
Clock skew (ps)                      153.7
Tile cycles (bench)                  9,572
==================================== ===============

Power is that of the top's workload through ``u_stripe0`` at TT: 126.2 mW,
of which the SRAMs take 95.6 mW, the clock network 14.0 mW and leakage
2.0 mW. The static drop of 0.76% (5.3 mV) is against ideal supplies on the
partition's 42 M6 pin shapes of each rail, within its 1% share. Clock
latency 445.0 ps and skew 153.7 ps are at SS; the clock slew is 59.1 ps.
Utilization counts the 100,412 placed cells, 15,260 of them hold buffers
from the tree step, against the core.

The largest classes of timing miss (``scripts/timing_classes.py`` on the
run's timing tables; count, worst ps, total ns):

::

    func SS  max/setup  u_resample  D    712  -162.6  -46.0   scale stage (s3_scaled_q)
    func SS  max/setup  u_down      D    101   -97.5   -5.1
    func SS  max/setup  u_update    D    274   -59.9   -4.8
    func SS  min/hold   u_update    SI    83   -89.0   -2.8   scan inputs
    func SS  min/hold   u_resample  SI    93   -85.9   -3.5
    func FF  min/hold   u_counter   SI   324   -46.7   -6.0
    func FF  min/hold   u_update    SI   162   -64.2   -3.3
    func FF  min/hold   u_down      D    132   -24.5   -2.1

Setup misses only at SS (TT +61.5 ps, FF +103.6 ps). Hold misses at every
corner, almost all on scan inputs between flops that stitching by location
put next to each other on distant leaves of the tree. The one output miss
is ``e_rst_n`` by 0.8 ps. The electrical misses are 40 scan-enable pins at
0.336 ns against 0.32 ns. The router left 15,542 violations (one
iteration); the deck ran on 92 of 460 windows, drawn by the command, and
found 229 markers in 12 rules beyond the 34,593 in rules that stock
blocks break too; LVS traced 1,661 shorts.

Top
===

Run 1: stopped
--------------

The first whole run of the top was stopped once its timing checks had
reported, since two faults were in the constraints and the configuration
rather than the layout:

- ``exceptions`` failed on a blanket: in ``func`` the setup false path to
  the partitions' scan inputs left ``clk_fwd2`` no timed path inside it.
  The only such path is ``u_stripe3``'s scan loopback (its ``e_scan_out``
  to its own ``e_scan_in``), which is now timed in every mode. It misses
  setup in ``func`` by up to 123.5 ps at SS, a half-cycle path from the
  lockup latch, and those 16 endpoints join the slack row.
- ``electrical`` and ``clocks`` failed without pending rows; the rows were
  added with the run's figures.

Its checks on the clocked database before routing (``--only``, a copy of
the configuration naming ``4_cts.odb``) had already led to the
``[[crossing]]`` entries of the two handshakes, the ``[[retimed]]`` entry
of the loader's framing state and the hold of ``u_stripe0``'s
``w_scan_in`` in the rtl comparison.

Run 2: SIGNOFF FAIL
-------------------

``SIGNOFF FAIL dog_top: 19 passed; failed: ir; open: size, routing, drc,
lvs, slack, clocks, electrical, levels, goals``. The drop had no pending
row when the run judged it; the row now stands, and ``--only ir`` with it
reads OPEN (section below). ``levels`` is open because the partition's
run is OPEN. Power is 540.7 mW at TT, of which the four partitions (each
with the 126.2 mW of its own run) and the two measurement SRAMs take
526.6 mW. The deck ran on 452 of the die's 2,256 windows and found 1,896
markers in 19 rules beyond the 303,943 in rules that stock blocks break
too; LVS traced 1,289 shorts, among them VDD to VSS. Utilization counts the
partitions as macros.

=========== ====== ============
Check       Status Items passed
=========== ====== ============
lock        PASS   2 of 2
design      PASS   14 of 14
bench       PASS   16 of 16
coverage    PASS   18 of 18
mutants     PASS   2 of 2
gatesim     PASS   24 of 24
size        OPEN   1 of 2
equiv       PASS   6 of 6
rtl         PASS   6 of 6
structure   PASS   7 of 7
crossings   PASS   6 of 6
frozen      N/A    0 of 0
placement   PASS   4 of 4
macros      PASS   11 of 11
grid        PASS   7 of 7
routing     OPEN   4 of 37
antenna     N/A    0 of 0
power       PASS   4 of 4
ir          FAIL   0 of 2
drc         OPEN   3 of 22
lvs         OPEN   6 of 7
corners     PASS   11 of 11
parasitics  PASS   3 of 3
slack       OPEN   29 of 36
clocks      OPEN   13 of 16
electrical  OPEN   7 of 13
sdc         PASS   21 of 21
constrained PASS   19 of 19
exceptions  PASS   3 of 3
rebuilt     N/A    0 of 0
levels      OPEN   0 of 1
goals       OPEN   0 of 1
faults      N/A    0 of 0
record      N/A    0 of 0
=========== ====== ============

===== ====== ================ ===============
Mode  Corner Setup slack (ps) Hold slack (ps)
===== ====== ================ ===============
func  SS     -187.3           -128.5
func  TT     58.8             -105.8
func  FF     160.7            -92.2
shift SS     4,364.5          -128.5
shift TT     4,556.6          -105.8
shift FF     4,660.5          -92.2
===== ====== ================ ===============

==================================== ===============
Figure                               Value
==================================== ===============
Cells at synthesis                   55,850
Logic cells (buffers and ties aside) 50,176
Placed cells                         57,642
Utilization (%)                      90.8
Die (um)                             934.00 x 230.31
Wire length (mm)                     551.6
Router violations                    17,334
DRC markers judged                   1,896
Power (mW)                           540.7
Static drop (%)                      443.59
Clock latency (ps)                   659.9
Clock skew (ps)                      211.5
Tile cycles (bench)                  9,572
==================================== ===============

The largest classes of timing miss (count, worst ps, total ns):

::

    func SS  max/setup  g_down[2]   D    389  -187.3  -20.2   loader's turn select into the down queues
    func SS  max/setup  g_down[0]   D    400  -107.4   -9.5
    func SS  max/setup  u_unloader  D    111  -135.6   -4.2
    func SS  min/hold   g_up[0]     SI   413  -103.0  -16.4   scan inputs
    func SS  min/hold   u_unloader  SI   407   -96.3  -10.8
    func SS  min/hold   u_loader    D    329   -51.1   -9.9   functional hold, not repaired
    func FF  min/hold   g_up[0]     SI   417   -71.3  -12.6
    func FF  min/hold   u_loader    D    475   -41.2  -10.1

The top repairs no hold in the flow (run t3 gives the reason), so hold
misses on functional paths as well as on scan inputs. The setup misses
follow the loader's turn select (``u_loader.turn_q``), which fans out to
every down-queue entry; the same nets carry most of the 647 slew misses.
The clock slew misses (149 ps at TT) are on the gated entry clocks of the
up-channel receivers.

Drop at the top
---------------

The command feeds a net over its block pins on their highest layer. The
top's supply pins are the ends of its M8 straps at one die edge (21 pin
shapes a rail), so the whole strip draws its current along 934 um of M8
and M9, and the run read 443.6% on VDD and 440.7% on VSS at ``u_stripe3``.
That is no realistic feed for a block under a bump array, and the
specification states no bump map. A trial (``--only ir`` on a copy of the
configuration with ``power.sources``) fed each rail at 110 points on its M9
straps, every fourth strap (43.2 um) at y = 30, 75, 120, 165 and 210 um,
and read 5.76% on VDD (40.3 mV at ``u_stripe0``'s supply pins) and 5.16%
on VSS, against the top's 2% share. The partition's own 0.76% comes on
top. The grid between M9 and the partitions' M6 pins (M7 straps every
10.8 um, joined to M6 only where they cross) is the first suspect; the drop
stands in ``signoff/pending`` until the bump map and a stronger M7 path are
in. With that row in place, ``signoff run --only ir`` on the same layout
reads ``OPEN ir`` (a partial run, ``runs/signoff_dog_top_ir_open.log``).

Flat timing
===========

``make flat-timing`` read both final netlists, each partition copy's SPEF
by its instance path and the top's SPEF, one sta session a mode and
corner (``runs/flat_timing_t4_s6.txt``):

::

    corner mode   setup_wns  setup_tns  hold_wns   hold_tns crossing_setup  crossing_hold
    SS     func      -187.3  -305067.4    -128.5  -157189.9         -186.6          -65.1
    SS     shift     4353.8        0.0     -73.9   -10110.1         4378.5          -58.2
    FF     func       116.2        0.0     -92.2  -215092.3          116.2          -64.7
    FF     shift     4668.5        0.0     -49.1   -20615.2         4668.5          -49.1

Flat timing agrees with the levels' own runs on the worst setup path
(-187.3 ps at SS, the top's down queues) and on the worst hold (-128.5 ps at
SS). Paths that cross between levels miss hold by up to 65.1 ps at SS and
64.7 ps at FF.

The project's own checks on the final layouts
=============================================

The checks below ran on the databases and netlists of runs s6 and t4.

=============================== ============================================
Check                           Result
=============================== ============================================
``make scan-sim-stripe``        PASS, 32 segments, 18,077 flops
``make scan-sim-top``           PASS, 17 chains, 83,908 flops with the
                                partitions' final netlists
``make reset-sim``              PASS, three resets
``make latency-check``          PASS, 4 cycles to ``u_stripe3``, 1 between
                                neighbours
``make layout-check``           FAIL at the partition (utilization 55.78%
                                against 52 +- 2); PASS at the top (SLVT
                                14.58%, channels 9.992 and 10.000 um)
``make ir-check``               FAIL, rails 444.3% (VDD) and 441.5% (VSS) with the top fed from its edge pins
``make flat-timing``            FAIL, figures above
=============================== ============================================
