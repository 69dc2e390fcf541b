# Kanawha-AGG

Kanawha-AGG is the stale-tolerant gradient aggregation engine of a parameter-server switch.
Four pipes send it update, pull and clear requests through valid/ready ports. Four identical
shard slices (`agg_slice`, hardened once and placed as `u_slice0` to `u_slice3`) hold 2,048
chunk slots of sixteen 32-bit fixed-point sums and sixteen 8-bit versions in 160 SRAMs, and
the top (`kanawha_agg`) holds the ingress queues in 20 more SRAMs, the request and response
crossbars, the pull credits and the register ring. Each slice takes one operation a cycle, so
at 1.175 GHz the engine peaks at 75.2 G elements/s. The design is implemented in the ASAP7
PDK, as revision A0 and as revision B0, an ECO on A0's routed databases with 10 ps of hold
uncertainty and a 75 ps limit on data transitions.

![Routed top level, run B23 (cells and macros; routing layers hidden)](runs/images/top-a0-port-budgets.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`, and the notes for
chip integration (views, pins, clocks, resets, power, bump map and how to rebuild each view)
are in `doc/integration.rst`, with the slice timing budget in `doc/slice_budget.rst` and the
clock insertion delays in `doc/clock_insertion.rst`.

## Status

Sign-off is the `signoff` command; only its verdict SIGNOFF PASS counts as signed off.

The design gives each port 16 pull credits and 15 response buffer entries (commit
87365c7), so a port that pulls every cycle is served one pull a cycle at the 15-cycle
latency. The top was laid out again on it (run B22, `runs/top-a0-credits.rst`); run B23
(`runs/top-a0-port-budgets.rst`) keeps B22's routed base and runs the post-route ECO
again with sign-off's port budgets, a buffer on each port that repair left meeting logic,
and rounds of extraction and hold pads; the B0 ECO runs on B23. The slices' layouts are
those of release 1.1, with the same final DEFs. Every level was built again from commit
33b9cd8 on a new machine, into an empty build folder, with the same ECO logs and final
reports as B23's record (`runs/top-b23-signoff.rst`); the figures below are from that
build, not from one run of `make signoff`:

- SIGNOFF PASS on both slices (`agg_slice`, 28 checks passed, and `agg_slice_b0`, 29),
  from the earlier runs on the same slice layouts and the RTL of commit 87365c7, with the
  clock net check passing on each extraction (0 of 7,307 pins over 50 ps).
  On the rebuild both gave SIGNOFF PASS again (`agg_slice` 29 checks passed,
  `agg_slice_b0` 30, the figures of each within 2% of `runs/signoff.csv`).
- A0 top (`kanawha_agg`, run B23): SIGNOFF PASS, 29 checks passed, in one whole run
  (`signoff run signoff/kanawha_agg.toml -j 10 --record`, 4 h 06 min, from a checkout of
  commit b4abb15 on that build, after both slices' own runs): setup +3.9 ps at SS, hold
  +1.6 ps at FF, static IR drop 1.70% (VSS), 734.2 mW, 0 routing violations. The clock
  net check on that run's extraction passed (0 of 62,639 pins over 50 ps, worst
  44.0 ps). An earlier whole run on the same build was stopped by the kernel's
  out-of-memory killer, when the slice's own run had been started beside it.
- B0 top (`kanawha_agg_b0`, B0-B23): SIGNOFF PASS, 30 checks passed, in one whole run
  (`signoff run signoff/kanawha_agg_b0.toml -j 10 --record`, 2 h 36 min, from a checkout
  of commit 05bac20 on that build, after both slices' own runs): setup +4.6 ps at SS
  (req2_data[293] to g_ingress[2].u_queue.input_valid), hold +2.4 ps at FF with 10 ps
  (req1_data[302] to g_ingress[1].u_queue.input_valid), static IR drop 1.70% (VSS),
  734.2 mW, 0 routing violations, ECO goals 929 cells added and 30 moved. The clock net
  check on that run's extraction passed (0 of 62,639 pins over 50 ps, worst 44.0 ps).

Release 1.1 is commit 47cfd58, the last release: from a clean checkout of it, one run of
`make signoff` gave SIGNOFF PASS on all four configurations, the clock net check passed on
each sign-off run's extraction and every project check of both revisions passed
(`runs/release-1.1.rst`, 5 h 14 min). Release 1.0 (commit 23c30f8, `runs/release-1.0.rst`)
still builds from its commit. Against release 1.1 the commits since change:

- The RTL (commit 87365c7): 16 credits and 15 buffer entries a port. In release 1.1 a
  port that only pulls was served 15 pulls in 16 cycles, and under a pull every cycle its
  latency grew to about 80 cycles. The bench's `test=pull_stream` sends a pull every
  cycle for 1,200 cycles and checks every pull's latency (it fails on release 1.1's RTL
  at the sixteenth pull), the bench figure check wants one pull a cycle, and the
  reference model has 16 credits.
- The top's layout (runs B22 and B23) and its scripts. The post-route ECO sizes up the
  buffers of the raw core reset on its way to the slices; it and the final report time
  the ports with the port budgets as sign-off counts them, from the register nearest
  each corner's mean clock arrival, where the SDC's own pin had read port 2's input
  register 7.8 ps better than sign-off; it gives each port that repair left meeting
  logic a buffer; and it pads hold paths in rounds of OpenROAD's extraction, each pad
  where setup has 40 ps to give. The B0 ECO takes the same port budgets and port
  buffers, pads in each extraction round (an LVT pad where setup has 30 ps but not 40)
  and repairs setup in each round. The route checks of the top and flat timing read the
  top on OpenROAD's extraction, as sign-off extracts. The B0 configuration's ECO goals
  come from B23's 203,968 placed cells (6,119 added and 4,079 moved at most).
- The documents: the specification's pull credits, ingress queue places, queue and
  response timing, round length, ring reset frames and defaults, infinite products and
  B0 margins, the interface's status wait after a core reset, and the review rows F1, F4,
  L4 and L7.
- The clock insertion table (`doc/clock_insertion.rst`), timed on B23 and its B0 ECO:
  the tops are read on OpenROAD's extraction, as sign-off extracts, and each end of a
  port window is a signed offset (a window that missed the mean arrival printed as
  "+-9.6"). On that extraction every window of both tops holds the mean arrival.
- The CI script, which fails at once where the build folder's disk has under 30 GB free,
  and `test=collide`, whose random collision rounds now move the sums and which fails
  unless at least 40 of their updates do.

Open:

- The two tops were signed off in whole runs of their own, in two sessions on the same
  build, not in one run of `make signoff`: a top's whole run needs its slice's own run in
  the same build folder (its power, ir and levels checks read it) and the machine to
  itself, since its largest process peaked at 34.8 GB (A0) and 38.4 GB (B0).
- `make own-checks` on the A0 top lists one miss (`signoff/pending`,
  flat_timing_kanawha_agg): the B0 hold that it derives from the A0 hierarchy of B23
  reads -3.2 ps at g_ingress[2].u_queue.input_valid, from req2_data[308]. The B0 ECO pads
  those paths (with LVT pads, where setup has 30 to 37 ps), and `make flat-timing-b0`
  reads the B0 hierarchy at +2.0 ps with 10 ps.
- The A0 top keeps +1.6 ps of hold in sign-off at that register, on its paths from
  req2_data[305] and [308]: their branch of the address check has 37 to 38 ps of setup at
  SS, under the 40 ps that the post-route ECO's RVT pads want (a pad costs 26 to 34 ps
  there).
- The ECOs' repairs time the nets that they change on the global route's estimates, which
  can read far from the extraction that follows: in the B0 ECO on B23, round 1's repairs
  read setup +4.7 ps on the estimates and round 2's extraction -44.3 ps. Later
  extraction rounds and the final report judge the result, and the last round's repairs
  only the final report and the project's checks.
- The figures above are from a rebuild of every level from commit 33b9cd8 in an empty
  build folder, step by step, not from one run of `make signoff`.
- `signoff/pending` holds the tool row of release 1.0: sign-off's B0 configurations
  cannot hold the SDC to B0's margins. Tried a ninth time with this sign-off version
  (1.6d); `make flat-timing-b0` and the B0 ECOs' own count of data pins over 75 ps stand
  in.
- The collision-round check of `test=collide` holds for the bench's fixed seed. At
  another seed, a replaced factor that equals the arithmetic cases' factor at the same
  index changes the ring frames and the random stream after it, and a tensor exponent of
  0 can make updates round to zero, which the check's floor would then report.
- `test=pull_stream` shares a bench run with `test=pulls` (sign-off runs at most twelve),
  so in sign-off it starts after a reset in the middle of the run, not from power-up.

The RTL is frozen at commit 87365c7 (see the specification, section RTL freeze).

## Targets

Each figure names the run that made it. S4 is the fourth-pass slice (commit 295832e and
the commits before it), B22 the top run of `runs/top-a0-credits.rst` (commit c6d3cd8) and
B23 B22's routed base with the post-route ECO of commit 84e4f54
(`runs/top-a0-port-budgets.rst`); B0-S4 and B0-B23 are the B0 ECOs of S4 and B23 (B0-B23
from commit 2fbb37d). Every level was rebuilt from commit 33b9cd8 with the same results
(`runs/top-b23-signoff.rst`). Sign-off figures (SO) of the A0 and B0 tops are from
their whole runs on that rebuild, each of which gave SIGNOFF PASS. The slices' are from the runs on the working build of commit
8a42024, whose RTL, bench, constraints and slice layouts are those of 84e4f54. Flat
timing, clock net and other check figures are from the project's make targets on the
rebuild. The slices' figures equal those of release 1.1, whose layouts they share
(`runs/release-1.1.rst`).

| Target | Specification | A0 slice | A0 top | B0 slice | B0 top |
|---|---|---|---|---|---|
| core clock, setup at SS | 851 ps | +8.5 ps (S4, SO sign-off) | +3.9 ps (B23, SO sign-off, resp0_ready to g_response[0].u_buffer.response_data[325]) | +9.0 ps (B0-S4, SO sign-off) | +4.6 ps (B0-B23, SO sign-off, req2_data[293] to g_ingress[2].u_queue.input_valid; the ECO's final report on OpenROAD's extraction +4.26 ps) |
| hold at FF | 5 ps uncertainty (A0), 10 ps (B0) | +12.2 ps (S4, SO sign-off) | +1.6 ps (B23, SO sign-off, g_ingress[2].u_queue.input_valid from req2_data[308]) | +7.2 ps with 10 ps (B0-S4, SO sign-off) | +2.4 ps with 10 ps (B0-B23, SO sign-off, g_ingress[1].u_queue.input_valid from req1_data[302]; the ECO's final report +2.23 ps) |
| data transition | 100 ps (A0), 75 ps (B0) | sign-off's electrical check passed (S4, SO) | sign-off's electrical check passed, port buffers included (B23, SO) | 0 pins over 75 ps (B0-S4, SO sign-off) | 0 pins over 75 ps (B0-B23, OpenROAD's extraction of the final layout, timed at SS); sign-off's electrical check passed (B0-B23, SO sign-off) |
| clock net transition, every pin at SS | 50 ps | 0 of 7,307 pins over, worst 45.0 ps (S4, SO, `make clock-nets-agg_slice` on sign-off's extraction) | 0 of 62,639 pins over, worst 44.0 ps (B23, `make clock-nets-kanawha_agg` on sign-off's extraction) | 0 of 7,307 pins over, worst 45.0 ps (B0-S4, SO, sign-off's extraction) | 0 of 62,639 pins over, worst 44.0 ps (B0-B23, `make clock-nets-kanawha_agg_b0` on sign-off's extraction) |
| slice budget, budget less worst top part | at least 0 in every group | | at least 134.4 ps (B23, `make slice-budget`) | | at least 134.3 ps (B0-B23) |
| core-domain skew | 120 ps across the hierarchy | | 79.6 ps at SS, 45.6 ps at FF (B23, flat timing) | | 79.6 ps at SS, 45.6 ps at FF (B0-B23, flat timing) |
| flat timing across the hierarchy | setup and hold at least 0 | | setup +3.9 ps at SS, hold +1.8 ps at FF with 5 ps; B0's hold derived from it -3.2 ps, listed (B23, `make flat-timing` on OpenROAD's extraction of the top) | | setup +4.5 ps at SS, hold +2.0 ps at FF with 10 ps (B0-B23, `make flat-timing-b0`, OpenROAD's extraction of the top) |
| hold buffers | under 7% of cell area | 2.81% (S4) | 3.81% (B23) | 2.81% (B0-S4) | 3.81% (B0-B23) |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% |
| slice utilization | 62% | 62.32% of a 28,535 um2 die (S4, floorplan check) | | 62.33% (B0-S4) | |
| channels | at most 12 um, plain | | 11.52 um, blocked to cells and signals | | |
| top aspect ratio | about 1.2:1 | | 524.088 x 442.16 um, 1.185:1 | | |
| static IR drop | 0.6% slice, 2.4% top | 0.329% worst rail (S4, SO sign-off) | 1.70% worst rail, VSS, with each rail's bumps 30 um apart as the integration notes give (B23, SO sign-off; VDD 1.23%) | 0.329% worst rail (B0-S4, SO sign-off) | 1.70% worst rail, VSS (B0-B23, SO sign-off; VDD 1.23%) |
| ECO cells added / moved | at most 3% / 2% of the routed A0 cells | | | 29 / 0 of 48,537 (B0-S4) | 929 / 30 of 203,968 (B0-B23, SO sign-off's goals check: at most 6,119 / 4,079) |
| throughput | 75 G elements/s | 75.206 (bench, `FIGURE peak_gelem_per_s`, SO sign-off of the slice) | | | |
| pull latency and rate | 16 cycles; one pull a cycle on a port that only pulls | 15 cycles, 1 pull a cycle on a port that pulls every cycle (bench, `test=pull_stream` and `test=pulls`, SO sign-off) | | | |
| cells at synthesis, as sign-off's size check counts them (no macros) | about 30,000 a slice, top under 105,000 | 29,337 (S4) | 103,227 (B22, whose netlist B23 keeps) | | |

Figures that rest on the SRAMs' typical-only views are estimates.

## Needed tools

- `signoff`, the sign-off command, which judges every level. Only its verdict SIGNOFF PASS
  counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
  which also gives their versions and which tool runs each step.
- The stock OpenROAD flow in `$FLOW_HOME` with its ASAP7 platform, Verilator, and the
  Debian package rumur for the protocol models.

## Test command

    bash .ci/run

This runs `make ci-function` and `make ci-layout` side by side (`make ci` runs them one
after the other), after checking that the build folder's file system has at least 30 GB
free (`CI_MIN_FREE_GB`), since a clean build of both halves takes about 21 GB. The first half runs the unit tests of the reference model and of the
project's scripts, the lock, design, bench and coverage checks of both levels, the bench
figures (pull latency, pull rate and throughput) and the mutant runs of both levels. The
second half takes the slice and then the top from synthesis through placement, the clock
trees, routing, the top's post-route ECO and GDS at full size, then both B0 ECOs, runs `signoff run --early` on each placed level and the
placement, macro and grid checks, judges each routed level's router markers and slack
against `signoff/pending` (the B0 levels too), proves the routed netlists of both
revisions against the RTL, and runs the
floorplan check, flat timing and skew across the hierarchy, the cell mix check, the scan
flush of both levels, the four-state reset run and the slice budget table. A miss of one of the project's checks
passes only where `signoff/pending` lists it, and a listed row that no longer misses fails.

`make signoff` rebuilds both levels of both revisions from a clean checkout to GDS, runs
the sign-off command on all four configurations in `signoff/`, the clock net check on each
sign-off run's extraction and the project's checks of both revisions, and sums up each step's status and time (`make release-summary`); it runs
outside CI. `make handoff`
writes the hand-off views of both revisions and levels into `build/handoff`, and `make
flat-timing-b0` times the B0 hierarchy flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM macro models |
| `tb/` | the self-checking top-level testbench; `tb/gate/` holds the scan flush and reset benches |
| `model/` | the reference model, the case generator and the protocol models |
| `tests/cases/` | test inputs written by the project (generated files name their generator) |
| `constraints/` | SDC files by level and mode |
| `flow/` | layout settings and hook scripts by level |
| `tools/` | everything that names the project's synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items (`signoff/pending`) |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the B0 ECO's script and settings of each level |
| `doc/` | the specification, interface, review table, integration notes, pin order, slice budget and clock insertion table |
