.. ============================================================================
.. runs.rst                   Table of flow runs
.. ============================================================================

=========
Flow runs
=========

The table lists every flow run that decided something, in order. WNS,
TNS and hold are the flow's own figures at the slow corner (hold at the
fast corner). Up to run t2 they are in the ``func`` mode before the clock
tree is built, so hold is indicative only. From run s6 on they are the
``flow`` mode's (test ports free) after the stage named, with propagated
clocks. Overflow and DRC count are given once a run has routed. Each run
has a record in this folder under its run name.

======= ============ ============= =========== ============ ========== ======== ====== =============
Run     Level        Stage reached WNS (ps)    TNS (ns)     Hold (ps)  Overflow DRC    Area (um2)
======= ============ ============= =========== ============ ========== ======== ====== =============
s1      dog_stripe   global place  -305        -379         n/a        n/a      n/a    29,553
s2      dog_stripe   detail (fail) -106.9      n/a          n/a        n/a      n/a    n/a
s3      dog_stripe   detail place  -104.8      -35.4        -12.7      n/a      n/a    25,007
s4      dog_stripe   global place  n/a         n/a          n/a        n/a      n/a    n/a
s5      dog_stripe   detail place  -3.43       -0.004       -12.7      n/a      n/a    22,457
t1      dog_top      resize        -132.2      -8.39        n/a        n/a      n/a    n/a
t2      dog_top      detail place  +31.5       0            -15.8      n/a      n/a    n/a
s6      dog_stripe   routed, 1 it. -139.8      -43.9        -76.1      0        27,132 n/a
t3      dog_top      global route  -173.8      n/a          n/a        0        n/a    n/a
t4      dog_top      routed, 1 it. -150.6      n/a          n/a        0        27,385 n/a
s7      dog_stripe   global route  -32.2       -1.37        +15.0      0        27,570 24,137
t5      dog_top      global route  -100.4      -2.27        +14.4      0        n/a    n/a
t6      dog_top      hold (stop)   -102.7      n/a          +14.4      n/a      n/a    n/a
s8      dog_stripe   global (stop) -52.6       n/a          +11.9      >0       n/a    n/a
s9      dog_stripe   global (stop) -66.5       -17.8        +8.8       0        n/a    n/a
s10     dog_stripe   detail (kill) -46.7       n/a          +9.7       0        n/a    n/a
t7      dog_top      global route  -0.98       -0.003       -7.1       0        n/a    n/a
s11     dog_stripe   routed        -9.3        -0.10        -12.8      0        0      n/a
s11r    dog_stripe   post-route    +1.1        0            -12.8      0        0      n/a
s11s    dog_stripe   post-route    +1.1        0            -12.8      0        0      n/a
t8      dog_top      hold (stop)   -56.8       n/a          -10.3      n/a      n/a    n/a
t9      dog_top      global route  -13.6       n/a          -13.0      0        n/a    n/a
t10     dog_top      detail (stop) n/a         n/a          n/a        0        27,276 n/a
s12     dog_stripe   post-route    +0.6        0            +0.9       0        0      n/a
t11     dog_top      detail (kill) n/a         n/a          n/a        0        27,276 n/a
s13     dog_stripe   post-route    +0.6        0            +0.9       0        0      n/a
s14     dog_stripe   post-route    +0.6        0            +0.9       0        0      n/a
s15     dog_stripe   post-route    +0.6        0            +0.9       0        0      n/a
t12     dog_top      detail (stop) +15.0       0            -9.8       0        19,473 n/a
t13     dog_top      post-route    +7.9        0            +8.1       0        0      n/a
s16     dog_stripe   global route  +9.7        0            +4.6       0        n/a    n/a
s16b    dog_stripe   hold sessions +10.4       0            -3.2       n/a      n/a    n/a
s17     dog_stripe   global route  +10.1       0            +1.9       0        n/a    n/a
s18     dog_stripe   sign-off      +0.4        0            +2.4       0        32     n/a
t14     dog_top      global route  -103.9      n/a          +4.1       5,849    n/a    n/a
t14b    dog_top      global route  -53.5       n/a          -9.0       0        n/a    n/a
s19     dog_stripe   sign-off      +1.4        0            +0.7       0        0      n/a
t15     dog_top      global route  -2.5        n/a          -8.5       0        n/a    n/a
======= ============ ============= =========== ============ ========== ======== ====== =============

The sign-off command's own figures for the routed layouts of runs s6 and
t4 are in the record of the first whole sign-off runs. Run s7 ran one
detailed-route iteration (its DRC column) and was stopped in the second.
Run t5's worst setup paths are scan inputs, which the flow mode times at
the functional clock, and its hold is that of the one-corner sessions.
The classes of violation and their fixes across these runs are in the
closure record.

From run s9 on, WNS and TNS are at global route on its parasitics where a
run reached it (s9 and s10: after the tree), and hold is the fast corner's after
the hold sessions. Run s10's detailed route was ended by the kernel in
its first iteration.

Run s11's figures are on extracted parasitics after detailed routing
(hold at FF in func); its global-route figures were -33.0 ps and -7.89 ns.
Run s11r is run s11's routed layout after the post-route swaps, and run
s11s is run s11r with three slow nets' drivers swapped faster. Run t8
took the top's tree and hold sessions on run s11's clocked views, and its
check session stopped on 331 setup misses at SS behind one hold cell
(the 60 ps guard, since raised to 150 ps). Run t9 did the same on run
s11's routed views and routed globally; its WNS is the slow check
session's, since the stock report after global routing mixes corners.
Run t10 routed run t9 in detail and was stopped in its second iteration
(its DRC column is the first iteration's count). Run s12 is run s11s
with the route ECO's cells, routed again from its guides.

Run t11 routed run t9 in detail again at 13 threads; the kernel ended it
for memory in its second iteration (its DRC column is the first
iteration's count, the same as run t10's). Run s13 is run s12 after a
second route ECO whose nine touched nets were routed alone among the
held wires of the rest; its in-session extraction had reordered those
wires, and sign-off's LVS group found 28 wire ends of the database
missing from its GDS. Run s14 is the same ECO on run s12 with the
extraction in a session of its own, so that every held wire comes back
as the router wrote it.

Run s15 is run s14 with the two nets of its one sign-off routing
violation routed again as ordinary nets among the held wires of the
rest (``ROUTE_ECO_EXTRA_NETS``).

Run t12 placed the top again at a density of 0.50 with the partition's
global-route reserve by layer, and routed it in detail; it was stopped in
its second iteration (its DRC column is the first iteration's count). Its
WNS is a session with the slow corner alone on placement parasitics at
global route, and its hold is the fast check's after the hold sessions.
Run t13 is run t12's placement with the top's scan legs reordered by
clock leaf after the tree. A first detailed route was stopped in its
second iteration (20,515 violations after the first); a second, from
the same global route at 12 threads, ended with none after 23
iterations in 4 h 38 min. Its WNS and hold are the post-route stage's
on extracted parasitics, one corner and mode a session (SS func after 18
Vt swaps; hold at FF; before the swaps -11.5 ps on 9 endpoints at SS).

Runs s16 and s16b are the third attempt at the partition's utilization
(closure record, section 9): run s15's synthesis placed again, and the
tree built without the builder's dummy loads and with leaves of up to 30
registers (``STRIPE_TREE = leaves30``), in s16b also with clock gates
split to 128 registers (``leaves30_gates128``). Their WNS is the flow's
after the hold sessions at SS, and their hold that of the fast session.
The core holds 54.04% (s16) and 53.91% (s16b) of cells after those
sessions. Neither was routed.


Runs s17 and s18 are on the RTL after the fixes of the bench record on
tile time, credits and status (s17: exchange groups; s18: the RTL of
record with the count pass beside routing, and the tree of run s16b).
Their WNS is the flow's after the hold sessions at SS, and their hold
that of the fast session. Run s17 stopped after global routing when the
RTL changed again. Run s18 went on through its route ECO, post-route
stage and final views, and its row gives the sign-off run's slacks and
the routing check's corner spacings (``runs/stripe_s18.rst``).

Run t14 is the top on run s18's views, stopped when global routing
failed; its WNS and hold are the flow's sessions after the hold stage
(``runs/top_t14.rst``).

Run t14b is run t14's global placement with the top cells inside
``u_stripe0``'s outline moved west, taken through global routing (same
record, section 4).

Run s19 is run s18's route taken again through the post-route stage and
a route ECO that takes the builder's delay buffer out of late clock
branches and routes the whole partition again; its row gives the
sign-off run's slacks (hold at FF) and the routing check's count
(``runs/stripe_s19.rst``).

Run t15 is the top on run s19's views with the west move of run t14b and
small gates that drive their registers directly, taken through global
routing (``runs/top_t15.rst``).
