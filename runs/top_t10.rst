.. ============================================================================
.. top_t10.rst                Top detailed route, stopped
.. ============================================================================

===========================================
Run t10: detailed route of run t9, stopped
===========================================

Run t10 routed run t9's global route (the top on run s11's routed views,
after its one-corner hold sessions) in detail at 10 threads, beside the
partition's route ECO trials. Pin access and the first iteration ran to
the end, and the run was stopped early in the second iteration to give
the machine to the partition's full route.

The first iteration took 1 h 20 min with a peak of 25.5 GB. Its progress
came in uneven steps: 20% to 30% took 14 minutes, 50% to 60% 25 minutes
and 70% to 80% 31 minutes, and each other step under one minute. It left
27,276 violations, against 23,801 after the partition's first iteration
in run s11.

::

   [INFO DRT-0199]   Number of violations = 27276.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1129      0    313      0    271      0     25
   Metal Spacing       62    591      0   2178      0    731      0    310
   Recheck             24   3962      0   2792      0    829      0    155
   Short                0   2098     99    940     32    451     35    220
   eolKeepOut           0   6567      0   1117      0   1405      0    108

Where the slow steps lie in the die, and whether the route would
converge, was not found out. From the first iteration's pace, a
complete route is estimated at about three hours with the machine alone
at 14 threads.
