Slice B0, ECO on the routed base slice
======================================

Revision B0 tightens hold uncertainty from 5 to 10 ps and the data transition limit from
100 to 75 ps. The slice takes them as an ECO on its routed base layout (the run of commit
92c0f33 in ``build/flow_slice``), with the floorplan, pins, macros, grid, clock tree and
scan chains frozen. The ECO is ``eco/eco.tcl`` with the settings of ``eco/agg_slice.mk``,
run as a flow variant of its own on 4 threads, followed by the flow's final report, GDS
merge and the slice's views for the top::

    make slice-b0
    signoff run signoff/agg_slice_b0.toml -j 4 --only timing,frozen,goals --out build/signoff/b0_slice_timing
    make slice-b0-equivalence

Cause and fix
-------------

The base slice was already repaired for hold against 10 ps plus the 6 ps that flat timing
reads worse, so only transitions needed work. On the base run's extracted parasitics the
ECO read three data pins over 75 ps and hold at FF of +9.9 ps with 10 ps of uncertainty,
above the ECO's hold margin of 6 ps::

    eco: before fast hold WNS 9.9 ps at u_configuration_wave.scale_table[135]$_SDFFE_PP1P_/SI
    eco: before 3 data pins over 75 ps, 50 clock pins over 50 ps
    eco: after transition repair 0 data pins over 75 ps, 50 clock pins over 50 ps
    eco: 19 cells added (0.04%), 21 resized, 0 moved (0.00%), 0 removed; 72 nets to route again
    eco: 0 router markers after the route

Transition repair aims 10% under the limit (67.5 ps) because the nets that it changes are
timed on estimated wires. It added 19 buffers and resized 25 cells, of which 21 end on
another master than in the base layout, and hold repair then found no end under its
margin. Every unchanged cell was locked during legalization, so no cell moved, and the
router took 72 nets again with no marker.

A first trial of the same ECO let the router's hold repair pad the 775 ends that already
met the margin. It added 525 buffers for 0.4 ps of hold WNS, so the ECO now repairs only the
ends under its margin (the hold options in ``tools/eco.mk``).

The ECO was run again with the script as committed, which counts cells without the SRAMs,
as sign-off does, and keeps its start as DEF for the frozen check. Its DEF is byte for byte
the one that the checks below judged, and the frozen, placement and goals checks passed
again on the kept start (``build/signoff/b0_slice_frozen``).

Results
-------

Base figures are sign-off's on the base layout (``build/signoff/agg_slice``, at 5 ps of hold
uncertainty, so its hold slack is given less 5 ps), and B0 figures sign-off's on the ECO's
layout (``build/signoff/b0_slice_timing``). Pins over 75 ps were counted on sign-off's SS
parasitics of each run with the B0 constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - B0
   * - data pins over 75 ps, SS
     - 3 (worst 81.1 ps)
     - 0 (worst 66.5 ps)
   * - hold WNS at FF, 10 ps uncertainty
     - +9.5 ps
     - +9.5 ps
   * - setup WNS at SS
     - +9.0 ps
     - +5.8 ps
   * - cells added (sign-off's count)
     -
     - 19, 0.04% of 48,998 (at most 1,469)
   * - cells moved
     -
     - 0 (at most 979)
   * - cells resized
     -
     - 21
   * - nets routed again (sign-off's count)
     -
     - 271
   * - router markers
     - 0
     - 0

Sign-off on the ECO's layout::

    PASS  frozen       6 of 6 items passed, 104 s
    PASS  electrical   13 of 13 items passed, 270 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  exceptions   3 of 3 items passed, 703 s
    PASS  constrained  19 of 19 items passed, 703 s
    PASS  clocks       16 of 16 items passed, 703 s
    PASS  sdc          23 of 23 items passed, 704 s
    ERROR goals        2 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

The goals on cells added and moved passed. The third goal, the die area of the locked
limits, needs the placement check, which this partial run left out. A whole run followed
(``signoff run signoff/agg_slice_b0.toml -j 4 --out build/signoff/agg_slice_b0``, 48
minutes)::

    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for agg_slice_b0: run once with --record, and commit it
    SIGNOFF FAIL agg_slice_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed, among them drc, lvs, routing, ir, equiv, rtl, gatesim,
crossings and mutants. The record check failed only because no whole run of this
configuration had written its figures to ``runs/signoff.csv``. A second whole run on the
same layout with ``--record`` (3 jobs) wrote them and signed the B0 slice off::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS agg_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check proved the ECO's netlist equal to the RTL, with 706 outputs and
6,150 register bits compared, the 40 SRAMs at their pins and scan_en held at 0.

Setup lost 3.2 ps. The worst path is now the sum loop from bank 3 to bank 0 of SRAM column
4, through a transition buffer (``load_slew44078``) that the ECO put after the carry output
of a full adder. It stays positive.

Unchecked and weaknesses
------------------------

- The router's timer reads 50 SRAM clock gate outputs over the 50 ps clock limit at SS
  (up to 53.3 ps on the flow's parasitics), on sign-off's parasitics too, while sign-off's
  electrical check passes them. They belong to the frozen tree and are unchanged from the
  base revision.
- The flow's stock final report reads setup at -6.3 ps (TNS -12.6 ps) on the clock gate
  checks from scan_en at the write and read gates of one SRAM (bank 0, column 6), on the
  router's own extraction and with scan_en free at the core period, a timing of no mode,
  since scan_en changes only in shift mode (10 ns). Sign-off's functional mode holds
  scan_en at 0. The B0 final report (``eco/final_report.tcl``) now extracts the layout
  again with OpenROAD's extractor, as sign-off does, and reads setup with scan_en held at
  0 and hold with it free; on this layout it reads setup +5.64 ps at an SRAM's
  ``wdata_in[55]`` and hold +9.48 ps, against sign-off's +5.8 and +9.5 ps. The route check
  of the B0 slice judges these (``6_report_extracted.json``). With scan_en free on the new
  extraction, setup read -2.28 ps at the same gates.
- No key of the frozen check covers the macros or the supply grid alone. A comparison of
  the two DEF files found the die, the 4,352 pin lines, the special nets, the 40 SRAMs,
  the 5,298 taps and the 401 clock tree cells and gates identical.
- Sign-off's sdc check does not hold the constraints to the B0 margins. The locked
  limits' clock entries (5 ps of hold uncertainty) bind ahead of the configuration's own,
  and a run of the sdc check under the B0 configuration with the base constraints passed
  (``build/eco_slice/sdc_probe``). The B0 margins are held only by the B0 constraints.
- Hold at FF is +9.5 ps on the slice alone. Flat timing of the B0 hierarchy
  (``make flat-timing-b0``, :doc:`top-b0-eco`) reads hold at +6.0 ps with 10 ps of
  uncertainty across the top and its four B0 slices.
