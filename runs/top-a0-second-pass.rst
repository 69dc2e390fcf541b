Top A0, second pass: credit relays, SRAM clock lead, supply straps, wider east strip and ECO
==========================================================================================

These runs start from the misses of :doc:`top-a0-first-pass` (run B5): setup at SS on the
credit return across the die, hold at FF on scan links in the response entries, 484 pins
over the transition limit, static drop over the top's share at the slices' supply pins,
and the ingress SRAMs clocked behind their flops. Every run is ``make top-place
top-route`` on 8 threads, each in a work folder of its own (``TOP_WORK``), on the slice
views of :doc:`slice-a0-second-pass`; the slice was rebuilt from the same sources first and
its layout is unchanged. Timing figures are the flow's final report at SS (setup) and FF
(hold) on extracted parasitics, unless a line says otherwise.

Sign-off run again on B5
------------------------

The checks that the first whole run left failed on configuration faults, or that had not
ended, were run again on B5's layout (``signoff run signoff/kanawha_agg.toml --only
crossings,equiv,rtl,levels,routing,drc,ir``, and equiv and rtl once more after the fix
below)::

    crossings   6 of 7 items passed, 348 s: nothing fails under its pending row
    equiv       first run: [[inserted]] ports: u_slice*/scan_in* matches no port of the
                final netlist
    equiv       6 of 7 items passed, 117 s (after the fix): nothing fails under its row
                note: compared only with scan_en = 0, u_slice*/scan_in* = 0
    rtl         6 of 7 items passed, 197 s (after the fix): nothing fails under its row
    routing     PASS, 6 of 6 items, 3985 s
    ir          2 of 3 items passed, 3258 s: nothing fails under its pending row
                (VDD 0.74%, VSS 0.72%)

``[[inserted]]`` names ports of the final netlist only, so the slices' scan inputs, which
layout drives from the top's stitched flops, now stand in its ``hold`` list at 0: the
slices read them only in shift. The three rows left the pending list.

The static drop of this partial run is not a verdict: its power file gives each of the
four slices 0 W (``"u_slice0" "0.0"`` in ``ir/VDD.tcl``), while the whole run of the
first pass, which read 3.03%, ran the power check first. The ir row stays listed until a
whole run measures it again.

DRC had run 338 of its 477 windows when this record was written. Its markers so far are of
rules that sign-off counts as the stock flow's own (via arrays under wide straps,
``V5.M6.AUX.2`` and ``V7.M8.AUX.2``, and the cells' ``LIG`` and ``GATE`` rules) and of
``GCUT.AUX.1`` and ``M4.W.5``, which it does not; its verdict is in the table of the
README once it ends.

Runs
----

B6
  Three changes on B5. The M7 straps over the slices stand 2.7 um apart in the slice's
  macro grid, against 10.8 um over the die: the routed B5 held no signal on M7 over a
  slice, and this doubles and more the M6-M7 and M7-M8 cuts over each slice (990 to 1,980
  M6-M7 and 450 to 900 M7-M8 on u_slice1 at a 5.4 um trial; 2.7 um is the run's). The
  ingress SRAM clock gates move up the tree after it is built (``sram_clocks.tcl``), one
  level a round, until the SRAM pins lead their flops by 31 ps, with pad buffers where a
  move overshoots 39 ps: leads of -17.7 to 8.0 ps became 31.1 to 48.2 ps as estimated at
  the tree. The credit return relays (``credit_relays.tcl``) found their loads behind
  buffers that timing-driven placement had put beside the register, and built nothing.

  Routed: 0 router markers, setup WNS -150.7 ps and TNS -1,259 ps (B5: -106.9 and
  -3,201 in the same report), hold WNS -16.7 ps and TNS -90 ps (B5: -20.8 and -328), 401
  transition misses in the flow's count (B5: 590). The worst setup paths::

      4  -150.7  g_ingress[*].u_queue.request_ready        from the core reset's stage
      3   -42.9  resp2_data[*] and the other ports' data    output register to pin
     33   -20.0  g_response[*].u_buffer.g_entry[*].stored_word
      5   -10.1  g_response[*].u_buffer.response_data
      1    -8.0  g_response[*].u_buffer.credit_return

  The core reset's synchronizer stood at (407, 261) um, pulled east by the response
  buffers that it closes, 364 um from the ingress ports' ready registers.

ECO trials
  ``eco.tcl`` repairs the routed top with its extracted parasitics, places only new and
  resized cells, and routes the nets they touch again. On B5 with setup repair it added
  2,605 cells and resized 5,386, most in the east strip; the incremental route left 1,022
  markers after 20 rounds, and a route of every net from the updated guides 2,027. Setup
  repair is therefore off by default. On B6, transition and hold repair alone added 1,968
  cells and resized 749, and the incremental route stopped at 48 markers, where the count
  no longer fell; the script now routes again with the marked nets' wires taken out, up to
  twice. In the hold repair, the ends that missed were mended in seven passes (106
  buffers); the next passes put 1,226 more buffers on ends that setup kept under the
  11 ps margin, so the repair now stops at ten passes.

B7
  B6 with the credit relays found through the placement's buffers (7 or 8 BUFx12f relays
  a port over 421 to 519 um) and the core reset's registers guided to the band's middle.
  Global route after the repair of that stage failed: ``GRT-0232``, up to 148% of the
  tracks near (468.5, 210.9) um in the east strip, where the response words turn north
  and south from the band.

B8
  B7 with the east strip widened from 75.96 to 87.48 um (20 steps of 0.576 um), a die of
  540.144 x 442.16 um (1.22:1), and the keep-out held where it stood against the slices.
  Routed with 0 router markers, but setup WNS -225.0 ps and TNS -44,987 ps: from its new
  place in the band's middle, the core reset's last stage reached the ingress ports' ready
  registers and SRAM clock gate enables through strings of small buffers (about 900 ps).
  The guide for the reset was taken out again. The ECO on B8 was stopped at 1,803 markers
  in its route, with the 1,332 hold buffers above in it.

B9
  B8 with the M9 straps moved by 2.76 um, so that the bumps of the wider die, centred as
  the map draws them, stand on 3 x 3 crossings again (at the old offset, 1,512 feed points
  a rail of 252 bumps; now 2,226 for VDD and 2,268 for VSS). Stopped after placement, when
  B8's reset paths were read.

B10
  B9 without the reset guide, the candidate of this pass: the sources of commit 3fcd51d
  and the next two, whose ECO settings ran on it as ``make kanawha_agg-eco`` (the ECO's
  defaults are those of that run).

Run B10 and its ECO
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B5 (first pass)
     - B10 routed
     - B10 after the ECO
   * - setup WNS / TNS at SS, flow's final report (ps)
     - -106.9 / -3,201
     - -90.4 / -581
     - -95.6 / -1,958
   * - hold WNS / TNS at FF (ps)
     - -20.8 / -328
     - -3.0 / -3.0
     - -1.3 / -1.3
   * - transition misses in the flow's count
     - 590
     - 213
     - 74
   * - router markers
     - 0
     - 0
     - 0
   * - global route overflow before detailed routing
     - not read
     - 4,712 tracks on 4,492 gcell edges; tightest 111% at (468.5, 206.3) um
     - (incremental)
   * - cells / standard cell area (um2)
     - 33,785 um2
     - 189,247 / 33,489
     - 189,498 / 33,498
   * - hold buffers (share of cell area)
     - 3.08%
     - 2.40%
     - 2.39% (10,236 cells)
   * - core-clock top register latency at SS (ps)
     - 736.0 to 809.2 (B4)
     - 686.7 to 768.6
     - 686.7 to 767.7

The ECO (``eco.tcl`` at its defaults) found 129 nets over the transition limit, inserted
247 buffers in 217 nets and resized 255 cells, and found 8 ends that missed hold and put
4 hold buffers on them; 679 nets were routed again. The first call of the router stopped
at 1,295 markers; the second ended at 0. Setup got worse by 5 ps (TNS by 1,377 ps) on the
new wires of the east strip.

Flat timing across the hierarchy on the ECO's netlist and parasitics (``make
own-checks``)::

    FLAT func slow setup_wns_ps=-98.5 setup_tns_ps=-1857.0 hold_wns_ps=20.9 hold_tns_ps=0.0
    FLAT func fast setup_wns_ps=145.6 setup_tns_ps=0.0 hold_wns_ps=-1.3 hold_tns_ps=-1.3
    FLAT shift slow setup_wns_ps=3921.7 setup_tns_ps=0.0 hold_wns_ps=20.9 hold_tns_ps=0.0
    FLAT shift fast setup_wns_ps=4450.4 setup_tns_ps=0.0 hold_wns_ps=-1.3 hold_tns_ps=-1.3
    PASS skew func slow: core_clk spread 88.1 ps over 69602 flops and 360 SRAM clock pins
    PASS skew func fast: core_clk spread 64.4 ps over 69602 flops and 360 SRAM clock pins
    FAIL SRAM offset func slow: 360 SRAM clock pins 30.3 to 45.2 ps ahead of their flops
    FAIL SRAM offset func fast: 360 SRAM clock pins 16.1 to 29.5 ps ahead of their flops

The scan flushes of both levels, the four-state reset run, the cell mix of the top
(hold buffers 2.39%), the floorplan check and the equivalence proofs of the synthesized
and the ECO's netlist against the RTL pass.

The worst setup path is now a port output: ``g_response[2].u_buffer.response_data[58]``
to ``resp2_data[58]``, 453 ps from the register's clock-to-output to the pin, against the
output budget of 340 ps outside; the register stands away from its pin in the strip.
The credit returns no longer miss. The next pass should hold each port's output register
beside its pins and repair setup before detailed routing rather than after it.

.. image:: images/top-a0-second-pass.png

Sign-off run on B10
-------------------

The sign-off command ran on the ECO's layout in two parts, since the top's power, drop and
levels checks read the slice's own whole run, which was made again first on this machine:
``signoff run signoff/kanawha_agg.toml -j 4 --only`` with every check but power, ir,
levels and drc, then power, ir and levels once the slice's run had ended. DRC, which took
2 h 28 min on B5 (PASS: 3 of 3 items, 515,553 markers in 15 rules that stock blocks break
too and that it does not judge), was not run on B10. Lines of the checks that had ended
when this record was written (``build/signoff/top_b10``)::

    PASS  lock, design, size, structure, placement, coverage, bench, grid, rtl,
          gatesim (22 of 22), macros (11 of 11), crossings (6 of 6), parasitics,
          corners (11 of 11), mutants
    OPEN  electrical   slew/func/SS: 43 pins over; worst load_slew210503/A 0.2067 ns
                       (at most 0.1); TT 8 pins, FF 2 pins; the same in shift
    OPEN  slack        setup/func/SS: -0.034317 ns,
                       u_response_crossbar.g_port[3].response_register[63] to
                       g_response[3].u_buffer.g_entry[1].stored_word[63]; 65 of 150239
                       endpoints miss, by 0.7567 ns in all
                       output_setup/func/SS: -0.047714 ns, response_data[270] to
                       resp0_data[270]; 2 of 2694 endpoints
                       hold/func/FF and hold/shift/FF: -0.001674 ns, one scan link in
                       g_response[2].u_buffer.g_entry[12]; 1 of 101050 endpoints

Later in the same run exceptions, clocks and SDC passed as well; routing, LVS and
constrained had not ended when this record was written, so B10 has no whole-run verdict. Sign-off's setup
slack (-34.3 ps, and -47.7 ps at the outputs) is narrower than the flow's own report
(-95.6 ps), which reads the port budgets differently; both stand in ``signoff/pending``.

The slice's whole run was made again on this machine on its unchanged layout and ends
in SIGNOFF PASS (28 checks passed; setup slack +12.8 ps, hold +13.5 ps), as in
:doc:`slice-a0-second-pass`. The top's power, ir and levels checks then ran on it
(``--only power,ir,levels``, ``build/signoff/top_b10_ir``)::

    PASS  power        4 of 4 items passed, 1316 s      power_mw=732.45
    PASS  ir           drop/VDD 1.62% (11.4 mV), drop/VSS 1.10% (7.7 mV), at most 2.4%,
                       on the 2,226 and 2,268 feed points of the bump map, with each
                       slice at its own run's 160.3 mW
    PASS  levels       1 of 1 items passed

The drop of B5 (3.03% and 3.18%) is down to 1.62% and 1.10%, with the M7 straps over the
slices four times as dense; the row left the pending list.
