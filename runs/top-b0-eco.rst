Top B0, ECO on the routed base top
==================================

The top takes revision B0 (hold uncertainty 10 ps, data transitions at most 75 ps) as an
ECO on its routed base layout after the base revision's own post-route ECO, with the B0
slice of :doc:`slice-b0-eco` in place of the base slice, and with the floorplan, pins,
macros, grid, clock tree and scan chains frozen. The ECO is ``eco/eco.tcl`` with the
settings of ``eco/kanawha_agg.mk``, on 4 threads::

    make top-b0
    signoff run signoff/kanawha_agg_b0.toml -j 4 --only slack,electrical,frozen,goals --out build/signoff/b0_top_timing

The base layout is the routed top that ``build/flow_top`` held at 07:17 (variant ``eco``),
of which the ECO keeps a copy as its start (``6_0_routed.odb`` and ``6_0_routed.def`` in
``build/eco_top``).

Cause and fix
-------------

On the base layout's extracted parasitics, with the B0 constraints, the ECO read 59 data
pins over 75 ps and hold at FF 0.4 ps short at a scan output::

    eco: before slow setup WNS 4.3 ps at g_ingress[1].u_queue.input_valid$_DFF_P_/D
    eco: before fast hold WNS -0.4 ps at scan_out[5]
    eco: before 59 data pins over 75 ps, 0 clock pins over 50 ps
    eco: after transition repair slow setup WNS -136.2 ps at u_response_crossbar.g_port[3].response_register[635]$_DFF_P_/D
    eco: after transition repair setup TNS -516.1 ps, hold TNS -0.4 ps
    eco: after setup repair slow setup WNS 1.1 ps at u_response_crossbar.g_port[2].response_register[328]$_DFF_P_/D
    eco: after hold repair fast hold WNS 7.3 ps at g_response[1].u_buffer.g_entry[6].stored_word[336]$_DFF_P_/SI
    eco: 271 cells added (0.15%), 206 resized, 3 moved (0.00%), 0 removed; 733 nets to route again
    eco: 0 router markers after the route

Transition repair, aiming at 67.5 ps, added 266 buffers and resized 225 cells. Some of
its buffers sit on the response paths between the crossbar and the response registers,
and setup fell to -136 ps at 28 endpoints on the ECO's estimated wires. The top therefore
runs a setup repair after the transition repair (the slice does not), which resized 22
cells and brought setup back to +1.1 ps with no cell moved. Hold repair then added 5
buffers for the ends under its 6 ps margin. Three cells moved in legalization, and the
router took 733 nets again with no marker.

A first trial ran the same ECO, without the setup repair, on the routed top that the same
folder held at 06:46 and that was rebuilt after it. Transition repair could not mend two
credit relay nets whose wires run about 140 um along the band to the west strip and to
a slice's scan input, and sign-off on that trial failed with five pins over the limit
(worst 115.8 ps at ``_138951_/B``) and setup at -5.7 ps on two response registers, which
the base layout of that time already missed. The rebuilt base has neither miss.

Results
-------

Base figures are the flow's final report of the base run (``build/flow_top``, at 5 ps of
hold uncertainty, so its hold slack is given less 5 ps); B0 figures are sign-off's, with
the flow's final report beside them. The flow's final report of the top extracts the
layout as sign-off does and times the outputs by sign-off's budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (flow's report)
     - B0 (flow's report)
     - B0 (sign-off)
   * - data pins over 75 ps, SS
     - 59 (the ECO's reading on the base run's parasitics)
     - 0
     - 0
   * - hold WNS at FF, 10 ps uncertainty
     - +5.8 ps
     - +6.3 ps
     - +6.4 ps
   * - setup WNS at SS
     - +12.2 ps
     - +3.4 ps
     - +3.6 ps
   * - cells added
     -
     - 271
     - 271, 0.15% of 182,714 (at most 5,481)
   * - cells moved
     -
     -
     - 3 (at most 3,654)
   * - cells resized
     -
     - 206
     - 206
   * - router markers
     - 0
     - 0
     -

Sign-off on the ECO's layout::

    PASS  frozen       6 of 6 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 1016 s
    PASS  slack        36 of 36 items passed, 1021 s
    ERROR goals        2 of 3 items passed, 0 s
    figures: period_ns=0.851 setup_slack_ns=0.003552 hold_slack_ns=0.006365

The goals on cells added and moved passed. The third goal, the bench's peak throughput,
needs the bench check, which this partial run left out.

Setup lost 8.6 ps against the base's report. Sign-off's worst path runs from u_slice0 to
the response crossbar's register of port 3 (``response_register[635]``), where the
transition repair's buffers and the setup repair met.

Unchecked and weaknesses
------------------------

- The partial runs above were followed by a whole sign-off run of the same layout,
  rebuilt exactly from a clean checkout (:doc:`clean-checkout-signoff`): SIGNOFF PASS,
  30 checks, DRC, LVS, routing, bench, mutants, gatesim, levels and goals included, with
  setup +3.6 ps, hold +6.4 ps, static drop 1.70% on the worst rail and 730.7 mW.
- Sign-off's sdc check holds the constraints only to the base margins, since the locked
  limits' clock entries bind ahead of the configuration's own (see :doc:`slice-b0-eco`).
- The flow's final report reads two clock gate inputs of the ingress SRAMs over the 50 ps
  clock limit (53.2 and 50.7 ps), as on the base layout; sign-off's electrical check
  passes them. They belong to the frozen tree.
- Flat timing across the B0 hierarchy (``make flat-timing-b0``: the B0 top with the four
  B0 slices, on the B0 constraints and the flow's own extraction) meets setup by 1.6 ps at
  SS and hold by 6.0 ps at FF in both modes, with 10 ps of uncertainty on every hold path
  it prints.
- The project's equivalence step (``make top-b0-equivalence``) proves the B0 top's routed
  netlist equal to the RTL with scan_en held at 0, the proof that CI repeats; the scan
  chains themselves are judged by the scan flush of ``make own-checks-b0``.
