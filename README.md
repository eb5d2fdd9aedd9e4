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
is `runs/pictures/top_t13_grt.png`. The routed partition is pictured in
`runs/pictures/stripe_s12_final.png` (run s12, wires hidden), and its
worst setup path at SS in `runs/pictures/stripe_s12_worst_path.png`; run
s15, the partition of record, is run s12 with three more cells and two
nets routed again, and its worst path is the same one.

## Status

The design is not signed off. Both levels went from the RTL to GDS in a
first full pass (runs s6 and t4) and through a whole `signoff run` each:
the partition's verdict was SIGNOFF OPEN and the top's SIGNOFF FAIL (its
drop, then fed from one die edge). The closure pass that followed
(`runs/closure.rst`) changed the RTL where a report gave the reason,
designed the partition's clock tree and scan order, took the measured
spine delay into the budgets, and rebuilt the top's grid and hold flow.
Its partition, run s11, was routed with no router violation and
repaired by Vt swaps (run s11r). A route ECO stage then added the cells
that swaps cannot: 16 delay cells at the west inputs, buffers that split
two slow nets, and larger drivers on four clock leaves, and routed the
partition again from its guides (run s12, 0 router violations). A second
route ECO gave the SRAM clock pins of one slow clock leaf a buffer of
their own and routed only its nine touched nets, with every other wire
held (run s14). The whole `signoff run` on run s14 is SIGNOFF FAIL with
27 groups passed: slack, electrical, clocks (worst clock slew 51.1 ps
at TT), LVS, DRC, IR, power, the bench, coverage, mutants, gate-level
simulation and equivalence pass; routing fails on one M3 corner-spacing
violation between a wire that the second route ECO drew and a held
wire, and clocks failed only on its pending row, which the run showed
to be mended and which is removed (`runs/signoff_dog_stripe_s14.log`).
Run s15 routed those two nets again, and its whole `signoff run` is
SIGNOFF PASS with 29 groups passed and run s14's figures
(`runs/signoff_dog_stripe_s15.log`): the partition is signed off by the
command. The partition's utilization (54.77% against 52 +- 2) is still missed.
The top has no complete route. Run t12 placed it again at a density of
0.50 with the partition's global-route reserve by layer (the fullest 10
um bin of the top region 75.1% of cell area, against 91.9% in run t9);
its first router iteration left 19,473 violations (runs t10 and t11:
27,276) and the second ran too slowly to end in this pass. 7,530 of its
8,173 hold cells sat on scan-input paths, so run t13 reorders the top's
scan legs by clock leaf after the tree, as the partition does: 2,620 hold
cells, hold +13.9 ps at FF and setup +9.3 ps at SS in the flow's checks,
but its first router iteration left 20,515 violations, no fewer
(`runs/top_t12.rst`). Routed again from the same global route and left
to run, the router ended run t13 with no violation after 23 iterations
in 4 h 38 min at 12 threads (the earlier runs had been stopped in the
second iteration, which alone took 1 h 42 min). On extracted parasitics
the routed top reads setup +7.9 ps at SS after 18 Vt swaps, hold +26.9 ps
at SS and +8.1 ps at FF (post-route stage, `runs/top_t13.rst`); its
final stage and a sign-off run on it are still to come. Every known
miss stands in `signoff/pending`.

The late change (a cell whose conflict exceeds 7/8 resets to unknown) is
specified in plan section 13, reviewed (`doc/design_review.rst`, R17 to
R25), and kept as patches in `eco/`, with which the bench, coverage and
mutants pass on the changed design. Its layout ECO routes only the changed
nets among the held wires of the rest (held route). On run s15 the patch
adds 381 cells and removes 111 (setup +10.4 ps on placement parasitics),
and the first 16 router iterations on its 763 changed nets leave 201
violations, most of them in one window of new cells under held wires.
The held nets whose metal lies over a new or resized cell (377) are now
routed again with the changed nets, with new guides from the global
router: 8 violations after 24 iterations at two spots on M2, against 201
after 16 (attempt 9; `runs/eco.rst`). No ECO layout without router
violations exists yet.

The table gives each target against the latest measured result and the
run that produced it. Sign-off figures are those of the first whole runs
(`runs/signoff_first.rst`); flow figures are the flow's own, at the slow
corner with estimated parasitics (hold at the fast corner).

| Target | Specification | Partition (`dog_stripe`) | Top (`dog_top`) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | whole run on s15: SIGNOFF PASS, 29 passed (`runs/signoff_dog_stripe_s15.log`); s14 before it: SIGNOFF FAIL, 27 passed, on one M3 corner spacing at a route-ECO wire | SIGNOFF FAIL (19 passed; failed: ir; open: size, routing, drc, lvs, slack, clocks, electrical, levels, goals) | whole runs on s14 and t4 |
| Setup at SS, func | no negative slack | sign-off on s14 and s15: +0.6 ps at SS in func (ports +9.6 ps), +9.6 ps in shift, +98.3 ps at TT, +139.2 ps at FF; flow on extracted parasitics +0.6 / +18.2 ps | sign-off -187.3 ps (t4, loader select, since rebuilt in the RTL); routed t13 on extracted parasitics: -11.5 ps on 9 endpoints, +7.9 ps after 18 Vt swaps (post-route stage) | s14 sign-off and flow; t13 post-route |
| Hold at SS / FF | no negative slack | sign-off on s14 and s15: +14.7 ps at SS, +11.1 ps at TT, +0.9 ps at FF, the same in shift; 3,932 hold cells before routing, 16 + 2 delay cells in the route ECOs (s11r: -33.8 ps at SS at four west inputs) | sign-off -128.5 / -92.2 ps (t4); routed t13 on extracted parasitics +26.9 ps at SS, +8.1 ps at FF with 2,620 hold cells (scan legs by clock leaf; t12: 8,173 cells) | s14 sign-off; t13 post-route |
| Flat timing, both levels | no negative slack | s15 with t13 at SS in func: setup -195.6 ps, all on the crossing into `u_stripe0` from the top's scan leg 15 (a shift path that the flat session times in func), hold +13.1 ps; FF func and SS shift pass, FF shift not run to its end. Earlier s6 with t4: func setup -187.3 ps (SS), hold -128.5 ps (SS) and -92.2 ps (FF); shift hold -73.9 / -49.1 ps | | `make flat-timing` on s15 and t13 (three of four sessions); s6 and t4 |
| Partition utilization | 52% | 54.77% of 43,746 um2 routed (s14; s12 54.77%, s11r 54.76%, s6 55.78%), 0.77 points over the band's top | | `make layout-check` on s14 |
| Channels | at most 12 um | | 10.0 um, 9.99 um to the top region | `make layout-check` on t4 |
| SLVT share | at most 32% | 7.11% (s6 routed), 8.2% placed (s7) | 14.58% | `make layout-check` on s6, t4 |
| Static IR drop | 3% a rail, shared by the levels | 0.79% VDD, 0.75% VSS (s14) | 0.744% VDD, 0.820% VSS with the new grid and an assumed bump feed (the command's drop check on t4 with only the grid rebuilt); summed with s6's 0.76%, 1.492% and 1.578% | sign-off; `make ir-check` on that trial |
| Power at TT | | 127.6 mW (s14; s6: 126.2 mW, SRAMs 95.6 mW) | 540.7 mW, of which the four partitions and two SRAMs take 526.6 mW | sign-off, workload run |
| DRC | none beyond a stock block's | none beyond a stock block's on 92 of 460 windows (35,452 markers in the 14 rules that stock blocks break too, not judged; s14) | 1,896 markers in 19 rules on 452 of 2,256 windows | sign-off on s14, t4 |
| LVS | no short or open | passes (s14; s13 failed on 28 wire ends missing from its GDS; s6: 1,661 shorts) | 1,289 shorts (t4) | sign-off |
| Router violations | none | 0 after five iterations (s12, 1 h 48 min at 14 threads, 38.9 GB); 0 after two for the nine nets of s14's held route; sign-off's routing group finds one M3 corner spacing on s14 | 0 after 23 iterations (t13, 4 h 38 min at 12 threads, 28.6 GB; 20,515 after the first); the command's routing group on t13 finds no violation (6 of 7 items pass, the seventh asks that the pending row go, which it has) | s12, s14 router and sign-off; t13 router and `signoff run --only routing` (`runs/signoff_dog_top_t13_routing.log`) |
| Spine delay d_ft | taken by the budgets at each corner | 135.1 ps SS, 106.5 ps TT, 88.8 ps FF, register insertion 331.7 / 250.3 / 204.0 ps (views of the routed s13, one session a corner; the SDC takes 136.1, 106.2 and 88.1 ps from s7's tree) | u_stripe0's registers 14.6 ps later than d_ft behind the channel registers (t9) | s13 views, t9 |
| Cells | about 25,000 a partition, 15,000 top (planned 155,000 and 112,000) | 79,262 at synthesis, 98,397 instances after the tree (s11) | 52,445 at synthesis (t5) | flow synthesis; sign-off size passes |
| Tile time | 9,500 cycles at one lane | | 8,944 | bench `test=workload` |
| Latency top to partition | at most 6 cycles | | 4 to `u_stripe3` | `make latency-check` |
| Latency between partitions | at most 4 cycles | 1 | | `make latency-check` |
| Scan | 16 + 16 segments, 17 chains | 32 segments, 18,092 flops: shift simulation passes on the final netlist (s14) | 17 chains, 83,908 flops with the partitions: passes on the final netlists (t4) | `make scan-sim-stripe scan-sim-top` |
| Reset | no control output unknown | | passes (three resets) | `make reset-sim` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface reference and the
review table; the bit-exact model with its seven vector cases; the RTL of
both levels with the testbench, whose runs pass on it, coverage and
mutants in CI; two Murphi models; a designed partition clock tree (gates
split and placed among their registers, leaves balanced per clock), scan
order by clock leaf and a scan-enable tree; the top's grid and supply
feed; hold at the top in one-corner sessions; the tile time (8,944
cycles); the bench assertion and proof behind the false path to the
partitions' scan inputs; the project's checks with their bad inputs; a
complete detailed route of the partition (runs s11, s12 and s14, LVS
clean in sign-off); the partition's setup, hold, slew and clock slew
after the post-route swaps and the route ECOs; the partition's whole
sign-off run on run s15 (SIGNOFF PASS, 29 groups); a route ECO that
routes only its changed nets; the top's scan legs ordered by clock leaf; its scan shift
simulation on the routed netlist; the unit benches in CI.

Open: the partition's utilization (54.77%); the routed top's final
stage (run t13 is routed with no router violation and through its
post-route stage), its sign-off and flat timing across both levels;
the layout ECO of the late change, its sign-off configurations and
release 1.0. Each known miss stands in `signoff/pending`.

Weaknesses found and not yet answered:

- The top's detailed route takes 4 h 38 min at 12 threads and 28.6 GB
  (run t13), 1 h 42 min of it in the second iteration; a change to the
  top's placement costs that again. The reorder of the top's scan legs
  adds 21 mm of scan wire (17,474 to 38,562 um) while it removes 5,553
  hold cells.
- The held route cannot free held nets named by a finished round's
  markers: the router refused their saved guides (DRT-0218). Held nets
  over the change's cells are freed ahead of the route instead, with new
  guides; the ECO's route still leaves 8 violations beside the new
  cells after 24 iterations (run s15, attempt 9), and its held route
  needs about 20.5 GB at 2 threads.
- Flat timing of the routed top (t13) with the partition of record (s15)
  at SS in func reads setup -195.6 ps (TNS -1,279.8 ps, not read
  further), all on the crossing from the top into `u_stripe0`: the worst
  path runs from the lockup latch of the top's scan leg 15 into
  `u_stripe0`'s `u_down.owed_q[3]`, a scan path. The top SDC's false
  path to the partitions' `w_scan_in` pins names hierarchical pins that
  the flat netlist does not offer as endpoints (STA warning 1551), so
  the flat session times these shift-only paths at the functional clock.
  Hold there is +13.1 ps (crossings +79.8 ps). The sessions at FF in
  func and SS in shift pass; the one at FF in shift was not run to its
  end.

- Detailed routing of the partition takes about two hours at 14 threads
  and 38 GB (run s11). The router keeps a routed net's wires in its first
  three iterations but visits every window in each, and on run s11s it
  read a million violations and held 40 GB for 51 touched nets, so the
  route ECO (`route_eco.tcl`) routes the whole partition again from its
  guides. Any fix that adds a cell after routing costs a full route; the
  post-route stage fixes by Vt swaps alone.
- The post-route hold swaps judge setup at SS from each cell's own worst
  slack, so several slowed cells on one setup path can together break it
  (-4.7 ps on one path in run s11r); a second slow session mends it.
- The flow's hold sessions time the west inputs' short port paths with
  estimated parasitics, which read them longer than the extraction does:
  four of them miss hold after routing.
- The rtl check on run s11r leaves 38 of 58,075 compare points (the
  counter bank's `group` registers and four of the resampler's
  `particle_issued_q`) to 20,000 random cycles rather than a proof.
- The unit benches print their verdict but exit 0 when they fail, and
  the update and resample benches read all-zero vectors, and pass, when a
  vector file is missing. `tests/unit/run_bench.sh` therefore takes the
  last `BENCH PASS` line and fails a run on any `%Warning`. The stripe
  bench fixes `LANES` at 2 in a local parameter, so it runs at two lanes
  only, and its stand-in mode is not run.
- The directed case `scale` and the late change's case
  `conflict_threshold` (in `eco/`) draw from one seed (0x5EED0008).
- The kept scale product's (`dog_scale_product`) equality with `*`
  rests on 28.4 million simulated vectors and the bench, not a proof; the
  bench case `scale` was added for a mutant of its adder that the earlier
  cases did not reach.
- The SDC's check of the spine against d_ft (an output delay on `e_clk`)
  finds no path while `clk_fwd` is defined there, so nothing compares the
  views' d_ft with the SDC's table.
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
| `make handoff` | copies GDS, LEF, Liberty, netlists, SPEF and SDC of both levels to `build/handoff` |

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
