==========================
Kanawha-AGG design review
==========================

The plan was reviewed twice by reading, against the Kanawha-AGG
requirements, before any design work. Rows DR-1 to DR-10 come from the
review of the first plan, and rows R2-1 to R2-5 from the review of the plan
with those fixes in. Each case was worked through the plan step by step,
and nothing was simulated or run to find it. The fixes are part of the
Kanawha-AGG specification.

The last column names the testbench run or script that covers each row.
Every bench run named here passes at both levels; the layout scripts and
checks are run by ``make ci`` and ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With four credits a port, five pulls on consecutive edges to slices
       0, 1, 2, 3 and 0 hold every credit from dispatch until the response
       leaves. The fifth waits at the head and returns 24 cycles after it
       was accepted. A port that only pulls gets 4 pulls in 14 cycles, and
       a 1:1 mix of updates and pulls runs at half rate.
     - serious
     - Eight credits and an eight-entry buffer a port, raised to 16 by
       R2-1.
     - ``test=pulls`` (bursts of 1 to 20 pulls on one port and on all
       four, each latency checked against the bound),
       ``test=workload`` (1:1 mix at one request a cycle a port)
   * - DR-2
     - The bound is read at R2, the scale table at R3 and the exponents at
       R5. A new set that lands on one edge during full-rate traffic gives
       three operations a mix. With the bound going from 15 to 3 and the
       exponent from 16 to 8, an element of lag 10 is scaled by the new
       factor and converted with the new exponent, which neither set
       allows.
     - serious
     - A core-side holding register and a wave that loads the bound on
       edge T, the scale table on T+1 and the exponents on T+3.
     - ``test=config`` (ring writes during back-to-back updates to
       one chunk, checked operation by operation against the model)
   * - DR-3
     - After the bound is set to 4, a core reset alone returns the core's
       copy to 15 while the ring keeps 4, and nothing copies it again, so an
       update of lag 10 is accepted. A ring reset alone leaves a drop
       counter at 1,000 although ring registers were to return to their
       defaults.
     - serious
     - The configuration belongs to the ring domain and is transferred
       again and again. After a core reset a slice waits for the first
       transfer, or takes the defaults while the ring is in reset. The
       counters belong to the core domain, and a ring reset leaves them.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (each reset alone after programming and after
       drops, both with ring_rst_n released 200 ns late, a reset in each
       cycle of the handshake)
   * - DR-4
     - rst_n falls 0.3 ns after an edge while a request is valid. The
       registered ready still reads 1 at the next edge, the transfer
       completes and the queue pointers reset on that same edge, so the
       request is lost and a pull never returns.
     - serious
     - First an asynchronous gate on every ready and valid, then replaced
       by R2-2. A transfer before the port closes is now discarded by
       rule.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (rst_n and ring_rst_n asserted 100 ps after an
       edge with traffic on every port, and an access in the first cycle
       after each reset ends)
   * - DR-5
     - After the reset clear every version is 0. A worker at iteration 200
       has a lag of (0 - 200) mod 256 = +56 and is dropped, and so is every
       iteration from 129 to 240 with a bound of 15. A lag of -128 flips
       between two workers 128 apart.
     - serious
     - A slot is cleared with the current iteration before the first
       update of a round, versions and iterations are compared within a
       window of 127, and -128 counts as ahead.
     - ``test=cases`` (a first update at iteration 200 after reset with
       and without a clear, updates across the 8-bit wrap, lags of 127,
       -127 and -128)
   * - DR-6
     - With a factor of 0.0 for the stalest entry, an infinite element at
       that staleness saturates the sum, although infinity times zero is
       NaN. A NaN or infinite factor, and a finite element of 2^100, were
       left undefined.
     - serious
     - Subnormal elements and factors count as zero, a NaN product is
       dropped and counted, a product beyond the 32-bit range saturates by
       its sign, and the rounding is to nearest with ties away from zero.
     - ``test=cases`` (each special operand and product at both ends of
       the range, against the model)
   * - DR-7
     - The macros' Liberty charges 1.345 pJ on each edge of each clock
       pin, so a free-running SRAM draws 6.3 mW on top of its 2 mW count,
       and forty of them about 250 mW a slice. Even at the count alone,
       the top's share of 2.0% was exceeded with bumps 50 um apart.
     - serious
     - Each wrapper gates its read and write clocks by their enables, so
       only the addressed bank is clocked. The drop is split as 0.6% in a
       slice and 2.4% at the top, with bumps 30 um apart as the
       specification derives.
     - sign-off power and IR checks at both levels on the activity of
       ``test=workload``
   * - DR-8
     - Clocks, resets, ring and scan routed 150 um up the cell-free
       channel on M5, with no repeater site, reach about 90 ps of slew
       against 50 ps on clocks and 75 ps on B0's data, and B0 cannot add
       rows.
     - serious
     - These pins lie on the south edge under the west strip with a buffer
       at each pin, and the channel carries no signal.
     - sign-off electrical checks at the top, and the floorplan check
       (scripts/check_floorplan.py), which fails on a signal net in a
       channel
   * - DR-9
     - At FF a scan flip-flop and one buffer reach an SRAM input in about
       43 ps against 55 ps needed (60 ps in B0). A slice has about 3,200
       timed SRAM inputs, and with the SRAM clocks 30 ps late the repair
       takes about 9,600 buffers, about 10% of the cell area. B0 then needs
       about 1,300 more cells against its allowance of 1,950.
     - moderate
     - The SRAM clocks lead the flip-flops around them, with 30 to 40 ps
       as the tree's target at SS, and A0's hold is repaired against 10 ps
       plus the 6 ps by which flat timing reads worse. The lead is shorter
       at FF, so it is reported at both corners and judged at neither.
       Hold at FF with 10 ps in flat timing (16 ps on a slice alone),
       setup at SS and a hold-buffer share under 7% are judged instead.
     - flat timing's hold at FF with 10 ps in both modes and its setup at
       SS (``make own-checks``), the hold-buffer share check at each level
       after every clock-tree run, and B0's added and moved counts at its
       sign-off (B0 is not built yet)
   * - DR-10
     - 50 + 198 + 12 + 198 + 50 = 508 um by 150 + 100 + 150 = 400 um is
       1.27:1, against about 1.2:1.
     - moderate
     - A 130 um band and 60 um strips give about 530 x 440 um.
     - the floorplan check (scripts/check_floorplan.py), which holds the
       die to 1.2:1 within 3%
   * - R2-1
     - The credit loop is 14 cycles, so eight credits do not cover it.
       Nine pulls sent to an idle port on consecutive edges leave the ninth
       waiting for the first credit, and it returns after about 21 cycles,
       beyond the 16 allowed. Four ports that only pull reach about 2.1
       operations a cycle instead of 4.
     - serious
     - 16 credits and a 16-entry response buffer a port, built from
       flip-flops because the SRAM count is fixed. This adds about 21,000
       flops and puts the top's own cells at about 71,000, above its
       planned 70,000 cells (sign-off's size ceiling is 105,000).
     - ``test=pulls`` (nine and seventeen pulls on one idle port, and
       all four ports pulling), ``test=workload``
   * - R2-2
     - Gating ready and valid with a reset that asserts asynchronously
       lets them change anywhere in the cycle. A pipe that samples ready
       late in its 340 ps budget can then count a transfer that the engine
       did not take, or miss one that it did, and its state is corrupted.
     - serious
     - Both resets assert synchronously. A port-close register on core_clk
       (or ring_clk) closes the ports, and the logic resets one cycle
       later.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic``
   * - R2-3
     - A ring reset alone reaches the ring registers at different times,
       because the synchronizer's output asserts asynchronously. A
       transfer in progress can then carry some registers' defaults and
       others' old values into the core.
     - serious
     - Every ring register resets on one timed edge, the transfer
       register has no reset, and the transfer is a four-phase handshake.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (a ring reset in each cycle of the handshake),
       ``test=config``
   * - R2-4
     - The plan dropped an element with a NaN product and also raised the
       version of every element whose worker is ahead, without saying
       which rule wins for that element. The model and the RTL could
       disagree on its version.
     - moderate
     - The version is raised. Only the addition is suppressed, and the
       element is counted.
     - ``test=cases``
   * - R2-5
     - With LANES at 8 an operation passes R2 as two halves. A wave that
       starts where the first half enters R2 gives the two halves
       different bounds.
     - minor
     - None in the build, because LANES = 16 is built. The specification
       states the rule for 8, under which the wave starts only where the
       second half of an operation, or a bubble, enters R2.
     - not built, so no run

Review of the changes
=====================

The changes made for R2-1 to R2-5 were reviewed in the same way, by
reading and with nothing run. Rows F1 to F7 are its findings, and their
fixes are part of the Kanawha-AGG specification. The review also tried the
credit occupancy under backpressure, the 14-cycle latency count, the wave
at 16 lanes, a ring reset in every phase of a round, the synchronizers'
metastability windows, normal rounds, the NaN version rule, the frame
format and the port-close timing, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - 16 credits exceed the credit loop. Responses held back by a low
       respP_ready leave a standing occupancy in the buffer, so every later
       pull on that port returns a cycle late. The 16-entry buffers also
       take the top's own cells near or over its limit.
     - serious
     - One credit a port for each edge of the credit loop, and one place
       of storage for each credit (the buffer entries and the output
       register) written through their own enables. Since the pull capture
       register (PC-1) the loop spans 16 edges, so each port has 16 credits
       and 15 entries. The top synthesizes to 103,251 cells at commit
       87365c7, above its planned 70,000 and under sign-off's
       105,000-cell ceiling.
     - ``test=pull_stream`` (one port pulling every cycle for 1,200
       cycles, each pull at latency 15), ``test=pulls`` (one port pulling
       every cycle, and bursts after a stall), ``test=workload``
   * - F2
     - Both resets assert together from a random power-up state. The core
       leaves reset before the ring's req is reset, captures the transfer
       register with its random contents, marks it landed and opens the
       ports with a random set.
     - serious
     - After a core reset a guard counter keeps the core side from
       capturing for 63 core_clk cycles, which outlasts the ring's window
       while core_clk runs at least four times as fast as ring_clk.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (both resets together, and a core reset in each
       phase of the round). A random power-up state is not covered yet.
   * - F3
     - The port-close register releases one edge before the logic reset.
       A ring write on the first accepted edge after a ring reset is
       marked served but lost.
     - moderate
     - The ready and valid registers are reset by the synchronized reset
       or the logic reset, so they reopen on the same edge as the logic.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (an access in the first cycle after each reset
       ends)
   * - F4
     - Freeze stops the rounds. After a core reset under freeze no
       transfer can land, so slice_ready stays low and the ports stay
       closed until freeze is cleared, and status and counters are not
       refreshed meanwhile.
     - moderate
     - Freeze holds only the ring-side transfer register. The rounds,
       status, counter snapshots and the landing after a core reset go
       on, and the set written under freeze lands in the first round after
       freeze returns to 0.
     - ``test=freeze`` (counter reads while a slice is frozen, a core
       reset under freeze after which the ports must reopen and the slice
       must use the set from before the freeze, and the set written under
       freeze landing whole once freeze returns to 0). The status read
       after that core reset falls inside the bench's settling time and is
       not checked, so the status copy under freeze is checked only while
       its value does not change.
   * - F5
     - A core reset in phase 2 of a round makes ack a short pulse. The
       core captures its snapshots again while the ring copies them, and a
       counter read is torn.
     - minor
     - The guard counter of F2.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (a core reset in each phase of the round, then the
       counters read back)
   * - F6
     - A ring reset that outlasts a core reset lets slice_ready fall
       again, because the ring-in-reset flag falls before the first round
       has landed.
     - minor
     - The landed flag is sticky. It is set by a capture or by the
       synchronized ring-in-reset flag, and only a core reset clears it.
     - ``test=reset_config``, ``test=reset_edge`` and ``test=reset_traffic`` (a core reset inside a ring reset)
   * - F7
     - Whether a stale-dropped element with a NaN product also counts as
       NaN is left open, so the model and the RTL may count it differently.
     - minor
     - Every element counts in exactly one drop counter. The stale drop
       takes precedence, and a stale element is not examined for NaN.
     - ``test=cases``, ``test=random`` (drop counters against the model)

Findings from the layout runs
=============================

These rows come from the placed and routed runs of the top, which the run
records describe.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The response buffers (about 4,700 um2 a port with their logic) do
       not fit the 60 um east strip at the placement density, so a port's
       output register sat up to 500 um from its pins and missed the
       340 ps output budget by up to 120 ps.
     - serious
     - The east strip is widened to 75.96 um and the west strip narrowed
       to 44.93 um, and each port's buffer with its logic cone is guided
       into the quarter of the strip beside its pins.
     - the top's placed timing (run record of the east strip) and the
       floorplan check
   * - L2
     - The output register of each response port was loaded through a
       clock gate whose enable depends on resp_ready, which arrives 400 ps
       into the cycle. The gate is clocked about 150 ps ahead of the flops
       behind it, while the port budget counts from their mean arrival, so
       the gate's enable check missed by 365 ps on the routed top.
     - serious
     - The output register takes an enable instead of a clock gate.
     - the routed top's slack (``make top-route-check``) and sign-off's
       slack check
   * - L3
     - Scan chains stitched by place alone link flops behind different
       clock gates, whose branches differ by up to 150 ps, and the first
       routed top took 28,500 hold buffers on scan inputs (9.4% of the cell
       area, against 7%).
     - moderate
     - The top's chains keep the flops behind each clock gate together.
     - the cell mix check (``make cell-mix-check``) and the scan flush
   * - L4
     - A credit returned by a response buffer in the east strip reaches its
       port's credit count at the west end of the band in one cycle, 420 to
       520 um; repair built that wire of small buffers, 850 ps, and the
       path missed setup by 108 ps.
     - serious
     - Each credit return runs on a chain of strong relays kept from repair,
       with no RTL change and no edge added to the credit loop.
     - the route judge and flat timing of the routed top (``make
       top-route-check``, ``make own-checks``)
   * - L5
     - The east strip's middle, where the response words turn north and south
       from the band, asked for up to 148% of the tracks that detailed routing
       can fill, and a post-route ECO there did not close its route.
     - serious
     - The east strip is 20 track steps wider (87.48 um, die 1.22:1).
     - the router count of the flow and of the ECO (``make top-route-check``)
   * - L6
     - The tree builder balances the ingress SRAMs' clock gates against their
       flops, so the SRAM pins came up to 16 ps after the flops, against the
       tree's target of 30 to 40 ps ahead at SS.
     - moderate
     - After the tree, each gate moves up its tree, with pad buffers, until
       its SRAM leads. Flat timing of run B10 after its ECO reads a lead of
       30.3 to 45.2 ps at SS and 16.1 to 29.5 ps at FF, which is reported
       and not judged against the window.
     - flat timing's hold at FF with 10 ps in both modes and its setup at
       SS (``make own-checks``), and the hold-buffer share check. On run B10
       after its ECO, hold with 10 ps is -6.3 ps in func and in shift,
       derived from the -1.3 ps read with 5 ps at one scan link in a
       response buffer, and is open in ``signoff/pending``. The top's
       hold-buffer share on the same run is 2.39%.

   * - L7
     - With the pull capture stage of commit 1cd4782 the credit loop spans
       16 edges. A fifteenth response buffer entry a port, for a sixteenth
       credit, put 2,624 more flops and a 15:1 read multiplexer into the
       east strip, whose middle then did not route: the post-route ECO of
       run B16 ended with 3,962 router markers, and with the strip 20
       track steps wider the base route of run B17 stopped at 891. With 15
       credits and 14 entries, a port that only pulls was served 15 pulls
       in 16 cycles and its queue grew without bound.
     - serious
     - The response tiles spread over the east strip's whole width (run
       B19), and with them the fifteenth entry and the sixteenth credit
       (commit 87365c7) route: run B22 ends with 0 router markers. A port
       that only pulls is served one pull a cycle at the 15-cycle latency.
     - the route judge of the top (``make top-route-check``), the bench's
       pull rate (``make bench-figures``, at least 1 a cycle),
       ``test=pull_stream`` and the stalled-port test of ``test=pulls``

Review of the corrections after the first full pass
===================================================

The corrections made after the first full pass were reviewed in the same
way, by reading them against the requirements, the plan and the design as
built. They are the measured sizes, the slice outline at 62%, the bump map
of the narrower top, the judgement of the SRAM clock lead, the bit-sliced
response buffer with its optional relay register, and the comparison of
the flow's timing with sign-off's. The review found no serious fault and
the five moderate ones below. The fix column gives the change that each
one takes, and the last column says where its covering run has not been
made yet.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - A relay register between the response crossbar and each port's
       buffer (4 x 657 flops) and one more buffer entry a port (4 x 656)
       add about 5,250 flops, not the 2,700 first counted. The top then
       reaches about 98,000 to 100,000 synthesized cells of sign-off's
       105,000-cell ceiling.
     - moderate
     - The plan counts about 5,300 flops and the resulting top. The relay
       is added only if the word from the band to the far ends of the east
       strip still misses with the bit-sliced buffer.
     - sign-off's size check and the synthesis count in the run record, if
       the relay is taken. It has not been taken, so neither has run for
       it.
   * - CR-2
     - At a top width of about 524 um the centred bump map moves 0.64 um
       off the M8 and M9 straps laid out for the 540.144 um die, and each
       bump keeps 6 of its 9 strap crossings. The same fault on the wider
       die of run B9 gave 1,512 feed points a rail, against 2,226 for VDD
       once the straps were moved.
     - moderate
     - The strap offsets and the bump map are derived again from the new
       width, and the static drop is measured again.
     - sign-off's ir check of the top on the narrower layout (run B11 of
       the top, still running)
   * - CR-3
     - The specification's 1,950 and 1,300 cells are 3% and 2% of the
       65,000-cell estimate. The routed slice has about 49,800 instances,
       so an ECO that adds 1,700 cells keeps to the old figure and breaks
       the requirement.
     - moderate
     - B0's limits count the instances of each level's routed A0 database
       as sign-off's placed_cells counts them, without fill, decap or tap
       cells.
     - the goals on cells_added and cells_moved in B0's sign-off
       configurations, which are not written yet because B0 is not built
   * - CR-4
     - A slice at +3 ps of hold at FF with 10 ps passes when it is timed
       alone, but reads about -3 ps in flat timing, which B0 must then
       repair with the clock tree frozen.
     - moderate
     - Hold is judged at FF with 10 ps in flat timing across the
       hierarchy, or with 16 ps on a slice alone.
     - flat timing's hold at FF with 10 ps in both modes (``make
       own-checks``), -6.3 ps in func and in shift on run B10 after its
       ECO and open in ``signoff/pending``. The same check on a slice alone
       (``make flat-timing-slice``, 16 ps) is not part of ``make
       own-checks`` and has not been run.
   * - CR-5
     - On run B10 the flow's final report gave -95.6 ps at resp2_data[58]
       and sign-off gave -47.7 ps at resp0_data[270]. These are different
       endpoints, so the 48 ps between them is not a measured disagreement.
     - moderate
     - One endpoint is compared in both reports, and the two must agree
       within a few ps before closure repair is judged.
     - the comparison of the flow against sign-off in the run record of the
       top's closure, which is not written yet

Review of the pull capture register
===================================

The pull capture register of commit 1cd4782, with its 16 credits and 15
buffer entries a port, was reviewed by reading the RTL and the
specification's text for it against the requirements and the plan. Cases
were worked cycle by cycle for the latency with and without contention, a
port that pulls every cycle, a stalled response port, a core reset and a
ring reset in mid-traffic, scan shift, pulls of one port from different
slices on consecutive cycles and the cell count, and the RTL held in each,
so the one fault below is in the text. The bench runs ``test=pulls``,
``test=workload``, ``test=reset_config``, ``test=reset_edge``,
``test=reset_traffic`` and ``test=random`` (seed 1) were made in the
simulator on the changed RTL and pass, and no synthesis, layout, timing or
sign-off was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PC-1
     - The specification (Top level, and Changes against the plan) gives
       as the reason for the change that in flat timing of run B14 at SS
       the slice's part of u_slice2/pull_sums (305 ps) and the top's
       (568 ps) came to 873 ps against the 826 ps left after setup
       uncertainty. Flat timing of B14 reads a setup WNS of +12.7 ps at
       SS, so no pull path missed there. On the run of the slice budget
       table (B13) the same path has 274.6 ps in the slice and 543.4 ps in
       the top. The 568 ps counts the 25 ps of uncertainty that the 826 ps
       already takes off, and the path meets with +8.0 ps.
     - moderate
     - The reason is stated as the slice budget table gives it. The top's
       part after the pull outputs reaches 558.7 ps (u_slice2/pull_valid)
       against the 425.5 ps that the slice constraints leave it, while
       flat timing met. The RTL needs no change for this row.
     - the slice budget table and flat timing in ``make own-checks``,
       which have not run on a layout with the capture register

Surviving mutants
=================

Sign-off's mutant runs draw 30 mutants over all modules and 20 in control
logic at each level. On the RTL of commit 1cd4782 (the pull capture
register), with every run of the bench up to ``test=clock_range``, the
slice's mutant run catches 29 of 30 and 19 of 20 and the top's 27 of 30 and
20 of 20. Five survive, and no sequence at the ports can tell them from the
design:

* ``bf16_multiply.sv``, the constant -128 of the low exponent clamp made
  -96. Product exponents from -128 to -97 then clamp to -128. The
  exponent feeds only the fixed-point conversion, where the bit position
  is the exponent plus at most 64, so both designs shift the product out
  below half a unit and add zero with no carry.
* ``clock_gate.sv``, the enable of an SRAM read or write clock gate stuck
  at 1 (one mutant at each level). The SRAM's own read and write enables
  still carry the real enables, and the SRAM acts only when they are 1 at
  the clock edge, so the extra clock edges cost power only.
* ``sram_2p_64x64.sv``, the write enable of an ingress SRAM stuck at 1.
  The write clock still passes its clock gate only when the write enable
  is 1 while scan_en is 0, so in func the SRAM writes exactly as before.
  With scan_en at 1 it writes on every edge. The clocks section of the
  Kanawha-AGG specification holds scan_en at 0 in func, leaves the ports
  undefined while it is 1, and leaves the state, the SRAM contents
  included, undefined until both resets. After both resets the queue reads
  only entries that it has written since. No bench run sets scan_en to 1,
  because nothing at the ports is defined then, and every run starts with
  both resets at their minimum length.
* ``ring_transfer.sv``, capture inverted on the core's holding register of
  the configuration. The register then loads the transfer register on
  every edge except the capture edge, where it keeps what it loaded one
  edge earlier. That is already the new set, because the transfer register
  loads on the ring_clk edge that raises req and the capture comes at
  least two core_clk edges later. The wave reads the holding register on
  the first, second and fourth edges after the capture, the last time as
  loaded on the third. The transfer register next changes when the ring
  side starts a round, at least two ring_clk edges after ack falls, and ack
  falls on the third edge after the capture at the earliest. The wave
  therefore reads the captured set at any ratio of the clocks, and not only
  at the specified one. A ring reset can end a round early, but no round
  starts during its logic reset of at least seven ring_clk edges, which
  keeps the next round start after the last read unless core_clk runs
  below about 0.7 times ring_clk. ``test=clock_range`` runs the transfer
  checks (set changes during back-to-back updates, a core reset in each
  phase of the round, freeze one ring cycle after a write, and the age of
  the counter copies) at 14 and at 4 times ring_clk, the two ends of the
  range in the clocks section of the specification, and the mutant
  survives it in the slice's mutant run. Probes of that run in the
  simulator, from random start states, show the fast end: with the fast
  period moved to 0.45 ns the first pulls return wrong sums, because the
  guard ends before the ring clears a random req, and at 0.715 ns they
  pass. The slow end does not show in the bench. The run still passes with
  the slow period at 5 ns, because no check measures the length of a
  round.
