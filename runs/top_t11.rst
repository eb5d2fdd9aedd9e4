.. ============================================================================
.. top_t11.rst                Top detailed route, ended by the kernel
.. ============================================================================

=============================================
Run t11: run t9's global route in detail
=============================================

Run t11 routed run t9's global route in detail again
(``make top-detail-route TOP_CORES=13``), this time to run to its end
beside the partition's smaller jobs. It did not end.

1. Course
=========

Pin access took 8 minutes. The first iteration took 1 h 01 min at 13
threads (run t10: 1 h 20 min at 10) and left the same 27,276 violations
as run t10, since the router repeats exactly at a given input. Its
progress steps stalled at the same three places: from 20 to 30% (9
minutes), from 50 to 60% (20 minutes) and from 70 to 80% (25 minutes),
each followed by the largest rise in violations (6,637 to 12,323, 12,566
to 16,313 and 16,345 to 19,460). The second iteration reached 30% in 51
minutes with 26.6 GB.

At 2 h 10 min the kernel's out-of-memory killer ended the router: it had
grown to 29.7 GB, and the memory group of the partition's jobs beside it
(sign-off, the route ECO of run s14, the ECO trial) had been allowed 19
GB, which together passed the machine's 47 GB. The group's limit had
been set from the first iteration's peak of 25.7 GB, which the second
iteration passed. No routed top exists from this pass; the top's
results hold run t9's global route.

2. Where the router works
=========================

Run t4's single iteration, read from its DRC report by place, had
25,902 of its 27,385 markers (95%) in the top region west of x = 100 um,
which holds the top's logic and its two ``fakeram7_256x256`` macros.
Run t9's database was read for that region (x below 110 um):

======================================= ==========================
Item                                    Run t9, x < 110 um
======================================= ==========================
Standard cells                          66,646, 9,729 um2
SRAM macros                             2, 5,586 um2 (x 46.7 to 80 um)
Region area left by the macros          about 19,500 um2
Cell area over that                     about 50%
======================================= ==========================

The top's global route uses the platform's uniform layer adjustment and
a placement density of 0.65, where the partition uses 0.50 / 0.35 /
0.25 / 0.10 / 0.10 on M2 to M6 (``grt_layers.tcl``) and 0.55. With
those settings the partition's first iteration (run s12, 14 threads)
read 23,429 violations in 34 minutes, in even steps of 1.5 to 6 minutes,
and the route converged in five iterations. The top's uneven steps point
at a few windows of the top region, where the logic's pins and the
SRAMs' pin edges meet; that is not yet shown, since the router names no
window.
