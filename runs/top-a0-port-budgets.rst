Post-route ECO with sign-off's port budgets (run B23)
=====================================================

The whole sign-off run of the A0 top of run B22 (:doc:`top-a0-credits`) failed two checks:
electrical, on port_buffers (the input resp0_ready meets logic with no buffer between),
and slack, on hold at FF, -3.24 ps with 5 ps of uncertainty from req2_data[298] to port
2's input register g_ingress[2].u_queue.input_valid. The flow's final report and the
post-route ECO had read that end at +4.52 ps.

Run B23 keeps B22's routed base (the same ``6_final`` of the base flow variant) and runs
the post-route ECO again with the changes below, from the committed scripts, 8 threads::

    make kanawha_agg-eco
    make top-route-check top-equivalence own-checks

Cause of the hold miss
----------------------

Sign-off counts each port budget from the register whose clock arrival, midway between
early and late, lies nearest the mean of its registers at the corner being timed, and it
times each corner in a session of its own. The SDC's own reference pin is chosen once
with both corners loaded, and lies nearest the mean at the worse of the two. On B22 the
early arrival of the SDC's pin at FF stood 7.8 ps after sign-off's (441.4 ps), so the flow
read that hold 7.8 ps better. The post-route ECO set the output budgets as sign-off
counts them, but kept the input budgets of the SDC.

Timed with sign-off's pins (a probe on B22's ECO result and OpenROAD's extraction of it),
that end reads -3.02 ps, against sign-off's -3.24 ps. Its short paths come from a dozen
address bits through the address check's OR tree, which also feeds the address_error
register; the bits with the least setup (req2_data[309] to [311], 12 to 15 ps at SS)
have 11 ps of hold to spare, and the short ones (req2_data[297] to [300], [305] to [308],
[291] and [292]) have 31 to 63 ps of setup on their own branches.

Changes
-------

- Port budgets as sign-off counts them (commit 368ccaf,
  ``flow/kanawha_agg/output_budgets.tcl``). Input delays keep a reference pin, sign-off's
  pin of the slow corner for setup and of the fast corner for hold; output delays are set
  as plain numbers for each corner from sign-off's pin, as before from the SDC's. A first
  try set the inputs as plain numbers too, which holds one corner's arrival at both: the
  ECO then read setup at FF -85 ps and hold at SS -254 ps on paths that meet, and was
  stopped. The final report uses the same procedures and writes the slow corner's setup
  and the fast corner's hold on OpenROAD's extraction for the route check
  (``6_report_extracted.json``).
- A buffer for each port that repair left meeting logic
  (``flow/common/port_buffers.tcl``, commit 84e4f54). On B22's ECO result it finds
  resp0_ready alone, with the same two gates that sign-off named.
- Hold pads once a path in each round, without estimating every wire again, and rounds
  of extraction after the route (ECO_EXTRACT_ROUNDS = 3). With the estimates of the
  global route taken after the first pad, the ECO read the register at +9.2 ps where the
  extracted result read -3.0 ps, and stopped padding.
- Pads aim at 10 ps (ECO_PAD_GOAL), so that B0's 10 ps of uncertainty finds the ends met,
  where setup has 40 ps to give. A try at 30 ps put pads at pins with 31.7 and 32.4 ps of
  setup, and the extracted result read setup -2.4 ps: a BUFx2 pad costs 26 to 34 ps at SS
  there.

ECO log (``6_0_eco.log``)::

    eco: before fast hold WNS -14.1 ps, TNS -14.1 ps, worst at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: 21 of 21 buffers on the raw core reset sized up
    eco: 14 pad buffers on ends short of hold, 1 left for want of setup slack
    port buffers: resp0_ready meets _117995_/B remap174577/A1; a buffer goes in front of them
    eco: 28 cells added, 53 resized, 2 removed, 13 moved; 203 nets to route again
    eco: 0 router markers after the route
    eco: extracted, round 1 fast hold WNS -2.9 ps, TNS -2.9 ps, worst at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: round 1: 10 pads, 0 router markers after the route
    eco: extracted, round 2 slow setup WNS 3.7 ps, TNS 0.0 ps, worst at g_response[0].u_buffer.response_data[325]$_DFFE_PP_/D
    eco: extracted, round 2 fast hold WNS 1.7 ps, TNS 0.0 ps, worst at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: 24 pad buffers in all, 2 ends left short for want of setup slack

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B22
     - B23
   * - route judge: setup at SS / hold at FF
     - +8.48 / +4.52 ps (flow's extraction, SDC's reference pins)
     - +3.89 / +1.96 ps (OpenROAD's extraction, sign-off's port budgets)
   * - the same on the flow's extraction and the SDC's pins (``6_report.json``)
     - +8.48 / +4.52 ps
     - -0.63 ps (resp0_ready to g_response[0].u_buffer.response_data[482], through the new port buffer) / +9.13 ps
   * - flat timing (``make flat-timing``), setup at SS / hold at FF
     - +3.9 / +2.3 ps (flow's extraction)
     - +3.9 / +1.8 ps (OpenROAD's extraction; +6.9 ps of hold on the flow's)
   * - B0 hold derived from flat timing
     - -2.7 ps, listed
     - -3.2 ps, listed (req2_data[308] to g_ingress[2].u_queue.input_valid)
   * - core clock skew across the hierarchy, SS / FF
     - 79.2 / 47.6 ps (flow's extraction)
     - 79.6 / 45.6 ps (OpenROAD's extraction; 79.2 / 47.6 ps on the flow's)
   * - slice budget, least budget less worst top part
     - 123.4 ps (slice_ready)
     - 134.4 ps (slice_ready, OpenROAD's extraction of the top)
   * - hold buffers
     - 3.81% of the cell area
     - 3.82%
   * - equivalence of the routed top to the RTL
     - passed
     - passed

The route check now reads the top on OpenROAD's extraction, as the B0 slice's did, and
flat timing reads the top's OpenROAD extraction too (commit 69deaa4): on the flow's own
extraction, the port input register's hold read 5 ps better. The two short paths left at
that register come from req2_data[305] and [308], whose branch of the OR tree has 37 to
38 ps of setup at SS, under the pads' 40.

``make own-checks`` passed its cell mix, scan flush, reset and slice budget checks, and
listed flat_timing_kanawha_agg (above).

Sign-off of the A0 top
----------------------

``signoff run signoff/kanawha_agg.toml -j 8 --record`` started on B23 at 17:39 and had not
ended when this record was written, 4 h 25 min in. Every check that had ended passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 204 s
    PASS  placement    4 of 4 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  grid         7 of 7 items passed, 756 s
    PASS  coverage     3 of 3 items passed, 770 s
    PASS  bench        16 of 16 items passed, 772 s
    PASS  rtl          6 of 6 items passed, 1194 s
    PASS  crossings    6 of 6 items passed, 3551 s
    PASS  gatesim      24 of 24 items passed, 4300 s
    PASS  mutants      2 of 2 items passed, 5468 s
    PASS  electrical   13 of 13 items passed, 6752 s
    PASS  parasitics   3 of 3 items passed, 6761 s
    PASS  slack        36 of 36 items passed, 6781 s
    PASS  corners      11 of 11 items passed, 6781 s
    PASS  power        4 of 4 items passed, 6870 s
    PASS  drc          3 of 3 items passed, 11459 s
    PASS  macros       11 of 11 items passed, 14571 s
    PASS  exceptions   3 of 3 items passed, 15401 s
    PASS  clocks       16 of 16 items passed, 15407 s
    PASS  sdc          23 of 23 items passed, 15434 s
    PASS  ir           2 of 2 items passed, 15566 s

Its worst setup, at SS, is +3.9 ps from resp0_ready to
g_response[0].u_buffer.response_data[325] (the ECO's final report: +3.89 ps), and its
worst hold, at FF, +1.6 ps from req2_data[308] to g_ingress[2].u_queue.input_valid (the
ECO's final report: +1.96 ps), in both modes. The worst static drop is 1.70% on VSS
(1.23% on VDD). The timing audit of the port budgets, which times each port before and
after the constraints, took about 80 minutes a pass; routing, constrained, levels, goals
and record had given no verdict. The run ran beside the B0 ECO
and, later, the B0 top's checks run alone; memory ran out once, when gatesim compiled
beside two timer sessions and the first B0 ECO, which was stopped.

B0 ECO on B23 (B0-B23)
----------------------

The B0 ECO now sets the port budgets as sign-off counts them after each read of the
parasitics, buffers the ports that repair leaves meeting logic, pads where setup has 40
ps to give in place of 30, and, where no pin of a short path has that much, puts an LVT
BUFx2 at the latest pin with 30 ps (commits 3c23977 and 2fbb37d). Its goals come from
B23's 203,968 placed cells (commit 1087d86). Run with 4 threads::

    make top-b0
    make top-b0-route-check top-b0-equivalence own-checks-b0

A first run of these scripts, without the LVT pads, was stopped by hand in its last
round, when the machine's memory ran out beside the A0 top's sign-off run. Its third
extraction had read setup +8.6 ps and hold -0.4 ps with 10 ps, at
g_ingress[1].u_queue.input_valid, whose short paths (req1_data[301] to [304]) have 29 to 35
ps of setup at SS. The run that made B0-B23 (``6_0_eco.log``)::

    eco: before fast hold WNS 1.9 ps at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: before 165 data pins over 75 ps, 0 clock pins over 50 ps
    eco: 203968 cells at the start
    eco: after hold repair 61 pad buffers on ends short of hold, 2 left for want of setup slack
    eco: 410 router markers; routing again, call 1
    eco: 258 router markers; routing again, call 2
    eco: 0 router markers after the route
    eco: extracted, round 1 fast hold WNS -0.3 ps at g_ingress[1].u_queue.input_valid$_DFF_P_/D
    eco: extracted, round 1 40 data pins over 75 ps, 0 clock pins over 50 ps
    eco: round 1 142 pad buffers on ends short of hold, 2 left for want of setup slack
    eco: extracted, round 2 slow setup WNS -44.3 ps at g_response[3].u_buffer.g_entry[7].stored_word[376]$_DFF_P_/D
    eco: extracted, round 2 19 data pins over 75 ps, 0 clock pins over 50 ps
    eco: extracted, round 3 slow setup WNS 5.9 ps at g_ingress[2].u_queue.input_valid$_DFF_P_/D
    eco: extracted, round 3 fast hold WNS 0.8 ps at g_ingress[1].u_queue.input_valid$_DFF_P_/D
    eco: extracted, round 3 7 data pins over 75 ps, 0 clock pins over 50 ps
    eco: 0 router markers after the route of round 4
    eco: 929 cells added (0.46%), 608 resized, 30 moved (0.01%), 0 removed; 2482 nets to route again

Eleven of the pads are LVT, at pins with 30.1 to 37.3 ps of setup on the address checks
of ports 1 and 2. The ECO's repairs in a round time the nets that they change on the
global route's estimates: after round 1 those read setup +4.7 ps, and round 2's
extraction read -44.3 ps at a response buffer entry; round 2's repairs mended it, and
round 3's extraction read +5.9 ps. The last round's repairs (5 data pins over 75 ps on
its extraction) are judged only by the final report and the checks below.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0-B22
     - B0-B23
   * - final report on OpenROAD's extraction: setup at SS / hold at FF with 10 ps
     - -1.12 / +6.26 ps
     - +4.26 ps (g_ingress[2].u_queue.input_valid) / +2.23 ps (g_ingress[1].u_queue.input_valid)
   * - ``make flat-timing-b0``: setup at SS / hold at FF with 10 ps
     - -6.8 / +6.5 ps (flow's extraction)
     - +4.5 / +2.0 ps (OpenROAD's extraction)
   * - data pins over 75 ps at SS on OpenROAD's extraction of the final layout
     - 0
     - 0 (a timer session on ``6_final_rcx.spef`` with the B0 constraints)
   * - clock net pins over 50 ps (``make clock-nets-kanawha_agg_b0`` on the same extraction)
     - 0 of 62,639, worst 44.0 ps
     - 0 of 62,639, worst 44.0 ps
   * - core clock skew across the hierarchy, SS / FF
     - 79.2 / 48.0 ps
     - 79.6 / 45.6 ps
   * - cells added / moved
     - 755 / 17 of 203,946
     - 929 / 30 of 203,968 (goals 6,119 / 4,079)
   * - slice budget, least budget less worst top part
     - 123.2 ps
     - 134.3 ps (slice_ready)

``make top-b0-route-check`` and ``make top-b0-equivalence`` pass, and so does ``make
own-checks-b0`` (flat timing, cell mix, scan flushes in the base chains' order, the reset
run on the B0 netlists, the slice budget). The row routed_setup_kanawha_agg_b0 left
``signoff/pending``. No whole sign-off run of the B0 top was made in this round: the A0
top's took the machine first. Its checks run alone (``--only
frozen,placement,parasitics,slack,corners,electrical,goals``, ``-j 2``) had not ended
when this record was written: frozen (6 of 6) and placement (4 of 4) passed, and the
timer's reports of the functional mode at SS, TT and FF read setup +4.6 ps at SS (at
g_ingress[2].u_queue.input_valid from req2_data[293]) and hold +2.4 ps at FF with 10 ps
(at g_ingress[1].u_queue.input_valid from req1_data[302]). Two earlier tries of these
checks were stopped by a memory guard that kept the A0 top's run alive.

.. image:: images/top-a0-port-budgets.png

The picture is B23's final layout, drawn from its DEF with the routing layers hidden.
