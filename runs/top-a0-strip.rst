Top A0, the east strip spread out, and its B0 ECO
==================================================

Run B18 (:doc:`top-a0-boundary`) met the slice budget, but its east strip's middle (x 450
to 500 um, y 150 to 300 um, where the response words turn north and south) was crowded:
setup -9.4 ps on the flow's extraction, hold -6.2 ps at FF, core clock skew 172 ps across
the hierarchy and 57 clock net pins over 50 ps. These runs find the cause, mend it and the
three faults that came after it, and take the B0 ECO onto the result. Each ran on 8
threads from the committed scripts with the fourth-pass slice (:doc:`slice-a0-fourth-pass`)::

    make top-place top-route
    make top-route-check flat-timing slice-budget top-equivalence
    make clock-nets-kanawha_agg CLOCK_NETS_LAYOUT_kanawha_agg=.../eco/6_final.odb \
      CLOCK_NETS_SPEF_kanawha_agg=.../eco/6_final_rcx.spef

Runs B20 and B21 start from B19's placement, since their changes come after it, and each
post-route ECO listed below ran again on the same routed base.

What crowded the strip
----------------------

Read on B18's databases:

- The port placement fills each slot of a response tile to 0.7 of its width, whatever the
  strip's width. The tiles took 66.1 of the strip's 84.3 um: the strip's west 20 um held
  no cells north and south of the band (29 cells in x 439 to 457 um, y over 320 um), and
  the rest stood at 76 to 85% of the rows after repair. The same rule had left B17's
  wider strip with 70.0 of 95.8 um used, which is why widening the strip did not help.
- Of the global-route guide area in the strip's middle, 26% belongs to the entries'
  outputs into the read logic and about half to chains of repair buffers (9,471 of the
  top's 76,446 repair buffers stand there): the response words from the crossbar
  registers, each fanning out to 14 entry flops, and the read selects.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, gcell edges over capacity
     - Setup WNS at SS after the ECO, OpenROAD's / the flow's extraction
     - Hold WNS at FF after the ECO
     - Outcome
   * - B18
     - (before)
     - 10,445
     - +3.2 / -9.4 ps
     - -6.2 ps
     - see :doc:`top-a0-boundary`
   * - B19
     - tiles spread over the whole strip: slots filled to 0.566, 82.0 of 84.3 um
       (commit cac3786)
     - 2,481
     - +3.4 / +6.6 ps, with the ECO's setup margin of 15 ps; without it -5.2 ps on the
       flow's extraction
     - +11.7 ps
     - 3 clock net pins over 50 ps, worst 98.8 ps at sram_clock_branch_6/A
   * - B20
     - the feed nets of the SRAM clock branches join the drivers' sizing
     - 2,277
     - +4.1 / -3.9 ps (margin 25 ps)
     - +1.2 ps on the flow's extraction, after pads at the short branch
     - the branch still 90.0 ps; a port input register short of hold
   * - B21
     - a branch stands halfway to its feed's driver when that is over 60 um away
       (commit 9b914b6); the ECO gives back spare hold buffers (commit dc9660d)
     - 1,652
     - +8.5 / +14.5 ps
     - +10.4 ps
     - closed: 0 router markers, 0 clock net pins over 50 ps

B19. In the strip's middle the congestion report lists 1,491 global-route cells against
3,840 on B18 (the whole top: 1,867 against 4,279). The core clock's arrivals at the top's
registers at SS spread over 685 to 768 ps (B18: 680 to 841 ps), and hold met at FF before
the ECO (+11.4 ps). Flat timing after the ECO: setup +2.6 ps, hold +11.7 ps, skew across
the hierarchy 81.9 ps at SS and 52.8 ps at FF. The one clock net left over the limit fed
an SRAM clock branch that stood at its single gate, 150 um from the tree buffer (a BUFx8)
that drove it.

B20. Sizing that driver up to BUFx24 left the branch at 90.0 ps: the wire was too long.
Its ECO met a port input register, g_ingress[1].u_queue.input_valid, at -16.5 ps of hold
at FF: its clock comes 74 ps after the hold reference of the port budgets and its own
input had under 40 ps of setup, set by its longest paths from other inputs, so the ECO's
pads at the end could not go in. Padding the latest pin on the shortest path that has 40
ps of setup took it to +1.2 ps on the flow's extraction, but a read path in the strip
stayed 3.9 ps short on that extraction at a setup margin of 25 ps.

B21. With the branch halfway to its feed's driver, the routed top before its ECO has 0
of 59,681 clock net pins over 50 ps (worst 48.3 ps). The ECO's setup repair then left 168
port input registers under 10 ps (+2.7 ps), each behind up to seven hold buffers of about
40 ps at SS, while they kept +50 ps of hold at FF. The ECO now takes such buffers out
first, where every pin that they drive keeps 36 ps of hold: 1,082 buffers out, 13 cells
added, 43 resized, 1,196 nets routed again, 0 router markers. Re-estimating every wire from
the global route between those rounds had made the port registers' hold read worse, and
that variant took out 1,130, put one back and ended at +2.0 ps.

Run B21
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B18
     - B21
   * - setup WNS at SS, final report on OpenROAD's extraction
     - +3.2 ps
     - +8.5 ps (g_ingress[1].u_queue.address_error)
   * - setup WNS at SS, the flow's own extraction (route judge)
     - -9.4 ps
     - +14.5 ps
   * - hold WNS at FF (route judge)
     - -4.5 ps
     - +10.2 ps
   * - flat timing, setup at SS / hold at FF
     - -9.4 / -6.0 ps
     - +3.9 / +10.2 ps (B0's 10 ps derived: +5.2 ps)
   * - core clock skew across the hierarchy, SS / FF
     - 172.0 / 130.3 ps
     - 84.1 / 57.1 ps
   * - clock net pins over 50 ps at SS (OpenROAD's extraction of the flow's layout)
     - 57, worst 233.2 ps
     - 0 of 59,681, worst 48.3 ps
   * - slice budget, least budget less worst top part
     - 122.0 ps
     - 106.4 ps (slice_ready)
   * - hold buffers, share of cell area
     - 3.94%
     - 3.61%
   * - cells
     - 201,744
     - 197,380

The proof of the routed netlist against the RTL (``make top-equivalence``), the floorplan
check, the cell mix check, the top's scan flush and the four-state reset run pass on B21.

Sign-off of B21
---------------

``signoff run signoff/kanawha_agg.toml -j 10 --record`` on B21 took 137 min and ended::

    SIGNOFF PASS kanawha_agg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +8.1 ps at SS, hold +10.4 ps at FF, static drop
1.70% on the worst rail, clock skew 44.1 ps at the registers, 731.6 mW. The clock net
check on its extraction (``make clock-nets-kanawha_agg``) reads 0 of 59,681 pins over 50
ps, worst 48.3 ps at an SRAM write gate's clock input.

B0 ECO on B21
-------------

``make top-b0`` on B21 starts from 63 data pins over 75 ps (B18: 923). Its first version
added 416 cells, moved 4 and routed with 0 router markers, and its estimates read no
data pin over 75 ps, but sign-off's electrical check (run with ``--only`` on that layout)
read 23 at SS, up to 141 ps: nets of the new buffers detour in the east strip's mouth, one
between two buffers 5 um apart on 76 um of wire. The ECO now extracts its routed result
with OpenROAD's extractor, as sign-off does, mends the pins over the limit and routes
again, in up to four rounds (commit fcc9579). The rounds' extractions read 23, 4, 2 and
0 pins over. The ECO adds 442 cells (0.22%), resizes 369 and moves 4 (0.00%) of 197,380,
with 0 router markers. Its final report on the B0 constraints reads setup +8.5 ps at SS
and hold +6.5 ps at FF with 10 ps of uncertainty; the route judge (``make
top-b0-route-check``) reads +6.6 ps and +6.5 ps.

Sign-off's checks were run alone on it (``signoff run signoff/kanawha_agg_b0.toml --only
frozen,placement,corners,parasitics,slack,electrical,clocks,goals``): frozen, placement,
parasitics, slack, corners and electrical passed, with setup +8.8 ps at SS and hold
+6.5 ps at FF with 10 ps of uncertainty in its timer's figures, and no data pin over 75
ps. Its clocks check had not ended after 70 minutes, and the run was stopped before it and
goals gave a verdict. ``make clock-nets-kanawha_agg_b0`` on that extraction reads 0 of
59,681 clock net pins over 50 ps. The full sign-off run of the B0 top was not made.

.. image:: images/top-a0-strip.png

The picture is B21's placement (that of B19): the response tiles now fill the east strip
from the slices' edge to the pins.
