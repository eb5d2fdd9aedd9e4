# Khamsin-DOG

Khamsin-DOG is the dynamic occupancy grid filter of the driver-assistance
processor. It updates a grid held in DRAM one tile of 128 x 64 cells at a
time: particles are predicted, sorted by cell, combined with the measured
masses by Dempster-Shafer rules, and resampled. Four copies of the hardened
partition `dog_stripe`, one for each stripe of 32 x 64 cells, stand in a row
beside the top level `dog_top`, which holds the tile streams, the measurement
grid, the boundary unit, weight normalization and the register ring. The
design is in ASAP7 at 1.0667 GHz and is built with OpenROAD-flow-scripts.

![Top, routed](runs/pictures/top_t13_routed.png)

The picture shows `dog_top` after detailed routing (run t13, wires of M2
to M6 drawn): the top region at the west end with the two measurement
SRAMs, the channels, and the four partitions as abstracts under the
grid's M6 straps. The same placement at global route, with wires hidden,
is `runs/pictures/top_t13_grt.png`; both are of the earlier RTL. The
partition of record, run s19, is pictured in
`runs/pictures/stripe_s19_final.png` (final layout, wires drawn), and the
top's placement on run s18's views in `runs/pictures/top_t14_grt.png`.

## Status

The design is not signed off. The RTL of record is commit eda0321
(specification, section 12.6). Three defects that a simulation of the
earlier RTL showed are mended in it: the immigrant alternation held a
neighbour back while the link whose turn it was carried nothing (tile
time up to 9,886 cycles against 9,500), every up channel lost one of its
8 credits at reset, and TILES and LAST counted a trailer before it moved
at the port. Exchange links now carry exchange groups of 16 read
cycles, the immigrant count pass runs beside routing, the top's up
receivers leave reset with the partitions' reset register, and the
status follows the trailer's handshake. A fourth defect, at `LANES` 2
to 4 only, is mended too: the count pass stepped over `LANES` entries
when it had counted fewer, so immigrants were lost and others doubled.
The testbench's 12 runs (three of them new and failing on the earlier
RTL), the unit benches (with 12 new immigrant runs at 2 and 4 lanes
that fail on the count pass before its mend), the model's checks and
both Murphi models pass on it, and so do sign-off's design, bench,
coverage and mutants groups in CI. The sustained workload takes 7,971
cycles a tile and the slowest distributions found 8,684
(`runs/bench_tile_credit_status.rst`).

The partition's layout of record is run s19 (`runs/stripe_s19.rst`),
synthesized from commit 7901d42, whose `dog_predict` differs from the
RTL of record only in the count pass and is proven equivalent to it at
`LANES` = 1 (`scripts/equiv_predict.sh`). After its route ECO (46 delay
cells, 8 SRAM clock drivers, 14 buffers that split three slow nets, and
one delay buffer of the tree builder taken out above three late gated
branches) the whole partition was routed again with 0 router
violations, and the post-route stage met setup and hold in every session
on extracted parasitics. The whole sign-off run on its final views
(`runs/signoff_dog_stripe_s19.log`) gives SIGNOFF PASS with 29 groups.
Its core is 54.13% filled against 52 +- 2, which sign-off does not
judge and which stands in `signoff/pending`. The top on run s19's views
is globally routed with 0 overflow (run t15, `runs/top_t15.rst`; setup
-2.5 ps at SS on one endpoint and hold -8.5 ps at FF on two scan inputs
after its hold sessions), but it is not routed in detail, so the design
as a whole has no verdict. Run s18b, the layout before, is
kept as a record (`runs/signoff_dog_stripe_s18b.log`).

The layouts of the earlier RTL (commit 560d088) are kept as records:
partition run s15 (SIGNOFF PASS, 29 groups, `runs/signoff_dog_stripe_s15b.log`),
top run t13 (SIGNOFF PASS, 30 groups, `runs/signoff_dog_top_t13.log`),
their flat timing (`runs/flat_timing_s15_t13.txt`) and the late change's
layout ECO on run s15, attempt 10 (`runs/eco.rst`, section 10: 684
instances touched, 0.76% of 90,226; size, placement and LVS passed,
equivalence failed on one register). The scripts that made them stay in
the tree and run at commit 560d088: the partition's second route ECO of
runs s12 to s15 (`stripe-route-eco` on the nets `net6308` and
`_016742_`, which `make signoff` no longer runs), and the ECO attempts on
run s15 (`flow/eco.mk`, `eco_patch.tcl`, `eco_mend.tcl`). The late change
itself is kept as patches in `eco/`, rebased on the new RTL, with which
the changed design's design and bench groups pass; its layout ECO has to
be made again on the new partition.

There is no release 1.0. A clean `make signoff` (both levels from the
RTL, the ECO, four sign-off runs and the hand-off) takes longer than one
working session of the machine, so it was not run.

The table gives each target against the latest measured result and the
run that produced it. Runs s18, s18b and s19 are on the synthesis of commit 7901d42,
proven equivalent to the RTL of record at one lane; runs
s15 and t13 (marked "earlier RTL") are on the RTL of commit 560d088 and
are records only. Sign-off figures are the command's, from the whole
runs named; flow figures before routing rest on estimated parasitics;
SRAM paths and power rest on typical-only SRAM views and are estimates.

| Target | Specification | Partition (`dog_stripe`) | Top (`dog_top`) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | s19: SIGNOFF PASS, 29 groups; earlier RTL: SIGNOFF PASS, 29 groups (s15) | none on the RTL of record; earlier RTL: SIGNOFF PASS, 30 groups (t13) | `runs/signoff_dog_stripe_s19.log`, `runs/signoff_dog_stripe_s15b.log`, `runs/signoff_dog_top_t13.log` |
| Setup at SS / TT / FF, func | no negative slack | s19: +1.4 / +101.4 / +139.7 ps; earlier RTL: +0.6 / +98.3 / +139.2 ps | earlier RTL: +7.9 / +155.4 / +211.3 ps | sign-off on s19, s15 and t13 |
| Setup at SS, shift | no negative slack | s19: +16.7 ps; earlier RTL: +9.6 ps | earlier RTL: +4,406.6 ps | sign-off on s19, s15 and t13 |
| Hold at SS / TT / FF | no negative slack | s19: +20.0 / +14.4 / +0.7 ps; earlier RTL: +14.7 / +11.1 / +0.9 ps | earlier RTL: +13.6 / +13.5 / +7.9 ps | sign-off on s19, s15 and t13 |
| Flat timing, both levels | no negative slack | earlier RTL: SS func setup +0.6 ps, hold +13.1 ps; FF func hold +0.9 ps; SS and FF shift pass | | `make flat-timing` on s15 and t13 |
| Partition utilization | 52% | s19: 54.13% routed (0.13 points over the band); earlier RTL: 54.77% routed (s15) | | `layout_check.tcl` and sign-off on s19; `make layout-check` on s15 |
| Channels | at most 12 um | 10 um (s18) | earlier RTL: 10.0 um, 9.99 um to the top region | s18 floorplan check; `make layout-check` on t13 |
| SLVT share | at most 32% | s19: 9.19%; earlier RTL: 9.35% | earlier RTL: 3.49% | `layout_check.tcl` on s19; `make layout-check` on t13 |
| Static IR drop | 3% a rail, shared by the levels | s19: 0.815% VDD, 0.771% VSS; earlier RTL: 0.793% VDD, 0.754% VSS | earlier RTL: 0.753% VDD, 0.830% VSS; sums with s15 1.547% and 1.583% | sign-off on s19, s15 and t13; `make ir-check` |
| Power at TT | | s19: 121.3 mW; earlier RTL: 127.6 mW | earlier RTL: 550.8 mW with the four partitions | sign-off on s19, s15 and t13 |
| DRC | none beyond a stock block's | s19: none beyond a stock block's in the windows drawn; earlier RTL: the same | earlier RTL: none beyond a stock block's (452 of 2,256 windows) | sign-off on s19, s15 and t13 |
| LVS | no short or open | s19: passes; earlier RTL: passes | earlier RTL: passes | sign-off on s19, s15 and t13 |
| Router violations | none | s19: 0 from the router after the route ECO and in sign-off's routing check; earlier RTL: 0 (s15) | earlier RTL: 0 (t13) | s19 route ECO and sign-off; s15, t13 |
| Global route overflow | none | s18: 0 (30.00% of resources, 943,497 um) | t15: 0 (21.59% of resources); t14: 5,849, all over `u_stripe0` | s18, t15, t14 |
| Spine delay d_ft | taken by the budgets at each corner | s19: 128.2 / 100.5 / 83.5 ps at SS / TT / FF; earlier RTL: 135.1 / 106.5 / 88.8 ps (s15); the SDC takes 136.1, 106.5 and 88.8 ps | | s19 and s15 views |
| Cells | about 25,000 a partition, 15,000 top | 79,736 at synthesis (s18, commit 7901d42; 79,500 for commit eda0321, not laid out) | 52,534 at synthesis | s18 and a synthesis of eda0321; CI synthesis |
| Tile time | 9,500 cycles at one lane | | 7,971 (workload), 8,684 (slowest distributions found) | bench `test=workload`, `test=tile_time` |
| Latency top to partition | at most 6 cycles | | 4 to `u_stripe3` | `make latency-check` on the synthesis of 7901d42 |
| Latency between partitions | at most 4 cycles | 1 | | `make latency-check` on the synthesis of 7901d42 |
| Scan | 16 + 16 segments, 17 chains | s19: shift simulation passes on the final netlist, 32 segments, 18,148 flops; earlier RTL: passes (s14) | earlier RTL: 17 chains, 83,980 flops, passes (t13 with s15) | `make scan-sim-stripe` on s19; `make scan-sim-stripe scan-sim-top` on s14, t13 |
| Reset | no control output unknown | | passes (three resets) on the RTL of record | `make reset-sim` |
| ECO instances | at most 3% of the partition's | earlier RTL: attempt 10, 684 touched, 0.76% of 90,226 | | `make eco-count` on attempt 10 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface reference and the
review table (R1 to R34); the bit-exact model with its eleven vector cases;
the RTL of both levels with the testbench, whose 12 runs pass on it,
coverage and mutants in CI; the tile time at one lane (7,971 cycles, the
slowest distributions found 8,684); the up channels' 8 credits after
reset; the status on the trailer's handshake; the count pass at 2 to 4
lanes; two Murphi models on the current rules; the reset simulation and
the latency check on the RTL of record; the partition's layout of run
s19 with SIGNOFF PASS and its scan shift simulation; the project's checks with their
bad inputs; the unit benches in CI; the late change's patches rebased on
the RTL of record, with the changed design's design and bench groups
passing.

Open: the top's detailed route on run s19's views (run t15 is globally
routed with 0 overflow), its post-route stage, final views and sign-off
run; flat timing, the drop split and top scan shift simulation on those
layouts; the late change's layout ECO on the new partition, the top on
the changed partition, their sign-off and the hand-off of the changed
design; release 1.0. The partition's utilization (54.13% routed in runs
s18b and s19, four attempts) stands in `signoff/pending`.

CI: `.ci/run` passed in a clean clone with an empty HOME on commit
108c8a6 (run s19) in 13 min 43 s, on 97db597 in 14 min 53 s and 91d2e00 in 13 min 58 s (6 jobs), on
a53d5aa (the count pass mend and its unit bench) in 14 min 6 s, and on
7901d42 in 14 min 45 s; later commits change records only. Its longest
chain is the top's function groups (765 s on 91d2e00).

Weaknesses found and not yet answered:

- The credits run checks the particle section's rate only, since a bench
  that reads inside the design fails the sign-off command's design check.
  A lost credit on an exchange link or on `u_stripe0`'s channels, whose
  round trips are shorter than 8 cycles, would not slow them, and a lost
  down credit shows as a hang of `s_axis_tile_tready`. All 8 credits on
  every channel and link were read once in a private copy of the bench.
- The link model gives each own particle its own exchange group, so a
  group holds at most one emigrant, and it cannot tell a turn that passes
  at every flit from one that passes at each group end; the stripe unit
  bench and the alternation run, with groups of several emigrants, catch
  that fault. The model's count pass never lags its bound, and it writes a
  stayer in the step that routes it, so the RTL's registers of routed
  slots and stayers are checked by the bench alone (a version one route
  group ahead failed three runs).
- The alternation still waits for the link whose turn it is until that
  neighbour has routed the group's 16 read cycles, so a stripe whose
  neighbour starts PREDICT late is held back by that start; the slowest
  case found is 8,684 cycles, not a bound.
- The top's detailed route takes 4 h 38 min at 12 threads and 28.6 GB
  (run t13), 1 h 42 min of it in the second iteration; a change to the
  top's placement costs that again. The reorder of the top's scan legs
  adds 21 mm of scan wire (17,474 to 38,562 um) while it removes 5,553
  hold cells.
- The held route cannot free held nets named by a finished round's
  markers: the router refused their saved guides (DRT-0218). Held nets
  over the change's cells are freed ahead of the route instead, and the
  mending stage frees the last markers' nets with new guides. Held wires
  left over the 12 new registers of attempt 9 shorted them with no router
  marker, and only sign-off's LVS showed it; held wires and cell
  obstructions are both fixed shapes to the router, which is the likely
  reason (not confirmed in its source). The held route needs about 20.5
  GB at 2 threads.
- Detailed routing of the partition takes 1 h 8 min at 14 threads and
  37.3 GB (run s18), and the route ECO routes the whole partition again
  after its edits (59 min at 12 threads, 37.5 GB, run s19). A held route
  (`ROUTE_ECO_REROUTE = held`) is quicker but routes the touched nets
  among the rest as special metal, which the router does not check for
  corner spacing: sign-off found 38 such spacings on run s18b.
- The route ECO takes a delay buffer of the tree builder out of a late
  branch only where the branch's sinks stay within 30 ps of the mean
  register clock afterwards; the rule has taken out one buffer so far
  (run s19), and hold at FF then read +0.7 ps at sign-off.
- The route ECO looks for slow nets at SS against 288 ps, below the
  kit's 320 ps, because a long net read 9% more slew at FF than at SS;
  the margin rests on that one net (run s18).
- The post-route stage gives a delay cell on a setup miss its next faster
  flavour when the fast sessions leave it at least 30 ps of hold slack;
  the 30 ps is the hold sessions' own swap cost, and the one swap so far
  cost 8 ps at FF (run s18).
- The post-route hold swaps judge setup at SS from each cell's own worst
  slack, so several slowed cells on one setup path can together break it
  (-4.7 ps on one path in run s11r); a second slow session mends it.
- The flow's hold sessions time the west inputs' short port paths with
  estimated parasitics, which read them longer than the extraction does:
  16 of them missed hold at SS after routing on run s18, which the route
  ECO mends with delay cells.
- The rtl check on run s11r leaves 38 of 58,075 compare points (the
  counter bank's `group` registers and four of the resampler's
  `particle_issued_q`) to 20,000 random cycles rather than a proof.
- The unit benches print their verdict but exit 0 when they fail, and
  the update and resample benches read all-zero vectors, and pass, when a
  vector file is missing. `tests/unit/run_bench.sh` therefore takes the
  last `BENCH PASS` line and fails a run on any `%Warning`. The stripe
  bench fixes `LANES` at 2 in a local parameter, so it runs at two lanes
  only, checks cell records only in its stand-in mode, and that mode is
  not run; it did not find the count pass's step at 2 lanes.
- The immigrant bench (`tests/unit/dog_stripe_immigrants_tb.sv`) runs at 2
  and 4 lanes in CI, one tile, on stripe 1 only, without births or stalls
  on the up channel, and with at most 1,024 immigrants. Runs at 1 and 3
  lanes passed once outside CI. Nothing in the RTL checks that the count
  pass has counted every kept immigrant when PREDICT ends.
- The directed case `scale` and the late change's case
  `conflict_threshold` (in `eco/`) draw from one seed (0x5EED0008).
- The kept scale product's (`dog_scale_product`) equality with `*`
  rests on 28.4 million simulated vectors and the bench, not a proof; the
  bench case `scale` was added for a mutant of its adder that the earlier
  cases did not reach.
- The SDC's check of the spine against d_ft (an output delay on `e_clk`)
  finds no path while `clk_fwd` is defined there. The hand-off's spine
  check compares each view's d_ft with the SDC's table instead; it found
  run s15's spine 0.3 ps (TT) and 0.7 ps (FF) longer than the table, which
  now takes the longer figure at each corner.
- The ECO patch takes 5,236 endpoints as unchanged because their cones
  agree on 1,024 random patterns and read the same registers, without a
  proof; sign-off's equivalence check is the judge. Attempt 9 missed 42
  changed endpoints that way before the patch compared the registers that
  each cone reads.
- The ECO's mending stage needs a session of its own for the router's
  check (about 10 GB for 17 windows of 40 um), and its route of round 1
  with 518 nets among the held rest took about 30 GB at 8 threads.
- The router's own check (`check_drc`) reports corner spacings and
  end-of-line keep-outs between ordinary nets that the router's count
  leaves out: 40 between nets in 9 windows of the frozen partition s15,
  whose sign-off routing group passes, and 48 in 10 windows of the ECO's
  full route. The mending stage frees the nets of those markers, so it
  chases markers that sign-off may not judge; which of them sign-off's
  routing group counts was not found.
- The ECO's full route leaves one M3 spacing between `net19348` and VSS
  at (50.03, 90.16) um that the router cleared neither in its 24
  iterations nor with the net freed among held wires. The ECO's full
  route costs about 3 h 20 min of the router at 14 threads and 37 GB.
- Mutant 90 (`cm_write_macro_q`'s load condition inverted) is equivalent
  at one lane, shown by a proof; it shows at three or four lanes only.
- The drop analysis draws each partition's current at the midpoints of
  its M6 pin straps; the top's figure depends on bump columns over those
  lines (1.81% with them shifted 25.75 um).
- The top's rtl and equiv checks hold `u_stripe0`'s `w_scan_in` at 0,
  since the stitching rewires them and the command's `[[inserted]]` names
  ports only; the partition's own checks cover those pins with `w_scan_en`
  at 0.
- The drc check ran the deck on the windows that the command draws, not
  on the whole die.
- Three mutants of the earlier draws change no output under legal inputs
  at the top (a loader slot bit beyond 1,024 records, one FIFO entry's
  gate reset, the normalizer's taken flag), and the top's mutants group
  still lists two of them as survivors (18 and 105). The normalizer's is
  now killed by its unit bench (`tests/unit/dog_normalize_tb.sv`, a
  stripe that sends its next sum while a round collects, which the
  loader never lets happen at the top); the entry gate's reset (18) is
  not tested, since the entry behind it is read only after a write that
  follows reset (`runs/closure.rst`, section 7).
- The tile leaver section is compared as a multiset, so its order is not
  checked, which the specification leaves free.
- The SDCs set no clock-path slew limit, so the project measures no
  clock-pin slew of its own; the command's clocks check reads the slew
  against its own limit of 60 ps.

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, Python 3, rumur (Debian package, for
`make model` only) and the installed sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make -j 8 test` | the CI test (`.ci/run`; each step's log in `build/ci/`): model checks, vector regeneration check, design file list, `signoff run --only lock,design,bench,coverage,mutants`, the partition through global placement with its flow and floorplan checks, `signoff run --early` on both levels, the unit benches with their fault selftest, and the ECO route's guide check on a case with guides that miss a pin |
| `make signoff` | both levels from the RTL to GDS, `signoff run` at both levels, the project's own checks and the hand-off views (hours) |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates the generated cases in `tests/cases` from the model |
| `make stripe-synth stripe-floorplan stripe-place stripe-cts stripe-hold stripe-route stripe-post-route stripe-route-eco stripe-final` | the partition flow, each stage restarting from the saved database; `stripe-hold` checks and mends hold one corner a session, `stripe-post-route` times the routed layout on extracted parasitics and fixes it by Vt swaps that keep every wire, `stripe-route-eco` adds delay cells, net splits and larger clock leaf drivers, routes again and repeats the post-route sessions |
| `make top-abstract top-place top-cts top-hold top-grt top-route top-post-route top-final` | the top-level flow, on the partition's views; `top-hold` repairs hold one corner a session, `top-post-route` runs the post-route sessions on the routed top |
| `make unit-benches unit-benches-selftest` | the unit testbenches in `tests/unit` at `LANES` = 1 and 4, and each on a seeded fault, where it must fail |
| `make reset-sim latency-check layout-check ir-check` | the project's checks: four-state reset simulation, register latencies, utilization, channels and SLVT share, IR drop split |
| `make flat-timing` | flat timing of both levels with extracted parasitics at SS and FF in both modes |
| `make scan-sim-stripe scan-sim-top` | scan shift simulation through every chain |
| `make checks-selftest flat-bad-input scan-sim-selftest eco-count-selftest eco-guides-selftest` | each project check on its bad input, where it must fail |
| `make picture PICTURE_ODB=... PICTURE_PNG=...` | a layout picture of a database (cells, wires hidden) |
| `make stripe-path-picture PICTURE_ODB=... PICTURE_SPEF=... PICTURE_PNG=...` | the same with the worst setup path at SS highlighted (`top-path-picture` at the top) |
| `scripts/signoff_table.py`, `scripts/timing_classes.py` | tables of a sign-off run's report, and its timing misses grouped by module |
| `make handoff` | `make handoff-frozen` then `make handoff-eco`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, the partition budgets and flat timing of both levels, into `build/handoff/frozen` and `build/handoff/eco` |

`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`), so that runs survive a new checkout and a release
starts empty.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package, SRAM, clock-gate, synchronizer and channel wrappers |
| `rtl/stripe` | the partition |
| `rtl/top` | the top level |
| `model` | bit-exact model and vector generator |
| `tests/bench` | top-level testbench |
| `tests/cases` | generated vectors (by `model/gen_vectors.py`) and the project checks' bad inputs |
| `tests/reset`, `tests/scan` | benches of the reset simulation and the scan shift simulation |
| `tests/unit` | unit testbenches |
| `tests/models` | simulation models of the macros and kit cells |
| `murphi` | protocol models |
| `flow` | SDC, ORFS configurations, Tcl hooks and make files of both levels and the checks |
| `scripts` | the project's checks and the design file list |
| `signoff`, `designs` | sign-off configurations, locked limits and pending list |
| `doc` | specification, interface reference, review table |
| `runs` | run table, run records and layout pictures |
