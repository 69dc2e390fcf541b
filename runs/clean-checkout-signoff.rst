Sign-off from a clean checkout, commit f3b31df
==============================================

This is the run of ``make signoff`` that was to be release 1.0. It rebuilt every level
and both revisions from a clean clone of commit f3b31df into an empty build folder, and
signed off both slices and the B0 top from that build. It did not end as one run: its
two top sign-offs side by side outgrew the machine's memory, so release 1.0 is not
stated (see `What this run does not show`_). Release 1.0 rests on a later whole run of the
fixed target, from commit 23c30f8 (:doc:`release-1.0`).

What was run
------------

::

    git clone <repository> rel && cd rel
    ln -s <empty folder> build
    make signoff SIGNOFF_RECORD=--record

with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, on the machine's 15 cores and 47 GB. At commit f3b31df the target
lays out the slice and its B0 ECO, runs the sign-off command on ``agg_slice.toml`` and
``agg_slice_b0.toml`` (3 jobs each) beside the top's layout, post-route ECO and B0 ECO,
then on ``kanawha_agg.toml`` and ``kanawha_agg_b0.toml`` side by side (7 jobs each), then
the project's checks of both revisions. Each step's log, exit status and times went to
``build/release``. Thread counts are those of CI: 4 for the slice's flow and the ECOs,
8 for the top's flow.

Steps
-----

Times are UTC on 2026-12-24; a step's exit status is that of its command.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Exit
     - Verdict
   * - slice layout (``make slice-place slice-route slice-b0``)
     - 14:44
     - 4
     - 0
     -
   * - ``signoff run signoff/agg_slice.toml -j 3 --record``
     - 14:48
     - 52
     - 0
     - SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
   * - ``signoff run signoff/agg_slice_b0.toml -j 3 --record``
     - 14:48
     - 51
     - 0
     - SIGNOFF PASS agg_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - top layout (``make top-place top-route top-b0``)
     - 14:48
     - 22
     - 0
     -
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 7 --record``, first
     - 15:39
     - 8
     - 137
     - none: killed by the machine's memory limit (the kernel's log: ``Out of memory:
       Killed process 4386 (python3) ... anon-rss:14055052kB``) while the A0 top's run
       beside it held about as much
   * - ``signoff run signoff/kanawha_agg.toml -j 7 --record``
     - 15:39
     - 59
     - 143
     - none: stopped by hand after 19 checks had passed, so that the B0 top's run could
       have the machine
   * - ``make floorplan-check own-checks``
     - 16:38
     - 2
     - 0
     - every check passes
   * - ``make own-checks-b0``
     - 16:41
     - 2
     - 0
     - every check passes
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 10 --record``, again, alone, on the
       same build
     - 16:39
     - 140
     - 0
     - SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults,
       record

The A0 top's run had passed lock, size, design, structure, placement, crossings, equiv,
rtl, bench, coverage, grid, power, electrical, parasitics, corners, slack, macros,
gatesim and ir when it was stopped; mutants, exceptions, clocks, sdc, constrained, lvs,
drc, routing, levels, goals and record had not ended. The A0 top's SIGNOFF PASS stands
from its whole run on B14 (:doc:`top-a0-closure`), whose layout this rebuild repeats
exactly (below).

The layouts are the ones that the earlier records describe
---------------------------------------------------------

The final DEF of each level and revision in the clean build has the same MD5 sum as in
the working build that the records of A0 (B14 and the slice's third pass) and B0 were
made on:

==================================  ==================================
Final DEF                           MD5
==================================  ==================================
A0 slice                            eca6e68eafebb8855061dc73c5ccc445
B0 slice                            9595f391c0d2f53c1dcfc3b30117b4b5
A0 top, after its post-route ECO    2569cb57f6e5f0da1a2f730c29c53a96
B0 top                              8152e2208439a38f191ef3ce6eba5a2a
==================================  ==================================

The layout pictures of these layouts are those of their records
(``runs/images/top-a0-closure.png`` for the top). The flow's metrics agree to the last digit too (setup / hold WNS in the stock final
report, on the router's own extraction): A0 slice +15.63 / +13.30 ps, B0 slice -6.32 /
+9.95 ps, A0 top +7.72 / +10.96 ps, B0 top +1.06 / +7.30 ps. The slices' runs with
``--record`` left ``runs/signoff.csv`` unchanged; the B0 top's run wrote its 19 figures
there for the first time (``N/A record ... 19 figures were written``), and that file is
committed with this record.

The B0 top's run, its checks in the order they ended (``build/release/signoff-kanawha_agg_b0.log``)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 43 s
    PASS  design       14 of 14 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 146 s
    PASS  placement    4 of 4 items passed, 185 s
    PASS  grid         7 of 7 items passed, 332 s
    PASS  bench        16 of 16 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  crossings    6 of 6 items passed, 664 s
    PASS  frozen       6 of 6 items passed, 768 s
    PASS  rtl          6 of 6 items passed, 995 s
    PASS  macros       11 of 11 items passed, 1279 s
    PASS  gatesim      24 of 24 items passed, 1824 s
    PASS  parasitics   3 of 3 items passed, 1958 s
    PASS  electrical   13 of 13 items passed, 1958 s
    PASS  corners      11 of 11 items passed, 1966 s
    PASS  slack        36 of 36 items passed, 1970 s
    PASS  power        4 of 4 items passed, 1979 s
    PASS  mutants      2 of 2 items passed, 2543 s
    PASS  ir           2 of 2 items passed, 2770 s
    PASS  drc          3 of 3 items passed, 4738 s
    PASS  exceptions   3 of 3 items passed, 6405 s
    PASS  clocks       16 of 16 items passed, 6409 s
    PASS  sdc          23 of 23 items passed, 6435 s
    PASS  constrained  19 of 19 items passed, 6955 s
    PASS  lvs          7 of 7 items passed, 7189 s
    PASS  routing      6 of 6 items passed, 8373 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off figures
----------------

From each run's ``report.json``; slack at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 slice
     - B0 slice
     - B0 top
   * - setup slack
     - +9.0 ps
     - +5.8 ps
     - +3.6 ps
   * - hold slack
     - +14.5 ps (5 ps uncertainty)
     - +9.5 ps (10 ps)
     - +6.4 ps (10 ps)
   * - static drop, worst rail
     - 0.329%
     - 0.329%
     - 1.70%
   * - power
     - 160.8 mW
     - 160.8 mW
     - 730.7 mW
   * - clock slew at register pins (TT)
     - 23.5 ps
     - 23.5 ps
     - 29.4 ps
   * - cells placed (sign-off's count)
     - 48,998
     - 49,017
     - 182,985
   * - cells added / moved by the ECO
     -
     - 19 / 0 (at most 1,469 / 979)
     - 271 / 3 (at most 5,481 / 3,654)
   * - DRC markers judged, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants killed
     - 96.7%
     - 96.7%
     - 90.0%

The project's checks
--------------------

``make floorplan-check own-checks`` on the A0 layouts: the slice's and the top's
floorplan checks (the top's 19 of 19); flat timing across the hierarchy +12.7 ps setup
at SS, +8.9 ps hold at FF, +3.9 ps with B0's 10 ps, both modes; skew 89.0 ps at SS and
52.9 ps at FF; hold buffers 2.48% (slice) and 2.41% (top) of cell area; SLVT 0%; slice
utilization 62.12%; both scan flushes and the four-state reset runs pass.

``make own-checks-b0`` on the B0 layouts: flat timing of the B0 top with its four B0
slices on the B0 constraints +1.6 ps setup at SS, +6.0 ps hold at FF with 10 ps of
uncertainty on every hold path, both modes; skew 89.0 ps and 52.9 ps; hold buffers
2.48% and 2.41%; SLVT 0%; slice utilization 62.13%; both scan flushes keep the base
chains' order; the four-state reset run passes.

What this run does not show
---------------------------

- It is not one clean run of ``make signoff`` to its end: the target of commit f3b31df
  ran the two top sign-offs side by side, which the machine cannot hold. Commit 1863b2a
  runs them one after the other (10 jobs each) with the project's checks beside them. A
  whole run of that target was not made, so release 1.0 is not stated. From these
  times it would take about 5.6 hours (4 + 52 minutes, then 140 minutes for each top).
- The A0 top's sign-off in this checkout was stopped after 19 checks (above).
- The B0 top's second run was started by hand, outside the make target, on the same
  clean build, with the target's command at 10 jobs in place of 7. Its levels check
  passed on the B0 slice's run of this checkout.
- ``make handoff`` is not part of ``make signoff`` and was not run on this build.
- CI's own halves were not run on this build; the clean-checkout CI runs are those that
  land each commit.
