Top A0, slice boundary registers and the pull capture stage
===========================================================

Release 1.0's top (run B14, :doc:`top-a0-closure`) closed only flat: the slice budget
table read the top's part of every operation input and pull output above the slice's
constraints (op_elements 551 ps against 340.4 ps, pull_valid 573 ps against 425.5 ps),
and the slice's own part of pull_sums was 305 ps, so no split of the 826 ps cycle left
both levels a margin. These runs place the top's boundary registers beside the slice
pins, add a pull capture register at each slice's pull outputs (commit 1cd4782, row PC-1
of the design review) and take the top to its post-route ECO. Each ran on 8 threads from
the committed scripts, with the slice of :doc:`slice-a0-fourth-pass`::

    make top-place top-route
    make slice-budget flat-timing
    make clock-nets-kanawha_agg CLOCK_NETS_LAYOUT_kanawha_agg=.../eco/6_final.odb \
      CLOCK_NETS_SPEF_kanawha_agg=.../eco/6_final_rcx.spef

Trials on the release RTL
-------------------------

The transit registers had stood in one region over the whole band edge of each slice,
and placement gathered them at its west end, toward the crossbar. Regions within a
sixteenth of the slice's width of each pin took the top's part of the operation inputs
from up to 551 ps to up to 275 ps (flat timing of a routed trial). Placing the response
crossbar register at the middle of its four slice pins instead did not help the pull
outputs: the select decode fans out to 656 cells a port in the same cycle, pull_valid's
top part rose from 573 to 654 ps, and the path from the register to the response buffer
missed setup by 116 ps. That is the report behind the pull capture register.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
     - Setup / hold WNS (final report, OpenROAD's extraction)
     - Outcome
   * - B15
     - capture stage, 16 credits and 15 buffer entries; response crossbar
       registers placed freely
     - 0
     - -163.6 ps (480 ends) / +29.1 ps
     - the crossbar registers stood in the band's east end, up to 380 um from the
       western capture registers, whose gated clock came 102 ps late
   * - B16
     - crossbar registers in regions halfway to the east strip, capture clock gates
       placed freely
     - 0, then 3,962 after the post-route ECO
     - -100.0 ps (60 ends, the buffers' read path) / -11.9 ps at FF
     - the east strip's middle did not route after the ECO
   * - B17
     - east strip 20 track steps wider (die 535.608 um)
     - 891, base route stopped
     - not reached
     - same place, x 450 to 500 um, y 150 to 300 um
   * - B18
     - 15 credits and 14 entries a port (commit 07ea622), die back to 524.088 um
     - 0
     - +3.2 ps / -6.2 ps at FF (1 end) after the ECO
     - budget met; hold, skew and clock nets open

The fifteenth buffer entry put 2,624 more flops and a 15:1 read multiplexer into the east
strip, whose middle doubled its global-route overflow against B14 (row L7 of the design
review). B18 keeps the capture stage with 14 entries and 15 credits, so a port that only
pulls is served 15 pulls in 16 cycles. Its top synthesizes to 101,128 cells, built for
area (104,837 with the fifteenth entry and the balanced build, 163 under sign-off's size
ceiling).

Run B18
-------

Every slice port group is within its budget in flat timing of the routed top after its
ECO (``doc/slice_budget.rst``)::

    slice budget: op_worker        input  budget 434.0, worst top part 296.5, flat slack +381.7
    slice budget: pull_valid       output budget 425.5, worst top part 261.1, flat slack +368.2
    slice budget: slice_ready      output budget 553.1, worst top part 412.5, flat slack +199.9
    slice budget: every group within its budget

The post-route ECO padded 137 ends that hold repair left short (24 scan inputs of the
response buffers at -11.8 ps at FF, RSZ-0064), one buffer on each end's own branch. One
port input register, g_ingress[1].u_queue.input_valid, stays at -6.2 ps at FF: its setup
from req1_data has less than 40 ps to give.

.. list-table::
   :header-rows: 1

   * - Figure
     - B14 (release 1.0)
     - B18
   * - top part, worst input group (flat timing)
     - 551.0 ps (op_elements)
     - 296.5 ps (op_worker)
   * - top part, worst output group (flat timing)
     - 572.7 ps (pull_valid)
     - 412.5 ps (slice_ready), 261.1 ps (pull_valid)
   * - setup WNS at SS, final report on OpenROAD's extraction
     - +12.2 ps
     - +3.2 ps
   * - setup WNS at SS, flow's own extraction (route judge) and flat timing
     - +12.7 ps (flat)
     - -9.4 ps, g_response[1].u_buffer.read_select[0] to response_data[418]
   * - hold WNS at FF, flat timing
     - +8.9 ps
     - -6.0 ps
   * - core clock skew across the hierarchy at SS (flat timing)
     - 89.0 ps
     - 172.0 ps (flops alone 114.4 ps)
   * - clock net pins over 50 ps at SS
     - 2, worst 53.2 ps
     - 57, worst 233.2 ps
   * - east strip middle, congested global-route cells
     - 2,489
     - 3,858
   * - router markers after the ECO
     - 0
     - 0

The east strip is where B18 falls short. Its middle, where the response words turn north
and south, is half again as crowded as in B14, and the router took the clock tree nets
of some buffer entry gates far round: clknet_3_0__f__055885_ drives seven leaf buffers
within 40 um on 324.5 um of wire, whose far pin reads 233.2 ps. The entries behind those
leaves are clocked late, which sets the skew, and the buffers' read path reads -9.4 ps on
the flow's own extraction while OpenROAD's, as sign-off extracts, reads it above +3.2 ps.
What makes the strip more crowded than B14, with the same 14 entries, has not been found:
the crossbar registers now stand further west (x 295 to 383 um against 355 to 434 um),
and the synthesis is built for area. The misses stand in ``signoff/pending``.

Two probes narrow it down. Built for the balanced goal, the synthesis gives the same
101,128 cells and area, so the goal is not the cause. A diagnostic run of B18 to global
route with the crossbar registers left to placement (the capture regions kept, a working
copy of ``boundary_registers.tcl``) gave 3,136 congested cells in the strip's middle,
between B14's 2,489 and B18's 3,858: the crossbar regions account for part of the
crowding, and something of the capture stage itself for the rest. That run's hold repair at
global route ended at -6.2 ps at the same port input register.

.. image:: images/top-a0-boundary.png

What was not run
----------------

Sign-off was not run on B18 or on its B0 ECO, so its figures here come from the flow's
reports, flat timing and the project's checks on OpenROAD's extraction of the flow's
layout.
