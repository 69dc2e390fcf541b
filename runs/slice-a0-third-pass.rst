Slice A0, third pass on the 62% outline
=======================================

The second pass (:doc:`slice-a0-second-pass`) signed the slice off on a die of 198.072 x
150.12 um, where its 17,671 um2 of cells, taps and SRAMs filled 59.4% of the outline
against the 62% of the specification. The locked limits now hold the die between 28,200
and 28,800 um2. This pass narrows the five channels between the SRAM columns and takes the
slice again to sign-off. It ran from a clean build folder on 4 threads::

    make slice-place slice-route
    signoff run signoff/agg_slice.toml -j 4 --record

Change
------

The height stays at four SRAMs a column and the band under them (150.12 um). The width
goes from 198.072 to 190.08 um, which is 330 steps of the top's 0.576 um track pitch, so
both slice columns of the top stay on track. ``macro_place.tcl`` rounds each channel down
to a whole number of M3 and M5 tracks (0.144 um), which gives 20.736 um, and leaves the
0.64 um remainder at the east edge. The rows beside the SRAMs' 2 um halos stay wider than
the 14 um that taps need. Pins, grid and clock scripts find their places by query and
needed no change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - die
     - 198.072 x 150.12 um, 29,735 um2
     - 190.08 x 150.12 um, 28,535 um2
   * - utilization of the outline (cells, taps, SRAMs)
     - 59.43%
     - 62.12%
   * - setup WNS, SS (sign-off)
     - +12.8 ps
     - +9.0 ps
   * - hold WNS, FF (sign-off)
     - +13.5 ps
     - +14.5 ps
   * - static drop VDD / VSS (sign-off)
     - 0.303% / 0.284%
     - 0.317% / 0.329%
   * - worst transition, SS (sign-off)
     - not read
     - 81.0 ps
   * - core clock latency at SS (flow)
     - 259 to 281 ps
     - 273 to 294 ps
   * - hold buffers
     - 2.57%
     - 2.48% (1,935 cells)
   * - router DRC markers
     - 0
     - 0
   * - power on the workload, TT
     - 160.3 mW
     - 160.8 mW

Both runs of the command are on commit 92c0f33's layout, from ``build/signoff/agg_slice``.
The first failed only ``record``, since ``runs/signoff.csv`` still held the old outline
(die 29,735 against 28,535 um2). The second, with ``--record``, signed the slice off::

    PASS  goals        2 of 2 items passed
    PASS  slack        36 of 36 items passed
        setup/func/SS pass 0.009024 ns, scan_en to ...g_sum_column[6].u_sram.u_write_gate.u_icg/SE
        hold/func/FF  pass 0.014502 ns
    PASS  ir
        drop/VDD pass 0.31657 % (at most 0.6), 2.22 mV
        drop/VSS pass 0.32914 % (at most 0.6), 2.3 mV
    PASS  drc          3 of 3 items passed (0 violations; 49,064 markers of stock rules not judged)
    SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's floorplan check passes its 17 checks on the routed DEF, and the cell-mix
check reads 62.12% of the outline, 2.48% hold buffers and no SLVT cell.

Weaknesses
----------

- The tree stage's allowance for each SRAM clock branch was measured on the wider
  floorplan and was not measured again. The SRAM pins lead their flops by 21.5 to 37.7 ps
  at SS as estimated; the lead is reported and no longer judged, and hold at FF is
  +14.5 ps, clear of the 11 ps that B0's 10 ps and the 6 ps of flat timing ask of the
  slice alone.
- Setup at SS is +9.0 ps on the scan enable of an SRAM clock gate, the narrowest margin
  of the slice.

.. image:: images/slice-a0-third-pass.png
