Slice A0, second pass to sign-off
=================================

The first pass (:doc:`slice-a0-first-pass`) left the slice's static drop at 1.71% (VDD)
and 1.36% (VSS) against its 0.6% share, and clocked the upper SRAM banks 2 to 11 ps behind
their flops instead of 30 to 40 ps ahead (DR-9). This pass rebuilt the grid and the SRAM
clock distribution, raised the repair margins for B0, and wrote the views from an SDC
without the inputs' driving cell. It ran from a clean floorplan on 4 threads::

    make agg_slice-clean_floorplan
    make slice-place
    make slice-route
    make agg_slice-handoff
    signoff run signoff/agg_slice.toml -j 4 --record

Causes and fixes
----------------

The drop came from long runs of the thin M1 and M2 rails to the nearest via stack. The M5
straps now stand 2.16 um apart (5.4 um before) and the M6 straps, which are the supply
pins, 2.7 um. Straps at 1.8 um took a fifth of the M5 and M6 tracks and global routing
overflowed, so 2.16 um was kept. The SRAM clock hubs stand 8 rows above their branch
buffers, since the pair stacked at one rail end alone drew about 4 mV.

The SRAM clock distribution hangs on the clock pin's own net, three BUFx12f stages delay
the register tree behind it, and the distribution is trimmed from its trunks down to the
gates. A last trim on the extracted layout swaps 37 SRAM clock gates between ICGx8DC and
ICGx6p67DC in LVT and RVT, which share one footprint. The SRAM gates' test enables got a
tree of their own, because scan_en missed their SE pins by 13 ps once the gates were
clocked early. Hold is repaired against 15 ps and transitions with 30% in hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup WNS, SS (sign-off)
     - +10.3 ps
     - +12.8 ps
   * - hold WNS, FF / SS (sign-off)
     - +9.9 ps
     - +13.5 / +20.6 ps
   * - static drop VDD / VSS
     - 1.71% / 1.36%
     - 0.303% / 0.284%
   * - SRAM clock lead over their flops, SS
     - -11 to +35 ps
     - 33.2 to 39.6 ps (80 pins)
   * - SRAM clock lead, FF
     - not read
     - 15.9 to 29.4 ps
   * - core clock latency at SS
     - 219 ps
     - 259 to 281 ps
   * - hold buffers
     - 3.4% of cell area
     - 1,966, 2.57%
   * - router DRC markers
     - 0
     - 0
   * - power on the workload, TT
     - 160.6 mW
     - 160.3 mW

Sign-off run on the layout of commit 25ef296, from ``build/signoff/agg_slice``. Its bench
was the working copy that became commit b5d7641 (it already printed the pull figures)::

    PASS  slack        36 of 36 items passed
        setup/func/SS pass 0.012813 ns, ...g_bank[0].g_sum_column[7].u_sram.u_macro/rdata_out[5]
                                         to ...g_bank[2].g_sum_column[7].u_sram.u_macro/wdata_in
        hold/func/SS  pass 0.020616 ns
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/core_clk pass 0.010709 ns (at most 0.04255)
        slew/func/TT pass 25.049 ps (at most 50)
    PASS  ir
        drop/VDD pass 0.30271 % (at most 0.6), 2.12 mV at clkbuf_1_1_0_core_clk
        drop/VSS pass 0.284 % (at most 0.6), 1.99 mV at clkbuf_4_13__f_core_clk
    PASS  drc          3 of 3 items passed (0 violations; 51,918 markers of stock rules not judged)
    FAIL  record       nothing fails under the pending row agg_slice:record: remove the row
    SIGNOFF FAIL agg_slice (not signed off): 27 passed; failed: record

Every check passed but ``record``, which failed only because its open row was still
listed while the run wrote ``runs/signoff.csv``. With the row removed, a second whole run
on the same layout (commit c71aaa2's configuration) signed the slice off::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Weaknesses
----------

- Sign-off feeds the slice over its whole M6 pin shapes, but the top's M7 straps, 10.8 um
  apart, reach them only at crossings. An analysis of our own with sign-off's instance
  powers, fed at those crossings alone, read 2.79 and 2.37 mV (0.40% and 0.34%), still
  inside the 0.6% share; neither level's check covers the M6 runs between crossings.
- The SRAM lead misses DR-9's 30 to 40 ps at FF (15.9 to 29.4 ps), where hold is the
  concern; hold at FF is +13.5 ps, about 2.5 ps clear of B0's 10 ps uncertainty and the
  6 ps that flat timing adds.
- The tree stage carries an allowance for each SRAM clock branch measured on earlier
  routed runs of this floorplan; it goes stale with any change to the floorplan, the grid
  or the distribution.
- Utilization is 59.4% of the outline against the 62% target (listed as open).
- Five input pins stay over 75 ps (worst 82.9 ps), the target of B0.

.. image:: images/slice-a0-second-pass.png
