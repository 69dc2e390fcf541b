==================================
Kanawha-AGG integration notes
==================================

Kanawha-AGG is delivered as one hard block, kanawha_agg, that you place in the
switch. Inside it, the shard slice agg_slice is hardened once and placed four
times (u_slice0 to u_slice3). You receive both levels, so that you can time
or check the block flat as well as through its own views. The ports, the
operations and the register ring are specified in the Kanawha-AGG interface
specification, and the clocks, resets and budgets in the Kanawha-AGG
specification.

The block comes in two revisions. A0 is closed with the base margins. B0 is
an ECO on the routed A0 databases of both levels with a tighter hold margin
and data-net transition limit. The floorplan, pins, macros, power grid, clock
tree and scan chains of B0 are those of A0, so one floorplan, one pin order
and one bump map serve both.


Views
=====

Each revision and level is delivered in a folder of its own,
``build/handoff/REVISION/LEVEL`` (for example ``build/handoff/B0/agg_slice``),
with these files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout. The top's GDS holds the four slices.
   * - ``LEVEL.lef``
     - the abstract, with the signal pins at the die edge, the supply pins,
       and every routing layer that the level uses blocked over its whole die
   * - ``LEVEL.v``
     - the routed netlist, without the physical-only cells
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the timing views at SS, TT and FF, each written from the routed
       layout in a session of its own with only that corner's libraries
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the parasitics, extracted from the routed layout in each corner's
       session
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, in ps and fF
   * - ``LEVEL.pins``
     - the pin order, written from the routed DEF
   * - ``MANIFEST``
     - each file with its size and SHA-256, the routed results it came from
       and the repository version

The timing views are written from the functional constraints without the
inputs' driving cells, because the timing model would count a driver's delay
into every arc. The clocks are propagated from the clock pins with no source
latency, so each arc holds the level's own clock insertion delay, and you
give the clock pin the latency of your tree. The model leaves out the path
exceptions that name ``-through`` or ``-to``, which are the bounds on the
clock-domain crossings, so it is tighter than the level on those paths.

The kit has one set of extraction rules. The three SPEF files of a level
therefore hold the same parasitics, apart from the rounding of a few values,
and the corners differ only by their cell libraries. The SRAMs have typical views only, derated by 10% in every
corner, so their delays in the views are estimates.

The SDC files are written from the routed database after the mode's
constraints are read, with every sourced file resolved. Their port budgets
count from the register clock pin nearest the level's mean clock arrival,
which each file names with ``-reference_pin``.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Level
     - Die (um)
     - Signal pins
     - Edges and layers
   * - kanawha_agg
     - 524.088 x 442.16
     - 4,049
     - requests on the west edge (1,288, M4), responses on the east edge
       (2,632, M4 and M6), clocks, resets, ring and scan on the south edge
       under the west strip (129, M5)
   * - agg_slice
     - 190.08 x 150.12
     - 1,059
     - all on the south edge, on M3 and M5

The pin order of each level is committed in ``doc/pins/kanawha_agg.pins`` and
``doc/pins/agg_slice.pins``. Each line gives the index, the edge, the pin,
its direction, its layer and the middle of its shape in um. The pins run
counterclockwise from the southwest corner: west to east along the south
edge, south to north along the east edge and north to south along the west
edge. Both files are written from the routed DEF of revision A0. Before the
top is routed, ``make pin-order`` takes the top's placed DEF instead, which
gives the same order because the pins are fixed at the floorplan. The
hand-off folder of each revision holds its own copy, written from its routed
DEF.

.. list-table:: kanawha_agg pins along each edge
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports, in pin order
     - Span (um)
   * - south
     - scan_in, scan_out, ring_in_valid and ring_in_data, ring_out_valid
       and ring_out_data, scan_en, ring_rst_n, rst_n, ring_clk, core_clk
     - x 2.08 to 41.92
   * - east
     - resp3, resp2, resp1 and resp0, each as data, ready and valid
     - y 1.55 to 440.41
   * - west
     - req0, req1, req2 and req3, each as valid, ready and data
     - y 440.41 to 1.60

Each pipe holds about a quarter of its edge, with pipe 0 at the north end of
both edges.

Inside the top, the slices stand in two rows around the central band. The
upper row is placed as drawn and the lower row mirrored about the x axis, so
that every slice faces the band with its pin edge.

.. list-table:: Slice placement in kanawha_agg
   :header-rows: 1
   :widths: 25 35 40

   * - Instance
     - Origin (um)
     - Orientation
   * - u_slice0
     - (44.928, 290.79)
     - R0, pins facing south
   * - u_slice1
     - (246.528, 290.79)
     - R0, pins facing south
   * - u_slice2
     - (44.928, 1.08)
     - MX, pins facing north
   * - u_slice3
     - (246.528, 1.08)
     - MX, pins facing north

Along the slice's edge, each lane pair's op_elements and pull_sums lie under
its own SRAM column, from x 9.66 to 181.59 um. The middle of the edge holds
the pull_versions and the control pins, with core_clk at x 94.47 um, near
the middle of the edge.


Routing layers and the keep-out
===============================

The slice routes its signals on M1 to M6, and its abstract blocks M1 to M6
over its whole outline. The top routes its signals on M2 to M7, and over a
slice it routes only on M7. M8 and M9 carry the top's power mesh. The top's
abstract blocks M1 to M9 over its whole die, so nothing of yours is routed
across the block, and its signal pins are reached at the die edge.

The top carries a keep-out of 50 x 40 um for the switch's process and
voltage monitor. It holds no cells and no wiring on M1 to M4, and the top's
nets cross it on M5 to M7 without buffers. In the current floorplan it spans
(186.27, 201.00) to (236.27, 241.00) um in the top's coordinates, west of the
middle of the die and inside the central band. Note that the top's abstract
does not show the keep-out as free, because it blocks M1 to M4 there too. To
place the monitor, you need an abstract with the keep-out open on M1 to M4,
which the hand-off does not write yet.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Clock
     - Functional period
     - Shift period
     - Reaches
   * - core_clk
     - 0.851 ns (1.175 GHz)
     - 10 ns
     - every core register and all SRAMs
   * - ring_clk
     - 10 ns
     - 10 ns
     - the register ring nodes

The two clocks are asynchronous to each other. In the shift mode scan_en is
1 and both clocks run at 100 MHz. The core-domain skew across the hierarchy
stays within 120 ps, and the top's tree is rooted in the middle of the band,
so each slice's clock pin is reached at about the same delay.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Effect alone
   * - rst_n
     - 8 core_clk cycles, with core_clk running
     - empties the queues and pipelines and clears the core-domain
       counters, then each slice clears its slots
   * - ring_rst_n
     - 8 ring_clk cycles, with ring_clk running
     - returns the ring registers to their defaults. Frames that leave
       before ring_out_valid falls are delivered, and the rest are lost

Both resets are active low and asynchronous at the pins. Each level
synchronizes them itself, so you may assert them at any time and release
them in either order at any distance. No port accepts or offers a transfer
while the logic behind it is in reset. The request ports open within 256
core_clk cycles after rst_n rises, as long as ring_clk runs, and the ring
takes frames from the fifth rising edge of ring_clk after ring_rst_n rises.
After a scan shift the engine's state is undefined, so you apply both resets
before functional use. The cross-domain cases are in the Kanawha-AGG
specification, section Resets.

The top's ports are timed against the mean clock arrival at the top's port
registers, with each input driven by a BUFx4_ASAP7_75t_R and each output
loaded with 4 fF.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay, max
     - Output delay, max
   * - reqP_valid, reqP_data, respP_ready
     - 400 ps
     -
   * - reqP_ready, respP_valid, respP_data
     -
     - 340 ps
   * - ring_in_valid, ring_in_data
     - 5 ns
     -
   * - ring_out_valid, ring_out_data
     -
     - 5 ns
   * - scan_in, scan_out
     - 10% of the chain's clock
     - 10% of the chain's clock

Every minimum delay is 0. The raw resets and scan_en are bounded by one
period of their clock (scan_en by one shift period) instead of a budget.


Clock insertion delay
=====================

The port budgets of each level count from the mean clock arrival at that
level's own registers, measured from its clock pin. For the budgets to hold,
your tree must clock the registers that drive and take the block's ports
that mean arrival after the edge reaches the block's clock pin, at every
corner. The generated table ``doc/clock_insertion.rst`` gives the insertion
delay of both clocks at each level, revision and corner, at the registers,
at the SRAM clock pins and at each slice's clock pins, with the arrival that
your port registers need and how far they may stray from it. You generate
it again with ``make clock-insertion`` after each new layout of either
level.

Power and bumps
===============

The top's supply pins are its M9 straps, VDD and VSS, 1.6 um wide, with each
rail's straps 6 um apart and the other rail's 3 um over. You feed them from
bumps of each rail 30 um apart in both directions, the second rail's bumps
offset by half a pitch in both directions. Each bump feeds every crossing of
its rail's M8 and M9 straps inside a 12 x 12 um area round it. On the
current die that gives 17 x 14 = 238 bumps a rail, the first VDD bump at
(14.544, 18.580) um and the first VSS bump at (29.544, 33.580) um, and 9
feed points a bump. The bump map, with every feed point, is generated into
``signoff/kanawha_agg.bumps.toml`` by ``scripts/bump_map.py`` from the placed
DEF of the top, and sign-off measures the static drop on it. If you move a
bump off its strap crossings, it loses feed points and the drop rises.

The slices are fed through their M6 supply pins from the top's M7 straps,
which stand four times as dense over the slices as elsewhere. The static
drop of 3% per rail is shared as 0.6% inside a slice and 2.4% at the top.
For the supply, each 128x64 SRAM (160 in the block) counts 2 mW and each
64x64 SRAM (20) counts 1.5 mW, added to the power of their gated clocks.


Revisions and sign-off
======================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Margin
     - A0
     - B0
   * - setup uncertainty
     - 25 ps
     - 25 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition, data nets
     - 100 ps
     - 75 ps
   * - max transition, clock nets
     - 50 ps
     - 50 ps

Each level of each revision is judged by the sign-off command with its own
configuration in ``signoff/``: ``agg_slice.toml`` and ``kanawha_agg.toml``
for A0, ``agg_slice_b0.toml`` and ``kanawha_agg_b0.toml`` for B0. A level is
signed off only when a whole run ends in SIGNOFF PASS. The README's status
section says which levels are signed off, with the run of each. Every miss
that is still open stands in ``signoff/pending`` with its figure and cause.

The B0 configurations include the locked limits of A0, whose clock entries
(5 ps of hold uncertainty) and 100 ps data transition limit bind ahead of
B0's own. Sign-off's slack and electrical checks time the B0 layouts against
the B0 constraints (10 ps, 75 ps), but its constraint check does not hold
those constraints to B0's margins. If you change the B0 constraints, run
``make flat-timing-b0``, which fails unless every hold path of the B0
hierarchy shows 10 ps of uncertainty.


Slice timing budget
===================

Each slice port group has its own budget: the delay outside the slice, as a
share of the core period, counted from the slice's mean clock arrival. The
slice is closed to these budgets in its own constraints and its sign-off
configuration, and the top is built so that it keeps them. On the top's
side every operation input comes from a transit register and every pull
output goes to a pull capture register, both placed within 12 um of the
slice pin. The specification derives the shares from the measured parts of
both levels (Kanawha-AGG specification, section Timing budgets).

The generated table ``doc/slice_budget.rst`` sets beside each budget what
the top actually takes, measured by flat timing of the routed top with its
four slices at SS.

* For an input, the top's part is the latest arrival at the slice's first
  cell on that pin, less the slice's mean clock arrival.
* For an output, the top's part is the output delay that gives the same
  required time at the slice's last cell on that pin, that is the period and
  the mean arrival, less the 25 ps setup uncertainty and that required time.

The wire inside the slice between the pin and its cell counts to the top's
part, so each figure reads the top's part a few ps high. ``make
slice-budget`` writes the table again and fails where a group's worst top
part exceeds its budget. The project's checks run it on the routed
hierarchy of each revision.


Rebuilding the views
====================

Every target runs from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - What it builds
   * - ``make slice-place slice-route``
     - the A0 slice from synthesis to GDS, with the views that the top is
       built on
   * - ``make top-place top-route``
     - the A0 top from synthesis through its post-route ECO to GDS
   * - ``make slice-b0``, ``make top-b0``
     - the B0 ECO of each level on its routed A0 database
   * - ``make signoff``
     - both levels of both revisions from a clean checkout, the sign-off
       command on all four configurations and the project's checks, with
       each step's log and status in ``build/release``
   * - ``make handoff``
     - the views of both revisions and levels into ``build/handoff``
   * - ``make agg_slice-handoff``, ``kanawha_agg-handoff``,
       ``agg_slice-b0-handoff``, ``kanawha_agg-b0-handoff``
     - the views of one revision and level
   * - ``make pin-order``
     - ``doc/pins/agg_slice.pins`` and ``doc/pins/kanawha_agg.pins``
   * - ``make slice-budget``
     - ``doc/slice_budget.rst``, from flat timing of the routed top and slice
   * - ``make clock-insertion``
     - ``doc/clock_insertion.rst``, from the routed layouts of both
       revisions and levels at SS, TT and FF

``make handoff`` builds every level that it can and fails at the end if any
level is missing. A level whose routed results do not exist yet fails with a
line that names the missing file and the target that builds it, for example::

    handoff: FAIL B0 kanawha_agg cannot be built: missing build/eco_top/results/asap7/kanawha_agg/b0/6_final.odb (make top-b0)

A layout that the extraction refuses, such as one with shorts, fails its
corner's session, and the line names the session's log in
``build/handoff/logs``. The tools that run each step are listed in
``tools/README.rst``.
