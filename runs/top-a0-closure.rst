Top A0, closure on the narrowed slices
======================================

The second pass (:doc:`top-a0-second-pass`) left run B10 at -95.6 ps of setup in the
flow's final report (-47.7 ps at sign-off) and -1.3 ps of hold, with 43 pins over the
transition limit. These runs shrink the top with the slice of :doc:`slice-a0-third-pass`,
place the response buffers by bit beside their pins, and make every repair time as
sign-off does. Each ran on 8 threads from the committed scripts::

    make top-place top-route
    signoff run signoff/kanawha_agg.toml -j 6 --record

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at global route
     - Router markers
     - Setup / hold WNS, final report
     - Transition misses
   * - B11
     - die 524.088 x 442.16 um
     - -53.5 ps (TNS -4,079)
     - 175
     - not reached (extraction refused 74 shorts)
     - 615 at global route
   * - B12
     - response buffers by bit
     - -0.02 ps
     - 0
     - -5.2 ps (2 ends) / +7.9 ps
     - 25 (23 clock pins)
   * - B13
     - repair on sign-off's timing, SRAM clock branches
     - +9.4 ps
     - 0
     - +3.9 ps / +9.1 ps
     - 8 (clock pins, up to 51.9 ps)
   * - B14
     - stronger SRAM clock gates, blockage repair
     - +1.3 ps
     - 0
     - +12.2 ps / +10.8 ps
     - 2 (clock pins, 53.2 and 50.7 ps)

Setup is at SS and hold at FF, from the final report on the parasitics that sign-off's
extractor gives (see below), after the post-route ECO. B14 is the layout of commit
b643c67.

B11: the outline
----------------

The slices are 190.08 um wide, the channel between them 11.52 um (the widest step of the
0.576 um track pitch under 12 um) and the strips keep their widths, so the die is 524.088
x 442.16 um (1.185:1). The M9 straps move to an offset of 4.464 um, so that the first VDD
bump of the re-centred map stands on a crossing at (14.544, 18.580) um. The map has 238
bumps a rail, each fed at 9 crossings (2,142 feed points a rail, against 2,226 and 2,268
on B10, whose edge bumps missed crossings).

Detailed routing stopped at 175 markers, all at the mouth of the east strip (x 446 to
453 um, y 205 to 240 um), where the response words enter from the band. Global routing
had put 272 of its horizontally overflowing edges in the one column of gcells at x 449 um,
and the tightest area at 112% of what detailed routing can fill. Global placement had
spread the response entries evenly over the strip, so every word bit ran from the mouth to
fourteen places scattered over the port's quarter, and the output registers stood up to
145.5 um from their pins.

B12: the response buffers by bit
--------------------------------

``port_placement.tcl`` (after global placement, before scan stitching) places each
response output register with its last read gates at its pin, and the bit's other read
gates and fourteen entries in a block of eight rows just west of it, the blocks in pin
order. An incremental global placement then settles the rest with these held, and
detailed placement legalizes all. Its trials, judged at placement: one row a bit
overflowed global routing (9.6% of the die over capacity), since the entries' outputs then
run sideways; eight-row blocks legalized only gave +18.2 ps; with the incremental
placement +30.1 ps. The request input and ready registers stay where global placement puts
them: placed at their pins, the inputs missed by 47 ps behind their hold buffers and the
ready registers by 92.5 ps on their path from the crossbar's grant.

.. list-table::
   :header-rows: 1

   * - Figure (placement)
     - B11
     - B12
   * - response register to pin, mean / largest
     - 51.9 / 145.5 um
     - 4.7 / 9.6 um
   * - buffers from placement repair
     - 59,251
     - 8,267
   * - worst response output path
     - -17.2 ps (503 ps: 52.9 logic, 443.0 repeaters, 7.5 wire)
     - +197.7 ps (288 ps: 83.8, 204.1, 0.3)
   * - route wire length
     - 3.63 m
     - 3.06 m

B12 routed clean. Its last misses were the crossbar's port register
``u_response_crossbar.g_port[0].response_register[40]`` at -5.2 ps, and 23 clock pins over
50 ps in the west strip: one leaf net (``clknet_leaf_26``, a BUFx16f) had taken 16 SRAM clock
gates and pads, moved up the tree for their lead, over 93 um, at 66 ps. The credit relay
of port 3 also carried ``u_slice3/scan_in[0]``: the chains now run from that register into
the slice, and the relay script took the slice's scan input for a credit load, so it ended
288 um away at 105.5 ps.

The flow's final report against sign-off
----------------------------------------

The flow's report and sign-off were compared on common endpoints of B10 after its ECO,
sign-off's side from its own reports and, for endpoints outside them, from a session that
read its layout, parasitics and SDC as its timing script does.

.. list-table::
   :header-rows: 1

   * - Endpoint (B10)
     - Flow, as run
     - Sign-off
     - Flow, fixed
   * - ``resp0_data[270]``, setup at SS
     - -82.46
     - -47.71
     - -47.95
   * - ``resp2_data[58]``, setup at SS
     - -95.56
     - -36.36
     - -36.55
   * - ``g_response[3]...g_entry[1].stored_word[63]``, setup at SS
     - -57.66
     - -34.32
     - -34.46
   * - ``g_response[2]...g_entry[12].stored_word[47]`` (scan input), hold at FF
     - -1.27
     - -1.67
     - -1.67

Split into clock latency, cell and wire delay, budget and credit, three causes account for
the differences:

- Output budgets. They count from the clock arrival at a reference register. The router's
  timer took that pin as a capture clock, from its early arrival (687.3 ps at SS) with
  reconvergence credit (53.9 to 65.5 ps); sign-off counts from its late arrival (803.0 ps)
  for setup and its early one for hold, without credit. The outputs' required times stood
  50 to 62 ps early. Inputs were counted alike.
- Parasitics. The flow's own extraction held 596.6 pF against 547.9 pF in sign-off's (8.9%
  more, resistance within 1.4%), so data paths read slower (20 ps on the crossbar path) and
  the trunk 10 to 14 ps faster. None of its options came closer than 587.9 pF.
- Gates whose inputs carry one signal. The router's timer took such inputs as switching
  together, sign-off one at a time; complex gates (AO332, AO331) read up to 21 ps apart.

The final report now extracts the routed DEF again with OpenROAD's extractor
(``extract.tcl``; its SPEF equals sign-off's but for its date), reads the SDC again with the
output budgets set as numbers from the reference pin's late arrival for setup and early
arrival for hold (``output_budgets.tcl``), and takes the timer setting of
``tools/top_timing.tcl``. On B10 it gives -47.95 ps against sign-off's -47.71 ps, and hold
-1.67 ps against -1.67 ps; every endpoint within 200 ps of failing agrees within 1.6 ps,
setup and hold, at SS and FF. On B12's layout before its ECO, sign-off's timing check gave
-5.22 ps of setup and +7.37 ps of hold at FF against the report's -5.22 and +7.92 ps, and
every endpoint within 200 ps of failing agreed within 1.8 ps. Before the fix the report had
passed that failing path at +1.80 ps. Only the func mode at SS and FF was compared.

B13 and B14: repair on the same figures
---------------------------------------

The tree stage and the ECO now read the output budgets as the final report does, every
stage takes the timer setting, and the ECO times on the extraction of the base run's final
report and repairs setup too, since only a few ends are left to it. Its figures before
repair equal the final report's (B14: +12.2 ps setup, +10.8 ps hold). Hold is repaired in
the tree stage against 11 ps; the ECO's hold repair added 8 and 10 buffers on B13 and B14,
for the ends between the 5 ps of the SDC and that margin, and the hold buffers take 2.41% of
the cell area (9,844 cells).

The SRAM clock gates that overload a net after their move up the tree now go behind a
branch buffer fed from the same net as the overloaded driver, and gates and drivers whose
edges stay over 45 ps as estimated get a stronger size (B14: 4 branch buffers, 6 resized).
The credit relays leave scan inputs, a slice's included, on the register's own net. On
B13 the branch step put two branches behind later ones, which left them without load; it
now skips a net whose every load would move.

Blockage repair (``blockage_repair.tcl``, after global route) finds each net that crosses
the keep-out, an ingress SRAM or a slice in the global route, its longest run there and
its slew, and buffers at the blockage's edge where the run is over the length that 75 ps
allows with the strongest buffer (98 um on M5, 118 um on M6, 128 um on M7). On B14 it
changed nothing:

.. list-table::
   :header-rows: 1

   * - Blockage (B14, global route)
     - Data nets crossing
     - Over the limit
     - Longest run
     - Worst slew
   * - keep-out (M5 to M7)
     - 381 (and 3 clock nets)
     - 0
     - 73.9 um
     - 70.5 ps
   * - ingress SRAMs (M5 to M7)
     - 1,948 (and 28 clock nets)
     - 0
     - 33.4 um
     - 63.5 ps
   * - slices (M7)
     - 1
     - 0
     - 0.2 um
     - 36.0 ps

On B10 it mended 8 keep-out nets that global route read at up to 103.4 ps, which after
routing had read at most 67.1 ps without it; on B11's spread-out strip it took the routed
misses over blockages from 46 to 6.

The congestion map of the east strip on B14's placement (``make
kanawha_agg-congestion-image``: OpenROAD's global route of the placed DEF at the platform's
layer adjustment, drawn over the east 130 um of the die) shows the demand in the columns of
entry blocks, highest where the words turn north and south from the band, and the empty
18 um on the strip's west side:

.. image:: images/top-a0-closure-congestion.png
   :width: 300

Clock latency
-------------

The core clock reaches the top's registers 654 to 737 ps after its pin at SS (B14). Seven
BUFx24 relays of the trunk take 288 ps to the root in the band's middle, and the tree from
the root takes 300 to 320 ps to the leaves in eleven levels, several of fanout one or two,
before a clock gate's own subtree (about 150 ps for 656 flops). The slice pins arrive at
about 432 ps, 145 ps after the root, so that the slices' flops, 280 ps further inside,
balance with the top's. The trunk is common to every path and costs nothing after
reconvergence credit; the unshared part below the root costs about 5% on each side of a
path between a top register and a slice. The tree was not rebuilt in these runs, because
the worst paths after B12 no longer ran between those registers.

Sign-off
--------

A whole run of ``signoff/kanawha_agg.toml`` on B14, with ``--record`` and 6 jobs, took
2 h 36 min and signed the top off. A first run at 8 jobs was stopped by the machine's
memory limit while other runs shared it, and started again; one before it failed only
because the slack and transition rows of B10 were still listed. Excerpts::

    PASS  slack        36 of 36 items passed
        setup/func/SS pass 0.012009 ns, req1_data[296] to g_ingress[1].u_queue.input_valid/D
        output_setup/func/SS pass 0.15772 ns, ...request_ready to req0_ready
        hold/func/FF  pass 0.010799 ns, g_response[1]...g_entry[6] scan link
    PASS  electrical   13 of 13 items passed
        slew/func/SS pass 0 pins over; worst _135545_/A1 0.08606 ns (at most 0.1)
    PASS  clocks       16 of 16 items passed
        slew/func/TT pass 27.262 ps (at most 50); 0 of 49053 pins over
    PASS  ir
        drop/VDD pass 1.2296 % (at most 2.4), 8.61 mV at u_slice0
        drop/VSS pass 1.7006 % (at most 2.4), 11.9 mV at u_slice3
    PASS  power        total 730.7 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed (566,185 markers in 14 stock rules not judged)
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS kanawha_agg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off setup slack (+12.0 ps) and hold slack (+10.8 ps) equal the final report's
(+12.2 ps, +10.8 ps) within 0.2 ps. The static drop rose from B10's 1.62% and 1.10% to
1.23% and 1.70% on the 238-bump map; both stay inside the top's 2.4% share. The top
synthesizes to 96,291 cells in this run, against sign-off's ceiling of 105,000. The
project's checks on the same layout pass: flat timing, skew, cell mix (hold buffers
2.41%, SLVT 0%), the floorplan check (19 of 19), the scan flushes of both levels, the
four-state reset run and both equivalence proofs.

Weaknesses
----------

- Two ingress SRAM clock gate inputs read over 50 ps in the flow's report (53.2 and
  50.7 ps), which sign-off's clock slew checks pass; repair does not take clock nets, and
  the gate step's driver sizes do not include the pads of the SRAM clocks.
- The output registers keep global placement's chains of 2 to 5 small buffers to their
  pins, up to about 140 ps; the ports pass with them.
- About 18 um on the west side of the east strip is left empty by the blocks.
- The tree stage's clock report times the outputs with one corner's budgets a side, so its
  fast setup and slow hold rows read the outputs optimistically; the per-corner lines are
  the ones to quote.

.. image:: images/top-a0-closure.png
