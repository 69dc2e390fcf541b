Release 1.1: sign-off from a clean checkout, commit 47cfd58
============================================================

This is the run of ``make signoff`` that release 1.1 rests on. It rebuilt both levels
of both revisions from a clean clone of commit 47cfd58 into an empty build folder, to
GDS with the ECOs, and ran the sign-off command on all four configurations, the clock
net check on each sign-off run's extraction and the project's checks of both revisions,
as one run of the target to its end.

What was run
------------

::

    git clone <repository> rel && cd rel
    ln -s <empty folder> build
    make signoff SIGNOFF_RECORD=--record

with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, on the machine's 15 cores and 47 GB, with signoff 1.6d. The target
lays out the slice and its B0 ECO; runs the sign-off command on ``agg_slice.toml`` and
``agg_slice_b0.toml`` (3 jobs each), each followed by ``make clock-nets-NAME`` on its
extraction, beside the top's layout, post-route ECO and B0 ECO; then runs it on
``kanawha_agg.toml`` and then on ``kanawha_agg_b0.toml`` (10 jobs each), each followed by
its clock net check, with the project's checks of both revisions beside the first.
Thread counts are those of CI: 4 for the slice's flow and the ECOs, 8 for the top's
flow. Each step's log, exit status and times went to ``build/release``.

The clone stood in a folder with no copy of the locked limits beside it, so the lock
check of the two slices' runs and of the A0 top's run compared nothing (N/A, "nothing
was compared"). Once the copy was put in place during the A0 top's run, ``signoff run
--only lock`` passed on all four configurations of the same clone (2, 1, 2 and 1 items),
and the B0 top's run compared it in full. The clone's ``signoff/`` files are those of
commit 47cfd58, since the run changed only ``runs/signoff.csv``.

Steps
-----

``make release-summary`` at the end of the run (minutes rounded)::

    step                     status  minutes  verdict
    slice-layout                  0        3  
    signoff-agg_slice             0       42  SIGNOFF PASS agg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    clock-nets-agg_slice          0        0  
    signoff-agg_slice_b0          0       44  SIGNOFF PASS agg_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    clock-nets-agg_slice_b0       0        0  
    top-layout                    0       29  
    signoff-kanawha_agg           0      133  SIGNOFF PASS kanawha_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    clock-nets-kanawha_agg        0        0  
    signoff-kanawha_agg_b0        0      134  SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    clock-nets-kanawha_agg_b0      0        0  
    own-checks                    0        2  
    own-checks-b0                 0        2  
    release: every step passed

Times are UTC on 2026-12-25 and 2026-12-26; the whole target took 5 h 14 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Verdict
   * - slice layout (``make slice-place slice-route slice-b0``)
     - 20:48
     - 3
     - exit 0
   * - ``signoff run signoff/agg_slice.toml -j 3 --record``, then ``make clock-nets-agg_slice``
     - 20:51
     - 42
     - SIGNOFF PASS agg_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
       levels, faults, record. Clock nets: 582 nets, 7,307 pins, 0 over 50 ps, worst 45.01 ps
   * - ``signoff run signoff/agg_slice_b0.toml -j 3 --record``, then ``make clock-nets-agg_slice_b0``
     - 20:51
     - 44
     - SIGNOFF PASS agg_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels,
       faults, record. Clock nets: 582 nets, 7,307 pins, 0 over 50 ps, worst 45.01 ps
   * - top layout (``make top-place top-route top-b0``)
     - 20:51
     - 29
     - exit 0
   * - ``make floorplan-check own-checks``
     - 21:35
     - 2
     - exit 0, every check passes
   * - ``make own-checks-b0``
     - 21:37
     - 2
     - exit 0, every check passes
   * - ``signoff run signoff/kanawha_agg.toml -j 10 --record``, then ``make clock-nets-kanawha_agg``
     - 21:35
     - 133
     - SIGNOFF PASS kanawha_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
       faults, record. Clock nets: 3,971 nets (7 unloaded), 59,681 pins, 0 over 50 ps, worst
       48.33 ps
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 10 --record``, then ``make clock-nets-kanawha_agg_b0``
     - 23:48
     - 134
     - SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults,
       record. Clock nets: 3,971 nets (7 unloaded), 59,681 pins, 0 over 50 ps, worst 48.33 ps

The layouts
-----------

The final DEF of each level and revision has the same MD5 sum as in the working build
that the records of the fourth-pass slice, its B0 ECO, run B21 and its B0 ECO were made
on, and as in a clean clone of the same commit that ran both CI halves here (exit 0, 58
minutes). Run B21 and its B0 ECO were first built by restarting from run B19's
placement, so this run is the first to show that the committed scripts rebuild them
from nothing:

==================================  ==================================
Final DEF                           MD5
==================================  ==================================
A0 slice                            b07697834b776d172084eb858a798533
B0 slice                            477955385c9fc7ddfcd71d1822ebcedf
A0 top, after its post-route ECO    f52e232612701bc2b9cc11c9d95614e9
B0 top                              099685ab324e9573b0e08eac65592eaf
==================================  ==================================

The layout pictures are those of the records (``runs/images/top-a0-strip.png`` for the
top). With ``--record``, the four runs wrote their figures to ``runs/signoff.csv``. The
slices' and the A0 top's figures equal those already there; the B0 top's rows, last
written on run B14's B0 ECO, now hold this run's figures.

Sign-off checks of the two tops
-------------------------------

The A0 top's run, its checks in the order they ended
(``build/release/signoff-kanawha_agg.log``; the lock line is shortened to its
meaning)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         [no copy of the locked limits beside the clone] nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    PASS  design       14 of 14 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  bench        16 of 16 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  rtl          6 of 6 items passed, 668 s
    PASS  crossings    6 of 6 items passed, 729 s
    PASS  placement    4 of 4 items passed, 1354 s
    PASS  grid         7 of 7 items passed, 1515 s
    PASS  gatesim      24 of 24 items passed, 1794 s
    PASS  mutants      2 of 2 items passed, 2024 s
    PASS  macros       11 of 11 items passed, 2213 s
    PASS  power        4 of 4 items passed, 2503 s
    PASS  electrical   13 of 13 items passed, 2648 s
    PASS  parasitics   3 of 3 items passed, 2651 s
    PASS  corners      11 of 11 items passed, 2655 s
    PASS  slack        36 of 36 items passed, 2657 s
    PASS  drc          3 of 3 items passed, 3730 s
    PASS  ir           2 of 2 items passed, 6185 s
    PASS  exceptions   3 of 3 items passed, 6350 s
    PASS  clocks       16 of 16 items passed, 6353 s
    PASS  sdc          23 of 23 items passed, 6361 s
    PASS  constrained  19 of 19 items passed, 6819 s
    PASS  lvs          7 of 7 items passed, 7033 s
    PASS  routing      6 of 6 items passed, 7980 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kanawha_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The B0 top's run (``build/release/signoff-kanawha_agg_b0.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 123 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  bench        16 of 16 items passed, 308 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  crossings    6 of 6 items passed, 530 s
    PASS  rtl          6 of 6 items passed, 570 s
    PASS  frozen       6 of 6 items passed, 620 s
    PASS  grid         7 of 7 items passed, 935 s
    PASS  placement    4 of 4 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1467 s
    PASS  power        4 of 4 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 2132 s
    PASS  macros       11 of 11 items passed, 2316 s
    PASS  electrical   13 of 13 items passed, 2440 s
    PASS  parasitics   3 of 3 items passed, 2443 s
    PASS  corners      11 of 11 items passed, 2450 s
    PASS  slack        36 of 36 items passed, 2452 s
    PASS  drc          3 of 3 items passed, 3778 s
    PASS  ir           2 of 2 items passed, 6142 s
    PASS  exceptions   3 of 3 items passed, 6277 s
    PASS  clocks       16 of 16 items passed, 6280 s
    PASS  sdc          23 of 23 items passed, 6289 s
    PASS  constrained  19 of 19 items passed, 6728 s
    PASS  lvs          7 of 7 items passed, 6956 s
    PASS  routing      6 of 6 items passed, 8046 s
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
     - A0 top
     - B0 slice
     - B0 top
   * - setup slack
     - +8.5 ps
     - +8.1 ps
     - +9.0 ps
     - +8.8 ps
   * - hold slack
     - +12.2 ps (5 ps uncertainty)
     - +10.4 ps (5 ps uncertainty)
     - +7.2 ps (10 ps uncertainty)
     - +6.5 ps (10 ps uncertainty)
   * - static drop, worst rail
     - 0.329%
     - 1.699%
     - 0.329%
     - 1.699%
   * - power
     - 160.6 mW
     - 731.6 mW
     - 160.6 mW
     - 731.6 mW
   * - clock slew at register pins (TT)
     - 26.8 ps
     - 25.5 ps
     - 26.8 ps
     - 25.5 ps
   * - every clock net pin at SS (``make clock-nets-NAME``), worst
     - 45.0 ps, 0 of 7,307 over 50 ps
     - 48.3 ps, 0 of 59,681 over 50 ps
     - 45.0 ps, 0 of 7,307 over 50 ps
     - 48.3 ps, 0 of 59,681 over 50 ps
   * - cells placed (sign-off's count)
     - 48,537
     - 197,380
     - 48,566
     - 197,822
   * - cells added / moved by the ECO
     - 
     - 
     - 29 / 0
     - 442 / 4
   * - DRC violations judged
     - 0
     - 0
     - 0
     - 0
   * - mutants killed (all, control)
     - 96.7%, 95.0%
     - 90.0%, 100%
     - 96.7%, 95.0%
     - 90.0%, 100%

The project's checks
--------------------

``make floorplan-check own-checks`` on the A0 layouts: the slice's floorplan check (17
of 17) and the top's (19 of 19); flat timing across the hierarchy +3.9 ps setup at SS,
+10.2 ps hold at FF, +5.2 ps with B0's 10 ps, both modes; skew 84.1 ps at SS and 57.1 ps
at FF; hold buffers 2.81% (slice) and 3.61% (top) of cell area; SLVT 0%; slice
utilization 62.32%; both scan flushes and the four-state reset run pass; the slice
budget table has every group within its budget (at least 106.4 ps for the top, 85.8 ps
for the slice), equal to ``doc/slice_budget.rst`` but for the sentence that names the
layouts.

``make own-checks-b0`` on the B0 layouts: flat timing of the B0 top with its four B0
slices on the B0 constraints +4.5 ps setup at SS, +6.5 ps hold at FF with 10 ps of
uncertainty on every hold path, both modes; skew in B0's functional mode 84.0 ps and 57.1
ps; hold buffers 2.81% and 3.61%; SLVT 0%; slice utilization 62.33%; both scan flushes
keep the base chains' order; the four-state reset run passes; every slice budget group
is within its budget.

Hand-off views
--------------

``make handoff THREADS=4`` ran on this build beside the A0 top's sign-off run (exit 0).
It wrote the twelve views of each revision and level (GDS, LEF, netlist, pin order, the
two modes' SDC, and Liberty and SPEF for each of the three corners), each folder with
its list of what it wrote (``manifest: 12 files listed`` four times). The four pin-order
files match ``doc/pins/agg_slice.pins`` and ``doc/pins/kanawha_agg.pins`` line for line,
outside their headers, and the clock insertion table that it wrote equals
``doc/clock_insertion.rst`` but for the sentence that names the layouts (A0 top, SS:
core_clk 703.6 to 743.4 ps, mean 723.5 ps).

What this run does not show
---------------------------

- The lock comparison of three of the four runs, as said above; it was run alone on all
  four configurations of the same clone.
- The B0 configurations cannot hold the B0 constraints to B0's margins in sign-off's sdc
  check (``b0_margins_in_signoff`` in ``signoff/pending``, a tool row, tried again with
  signoff 1.6d); ``make own-checks-b0`` above stands in, with the ECOs' own count of data
  pins over 75 ps (0 at both levels).
- Commits after 47cfd58 change the CI script, the text of that pending row, the run
  records, the README and the bench (``test=collide``). The bench change is not an input
  of the layouts; sign-off's bench and mutant checks passed on it when run alone with
  ``--only`` on both levels, and the full sign-off runs above ran the bench of commit
  47cfd58.
