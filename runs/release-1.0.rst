Release 1.0: sign-off from a clean checkout, commit 23c30f8
============================================================

This is the run of ``make signoff`` that release 1.0 rests on. It rebuilt both levels
of both revisions from a clean clone of commit 23c30f8 into an empty build folder, to
GDS with the ECOs, and ran the sign-off command on all four configurations and the
project's checks of both revisions, as one run of the target to its end.

What was run
------------

::

    git clone <repository> rel && cd rel
    ln -s <empty folder> build
    make signoff SIGNOFF_RECORD=--record

with an empty home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, on the machine's 15 cores and 47 GB, with signoff 1.6d. The target
lays out the slice and its B0 ECO; runs the sign-off command on ``agg_slice.toml`` and
``agg_slice_b0.toml`` (3 jobs each) beside the top's layout, post-route ECO and B0 ECO;
then runs it on ``kanawha_agg.toml`` and then on ``kanawha_agg_b0.toml`` (10 jobs each),
with the project's checks of both revisions beside the first. Thread counts are those of
CI: 4 for the slice's flow and the ECOs, 8 for the top's flow. Each step's log, exit
status and times went to ``build/release``.

Steps
-----

``make release-summary`` at the end of the run (minutes rounded)::

    step                     status  minutes  verdict
    slice-layout                  0        4  
    signoff-agg_slice             0       55  SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-agg_slice_b0          0       55  SIGNOFF PASS agg_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    top-layout                    0       22  
    signoff-kanawha_agg           0      149  SIGNOFF PASS kanawha_agg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff-kanawha_agg_b0        0      144  SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    own-checks                    0        3  
    own-checks-b0                 0        2  
    release: every step passed

Times are UTC on 2026-12-24 and 2026-12-25; the whole target took 5 h 52 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Verdict
   * - slice layout (``make slice-place slice-route slice-b0``)
     - 21:01
     - 4
     - exit 0
   * - ``signoff run signoff/agg_slice.toml -j 3 --record``
     - 21:05
     - 55
     - SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record
   * - ``signoff run signoff/agg_slice_b0.toml -j 3 --record``
     - 21:05
     - 55
     - SIGNOFF PASS agg_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels,
       faults, record
   * - top layout (``make top-place top-route top-b0``)
     - 21:05
     - 22
     - exit 0
   * - ``make floorplan-check own-checks``
     - 22:00
     - 3
     - exit 0, every check passes
   * - ``make own-checks-b0``
     - 22:03
     - 2
     - exit 0, every check passes
   * - ``signoff run signoff/kanawha_agg.toml -j 10 --record``
     - 22:00
     - 149
     - SIGNOFF PASS kanawha_agg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``signoff run signoff/kanawha_agg_b0.toml -j 10 --record``
     - 00:30
     - 144
     - SIGNOFF PASS kanawha_agg_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The layouts
-----------

The final DEF of each level and revision has the same MD5 sum as in the earlier clean
checkout of commit f3b31df (:doc:`clean-checkout-signoff`) and in the working build that
the records of A0 and B0 were made on:

==================================  ==================================
Final DEF                           MD5
==================================  ==================================
A0 slice                            eca6e68eafebb8855061dc73c5ccc445
B0 slice                            9595f391c0d2f53c1dcfc3b30117b4b5
A0 top, after its post-route ECO    2569cb57f6e5f0da1a2f730c29c53a96
B0 top                              8152e2208439a38f191ef3ce6eba5a2a
==================================  ==================================

The layout pictures are those of the records (``runs/images/top-a0-closure.png`` for the
top). With ``--record``, the four runs wrote their figures to ``runs/signoff.csv``, which did
not change: every figure there equals that of the earlier runs.

Sign-off checks of the two tops
-------------------------------

The A0 top's run, its checks in the order they ended
(``build/release/signoff-kanawha_agg.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 50 s
    PASS  design       14 of 14 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 151 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  bench        16 of 16 items passed, 586 s
    PASS  rtl          6 of 6 items passed, 586 s
    PASS  grid         7 of 7 items passed, 592 s
    PASS  coverage     3 of 3 items passed, 601 s
    PASS  crossings    6 of 6 items passed, 897 s
    PASS  macros       11 of 11 items passed, 1644 s
    PASS  gatesim      24 of 24 items passed, 1941 s
    PASS  parasitics   3 of 3 items passed, 2072 s
    PASS  electrical   13 of 13 items passed, 2073 s
    PASS  corners      11 of 11 items passed, 2083 s
    PASS  slack        36 of 36 items passed, 2084 s
    PASS  power        4 of 4 items passed, 2466 s
    PASS  mutants      2 of 2 items passed, 3157 s
    PASS  ir           2 of 2 items passed, 3411 s
    PASS  drc          3 of 3 items passed, 5056 s
    PASS  exceptions   3 of 3 items passed, 6786 s
    PASS  clocks       16 of 16 items passed, 6790 s
    PASS  sdc          23 of 23 items passed, 6814 s
    PASS  constrained  19 of 19 items passed, 7471 s
    PASS  lvs          7 of 7 items passed, 7748 s
    PASS  routing      6 of 6 items passed, 8953 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kanawha_agg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The B0 top's run (``build/release/signoff-kanawha_agg_b0.log``)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 97 s
    PASS  structure    6 of 6 items passed, 149 s
    PASS  placement    4 of 4 items passed, 209 s
    PASS  grid         7 of 7 items passed, 347 s
    PASS  bench        16 of 16 items passed, 363 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 483 s
    PASS  frozen       6 of 6 items passed, 771 s
    PASS  rtl          6 of 6 items passed, 1090 s
    PASS  crossings    6 of 6 items passed, 1713 s
    PASS  gatesim      24 of 24 items passed, 1716 s
    PASS  macros       11 of 11 items passed, 1741 s
    PASS  power        4 of 4 items passed, 2112 s
    PASS  parasitics   3 of 3 items passed, 2139 s
    PASS  electrical   13 of 13 items passed, 2139 s
    PASS  corners      11 of 11 items passed, 2150 s
    PASS  slack        36 of 36 items passed, 2153 s
    PASS  ir           2 of 2 items passed, 2816 s
    PASS  mutants      2 of 2 items passed, 2955 s
    PASS  drc          3 of 3 items passed, 4785 s
    PASS  exceptions   3 of 3 items passed, 6632 s
    PASS  clocks       16 of 16 items passed, 6635 s
    PASS  sdc          23 of 23 items passed, 6655 s
    PASS  constrained  19 of 19 items passed, 7126 s
    PASS  lvs          7 of 7 items passed, 7377 s
    PASS  routing      6 of 6 items passed, 8629 s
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
     - +9.0 ps
     - +12.0 ps
     - +5.8 ps
     - +3.6 ps
   * - hold slack
     - +14.5 ps (5 ps uncertainty)
     - +10.8 ps (5 ps uncertainty)
     - +9.5 ps (10 ps uncertainty)
     - +6.4 ps (10 ps uncertainty)
   * - static drop, worst rail
     - 0.329%
     - 1.701%
     - 0.329%
     - 1.701%
   * - power
     - 160.8 mW
     - 730.7 mW
     - 160.8 mW
     - 730.7 mW
   * - clock slew at register pins (TT)
     - 23.5 ps
     - 27.3 ps
     - 23.5 ps
     - 29.4 ps
   * - cells placed (sign-off's count)
     - 48,998
     - 182,714
     - 49,017
     - 182,985
   * - cells added / moved by the ECO
     - 
     - 
     - 19 / 0
     - 271 / 3
   * - DRC violations judged
     - 0
     - 0
     - 0
     - 0
   * - mutants killed
     - 96.7%
     - 90.0%
     - 96.7%
     - 90.0%

The project's checks
--------------------

``make floorplan-check own-checks`` on the A0 layouts: the slice's floorplan check (17
of 17) and the top's (19 of 19); flat timing across the hierarchy +12.7 ps setup at SS,
+8.9 ps hold at FF, +3.9 ps with B0's 10 ps, both modes; skew 89.0 ps at SS and 52.9 ps
at FF; hold buffers 2.48% (slice) and 2.41% (top) of cell area; SLVT 0%; slice
utilization 62.12%; both scan flushes and the four-state reset run pass.

``make own-checks-b0`` on the B0 layouts: flat timing of the B0 top with its four B0
slices on the B0 constraints +1.6 ps setup at SS, +6.0 ps hold at FF with 10 ps of
uncertainty on every hold path, both modes; skew in B0's functional mode 89.0 ps and
52.9 ps; hold buffers 2.48% and 2.41%; SLVT 0%; slice utilization 62.13%; both scan
flushes keep the base chains' order; the four-state reset run passes.

Hand-off views
--------------

``make handoff`` ran on this build beside the slices' sign-off runs (4 threads, 5
minutes, exit 0). It wrote the twelve views of each revision and level (GDS, LEF,
netlist, pin order, the two modes' SDC, and Liberty and SPEF for each of the three
corners), each folder with its list of what it wrote (``manifest: 12 files listed``
four times). The four pin-order files it wrote match ``doc/pins/agg_slice.pins`` and
``doc/pins/kanawha_agg.pins`` line for line, outside their headers.

What this run does not show
---------------------------

- CI's own halves were not run on this build; CI runs them on a clean checkout of each
  commit that lands.
- The B0 configurations cannot hold the B0 constraints to B0's margins in sign-off's sdc
  check (``b0_margins_in_signoff`` in ``signoff/pending``, a tool row); ``make
  own-checks-b0`` above stands in, with the ECOs' own count of data pins over 75 ps.
- Commits after 23c30f8 change documents, comments and the text of that pending row
  only; none is an input of the layouts or of the checks' verdicts.
