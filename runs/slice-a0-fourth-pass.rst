Slice A0, fourth pass: SRAM clock drive and port budgets by group
=================================================================

The third pass (:doc:`slice-a0-third-pass`) signed the slice off, but the project's own
clock net check (``make clock-nets-agg_slice``), which reads every pin of every clock net
at SS on sign-off's extraction, found 50 of its 7,007 clock net pins over the
specification's 50 ps. Sign-off's own clock slew check reads only the registers' clock
pins at TT. This pass fixes those pins and gives the slice its port budgets by group. It
ran on 4 and 8 threads from the committed scripts::

    make slice-place slice-route slice-b0
    signoff run signoff/agg_slice.toml -j 3 --record
    make clock-nets-agg_slice

Clock nets
----------

Every pin over the limit was the output of an SRAM clock gate driving its SRAM's 25 fF
clock pin: 48 ICGx6p67DC in LVT and 2 ICGx8DC in RVT, which the lead trims had chosen, at
50.7 to 53.3 ps. ICGx8DC in LVT read 43.5 to 45.6 ps on the same pins::

    CLOCK_NET_OVER pin=u_slot_memory.g_bank[0].g_sum_column[6].u_sram.u_write_gate.u_icg/GCLK
      kind=gate_out cell=ICGx8DC_ASAP7_75t_R net=_08695_ clock=core_clk edge=rise slew_ps=53.33
    CLOCK_NET_SUMMARY design=agg_slice nets=432 pins=7007 over=50 worst_ps=53.33 limit_ps=50.0

A first try kept every gate at ICGx8DC in LVT and dropped the final trim, which had no
other size left. The SRAM pins then led their flops by 27.8 to 41.2 ps, the sum loop from
a bank 0 SRAM to a bank 3 SRAM missed setup by 4.1 ps on 35 ps of clock skew between the
two, and the try was dropped. The pass instead puts a BUFx24 beside each SRAM clock pin,
behind its gate (``pre_cts.tcl``). The gate then drives one buffer input, so every size
that the trims use keeps a short edge, and the trims work as before.

Port budgets
------------

The slice's constraints give each core port group its own share of the period, derived
in the Kanawha-AGG specification (section Timing budgets), and its sign-off
configurations hold the SDC to the same shares. A first sign-off run stopped in twelve
checks on ``get_ports op_valid[*]``, a bus pattern for a scalar port, which OpenSTA ends
with 'stoi'; the groups are now found by name prefix. The layout of both builds is the
same (final DEF MD5 b0769783…).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Fourth pass
   * - clock net pins over 50 ps at SS (``make clock-nets-agg_slice``)
     - 50 of 7,007, worst 53.3 ps (sign-off's extraction)
     - 0 of 7,307, worst 45.0 ps at a gate input (sign-off's extraction)
   * - worst SRAM clock gate output edge at SS
     - 53.3 ps
     - 21.0 ps
   * - SRAM pins ahead of their flops at SS (final report)
     - 30.9 to 39.4 ps
     - 28.4 to 39.5 ps
   * - core clock latency at SS (final report)
     - 253 to 279 ps, mean 263 ps
     - 279 to 302 ps, mean 287 ps
   * - setup WNS, SS (final report)
     - +9.0 ps
     - +3.75 ps
   * - hold WNS, FF (final report)
     - +14.5 ps
     - +13.8 ps
   * - setup / hold WNS (sign-off)
     - +9.0 ps / +14.5 ps
     - +8.5 ps / +12.2 ps
   * - static drop, worst rail (sign-off)
     - 0.329%
     - 0.329%
   * - clock slew at register clock pins, TT (sign-off)
     - 23.5 ps
     - 26.8 ps
   * - hold buffers
     - 2.48%
     - 2.81% (2,150 cells)
   * - utilization of the outline (floorplan check)
     - 62.12%
     - 62.32%
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - placed cells (sign-off's count)
     - 48,998
     - 48,537

The 80 drive buffers add one stage to each SRAM clock, so the register tree takes three
delay stages instead of four to keep the SRAM pins ahead, and its latency rises by 24 ps.

Weaknesses
----------

- Setup at SS is +3.75 ps in the flow's report and +8.5 ps at sign-off.
- The SRAM leads reach 28.4 ps and 39.5 ps at the ends, just outside the plan's 30 to 40 ps;
  they are reported and not judged.

The sign-off run on the final layout ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the clock net check on its extraction::

    CLOCK_NET_SUMMARY design=agg_slice nets=582 unloaded_nets=0 pins=7307 over=0 worst_ps=45.01 limit_ps=50.0

Two earlier sign-off runs of this pass are not counted: the first stopped on the
constraints' bus pattern, and the second read the RTL of commit 07ea622 with the
testbench of commit 1cd4782, whose 16 credits the mutant check's bench run then missed.

.. image:: images/slice-a0-fourth-pass.png
