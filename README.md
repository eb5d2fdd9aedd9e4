# Khamsin-DOG

Khamsin-DOG is the dynamic occupancy grid filter of the driver-assistance
processor. It updates a grid held in DRAM one tile of 128 x 64 cells at a
time: particles are predicted, sorted by cell, combined with the measured
masses by Dempster-Shafer rules, and resampled. Four copies of the hardened
partition `dog_stripe`, one for each stripe of 32 x 64 cells, stand in a row
beside the top level `dog_top`, which holds the tile streams, the measurement
grid, the boundary unit, weight normalization and the register ring. The
design is in ASAP7 at 1.0667 GHz and is built with OpenROAD-flow-scripts.

![Routed top](runs/pictures/top_t4_routed.png)

The picture shows `dog_top` after its detailed route (run t4, wires
hidden): the top region at the west end with the two measurement SRAMs,
the channels, and the four partitions as abstracts. The partition's
picture is `runs/pictures/stripe_s6_routed.png`.

## Status

The RTL is frozen at commit d15d73f. Both levels have been taken from the
RTL to GDS in a first full pass and through a whole `signoff run` each.
The pass misses timing and leaves the routers' violations in the layouts
(one detailed-route iteration at each level), so the design is not signed
off: the partition's verdict is SIGNOFF OPEN and the top's is SIGNOFF FAIL (the drop, fed from one die edge),
with every miss in `signoff/pending`. The table gives each target against
the measured result with the run that produced it; the sign-off figures
are those of the runs recorded in `runs/signoff_first.rst`.

| Target | Specification | Partition (`dog_stripe`) | Top (`dog_top`) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (22 passed; open: routing, drc, lvs, slack, electrical) | SIGNOFF FAIL (19 passed; failed: ir; open: size, routing, drc, lvs, slack, clocks, electrical, levels, goals); ir now has its pending row | sign-off runs on s6 and t4 |
| Setup at SS, func | no negative slack | WNS -162.6 ps, TNS -64.5 ns (1,442 endpoints) | WNS -187.3 ps, TNS -39.9 ns (1,116 endpoints) | sign-off |
| Setup at FF, func | no negative slack | +103.6 ps | +160.7 ps | sign-off |
| Hold at SS / FF, func | no negative slack | -89.0 / -64.2 ps (scan inputs) | -128.5 / -92.2 ps (scan inputs and functional paths, not repaired) | sign-off |
| Setup / hold in shift (SS) | no negative slack | -0.8 ps (`e_rst_n`) / -89.0 ps | +4,364.5 ps / -128.5 ps | sign-off |
| Flat timing, both levels | no negative slack | func: setup -187.3 ps (SS), hold -128.5 ps (SS) and -92.2 ps (FF); shift: hold -73.9 ps (SS) and -49.1 ps (FF) | | `make flat-timing` on s6 and t4 |
| Partition utilization | 52% | 55.8% routed (100,412 cells with 15,260 hold buffers; 51.6% placed) | | s6 |
| Channels | at most 12 um | | 10.0 um, 9.99 um to the top region | `make layout-check` on t4 |
| SLVT share | at most 32% | 7.11% | 14.58% | `make layout-check` on s6, t4 |
| Static IR drop | 3% a rail, 1% in a partition | 0.76% (5.3 mV) | 443.6% fed from its M8 pins at one die edge; 5.76% (VDD) and 5.16% (VSS) fed at an assumed M9 bump grid (trial) | sign-off; `make ir-check` |
| Power at TT | | 126.2 mW (SRAMs 95.6 mW) | 540.7 mW, of which the four partitions and two SRAMs take 526.6 mW | sign-off, workload run |
| DRC | none beyond a stock block's | 229 markers in 12 rules on 92 of 460 windows | 1,896 markers in 19 rules on 452 of 2,256 windows | sign-off |
| Router violations | none | 15,542 | 17,334 | sign-off |
| Spine delay d_ft | 60 ps planned | 134.2 ps SS, 105.9 ps TT, 88.1 ps FF (routed views) | u_stripe0 clocked 138.1 ps after the channel registers | t4 |
| Cells | about 25,000 a partition, 15,000 top | 77,360 at synthesis (72,498 without buffers and ties) | 55,850 at synthesis (50,176 without buffers and ties) | sign-off size |
| Tile time | 8,000 cycles at two lanes | | 9,572 at `LANES` = 1 | bench `test=workload` |
| Latency top to partition | at most 6 cycles | | 4 to `u_stripe3` | `make latency-check` |
| Latency between partitions | at most 4 cycles | 1 | | `make latency-check` |
| Scan | 16 + 16 segments, 17 chains | 32 segments, 18,077 flops: shift simulation passes on the final netlist | 17 chains, 83,908 flops with the partitions: passes on the final netlists | `make scan-sim-stripe scan-sim-top` |
| Reset | no control output unknown | | passes (three resets) | `make reset-sim` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface reference and the
review table; the bit-exact model with its seven vector cases; the RTL of
both levels, frozen; the testbench, whose twelve runs pass on the RTL, with
every mutant survivor of the earlier draws answered by a stronger test or
shown to change no output; coverage and mutants in CI (lines 100%,
branches 99.89% and 99.85%); two Murphi models; scan stitching, clock
trees, routing and GDS at both levels; a whole `signoff run` at each
level, in which the function, logic, crossing, grid, power, drop (the
partition), constraint and exception checks pass; the project's checks
with their bad inputs (reset simulation, latency count, layout figures,
IR split, flat timing, scan shift simulation), each run on the final
layouts.

Open: timing at both levels (setup in the partition's resampler, hold on
scan inputs at both levels, the top's hold, which the flow does not
repair); detailed routing to a clean result (each level ran one router
iteration), and with it DRC and LVS; slew on the partition's scan enables
and on top logic nets; the top's clock slew at the up-channel receivers
and its port skew; the partition's utilization (55.8% routed against 52%);
the cell counts against the estimates and the tile time at one lane. Each
known miss of a sign-off check or a project target stands in
`signoff/pending`.

Weaknesses found and not yet answered:

- The clock tree builder puts the 61 clock gates on its macro tree near the
  root and balances every branch to the deepest gated tree (3,946 flops), so
  gate enables lose up to 400 ps in the flow's view.
- The resampler's scale stage (`s3_scaled_q`) holds 712 of the
  partition's 1,442 setup misses at SS, -162.6 ps at worst.
- Scan segments are stitched by location before the tree, so neighbouring
  flops can sit on leaves far apart, and their scan inputs miss hold at
  every corner (partition -89.0 ps at SS, top -128.5 ps at SS). Repair after
  global routing was skipped in this pass.
- The spine delay d_ft is 134.2 ps at SS, against 60 ps in the budgets, so
  eastbound crossings between partitions read hold against the budgets.
- With both corners loaded, the flow times a forwarded clock's capture
  path at the fast corner with the slow corner's delays (hold between two
  partitions read -377 ps in run t3), so the top does not repair hold in
  the flow; a hold repair in a session with the fast corner alone is not
  written yet.
- The scan setup exceptions (lockup latch outputs and partition scan
  inputs in `func`) rest on the structure: every scan input feeds only scan
  flops' SI pins, whose SE is held at 0 in `func`. The command lists the
  top's false path to the partitions' scan inputs as a path inside one
  clock that needs the project's proof or assertion; no bench assertion or
  proof covers it yet. The top's flow-mode multicycle on `scan_en` and
  `test_mode` rests on the test protocol and is not part of any sign-off
  mode.
- The top's rtl and equiv checks hold `u_stripe0`'s `w_scan_in` at 0, since
  the stitching rewires them and the command's `[[inserted]]` names ports
  only; the partition's own checks cover those pins with `w_scan_en` at 0.
- The drc check ran the deck on the windows that the command draws (92 of
  460 in the partition), not on the whole die.
- Three mutants of the earlier draws change no output under legal inputs
  (a loader slot bit beyond 1,024 records, one FIFO entry's gate reset, the
  normalizer's taken flag); they are not tested.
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
| `make test` | the CI test: model checks, vector regeneration check, design file list, `signoff run --only lock,design,bench,coverage,mutants`, the partition through global placement with its flow and floorplan checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from the RTL to GDS, `signoff run` at both levels, the project's own checks and the hand-off views (hours) |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates the generated cases in `tests/cases` from the model |
| `make stripe-synth stripe-floorplan stripe-place stripe-cts stripe-route stripe-final` | the partition flow, each stage restarting from the saved database |
| `make top-abstract top-place top-cts top-route top-final` | the top-level flow, on the partition's views |
| `make reset-sim latency-check layout-check ir-check` | the project's checks: four-state reset simulation, register latencies, utilization, channels and SLVT share, IR drop split |
| `make flat-timing` | flat timing of both levels with extracted parasitics at SS and FF in both modes |
| `make scan-sim-stripe scan-sim-top` | scan shift simulation through every chain |
| `make checks-selftest flat-bad-input scan-sim-selftest` | each project check on its bad input, where it must fail |
| `make picture PICTURE_ODB=... PICTURE_PNG=...` | a layout picture of a database (cells, wires hidden) |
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
