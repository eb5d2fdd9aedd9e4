# Khamsin-DOG

Khamsin-DOG is the dynamic occupancy grid filter of the driver-assistance
processor. It updates a grid held in DRAM one tile of 128 x 64 cells at a
time: particles are predicted, sorted by cell, combined with the measured
masses by Dempster-Shafer rules, and resampled. Four copies of the hardened
partition `dog_stripe`, one for each stripe of 32 x 64 cells, stand in a row
beside the top level `dog_top`, which holds the tile streams, the measurement
grid, the boundary unit, weight normalization and the register ring. The
design is in ASAP7 at 1.0667 GHz and is built with OpenROAD-flow-scripts.

![Top at global route](runs/pictures/top_t5_grt.png)

The picture shows `dog_top` at global route (run t5, wires hidden): the
top region at the west end with the two measurement SRAMs, the channels,
and the four partitions as abstracts. The partition's picture at global
route is `runs/pictures/stripe_s7_grt.png`.

## Status

The design is not signed off. Both levels went from the RTL to GDS in a
first full pass (runs s6 and t4) and through a whole `signoff run` each:
the partition's verdict was SIGNOFF OPEN and the top's SIGNOFF FAIL (its
drop, then fed from one die edge). The closure pass that followed (runs
s7 and t5, `runs/closure.rst`) changed the RTL where a report gave the
reason (the sequencer's release of copy A for the tile time, the
loader's select by queue, the resampler's bound adders), designed the
partition's clock tree and scan order, took the measured spine delay into
the budgets and rebuilt the top's grid and hold flow. Its layouts reach
global routing; no layout of this pass has been routed to completion or
signed off yet. Every known miss stands in `signoff/pending`.

The table gives each target against the latest measured result and the
run that produced it. Sign-off figures are those of the first whole runs
(`runs/signoff_first.rst`); flow figures are the flow's own, at the slow
corner with estimated parasitics (hold at the fast corner).

| Target | Specification | Partition (`dog_stripe`) | Top (`dog_top`) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (22 passed; open: routing, drc, lvs, slack, electrical) | SIGNOFF FAIL (19 passed; failed: ir; open: size, routing, drc, lvs, slack, clocks, electrical, levels, goals) | sign-off runs on s6 and t4 |
| Setup at SS, func | no negative slack | sign-off -162.6 ps (1,442 endpoints); flow after global route -32.2 ps (531 endpoints, resampler bound sum, since rebuilt in the RTL) | sign-off -187.3 ps (loader select, since rebuilt in the RTL); flow after global route -100.4 ps (264 endpoints), the worst at scan inputs, which the flow mode times at the functional clock | s6, t4 sign-off; s7, t5 flow |
| Hold at SS / FF | no negative slack | sign-off -89.0 / -64.2 ps; flow after repair +15.0 ps at FF | sign-off -128.5 / -92.2 ps; flow after one-corner sessions +16.2 / +14.4 ps | s6, t4 sign-off; s7, t5 flow |
| Flat timing, both levels | no negative slack | func: setup -187.3 ps (SS), hold -128.5 ps (SS) and -92.2 ps (FF); shift: hold -73.9 ps (SS) and -49.1 ps (FF) | | `make flat-timing` on s6 and t4 |
| Partition utilization | 52% | 55.8% routed (s6); 55% after the tree with 9,355 hold buffers (s7) | | s6, s7 |
| Channels | at most 12 um | | 10.0 um, 9.99 um to the top region | `make layout-check` on t4 |
| SLVT share | at most 32% | 7.11% (s6 routed), 8.2% placed (s7) | 14.58% | `make layout-check` on s6, t4 |
| Static IR drop | 3% a rail, shared by the levels | 0.76% (5.3 mV) | 0.744% VDD, 0.820% VSS with the new grid and an assumed bump feed (the command's drop check on t4 with only the grid rebuilt); summed 1.492% and 1.578% | sign-off; `make ir-check` on that trial |
| Power at TT | | 126.2 mW (SRAMs 95.6 mW) | 540.7 mW, of which the four partitions and two SRAMs take 526.6 mW | sign-off, workload run |
| DRC | none beyond a stock block's | 229 markers in 12 rules on 92 of 460 windows | 1,896 markers in 19 rules on 452 of 2,256 windows | sign-off on s6, t4 |
| Router violations | none | 15,542 (s6); 27,570 after one iteration of s7 | 17,334 (t4) | sign-off; s7 router |
| Spine delay d_ft | taken by the budgets at each corner | 136.1 ps SS, 106.2 ps TT, 88.1 ps FF (views of s7's tree) | u_stripe0 clocked 145.8 ps after the channel registers (t5) | s7, t5 |
| Cells | about 25,000 a partition, 15,000 top (planned 155,000 and 112,000) | 77,082 at synthesis (s7) | 52,445 at synthesis (t5) | flow synthesis; sign-off size passes |
| Tile time | 9,500 cycles at one lane | | 8,944 | bench `test=workload` |
| Latency top to partition | at most 6 cycles | | 4 to `u_stripe3` | `make latency-check` |
| Latency between partitions | at most 4 cycles | 1 | | `make latency-check` |
| Scan | 16 + 16 segments, 17 chains | 32 segments, 18,077 flops: shift simulation passes on the final netlist (s6) | 17 chains, 83,908 flops with the partitions: passes on the final netlists (t4) | `make scan-sim-stripe scan-sim-top` |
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
partitions' scan inputs; the project's checks with their bad inputs.

Open: a complete detailed route at both levels, and with it DRC, LVS and
the sign-off of any layout of this pass; the partition's utilization
(55% after the tree); the partition's hold repair one corner a session,
since the flow's slow-corner d_ft cost run s8 3,476 extra hold buffers;
the clock gate enables of run s8 (-52.6 ps after the tree); a top built
with the guarded hold sessions (run t6's fast session put two hold
buffers on nets carrying 949 setup misses at SS; the guard is tested on
a copy of its clocked database only); flat timing of routed layouts of this pass; the
top's port skew (2 registers in t4) and its clock slew, to be read again
on a routed top. Each known miss stands in `signoff/pending`.

Weaknesses found and not yet answered:

- Detailed routing of the partition leaves about 27,500 violations after
  its first iteration, mostly M2 end-of-line keep-outs and shorts in the
  densest centre band of the placement, and a complete route takes longer
  than one pass (s6, s7).
- Run s8 (12,831 hold buffers, 2,329 delay buffers in the tree) did not
  converge in global routing, so the cells that hold repair and the
  balance add now limit routing as well as utilization.
- Most of the 9,355 hold buffers of run s7 sit on functional paths
  between leaves, where the flow's hold margin of 15 ps and the 5%
  derates on the non-common clock path call for them.
- The flow takes the slow corner's d_ft for both corners, which costs
  about 3,400 hold buffers at the west inputs against 875 with the fast
  corner's figure (estimate on s7's clocked copy).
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
  (a loader slot bit beyond 1,024 records, one FIFO entry's gate reset,
  the normalizer's taken flag); they are not tested.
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
| `make -j 8 test` | the CI test (`.ci/run`; each step's log in `build/ci/`): model checks, vector regeneration check, design file list, `signoff run --only lock,design,bench,coverage,mutants`, the partition through global placement with its flow and floorplan checks, and `signoff run --early` on both levels |
| `make signoff` | both levels from the RTL to GDS, `signoff run` at both levels, the project's own checks and the hand-off views (hours) |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates the generated cases in `tests/cases` from the model |
| `make stripe-synth stripe-floorplan stripe-place stripe-cts stripe-hold stripe-route stripe-final` | the partition flow, each stage restarting from the saved database; `stripe-hold` checks and mends hold one corner a session |
| `make top-abstract top-place top-cts top-hold top-grt top-route top-final` | the top-level flow, on the partition's views; `top-hold` repairs hold one corner a session |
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
