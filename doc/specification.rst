==========================
Kanawha-AGG specification
==========================

Kanawha-AGG is the stale-tolerant gradient aggregation engine of the
parameter-server switch. The switch's four pipes send it update, pull and
clear requests for chunks of sixteen gradient elements. The engine keeps
2,048 chunk slots of running sums in four identical shard slices (agg_slice,
placed as u_slice0 to u_slice3) under a top level (kanawha_agg). Each slice
takes one operation a cycle, so at 1.175 GHz the engine peaks at four chunks
a cycle, or 4 x 16 x 1.175 = 75.2 G elements/s.

The ports and registers, with every case where two requests meet, are
specified in the Kanawha-AGG interface specification. The design is closed
in the ASAP7 PDK at SS, 0.63 V, 100 C, with hold also checked at FF.
Revision A0 signs off with the base margins, and revision B0 is an ECO of A0
with tighter ones.

Figures marked as estimates rest on the first floorplan or on the SRAMs'
typical-only views. They are replaced by measured figures as the runs come
in.


Operation
=========

Requests
--------

You send the engine one request a transfer on a request port. A transfer
happens on a rising edge of core_clk where both valid and ready are high.
The opcode selects the operation.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Opcode
     - Operation
     - Effect
   * - 0x01
     - update
     - Adds the sixteen scaled elements to the slot's sums and raises the
       element versions, as described under Update arithmetic. No response.
   * - 0x02
     - pull
     - Returns the slot's sixteen sums and sixteen versions on the response
       port of the same pipe, tagged with the request's worker ID.
   * - 0x03
     - clear
     - Writes zero to every sum of the slot and sets every version to the
       request's iteration. No response.

An update's worker ID has no effect. A pull ignores its iteration and its
elements, and a clear ignores its worker ID and its elements.

The chunk address selects the slice and the slot.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chunk address bits
     - Meaning
   * - [1:0]
     - slice (u_slice0 to u_slice3), so that consecutive chunks spread over
       all four
   * - [10:2]
     - slot in the slice (0 to 511)
   * - [10:9]
     - bank of the slot (slot bits [8:7])
   * - [8:2]
     - row of the slot in its bank (slot bits [6:0])
   * - [10:7]
     - tensor exponent entry (0 to 15) of the slot (slot bits [8:5])
   * - [31:11]
     - must be zero

Every slice has its own table of tensor exponents. A tensor whose chunks
spread over all four slices therefore needs the same exponent written to the
same entry in every slice.

Update arithmetic
-----------------

An update is applied element by element, each in its own lane, against the
version and sum of that lane in the slot. The bound, the 16-entry scale
table and the tensor exponent come from the slice's active configuration
(see Configuration).

1. The lag is the element version minus the request's iteration, taken
   modulo 256 and read as a signed 8-bit number (-128 to 127). A lag of -128
   therefore counts as ahead.
2. An element whose lag exceeds the bound (0 to 15) is dropped and adds one
   to the stale drop counter.
3. The staleness is the lag, or 0 where the lag is negative. It selects the
   element's BF16 factor from the scale table.
4. The element is multiplied by the factor. The product is exact, with no
   rounding.
5. The product is converted to 32-bit signed fixed point with the tensor
   exponent F (0 to 63 fractional bits). The magnitude of v = product x 2^F
   is rounded to the nearest integer with ties away from zero
   (r = floor(abs(v) + 1/2)), given the product's sign, and saturated to the
   range -2^31 to 2^31 - 1.
6. The converted value is added to the lane's sum with signed saturation at
   the same range.
7. The version becomes the iteration where the lag is negative, and stays
   as it is otherwise.

The version rule in step 7 holds for every element of an update, and a
NaN-dropped element raises its version too. Only its addition is
suppressed. A stale-dropped element has a lag above the bound, which is at
least 0, so its version is unchanged in any case.

.. list-table:: Element outcomes
   :header-rows: 1
   :widths: 28 34 38

   * - Lag
     - Element
     - Version
   * - above the bound
     - dropped, stale drop counter + 1
     - unchanged
   * - 0 to the bound
     - scaled by the factor of staleness lag
     - unchanged
   * - negative (-128 included)
     - scaled by the factor of staleness 0
     - set to the iteration

Special operands are defined on the product, not on the element. A
subnormal element or factor (exponent field 0, any mantissa) counts as a
zero of its sign.

.. list-table:: Special products
   :header-rows: 1
   :widths: 40 20 40

   * - Operands
     - Product
     - Result in the sum
   * - either is NaN
     - NaN
     - no addition, NaN drop counter + 1
   * - infinity and zero (or subnormal)
     - NaN
     - no addition, NaN drop counter + 1
   * - infinity and a nonzero finite value or infinity
     - infinity, sign by XOR
     - adds 2^31 - 1 or -2^31 with saturation, as in step 6
   * - zero and a finite value
     - zero
     - adds 0
   * - two nonzero finite values
     - (1.m1 x 1.m2) x 2^(e1 + e2 - 254), sign by XOR
     - adds the converted value, which saturates beyond the 32-bit range

Every dropped element counts in exactly one drop counter. The stale drop
takes precedence, so a stale element is not examined for NaN and is counted
only as stale, whatever its value. A saturated sum stays at its limit and is not counted. Both drop
counters count elements, so one update can add up to 16 in a cycle.

Clear and pull
--------------

A clear writes zero to all sixteen sums and sets all sixteen versions to the
clear's iteration. A pull returns the whole slot, sums and versions, with
every earlier operation on that slot included and no later one. Its
response carries the pull's worker ID as the tag.

Order of operations
-------------------

Operations reach a slice in one order and take effect in that order. That
order is defined as follows.

* Requests of one port keep the order in which the port accepted them.
* Each slice has a round-robin arbiter over the four queue heads that target
  it. Its pointer resets to port 0. The grant goes to the first requesting
  port at or after the pointer (p, p+1, and so on, modulo 4), and after a
  grant to port g the pointer becomes g+1 modulo 4. A requesting head
  therefore waits at most 3 cycles for its grant.
* A head that is not granted waits, and the port's later requests wait
  behind it.
* Pulls of one port return in the order in which they were accepted.

Because saturation and the version rule depend on the order, two updates to
one slot from different ports give the result of their grant order. The
order is not free, and the reference model follows the arbiter.

Versions and the window
-----------------------

Versions and iterations are compared within a window of 127, because the
lag is an 8-bit signed difference. You clear each slot with the current
iteration before the first update of each round. Every update's iteration
must lie within 127 of the versions that it meets, which holds while the
workers of a round stay within 127 iterations of each other and of the
clear.

After a core reset every version is 0. A slot that is not cleared again
reads an update with an iteration above 128 as behind by 256 minus its
iteration. With a bound of 15, iterations 129 to 240 are then dropped as
stale, which is the reason for the clear.

Rate and latency
----------------

Each slice takes one operation a cycle, back-to-back updates to one chunk
included. Each port dispatches at most one request a cycle, so the engine
reaches four operations a cycle when the four queue heads target four
different slices. The testbench reports the sustained rate as the line
``FIGURE peak_gelem_per_s`` and must show at least 75.0.

A port whose respP_ready stays high is served one pull a cycle (see Pull
credits). A pull that
meets no contention (an empty queue, a head granted at once and a free
credit) shows respP_valid 15 cycles after the edge that accepted it, and its
transfer completes on the next edge. The requirement is 16 cycles, which
leaves a margin of 1. A further stage on the path below would use up that
margin.

.. list-table:: Latency of a pull
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Register
     - Work in the cycle before it
   * - A
     - port input register
     - the request transfer, opcode and address checks
   * - A+1
     - head register
     - straight from the input register when the queue is empty
   * - A+2
     - request crossbar register
     - arbitration and 4:1 selection for each slice, and a pull takes its
       credit
   * - A+3
     - transit register
     - wires along the band toward the slice
   * - A+4
     - slice R0
     - slice inputs captured at the boundary
   * - A+5 to A+11
     - slice R1 to R7
     - the slice pipeline (see Shard slice)
   * - A+12
     - pull capture register
     - slice outputs captured beside the slice's pins, and each slice's
       port select decoded
   * - A+13
     - response crossbar register
     - wires along the band and 4:1 selection for each port
   * - A+14
     - response buffer stage
     - buffer write
   * - A+15
     - port output register
     - respP_valid rises
   * - A+16
     -
     - transfer with respP_ready high, and the credit return is registered

Pull credits
------------

A port dispatches a pull only while it holds one of its 16 credits. The
credit is taken on edge A+2. The response transfers out of the port on
A+16 at the earliest, the credit return is registered on that edge and
counted one edge later, and a pull can use the credit again for a dispatch
on A+18. The credit loop therefore spans 16 edges, one for each credit. A
port that only pulls, with respP_ready high, is served one pull a cycle:
every pull finds a free credit, meets the 15-cycle latency and leaves no
backlog. The eight credits first planned did not cover the loop
(Kanawha-AGG design review, R2-1). More credits than the loop do not help.
With one more, responses held back by respP_ready leave a standing
occupancy in the buffer, which lengthens every later pull (Kanawha-AGG
design review, F1).

The slices never stall and their latency is fixed, so the response
crossbar cannot hold a response back. Each port therefore stores up to 16
responses, one for each credit, in a buffer of 15 entries and the port
output register. The entries are written through their own enables and
read through a one-hot select. While respP_ready is low, responses collect
in the buffer. Once the 16 credits are in use, the next pull waits at the
head and blocks the port's later requests until a response leaves.

Errors
------

A request with an opcode other than 0x01, 0x02 or 0x03 is accepted, dropped
at the port input register and counted in that port's opcode error counter.
A request with a good opcode and any of chunk address bits [31:11] set is
accepted, dropped and counted in that port's address error counter. A
request with both faults counts only as an opcode error. A dropped request
never enters the queue, takes no credit and has no other effect.


Configuration
=============

Each slice has its own configuration registers on the register ring: the
staleness bound, the 16 scale factors and the 16 tensor exponents. They
belong to the ring domain (ring_clk). The slice's core logic works from an
active copy that follows them through a transfer and a wave. The ring, its
frame format and every register are specified in the interface
specification.

.. list-table:: Configuration defaults
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Value after a ring reset
   * - bound
     - 15
   * - scale factor 0 to 15
     - 0x3F80 (1.0)
   * - tensor exponent 0 to 15
     - 16
   * - freeze
     - 0

Transfer
--------

The ring side repeats a four-phase transfer of the whole set into a
core-side holding register. Its request (req) and acknowledge (ack) are
levels, each crossing through a two-flop synchronizer.

1. With req low, the synchronized ack low and freeze 0, the ring side loads
   its transfer register from the live registers and raises req. The
   transfer register has no reset, so that a ring reset never changes it
   under a capture.
2. On the synchronized req, with ack low, the core copies the transfer
   register into the holding register, copies the drop counters and the
   status into snapshot registers, starts the wave and raises ack. For 63
   core_clk cycles after a core reset, a guard counter keeps the core side
   from capturing.
3. On the synchronized ack, the ring side copies the snapshots into the
   copies that the ring reads, and lowers req.
4. On the synchronized req low, the core lowers ack.

A round takes at most 8 ring_clk cycles, or 10 when its synchronizers
resolve late. A ring write that a slice node has served therefore reaches
the active set within two rounds (16 ring_clk cycles, or 20 when the
synchronizers resolve late) and the wave's three core_clk cycles. The
handshake relies on core_clk running 4 to 14 times as fast as ring_clk
(see the supported range under Clocks and modes), and it runs 11.75 times
as fast. The transfer register and the snapshots are held still by the
handshake while the far side samples them, and their paths are bounded to
one core_clk period.

The guard covers a core reset in the middle of a round. The ring side may
still copy the snapshots on an ack from before the reset, up to four
ring_clk cycles later, and the transfer register may hold a stale set, or a
random one after power-up. With core_clk at most 14 times as fast as
ring_clk, 63 core_clk cycles outlast that window, so a stale or random
transfer register never lands and the snapshot registers stay still while
the ring copies them (Kanawha-AGG design review, F2 and F5).

Freeze holds only the ring-side transfer register. With freeze at 1, step 1
does not reload it from the live registers, but the rounds go on with its
last contents. Status, the counter snapshots and the landing after a core
reset therefore carry on under freeze. Writes collect in the live
registers, and the set written under freeze lands together in the first
round after freeze returns to 0 (Kanawha-AGG design review, F4). Writes
made without freeze can reach the core in different rounds, so you set
freeze around any group of writes that must apply together.

Wave
----

The bound is used at R2, the scale table at R3 and the exponents at R5. A
new set is therefore applied as a wave that follows the pipeline. From the
holding register, the active bound loads on edge T (the edge after the
capture), the active scale table on T+1 and the active exponents on T+3.
The operation that is the first to have its lag computed with the new bound
is the first to use the new scale table and the new exponents, so every
operation sees exactly one whole set. The holding register is not loaded
again within 4 core_clk cycles, because a round is far longer.

Counters
--------

The stale drop counter and the NaN drop counter of each slice, and the top's
opcode and address error counters of each port, belong to the core domain.
They are 32 bits wide and wrap. A core reset clears them, and a ring reset
does not. The ring reads a snapshot of the last completed round, so a read
is never torn and may be up to two rounds old. The top node takes its
snapshots through a handshake of its own, which has no freeze.


Resets
======

Each level synchronizes each reset itself. The raw reset passes a two-flop
synchronizer (sync_cell, with no asynchronous set or reset, so that
assertion and release are both synchronous) to give the port reset. The
port reset closes the level's ready and valid outputs on the next edge, and
one register later the logic reset reaches every other register. The ready
and valid registers are reset by the synchronized reset or the logic reset,
so they close on the edge after the synchronizer asserts and reopen on the
same edge as the logic (Kanawha-AGG design review, F3). All
registers take their reset synchronously, because the kit's scan flip-flops
have no asynchronous reset. Data-only registers have no reset.

No port therefore accepts or offers a transfer while the logic behind it is
in reset. After rst_n falls, reqP_ready and respP_valid are low from the
third rising edge of core_clk, or the fourth when the synchronizer resolves
late. A request that transfers on or before that edge is discarded by the
logic reset one edge later, and a response on offer is withdrawn without a
transfer. ring_out_valid behaves the same way after ring_rst_n falls.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Alone
   * - rst_n
     - 8 core_clk cycles, with core_clk running
     - Empties the queues and pipelines, returns the credits, clears the
       core-domain counters and returns the active configuration to its
       defaults. After release, each slice's clear sequencer writes zero
       sums and zero versions to all 512 slots (4 banks at once, row r of
       every bank in cycle r, 128 cycles). The core side of the transfer
       captures nothing for 63 core_clk cycles. The slice then waits until
       the first transfer has landed, or until it sees through a
       synchronizer that the ring is in reset, in which case the defaults
       stand. The ring registers keep their values.
   * - ring_rst_n
     - 8 ring_clk cycles, with ring_clk running
     - Returns the ring registers to their defaults and the handshake to
       its idle state. Frames that leave before ring_out_valid falls are
       delivered, and the rest are lost, as are frames that arrive during
       the reset. ring_out_valid stays low for the rest of the reset. The
       core keeps its active set during the reset and takes the defaults
       through the first round after it, within the bound of a ring write
       (see Transfer), counted from the rise of ring_rst_n. The core-domain
       counters are not cleared.

Both resets together do what each does alone, and they may be released in
either order at any distance. A slice whose clear ends while the ring is
still in reset opens with the defaults, and the first round after the ring
reset brings the same values.

The synchronizer, the port-close and the logic stages take four edges, or
five when the synchronizer resolves late, and eight cycles also hold the
logic reset for at least seven edges. Every pipeline register clears on one
edge. A reset of either side alone returns its own half of the handshake to
idle, and the other side completes its phase and starts a fresh round, so
the handshake needs no longer reset.

slice_ready rises when the clear has ended and a landed flag is set. The
flag is set by the first capture after a core reset or by the synchronized
ring-in-reset flag, and only a core reset clears it. slice_ready therefore
stays high until the next core reset, even where a ring reset outlasts the
core reset and ends before the first round (Kanawha-AGG design review, F6).
The top's ports open when all four slice_ready are high, which is within
256 core_clk cycles after rst_n rises, as long as ring_clk runs. Freeze
does not delay it.

The ring has no ready. After ring_rst_n rises, the ring takes frames from
the fifth rising edge of ring_clk on, and a frame presented earlier may be
lost.


Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ingress queue (4)
     - 64 entries of 320 bits in five 64x64 SRAMs, a prefetch stage, and a
       bypass that sends a request straight to the head when the queue is
       empty. The port holds at most 64 requests, its input register,
       prefetch stage and head included. reqP_ready is a register output
       and falls when fewer than two of these 64 places are free, so the
       registered ready never overflows the port.
   * - request crossbar
     - one round-robin arbiter and one 4:1 multiplexer for each slice,
       choosing among the queue heads by chunk address bits [1:0], and the
       transit stage toward the slices
   * - response crossbar
     - a pull capture register for each slice, one 4:1 multiplexer for
       each port, a response buffer of 15 entries for each port, and the
       pull credits (16 a port)
   * - top ring node
     - top status, the request error counters, and the ring's entry and
       exit
   * - reset synchronizers
     - one for each domain, with the port-close and logic stages

A head that is empty or granted takes the port's oldest waiting request on
that edge, and a request waits from the edge after its transfer. The output
register takes the oldest buffered response on every edge on which it is
empty or its response transfers.

The responses for one port never arrive in the same cycle, because each
port dispatches at most one pull a cycle and every slice has the same fixed
latency. The response crossbar therefore needs no arbiter.

Each slice's pull word (tag, versions and sums, 656 bits) is captured in a
pull capture register placed beside the slice's pins, through a clock gate
enabled by pull_valid. The decoded select of each port (pull_valid with
pull_port equal to the port) is registered beside it and cleared by the
logic reset. The 4:1 selection, the response crossbar register and its
clock gate then work from the captured word and selects one cycle later.
Without this stage, the wire of up to about 330 um from the western
slices' pins and the select decode, which fans out to 656 AND-OR cells a
port, shared the cycle after the slice's R7 with the slice's own output
path. In flat timing of run B14 at SS the top took up to 573 ps of that
cycle after the pull outputs (pull_valid of u_slice2), while the slice's
constraints left it 425.5 ps, and the slice's own timing gave its part of
pull_sums 305 ps. The paths met only in flat timing, so neither level could
be held to a budget with a margin of its own (Kanawha-AGG design review,
PC-1).


Shard slice
===========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - operation register
     - registers every slice input at the boundary (R0)
   * - version unit
     - reads the slot's versions, computes lag, drop, staleness and the new
       versions, and writes them back
   * - lane datapath (LANES)
     - scale lookup, BF16 multiply, fixed-point conversion, and saturating
       add with bypass
   * - slot memory
     - forty 128x64 two-port SRAMs
   * - slice ring node
     - the configuration registers, the transfer to the core domain and the
       counter snapshots
   * - clear sequencer
     - clears the 512 slots after a core reset in 128 cycles

.. list-table:: Slice pipeline
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work in the cycle before the edge that loads it
   * - R0
     - slice inputs captured at the boundary
   * - R1
     - the version SRAM captures the read address from R0
   * - R2
     - version read data, bank multiplexer, bypass from the previous
       operation, lag, drop, staleness and new versions (the version loop),
       captured here and written to the version SRAM on the same edge
   * - R3
     - scale factor lookup
   * - R4
     - BF16 multiply
   * - R5
     - fixed-point conversion with the tensor exponent, and the sum SRAM
       captures the read address
   * - R6
     - sum read data, bank multiplexer, bypass from the previous operation
       and 32-bit saturating add (the sum loop), captured here and written
       to the sum SRAM on the same edge
   * - R7
     - response assembled in the output register

An operation on the slice input pins in one cycle has its response on the
slice output pins 8 cycles later. The slice never stalls.

Bypass and the SRAM model
-------------------------

The SRAM model returns the old data when a read and a write of the same
address fall on the same edge. Each SRAM is written on the edge after the
one that captured its read address, and that edge is also the one on which
the next operation's read address is captured. An operation entering R2
(or R6) therefore misses the write of the operation one ahead of it, and
only that one.

The bypass replaces the read data with the result of the operation in R2
(or R6) when that operation writes and has the same slot. The operation two
ahead wrote one edge before the read, so the memory already holds it, and a
one-deep bypass is enough. Updates and clears write versions at R2 and sums
at R6. A pull writes nothing, so an operation after a pull compares only
with the last writing operation's result in that stage, which is never
newer than the memory. Every write is a whole word, and the write masks are
tied high.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Memory
     - Macro
     - Count
     - Organization
   * - ingress queue
     - fakeregfile_64x64
     - 5 a port, 20 in all
     - 64 entries of 320 bits
   * - sums
     - fakeregfile_128x64
     - 32 a slice
     - 4 banks of 128 slots, 8 SRAMs wide, lanes 2c and 2c+1 in column c
       (lane 2c in bits [31:0], lane 2c+1 in [63:32])
   * - versions
     - fakeregfile_128x64
     - 8 a slice
     - 4 banks of 128 slots, 2 SRAMs wide, lanes 0 to 7 in column 0 and
       lanes 8 to 15 in column 1 (lane j in bits [8(j mod 8)+7 : 8(j mod 8)])

The bank is slot bits [8:7] and the row is slot bits [6:0]. Each macro
sits behind a wrapper (sram_2p_128x64, sram_2p_64x64) whose model has the
macro's pins and reads registered data on rclk. The wrapper gates the read
clock with the read enable and the write clock with the write enable,
because the macro's Liberty charges 1.345 pJ on every edge of each clock
pin (6.3 mW a macro when free-running, three times the 2 mW count). Only
the addressed bank is then clocked. Clock gates and synchronizers also sit
behind wrappers (clock_gate, sync_cell).

Lanes
-----

The lane count is the parameter LANES, and a slice finishes a chunk every
16/LANES cycles. The requirements accept 8 to 16, but only 8 and 16 divide
the chunk evenly. LANES = 16 is built. The slice synthesizes to 29,733
cells with 16 lanes, and 8 lanes would give about 20,800, so 16 lies nearer
the planned 65,000. LANES = 8 is not built. With 8
lanes the same 40 SRAMs would hold 1,024 half-slots in 8 banks, and each
operation would pass R2 as two halves on consecutive edges. The wave would
then start only on an edge where the second half of an operation, or a
bubble, enters R2, so that the first operation to use the new bound has
both halves under it.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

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
     - the ring nodes, asynchronous to core_clk

The two modes are func and shift. In shift, scan_en is 1 and both clocks
run at 100 MHz. In func, scan_en is held at 0. The ports are undefined while
scan_en is 1, and afterwards the state of the engine, the contents of its
SRAMs included, stays undefined until both resets have been applied. The
constraints and the sign-off configuration use exactly the names core_clk,
ring_clk, func and shift.

The configuration transfer works with core_clk running from 4 to 14 times
as fast as ring_clk, which is 400 MHz to 1.4 GHz at the 100 MHz ring clock.
The layout is timed at 1.175 GHz only, so no faster core_clk is signed off,
and at 1.175 GHz ring_clk must not fall below 84 MHz. You change the
frequency of core_clk only while rst_n is asserted, and then hold rst_n for
its minimum length at the new frequency.

.. list-table:: Core clock range at a 100 MHz ring_clk
   :header-rows: 1
   :widths: 12 18 70

   * - End
     - core_clk
     - Set by
   * - slowest
     - 400 MHz (2.5 ns)
     - Each phase of a round takes at most three cycles of the clock that
       receives it, one to be sampled and two in the synchronizer, and one
       more when the synchronizer resolves late. The two core-side phases
       thus take at most eight core_clk cycles even when both synchronizers
       resolve late, which at four times ring_clk is two ring_clk cycles.
       The two ring-side phases take six ring_clk cycles, or eight when
       their synchronizers resolve late, so a round stays within the 8
       ring_clk cycles, or 10, that the transfer allows.
   * - fastest
     - 1.4 GHz (0.714 ns)
     - The guard must outlast the ring's own reset of req when both resets
       assert together at power-up. The ring side clears req on the fourth
       ring_clk edge after ring_rst_n falls, or on the fifth when its
       synchronizer resolves late, which is 50 ns at most. The core side
       samples req for its first capture no sooner than the 73rd core_clk
       edge after rst_n falls (eight edges of reset, three to release it, 63
       of guard and the capture edge, less the two edges of the req
       synchronizer). 73 core_clk cycles exceed 50 ns for periods above
       0.685 ns, or up to 14.6 times ring_clk. The snapshot window of the
       transfer, four ring_clk cycles against 63 core_clk cycles, would
       allow 15.75 times.

The core tree is rooted at the middle of the central band and reaches the
four slice clock pins at equal distance, which puts each slice's clock pin
at the middle of its pin edge. The skew of the core domain stays within
120 ps across the hierarchy.

The clock tree aims the SRAM clock pins 30 to 40 ps ahead of the flip-flops
around them at SS, clock gate included. An SRAM input needs 50 ps of hold.
A0 is repaired against 66 ps (50 ps, B0's 10 ps of uncertainty and 6 ps for
flat timing), and a lead of 30 to 40 ps would cut this to 26 to 36 ps. A scan
flip-flop and one buffer give about 43 ps at FF, so most of the 3,200 or so
timed SRAM inputs of a slice need no delay cell. With the SRAMs clocked
30 ps late instead, they would need about 9,600 buffers (about 10% of the
slice's cell area, against 7%). SRAM-to-flop paths gain the lead, and the
SRAM-to-SRAM loops are unchanged. More than 40 ps would take setup time
from the register-to-SRAM paths and from the skew budget without saving
buffers.

Every delay of the tree is shorter at FF, and so is the lead, so no single
tree setting keeps the window at both corners. Flat timing of run B10 of
the top, for example, reads 30.3 to 45.2 ps at SS and 16.1 to 29.5 ps at
FF. The lead is therefore reported at both corners and judged at neither.
Because it exists to meet hold at the SRAM inputs with few delay cells, the
design is judged on these instead:

* Hold slack at FF is at least 0 with B0's 10 ps of hold uncertainty, in
  flat timing across the hierarchy in both modes. A slice timed alone must
  meet it with 16 ps, because flat timing reads hold about 6 ps worse.
* Setup slack at SS is at least 0.
* Hold buffers stay under 7% of the cell area at each level.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 32 20 48

   * - Signal
     - Direction
     - Method
   * - rst_n, ring_rst_n
     - pin to own domain
     - sync_cell at each level, then the port-close and logic stages
   * - ring in reset
     - ring to core
     - sync_cell
   * - req
     - ring to core
     - sync_cell
   * - ack
     - core to ring
     - sync_cell
   * - transfer register (356 bits)
     - ring to core
     - held still by the handshake, path bounded to 851 ps
   * - counter and status snapshots
     - core to ring
     - held still by the handshake, path bounded to 851 ps


Timing budgets
==============

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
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
   * - core-domain skew across the hierarchy
     - 120 ps
     - 120 ps
   * - hold buffers, share of cell area at each level
     - under 7%
     - under 7%
   * - SLVT cells
     - at most 25%
     - at most 25%
   * - static IR drop per rail (slice and top together)
     - 3%
     - 3%

The top's port budgets count from the mean clock arrival at the port
registers.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Input delay
     - Output delay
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

Slice boundary
--------------

Every slice input is registered at R0 and every slice output comes from R7.
On the top's side every operation input comes from a transit register and
every pull output goes into a pull capture register, each placed within a
sixteenth of the slice's width (12 um) of its pin and 2 to 12 um off the
slice's edge. Each boundary path therefore runs from one register to
another across the pin, and its cycle of 851 - 25 = 826 ps is split
between the levels. The split counts from the slice's mean clock arrival,
as the slice's constraints do.

* The top's part of a group is what the top takes outside the slice pin:
  for an input the latest arrival at the slice's first cell, for an output
  the cycle less the required time at the slice's last cell. It is measured
  by flat timing of the routed top with its four slices at SS, the worst of
  the four copies (``make slice-budget``).
* The slice's part is what the slice takes inside: the cycle less the
  budget and less the worst slack of the group's paths in the slice's own
  timing at SS against its constraints.
* The budget of a group is its delay outside the slice in the slice's
  constraints, a whole percent of the period, chosen so that each level
  keeps at least 85 ps (10% of the period) beyond its measured part.

The operation inputs' shares split their spare time (826 ps less both
parts) evenly, as measured on a trial placement of the transit registers
and the third-pass slice, and rounded to whole percents. The pull outputs
kept 50%, which leaves the slice its margin on pull_sums and
pull_versions, and slice_ready takes 65%, since the top's part after it is
the longest. The table gives the parts measured on the top of run B23
(run B22's routed base after its second post-route ECO) and the fourth-pass slice. Every group keeps both margins: the top at least 134.4 ps
(slice_ready) and the slice at least 85.8 ps (pull_versions).

.. list-table:: Slice timing budget
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port group
     - Top's part
     - Slice's part
     - Budget
     - Share
     - Top's margin
     - Slice's margin
   * - op_valid
     - 200.3 ps
     - 245.5 ps
     - 417.0 ps
     - 49%
     - 216.7 ps
     - 163.5 ps
   * - op_kind
     - 244.5 ps
     - 244.5 ps
     - 434.0 ps
     - 51%
     - 189.5 ps
     - 147.5 ps
   * - op_slot
     - 273.2 ps
     - 253.4 ps
     - 417.0 ps
     - 49%
     - 143.8 ps
     - 155.6 ps
   * - op_iteration
     - 253.6 ps
     - 248.0 ps
     - 400.0 ps
     - 47%
     - 146.4 ps
     - 178.0 ps
   * - op_worker
     - 277.9 ps
     - 242.5 ps
     - 434.0 ps
     - 51%
     - 156.1 ps
     - 149.5 ps
   * - op_port
     - 237.2 ps
     - 258.3 ps
     - 434.0 ps
     - 51%
     - 196.8 ps
     - 133.7 ps
   * - op_elements
     - 252.2 ps
     - 267.6 ps
     - 425.5 ps
     - 50%
     - 173.3 ps
     - 132.9 ps
   * - scan_in[0:2]
     - 185.6 ps
     - 242.2 ps
     - 382.9 ps
     - 45%
     - 197.3 ps
     - 200.9 ps
   * - pull_valid
     - 255.7 ps
     - 168.2 ps
     - 425.5 ps
     - 50%
     - 169.8 ps
     - 232.3 ps
   * - pull_port
     - 199.8 ps
     - 255.2 ps
     - 425.5 ps
     - 50%
     - 225.7 ps
     - 145.3 ps
   * - pull_tag
     - 141.6 ps
     - 262.4 ps
     - 425.5 ps
     - 50%
     - 283.9 ps
     - 138.1 ps
   * - pull_sums
     - 178.4 ps
     - 306.7 ps
     - 425.5 ps
     - 50%
     - 247.1 ps
     - 93.8 ps
   * - pull_versions
     - 171.9 ps
     - 314.7 ps
     - 425.5 ps
     - 50%
     - 253.6 ps
     - 85.8 ps
   * - slice_ready
     - 418.7 ps
     - 180.4 ps
     - 553.1 ps
     - 65%
     - 134.4 ps
     - 92.5 ps
   * - scan_out[0:2]
     - 25.2 ps
     - 320.1 ps
     - 340.4 ps
     - 40%
     - 315.2 ps
     - 165.5 ps

The ring passes from node to node with no register of the top between two
slices, so one slice's output share and the next one's input share must add
up to more than a period. Both are 60% of the 10 ns ring period, which
leaves 40% to each slice and 20% to the wire between them. The scan chain
of the ring domain takes the core scan chains' shares of its own period,
and scan_en has 40% of the core period, since its paths into the ring
flops fall under a crossing bound of one core period. Every hold budget is
0, as if the driving register stood at the slice edge under the slice's
mean clock arrival.

The raw resets are synchronized inside the slice, and scan_en is held by
case analysis in each mode.

Loops
-----

Both loops close in one cycle. The sum loop runs from the SRAM read data
through the bank multiplexer, the bypass multiplexer and the saturating
adder into both the SRAM write data and the R6 register. The SRAM's
clock-to-output is 218 ps and its setup 50 ps in its typical-only view, and
with the 10% derate for such views they count as 240 ps and 55 ps. This
leaves 851 - 25 - 240 - 55 = 531 ps, about 530 ps, for logic and wires.
The version loop has the same budget for its 8-bit compare, the bound check
and the version select. The SRAM clock offset does not change either loop.

Margins for B0
--------------

B0 is an ECO on the routed A0 databases, and it may add at most 3% of the
instances and move at most 2% at each level, counted on the routed A0
database as sign-off's placed cells (no fill, decap or tap cells): 1,456
and 970 of a slice's 48,537 cells, and the top's figures in its B0
sign-off configuration. A0 is therefore built with B0's margins where they cost little.

* Hold is repaired in A0 against 10 ps of uncertainty plus 6 ps, the amount
  by which flat timing of the top reads worse than a slice alone.
* Data nets are repaired in A0 to a transition of 75 ps, 25 ps inside A0's
  own limit, so that B0's limit holds with few changes.
* Placement leaves room for added cells next to the SRAM pins.


Floorplan
=========

Slice outline
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - First estimate
     - Measured
   * - slice cells
     - 65,000, about 7,100 um2
     - 29,733 at synthesis
   * - slice SRAM area
     - 40 x 8.36 x 33.6 um = 11,236 um2
     - 11,236 um2
   * - slice outline
     - (7,100 + 11,236) / 0.62 = 29,574 um2 at 62% utilization, planned
       as 198 x 150 um
     - 17,671 / 0.62 = 28,500 um2 from the first full pass's cells, taps
       and SRAMs: die 190.08 x 150.12 um (28,535 um2), core 1.08 um inside
       it, 62.1% utilized

The first full pass placed 17,671 um2 of cells, taps and SRAMs in the
planned 198.072 um width, 59.4% of the outline. The width now comes from
62% of that area at the same height, 190.08 um, which is 330 steps of the
top's track pitch. The five channels between the SRAM columns take what the
ten columns leave, each rounded down to whole M3 and M5 tracks (20.736 um),
and the 0.64 um left over stays at the east edge. Inside the slice, the SRAMs stand
in ten columns of four, one SRAM a bank, 4 x 33.6 = 134.4 um tall. Eight
lane-pair columns of sum SRAMs stand with the two version columns between
them. Each lane pair's datapath sits beside its own column, and its pins lie
on the edge below it. The version unit sits beside the version columns and
sends staleness and drop to the lanes one stage later. Wires may fly over
SRAMs on M5 and M6, but no repeater can sit there.

Every slice pin lies on the south edge, the one that faces the central
band, and the pin order along it follows the columns. core_clk sits at the
middle of the edge, between the two version columns, so the top's tree
reaches the four slice clock pins at equal distance. The ring input, scan,
resets and operation control lie west of it, and the ring output and pull
control (pull_valid, pull_port, pull_tag, slice_ready) east of it. Each
lane pair's elements and pull sums lie under its own sum column, and the
pull versions under the two version columns. The upper row uses the slice as drawn
(R0, pins facing south) and the lower row mirrored about the x axis (MX,
pins facing north), so that one LEF serves both and the pin order along the
band is the same in both rows.

Top outline
-----------

.. code-block:: text

   y=442.16 +--------+------------------+----+------------------+--------+
            |        |  u_slice0  (R0)  |    |  u_slice1  (R0)  |        |
            |        |   pins face S    | ch |   pins face S    |        |
            |  west  +------------------+----+------------------+  east  |
            |  strip |  request   [keep-out]      response      |  strip |
            |        |  crossbar     central band   crossbar     |        |
            |        +------------------+----+------------------+        |
            |        |  u_slice2  (MX)  | ch |  u_slice3  (MX)  |        |
            |        |   pins face N    |    |   pins face N    |        |
   y=0      +--------+------------------+----+------------------+--------+
           x=0     44.93           235.01  246.53           436.61   524.09
            south pins under the west strip: clocks, resets, ring, scan

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - First estimate
     - Measured
   * - west and east strips
     - 60 um each
     - 44.93 um and 87.48 um
   * - plain channel between the slices of a row
     - 12 um
     - 11.52 um
   * - width
     - 60 + 198 + 12 + 198 + 60 = 528 um, rounded to 530 um
     - 44.928 + 190.08 + 11.52 + 190.08 + 87.48 = 524.088 um
   * - central band height
     - 130 um
     - 139.6 um
   * - height
     - 150 + 130 + 150 + 2 x 5 um edge margin = 440 um
     - 442.16 um, with a 1.08 um core margin at each edge
   * - aspect
     - 530 / 440 = 1.20
     - 524.088 / 442.16 = 1.185
   * - slices
     - x 61 to 259 and 271 to 469 um
     - x 44.93 to 235.01 and 246.53 to 436.61 um
   * - keep-out (50 x 40 um)
     - x 160 to 210 um, y 200 to 240 um
     - (186.3, 201.0) to (236.3, 241.0) um, its east edge 4.5 um west of
       the middle between the slice columns, where the clock root stands,
       and 25.8 um west of the die's centre
   * - top cells of its own
     - about 71,000, of which 42,000 are response buffer flops
     - 103,251 at synthesis of commit 87365c7, built for area, or 103,227
       without the 24 macros as sign-off's size check counts them, under
       its ceiling of 105,000; of them 41,984 are response buffer flops and
       2,640 pull capture flops (96,291 for run B14, without the pull
       capture stage, and 92,495 at the first synthesis, on an earlier
       slice view)

Requests enter along the whole west edge into the west strip, which holds
the port registers and the 20 ingress SRAMs in two columns of ten
(10 x 28.0 = 280 um tall). The queue heads feed the request crossbar at the
west end of the band. The response crossbar sits in the east half of the
band, and the response buffers and port registers in the east strip, with
the response pins spread along the whole east edge. The 4 x 16 x 656 =
41,984 buffer flops (15 entries and the output register a port) take about
5,000 um2 a port with their read multiplexers. A port's output register must sit near its pins, since its output leaves only 486 ps for the wire,
and the read multiplexer spans all fifteen entries, so each port's whole
buffer is kept in the quarter of the east strip beside its pins. Each bit
of a port's buffer serves one pin, so it is placed by bit: the output
register and its last read gates stand at the pin, and the bit's other read
gates and fifteen entries in a block of eight rows just west of them, the
blocks in pin order (``port_placement.tcl``). Only the incoming word, the
write enables and the read selects then cross the port's quarter. At
60 um the strip would hold that only at 75% density, so the east strip was
first widened to 75.96 um (8,300 um2 a port) and the west strip narrowed to
44.93 um. There the strip's middle, where the response words turn north and
south from the band, asked for up to 148% of the tracks that detailed
routing can fill, and a post-route ECO there could not close its route, so
the strip now has 20 more track steps, 87.48 um (9,560 um2 a port). With
the narrowed slices the die is 1.185:1. The west strip still holds the two SRAM columns with 16 um of
rows between them for the ingress queues, whose cells take 1,450 um2. The top's cells at synthesis exceed the planned 70,000 cells
for the top's own cells and stay under sign-off's size ceiling of 1.5 times that,
105,000 cells, by 1,773 cells. The count moves by a few hundred cells
with the slice's timing view, so a change that adds cells to the top
needs cells taken out elsewhere. The
clock, reset, ring and scan pins lie on the south edge under the west
strip, where each gets a buffer at its pin and runs north through the
strip's rows.

The slice origins sit on 0.576 um, the common pitch of the tracks on M1 to
M7, so that both rows of slice pins stand on the top's tracks. The west
strip is 78 such steps, and the channel between the slices of a row is the
widest step under the 12 um that the requirements allow, 11.52 um. The
channel has no rows, so it carries no signal, only the top's power straps.
The 1.08 um core margins (four rows) keep the rails inside the die, and the
outline comes to 1.185:1.

Central band
------------

Because the top owns only M7 above a slice and M7 is vertical, no top net
crosses a slice from west to east. Every horizontal top signal runs in the
band, so its height is set by tracks, not by cells. The ports carry
4 x 322 + 4 x 658 = 3,920 bits. The request bits end at the request
crossbar at the west end, and the response bits start at the response
crossbar, so the widest cuts through the band are these two.

* At the east end, the response crossbar drives 4 x 657 bits to the east
  strip and takes 4 ready bits back, 2,632 wires.
* At the keep-out, the band carries the request buses of u_slice1 and
  u_slice3 (2 x 294), the response buses of u_slice0 and u_slice2
  (2 x 660, the captured words and selects) and part of the request
  buses of the western slices, up to about 2,000 wires.

The horizontal layers give 1/0.036 = 27.8 tracks per um on M2, 1/0.048 =
20.8 on M4 and 1/0.064 = 15.6 on M6, from the kit's technology LEF. With a
quarter of M2 (the rest serves the band's own cells and rails) and half of
M4 and M6 usable for these wires, the band offers 25.2 tracks per um of
height. The east end then needs 2,632 / 25.2 = 104 um. Over the keep-out
only M6 runs horizontally, which gives 40 x 7.8 = 312 tracks, so the band
needs 40 + (2,000 - 312) / 25.2 = 107 um. The band is 139.6 um, which
leaves about 23% of the tracks for repair detours and for B0.

The keep-out holds no cells and no M1 to M4 wires. Nets cross it on M5 to
M7 without buffers, so repair after global route
(``flow/kanawha_agg/blockage_repair.tcl``) treats it, like the SRAMs and
the slices, as an obstacle that a wire may pass over only where its
unbuffered run meets the transition limit. For the 75 ps of B0, with the
strongest buffer driving, such a run may be at most 98 um on M5, 118 um
on M6 and 128 um on M7, so no top net may cross a slice, whose 150 um
exceed the M7 limit. A net over its limit gets a buffer just outside the
blockage's edge nearest its driver, or a stronger driver at that edge.
Such length-restricted trees over blockages are treated
in On the construction of rectilinear Steiner minimum trees among
obstacles (section ObSteiner with slew constraints), and routing with
preferred directions around obstacles in Robust and Effective Routing with
Manufacturing Constraints.


Power and IR drop
=================

The slice grid has M1 rails, M2 rail straps, and M5 and M6 straps that
also reach the SRAMs' M4 supply pins. Its M6 straps are its supply pins.
The top has the same lower grid in its own regions, M7 straps over the
whole die, and an M8 and M9 mesh fed from bump sites on M9.

The static drop of a slice adds to the drop of the top above it, so the
3% per rail (18.9 mV of 0.63 V) is split as 0.6% (3.8 mV) inside a slice
and 2.4% (15.1 mV) at the top. The slice takes the small share because it
is fed over every one of its M6 straps, so its current runs only down
through its own lower layers. Each 128x64 SRAM counts 2 mW and each 64x64
SRAM 1.5 mW, added to the power that its Liberty view gives for its gated
clocks.

Power estimate
--------------

At the sustained workload the engine draws about 1 W, a first estimate.
The SRAMs count 160 x 2 + 20 x 1.5 = 350 mW. Their gated clock pins add up
to about 380 mW at the full rate (20 clocked pins a slice and 10 a port for
each operation, at 2 x 1.345 pJ a pin and 1.175 GHz). The logic and its
clock tree take the rest, and their share is the least certain part of the
figure. Over 524.1 x 442.2 um = 0.232 mm2 this is 4.3 W/mm2, or 6.6 A/mm2 on
each rail.

Bump pitch
----------

A bump of one rail feeds the square of one pitch p around it and carries
J x p^2, 5.9 mA at 30 um. For a given grid and feed shape, the drop scales
with that current. Sign-off reads M9 at 0.4 ohm a square, so a bump fed at
one point crowds its current into one strap and loses much of its budget
next to the bump. The bump is therefore fed at every crossing of its
rail's M9 straps inside a 12 x 12 um feed area, the size of a bump.

On this kit, a mesh up to M9 at 1.6 W/mm2 with each rail's bumps 50 um
apart reads 2.7% of drop when fed at one point a bump, and 1.3% when fed on
the straps under a 16 um pad (the sign-off command's notes, section
closing, ASAP7 at 20,000 cells and more). Scaled to 4.2 W/mm2 (a factor of
2.62) and to the pitch p, the area-fed figure is 1.3% x 2.62 x (p/50)^2.

* At 50 um it is 3.4%, far over the top's 2.4%.
* At 30 um it is 1.3% x 2.62 x 0.36 = 1.23%.
* If half of the drop did not shrink with the pitch, 30 um would still give
  1.3% x 2.62 x (0.5 + 0.5 x 0.36) = 2.32%, just inside 2.4%. At 35 um this
  reading gives 2.5%.
* Fed at one point a bump, 30 um would give 2.7% x 2.62 x 0.36 = 2.55%, over
  the share.

The bumps of each rail therefore stand 30 um apart in both directions,
17 x 14 = 238 a rail, centred on the die, with the other rail's bumps offset
by half a pitch in both directions, which leaves 3 um between neighbouring
feed areas. The M8 and M9 straps of each rail repeat every 6 um, the other
rail's 3 um over. A strap's centre stands at the core's edge plus its
offset, so the M9 offset (4.464 um) is the first VDD bump's x less the core
edge, modulo 6 um, and that bump stands at (14.544, 18.580) um on a
crossing. Every bump's feed area then holds 3 x 3 crossings of its rail
(2,142 feed points a rail, generated by scripts/bump_map.py into the
sign-off configuration). On the wider die of 540.144 um, whose first bump
stood at (7.572, 18.580) um, the edge bumps missed some crossings (2,226
and 2,268 feed points). A
mesh at the first pitch of 21.6 um left 166 of the 238 VDD bumps of the
first, narrower die with no crossing in their area. The figure is an estimate until sign-off measures the drop on the
sustained workload. If the measured power is higher, the pitch shrinks with
the square root of the ratio.


Scan and test
=============

Each level has its own scan chains, split by clock domain so that no chain
needs a lockup latch. A slice has four chains, chains 0 to 2 on core_clk and
chain 3 on ring_clk. The top's 16 chains pass through the slices' (top
chain 4s + k is chain k of u_slice<s>), and the top's own flip-flops are
stitched at layout into the chains of their own clock domain. No chain ends
on a synchronizer's first stage. After a shift the engine's state is
undefined, so you apply both resets before functional use.


RTL freeze
==========

The RTL of both levels is frozen at commit 87365c7, which gives each port
16 pull credits and 15 response buffer entries for the credit loop of the
pull capture register (commit 1cd4782, rows PC-1 and L7 of the
Kanawha-AGG design review). A later change to rtl/ needs a reason from a
report, a review or a failing test, given in its commit message and in the
record of the run that found it.


Revision B0
===========

B0 is an ECO on the routed A0 databases of both levels, with the floorplan,
pins, macros, power grid, clock tree and scan chains frozen. It tightens
the hold uncertainty to 10 ps and the data-net transition to 75 ps. It may
resize cells and add buffers and delay cells, with at most 3% more
instances and at most 2% of instances moved at each level, and setup WNS
kept nonnegative. B0 is proved equivalent to the unchanged RTL and signed
off again.


Changes against the plan
========================

The second review of the plan, rows R2-1 to R2-5 of the Kanawha-AGG design
review, found five faults after the first fixes. Their fixes change the
plan as follows.

* Pull credits and response buffers grow from 8 to 16 a port (R2-1). With
  8, a ninth pull on an idle port returned after about 21 cycles and four
  pulling ports reached only about 2.1 operations a cycle. The buffers are
  flip-flops, because the SRAM count is fixed.
* Ready and valid outputs are no longer gated by an asynchronously asserted
  reset. Both resets assert and release synchronously, a port-close register
  closes the ports, and the logic resets one cycle later (R2-2). Every ring
  register resets on one timed edge, the transfer register has no reset,
  and the transfer is a four-phase handshake (R2-3).
* A NaN-dropped element raises its version, and only its addition is
  suppressed and counted (R2-4).
* With LANES = 8, the wave would start on an edge where the second half of
  an operation or a bubble enters R2, not the first half (R2-5). LANES = 8
  is not built.

The review of these changes, rows F1 to F7 of the Kanawha-AGG design
review, changed them again.

* The credits match the credit loop, one for each edge, and each port
  stores one response for each credit in its buffer entries and its output
  register (F1).
* A guard counter keeps the core side of the transfer from capturing for
  63 core_clk cycles after a core reset (F2, F5).
* The ready and valid registers reopen on the same edge as the logic (F3).
* Freeze holds only the ring-side transfer register, and the rounds go on
  (F4).
* The landed flag is sticky, so slice_ready falls only in a core reset
  (F6).
* A stale element is counted only as stale and not examined for NaN (F7).

Flat timing of the routed top in run B14 showed that the top's part of the
slice boundary paths on the pull outputs took more than the slice's budget
left it, and that no split of the cycle left both levels a margin (see Top
level). A pull capture register at the slice boundary now
gives the band's wire and the 4:1 selection a cycle of their own. A pull
therefore takes 15 cycles instead of 14, the credit loop spans 16 edges,
and each port has 16 credits and stores 16 responses in 15 buffer entries
and its output register.
