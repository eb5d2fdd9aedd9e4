.. ============================================================================
.. design_review.rst          Review findings and their coverage
.. ============================================================================

==========================
Khamsin-DOG design review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below is a fault that a
case showed, with its fix in the specification and the test or run that
covers it. R1 to R11 came from the first review of the plan. R12 to R16
came from a second reading of the plan and were fixed in the
specification before the RTL was written, so no RTL ever held them. R17
onwards came from the review of the late change in section 13 by a
reviewer who had only the requirements and that section. R26, R31 and R32
were found by simulating the delivered design against the specification,
and R27 to R30, R33 and R34 by a review of the rules changed for them,
with only the requirements and the plan.

The findings are listed in the table below. Bench runs are named by their
plusargs (``test=...``), and the sections are those of the specification.

===== =============================================== ======== ====================================================== ==========================================
No.   Failing case                                    Severity Fix                                                    Covered by
===== =============================================== ======== ====================================================== ==========================================
R1    every particle of a tile leaves; the top has    high     the boundary unit streams leavers at once as the       ``test=leavers`` (all leave, output
      no memory to hold them, credits stop and                 leading output section; the trailer gives the           backpressure)
      PREDICT never ends                                       counts (3.3, 4.3)
R2    back-to-back tiles with a slow output stream:   high     every phase of tile n+1 waits for the memories and     ``test=stalls`` (random stalls on both
      LOAD n+1 overwrote live state and PREDICT n+1            channels that tile n still uses; two configuration      streams, bit-exact)
      wrote copy B under UNLOAD n                              sets selected by tile (3.1)
R3    an empty tile, all weights zero, full conflict: high     T = 0 gives zero quotas without a division; W = 0      ``test=zero``
      a zero divisor gave 4,096 quotas and 1 - K = 0           gives F = 0; K = 4,095 gives an unknown cell;
      had no result                                            quotients saturate (3.6, 3.7)
R4    an immigrant and a stayer in one cell: copy-B   medium   stayers from slot 0 up in read order, immigrants       ``test=stalls``, ``test=alternation``,
      order followed arrival time, so resampling               from slot 1,023 down in a fixed alternation (3.3)      the link model
      depended on stalls
R5    the end-of-PREDICT mark waited on both          medium   the final mark travels in order after the last         the link model, ``test=alternation``
      neighbours' marks, so neighbours waited for              emigrant; PREDICT ends on final marks received and
      each other forever                                       own particles sent (3.3, 5.3)
R6    a reset of ``clk`` alone lost the               high     whole set crosses on a commit by one handshake;        ``test=reset_clk``, ``test=reset_ring``,
      configuration; a reset of one side left a                the ``clk`` side requests it after its reset; each      ``test=reset_both``, ``test=ring``
      toggle half done; a write straddled a tile               reset clears both ends (6.3, 7.2)
R7    a register behind a clock gate missed its       medium   the gate wrapper opens during reset; reset lengths     four-state reset simulation, gate-level
      synchronous reset                                        cover the gate and the deepest pipeline (7.2)          runs from random starts
R8    1,024 particles in one counter word and a       high     merged increments, neighbouring words in different     ``test=workload`` (``tile_cycles``)
      whole stripe leaving east: the serial total              banks, LOAD of the next tile overlapping UNLOAD
      reached 8,190 cycles                                     (2.3, 3.1, 3.4)
R9    east channel j faced west channel j+1, so       high     east channel j faces west channel j; the               floorplan check (facing offsets); every
      stripe 1's flits left through ``u_stripe3``              feedthrough moves a channel one slot (5.1)             bench tile reaches all four stripes
R10   a partition of 142 x 176 um at 52% left too     medium   partition planned at 146 x 180 um from 7,500 flops;    floorplan check (utilization)
      little area for the registers                            outline fixed at RTL freeze
R11   particles grouped by stripe halved the stream   medium   every section interleaves the stripes beat by beat     ``test=workload`` at full stream rate
      rate                                                     (4.1)
R12   stripes 0 to 2 of 1,024 particles each move     high     immigrants are limited to 1,024 less the stayers;      ``test=overflow``
      one cell east: a limit of 1,024 less the                 a stayer replaces the last immigrant (3.3)
      loaded count dropped the 32 arrivals in
      stripes 1 and 2
R13   an empty tile with a measured object: weights   high     the stripe sum is the persistent plus newborn mass,    ``test=births``
      exist only for particles, so every quota was             and the quota covers births (3.6, 3.7, 3.8)
      0 and no particle could ever be born
R14   two particles at x = 128.125 and x = 0.125      medium   tile leavers carry west and east exit flags set        ``test=exits``
      after prediction had one record, so one was              before the position wraps (2.1, 3.3)
      placed 128 cells from its position
R15   the configuration seeded every tile alike, so   medium   each generator is seeded from the seed, the tile       model test of the seeds; ``test=workload``
      a particle in slot 0 drew the same noise in              sequence number, the stripe and the lane (3.2)
      every update
R16   a reset of ``clk`` alone between writes of a    high     the ring keeps a committed set that only a commit      ``test=reset_clk`` with a write pending
      set: the ``clk`` side requested the set again            changes, and sends it for a commit and for a
      and got a mix that was never committed                   request (6.3)
R17   a model and bench written from section 13       medium   each quantity cites its subsection of sections 2 and 3 ``test=conflict_threshold``,
      alone: K's rounding, q, o', f', D_K, D, Q_k, P,          where it is used; 13.6 works its first case and the    ``test=conflict_cell``,
      j and F were used without their definitions, so          quotas (13.1 to 13.6)                                  ``test=conflict_stripe``
      the frozen figures could only be refitted
R18   o_p = 4,080, fz8 = 224, f_p = oz = 0: the       medium   K is defined as (x + 4,095) >> 12 of 3.6; this point   ``test=conflict_threshold`` (both points
      window bound of 13.1 held for one rounding of K          has fz = 3,598 and K = 3,584 and resets, and           of 13.1)
      only                                                     o_p = 4,025, fz8 = 227 lies in the window (13.1)
R19   x from 14,672,897 to 14,675,968: the exact      medium   conflict mass is the 12-bit K that the design holds in ``test=conflict_threshold``
      conflict is above 7/8, yet the cell is                   ``conflict_mass``; the window is a stated consequence,
      normalized without a reason                              and no cell at or below 7/8 resets (13.1)
R20   an unknown cell (W = 0, f_prev = 0,             medium   the zero record is kept, and q is forced to 0 so that  ``test=conflict_cell``
      oz8 = fz8 = 0) gets 0xFF000000 from the frozen           the record of a reset cell is all zero (13.2)
      rules, so the zero record of a reset cell is
      not the record of an unknown cell
R21   f_p = oz = 4,095: full conflict was said to     low      f_p is at most 4,079 because decay is 8 bits, so full  ``test=conflict_threshold`` (full-conflict
      need o_p = fz = 4,095, which misses this route,          conflict needs o_p = fz = 4,095 and gives q = 0 (13.5) case)
      where q = 255
R22   a reset cell whose frozen o' was 0              low      D does not fall, and a stripe below the quota limit    ``test=conflict_stripe`` (quotas of the
      (o_p = 4,080, fz8 = 255, K = 4,080), and a               draws at least as much for its mass (13.4)             other stripes)
      stripe held at 1,024: D need not rise, and not
      every other cell draws more
R23   the quotas of 13.6 with T = 3,000,000: the      low      D = 17,179 from the truncated scale of 3.7, and        ``test=conflict_stripe``
      exact ratio gives 1,024 a stripe, the section            Q_k = (S_k D) >> 24 = 1,023 (13.6)
      1,023 without its working
R24   size and place of the change: no count against  low      logic per update lane at ``LANES`` = 1, synthesis      ECO instance count and sign-off of the
      3%, no lane count, and F is written to the               counts, and F formed from the forced o' in             changed partition, ``test=workload``
      counters, not beside ``cm``                              ``dog_update_factor`` without a forcing of its own
                                                               (13.7)
R25   "reset configuration (decay = 230,              low      "at the register reset values" (13.6)                  wording only, no test
      p_birth = 8)" used reset in a second sense
R26   a stripe beside a link that carries nothing     high     exchange groups of 16 read cycles, taken group by      ``test=tile_time``, ``test=workload``
      until its mark: the other neighbour's                    group, with group ends and a final mark (3.3, 5.3)     (tile 4), the link model
      emigrants filled the FIFO and stalled its
      PREDICT for the whole routing (9,636 to 9,886
      cycles between trailers)
R27   two full neighbours sending into one stripe:    medium   an immigrant is counted once no stayer can reach its   ``test=tile_time`` (two-sided tile)
      the count pass of 1,024 cycles followed 2,048            slot, beside routing and reception (3.3)
      cycles of routing (9,672 to 9,727 cycles)
R28   group ends and final marks on the links of      medium   they go only on links that exist (3.3)                 every bench run (stripes 0 and 3 end
      stripes 0 and 3 that do not exist would never                                                                   PREDICT)
      leave
R29   "discarded otherwise" depended on timing: an    low      d = I - min(I, 1,024 - S) (3.3)                        ``test=overflow``
      immigrant that a stayer replaced was not
      counted
R30   the exchange round trip was given as 4 cycles,  low      7 cycles, under the 8 entries (5.3)                    wording only
      against 7 counted as in 5.2
R31   the first credit of every up channel reached a  high     the top's up receivers leave reset with                ``test=credits``
      partition register still in reset, so 7 of 8             ``stripe_rst_n_q``; ``u_stripeK`` leaves reset K + 2
      credits were left (943 cycles for 256 beats)             cycles after the rest of the top (5.2, 7.2)
R32   TILES and LAST counted a trailer held at the    medium   the status follows the trailer's handshake at the      ``test=status``
      port, and one that ``rst_n`` aborted                     port (6.3)
R33   ``rst_n`` falling while a trailer moves or its  low      stated: such a status may be lost (interface           wording only
      status is in flight: the ring sees it or not             reference, section 5)
      by the phase of ``ring_clk``
R34   a framing error in the next tile's header       low      stated, with LAST 31:16 as the sum of d_0 to d_3       wording only
      joins the previous tile's status by the                  (interface reference, section 3)
      output stalls, and LAST 31:16 was not defined
===== =============================================== ======== ====================================================== ==========================================

2. Open points
==============

Faults found after the RTL was written are added to the table above with
the run that found them.
