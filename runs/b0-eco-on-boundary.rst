B0 ECOs on the fourth-pass slice and run B18
============================================

Revision B0 is built again on the new A0 databases, the slice of
:doc:`slice-a0-fourth-pass` and the top of run B18 (:doc:`top-a0-boundary`), with the same
ECO scripts as :doc:`slice-b0-eco` and :doc:`top-b0-eco`::

    make slice-b0 slice-b0-route-check
    make top-b0 top-b0-route-check

Goals
-----

Each B0 configuration's goals are counted again on its base layout, as sign-off's
placed_cells counts it (no fill, decap, tap cells or macros), 3% added and 2% moved,
rounded down: the slice's 48,537 cells give 1,456 and 970, the top's 201,744 give 6,052
and 4,034.

Slice
-----

The first ECO on the fourth-pass slice repaired no setup, as on the third pass, and the
transition repair's buffers took setup from +3.8 ps to -1.95 ps on the extracted B0
layout, at an SRAM write data pin. The slice's ECO now repairs setup at the slow corner
too (``eco/agg_slice.mk``)::

    eco: after hold repair 0 data pins over 75 ps, 0 clock pins over 50 ps
    eco: 29 cells added (0.06%), 29 resized, 0 moved (0.00%), 0 removed; 100 nets to route again
    eco: 0 router markers after the route
    pass  routed_setup_agg_slice_b0: setup WNS 8.97 ps
    pass  routed_hold_agg_slice_b0: hold WNS 7.23 ps

Top
---

The B0 ECO on run B18 starts far from B0's margins, because the A0 top's east strip
leaves long, slow wires::

    eco: before slow setup WNS -9.4 ps at g_response[1].u_buffer.response_data[418]$_DFFE_PP_/D
    eco: before fast hold WNS -16.2 ps at g_ingress[1].u_queue.input_valid$_DFF_P_/D
    eco: before 923 data pins over 75 ps, 56 clock pins over 50 ps

The ECO on run B14 began with few pins over 75 ps and added 271 cells. Here the
transition repair took setup to -88.0 ps, and setup and hold repair then brought it back
to -2.9 ps, with hold at +1.4 ps at FF with 10 ps, on the ECO's estimates::

    eco: 2435 cells added (1.21%), 1579 resized, 783 moved (0.39%), 0 removed; 7508 nets to route again
    eco: 46 router markers; routing again, call 1
    eco: 28 router markers after the route
    eco: the route did not close (28 router markers)

Every marker lies in the east strip's middle (25 at x 450 to 500 um, y 150 to 200 um, and
3 above it). The final report's extraction then refuses the layout, and make top-b0 fails::

    [ERROR RCX-0577] 24 faults of the layout; no parasitics are kept.

The ECO used to stop with an error when its route did not close; it now goes on, so that
the route judge reads the markers. The B0 top stands open in ``signoff/pending``
(``layout_kanawha_agg_b0``), and CI runs its ECO, judge and proof as that open item. The
ECO adds 1.21% of the cells and moves 0.39%, inside B0's 3% and 2%.

What was not run
----------------

The B0 slice's sign-off run ended in SIGNOFF PASS (29 checks): setup +9.0 ps, hold +7.2 ps
at FF with 10 ps, 29 cells added and none moved against goals of 1,456 and 970, and the
clock net check on its extraction reads 0 of 7,307 pins over 50 ps. The B0 top has no
final layout, so neither sign-off nor the project's checks of B0 (``make own-checks-b0``)
were run on it.
