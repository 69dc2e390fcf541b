Runs
====

Each row is one run that decided something, with the commit of the sources that it ran
on and its record. Timing is at SS (0.63 V, 100 C) with OCV derates and uncertainty in.
Before the clock tree the clocks are ideal and the wires estimated from placement, so
those figures are estimates. Figures that rest on the SRAMs' typical-only views, or on a
slice abstract, are estimates too.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - :doc:`slice-a0-trial-place`
     - agg_slice
     - detailed placement
     - +49.7
     - 0
     - -1.8 (ideal clocks)
     - not run
     - not run
     - 5,839 (17,075 with SRAMs)
     - dec2761
   * - :doc:`top-a0-trial-place`
     - kanawha_agg
     - detailed placement
     - -119.5
     - -4,405
     - +3.9 (ideal clocks, run 1)
     - not run
     - not run
     - 30,566 (run 1, cells without macros)
     - e1b2c15
   * - :doc:`top-a0-east-strip`
     - kanawha_agg
     - detailed placement
     - -30.2
     - -74.6
     - not repaired (ideal clocks)
     - not run
     - not run
     - 32,780 (cells without macros)
     - ead3e96
   * - :doc:`slice-a0-first-pass`
     - agg_slice
     - sign-off (routed, GDS)
     - +10.3
     - 0
     - +9.9
     - 0
     - 0
     - 6,365
     - 2e122a3
   * - :doc:`slice-a0-second-pass`
     - agg_slice
     - sign-off (routed, GDS)
     - +12.8
     - 0
     - +13.5
     - 0
     - 0
     - 6,280
     - 25ef296
   * - :doc:`top-a0-first-pass` (B5)
     - kanawha_agg
     - GDS
     - -106.9
     - -2,781
     - -20.8
     - 0 after detailed route
     - 0
     - 33,785 (cells without macros)
     - see the record
   * - :doc:`top-a0-second-pass` (B6)
     - kanawha_agg
     - GDS
     - -150.7
     - -1,259
     - -16.7
     - 0 after detailed route
     - 0
     - not read
     - see the record
   * - :doc:`top-a0-second-pass` (B7)
     - kanawha_agg
     - global route, failed (GRT-0232)
     - not reached
     - not reached
     - not reached
     - up to 148% of the tracks in the east strip
     - not run
     - not read
     - see the record
   * - :doc:`top-a0-second-pass` (B8)
     - kanawha_agg
     - GDS; its ECO stopped
     - -225.0
     - -44,987
     - -4.6
     - 0 after detailed route
     - 0
     - not read
     - see the record
   * - :doc:`top-a0-second-pass` (B10)
     - kanawha_agg
     - GDS
     - -90.4
     - -581
     - -3.0
     - 4,712 tracks at global route, 0 after detailed route
     - 0
     - 33,489 (cells without macros)
     - 3fcd51d
   * - :doc:`top-a0-second-pass` (B10, ECO)
     - kanawha_agg
     - GDS after the ECO, sign-off
     - -95.6 (flat timing -98.5)
     - -1,958 (flat timing -1,857)
     - -1.3
     - 0 after the ECO's route
     - 0
     - 33,498 (cells without macros)
     - 5c9421e
   * - :doc:`slice-a0-third-pass`
     - agg_slice
     - GDS, sign-off (SIGNOFF PASS)
     - +9.0
     - 0
     - +14.5
     - 0 after detailed route
     - 0
     - 6,491 (17,727 with SRAMs)
     - 92c0f33
   * - :doc:`top-a0-closure` (B11)
     - kanawha_agg
     - detailed route, 175 markers
     - -53.5 (global route)
     - -4,079 (global route)
     - +0.9 (global route)
     - 4,914 tracks over the adjusted capacity at global route, tightest 112%
     - 175
     - not read
     - a45b33c
   * - :doc:`top-a0-closure` (B12, ECO)
     - kanawha_agg
     - GDS after the ECO
     - -5.2
     - -6.6
     - +7.9
     - 4,859 tracks at global route, 0 after detailed route
     - 0
     - 33,129
     - b1086fc and a later working copy of its placement script
   * - :doc:`top-a0-closure` (B13, ECO)
     - kanawha_agg
     - GDS after the ECO
     - +3.9
     - 0
     - +9.1
     - 4,549 tracks at global route, 0 after detailed route
     - 0
     - 32,990
     - working copy of b643c67, before its fix of the SRAM clock branches
   * - :doc:`top-a0-closure` (B14, ECO)
     - kanawha_agg
     - GDS after the ECO, sign-off (SIGNOFF PASS)
     - +12.2
     - 0
     - +10.8
     - 5,033 tracks at global route, 0 after detailed route
     - 0
     - 32,922
     - b643c67
   * - :doc:`slice-b0-eco`
     - agg_slice, B0
     - ECO to GDS, sign-off (SIGNOFF PASS)
     - +5.8
     - 0
     - +9.5 (10 ps uncertainty)
     - not applicable
     - 0
     - 6,338
     - a962e72
   * - :doc:`top-b0-eco`
     - kanawha_agg, B0
     - ECO to GDS, sign-off (SIGNOFF PASS, whole run in :doc:`clean-checkout-signoff`)
     - +3.6
     - 0
     - +6.4 (10 ps uncertainty)
     - not applicable
     - 0
     - not read
     - d2be3c7
   * - :doc:`clean-checkout-signoff`
     - both levels, A0 and B0
     - clean checkout to GDS, sign-off of both slices and the B0 top (SIGNOFF PASS); the
       A0 top's run stopped after 19 checks
     - +9.0 / +5.8 (slices), +3.6 (B0 top)
     - 0
     - +14.5 / +9.5 (slices), +6.4 (B0 top, 10 ps uncertainty)
     - not applicable
     - 0
     - 6,337 / 6,338 (slices), 32,485 (B0 top)
     - f3b31df
   * - :doc:`release-1.0`
     - both levels, A0 and B0
     - clean checkout to GDS, sign-off of all four configurations (SIGNOFF PASS on each), one
       run of ``make signoff``
     - +9.0 / +5.8 (slices), +12.0 / +3.6 (tops)
     - 0
     - +14.5 / +9.5 (slices), +10.8 / +6.4 (tops); B0 at 10 ps uncertainty
     - not applicable
     - 0
     - 6,337 / 6,338 (slices), 32,469 / 32,485 (tops)
     - 23c30f8
   * - :doc:`slice-a0-fourth-pass`
     - agg_slice
     - GDS, sign-off (SIGNOFF PASS)
     - +8.5
     - 0
     - +12.2
     - 0 after detailed route
     - 0
     - 6,394 (17,784 with SRAMs)
     - 9b6fce2
   * - :doc:`top-a0-boundary` (B15)
     - kanawha_agg
     - final report before the ECO
     - -163.6
     - -13,168
     - +29.1
     - 14,361 gcell edges over the adjusted capacity at global route
     - 0
     - not read
     - 1cd4782 and a working copy of the placement scripts
   * - :doc:`top-a0-boundary` (B16, ECO)
     - kanawha_agg
     - post-route ECO, route not closed
     - -100.0 (before the ECO)
     - -1,392 (before the ECO)
     - -11.9 at FF (before the ECO)
     - 10,153 gcell edges at global route
     - 3,962 after the ECO
     - not read
     - 1cd4782 and a working copy of the placement scripts
   * - :doc:`top-a0-boundary` (B17)
     - kanawha_agg
     - detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 14,322 gcell edges at global route
     - 891
     - not read
     - 1cd4782, a working copy, die 535.608 um
   * - :doc:`top-a0-boundary` (B18, ECO)
     - kanawha_agg
     - GDS after the ECO
     - -9.4 (flow's extraction), +3.2 (OpenROAD's)
     - -29.3 (flat timing)
     - -6.2 at FF (one end)
     - 10,445 gcell edges at global route
     - 0
     - 34,776
     - 295832e
   * - :doc:`top-a0-strip` (B19, ECO)
     - kanawha_agg
     - GDS after the ECO
     - +3.4 (OpenROAD's extraction), +6.6 (flow's)
     - 0
     - +11.7 at FF
     - 2,481 gcell edges at global route
     - 0
     - not read
     - cac3786
   * - :doc:`top-a0-strip` (B20, ECO)
     - kanawha_agg
     - GDS after the ECO
     - +4.1 (OpenROAD's extraction), -3.9 (flow's)
     - -3.9 (flow's)
     - +1.2 at FF (flow's)
     - 2,277 gcell edges at global route
     - 0
     - not read
     - cac3786 and working copies of later scripts
   * - :doc:`top-a0-strip` (B21, ECO)
     - kanawha_agg
     - GDS after the ECO, sign-off (SIGNOFF PASS)
     - +8.1 (sign-off), +14.5 (flow's extraction)
     - 0
     - +10.2 at FF
     - 1,652 gcell edges at global route
     - 0
     - 34,538
     - dc9660d
   * - :doc:`top-a0-strip` (B0 on B21)
     - kanawha_agg, B0
     - ECO to GDS
     - +8.5 (OpenROAD's extraction), +6.6 (flow's)
     - 0
     - +6.5 (10 ps uncertainty)
     - not applicable
     - 0
     - not read
     - fcc9579
   * - :doc:`release-1.1`
     - both levels, A0 and B0
     - clean checkout to GDS, sign-off of all four configurations (SIGNOFF PASS on each), one
       run of ``make signoff``
     - +8.5 / +9.0 (slices), +8.1 / +8.8 (tops)
     - 0
     - +12.2 / +7.2 (slices), +10.4 / +6.5 (tops); B0 at 10 ps uncertainty
     - not applicable
     - 0
     - 6,394 / 6,395 (slices), 34,538 / 34,563 (tops)
     - 47cfd58
   * - :doc:`b0-eco-on-boundary` (slice)
     - agg_slice, B0
     - ECO to GDS, sign-off (SIGNOFF PASS)
     - +9.0
     - 0
     - +7.2 (10 ps uncertainty)
     - not applicable
     - 0
     - 6,395
     - 95f66c4
   * - :doc:`b0-eco-on-boundary` (top)
     - kanawha_agg, B0
     - ECO, route not closed
     - -2.9 (the ECO's estimates)
     - -3.9 (the ECO's estimates)
     - +1.4 (10 ps, the ECO's estimates)
     - not applicable
     - 28
     - not read
     - 64a4580
   * - :doc:`top-a0-credits` (B22, ECO)
     - kanawha_agg
     - GDS after the ECO; sign-off's electrical and slack checks failed, run not ended
     - +8.48 (flow's extraction)
     - 0
     - -3.24 at FF (sign-off), +4.52 (flow's extraction)
     - 2,529 congested global-route cells
     - 0
     - 36,379
     - c6d3cd8
   * - :doc:`top-a0-credits` (B0 on B22)
     - kanawha_agg, B0
     - ECO to GDS
     - -1.12 (OpenROAD's extraction), -6.19 (flow's)
     - -1.12 (OpenROAD's extraction)
     - +6.26 (10 ps uncertainty)
     - not applicable
     - 0
     - not read
     - b1e1e73
   * - :doc:`top-a0-port-budgets` (B23, ECO)
     - kanawha_agg
     - GDS after the ECO; sign-off run not ended, every check that ended passed (slack, electrical, drc and ir among them)
     - +3.9 (sign-off), +3.89 (OpenROAD's extraction)
     - 0
     - +1.6 at FF (sign-off), +1.96 (OpenROAD's extraction)
     - B22's routed base
     - 0
     - 35,871
     - 84e4f54
   * - :doc:`top-a0-port-budgets` (B0 on B23)
     - kanawha_agg, B0
     - ECO to GDS; checks run alone
     - +4.26 (OpenROAD's extraction)
     - 0
     - +2.23 (10 ps uncertainty)
     - not applicable
     - 0
     - 35,928
     - 2fbb37d
   * - :doc:`top-b23-signoff` (B23 rebuilt)
     - kanawha_agg
     - GDS after the ECO, rebuilt from an empty build folder; SIGNOFF PASS (29 checks, whole run of 4 h 06 min, after a first run stopped by the kernel's memory limit)
     - +3.9 (sign-off), +3.89 (OpenROAD's extraction)
     - 0
     - +1.6 at FF (sign-off), +1.96 (OpenROAD's extraction)
     - B22's routed base, rebuilt
     - 0
     - 35,871
     - 33b9cd8
   * - :doc:`top-b23-signoff` (B0 on B23 rebuilt)
     - kanawha_agg, B0
     - ECO to GDS, rebuilt from an empty build folder; SIGNOFF PASS (30 checks, whole run of 2 h 36 min)
     - +4.6 (sign-off), +4.26 (OpenROAD's extraction)
     - 0
     - +2.4 (sign-off, 10 ps uncertainty), +2.23 (OpenROAD's extraction)
     - not applicable
     - 0
     - 35,928
     - 33b9cd8
