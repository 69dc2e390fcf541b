Top placement with the response buffers beside their pins
==========================================================

The trial placement missed the -43 ps target by 76 ps because each response buffer
spread over the east half of the band, so that a port's output register could sit
500 um from its pins (see :doc:`top-a0-trial-place`). These two runs give each port's
buffer a place of its own beside its pins. Both ran on the routed slice's views of
:doc:`slice-a0-first-pass`, with ideal clocks and wires estimated from placement.

Floorplan change
----------------

The ingress queues need only 1,450 um2 of cells, while each port's response buffer needs
about 4,700 um2 with its logic. The west strip was narrowed from 60.48 to 44.93 um,
which still leaves 16 um of rows between its two SRAM columns, and the east strip was
widened from 60.41 to 75.96 um. The outline, the band, the channels and the keep-out are
unchanged. Each quarter of the east strip (72.7 x 110 um) takes the buffer of the port
whose pins lie beside it. The regions guide global placement only and are released
before legalization, so that repair and the clock tree may use every row.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells guided into each quarter
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - B1
     - the buffer's own cells and the read multiplexer (about 14,700)
     - -689.8
     - -60,248
     - 735
   * - B2
     - as B1, with the logic of the counts, selects and clock-gate enables and the
       output logic up to the pins (about 15,450)
     - -30.2
     - -74.6
     - 3

Run B1 kept the output registers beside their pins but left the inverter after each
register's QN, and the logic of the counts, outside the regions. Global placement keeps
other cells out of a region, so those cells were pushed up to 500 um away and every
output went out and back::

    Startpoint: g_response[0].u_buffer.response_data[18]$_DFF_P_  (468.9, 434.7) um
    Endpoint:   resp0_data[18]                                    (528.5, 437.0) um
       51.3   QN of the output register
      621.0   output inverter _101442_, after 15 repeaters
     1175.8   resp0_data[18], after 17 more
     -689.8   slack (VIOLATED)

Run B2 takes the whole logic cone of each buffer into its region, except the entries'
data, which comes from the response crossbar in the band. Every response output now
meets. The three endpoints that miss are in the ingress credit counters of port 3, where
the head of another port's queue decides through an adder chain whether a credit is
spent::

    Startpoint: g_ingress[0].u_queue.head_entry[292]$_DFF_P_
    Endpoint:   g_ingress[3].u_credits.credits[3]$_DFF_P_
      265.6   address decode, then fanout of 10 to 20 over six repeaters
      816.8   four full adders of the credit count
      -30.2   slack (VIOLATED)

Results
-------

Run B2, commit ead3e96: WNS -30.2 ps, TNS -74.6 ps at SS with OCV derates and
uncertainty, within the -43 ps target. Cell area 32,780 um2 without the macros, 68% of
the core with them. The floorplan check passes all 19 of its items (strips 44.928 and
75.960 um, channels 11.592 um, keep-out 50 x 40 um with its east edge 4.5 um west of the
band's middle, 16 chains of 94 to 4,061 flops of the top). The scan corridors put 5 to 11
flops on each chain's way between the south scan pins and its slice, and the scan links,
which missed by up to 123 ps in the trial placement, no longer show among the failing
endpoints.

Not checked here: the clock tree, routing and the slice's views of its second pass.

.. image:: images/top-a0-east-strip.png
