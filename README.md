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

![Placed top level, run B21](runs/images/top-a0-strip.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`, and the notes for
chip integration (views, pins, clocks, resets, power, bump map and how to rebuild each view)
are in `doc/integration.rst`, with the slice timing budget in `doc/slice_budget.rst` and the
clock insertion delays in `doc/clock_insertion.rst`.

## Status

Sign-off is the `signoff` command; only its verdict SIGNOFF PASS counts as signed off.

Release 1.1 is commit 47cfd58, the last release signed off: from a clean checkout of it,
one run of `make signoff` gave SIGNOFF PASS on all four configurations, the clock net
check passed on each sign-off run's extraction and every project check of both revisions
passed (`runs/release-1.1.rst`, 5 h 14 min). Release 1.0 (commit 23c30f8,
`runs/release-1.0.rst`) still builds from its commit.

Release 1.1 holds, against release 1.0:

- Slice port budgets by group. The slice's constraints and sign-off configurations give
  each port group its own share of the period, derived in the specification (Timing
  budgets). The top's transit registers and the pull capture registers stand beside the
  slice pins, and every group of the generated table (`doc/slice_budget.rst`, run B21) is
  within its budget, the top by at least 106.4 ps and the slice by at least 85.8 ps (B0
  top: 106.3 ps). `make slice-budget` fails where a group is over; on the release 1.0
  table it fails 13 of 15 groups.
- The pull capture register in the RTL (commit 1cd4782, with 15 credits and 14 buffer
  entries a port since commit 07ea622): a pull takes 15 cycles, and a port that only
  pulls is served 15 pulls in 16 cycles (design review rows PC-1 and L7).
- The project's clock net check (`make clock-nets-NAME`), which reads every pin of every
  clock net at SS on each sign-off run's extraction, and the clock insertion delays of
  both levels, revisions and corners in the hand-off (`doc/clock_insertion.rst`).
- The A0 slice of the fourth pass (`runs/slice-a0-fourth-pass.rst`) and its B0 ECO
  (`runs/b0-eco-on-boundary.rst`, 29 cells added, none moved).
- The A0 top of run B21 (`runs/top-a0-strip.rst`), whose response tiles fill the east
  strip's whole width, with its post-route ECO, and its B0 ECO, which mends data
  transitions over 75 ps on OpenROAD's extraction of its routed result (442 cells added
  and 4 moved of 197,380).

Since release 1.1, the commits change the CI script (it fails at once, saying so, where
the build folder's disk has under 30 GB free), the text of the tool row in
`signoff/pending`, the run records and this README, and the bench: `test=collide` gives
its random collision rounds factors that move the sums, and fails unless at least 40 of
their updates do (47 of 72 in sign-off's bench run of both levels, which passed with the
new bench; the release's sign-off runs ran the bench of the release commit, whose
collision rounds moved no sum).

Open:

- `signoff/pending` holds the tool row of release 1.0: sign-off's B0 configurations
  cannot hold the SDC to B0's margins. Tried again with this sign-off version (1.6d);
  `make flat-timing-b0` and the B0 ECOs' own count of data pins over 75 ps stand in.
- In the release run, the lock check of the two slices' and the A0 top's sign-off runs
  compared nothing (N/A), because the clone had no copy of the locked limits beside it.
  `signoff run --only lock` passed afterwards on all four configurations of that clone,
  and the B0 top's run compared it (PASS).
- The new collision-round check of `test=collide` holds for the bench's fixed seed. At
  another seed, a replaced factor that equals the arithmetic cases' factor at the same
  index changes the ring frames and the random stream after it, and a tensor exponent of
  0 can make updates round to zero, which the check's floor would then report.

The RTL is frozen at commit 07ea622 (see the specification, section RTL freeze).

## Targets

Each figure names the run that made it. S4 is the fourth-pass slice (commit 295832e and
the commits before it) and B21 the top run of `runs/top-a0-strip.rst` (commit dc9660d);
B0-S4 and B0-B21 are their B0 ECOs (B0-B21 from commit fcc9579). Sign-off figures are
from release 1.1's sign-off runs (R1.1, `runs/release-1.1.rst`), which rebuilt these four
layouts from a clean checkout of commit 47cfd58 with the same final DEFs, and the flat
timing, clock net and other check figures from the project's make targets in the same
run. Figures of release 1.0 are in `runs/release-1.0.rst`.

| Target | Specification | A0 slice | A0 top | B0 slice | B0 top |
|---|---|---|---|---|---|
| core clock, setup at SS | 851 ps | +8.5 ps (S4, R1.1 sign-off) | +8.1 ps (B21, R1.1 sign-off) | +9.0 ps (B0-S4, R1.1 sign-off) | +8.8 ps (B0-B21, R1.1 sign-off) |
| hold at FF | 5 ps uncertainty (A0), 10 ps (B0) | +12.2 ps (S4, R1.1 sign-off) | +10.4 ps (B21, R1.1 sign-off) | +7.2 ps with 10 ps (B0-S4, R1.1 sign-off) | +6.5 ps with 10 ps (B0-B21, R1.1 sign-off) |
| data transition | 100 ps (A0), 75 ps (B0) | sign-off's electrical check passed (S4, R1.1) | sign-off's electrical check passed (B21, R1.1) | 0 pins over 75 ps (B0-S4, R1.1 sign-off) | 0 pins over 75 ps (B0-B21, R1.1 sign-off) |
| clock net transition, every pin at SS | 50 ps | 0 of 7,307 pins over, worst 45.0 ps (S4, R1.1, `make clock-nets-agg_slice` on sign-off's extraction) | 0 of 59,681 pins over, worst 48.3 ps (B21, R1.1, `make clock-nets-kanawha_agg` on sign-off's extraction) | 0 of 7,307 pins over, worst 45.0 ps (B0-S4, R1.1, sign-off's extraction) | 0 of 59,681 pins over, worst 48.3 ps (B0-B21, R1.1, sign-off's extraction) |
| slice budget, budget less worst top part | at least 0 in every group | | at least 106.4 ps (B21, R1.1, `make slice-budget`) | | at least 106.3 ps (B0-B21, R1.1) |
| core-domain skew | 120 ps across the hierarchy | | 84.1 ps at SS, 57.1 ps at FF (B21, R1.1 flat timing) | | 84.0 ps at SS, 57.1 ps at FF (B0-B21, R1.1 flat timing) |
| hold buffers | under 7% of cell area | 2.81% (S4) | 3.61% (B21) | 2.81% (B0-S4) | 3.61% (B0-B21) |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% |
| slice utilization | 62% | 62.32% of a 28,535 um2 die (S4, floorplan check) | | 62.33% (B0-S4) | |
| channels | at most 12 um, plain | | 11.52 um, blocked to cells and signals | | |
| top aspect ratio | about 1.2:1 | | 524.088 x 442.16 um, 1.185:1 | | |
| static IR drop | 0.6% slice, 2.4% top | 0.329% worst rail (S4, R1.1 sign-off) | 1.70% worst rail (B21, R1.1 sign-off) | 0.329% worst rail (B0-S4, R1.1 sign-off) | 1.70% worst rail (B0-B21, R1.1 sign-off) |
| ECO cells added / moved | at most 3% / 2% of the routed A0 cells | | | 29 / 0 of 48,537 (B0-S4) | 442 / 4 of 197,380 (B0-B21) |
| throughput | 75 G elements/s | 75.206 (bench, `FIGURE peak_gelem_per_s`, commit 07ea622's RTL) | | | |
| pull latency and rate | 16 cycles; the rate as the specification states it | 15 cycles, 0.9375 a cycle (bench, 15 pulls in 16 cycles) | | | |
| cells at synthesis | about 30,000 a slice, top under 105,000 | 29,377 (S4) | 101,128 (B21) | | |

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
