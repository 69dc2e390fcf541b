======================================
Kanawha-AGG interface specification
======================================

Kanawha-AGG meets the switch at four pipes, each with a 320-bit request
port and a 656-bit response port on core_clk, and meets its configuration
software at a register ring on ring_clk. The hardened shard slice agg_slice
has its own ports, through which the top drives it. The operations, their
arithmetic, the resets, the configuration transfer and all timing budgets
are specified in the Kanawha-AGG specification. This page gives what is
seen at each port and register, and the outcome wherever two requests meet.


Top-level ports
===============

The pipe index P runs from 0 to 3, so req0_data and resp3_ready are port
names. Values are given after the port's reset has closed it (see the
Kanawha-AGG specification, section Resets).

.. list-table:: kanawha_agg ports
   :header-rows: 1
   :widths: 18 7 7 12 12 8 36

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Edge
     - Meaning
   * - core_clk
     - in
     - 1
     -
     -
     - south
     - core clock, 1.175 GHz
   * - ring_clk
     - in
     - 1
     -
     -
     - south
     - ring clock, 100 MHz, asynchronous to core_clk
   * - rst_n
     - in
     - 1
     - none
     -
     - south
     - core reset, active low, asynchronous at the pin
   * - ring_rst_n
     - in
     - 1
     - none
     -
     - south
     - ring reset, active low, asynchronous at the pin
   * - reqP_valid
     - in
     - 1
     - core_clk
     -
     - west
     - a request is offered
   * - reqP_data
     - in
     - 320
     - core_clk
     -
     - west
     - the request (see Request format)
   * - reqP_ready
     - out
     - 1
     - core_clk
     - 0
     - west
     - the port accepts a request on this edge
   * - respP_valid
     - out
     - 1
     - core_clk
     - 0
     - east
     - a pull response is offered
   * - respP_data
     - out
     - 656
     - core_clk
     - undefined
     - east
     - the response (see Response format)
   * - respP_ready
     - in
     - 1
     - core_clk
     -
     - east
     - the pipe takes the response on this edge
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     -
     - south
     - a frame is presented
   * - ring_in_data
     - in
     - 45
     - ring_clk
     -
     - south
     - the frame (see Frame format)
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - 0
     - south
     - a frame leaves the ring
   * - ring_out_data
     - out
     - 45
     - ring_clk
     - undefined
     - south
     - the frame after every node has seen it
   * - scan_en
     - in
     - 1
     - both
     -
     - south
     - 1 in shift mode, 0 in functional mode
   * - scan_in
     - in
     - 16
     - by chain
     -
     - south
     - bit 4s + k feeds chain k of u_slice<s>
   * - scan_out
     - out
     - 16
     - by chain
     - undefined
     - south
     - bit 4s + k is driven by chain k of u_slice<s>

Chains 4s to 4s + 2 run on core_clk and chain 4s + 3 on ring_clk. All
south-edge pins lie under the west strip.

Transfers
---------

A transfer happens on a rising edge of the port's clock where both valid
and ready are high. The engine reads reqP_data only on such an edge, so a
pipe may raise, lower or change a request freely until it transfers.
reqP_ready is a register output, and it may be high while reqP_valid is
low.

Once respP_valid is high, it stays high and respP_data stays unchanged
until the transfer. The only exception is a core reset, which withdraws the
offer without a transfer. Each port returns its pulls' responses in the
order in which it accepted the pulls. respP_data is undefined while
respP_valid is low, and ring_out_data while ring_out_valid is low.

Request format
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Field
     - Bits
     - Notes
   * - element i (BF16), i = 0 to 15
     - [16i+15:16i]
     - used by an update only
   * - iteration
     - [263:256]
     - used by an update and a clear
   * - worker ID
     - [279:264]
     - returned as the tag of a pull
   * - chunk address
     - [311:280]
     - [1:0] slice, [10:2] slot, [31:11] must be zero
   * - opcode
     - [319:312]
     - 0x01 update, 0x02 pull, 0x03 clear

Response format
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Field
     - Bits
     - Notes
   * - sum of lane i, i = 0 to 15
     - [32i+31:32i]
     - signed 32-bit
   * - version of lane i
     - [512+8i+7:512+8i]
     - unsigned 8-bit
   * - tag
     - [655:640]
     - worker ID of the pull

Lane i of a slot holds element i of every update to that slot.


Slice ports
===========

The top drives each slice through these ports. Every slice input is
registered at R0 and every output comes from a register, and the boundary
budget is given in the Kanawha-AGG specification, section Slice boundary.
All pins lie on the slice's south edge, which faces the band, in the order
given in the Kanawha-AGG specification, section Slice outline.

.. list-table:: agg_slice ports
   :header-rows: 1
   :widths: 18 7 7 12 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - core_clk, ring_clk
     - in
     - 1
     -
     -
     - the clocks
   * - rst_n, ring_rst_n
     - in
     - 1
     - none
     -
     - the raw resets from the top's pins, synchronized inside the slice
   * - op_valid
     - in
     - 1
     - core_clk
     -
     - an operation this cycle
   * - op_kind
     - in
     - 2
     - core_clk
     -
     - 1 update, 2 pull, 3 clear (0 is never sent with op_valid)
   * - op_slot
     - in
     - 9
     - core_clk
     -
     - slot, chunk address bits [10:2]
   * - op_iteration
     - in
     - 8
     - core_clk
     -
     - iteration
   * - op_worker
     - in
     - 16
     - core_clk
     -
     - worker ID, returned as pull_tag
   * - op_port
     - in
     - 2
     - core_clk
     -
     - issuing port, returned as pull_port
   * - op_elements
     - in
     - 256
     - core_clk
     -
     - the sixteen BF16 elements, as in the request
   * - pull_valid
     - out
     - 1
     - core_clk
     - 0
     - a pull response this cycle
   * - pull_port
     - out
     - 2
     - core_clk
     - undefined
     - op_port of the pull
   * - pull_tag
     - out
     - 16
     - core_clk
     - undefined
     - op_worker of the pull
   * - pull_sums
     - out
     - 512
     - core_clk
     - undefined
     - sum of lane i in [32i+31:32i]
   * - pull_versions
     - out
     - 128
     - core_clk
     - undefined
     - version of lane i in [8i+7:8i]
   * - slice_ready
     - out
     - 1
     - core_clk
     - 0
     - the clear has ended and the first transfer has landed, or the ring
       was seen in reset. It stays high until the next core reset.
   * - ring_in_valid, ring_in_data
     - in
     - 1, 45
     - ring_clk
     -
     - frame from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 45
     - ring_clk
     - 0, undefined
     - frame to the next node
   * - scan_en
     - in
     - 1
     - both
     -
     - shift enable
   * - scan_in
     - in
     - 4
     - by chain
     -
     - chains 0 to 2 on core_clk, chain 3 on ring_clk
   * - scan_out
     - out
     - 4
     - by chain
     - 0
     - tied to 0 in the RTL, driven by the chains after scan insertion

An operation whose op_* inputs are captured at R0 on edge E has its
response in the pull_* registers from edge E + 7, which puts it on the
output pins 8 cycles after it was on the input pins. Only pulls give
pull_valid. The slice never stalls. The top drives op_valid only while
slice_ready is high, and op_* other than op_valid are undefined while
op_valid is low.


Register ring
=============

The ring is a chain of one ring_clk register stage for each node, with no
backpressure. It carries at most one frame a cycle. A frame presented on
ring_in in cycle n leaves on ring_out in cycle n + 6, and ring_out_valid is
ring_in_valid six cycles late.

Frame format
------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - Bits
     - Meaning
   * - data
     - [31:0]
     - write data, or read data once served
   * - address
     - [39:32]
     - register address in the node
   * - hop
     - [42:40]
     - hops left to the addressed node
   * - write
     - [43]
     - 1 write, 0 read
   * - served
     - [44]
     - 0 on entry, 1 once a node has acted

Nodes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Node, in ring order
     - Hop on entry
     - Registers
   * - top node
     - 0
     - Top registers
   * - u_slice0
     - 1
     - Slice registers
   * - u_slice1
     - 2
     - Slice registers
   * - u_slice2
     - 3
     - Slice registers
   * - u_slice3
     - 4
     - Slice registers
   * - top exit register
     -
     - none, passes the frame to ring_out

Each node passes a frame from its input to its output in one cycle, and it
applies one rule to a valid frame.

* With served at 1, the frame is forwarded unchanged.
* With served at 0 and hop other than 0, the frame is forwarded with hop
  reduced by 1.
* With served at 0 and hop at 0, the node acts and forwards the frame with
  served at 1. A write loads data into the register at the address, and a
  read replaces data with the register's value.

A write to a read-only or unknown address changes nothing, and a read of an
unknown address returns 0. In both cases the frame still leaves with served
at 1. Register bits above a register's width ignore writes and read as 0.

Slice registers
---------------

Every slice holds its own copy of these registers. The configuration
registers belong to the ring domain, and a read returns the value last
written on the ring, not the core's active set. The counters and the status
belong to the core domain and are read through snapshots (see the
Kanawha-AGG specification, section Configuration).

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 10 14 28

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Notes
   * - 0x00
     - bound
     - [3:0]
     - RW
     - 15 (ring)
     - staleness bound
   * - 0x01
     - status
     - [0]
     - RO
     - none
     - slice_ready as of the last round
   * - 0x02
     - freeze
     - [0]
     - RW
     - 0 (ring)
     - 1 holds the ring-side transfer register, and the rounds go on
   * - 0x10 + i
     - scale factor i, i = 0 to 15
     - [15:0]
     - RW
     - 0x3F80 (ring)
     - BF16 factor for staleness i
   * - 0x20 + i
     - tensor exponent i, i = 0 to 15
     - [5:0]
     - RW
     - 16 (ring)
     - fractional bits for chunk address bits [10:7] = i
   * - 0x30
     - stale drop count
     - [31:0]
     - RO
     - counter 0 (core)
     - elements dropped as stale, wraps
   * - 0x31
     - NaN drop count
     - [31:0]
     - RO
     - counter 0 (core)
     - elements dropped for a NaN product and not as stale, wraps

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 12 10 14 28

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Notes
   * - 0x00
     - status
     - [3:0], [4]
     - RO
     - none
     - slice_ready of u_slice0 to u_slice3 in [3:0], ports open in [4],
       as of the last round
   * - 0x10 + P
     - opcode error count, port P
     - [31:0]
     - RO
     - counter 0 (core)
     - requests dropped for their opcode, wraps
   * - 0x14 + P
     - address error count, port P
     - [31:0]
     - RO
     - counter 0 (core)
     - requests dropped for their address, wraps
   * - 0x20
     - scratch
     - [31:0]
     - RW
     - 0 (ring)
     - no effect

A reset marked (ring) is applied by ring_rst_n, and a counter marked (core)
is cleared by rst_n. Ports open means that the top is out of reset and all
four slices report slice_ready. The copies that the ring reads of the
status and the counters have no reset. After power-up they are undefined
until the first round, and after either reset they keep their old values
until the first round that follows it. You therefore read status no sooner
than 16 ring_clk cycles after a reset ends. After a core reset the core
side first captures the counters and status on the 67th core_clk edge after
rst_n rises (the 68th when the reset synchronizer resolves late), and the
ring copies them within four ring_clk cycles. After a core reset you
therefore also wait at least 68 core_clk cycles and then four ring_clk
cycles from the rise of rst_n.


Where requests meet
===================

.. list-table:: Pipes and slots
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two ports send updates to one chunk in the same cycle.
     - Both are applied, one cycle apart, in the slice arbiter's grant
       order. The second update's lag is computed against the versions that
       the first left, and it adds to the first's sums. The result follows
       that order and is not free.
   * - An update and then a pull of one slot reach the slice on
       consecutive cycles.
     - The pull includes the update, through the bypass.
   * - A pull and then an update of one slot reach the slice on
       consecutive cycles.
     - The pull does not include the update.
   * - An update and a pull of one slot from different ports meet in one
       cycle.
     - The grant order decides whether the pull includes the update.
   * - A clear falls between two updates of one slot.
     - The first update is lost. The second is applied against zero sums
       and versions equal to the clear's iteration. A pull right after the
       clear returns zero sums and the clear's iteration in every lane.
   * - Pulls from several ports read one slot.
     - Each returns the slot as of its own place in the order, to its own
       port with its own tag.
   * - One port pulls from several slices.
     - The responses leave in the port's acceptance order, never two in
       one cycle.
   * - A head waits for its slice's grant.
     - It waits at most 3 cycles, and the port's later requests wait
       behind it, those for other slices included.
   * - A pull finds no free credit.
     - It waits at the head, with the port's later requests behind it,
       and is dispatched two edges after a response leaves the port. Its
       latency grows by the wait. While respP_ready has stayed high, this
       does not happen, since the 16 credits cover the credit loop and a
       port that pulls every cycle is served one pull a cycle.
   * - respP_ready stays low.
     - Up to 16 responses wait in the port's buffer and output register,
       and none is lost. The
       port then stops dispatching pulls, and it accepts requests until its
       queue is full.
   * - A port's queue fills.
     - reqP_ready falls while fewer than two of the port's 64 places are
       free, and no request is lost.
   * - A request has a bad opcode, a bad address, or both.
     - It is accepted, dropped and counted once (see the Kanawha-AGG
       specification, section Errors). It takes no queue entry or credit,
       and it changes no other request's order.
   * - One element is both stale and NaN.
     - It is counted only as stale, because a stale element is not examined
       for NaN.
   * - An update saturates a sum.
     - The sum stays at its limit and nothing is counted.
   * - An iteration lies outside the window of 127 from a slot's versions.
     - The 8-bit lag rule still decides the outcome, which may not be the
       one that you want. Clear the slot first.

.. list-table:: Ring and configuration
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A ring write to a configuration register during traffic.
     - Every operation uses one whole set, old or new. Which operation is
       the first to use the new set is free, but it reaches the slice
       within the bound of the Kanawha-AGG specification, section
       Transfer, and every later operation uses it too.
   * - Several configuration writes without freeze.
     - They may reach the core in different rounds, so an operation may
       see some of them and not the others.
   * - Writes while freeze is 1.
     - They are stored and read back at once, and they reach the core
       together in the first round after freeze returns to 0.
   * - Freeze is 1.
     - The core keeps its active set. The rounds go on, so the status and
       counter copies are still refreshed.
   * - A counter is read while it counts.
     - The read returns the snapshot of the last completed round, never
       torn. Counts made after the snapshot appear in a later read, and a
       counter may take up to 16 counts in one cycle.
   * - Two writes to one register within one round.
     - The later value is kept, and the earlier one may never reach the
       core.
   * - A write to a read-only register.
     - Ignored, and the frame leaves with served at 1 and its data
       unchanged.
   * - A read of an unknown address.
     - Returns 0, and the frame leaves with served at 1.
   * - A frame's hop count exceeds the ring (hop 5 to 7).
     - No node acts. The frame leaves with served at 0 and hop reduced by
       5 (0 to 2), and its data unchanged.
   * - A frame enters with served at 1.
     - It passes every node unchanged.
   * - Frames presented on consecutive cycles.
     - Each is handled in turn and leaves in the same order, six cycles
       after it entered.

.. list-table:: Resets
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - rst_n falls during traffic.
     - Every request in the engine is discarded, those that transfer up
       to and including the edge on which reqP_ready falls among them. Pulls
       in flight never return, and a response on offer is withdrawn. The
       ports reopen once every slice reports slice_ready.
   * - A request is offered in the first cycle after rst_n rises.
     - reqP_ready is still low, and the request transfers on the first
       edge where reqP_ready is high.
   * - rst_n is low while the ring runs.
     - The ring registers keep their values, and frames to them act as
       usual. Counter reads return the copies from before the reset until
       the first round after it, and count from 0 from then on.
   * - ring_rst_n falls during ring traffic.
     - Frames that leave before ring_out_valid falls are delivered, and
       the rest are lost, as are frames that arrive during the reset.
       ring_out_valid stays low for the rest of the reset.
   * - A frame is presented in the first cycles after ring_rst_n rises.
     - It may be lost until the fifth rising edge of ring_clk after the
       release, and it is handled from then on.
   * - ring_rst_n falls during pipe traffic.
     - Traffic goes on with the core's active set. After the ring reset,
       the first round brings the defaults through the wave, and the
       counters keep counting.
   * - ring_rst_n falls during a transfer round.
     - The core keeps a whole set, the one before the reset or the one
       that the round carried, and never a mix.
   * - rst_n falls during a transfer round.
     - The core side's half of the handshake returns to idle, and the ring
       side completes its phase. The core side captures nothing for 63
       core_clk cycles after the reset, and the first capture after that
       marks the first transfer as landed.
   * - Both resets together.
     - Each does what it does alone. They may be released in either order.
       A slice whose clear ends while the ring is still in reset opens with
       the defaults, and its slice_ready stays high when the ring reset
       ends.
   * - rst_n rises while freeze is 1.
     - The slice lands the set held in the transfer register, the one from
       before freeze, and opens as usual. The set written under freeze
       lands in the first round after freeze returns to 0.
   * - A reset pulse shorter than its minimum length.
     - Not allowed, and its outcome is undefined.
   * - scan_en is 1.
     - The ports carry scan data and the engine's state is undefined
       afterwards, so both resets must follow before functional use.
