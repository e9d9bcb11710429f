==============================
Cobblestone-XBAR Specification
==============================

Cobblestone-XBAR is the multicast and peer-to-peer replication crossbar of a
64-lane PCIe Gen5 switch. It joins the four x16 link controllers of the switch
and forwards posted memory writes between them. Every TLP that a controller
hands in is written once into that port's share of an SRAM buffer, and every
destination port reads its copy through a 4x4 crossbar. A multicast write that
several ports take at the same time is read once. TLPs that no window routes,
and every TLP that is not a posted memory write, go to a management stream.

The block is built on ASAP7 at a 1.0 GHz core clock in two levels. Four copies
of one hardened port partition sit in the north and south rows of the die, and
the top between them holds the 36 SRAM macros, the crossbar and the control
interfaces. Every port moves one 64-byte beat per core cycle in each direction
(64 GB/s against the 63.0 GB/s of an x16 Gen5 link after 128b/130b coding).

The ports, the word formats and the register map are given in the
Cobblestone-XBAR Interface. This document gives the behaviour behind them and
the sizes and budgets of the implementation.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Level
     - Module and instances
     - Planned size
     - Units
   * - Partition
     - ``xbar_port`` as ``u_port0`` to ``u_port3``
     - 24,000 placed cells each
     - rx gearbox, route, credits, egress staging, tx gearbox, routing-register
       shadow, port_clk divider, reset synchronizers
   * - Top
     - ``xbar_top``
     - 18,500 placed cells of its own and 36 macros
     - shared buffer, chunk allocator and copy counts, copy-pointer queues,
       fan-out arbiter, crossbar (together ``xbar_core``), management stream
       (``xbar_mgmt_stream``), AXI4-Lite slave and register file
       (``xbar_axil_slave``, ``xbar_register_file``), cfg_clk and mgmt_clk
       dividers and reset sequencing (``xbar_reset_control``)

As built, the partition at staging depth 6 has 24,469 placed instances after
global placement, near its plan. The top's own logic synthesizes to about
48,000 cells (47,987, with 9,198 registers), 2.6 times the plan's 18,500. Most
of it is in ``xbar_core``, whose four chunk allocators hold their chunk tables,
copy counts and release lists in flops (about 3,950 cells each at first
synthesis) and whose arbiter looks up each head's chunk fields in those tables.
Area is not the limit, as Floorplan shows.

The sign-off configuration of each level sets its cell count to twice the
planned size (48,000 for the partition and 37,000 for the top's own logic), and
fails a level whose synthesized cell count exceeds one and a half times that
setting. Synthesis settings alone
move a count by about half, so the setting is a ceiling on the count and not a
second estimate.

The top instantiates the four partitions with no parameter override. Shared
constants live in the package ``xbar_pkg``, which is the only place where a
size is changed. Kit cells and macros are used only through wrappers:
``xbar_sram_2p`` (the two-port macro), ``xbar_clock_gate``, ``xbar_clock_mux``
(divider bypass), ``xbar_sync`` and ``xbar_reset_sync``. Every register has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Data path
=========

Beats, words and chunks
-----------------------

A beat is 512 bits (64 bytes). The controller word is 1024 bits at port_clk and
carries two beats, the earlier one in the low half. A TLP can start in either
half, so TLPs are packed on the controller streams with no gap between them. A
chunk is four beats of one TLP, and every TLP starts a new chunk. A TLP holds
at most 4,096 bytes of payload and a 16-byte header, that is 65 beats in 17
chunks.

Each ingress port owns 32 chunks (128 beats) of the shared buffer.

Cycle table
-----------

You can follow a TLP through the block with the table below. Edges are core_clk
edges, counted from the port_clk edge E0 at which the partition's rx register
takes the TLP's first word. Port_clk rises on even edges. The TLP starts in the
low half and is four beats long or longer, and every output is idle.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Edge
     - Unit
     - Action
   * - E0
     - rx gearbox (port_clk)
     - The rx register at the outer edge takes the 1024-bit word.
   * - E1, E2
     - rx gearbox (core_clk)
     - The 512-bit gearbox register takes the low beat at E1 and the high beat
       at E2. It drives ``buf_*`` at the inner edge.
   * - E2
     - route
     - The route unit compares the header with the windows and registers the
       destination vector on ``route_*`` at E2, one cycle after the header
       beat appears on ``buf_*``.
   * - E2 to E5
     - chunk allocator (top)
     - The four beats of the first chunk are written into the port's buffer,
       one per edge, in the chunk that the free mask gave at ``sop``.
   * - E6
     - copy-pointer queues (top)
     - The first chunk is complete, so one entry for the TLP is written into
       the queue of every destination, or straight into an empty queue's head
       register. Each later chunk is linked to the one before it in the
       ingress port's chunk table.
   * - cycle 6
     - fan-out arbiter (top)
     - The arbiter decides from the head registers and the staging slot counts
       and drives the buffer read address.
   * - E7
     - buffer and crossbar
     - The SRAM registers the address. Its data crosses the crossbar.
   * - E8
     - egress staging
     - The beat is written into the staging FIFO of every output served.
   * - E10
     - tx gearbox (port_clk)
     - The two oldest beats leave the staging FIFO into the 1024-bit tx
       register.

A queue entry is written one edge after the TLP's first chunk is complete,
that is, after four beats or the ``eop`` beat have been written. The
destination vector is always there by then.

Idle latency
------------

The idle cut-through latency is counted from the edge at which the rx register
takes the TLP's first word to the edge at which the tx register takes its first
word. The bound is 20 core cycles. The count follows from the cycle table, with
a grant in cycle c written into staging at edge c+2 and dequeued at the next
even edge after that. A tx word carries one beat alone only when that beat ends
a TLP.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 16 17

   * - TLP length
     - First chunk complete
     - Queue entry
     - Last beat of first word in staging
     - First tx word
     - First tx word, TLP in the high half
   * - 1 beat
     - E2
     - E3
     - E5
     - E6
     - E8
   * - 2 beats
     - E3
     - E4
     - E7
     - E8
     - E10
   * - 3 beats
     - E4
     - E5
     - E8
     - E10
     - E10
   * - 4 or more beats
     - E5
     - E6
     - E9
     - E10
     - E12

The first five columns are for a TLP that starts in the low half of its first
word. One that starts in the high half (behind a TLP that ended in the low
half) is one cycle later at every step up to the staging FIFO, and the even
port_clk edges round that up to two cycles at the tx register for most
lengths. The longest idle latency is therefore 12 cycles, and the latency run
(``+test=latency``) measures 12. It also holds the worst case of each length
that it sends to the last column of the table. Up to 8 pipeline stages can be added where
timing needs them. None can be added inside the slot
loop below, because every stage there costs one beat of staging depth.

Routing
-------

The route unit of each partition looks at the first beat of every TLP. A posted
memory write (fmt 3'b010 or 3'b011, type 5'b00000) is matched against the
multicast window first, then against the port windows 0 to 3 in that order. The
multicast window gives the vector of the group that the address falls in, and
a port window N gives port N. A write that matches no window goes to
management. Every other TLP goes to management, whatever its address. The
ingress port's own bit is then cleared from the vector, because a TLP never
returns to the port it came from, and a vector that is left empty goes to
management. Only the TLP's first address is compared. The registers and the
exact match rules are given in the Cobblestone-XBAR Interface, Register map.

Each partition keeps its own copy of the routing registers, written from the
broadcast on ``reg_*``, so the window compares need no path to the top.

Chunks, copy counts and the chunk table
---------------------------------------

The top keeps, for each ingress port, a 32-bit free mask, a 3-bit copy count
per chunk and a chunk table of 32 entries in flops. An entry holds the next
chunk (5 bits), ``eop``, the last beat (2 bits), ``err``, the credit class
(2 bits), the header credit (1 bit) and the data credits (5 bits) that the
chunk returns when it is freed. It has no complete bit and no last-dword field. A chunk is taken from the free
mask, lowest index first, when its first beat arrives, and it gets the port's
next 6-bit chunk sequence number. Its copy count is the number of destinations
in the TLP's vector, one to four (three ports and management).

The writer of a port fills one chunk at a time, so whether a chunk is complete
and whether its link exists follow from the writer's state and need no bits of
their own. A chunk is complete unless the writer still has it open. Its link
exists unless it is the writer's last chunk and the TLP is still arriving. Both
are false from the moment the chunk is allocated. An output reads the last beat
of a chunk without ``eop`` only once the link exists, and takes the link with
that read. Its copy count drops with the read of the chunk's last beat, and
the chunk is freed when the count reaches zero. A chunk without
``eop`` is therefore never freed before its successor is linked, so an output
cannot follow a stale link left from the entry's last use when the controller
pauses inside a TLP, and the entry cannot be allocated again while it is being
linked.

Copy-pointer queues
-------------------

Each output has a copy-pointer queue in one two-port 128x64 macro. A row holds
four 16-bit slots, and slot s (bits [16s+15:16s]) holds a TLP from ingress
port s. The slot of the output's own port is never used.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15
     - valid
   * - 14:10
     - first chunk
   * - 9:8
     - last beat of the first chunk
   * - 7:2
     - chunk sequence number of the first chunk
   * - 1
     - ``eop`` of the first chunk
   * - 0
     - spare, written 0

The end fields of the first chunk are taken from the chunk table's write in
the commit cycle, so an output can start a TLP and find the end of its first
chunk without a table read. The entry carries no credit class, because no unit
reads one.

TLPs from different ingress ports whose first chunks complete in the same
cycle share one row, in slot order. An output takes a row's TLPs in ascending
slot order, and it takes the next queue entry only after it has read the
``eop`` beat of the current TLP. TLPs therefore leave whole and never
interleave on the tx stream.

A TLP takes at least one chunk, so at most 96 TLPs from the three other ports
can wait for one output, and 128 rows cannot overflow. Each queue keeps a
two-row prefetch and an empty bypass into its head register, so an output can
start a new TLP in every cycle. A queue row is never read in the cycle in which
it is written.

The management output has its own queues in flops, a FIFO of 32 TLP entries
for each ingress port (every chunk of a port could start a TLP). It serves them
round robin at TLP boundaries.

Fan-out arbiter
---------------

Each buffer has one read port. In every cycle the arbiter looks, for each
buffer, at the outputs whose current beat lies in that buffer, whose chunk is
complete (and linked, at the chunk's last beat without ``eop``), and that have
a free staging slot or a slot returned in that cycle (for management, room in
its staging). These outputs are the candidates, and the arbiter picks one beat
of them:

#. If the management output is a candidate, its beat is read.
#. Otherwise the oldest beat among the port outputs is read, that is, the one
   written into the buffer earliest. Age is compared on the 8-bit position
   {chunk sequence number, beat}, modulo 256.
#. If the compares do not give one oldest beat (heads more than 32 chunks
   apart after the 6-bit number wraps), the lowest-numbered output among the
   oldest, or else among the candidates, is read.

Every candidate whose current beat is the beat read takes it. Only the choice
among waiting outputs rests on the age order, so a wrong guess costs a read but
never data. An output that fell behind is served first and then rejoins the
others, after which one read serves all of them again. Round robin among
outputs would let the gap grow instead.

Management heads carry no sequence number, so management is served first
rather than by age. This costs the port outputs little. Management can hold at
most its four staging slots, and the management stream drains one beat per 16
core cycles, so after a burst of four reads it takes at most one read in 16
cycles from all four buffers together. A port output at the same beat as the
management head shares its read.

An output without a free slot takes no part in the choice, so a destination
that has run out of transmit credits never stops the reads that other
destinations of the same buffer need. It falls behind and is served by a later
read. Its queued chunks stay held, though, so once they fill an ingress port's
pools, that port's later TLPs to every output wait.

The crossbar select for each output is registered with the read, so that it is
valid when the SRAM data appears one cycle later. The arbiter decides in every
cycle.

Crossbar
--------

Output p is a 4:1 multiplexer of 512 bits. Its inputs are the buffers of the
three other ports and the management injection register, which uses input p
because a TLP never returns to its ingress port. A fifth 4:1 multiplexer over
the four buffers feeds the management stream.

Egress staging and the slot loop
--------------------------------

Each partition has an egress staging FIFO of ``EGRESS_STAGING_DEPTH`` beats.
The top keeps a count of free staging slots for each output, loaded with the
depth at reset. A grant takes a slot. At each port_clk edge the partition
drives ``slot_return`` with the number of beats it dequeued, for one core
cycle, from a core_clk register at the inner edge, and the arbiter adds it in
that same cycle. An assertion holds every slot count at or below the depth.

A beat granted in cycle c is written into staging at edge c+2 and dequeued at
the next even edge after that. A slot is therefore busy for 3 cycles when c is
odd and for 4 cycles when c is even. With one grant per cycle the slots in use
when a cycle decides are:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Deciding cycle t
     - Grants still holding a slot
     - Slots in use
   * - even
     - t-2 and t-1 (t-4 and t-3 returned at edge t)
     - 2
   * - odd
     - t-3, t-2 and t-1
     - 3

Four slots therefore sustain one beat per cycle (64 GB/s) with tx_ready high.
With three, one cycle in four finds no slot, so three beats go in four cycles
(48 GB/s), and two give 32 GB/s. A pipeline register added anywhere in grant,
read, crossbar or return lengthens every slot's busy time by one cycle and
costs one more beat of depth.

Depths above 4 absorb tx_ready stalls. A one-word stall (tx_ready low for one
port_clk cycle) holds two beats in staging for two more cycles. At depth 4 the
stalled destination of a multicast misses two grants and falls two beats
behind the others. The oldest-first rule then spends two reads on it alone,
and each other destination loses a word. With two more slots (depth 6) the
stalled destination keeps taking beats in step with the others, and one read
still serves all of them.

Tx gearbox
----------

At each port_clk edge the tx gearbox takes the two oldest beats of the staging
FIFO into the tx register. It sends one beat alone only when that beat ends a
TLP. A TLP waits at the head of the staging FIFO until the controller's
transmit credits cover it (see Credits). Because the staging FIFO can run empty
while an output waits for a read, tx_valid can fall between two words of one
TLP.

The output goes on reading a waiting TLP until its staging slots are full, and
every chunk that has been read by all its destinations is freed as usual. A
TLP of up to four beats therefore sits whole in a staging FIFO of six beats
while it waits for credits, and once its other destinations have read it, its
chunk is freed and its credits return. Only the chunks of the TLPs queued
behind it stay held in the buffer.

Management stream
-----------------

TLPs to management leave the fifth crossbar multiplexer into a management
staging FIFO of four beats (``MGMT_STAGING_DEPTH``) on core_clk, which returns
its slots to the arbiter one at a time. The stream sends each beat as four
128-bit words on mgmt_clk, 4 GB/s in all, so a burst of TLPs to management is
held in the buffer and in the management queues until the stream has taken it.

TLPs from management are gathered into the injection register, which holds one
whole TLP of one or two beats. The stream takes the next TLP only after the
register has been sent. The credit class of an injected TLP is found from its
header. The injected TLP enters its destination output through that output's
own crossbar input, and only at a TLP boundary of that output. It waits for
three conditions:

* Every TLP that was in the output's queue, or being sent by it, when the
  injection register was loaded has left the output. A completion or read
  request sent back by management therefore never passes an earlier posted
  write to the same port. TLPs queued after the load can go before or after
  it.
* The output's staging FIFO has sent the previous injected TLP to that port,
  so the partition's sent counts include it. The arbiter counts, from the
  last beat of each injection, the staging beats up to it, and counts them
  down by ``slot_return``.
* The partition reports, on ``xbar_fc_free``, that the injected TLP's class
  has 1 header credit and the data credits of its payload free, the payload
  in dwords divided by four and rounded up (none for a TLP without data), as
  the staging FIFO's own credit test counts them. The top sends the class and
  the data credits on ``xbar_inject_class`` and ``xbar_inject_credits``. A
  non-posted request or completion therefore never waits at the head of a
  staging FIFO, so it never holds up a posted write. Only injected TLPs of
  those classes reach a port output, one at a time.

When all three hold, the output takes the injected TLP at its next TLP boundary,
ahead of any later queue entry, and sends both beats before it takes another
TLP. An injection for a port in reset waits until the port has left reset,
since its output is being drained and its credits are not reported. One that
the output had already taken when the reset acted is flushed with the staging
FIFO. The
injection register holds one TLP, so management cannot inject to any other
port meanwhile. A
management reset drops an injected TLP that has not started, and one that has
started is sent whole.

Ordering rules
==============

The block keeps these rules:

* Posted writes from one ingress port to one output leave in the order in which
  their first chunks were complete, which is the order in which they were
  received.
* TLPs from different ingress ports have no ordering rule between them. When
  their first chunks complete in the same cycle they leave in ascending order
  of ingress port.
* A multicast write takes one entry in the queue of each destination, and each
  destination keeps its own order. Copies of one TLP at different outputs are
  independent in time.
* TLPs to management keep the order of their ingress port. The management
  output takes the four ingress FIFOs round robin at TLP boundaries.
* An injected TLP leaves after every TLP that was queued for its output when
  it was loaded, as stated under Management stream.
* A non-posted request or completion never blocks a posted write, because the
  only ones that reach a port output are injected ones, which wait for their
  credits before they start.
* TLPs never interleave on a tx stream or on the management stream.

Protocol models
---------------

The ordering, copy-count and credit rules above were model-checked before
their RTL was written, in two small models at the smallest size at which
requests collide. One model follows the messages, and the other follows the
arbiter, queues and chunk table cycle by cycle. They check that a chunk is
freed only after every copy is read, that each destination gets each TLP whole
and once, posted order per source and destination, credit conservation across
port resets, and freedom from deadlock. Each rule that the Cobblestone-XBAR
Design Review added in R15 to R17, R19 and R20 fails in its planned form and
holds in its adopted form, and each failing trace is kept as a test case. The
reset capture of R18 is not a protocol question and is not modelled. The
models drop an injection whose port enters reset, while the block waits for the
port and flushes one that the output had already taken (see Management
stream), and they do not model management in the
arbiter, so the management-first pick is covered by the testbench only. The
models, their sizes and what they leave out are given in the Cobblestone-XBAR
Protocol Models.

Memories
========

All 36 macros are ``fakeregfile_128x64``, a two-port macro (one read and one
write port, 8.36 x 33.6 um, pins on the west edge on M4, M1 to M4 obstructed).
Its Liberty view is typical only (read 218 ps after rclk, 50 ps setup), so it
carries a 10% derate and every figure that rests on it is an estimate. Both of
its clocks are tied to core_clk and ``wmask_in`` is tied high. The project
keeps its own behavioural model with the LEF's pin names.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Memory
     - Macros
     - Organisation
   * - shared buffer
     - 4 x 8
     - per ingress port, eight macros side by side give 512 bits by 128
       beats, that is 32 chunks of 4 beats
   * - copy-pointer queue
     - 4 x 1
     - per output, 128 rows of four 16-bit slots

A buffer beat is never read in the cycle in which it is written, because an
output reads a chunk only after the edge at which its last beat was written.
No behaviour of the macro under a read and a write of one address is relied
on.

The read path from the buffer address register to the staging FIFO fits one
cycle. Of the 1,000 ps period, 30 ps go to uncertainty and about 240 ps to the
macro read (218 ps with the 10% derate), which leaves about 730 ps for the
crossbar multiplexer, the route to the far partition and the staging
register's setup. This is an estimate, since it rests on the typical macro
view.

Credits
=======

Receive pools
-------------

The partition advertises receive credits to its controller for the six PCIe
credit types, as cumulative limits. The 32 chunks of each port are split into
fixed pools, and each pool of H header chunks and D data chunks advertises H
header credits and 16·D data credits.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 23 23

   * - Pool
     - Header chunks
     - Data chunks
     - Header credits
     - Data credits
   * - posted (PH, PD)
     - 5
     - 22
     - 5
     - 352
   * - non-posted (NPH, NPD)
     - 1
     - 1
     - 1
     - 16
   * - completion (CplH, CplD)
     - 1
     - 2
     - 1
     - 32

A TLP with PD data credits never needs more than 1 + ⌊PD/16⌋ chunks. With a
header of at most 16 bytes and L ≤ 16·PD payload bytes, the TLP is at most
16·(PD + 1) bytes, which fills at most ⌈(PD + 1)/16⌉ = 1 + ⌊PD/16⌋ chunks of
256 bytes. Every held chunk therefore stands for one header credit or for at
least 16 data credits, and a pool of H header and 16·D data credits holds at
most H + D chunks.

The pools add up to exactly the 32 chunks of a port, so a controller that uses
every credit it is given can never overrun the buffer. The package sets the
split, and an elaboration check in ``xbar_rx_credits`` fails when the pools
hold more chunks than the buffer.

No split of 32 chunks carries every size at the link rate, as Credit loop
shows, so the split favours long writes, which carry most of the bytes on the
link. Non-posted requests and completions always go to the management stream,
which moves one beat per 16 core cycles for the whole block, so one header
credit per port is enough for them. Sixteen non-posted data credits cover every
request with data (an AtomicOp carries at most 32 bytes). A completion carries
at most 512 bytes of payload, the 32 credits of its data pool.

An ECRC digest or a TLP prefix adds 4 bytes that this bound does not count, and
at 256·m − 16 payload bytes it needs one chunk more. Reserving that chunk for
every header credit would take it from the posted data pool that back-to-back
4 KB writes need (see Credit loop). The controller therefore strips digests
and prefixes before the rx stream, and the block never sees either.

Return per chunk
----------------

Credits go back to the partition chunk by chunk, so credit is held only by
chunks still in the block. Each chunk is tagged when its last beat is written:

* The TLP's first chunk carries the header credit.
* Each later chunk without ``eop`` carries 16 data credits.
* The ``eop`` chunk carries the rest of the TLP's data credits, up to 31.

Only two kinds of TLP have more than 31 data credits left for the ``eop``
chunk: a write with a 3-dword header whose payload exactly fills its last
chunk (125 dwords in two chunks leave 32), and a TLP cut short by ``err``. The
partition returns the credits that the ``eop`` chunk cannot carry to the limit
at once, because no held chunk stands for them. When a chunk is freed the top
returns its tag on ``free_*``, and the partition raises that pool's limit by
the tag. A TLP that is cut by a reset of its ingress port is closed with
``err``, and its credits come back in the same way.

Credits are returned at once, not when the TLP has left, because a 64-beat
write that returned its credits only when its ``eop`` chunk was freed would
leave 74 cycles per 64 beats, about 55 GB/s.

Credit loop
-----------

A credit takes a loop through the block before the controller can use it
again. For a one-beat write to an idle output the loop is 10 cycles:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge or cycle
     - Step
   * - E0
     - The word is taken at rx.
   * - cycle 1
     - The beat is on ``buf_*`` with its chunk's tag.
   * - E2
     - The beat is written, and its chunk is complete.
   * - cycle 3
     - The output's head is loaded, and the beat's read is granted.
   * - cycle 5
     - The copy count has reached zero, and the chunk is freed on
       ``free_*``, two cycles after the grant.
   * - cycle 8
     - The partition has added the tag to the limit at a port_clk edge, and
       the new limit is on ``rx_fc_*``.
   * - E10
     - The controller's first word that can use the credit is taken.

The partition takes two edges from ``free_*`` to the limit when ``free_*``
arrives in a cycle that ends on a quiet edge and three when it ends on a
port_clk edge, because a port_clk register reads only core registers that
change on quiet edges. A later chunk of a long write is freed about five
cycles after its last beat was on ``buf_*``, so its credits are on ``rx_fc_*``
9 to 10 cycles after that at depth 6 and 9 to 11 at depth 4, and usable two
cycles later.

A stream of S-beat writes keeps about (L + S)/S header credits in flight,
where L is the loop from a word's edge to the first word that can use the
credit it returns. L grows with S, because the header credit comes back only
when the whole first chunk has been read.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Stream of posted writes
     - L (cycles)
     - Header credits needed
     - Data chunks needed
   * - 4 bytes (1 beat, two per word)
     - 10
     - 11
     - none beyond the header chunk
   * - 64 bytes (2 beats)
     - 12
     - 7
     - none beyond the header chunk
   * - 128 bytes (3 beats)
     - 14
     - 6
     - none beyond the header chunk
   * - 240 bytes (4 beats)
     - 16
     - 5
     - none beyond the header chunk
   * - 4,096 bytes (65 beats)
     - about 16 per chunk
     - 2
     - 16 for the next write and about 5 still returning from the one ahead,
       21

Line rate at every size would need 11 posted header chunks and 21 posted data
chunks, 32 for the posted class alone, while each other class needs at least
one header and one data chunk. The split of 5 header and 22 data chunks
therefore carries writes of 256 bytes and more at the link rate, and shorter
writes at less. Writes of 64 to 240 bytes also lose reads to contention in the
core (see Fan-out arbiter): with the link's pacing the ports drift by a word
against each other, and two outputs whose heads lie in one ingress buffer share
its one read. A multicast chunk returns its credits only after the slowest of
its destinations has read it, which lengthens the loop by that destination's
lag. The rates reached are given under Results.

Transmit credits
----------------

The controller gives the partition its transmit credit limits on ``tx_fc_*``.
The partition counts what it has sent, per type, and a TLP at the head of the
staging FIFO starts only when every credit type it needs is covered. The limit
comparison is given in the Cobblestone-XBAR Interface, Credit limits. A TLP
that leaves on tx with ``err``, whether it was received with ``err`` or cut by
a reset, consumes no transmit credit, because the link partner discards it.
Its ``err`` is known only at its end, so it still waits for its credits before
it starts, and the partition takes them back from its sent counts with the
word that carries ``eop`` and ``err``. A TLP that starts and ends with ``err``
in one word leaves the counts unchanged. The sent counts survive a core reset,
so across a core reset they equal the credits of the TLPs that the link took
without ``err``.

On the receive side a TLP that the controller sends with ``err`` consumes its
credits like any other, and they come back as its chunks are freed.

Restart after resets
--------------------

The partition keeps, per pool, the header and data credits tagged on chunks of
its port that are still held in the buffer. These counts are core-domain state
and survive a port reset. In steady operation each limit is the pool plus
every credit returned so far, and after a reset it is set again as follows.

* After a core reset the buffer is empty. The consumed counts were kept, so
  each limit restarts at the consumed count plus the full pool.
* After a port reset the consumed counts restart at zero together with the
  controller's own. Each limit restarts at the pool minus exactly the header
  and data credits that the held chunks will still return, including the
  remainder that each held ``eop`` chunk carries. Each later return then adds
  its tag as usual.

Subtracting held chunks instead of held credits is not enough. A held one-chunk
write of 240 bytes returns 15 data credits with its header chunk although it
holds no data chunk, so the controller would get more data credit than the
buffer has, and the excess would grow with every reset.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 28 22

   * - Clock
     - Source
     - Period
     - Sinks
     - Forwarded on
   * - core_clk
     - top input ``core_clk``, west edge
     - 1.0 ns
     - most registers and every macro
     -
   * - port_clk
     - divide-by-2 in each partition
     - 2.0 ns
     - rx and tx registers, port credit registers
     - partition ``port_clk``, top ``p<N>_port_clk``
   * - cfg_clk
     - divide-by-2 at the top
     - 2.0 ns
     - AXI4-Lite handshake registers
     - top ``cfg_clk``
   * - mgmt_clk
     - divide-by-4 at the top
     - 4.0 ns
     - management word registers
     - top ``mgmt_clk``

All clocks are synchronous. Each divider (``xbar_clock_divider``) is a twisted
ring of core_clk flops (one for divide-by-2, two for divide-by-4) that parks at
zero, with the clock taken from its first stage, and it is bypassed in shift
mode by an ``xbar_clock_mux``. A forwarded
clock is a generated clock on its output port, with a name that begins with
the clock's own. All six dividers leave reset on one core_clk edge R and first
rise on that edge, so port_clk and cfg_clk rise on the edges R+2k and mgmt_clk
on the edges R+4k.

No path between core_clk and a divided clock is declared false or
asynchronous. A core_clk register that feeds a divided-clock register changes
only on core_clk edges at which that clock does not rise, so every crossing is
a one-cycle path of 1.0 ns. Every multicycle path names the RTL enable that
makes it safe, and an assertion checks that enable in every testbench run.
Two are used. ``slot_return`` is a core_clk register that loads only on
core_clk edges at which port_clk also rises (enable ``port_edge``, assertion
``slot_return_enable``), so every path that port_clk launches into it, from
``tx_ready``, the staging read pointer and the credit counters, is timed over
two core cycles. ``tx_ready`` arrives 0.9 ns after a port_clk edge and would
leave 0.1 ns in one cycle. Moving the return one cycle later instead would
cost a beat of staging depth. A port_clk register that a core_clk register
reads needs no such rule, because the core register samples it before it
changes. Every signal between a partition and the top, ``slot_return`` and
``free_*`` included, is launched and captured on core_clk.

The second is at the top, where each partition is timed by its timing view.
The view relates every controller pin to the partition's ``core_clk`` pin,
since port_clk is divided inside it, although the registers behind those
pins run on port_clk. port_clk rises only on the core edge after the
divider's enable (``port_edge``, the divider's ``rising_next``), so on every
second core edge and in phase with ``p<N>_port_clk``. The top's constraints
therefore time the paths between the controller ports of port N and its
partition over two core cycles, in both directions. The testbench assertion
``port_clk_every_second_edge`` checks at every ``p<N>_port_clk`` output that
the clock rises on every second core_clk edge once it runs. Timing across the
hierarchy reads the port_clk registers themselves and needs no such rule.

Uncertainty is 30 ps for setup and 10 ps for hold. The I/O budgets are taken
against the forwarded clock at the pin:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Clock period
     - Outside the block
     - Left to the block
   * - TLP streams and credit limits
     - 2.0 ns
     - 0.9 ns
     - 1.1 ns
   * - AXI4-Lite
     - 2.0 ns
     - 1.0 ns
     - 1.0 ns
   * - Management stream
     - 4.0 ns
     - 1.6 ns
     - 2.4 ns

Each top port reaches its partition through one buffer in the top's channel.

Insertion and skew budgets
--------------------------

Insertion delay and skew are budgeted from the core_clk port.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Tree
     - Budget
     - Target it serves
   * - top, core_clk port to each partition's ``core_clk`` pin
     - 250 ps
     - core_clk insertion 600 ps
   * - inside a partition, core_clk pin to its registers
     - 350 ps
     - core_clk insertion 600 ps
   * - top's own flops and the 72 macro clock pins
     - balanced to the partitions' internal arrival (550 to 600 ps)
     - skew within core_clk 100 ps
   * - port_clk tree after the divider
     - about 220 to 250 ps
     - divided insertion 710 ps
   * - divided tree at the crossing registers
     - within ±40 ps of the core arrival there
     - crossing skew 80 ps

The partition's ``core_clk`` pin sits at the middle of its inner edge. The
top's own sinks are balanced to the partitions' internal arrival, which is
taken from the partition timing model, and not to the partition pins. Every
path between the top and a partition is a core_clk path, and sinks at 250 ps on
one side and 600 ps on the other would put 350 ps of skew on ``reg_*`` and
more on ``free_*`` and ``slot_return``, with hold failures at the fast corner.

The divider is clocked from the partition's first clock buffer, not from a
balanced leaf, so its output leaves about 300 to 350 ps after the core_clk
port. A port_clk tree of 220 to 250 ps then lands port_clk at the measured
arrival of the core-side crossing registers (gearbox and staging FIFO), 550 to
600 ps. The tree is aimed at that arrival within ±40 ps rather than at the
80 ps limit. A 5% derate on a 600 ps tree is 30 ps, so the aim leaves the
crossing skew within 70 ps, and the divided insertion of 520 to 600 ps stays
about 110 ps under its 710 ps target. The rx, tx, gearbox and staging registers are
balanced as named groups. cfg_clk and mgmt_clk are built the same way at the
top, against the top's balanced core arrival.

The forwarded clock is a branch of the same tree as the tx registers, so data
and clock leave the outer edge together. Its arrival at the pin is held within
100 ps of the tx registers' clock. Skew is checked flat across the
hierarchy.

As built, the partition's core tree takes 301 to 326 ps at SS, inside its
350 ps share. The rx group's clock gate and the buffers below it are SLVT
cells, so that the group leads the rest of the divided tree without delay
buffers on the other branches, which would delay the core tree at its root
as much again. The top reaches the partition pins in about 215 ps, and the
flat insertion delay of core_clk is at most 527 ps at SS (run record
"Partition: core_clk share, three attempts").

Resets
======

Reset inputs
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Top input
     - Domain
     - Synchronized at
   * - ``core_rst_n``
     - core
     - top, then one register in each partition and one at the top
   * - ``p<N>_rst_n`` (partition ``port_rst_n``)
     - port N
     - partition N, on core_clk
   * - ``axil_aresetn``
     - AXI4-Lite
     - top, on core_clk
   * - ``mgmt_rst_n``
     - management
     - top, on core_clk

Every reset input is asynchronous, active low, and synchronized by a two-flop
``xbar_reset_sync`` on core_clk. No port accepts a transfer while the logic behind it is in reset.

Core reset sequence
-------------------

The core reset closes the ports before it stops the clocks. A ready register
on a divided clock can only fall at an edge of its own clock, so if the logic
reset and the clock stop came together, a ready left high would be sampled at
the first edge after the restart and a transfer would be taken with the logic
in reset. Edges below are core_clk edges counted from the fall or the rise of
``core_rst_n`` at the pin, with edge 1 the first one after it. The bounds that
the ports promise are given in the Cobblestone-XBAR Interface, Resets as seen
at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Step
     - Edge
     - Action
   * - close
     - 3 after the fall
     - The top closes its own ports and lowers the partitions' ``rst_n`` on
       the same edge. The AXI4-Lite readies fall and ``axil_bvalid`` and
       ``axil_rvalid`` are withdrawn at edges 4 to 5, ``mgmt_rx_ready`` and
       ``mgmt_tx_valid`` at edges 4 to 7, and ``rx_ready`` and ``tx_valid``
       of every partition at edges 5 to 6. No transfer is taken from here on.
   * - logic reset
     - 12 after the fall
     - The logic of the top and of the partitions enters reset together, at
       least one mgmt_clk period after the close.
   * - stop
     - 21 after the fall
     - All six dividers run on for 16 edges after the partitions' ``rst_n``
       falls and then park together, so every register on a divided clock
       has taken its reset value first. The forwarded clocks are low from
       edge 21 and stay low until release.
   * - R
     - 6 after the rise
     - The partitions' ``rst_n`` rises one edge after the synchronized
       ``core_rst_n``, and all six dividers first rise on this edge.
   * - logic
     - R+8
     - All other logic runs from this edge, and the ready outputs rise at the
       following edges of their clocks.

The run-on is a plain 16-stage shift of ``rst_n`` in each partition and at the
top, with no feedback, so all six dividers park on one edge as they start on
one edge. A partition's ``rst_n`` must stay low for at least 18 cycles (the 16
stages and 2) so that its divider has parked before it restarts. The top
holds it low until its own dividers have parked, and ``core_rst_n`` must be
held low for at least 32 cycles. A short pulse still runs the whole sequence.

A register on a divided clock takes the release at the first rising edge of
its clock after R+8. Every register on a divided clock therefore sees rising
edges while its reset is still asserted (four of port_clk and cfg_clk, two of
mgmt_clk).

At power-up the reset sequencers start from arbitrary values, and no finite
sequencer can tell a power-up state from one that has already finished the
run-on. When the first ``rst_n`` samples and the history stages that outlast
the domain-reset publication all start at 0, the dividers park without an edge
under the published resets, and the ready and valid registers still hold their
power-up values at R. Each ready and valid output towards a controller, the
AXI4-Lite master and the management side is therefore the AND of its register,
a core_clk flag (``pins_open`` in each partition, ``cfg_pins_open`` and
``mgmt_pins_open`` at the top) and a copy of that flag on the output's own
clock. A flag is cleared while the dividers are parked in the core reset,
which every start state reaches before R, because the partitions' ``rst_n``
and ``reset_active`` are set by the asynchronous core reset. At R the copy
may still hold its power-up value, but the flag is low. The flag rises on a
quiet edge after R+8, and the copy follows at the next edge of its clock, when
every register behind the pin has seen at least two edges of that clock under
reset. The controller's valid and ready inputs are gated by the copy, so a
word that the pins hide, such as the word that closes a TLP cut by the core
reset, is held and offered once the pins open.

A flag rises while its copy is low and falls with the dividers parked, so it
never moves a pin, and the pins change only on edges of their clocks
(assertions ``controller_pins_on_port_edges``, ``axil_pins_on_cfg_edges`` and
``mgmt_pins_on_mgmt_edges``). The constraints therefore give the flags' paths
to the pins the cycle of those clocks.

Release of the other domains
----------------------------

Each of the port, AXI4-Lite and management resets sets a core_clk flag that
the core reset does not clear. That domain's internal reset stays asserted
while the flag is set, and the flag clears only after the domain's divided
clock has risen twice with the dividers running. At power-up all resets are
low together, the dividers park after their run-on, and the other resets may
end while the dividers are parked. The flag still holds each domain in
reset until its own clock has given it two edges, so no credit counter or
handshake register starts from an unknown state. This needs those resets to be
asserted at power-up together with the core reset, because a power-up with the
core reset alone leaves their counters as they started.

A port's internal reset also waits for the top to finish draining that port's
output, and the management domain waits for its drain and for the core logic.

The flag reaches the domain's registers through a copy that changes on quiet
edges, so they take the reset five to ten core cycles after the input falls,
and a reset of the shortest length can end before that. Each of these resets
therefore also clears a second core_clk flag (``port_open`` in each
partition, ``axil_open`` and ``mgmt_open`` at the top) at the first edge of
the domain's clock after the synchronizer's output falls. That is 3 to 4 core
cycles after the fall for a port or the AXI4-Lite reset and 3 to 6 for the
management reset. The flag hides the domain's ready and valid pins until the
domain has run out of its reset, so no response or word is offered in
between. A copy taken on the next quiet edge gates the other side's valids
and readies, as every core register read by a divided-clock register changes
on quiet edges, so a transfer that the pins showed at the closing edge is
still taken and none is taken after it. The flag changes only where the
domain's clock rises (assertions
``port_open_on_port_edges``, ``axil_open_on_cfg_edges`` and
``mgmt_open_on_mgmt_edges``), so the pins still change only on edges of their
clocks.

What each reset does alone
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core
     - The buffer, chunk tables, queues, staging FIFOs, slot counts, register
       file, routing-register copies and the management staging and injection
       register are cleared. The dividers park after their run-on, so the
       forwarded clocks stay low until release, and every ready output is low. The port credit counters, the tx and
       management-tx state and the AXI4-Lite handshake keep their own state.
       A word that tx or management-tx had offered but the link had not
       taken is withdrawn, and the sent counts go back to their values
       before it. At release each receive limit is set to the consumed count
       plus the full pool, rx and management-rx words are dropped until the
       next ``sop``, a TLP that the link had taken in part is closed with a
       word carrying ``eop`` and ``err`` (and its transmit credits are given
       back), and an AXI4-Lite transaction that was cut is answered with
       SLVERR. The routing registers read zero afterwards and must be written
       again.
   * - port N
     - rx_ready falls, and a TLP that the port was receiving is closed in the
       buffer with ``err``. The partition asks the top to drain output N. Bit N
       is cleared from every TLP that is not yet in queue N. TLPs already in
       queue N, and the one that output N is sending, keep bit N, and the drain
       follows each of them to its ``eop`` chunk, waiting for chunks still
       arriving and releasing each chunk as a read would. The staging FIFO is
       flushed once the grants in flight have landed, and the slot count is
       reloaded. The port's internal reset is held until that is done and its
       reset flag has cleared. Its credits then restart as stated under
       Credits. TLPs that port N received before the reset stay in the buffer
       and are delivered to their other destinations.
   * - AXI4-Lite
     - Only the handshake state is reset. The register file, on core_clk,
       keeps its values. A write whose address and data were both taken is
       either performed whole or not at all, and its response is lost.
   * - management
     - Partial words are dropped in both directions. Bit 4 is cleared from
       every TLP that is not yet in a management queue, and the management
       queues are drained through ``eop`` of each TLP with their chunks
       released. An injected TLP that has not started is dropped, and one that
       has started is sent whole.

A TLP whose vector becomes empty because its only destination was reset is
dropped, and its chunks are released as they complete.

Clearing bit N only from TLPs not yet in queue N matters. If the drain also
cleared it from queued TLPs, a chunk still arriving would get a copy count
without port N while the drain later released it for port N, freeing the
chunk before its other destinations had read it. If the drain stopped at the
chunks complete at reset, the later chunks would keep port N's count and never
be freed.

Modes and test
==============

The block has two modes. In ``func`` the clocks run as in the clock table. In
``shift`` (``scan_en`` = 1, ``scan_mode`` = 1) every divider is bypassed, so
every register runs on core_clk at 10 ns (100 MHz). No capture at the core
period is specified, so the functional constraints of the top hold
``scan_en`` low. Each partition takes ``scan_en`` about 390 ps ahead of its
registers, which a half-cycle budget outside the top and the top's own
enable tree could not both leave within one core cycle.

The design has full scan. Each partition has eight chains and the top eight of
its own, so the top has 40 scan inputs and 40 scan outputs. Chains 0 to 7 are
the top's and chains 8+8N to 15+8N are partition N's. The scan outputs are tied to
zero in the RTL and the chains are stitched in the layout by location. No chain
ends on a synchronizer's first stage, and a lockup latch sits where a chain
changes clock tree. Each partition chain passes through one more flop at the
top, on core_clk beside its ``scan_out`` port on the west edge, because the
chains of the far partitions end up to 280 um away and ``scan_out`` has half a
cycle in the functional mode. A partition chain is therefore one flop longer
at the top's ports than inside the partition.

Each partition instantiates 9 clock gates (``xbar_clock_gate``) on its wide
data registers: the rx word, the gearbox register, each of the 6 staging
entries and the tx word. Their test enable is ``scan_en``, so every gated
register shifts. Synthesis infers no further clock gates, because the flow
keeps every register under its own name, which keeps the other enables as
multiplexers. The top's core has no clock gates.

Floorplan
=========

Partition
---------

The partition outline is derived from the cell estimate at 62% utilization and
is derived again from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area
   * - scan flops, about 0.36 um² each
     - 6,100
     - 2,200 um²
   * - other cells, about 0.09 um² each
     - 17,900
     - 1,600 um²
   * - cells, rounded up
     - 24,000
     - 4,000 um²
   * - outline at 62% utilization
     -
     - 6,400 um²
   * - outline at 3:1
     -
     - 140 x 46 um

The first synthesis, at depth 4, gave a partition smaller than the estimate,
and an outline of 136.08 x 45.36 um on the site grid held it at 62% after
detailed placement. The run records give its derivation. The outline was
derived again for depth 6:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Depth 6
   * - die
     - 147.42 x 49.14 um (3:1)
   * - core, 1.08 um inside each edge
     - 145.26 x 46.98 um, 6,824 um²
   * - cells after global placement
     - 24,469 instances, 4,237 um²
   * - utilization after global placement
     - 62.1%

The utilization target is the standard-cell area, taps included, over the
core area at global placement, before the clock trees and hold repair, because
that is where it sets the outline. The clock trees, the hold cells and the
routed hold repair add to the share afterwards, and the target check reports
the routed share beside the judged one.

Each beat of staging depth above 4 adds about 520 flops and a wider read
multiplexer, about 900 cells and 220 um² of cells. At 62% that is about
360 um² of outline per beat, or about 8 um of width at the same height.

The partition's outer long edge carries the TLP pins and ``port_clk``, about
2,200 pins on M3 and M5 at two tracks each. With 36 nm on M3 and 48 nm on M5,
a 147 um edge has about 3,600 such sites, so the 2,186 pins fill about 60% of
them. The inner long edge carries ``buf_*``, ``route_*``, ``free_*``,
``xbar_*``, ``slot_return``, ``reg_*``, the reset handshake and scan, about
1,150 pins (1,125 as placed), with ``core_clk`` at its middle. The partition routes on M1 to M6.

Top
---

.. code-block:: text

    north edge: p0 and p1 TLP pins
   +---------------------+--+---------------------+
   |  u_port0 (R0)       |  |  u_port1 (R0)       |
   +---------------------+--+---------------------+
   | buf0 x8, queue0          queue1, buf1 x8      |
   W  crossbar, arbiter, allocator, AXI, mgmt      E
   | buf2 x8, queue2          queue3, buf3 x8      |
   +---------------------+--+---------------------+
   |  u_port2 (MX)       |  |  u_port3 (MX)       |
   +---------------------+--+---------------------+
    south edge: p2 and p3 TLP pins

The partitions' outer long edges face the die's north and south edges across a
channel of at most 10 um, which holds the top's port buffers. The gap between
the two partitions of a row is at most 10 um. The south pair is the same block
mirrored about the x axis (MX). Each port's eight buffer macros sit in the
macro row next to its own partition, in facing pairs (R0 and MY) with their pin
edges across a routing channel of about 10 um. The south row is mirrored
about the x axis as well (MX and R180), so that in both rows the read data
pins, which take one end of each macro's pin edge, face the band and the
read mux in it. Each queue macro sits at the inner end of its row. Control
pins (clock, resets, scan, AXI4-Lite and management) enter the west edge into
the band between the macro rows. The top routes on M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Dimension
     - Derivation
   * - macro row of one port
     - four facing pairs of 2 x 8.36 um and a 10 um channel, and the queue
       macro, about 115 um
   * - die width, about 300 um
     - two partitions of about 136 um and a gap of up to 10 um, 282 um, and
       the west pins
   * - die height, about 220 um
     - two channels of 10 um, two partitions of about 45 um, two macro rows
       of 33.6 um and the band of 36 um, 214 um, and spacing

The crossbar moves about 2,250 signals between the east and west halves (each
buffer's 512 bits to the far side's outputs, plus control). Only M2, M4 and M6
run east to west, and the top has no horizontal layer over the partitions, so
the crossing uses the macro rows and the band. M6 over both macro rows is kept
for this traffic. At the centre line that gives about 1,050 M6 tracks over the
macro rows and about 2,250 tracks on M2, M4 and M6 across a 36 um band, about
3,300 in all. The crossbar then uses about 68% of them, or about 95% if the
band's own cells keep M2, which is why the band is at least 36 um high. A global
route of the top floorplan with the full crossbar confirms this before RTL
freeze. The first global routes of the top, with partitions of the depth-4
outline, widened the band to 41.04 um (die 292.0 x 223.8 um) and still
overflowed at the die centre. With the depth-6 partition outline the global
route at 41 um overflowed by about 3,800 tracks, almost all horizontal over
the south macro row next to the die centre, where M6 is the only east-west
layer. A band of 53 um left 1,360 tracks over and one of 60.48 um about 250,
so the band is 60.48 um and the die 314.5 x 250.8 um (run record "Top: band
height and clock tree"). Lowering the router's reserve on M5 to M7 instead
removed most of the overflow on paper but left three times as much of the die
above what detailed routing can fill, and keeping cells out of the strips
between the partitions and the macro rows cost 400 ps of setup, so neither
was kept.

The top's own logic sits in the band and the channels. At the partition's mix
of flops and gates, the planned 18,500 cells take about 3,100 um², which fills
the band (about 36 x 280 um) to about 30%. The band's height is therefore set
by the crossbar's tracks and not by its cells. The first placements of the
top, with about 42,500 cells of its own, filled about 40% of the free rows at
global placement, so the larger top still fits.

Power
=====

The partition grid is M1 rails with M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps that cross them. M5 and M7 both run
vertically and never cross, so each macro gets M5 straps over its M4 supply
stripes and one sparse pair of M6 straps per macro height, which the M7 straps
reach.

Static IR drop is limited to 3% per rail across both levels. Because the drop
inside a partition adds to the drop of the top grid that feeds it, the limit
is split, with 1.0% within a partition, measured from its supply pins, and
2.0% at the top. The partition is small and fed from straps over its whole area, so
1.0% is ample for it, and the top takes the larger share because it carries
the partitions' current and the 36 macros. The macros have no power view, so
each is taken as 1.2 mW, 43 mW for all 36.

Staging depth
=============

``EGRESS_STAGING_DEPTH`` in ``xbar_pkg`` sets the staging FIFO of every
partition and the top's slot counts. The customer accepts 2 to 6 beats, with 4
planned. Depths 2 and 3 cannot carry line rate in the slot loop, so the depth
is chosen from 4 to 6. The chosen depth is the one nearest 24,000 placed cells
per partition among the depths at which the testbench meets the line-rate and
multicast goals with the link's ready pattern. Multicast through a one-word
tx_ready stall needs 6.

The depth is 6. At depth 4 the multicast run (``+test=multicast``) reached
61.4 GB/s, below the goal, as the slot loop predicts, and at depth 6 it
reached 63.015 GB/s, the link's rate, with the receive pools of that time. The
placed partition had 22,243 cells at depth 4 and has 24,469 instances after
global placement at depth 6, so depth 6 is also the depth nearest the
24,000-cell estimate. The run record of the staging depth keeps the figures at
the time of the choice.

Targets
=======

The targets must be met at SS (0.63 V, 100 C) with 5% on-chip variation, hold also
at FF, in both modes and at both levels. These limits are this specification's,
and the sign-off configuration of each level holds them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Partition
     - Top
   * - core_clk period
     - 1.0 ns
     - 1.0 ns
   * - port_clk, cfg_clk period
     - 2.0 ns
     - 2.0 ns
   * - mgmt_clk period
     -
     - 4.0 ns
   * - shift mode, every clock
     - 10 ns
     - 10 ns
   * - uncertainty, setup and hold
     - 30 ps, 10 ps
     - 30 ps, 10 ps
   * - utilization after global placement
     - 62% ± 3%
     -
   * - channels
     -
     - at most 10 um
   * - routing layers
     - M1 to M6
     - M1 to M7
   * - SLVT cells
     - at most 32%
     - at most 32%
   * - insertion delay
     - core_clk 600 ps, divided clocks 710 ps
     - core_clk 600 ps, divided clocks 710 ps
   * - skew within a clock
     - 100 ps
     - 100 ps
   * - skew between core_clk and a divided clock at crossing registers
     - 80 ps
     - 80 ps
   * - static IR drop per rail
     - 1.0%
     - 2.0%, with 1.2 mW per macro
   * - line rate, lowest of any port and direction
     -
     - at least 63 GB/s
   * - multicast rate, lowest destination
     -
     - at least 63 GB/s
   * - idle cut-through latency
     -
     - at most 20 core cycles

The last three rows are read from figures that the testbench prints. In the
rate runs the controller models follow the link, with ``rx_valid`` and ``tx_ready``
each low for one word in 65, independently at each port, which is the link's
63.0 GB/s.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Meaning
   * - ``line_rate_gbyte_s``
     - the lowest sustained rate of any port in either direction in the
       workload run, measured in steady state over whole link frames
   * - ``multicast_rate_gbyte_s``
     - the lowest rate at any destination while one ingress port multicasts
       to the three others
   * - ``idle_latency_cycles``
     - the longest idle cut-through latency, counted as under Idle latency

In the workload run all four ports carry posted writes each way. Each port
sends its writes in rounds to a different output each time, about a third of
them through the multicast window to groups of one port and the rest through
the port windows, so that every port's egress equals its ingress. True
replication cannot keep every port at the link rate both ways, because the
egress total is the ingress total times the fan-out, so it is measured in the
multicast run. Both runs use one mix of sizes, fixed before any result, by
count of writes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Share
     - Payload
   * - 50%
     - 4,096 bytes
   * - 25%
     - any whole number of dwords from 1 to 1,023
   * - 15%
     - 64 bytes
   * - 10%
     - 4 bytes

A capacity run with ideal controllers shows one beat per core cycle (64 GB/s)
on every port in both directions. The testbench counts a beat whatever it
holds, so every write in this run fills each of its beats, and a beat counted
is 64 bytes of TLP moved. Each write is 4 to 64 beats long, drawn evenly, and
carries 244 to 4,084 bytes of payload with a 3-dword header or 240 to 4,080
bytes with a 4-dword header. Four beats is the shortest write whose header
credits the posted pool covers at one beat per cycle (see Credit loop), and 64
beats is the longest write whose last beat can be full within 4,096 bytes of
payload. The run measures over 40 link frames (5,200 cycles), in which one
lost beat reads 63.988 GB/s, and every port must show 64.000 GB/s in both
directions.

Results
=======

The testbench figures below come from one run of each named test on the RTL as
it stands, with the link's pacing in the rate runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Figure
     - Run
     - Goal
     - Result
     - Status
   * - ``line_rate_gbyte_s``
     - ``+test=workload``
     - 63 GB/s
     - 62.879
     - open
   * - ``multicast_rate_gbyte_s``
     - ``+test=multicast``
     - 63 GB/s
     - 62.993
     - open
   * - ``idle_latency_cycles``
     - ``+test=latency``
     - 20 cycles
     - 12
     - met
   * - lowest port rate, ideal controllers
     - ``+test=capacity``
     - 64.000 GB/s
     - 64.000
     - met

The rate of a single write size is measured by adding ``+bytes=N`` to the
workload run. These figures were taken before the completion pool went from
three data chunks to two, which posted writes do not use.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Payload (bytes)
     - Beats
     - Lowest port rate (GB/s)
   * - 4
     - 1
     - 26.390
   * - 64
     - 2
     - 41.647
   * - 128
     - 3
     - 47.998
   * - 256, 512 and 1,024
     - 5, 9 and 17
     - 63.015
   * - 2,048
     - 33
     - 63.005
   * - 4,096
     - 65
     - 63.015

Writes of 256 bytes to 4 KB reach the link rate. Writes under 256 bytes stay
below it, because the five posted header credits cannot cover their credit
loop (see Credit loop), and writes of 64 to 240 bytes also lose reads to
contention for one ingress buffer. Both rate goals are open:

* The workload run is 0.12 GB/s short, about 200 beats per port in the
  measured window, where a port may lose 25. At port 0 the receive side
  waited 42 beats for a posted header credit and 166 for the data credits of
  a 4 KB write, and output 0 lost its buffer's read to another output 915
  times. With a fixed destination per port, which removes the read
  conflicts, runs of 4- and 64-byte writes still lose 24 to 29 beats per
  port waiting for the five posted header credits.
* The multicast run loses 25 to 27 beats at the sending port waiting for
  posted header and data credits, because a multicast chunk returns its
  credits only after the slowest of its three destinations has read it.

Line rate at every size would need 11 posted header chunks and 21 data
chunks, 32 for the posted class alone, and the buffer holds 32 chunks per
port. The run record "Line rate and multicast rate" gives the three further
attempts and their figures.

Departures from the plan
========================

The RTL differs from the plan in the points below. Each is described in this
document as built.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Point
     - Plan
     - As built
     - Reason
   * - Fan-out arbiter
     - The oldest requested beat of each buffer is read.
     - A management beat is read first, and the oldest beat among the port
       outputs otherwise.
     - Management heads carry no sequence number. Management takes at most its
       four staging slots and then one beat per 16 cycles.
   * - Copy-pointer queue entry
     - {valid, first chunk, credit type, spare}
     - {valid, first chunk, last beat and ``eop`` of the first chunk,
       sequence number, spare}
     - The sequence number orders the arbiter's pick. The end fields let an
       output start a TLP without a chunk-table read, which shortens the
       arbiter loop. No unit reads the credit type.
   * - Chunk table
     - {next chunk, complete, last beat, ``eop``, ``err``, last dword}
     - {next chunk, ``eop``, last beat, ``err``, credit class, header credit,
       data credits}. Complete and next-valid are derived from the writer.
     - The writer fills one chunk at a time, so both states follow from it and
       are false from allocation, which the stale-link fix needs. The release
       returns the stored credits. No unit needs the last dword.
   * - Receive pools and credit loop
     - Fixed pools of H header and D data chunks, credits returned chunk by
       chunk.
     - Posted 5 + 22, non-posted 1 + 1, completion 1 + 2 chunks. ``free_*``
       two cycles after the grant of a chunk's last beat, summed in the
       partition without a further register.
     - Back-to-back 4 KB writes need 21 posted data chunks and a shorter loop.
       The completion pool limits a completion to 512 bytes of payload.
   * - Core reset
     - The dividers are held during the core reset.
     - The ports close on edge 3, all six dividers run on for 16 edges and park
       from edge 21, and R is 6 cycles after the rise.
     - A ready on a divided clock falls only at an edge of its clock, and
       every divided-clock register must see an edge under its reset from any
       power-up state.
   * - Staging depth
     - 4 beats planned, 4 to 6 allowed.
     - 6 beats.
     - Chosen by the plan's rule: multicast through a one-word tx_ready stall
       needs 6, and 6 is nearest the cell estimate.
   * - Idle latency
     - E10 for four or more beats, E8 for one.
     - E6, E8, E10 and E10 for 1, 2, 3 and 4 or more beats starting in the low
       half, E8, E10, E10 and E12 in the high half.
     - The plan counted a TLP in the low half. All are within the 20-cycle
       bound.
   * - Top size
     - 18,500 cells of its own logic.
     - About 48,000 cells at synthesis.
     - At first synthesis of the core the four chunk allocators, with their
       tables, copy counts and release lists in flops, took about 15,800
       cells, the crossbar 5,700 and the management queues 3,000. The
       registered head state that shortens the arbiter loop added about
       5,500 cells of table lookups.
   * - Partition outline
     - 140 x 46 um from the estimate.
     - 147.42 x 49.14 um at depth 6, 62.1% after global placement.
     - Derived again from the depth-6 netlist. The top's die follows from it.
   * - Clock gating
     - Full clock gating.
     - 9 clock gates per partition on the wide data registers, none inferred
       and none in the core.
     - The flow keeps every register under its own name, which keeps the other
       enables as multiplexers.
