Top with 16 pull credits and 15 buffer entries a port (run B22), and its B0 ECO
===============================================================================

With 15 pull credits and 14 response buffer entries a port for the 16-edge credit loop of
the pull capture stage, a port that pulls every cycle was served 15 pulls in 16 cycles,
its queue grew by a request every 16 cycles, and after about 1,000 cycles every pull
took about 80. The bench's ``test=pull_stream`` (1,200 pulls on port 0, one an edge)
fails on that RTL at the sixteenth pull::

    BENCH FAIL at 151.052 ns, core cycle 178: pull_stream: pull 15 (chunk 00f) accepted on
    stream edge 15 (cycle 161) shows resp0_valid 16 cycles after acceptance, expected 15

Commit 87365c7 gives each port 16 credits and 15 entries, one credit for each edge of the
loop and one place for each credit. The fifteenth entry had not routed on runs B16 and B17
(:doc:`top-a0-boundary`), before the response tiles were spread over the east strip's
whole width (run B19, :doc:`top-a0-strip`). Run B22 lays the top out again on that RTL
with the fourth-pass slice, whose layouts are unchanged (same final DEFs as in
:doc:`release-1.1`), and takes the B0 ECO onto it. Each step ran from the committed
scripts, 8 threads for the top's flow and 4 for the ECOs::

    make top-place top-route top-b0
    make top-route-check top-b0-route-check top-equivalence top-b0-equivalence
    make floorplan-check own-checks own-checks-b0 slice-budget clock-insertion

``make own-checks-b0`` stopped at its flat timing (below); its cell mix, scan flush,
reset and slice budget steps were then run one by one, and passed.

Run B22
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B21
     - B22
   * - cells at synthesis
     - 101,128
     - 103,251
   * - response tiles, slot fill and width used
     - 0.566, 82.0 of 84.3 um
     - 0.595, 81.4 of 84.3 um
   * - congested global-route cells in the final congestion report (strip's middle)
     - 1,652
     - 2,529 (2,200 in x 450 to 500 um, y 150 to 300 um)
   * - detailed route markers by iteration
     - 0 at the end
     - 20,168, 4,821, 1,840, 934, 531, 1, then 0
   * - placed cells after the post-route ECO
     - 197,380
     - 203,946
   * - route judge after the post-route ECO (flow's extraction): setup / hold
     - +14.5 / +10.2 ps
     - +8.48 / +4.52 ps
   * - flat timing, setup at SS / hold at FF
     - +3.9 / +10.2 ps
     - +3.9 / +2.3 ps
   * - core clock skew across the hierarchy, SS / FF
     - 84.1 / 57.1 ps
     - 79.2 / 47.6 ps
   * - slice budget, least budget less worst top part
     - 106.4 ps (slice_ready)
     - 123.4 ps (slice_ready)

The fifteenth entry routes: the strip's middle is more crowded than on B21 (half as many
congested cells again), and detailed routing closed it in seven iterations.

Flat timing of the first post-route ECO read setup -45.2 ps at SS on the raw core reset
into u_slice1's reset synchronizer, behind 827 ps of BUFx3 and BUFx4 buffers from the
pin. The top times that path against the slice's timing view, whose setup at the reset
pin holds the slice's clock insertion, and read +210 ps there, so repair left it. The
post-route ECO now sizes up every buffer of the raw reset's tree (commit c6d3cd8)::

    eco: 21 of 21 buffers on the raw core reset sized up
    eco: 16 cells added, 39 resized, 2 removed, 13 moved; 121 nets to route again
    eco: 0 router markers after the route

and flat timing then reads setup +3.9 ps at SS. Its hold at FF is +2.3 ps with the 5 ps of
A0, at the port input register g_ingress[2].u_queue.input_valid, which is clocked about
75 ps after the port budgets' reference pin at FF and 80 ps before it at SS. Its short
paths from the port come through the address check's OR tree, whose pins have 22 to 40 ps
of setup, so the ECO's pads, which want 40, leave it. The own check that derives B0's
hold from the A0 layout therefore reads -2.7 ps (``signoff/pending``); the B0 ECO pads
it, and ``make flat-timing-b0`` judges the B0 hierarchy.

B0 ECO on B22
-------------

The first ECO on B22 ran the scripts of run B21's B0 ECO. Its hold repair left the same
port input register at -5.0 ps with 10 ps of uncertainty (RSZ-0064), and once extracted
-11.2 ps; its transition round's route stopped at 306 markers in the east strip's middle.
The ECO now pads the ends that hold repair leaves short, on each short path in front of a
pin with 30 ps of setup, in every round, and repairs setup again after each round's
transition repair (commit 9668634)::

    eco: before fast hold WNS -5.0 ps at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: before 168 data pins over 75 ps, 0 clock pins over 50 ps
    eco: after hold repair 12 pad buffers on ends short of hold, 1 left for want of setup slack
    eco: after hold pads slow setup WNS 1.4 ps at g_ingress[2].u_queue.address_error$_DFF_P_/D
    eco: after hold pads fast hold WNS 3.8 ps at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: 0 router markers after the route
    eco: extracted, round 1 35 data pins over 75 ps, 0 clock pins over 50 ps
    eco: 354 router markers; routing again, call 1
    eco: 0 router markers after the route of round 1
    eco: extracted, round 2 11 data pins over 75 ps, 0 clock pins over 50 ps
    eco: extracted, round 2 slow setup WNS 3.1 ps at g_ingress[2].u_queue.address_error$_DFF_P_/D
    eco: extracted, round 3 2 data pins over 75 ps, 0 clock pins over 50 ps
    eco: extracted, round 4 slow setup WNS 0.6 ps at g_ingress[2].u_queue.address_error$_DFF_P_/D
    eco: extracted, round 4 fast hold WNS 0.3 ps at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: extracted, round 4 2 data pins over 75 ps, 0 clock pins over 50 ps
    eco: 0 router markers after the route of round 4
    eco: 755 cells added (0.37%), 610 resized, 17 moved (0.01%), 0 removed; 2099 nets to route again

Setup repair keeps 6 ps in hand (commit b1e1e73). The final report, on OpenROAD's
extraction, reads setup -1.12 ps at SS at g_ingress[2].u_queue.address_error and hold
+6.26 ps at FF with 10 ps; the route judge, on the flow's own extraction, reads -6.19 ps
and +6.47 ps, and ``make flat-timing-b0`` -6.8 ps and +6.5 ps. The two port registers
input_valid and address_error of port 2 share the address check's OR tree: input_valid's
short paths run through it, address_error's long ones too, and with B0's 10 ps the pair
keeps about 23 ps between setup and hold. A pad (BUFx2, RVT) on the tree costs about 26 ps
of setup at SS and gives about 11 ps of hold at FF, so no split leaves both ends a margin.
The setup miss is listed in ``signoff/pending`` (routed_setup_kanawha_agg_b0).

Other settings were tried on the same base and left. Taking up the wires of only the nets
at the router markers, after the routing calls, left more markers (790). Pads on only
the shortest path of each end took that end from -5.0 to -1.3 ps in six rounds on the estimates, and LVT
pads wherever setup had 22 ps still cost address_error its setup (+0.3 ps on the
estimates), and that run's route left over 200 markers after three calls, so it was
stopped while it routed the whole level again. The round with 30 ps and RVT pads without
the setup margin ended at setup -0.53 ps and hold +1.67 ps in its final report.

In the ECO's own two-corner timing the port input register read -2.3 ps of hold at FF
after the first rounds, on a path through the OR tree's slowest branch (req2_data[309] to
[311]), which has no pin with 30 ps of setup to give; timed with the fast corner alone,
as sign-off times it, the same path read +0.7 ps on the first round's extraction. The
fallback that routes the whole level again from its guides (ECO_FULL_ROUTE) was not
needed on this run; on the stopped LVT run it started and did not end.

Goals. The B0 configuration's goals now come from B22's 203,946 placed cells, 3% added
and 2% moved, rounded down: 6,118 and 4,078. Against run B21's base they would have been
5,921 and 3,947, where the configuration had kept B18's 6,052 and 4,034.

Sign-off
--------

The slices' layouts are those of release 1.1 (same final DEFs), and their sign-off runs
were made again because the bench changed: ``agg_slice`` passed 28 checks and
``agg_slice_b0`` 29, with the same setup, hold and drop figures as in release 1.1 (+8.5
and +9.0 ps, +12.2 and +7.2 ps, 0.329%) and ``make clock-nets-NAME`` on their extractions
reading 0 of 7,307 pins over 50 ps (worst 45.0 ps).

The A0 top's whole run (``signoff run signoff/kanawha_agg.toml -j 14 --record``) had
not ended when this record was written. 82 minutes in, two of its checks had failed::

    FAIL  electrical   12 of 13 items passed, 4899 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: resp0_ready
    FAIL  slack        34 of 36 items passed, 4928 s
            fail hold/func/FF: -0.00324 ns (at least 0), req2_data[298] to g_ingress[2].u_queue.input_valid$_DFF_P_/D; 1 of 111602 endpoints miss, by 0.00324 ns in all
            fail hold/shift/FF: -0.00324 ns (at least 0), req2_data[298] to g_ingress[2].u_queue.input_valid$_DFF_P_/D; 1 of 111602 endpoints miss, by 0.00324 ns in all

and lock, design, size, structure, placement, bench, coverage, equiv, mutants, rtl,
crossings, gatesim, grid, parasitics, corners, macros, power and (at 6,574 s) drc had passed. The port resp0_ready drives
two logic cells and two buffers directly: timing repair put them on the port's net, and
no step puts a buffer back. The hold miss is the port input register above. Sign-off
counts the input's external delay from a clock arrival of 441.4 ps at FF and the register
takes its clock at 517.3 ps, with 5 ps of uncertainty and 5.3 ps of hold, so the data,
at 524.3 ps, is 3.2 ps short. The flow's final report and the post-route ECO read that
end at +4.52 ps, since their SDC counts the input budgets from a reference pin that
sign-off does not take; the ECO applies sign-off's output budgets but not its input
ones.

The B0 top's checks were run alone (``--only
frozen,placement,parasitics,slack,corners,electrical,goals``) beside the A0 top's run.
Frozen (6 of 6) and placement (4 of 4) passed, and the run was stopped before the others
ended, when free memory fell under 6 GB: the A0 top's first whole run had been killed by
the out-of-memory killer (at 12.5 GB) beside these checks, a B0 ECO trial and the
project's checks of B0. The whole sign-off run of the B0 top has not been made. On its own final layout, OpenROAD's extraction at SS reads
no data pin over 75 ps, and ``make clock-nets-kanawha_agg_b0`` on it reads 0 of 62,639
clock net pins over 50 ps (worst 44.0 ps).

.. image:: images/top-a0-credits.png

The picture is B22's placement: the response tiles fill the east strip, now with fifteen
entries a bit.
