Sign-off of run B23, rebuilt from an empty build folder
=======================================================

Run B23 (:doc:`top-a0-port-budgets`) was built again from the committed scripts, on a
machine whose build folder was empty, from a clean checkout of commit 33b9cd8 (whose
sources and scripts are those of commit 88ced4f; only the README differs). The whole
sign-off run of the A0 top was then started on it, beside the B0 ECO, the project's
checks and the clock insertion table in its first hour and sign-off's B0 checks run
alone later. It did not end: the kernel stopped it for want of memory 3 h 33 min in,
when the slice's own sign-off run had been started beside its last checks (below).
A second whole run on the same build, with the machine to itself, gave SIGNOFF PASS
(below), and so did the B0 top's whole run, the next on that build.
Thread counts are those of CI: 4 for the slice's flow and the ECOs, 8 for the top's
flow.

What was run
------------

Times are UTC on 2026-12-27.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Result
   * - ``make slice-place slice-route slice-b0``
     - 00:43
     - 5
     - exit 0
   * - ``make top-place``
     - 00:49
     - 4
     - exit 0
   * - ``make top-route`` (base flow, then the post-route ECO with its three extraction rounds)
     - 00:53
     - 27
     - exit 0
   * - ``make top-b0``
     - 01:20
     - 42
     - exit 0
   * - ``make top-route-check top-b0-route-check``
     - 01:21, 02:03
     - 1
     - both pass (below)
   * - ``make floorplan-check own-checks``, then ``make own-checks-b0``
     - 02:03
     - 9
     - exit 0; every check passes, flat_timing_kanawha_agg listed
   * - ``make clock-insertion`` (on the tops' OpenROAD extraction)
     - 02:18
     - 3
     - exit 0; ``doc/clock_insertion.rst`` written
   * - ``signoff run signoff/kanawha_agg.toml -j 10 --record``
     - 01:25
     - 213
     - no verdict: killed by the kernel's out-of-memory killer at 04:58 (exit 137; the
       kernel's log: ``Out of memory: Killed process 15798 (python3) ...
       anon-rss:17770448kB``)
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 2 --only
       parasitics,slack,corners,electrical,goals,power,ir``
     - 03:25
     - 83
     - SIGNOFF FAIL of a partial run: 4 checks passed; power, ir and goals could not be
       judged (below)
   * - ``make clock-nets-kanawha_agg`` on the A0 run's extraction
     - 04:37
     - 2
     - exit 0: 4,134 clock nets (8 unloaded), 62,639 pins, 0 over 50 ps, worst 44.00 ps
   * - ``signoff run signoff/agg_slice.toml -j 10``
     - 04:49
     - 28
     - SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults (record: 21 of 21 figures within 2% of ``runs/signoff.csv``)
   * - ``signoff run signoff/agg_slice_b0.toml -j 8``
     - 05:21
     - 37
     - SIGNOFF PASS agg_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels,
       faults (record: 21 of 21 figures within 2%)
   * - ``signoff run signoff/kanawha_agg.toml -j 4 --only routing,ir,levels``
     - 05:01
     - not ended
     - routing passed (6 of 6 items, 4,092 s); ir and levels had not ended when this
       record was written
   * - ``signoff run signoff/kanawha_agg.toml -j 10 --record`` (whole run, below)
     - 08:27
     - 246
     - SIGNOFF PASS kanawha_agg: 29 passed
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 12 --only power,ir,frozen,routing``
     - 12:38
     - 71
     - all four passed (SIGNOFF PARTIAL)
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 10 --record`` (whole run, below)
     - 15:30
     - 156
     - SIGNOFF PASS kanawha_agg_b0: 30 passed
   * - ``make clock-nets-kanawha_agg_b0`` on the B0 run's extraction
     - 16:23
     - 1
     - exit 0: 62,639 pins, 0 over 50 ps, worst 44.00 ps

The layouts
-----------

The slices' final DEFs have the MD5 sums of release 1.1 (:doc:`release-1.1`): A0 slice
b07697834b776d172084eb858a798533, B0 slice 477955385c9fc7ddfcd71d1822ebcedf. The tops
were not summed in the build that made B23's record, so they are given here for the next
rebuild to compare:

==================================  ==================================
Final DEF                           MD5
==================================  ==================================
A0 top, base flow variant           00b14b96a7a2ee03fbf49f8535244b6d
A0 top, after its post-route ECO    bc2b5c5e48755f7090370da332f11494
B0 top                              fe30b8b6911e032b0da4ea964bcc8602
==================================  ==================================

Their logs and reports equal B23's record to the last digit: the post-route ECO's 24
pads, 2 ends left short for want of setup, 0 router markers and final report on
OpenROAD's extraction (setup +3.89 ps, hold +1.96 ps); the B0 ECO's 929 cells added and
30 moved of 203,968, 0 router markers and final report (setup +4.26 ps, hold +2.23 ps
with 10 ps). The layout picture of B23's record (``runs/images/top-a0-port-budgets.png``)
stands for this layout.

Route checks (``make top-route-check top-b0-route-check``)::

    pass  routed_drc_kanawha_agg: 0 router DRC errors
    pass  routed_setup_kanawha_agg: setup WNS 3.89 ps
    pass  routed_hold_kanawha_agg: hold WNS 1.96 ps
    pass  routed_drc_kanawha_agg_b0: 0 router DRC errors
    pass  routed_setup_kanawha_agg_b0: setup WNS 4.26 ps
    pass  routed_hold_kanawha_agg_b0: hold WNS 2.23 ps

``make own-checks`` and ``make own-checks-b0`` passed their cell mix, scan flush, reset
and slice budget checks; own-checks listed flat_timing_kanawha_agg (the B0 hold derived
from the A0 hierarchy, -3.2 ps with 10 ps, as in B23's record) and own-checks-b0's flat
timing of the B0 hierarchy passed.

Sign-off of the A0 top
----------------------

The run's checks in the order they ended (``build/logs/signoff-kanawha_agg.log`` of the
working build)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 512 s
    PASS  bench        16 of 16 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  placement    4 of 4 items passed, 550 s
    PASS  rtl          6 of 6 items passed, 969 s
    PASS  crossings    6 of 6 items passed, 2271 s
    PASS  grid         7 of 7 items passed, 2397 s
    PASS  mutants      2 of 2 items passed, 2867 s
    PASS  gatesim      24 of 24 items passed, 3223 s
    PASS  electrical   13 of 13 items passed, 4154 s
    PASS  parasitics   3 of 3 items passed, 4160 s
    PASS  corners      11 of 11 items passed, 4174 s
    PASS  slack        36 of 36 items passed, 4177 s
    PASS  macros       11 of 11 items passed, 4241 s
    PASS  power        4 of 4 items passed, 4620 s
    PASS  drc          3 of 3 items passed, 6424 s
    PASS  exceptions   3 of 3 items passed, 10953 s
    PASS  clocks       16 of 16 items passed, 10961 s
    PASS  sdc          23 of 23 items passed, 11002 s
    PASS  constrained  19 of 19 items passed, 12114 s
    PASS  lvs          7 of 7 items passed, 12423 s

Routing, ir, levels, goals and record had not ended. Worst setup, at SS in the
functional mode, +3.9 ps from resp0_ready to g_response[0].u_buffer.response_data[325];
worst hold, at FF in both modes, +1.6 ps from req2_data[308] to
g_ingress[2].u_queue.input_valid (the ECO's final report: +3.89 and +1.96 ps). Constrained
and lvs passed on B23 for the first time. The timing audit of the port budgets (the SS
sessions of both modes, one thread each) ran from 02:36 to about 04:25, and the checks
exceptions, clocks, sdc and constrained waited for it; the ir check's VDD session ended
and its VSS session and the routing check's last tile were running when the run was
stopped.

The levels check wants the slice's own whole run in the same build folder
(``build/signoff/agg_slice``), which this build did not have until the slice's run was
started at 04:49; had the top's run ended first, levels would have failed. ``make
signoff`` runs the slices' sign-off before the tops', and a whole run of the top by hand
has to follow them too.

Sign-off's routing, ir and levels checks were then run alone on the same build, 4 jobs,
from 05:01 (``--out build/signoff/kanawha_agg.tail``), once the slice's run had started;
routing passed (6 of 6 items, 4,092 s); ir and levels had not ended when that session
ended, which stopped them. The whole run below judged all three.

Whole run of the A0 top to its verdict
--------------------------------------

On the same build, in the next session, with both slices' own whole runs in the build
folder and nothing else running beside it, the A0 top's whole run was started again from
a checkout of commit b4abb15 (whose sources, constraints and layout scripts are those of
commit 33b9cd8; it changes the clock insertion table's scripts, the hand-off views'
parasitics setting, the pending list's wording and documents): ``signoff run signoff/kanawha_agg.toml -j 10
--record``, from 08:27 UTC on 2026-12-27. It gave SIGNOFF PASS in 4 h 05 min 30 s::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  coverage     3 of 3 items passed, 614 s
    PASS  rtl          6 of 6 items passed, 627 s
    PASS  grid         7 of 7 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 2186 s
    PASS  placement    4 of 4 items passed, 3040 s
    PASS  gatesim      24 of 24 items passed, 3382 s
    PASS  macros       11 of 11 items passed, 3563 s
    PASS  crossings    6 of 6 items passed, 3565 s
    PASS  power        4 of 4 items passed, 3970 s
    PASS  electrical   13 of 13 items passed, 5466 s
    PASS  parasitics   3 of 3 items passed, 5471 s
    PASS  corners      11 of 11 items passed, 5488 s
    PASS  slack        36 of 36 items passed, 5490 s
    PASS  ir           2 of 2 items passed, 6020 s
    PASS  drc          3 of 3 items passed, 6600 s
    PASS  exceptions   3 of 3 items passed, 12530 s
    PASS  clocks       16 of 16 items passed, 12536 s
    PASS  sdc          23 of 23 items passed, 12561 s
    PASS  constrained  19 of 19 items passed, 13562 s
    PASS  lvs          7 of 7 items passed, 13980 s
    PASS  routing      6 of 6 items passed, 14712 s
    PASS  levels       1 of 1 items passed, 1 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kanawha_agg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of this run (``build/signoff/kanawha_agg/report.json``):

- Slack, worst of both modes: setup +3.9 ps at SS (resp0_ready to
  g_response[0].u_buffer.response_data[325]), +124.8 ps at TT, +190.5 ps at FF; hold
  +1.6 ps at FF, +9.2 ps at TT and +23.5 ps at SS, each corner's worst from
  req2_data[308] to g_ingress[2].u_queue.input_valid. These equal the stopped run's.
- Static IR drop 1.704% on VSS (11.9 mV at u_slice3) and 1.232% on VDD (8.62 mV at
  u_slice0), against 2.4%, with each rail's 2,142 bump points as sources.
- Power 734.2 mW over the 3,675 ns workload, 676.9 mW of it in the macros (each of the
  four slices at the 161.1 mW of its own run, and the ingress SRAMs).
- Routing: 0 of 209,490 signal nets open, 0 shorts, 0 rule violations, 2.94 m of wire.
- DRC: the deck ran 258 rules on 477 of the die's 2,385 windows; the 560,912 markers
  found lie in 14 rules that stock blocks break too, which sign-off does not judge.
- Levels: build/signoff/agg_slice/report.json says PASS (219,063 cells over all levels).
- Bench: 75.206 G elements/s at peak, pull latency 15 cycles, pull rate 1 a cycle.

``--record`` wrote the run's 19 figures to ``runs/signoff.csv`` in place of release
1.1's A0 top rows. The timing audit of the port budgets ran from about 10:00 to 11:55
UTC, and exceptions, clocks, sdc and constrained waited for it, as in the stopped run;
routing ended last. The least free memory in the per-minute log was 12 GB, in the run's
first hour; GNU time gave the run's largest process a peak resident set of 34.8 GB,
above the 16 to 18 GB seen at each minute, so that peak was short.

``make clock-nets-kanawha_agg`` on this run's extraction: 4,134 clock nets (8 unloaded),
0 of 62,639 pins over 50 ps, worst 44.00 ps (clkbuf_0__058476_/A), as on the stopped
run's.

Sign-off's B0 checks on B0-B23
------------------------------

The B0 top's checks run alone, at 2 jobs, beside the A0 top's run
(``--out build/signoff/kanawha_agg_b0.only``)::

    ERROR power        0 of 1 items passed, 4493 s
            error run: macro.report: there is no file build/signoff/agg_slice_b0/report.json
    ERROR ir           0 of 1 items passed, 4493 s
            error run: macro.report: there is no file build/signoff/agg_slice_b0/report.json
    PASS  electrical   13 of 13 items passed, 4516 s
    PASS  parasitics   3 of 3 items passed, 4528 s
    PASS  corners      11 of 11 items passed, 4540 s
    PASS  slack        36 of 36 items passed, 4541 s
    ERROR goals        0 of 3 items passed, 0 s
    figures: period_ns=0.851 setup_slack_ns=0.004633 hold_slack_ns=0.002375

Slack +4.6 ps of setup and +2.4 ps of hold with 10 ps, the same as the functional-mode
reports of the earlier B0 checks. Power and ir take the B0 slice's power from its own
whole sign-off run in the same build folder, which this build did not have until 05:57,
after these checks (the B0 slice's run on the rebuild then gave SIGNOFF PASS); goals had
none of the figures of the checks left out (bench, frozen). A first start of these checks, at 3
jobs, was stopped by hand at 03:25 when free memory fell to 7 GB during the A0 run's
DRC.

In the session of the A0 top's whole run, once it had ended, sign-off's B0 checks that
had errored or not run on this build were run alone, at 12 jobs, with nothing beside
them (``signoff run signoff/kanawha_agg_b0.toml --only power,ir,frozen,routing -j 12
--out build/signoff/kanawha_agg_b0.only2``, from 12:38 UTC)::

    PASS  frozen       6 of 6 items passed, 758 s
    PASS  power        4 of 4 items passed, 2871 s
    PASS  routing      6 of 6 items passed, 3377 s
    PASS  ir           2 of 2 items passed, 4242 s
    figures: wire_length_um=2.9368e+06 power_mw=734.22
    SIGNOFF PARTIAL kanawha_agg_b0 (not signed off): 4 passed; not run: lock, design, ...

Frozen: 0 changes to outline, ports, pins, pin order, clock tree and logic. Power
734.2 mW (pins 100% annotated). Routing: 0 of 210,419 signal nets open, 0 shorts, 0
rule violations. Static IR drop 1.704% on VSS (11.9 mV at u_slice3) and 1.232% on VDD,
against 2.4%. This is no sign-off: the B0 top's whole run has still not been made.

Whole run of the B0 top to its verdict
--------------------------------------

In the session after the A0 top's whole run, on the same build (both slices' own whole
runs in the build folder) and with nothing else running beside it but the clock net check
below, the B0 top's whole run was started from a checkout of commit 05bac20 (whose
sources, constraints, layout scripts and B0 configuration are those of commit 33b9cd8;
it changes documents and the pending list's wording): ``signoff run
signoff/kanawha_agg_b0.toml -j 10 --record``, from 15:30 UTC on 2026-12-27. It gave
SIGNOFF PASS in 2 h 36 min 20 s::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 170 s
    PASS  placement    4 of 4 items passed, 283 s
    PASS  bench        16 of 16 items passed, 382 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  grid         7 of 7 items passed, 557 s
    PASS  rtl          6 of 6 items passed, 800 s
    PASS  frozen       6 of 6 items passed, 885 s
    PASS  crossings    6 of 6 items passed, 1309 s
    PASS  gatesim      24 of 24 items passed, 2062 s
    PASS  mutants      2 of 2 items passed, 2241 s
    PASS  power        4 of 4 items passed, 2398 s
    PASS  electrical   13 of 13 items passed, 2960 s
    PASS  parasitics   3 of 3 items passed, 2963 s
    PASS  corners      11 of 11 items passed, 2972 s
    PASS  slack        36 of 36 items passed, 2974 s
    PASS  ir           2 of 2 items passed, 3225 s
    PASS  drc          3 of 3 items passed, 4517 s
    PASS  macros       11 of 11 items passed, 7286 s
    PASS  exceptions   3 of 3 items passed, 7543 s
    PASS  clocks       16 of 16 items passed, 7546 s
    PASS  sdc          23 of 23 items passed, 7555 s
    PASS  constrained  19 of 19 items passed, 8066 s
    PASS  lvs          7 of 7 items passed, 8342 s
    PASS  routing      6 of 6 items passed, 9371 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures of this run (``build/signoff/kanawha_agg_b0/report.json``):

- Slack, worst of both modes: setup +4.6 ps at SS (req2_data[293] to
  g_ingress[2].u_queue.input_valid), +128.7 ps at TT, +194.1 ps at FF; hold with 10 ps
  of uncertainty +2.4 ps at FF and +12.6 ps at TT (req1_data[302] to
  g_ingress[1].u_queue.input_valid) and +30.2 ps at SS (a scan path of the response
  crossbar), equal to the B0 checks run alone on this build.
- Frozen: 0 changes to outline, ports, pins, pin order, clock tree and logic; 929 cells
  added, 0 removed, 608 resized, 30 moved, 6,774 nets rerouted. Goals: 929 added (at most
  6,119) and 30 moved (at most 4,079), from B23's 203,968 placed cells.
- Static IR drop 1.704% on VSS (11.9 mV at u_slice3) and 1.232% on VDD (8.62 mV at
  u_slice0), against 2.4%.
- Power 734.2 mW over the workload at TT, 100% of 744,287 pins annotated.
- Routing: 0 of 210,419 signal nets open, 0 shorts, 0 rule violations, 2.94 m of wire.
- DRC: the deck ran 258 rules on 477 of the die's 2,385 windows; the 567,309 markers
  found lie in 14 rules that stock blocks break too, which sign-off does not judge.
- Levels: build/signoff/agg_slice_b0/report.json says PASS (219,063 cells over all
  levels).
- Bench: 75.206 G elements/s at peak, pull latency 15 cycles, pull rate 1 a cycle.

``--record`` wrote the run's 19 figures to ``runs/signoff.csv`` in place of release
1.1's B0 top rows. The timing audit of the port budgets (the SS sessions of both modes,
one thread each) ran from about 16:20 to 17:35 UTC, and exceptions, clocks, sdc and
constrained waited for it; routing ended last. The least free memory in the
per-minute log was 7 GB, in the run's first half hour, during the compiles of the bench
and gate-level runs. The run's main process held 18 to 20 GB at most minutes and
rose to 35 GB at 17:47, after the audit, for a few minutes; GNU time gave it a peak
resident set of 38.4 GB.

``make clock-nets-kanawha_agg_b0`` on this run's extraction, started once parasitics had
passed: 0 of 62,639 pins over 50 ps, worst 44.00 ps (clkbuf_0__058476_/A), in 14 s and
1.7 GB.

The tool row b0_margins_in_signoff was tried a ninth time in this session: ``signoff
validate`` on a copy of the B0 slice's configuration with a ``[timing]`` max_slew_ns of
0.075 still stops with "timing.max_slew_ns is already set, to another value, by an
included file", so the row stays.

Memory
------

The A0 top's run held 16 to 18 GB in its main process, 4 to 5 GB in each timer session,
and 9 to 12 GB in the routing check's last tile. Beside it the B0 ECO (4 GB) and the
project's checks ran in its first hour, when the least free memory logged was 6 GB.
The B0 checks' processes ran with the kernel's out-of-memory score raised, so that a
shortage would stop them first; lowering the A0 run's score was refused, which was not
seen at the time. When the slice's sign-off run (10 jobs: compiles of 5 to 7 GB) was
started beside the A0 run's routing tile and ir session, free memory fell to 1 GB twice
in four minutes and the kernel stopped the A0 run's main process, the largest. The
top's whole run needs the machine to itself from its DRC onwards.
The B0 top's whole run, alone on the machine, peaked at 38.4 GB in its main process
(above), so a top's whole run leaves no room for another heavy job at any stage.
