# Kanawha-AGG

Kanawha-AGG is the stale-tolerant gradient aggregation engine of a parameter-server switch.
Four pipes send it update, pull and clear requests through valid/ready ports. Four identical
shard slices (`agg_slice`, hardened once and placed as `u_slice0` to `u_slice3`) hold 2,048
chunk slots of sixteen 32-bit fixed-point sums and sixteen 8-bit versions in 160 SRAMs, and
the top (`kanawha_agg`) holds the ingress queues in 20 more SRAMs, the request and response
crossbars, the pull credits and the register ring. Each slice takes one operation a cycle, so
at 1.175 GHz the engine peaks at 75.2 G elements/s. The design is implemented in the ASAP7
PDK.

![Routed top level after its ECO](runs/images/top-a0-second-pass.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the design review table is `doc/design_review.rst`.

## Status

The slice (`agg_slice`) is signed off: its whole sign-off run ends in SIGNOFF PASS
(`runs/slice-a0-second-pass.rst`). The top is not signed off. The RTL is frozen at commit
3792c5d (see the specification, section RTL freeze); later RTL changes need a reason from
a report, a review or a failing test.

The figures below come from run B10 and its post-route ECO (`runs/top-a0-second-pass.rst`,
sources of commit 5c9421e) unless a line names another run.

Closed so far:

- Full-size RTL of both levels, 16 lanes, with the bench passing all eleven of its runs,
  100% line and branch coverage at both levels, and mutant runs catching 27/30 and 20/20 at
  the top and 29/30 and 19/20 at the slice (the five survivors are argued unobservable in
  the review table). The reference model, its directed cases and the two protocol models
  (`make model`) pass.
- The slice through a second layout pass to GDS and its views, with SIGNOFF PASS in every
  check, static drop 0.303% against 0.6%, and its 80 SRAM clock pins 33.2 to 39.6 ps ahead
  of their flops at SS. `make agg_slice-handoff` collects its hand-off views (LEF, Liberty
  by corner, netlist, SPEF, SDC, GDS and pin order).
- The top placed, clock-tree built from a root midway between the four slice clock pins,
  routed, repaired by a scripted post-route ECO and streamed to GDS with the slices inside,
  with 0 router markers. The credit returns cross the die on strong relays and no longer
  miss; the ingress SRAM clocks lead their flops. The scan flushes of both levels, the
  four-state reset run and the equivalence proofs of the top's synthesized and final
  netlists against the RTL pass; core-clock skew across the hierarchy is 88.1 ps at SS.
- The top's static drop on the specification's bump map: 1.62% (VDD) and 1.10% (VSS)
  against 2.4%, with each slice at the power of its own sign-off run.
- Sign-off checks of the top that pass: see the table in `runs/top-a0-second-pass.rst`,
  section Sign-off run on B10.

Open (each stands in `signoff/pending` with its figure):

- The top misses setup by 95.6 ps at SS (flat timing -98.5 ps, TNS -1,857 ps), on the
  response output registers to their pins in the east strip, and hold by 1.3 ps at FF on
  one end.
- SRAM clock lead (DR-9): 30.3 to 45.2 ps at SS, over 40 ps at some of the top's ingress
  SRAMs; the slice's SRAMs lead by only 16.1 to 29.5 ps at FF.
- The slice's utilization is 59.4% against the 62% target.
- The top's sign-off slack (setup -34.3 ps, outputs -47.7 ps, hold -1.7 ps) and
  transition checks (43 pins over 100 ps at SS); DRC was not run on B10's GDS, and its
  routing, LVS, clock and SDC checks had not ended when these figures were written (see
  the record).
- Not run yet: revision B0.

## Targets

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, slice | 851 ps at SS | setup slack +12.8 ps at sign-off, routed and extracted | `runs/slice-a0-second-pass.rst` | 25ef296 |
| core clock, top | 851 ps at SS | -95.6 ps after the ECO (flat timing -98.5 ps, TNS -1,857 ps); open | `runs/top-a0-second-pass.rst` (B10, ECO) | 5c9421e |
| placed top | WNS -43 ps or better at SS | -30.2 ps, then +8.6 ps with the second-pass slice | `runs/top-a0-east-strip.rst`, `runs/top-a0-first-pass.rst` | ead3e96, 39d8bec |
| hold | 5 ps uncertainty at FF, repaired for B0's 10 ps | slice +13.5 ps; top -1.3 ps (flat timing); open | `runs/slice-a0-second-pass.rst`, `runs/top-a0-second-pass.rst` | 25ef296, 5c9421e |
| clock transition | 50 ps at SS | slice 41.6 ps, top 42.3 ps at a register clock pin | the two records above | 25ef296, 5c9421e |
| data transition | 100 ps (75 ps in B0) | slice 81.1 ps worst at SS, 5 pins over 75 ps; top 74 misses in the flow's count after the ECO | the two records above | 25ef296, 5c9421e |
| core-domain skew | 120 ps across the hierarchy | 88.1 ps at SS, 64.4 ps at FF (flat timing) | `runs/top-a0-second-pass.rst` | 5c9421e |
| SRAM clock lead (DR-9) | 30 to 40 ps ahead of the flops | 30.3 to 45.2 ps at SS, 16.1 to 29.5 ps at FF (flat timing, both levels); open | `runs/top-a0-second-pass.rst` | 5c9421e |
| hold buffers | under 7% of cell area | slice 2.57%, top 2.39% | the two records above | 25ef296, 5c9421e |
| SLVT share | at most 25% | 0% at both levels | the two records above | 25ef296, 5c9421e |
| slice utilization | 62% | 59.4% of the outline; open | `runs/slice-a0-second-pass.rst` | 25ef296 |
| channels | at most 12 um, plain | 11.59 um, blocked to cells and signals | floorplan check on B10 | 5c9421e |
| top aspect ratio | about 1.2:1 | 540.144 x 442.16 um, 1.22:1 | floorplan check on B10 | 5c9421e |
| static IR drop | 0.6% slice, 2.4% top | slice 0.303% VDD, 0.284% VSS; top 1.62% VDD, 1.10% VSS (sign-off, bump map of the specification) | `runs/slice-a0-second-pass.rst`, `runs/top-a0-second-pass.rst` | 25ef296, 5c9421e |
| throughput | 75 G elements/s | 75.206 (bench, `FIGURE peak_gelem_per_s`) | bench, run `test=workload` | b5d7641 |
| pull latency and rate | 16 cycles, one pull a cycle a port | 14 cycles, 1.000 a cycle | bench, run `test=pulls` | b5d7641 |
| cells | 65,000 a slice, 70,000 top planned | 29,693 slice, 92,495 top at synthesis | `runs/top-a0-trial-place.rst` | e1b2c15 |

Figures that rest on the SRAMs' typical-only views or on placement with ideal clocks are
estimates.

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
trees, routing, the top's post-route ECO and GDS at full size, runs `signoff run --early` on each placed level and the
placement, macro and grid checks, judges each routed level's router markers and slack
against `signoff/pending`, proves the routed netlists against the RTL, and runs the
floorplan check, flat timing and skew across the hierarchy, the cell mix check, the scan
flush of both levels and the four-state reset run. A miss of one of the project's checks
passes only where `signoff/pending` lists it, and a listed row that no longer misses fails.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the sign-off
command on both levels and all of the project's checks; it runs outside CI.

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
| `doc/` | the specification, interface and review table |
