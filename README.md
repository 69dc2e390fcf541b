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

![Placed top level, run B14](runs/images/top-a0-closure.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the design review table is `doc/design_review.rst`, and the notes for
chip integration (views, pins, clocks, resets, power, bump map and how to rebuild each view)
are in `doc/integration.rst`.

## Status

Sign-off is the `signoff` command; only its verdict SIGNOFF PASS counts as signed off.

Release 1.0 is commit 23c30f8. From a clean checkout of it, one run of `make signoff`
rebuilt both levels of both revisions to GDS, the ECOs included, and ended with every
step passed: the sign-off command gave SIGNOFF PASS on all four configurations, and the
project's checks of both revisions pass (`runs/release-1.0.rst`, 5 h 52 min). Later commits
change documents and comments only.

- A0 slice: signed off, SIGNOFF PASS (28 checks) in the release run, as on the 62%
  outline before (`runs/slice-a0-third-pass.rst`).
- A0 top: signed off, SIGNOFF PASS (29 checks, DRC and LVS included) in the release
  run; its layout is that of run B14 (`runs/top-a0-closure.rst`), the same final DEF.
- B0 slice: signed off, SIGNOFF PASS (29 checks) in the release run. The ECO adds 19
  cells and moves none (`runs/slice-b0-eco.rst`).
- B0 top: signed off, SIGNOFF PASS (30 checks, DRC and LVS included) in the release
  run. The ECO adds 271 cells and moves 3 of 182,714 (`runs/top-b0-eco.rst`).
- Both revisions pass the project's checks (flat timing and skew across the hierarchy,
  hold buffers, SLVT share, utilization, scan flushes and the four-state reset run) on
  the release run's layouts, both B0 netlists are proved equal to the RTL, and `make
  handoff` built every view of both revisions and levels from the release run's build.
- Open: sign-off's configurations of B0 cannot hold the B0 constraints to B0's margins,
  since the locked A0 limits bind first; that stands in `signoff/pending` as a tool row,
  with `make flat-timing-b0` and the ECOs' own transition count standing in.

The RTL is frozen at commit 3792c5d (see the specification, section RTL freeze).

## Targets

Figures of A0 come from the layouts of commit b643c67 (slice of commit 92c0f33), those of
B0 from commit d2be3c7 (ECOs on those layouts); each line names its run. The release run
of commit 23c30f8 rebuilt all four layouts exactly (the same final DEF files), and the
figures marked sign-off are those of its four sign-off runs (`runs/release-1.0.rst`),
which read the same values as the earlier runs of these layouts.

| Target | Specification | A0 slice | A0 top | B0 slice | B0 top |
|---|---|---|---|---|---|
| core clock, setup at SS | 851 ps | +9.0 ps (sign-off) | +12.0 ps (sign-off), +12.7 ps (flat timing) | +5.8 ps (sign-off) | +3.6 ps (sign-off, whole run), +1.6 ps (flat timing of the B0 hierarchy) |
| hold at FF | 5 ps uncertainty (A0), 10 ps (B0) | +14.5 ps (sign-off) | +10.8 ps (sign-off), +8.9 ps (flat timing) | +9.5 ps with 10 ps (sign-off) | +6.4 ps with 10 ps (sign-off) |
| hold with B0's 10 ps in flat timing | at least 0 (DR-9) | | +3.9 ps, both modes | | +6.0 ps, both modes (B0 hierarchy) |
| data transition | 100 ps (A0), 75 ps (B0) | 81.0 ps worst at SS | 0 pins over at sign-off's SS | 66.5 ps worst | 0 pins over 75 ps |
| clock transition | 50 ps | 23.5 ps at a register clock pin (TT) | 34.3 ps at a register clock pin; 2 SRAM clock gate inputs at 53.2 and 50.7 ps in the flow's report, which sign-off passes | frozen | frozen; sign-off's clock slew 29.4 ps (TT) |
| core-domain skew | 120 ps across the hierarchy | | 89.0 ps at SS, 52.9 ps at FF (flat timing) | | 89.0 ps at SS, 52.9 ps at FF (flat timing of the B0 hierarchy) |
| hold buffers | under 7% of cell area | 2.48% | 2.41% | 2.48% | 2.41% |
| SLVT share | at most 25% | 0% | 0% | 0% | 0% |
| slice utilization | 62% (61 to 63%) | 62.12% of a 28,535 um2 die | | 62.13% | |
| channels | at most 12 um, plain | | 11.52 um, blocked to cells and signals | | |
| top aspect ratio | about 1.2:1 | | 524.088 x 442.16 um, 1.185:1 | | |
| static IR drop | 0.6% slice, 2.4% top | 0.317% VDD, 0.329% VSS | 1.23% VDD, 1.70% VSS (sign-off, 238-bump map) | 0.329% worst rail | 1.70% worst rail (sign-off) |
| ECO cells added / moved | at most 3% / 2% of the routed A0 cells | | | 19 / 0 of 48,998 | 271 / 3 of 182,714 |
| throughput | 75 G elements/s | 75.206 (bench, `FIGURE peak_gelem_per_s`) | | | |
| pull latency and rate | 16 cycles, one pull a cycle a port | 14 cycles, 1.000 a cycle (bench) | | | |
| cells at synthesis | about 30,000 a slice, top under 105,000 | 29,693 | 96,291 | | |

Runs: A0 slice `runs/slice-a0-third-pass.rst`; A0 top `runs/top-a0-closure.rst` (B14);
B0 `runs/slice-b0-eco.rst` and `runs/top-b0-eco.rst`; the B0 columns' hold buffers, SLVT,
utilization and skew are from `make own-checks-b0`, and every sign-off figure is from the
release run (`runs/release-1.0.rst`); the bench figures are from the bench
runs `test=workload` and `test=pulls` (commit b5d7641). Figures that rest on the SRAMs'
typical-only views are estimates.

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
after the other). The first half runs the unit tests of the reference model and of the
project's scripts, the lock, design, bench and coverage checks of both levels, the bench
figures (pull latency, pull rate and throughput) and the mutant runs of both levels. The
second half takes the slice and then the top from synthesis through placement, the clock
trees, routing, the top's post-route ECO and GDS at full size, then both B0 ECOs, runs `signoff run --early` on each placed level and the
placement, macro and grid checks, judges each routed level's router markers and slack
against `signoff/pending` (the B0 levels too), proves the routed netlists of both
revisions against the RTL, and runs the
floorplan check, flat timing and skew across the hierarchy, the cell mix check, the scan
flush of both levels and the four-state reset run. A miss of one of the project's checks
passes only where `signoff/pending` lists it, and a listed row that no longer misses fails.

`make signoff` rebuilds both levels of both revisions from a clean checkout to GDS, runs
the sign-off command on all four configurations in `signoff/` and the project's checks of
both revisions, and sums up each step's status and time (`make release-summary`); it runs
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
| `doc/` | the specification, interface, review table, integration notes, pin order and slice budget |
