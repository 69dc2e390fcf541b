Top A0, first pass from placement to GDS
========================================

These runs took the top through the clock trees, global and detailed routing, fill and
GDS, on the placement of :doc:`top-a0-east-strip`. Run B3 used the first pass's slice
views; run B4 used the views of :doc:`slice-a0-second-pass`, the response buffer with
its output register on an enable, and chains ordered by clock gate. Run B5 repeats B4
with the M8 and M9 mesh at 6 um a rail, so that every bump of the specification's map
stands on crossings of its rail (a mesh at 21.6 um left 166 of 238 VDD bumps with no
crossing in their feed area). Both ran on 6 or 8
threads (``make top-place top-route``); the top's whole flow takes about 15 minutes.

Clock tree
----------

The core clock runs on a trunk of seven BUFx24 relays from its pin under the west strip
north between the ingress SRAM columns and east along the band to a root at
(248.6, 221.0) um, midway between the four slice clock pins. The floorplan check reads
174.9, 174.4, 174.9 and 174.4 um from the band middle to the four pins. The tree builder
starts from the pin, passes the trunk, which is kept as placed, and builds the rest below
the root through every clock gate. A first try that named only the root's net as the
net to build left the nets behind the clock gates unbuilt, so that a gate drove 656
flops with an edge of 10 ns; that try was stopped at the tree.

The builder balances the slice pins against the top's flops with the slices' clock
insertion in their views. In run B4, after routing, at SS::

    report: core_clk slow top register latency 736.0 to 809.2 ps, mean 750.4 ps, 48682 pins
    report: core_clk slow arrival at the slice clock pins u_slice0 to u_slice3: 475.3 480.0 483.4 478.8 ps
    report: slowest edge 39.2 ps at a register clock pin

The slices add 259 to 281 ps inside, so their flops are clocked 735 to 764 ps after the
edge. Flat timing across the hierarchy reads a core-clock spread of 116.7 ps at SS and
85.0 ps at FF over all 69,602 flops and 360 SRAM clock pins (limit 120 ps); in B5,
112.7 and 89.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B3 (d1035df)
     - B4 (39d8bec)
     - B5
   * - placed WNS, ideal clocks (ps)
     - -30.2
     - +8.6
     - not read
   * - setup WNS after the tree and its repair (ps)
     - not read
     - +0.5
     - not read
   * - hold buffers
     - 42,581 (9.42% of cell area), 28,524 of them on scan inputs
     - 14,016 (3.24%), 308 on scan inputs
     - 13,480 (3.08%)
   * - global route overflow
     - 1,062 tracks on 1,050 gcell edges
     - 1,971 tracks on 1,956 gcell edges
     - not read
   * - router DRC markers
     - 0
     - 0
     - 0
   * - setup WNS / TNS, routed, SS (ps)
     - -365.5 / -11,095
     - -113.3 / -3,134 (flat timing)
     - -106.9 / -2,781 (flat timing)
   * - hold WNS, routed, FF (ps)
     - -24.3
     - -24.1 (flat timing)
     - -20.8 (flat timing)
   * - core-clock spread across the hierarchy, SS / FF (ps)
     - not read
     - 116.7 / 85.0
     - 112.7 / 89.6
   * - standard cell area (um2)
     - 36,047
     - 33,801
     - 33,785
   * - GDS
     - merge failed (no slice GDS given)
     - 6_final.gds, 410 MB
     - 6_final.gds, 405 MB

B3's worst setup path was the enable of the response output register's clock gate:
resp_ready arrives 400 ps after the flops' mean clock arrival, but the gate is clocked
about 150 ps earlier, so its enable check missed by 365 ps. The output register now
takes an enable (review row L2). B3's hold buffers were mostly on scan inputs between
flops behind different clock gates; B4 orders each chain by gate group (row L3).

B4's failing setup endpoints, with the constraints read again after the tree as the
sign-off does (B5's are of the same kinds)::

    3   -112.2  resp1_data[*]                           output register to pin
    33  -101.2  g_response[*].u_buffer.response_data    read multiplexer and load enable
    4    -68.2  g_ingress[*].u_queue.request_ready
    14   -34.6  g_response[*].u_buffer.read_select
    40   -33.5  g_response[*].u_buffer.g_entry[*].stored_word
    175   -6.0  g_ingress[*].u_queue.input_entry

The response paths are the east strip's: global routing found its quarter regions
crowded (2,000 tracks of overflow, against 1,000 in B3), and the output enable now adds
a fanout of 656 from resp_ready. The hold misses at FF are scan links between flops of
one entry, at most -24.1 ps::

    Startpoint: g_response[2].u_buffer.g_entry[10].stored_word[11]$_DFF_P_
    Endpoint:   g_response[2].u_buffer.g_entry[10].stored_word[64]$_DFF_P_  (SI)
      -19.4   slack (VIOLATED)

The scan flush passes on the routed netlist (16 chains of 926 to 5,806 flops, the
slices' chains included, 0 mismatches), as does the four-state reset run (every
control output known from the third edge). The SRAM clock lead, which flat timing reads
at every SRAM pin, misses at the top's ingress SRAMs, which are clocked up to 20.4 ps
behind their flops (DR-9 is met only inside the slice, at SS).

Not done here: setup and hold repair of the last misses by ECO, the ingress SRAMs' clock
lead, and the routed top's equivalence proof, whose result the run table gives.

.. image:: images/top-a0-first-pass.png

Sign-off run
------------

A whole sign-off run of both modes (``signoff run signoff/kanawha_agg.toml -j 4``) was
started on run B5's layout, with the bump map of the specification as the feed points of
the static drop. The lines below are those of the checks that had ended when this record
was written; routing, DRC, levels, goals and record were still running, and have no
verdict here::

    PASS  lock, design, size, structure, placement, grid, coverage, bench, parasitics,
          corners, power, macros, gatesim (22 of 22 items), exceptions, clocks (16 of 16),
          sdc (23 of 23), constrained (19 of 19), mutants, lvs (7 of 7)
    FAIL  crossings    the raw resets reach the slices' reset pins, which are no flip-flops;
                       no configuration transfer at the top's ring node
    FAIL  equiv        16 of 4276 macro inputs differ from the synthesised netlist:
                       u_slice3/scan_in[0] ... (the stitched scan inputs of the slices)
    FAIL  rtl          the same 16 pins against the RTL
    FAIL  electrical   slew/func/SS: 484 pins over; worst rebuffer162980/A 0.2631 ns
    FAIL  slack        setup/func/SS: -0.10815 ns, g_response[3].u_buffer.credit_return
                       to g_ingress[3].u_credits.credits[4]; 140 of 150239 endpoints miss
                       hold/func/FF: -0.021586 ns, scan links inside response entries;
                       49 of 101050 endpoints miss
    FAIL  ir           drop/VDD: 3.0297 % (at most 2.4), 21.2 mV at u_slice1
                       drop/VSS: 3.1794 % (at most 2.4), 22.3 mV at u_slice3

The crossings, equiv and rtl misses are faults of the configuration, which now names the
slices' reset pins as a crossing of their own, drops the top's non-existent configuration
transfer, and lists the slices' scan inputs among the ports that layout rewires; those
three checks have not been run again. The setup miss is a new kind: the credit returned
by a response buffer in the east strip crosses the die to the ingress credit count in the
west strip within one cycle. The drop sits at the slices' supply pins, which the top's
M7 straps reach only every 10.8 um. Every miss stands in ``signoff/pending``.
