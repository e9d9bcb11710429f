==========================
Cobblestone-XBAR Interface
==========================

Cobblestone-XBAR is seen at two levels. The top, ``xbar_top``, faces the four
link controllers, an AXI4-Lite master and a management agent, each on its own
forwarded clock. Each of the four port partitions, ``xbar_port``, faces its
controller on its outer edge and the top on its inner edge. Widths and
constants are those of the package ``xbar_pkg``, and the behaviour behind the
ports is given in the Cobblestone-XBAR Specification.

Every reset is active low. Every stream uses a valid and ready handshake, in
which a transfer takes place at a rising edge of the stream's clock at which
both are high. A signal named "valid with sop" is defined only in a transfer
that has its ``sop`` set.

Top ports
=========

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 1.0 GHz core clock, west edge
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, bypasses the dividers
   * - ``scan_in``
     - in
     - 40
     - chains 0 to 7 in the top, chains 8+8N to 15+8N in partition N
   * - ``scan_out``
     - out
     - 40
     - as ``scan_in``

AXI4-Lite slave
---------------

All of these ports are on ``cfg_clk``, which the top forwards.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_clk``
     - out
     - 1
     - forwarded 500 MHz clock, divide-by-2 of core_clk
   * - ``axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, asynchronous
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``axil_awprot``
     - in
     - 3
     - ignored
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - 2'b00 OKAY, 2'b10 SLVERR
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``axil_arprot``
     - in
     - 3
     - ignored
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - 2'b00 OKAY, 2'b10 SLVERR

Management stream
-----------------

All of these ports are on ``mgmt_clk``, which the top forwards. The ``mgmt_rx``
stream carries TLPs from management into the block (injection), and the
``mgmt_tx`` stream carries TLPs from the block to management.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mgmt_clk``
     - out
     - 1
     - forwarded 250 MHz clock, divide-by-4 of core_clk
   * - ``mgmt_rst_n``
     - in
     - 1
     - management reset, asynchronous
   * - ``mgmt_rx_valid``, ``mgmt_rx_ready``
     - in, out
     - 1
     - word handshake, management to block
   * - ``mgmt_rx_data``
     - in
     - 128
     - one quarter of a beat
   * - ``mgmt_rx_sop``, ``mgmt_rx_eop``
     - in
     - 1
     - first and last word of a TLP
   * - ``mgmt_rx_dest``
     - in
     - 2
     - destination port, valid with sop
   * - ``mgmt_tx_valid``, ``mgmt_tx_ready``
     - out, in
     - 1
     - word handshake, block to management
   * - ``mgmt_tx_data``
     - out
     - 128
     - one quarter of a beat
   * - ``mgmt_tx_sop``, ``mgmt_tx_eop``
     - out
     - 1
     - first and last word of a TLP
   * - ``mgmt_tx_err``
     - out
     - 1
     - with eop, the TLP was cut and must be discarded
   * - ``mgmt_tx_source``
     - out
     - 2
     - ingress port of the TLP, valid with sop and held through the TLP

Controller ports
----------------

Each controller N (0 to 3) has the partition's outer ports with the prefix
``p<N>_``, on the forwarded ``p<N>_port_clk``. Ports 0 and 1 leave the north
edge and ports 2 and 3 the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``p<N>_port_clk``
     - out
     - 1
     - forwarded 500 MHz clock of partition N
   * - ``p<N>_rst_n``
     - in
     - 1
     - port reset, asynchronous
   * - ``p<N>_rx_*``, ``p<N>_tx_*``
     -
     -
     - as the partition's ``rx_*`` and ``tx_*`` below, including the credit
       limits ``rx_fc_*`` and ``tx_fc_*``

Partition ports
===============

Outer edge, controller side
---------------------------

All of these ports are on ``port_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``port_clk``
     - out
     - 1
     - forwarded 500 MHz clock, divide-by-2 of core_clk
   * - ``port_rst_n``
     - in
     - 1
     - port reset, asynchronous
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1
     - word handshake, controller to block
   * - ``rx_data``
     - in
     - 1024
     - two beats
   * - ``rx_sop``, ``rx_eop``, ``rx_err``
     - in
     - 2
     - one bit per half
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - 1
     - word handshake, block to controller
   * - ``tx_data``
     - out
     - 1024
     - two beats
   * - ``tx_sop``, ``tx_eop``, ``tx_err``
     - out
     - 2
     - one bit per half
   * - ``rx_fc_ph``, ``rx_fc_nph``, ``rx_fc_cplh``
     - out
     - 8
     - receive header credit limits
   * - ``rx_fc_pd``, ``rx_fc_npd``, ``rx_fc_cpld``
     - out
     - 12
     - receive data credit limits
   * - ``tx_fc_ph``, ``tx_fc_nph``, ``tx_fc_cplh``
     - in
     - 8
     - transmit header credit limits
   * - ``tx_fc_pd``, ``tx_fc_npd``, ``tx_fc_cpld``
     - in
     - 12
     - transmit data credit limits

Inner edge, top side
--------------------

All of these ports are on ``core_clk``. None has a handshake, and a valid bit
marks a transfer in the cycle in which it is high.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, at the middle of the inner edge
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized at the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the partition's chains
   * - ``buf_valid``
     - out
     - 1
     - one beat for the buffer, from the gearbox register
   * - ``buf_data``
     - out
     - 512
     - the beat
   * - ``buf_sop``, ``buf_eop``, ``buf_err``
     - out
     - 1
     - beat flags
   * - ``buf_fc_class``
     - out
     - 2
     - credit class of the beat's TLP
   * - ``buf_fc_header``
     - out
     - 1
     - with a beat that ends a chunk, the chunk returns one header credit
   * - ``buf_fc_data``
     - out
     - 5
     - with a beat that ends a chunk, the data credits it returns (0 to 31)
   * - ``route_valid``
     - out
     - 1
     - the destination of the TLP whose header beat was last sent
   * - ``route_dest``
     - out
     - 5
     - bits 0 to 3 ports, bit 4 management, own bit always 0, never all zero
   * - ``free_valid``
     - in
     - 1
     - one chunk of this port was freed, at most one per cycle
   * - ``free_class``
     - in
     - 2
     - credit class of the freed chunk
   * - ``free_header``, ``free_data``
     - in
     - 1, 5
     - credits the freed chunk returns
   * - ``xbar_valid``
     - in
     - 1
     - a beat for the staging FIFO, written at the next edge
   * - ``xbar_data``
     - in
     - 512
     - from the SRAM outputs through the crossbar
   * - ``xbar_sop``, ``xbar_eop``, ``xbar_err``
     - in
     - 1
     - beat flags, registered at the top with the read
   * - ``slot_return``
     - out
     - 2
     - beats dequeued from staging, a one-cycle pulse at each port_clk edge
   * - ``xbar_inject_class``
     - in
     - 2
     - credit class of the TLP that management injects next
   * - ``xbar_inject_credits``
     - in
     - 9
     - data credits of that TLP
   * - ``xbar_fc_free``
     - out
     - 1
     - transmit credits free for that TLP
   * - ``reg_write``
     - in
     - 1
     - routing-register write
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_data``
     - in
     - 32
     - the register's new value
   * - ``drain_request``
     - out
     - 1
     - the port is in reset and the top must drain output N
   * - ``drain_done``
     - in
     - 1
     - the top has drained output N
   * - ``port_index``
     - in
     - 2
     - strap, tied by the top to N for ``u_portN``

``route_valid`` is high for one cycle per TLP, in the cycle after the one in
which ``buf_valid`` and ``buf_sop`` are high. The top needs the vector in the
cycle after the last beat of the TLP's first chunk is on ``buf_*``, and for a
one-beat TLP that is the cycle of ``route_valid`` itself.

``drain_request`` and ``drain_done`` form a four-phase handshake of levels.
The partition raises ``drain_request`` while port N is in reset. The top
raises ``drain_done`` once output N is drained and lowers it after
``drain_request`` falls, and the partition leaves its reset only after it has
seen ``drain_done`` low and then high, and then three cycles without
``xbar_valid``. The partition's ``rst_n`` must stay low for at least 18 core
cycles, so that its divider has parked before it restarts.

A class on ``buf_fc_class``, ``free_class`` and ``xbar_inject_class`` is coded
as 0 posted, 1 non-posted, 2 completion. ``xbar_inject_credits`` is the
injected TLP's payload in dwords divided by four and rounded up, where a
length field of 0 means 1024 dwords, and 0 for a TLP without data. The top
drives both from the injection register to every partition. ``xbar_fc_free``
is registered, high when the controller's limits of that class leave at least
1 header credit and ``xbar_inject_credits`` data credits after every TLP
already sent, and low during a core or port reset.

Words, beats and TLPs
=====================

Controller words
----------------

``rx_data`` and ``tx_data`` carry two beats. Bits [511:0] are the earlier beat
(half 0) and bits [1023:512] the later one (half 1). ``sop[h]``, ``eop[h]``
and ``err[h]`` belong to half h. The packing rules are:

* When valid is high, half 0 always holds a beat.
* Half 1 holds a beat unless half 0 ends a TLP (``eop[0]``) and half 1 does
  not start one (``sop[1]`` low).
* A TLP can start in either half and end in either half. The next TLP can
  start in the half right after the previous one ended, so there is no gap.
* ``sop`` never appears inside an open TLP. The controller must not send one,
  and the block never does.
* ``err[h]`` is meaningful only with ``eop[h]``. It marks a TLP that must be
  discarded.
* ``rx_valid`` can fall between two words of one TLP, and so can ``tx_valid``.

Dword k of a beat is bits [32k+31:32k]. A TLP's header is in dwords 0 to 3 of
its first beat. A TLP holds its header dwords followed by its payload dwords.
The dwords after the TLP's end in its last beat are undefined, and a
scoreboard compares only the TLP's own dwords.

Header fields
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Position and meaning
   * - fmt
     - DW0[31:29]. Bit 1 set means the TLP has data, bit 0 set means a
       4-dword header.
   * - type
     - DW0[28:24]
   * - length
     - DW0[9:0], payload in dwords, 0 meaning 1024
   * - address, 3-dword header
     - DW2[31:2], upper 32 bits zero
   * - address, 4-dword header
     - {DW2, DW3[31:2]}

A posted memory write has fmt 3'b010 or 3'b011 and type 5'b00000. Only these
TLPs are routed by address.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Class
     - TLPs
   * - posted
     - memory writes, and messages (type[4:3] = 2'b10)
   * - completion
     - type 5'b01010 and 5'b01011
   * - non-posted
     - all others (memory reads, I/O and configuration requests, atomics)

A TLP takes 1 header credit and ⌈length/4⌉ data credits when fmt[1] is set,
otherwise none. The streams never carry an ECRC digest or a TLP prefix. A
completion carries at most 512 bytes of payload, because the completion pool
advertises 32 data credits.

Management words
----------------

A management word is a quarter of a beat. Words 0 to 3 of a beat are its bits
[127:0], [255:128], [383:256] and [511:384], so DW0 of a header is
``mgmt_*_data[31:0]`` of the first word.

On ``mgmt_tx`` a TLP is sent as whole beats, four words each. ``mgmt_tx_sop``
is set on the first word, and ``mgmt_tx_eop`` and ``mgmt_tx_err`` on the fourth
word of the last beat, except that a TLP cut by a core reset is closed with one
word wherever it stopped. A TLP to management can have any length.

On ``mgmt_rx`` a TLP is one to eight words. Words 0 to 3 form its first beat
and words 4 to 7 its second. ``mgmt_rx_dest`` names the port it goes to. The
stream behaves as follows:

* ``mgmt_rx_ready`` falls after the word with ``eop`` is taken, and rises again
  once the block has sent, dropped or flushed that TLP.
* A word without ``sop`` outside a TLP is ignored.
* A word with ``sop`` inside a TLP starts a new TLP, and the unfinished one is
  dropped.
* A TLP of more than eight words is taken whole and dropped.

The credit class of an injected TLP is found from its header as above.

Handshakes
==========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stream
     - Rules
   * - rx
     - A word is taken at a port_clk edge at which ``rx_valid`` and
       ``rx_ready`` are high. ``rx_ready`` is low while the port or the core
       logic is in reset, and the partition never lowers it for lack of
       space, because the controller's credits keep the buffer from
       overflowing. The controller must not send a TLP that its credits do not
       cover.
   * - tx
     - ``tx_valid`` and the word stay unchanged until a port_clk edge at which
       ``tx_ready`` is high, unless a core or port reset withdraws them. The controller can hold ``tx_ready`` low for any
       time. A TLP starts only when the transmit credits cover it, and once
       started it is sent whole, possibly with gaps.
   * - management
     - Both directions follow the same rules as rx and tx, on mgmt_clk. A
       core or management reset can withdraw a ``mgmt_tx`` word.
   * - AXI4-Lite
     - The slave follows AXI4-Lite, except that a core reset withdraws a
       waiting response, which is offered again as SLVERR after release. It
       holds one write (address and data) and one read at a time and
       performs them one after the other, a held write first. Up to two
       write responses wait for BREADY, in order, and while two wait no
       further write is taken. It answers
       OKAY, and SLVERR only for an access cut by a core reset. Reads of
       unmapped addresses return zero, and writes to them or to read-only
       registers are ignored, all with OKAY. When you need a particular
       latency, wait for the handshake, because none is promised.
   * - partition inner edge
     - No handshake. The top never drives ``xbar_valid`` to a partition
       without a free staging slot, and the partition never sends a chunk
       that its pools do not cover.

Credit limits
=============

Every ``rx_fc_*`` and ``tx_fc_*`` value is a cumulative limit, counted modulo
256 for header credits and modulo 4096 for data credits. The side that sends
keeps its own cumulative count of credits consumed, and may send a TLP that
needs n credits of a type when

   (limit − (consumed + n)) mod 2\ :sup:`w` ≤ 2\ :sup:`w−1`

with w = 8 for header credits and 12 for data credits, for every type that the
TLP needs. A limit never leads the consumed count by more than 2\ :sup:`w−1`
(128 header or 2048 data credits).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limit
     - Behaviour
   * - ``rx_fc_*``
     - Set by the partition. After a port reset with no chunk of the port held,
       the limits are 5 (PH), 352 (PD), 1 (NPH), 16 (NPD), 1 (CplH) and 32
       (CplD), counted from zero consumed. A limit only moves forward, by the
       credits of each freed chunk, and at once by credits that no held chunk
       carries.
   * - ``tx_fc_*``
     - Set by the controller. The partition compares its own sent counts
       against them. A TLP that leaves with ``err``, whether it was
       received with ``err`` or cut by a reset, consumes no credit and is not
       counted as sent. The controller shows infinite
       credits by keeping its limit as far ahead as it may.

The restart of both directions after each reset is given in the
Cobblestone-XBAR Specification, Credits.

Register map
============

The AXI4-Lite address is a 12-bit byte address, and the word address is
``addr[11:2]``. Words 0x000 to 0x0FF are routing registers, and every write to
one of them is broadcast to the partitions on ``reg_*`` with ``reg_addr`` set
to the word address [7:0] and ``reg_data`` to the value that a read would now
return (zero for an unmapped word). Words
from 0x100 up are the top's own and are not broadcast. Every register resets
to zero except ID, and only the core reset resets them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 10 44

   * - Word
     - Byte
     - Name
     - Access
     - Fields
   * - 0x00+4N
     - 0x000+16N
     - WIN<N>_BASE_LO
     - RW
     - [31:12] base bits 31:12, bits 11:0 read 0
   * - 0x01+4N
     - 0x004+16N
     - WIN<N>_BASE_HI
     - RW
     - [31:0] base bits 63:32
   * - 0x02+4N
     - 0x008+16N
     - WIN<N>_LIMIT_LO
     - RW
     - [31:12] limit bits 31:12, bits 11:0 read 0
   * - 0x03+4N
     - 0x00C+16N
     - WIN<N>_LIMIT_HI
     - RW
     - [31:0] limit bits 63:32
   * - 0x10
     - 0x040
     - MC_BASE_LO
     - RW
     - [31:12] multicast base bits 31:12, bits 11:0 read 0
   * - 0x11
     - 0x044
     - MC_BASE_HI
     - RW
     - [31:0] multicast base bits 63:32
   * - 0x12
     - 0x048
     - MC_CTRL
     - RW
     - [31] enable, [13:8] number of groups minus 1 (bits 12:8 used),
       [5:0] index position
   * - 0x20+g
     - 0x080+4g
     - MC_GROUP<g>
     - RW
     - [4:0] destination vector, bits 0 to 3 ports, bit 4 management
   * - 0x100
     - 0x400
     - ID
     - RO
     - [31:0] 0x58424152
   * - 0x101
     - 0x404
     - STATUS
     - RO
     - [3:0] port N in reset, [4] management in reset
   * - 0x104+N
     - 0x410+4N
     - CHUNKS_HELD<N>
     - RO
     - [5:0] chunks held in port N's buffer

N runs from 0 to 3 and g from 0 to 31. Bits that the table does not list read
zero and ignore writes. A write changes only the bytes whose ``axil_wstrb``
bit is set, and a write with no strobe set is still answered and broadcast.
STATUS and CHUNKS_HELD show the present state. A STATUS bit is set while that
domain's internal reset is held, including the time a port or the management
output takes to drain. It is set within 3 core cycles after the reset input
falls, and clears before ``p<N>_rx_ready`` or ``mgmt_rx_ready`` rises again.

Routing rules
-------------

Only posted memory writes are routed by address, from the partition's copy of
these registers. The rules below are applied in order to the TLP's first
address A:

#. If MC_CTRL[31] is set, A ≥ MC_BASE and g = (A − MC_BASE) >> P is less
   than G, the vector is MC_GROUP<g>. G is MC_CTRL[12:8] + 1, and P is
   MC_CTRL[5:0], where a value below 12 counts as 12. MC_CTRL[13] is kept but
   not used.
#. Otherwise the lowest N whose window matches gives port N. Window N matches
   when its limit is at least its base and base ≤ A ≤ limit, with the base's
   bits 11:0 taken as zeros and the limit's as ones.
#. Otherwise the vector is management alone.
#. The ingress port's own bit is cleared, and a vector left empty becomes
   management alone.

The addresses are 64-bit, and all arithmetic above is on 64 bits. The
multicast window therefore covers the addresses from MC_BASE to
MC_BASE + (G << P) − 1. Software keeps P from 12 to 58.

Because the limit's low bits are taken as ones, every port window covers
addresses 0x000 to 0xFFF after reset, and window 0 takes writes to them. To
disable a window, program its limit below its base.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so, and a scoreboard must
accept either order.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Two ingress ports send TLPs to one output, first chunks complete in one
       cycle
     - Both take one queue row. The output sends the TLP of the lower-numbered
       ingress port first, whole, then the other. When the first chunks
       complete in different cycles, the earlier one goes first. A TLP's first
       chunk is complete two or three core cycles after the word that holds
       its fourth beat, or its last beat if it is shorter, is taken.
   * - Multicast and unicast TLPs for one output
     - Each is one entry in the output's queue and keeps the same rule as
       above. The multicast copy at one output does not wait for its copies
       at other outputs. When outputs with a free staging slot want different
       beats of one buffer in one cycle, the management output's beat is read
       first, else the oldest beat, and the others wait.
   * - Management injection and crossbar traffic for one output
     - The injected TLP leaves after every TLP that was queued for that
       output when it was loaded. Any TLP whose word with its fourth beat, or
       its last beat if it is shorter, was taken at its ingress port at least
       8 core cycles before the injected TLP's last word
       was taken on ``mgmt_rx`` therefore leaves first. TLPs queued later may
       leave before or after it, and that order is free. It never splits a
       TLP. It waits until its port's transmit limits leave 1 header credit
       and the data credits that its payload needs, counted after every TLP
       that the port has sent, the previous injected TLP included. An
       injection for a port in reset waits until the port leaves reset. One
       that the output had already taken when the reset acted is flushed with
       the staging FIFO.
   * - Routing-register write during traffic matched by that register
     - A TLP whose first word is taken after the write's ``axil_bvalid`` was
       seen is routed with the new value. One whose first word was taken
       before the write's address and data were taken is routed with the old
       value. A TLP in between can be routed with either, or with any bitwise
       mix of the old and new value of the register being written. A window
       that is changed by several writes can also match in a state between
       them, so disable it first when traffic may reach it.
   * - AXI4-Lite read and write of one register in one cycle
     - The write is performed first and the read returns the written value.
       The same holds whenever a read and a write are both waiting.
   * - Write of one register with two writes in a row
     - Performed in the order taken. The partitions see the broadcasts in
       the same order.
   * - Credit return and consumption in one cycle
     - Both count. A receive limit moves by every freed chunk's tag,
       whatever the controller consumes in the same cycle. A raised transmit
       limit counts from the second port_clk edge after it appears at the
       latest.
   * - Slot return and grant in one cycle
     - The top adds the returned slots in the cycle of ``slot_return`` and can
       grant them in that cycle.
   * - Read and write of one buffer beat
     - Never in one cycle. A chunk is read only after the edge at which its
       last beat was written, and a freed chunk is written again only after
       its last read.
   * - Read and write of one queue row
     - Never in one cycle. A new entry for an empty queue goes to the head
       register directly.
   * - Two chunks freed in one cycle
     - One ``free_valid`` per cycle. The other is returned in a later cycle.

Resets as seen at the ports
===========================

``core_rst_n`` must be held low for at least 32 core_clk cycles,
``mgmt_rst_n`` for at least eight (two mgmt_clk cycles) and every other reset
input for at least four, so that its synchronizer sees it and its pins are
closed before it ends. At power-up every reset input must be asserted together
with ``core_rst_n``. At power-up the forwarded clocks are undefined until 24
core cycles after ``core_rst_n`` is first seen low. From 8 core cycles after
``core_rst_n`` is first seen low, every ready output and ``p<N>_tx_valid``,
``mgmt_tx_valid``, ``axil_bvalid`` and ``axil_rvalid`` are low at every edge
of their clocks up to and including R+8, whatever state the registers start
in. The receive limits on ``p<N>_rx_fc_*`` are undefined until
then and may be read from the first ``p<N>_port_clk`` edge after R+8. The
partition reads ``p<N>_tx_fc_*`` at every edge from the first ``p<N>_port_clk``
edge after R+8, so the controller must drive valid limits from that edge. The
table gives what each reset alone does at the ports. The internal sequence and
its edges are given in the Cobblestone-XBAR Specification, Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Reset
     - While asserted
     - At release
     - First access after release
   * - ``core_rst_n``
     - Within 8 core cycles every ready output is low, and so are
       ``p<N>_tx_valid``, ``mgmt_tx_valid``, ``axil_bvalid`` and
       ``axil_rvalid``. Within 24 core cycles the forwarded clocks are low,
       so the controllers, the AXI4-Lite master and management see no
       further edge. The clocks first rise again on one edge R, at most 12
       core cycles after ``core_rst_n`` rises. Every ready output stays low
       at every edge up to and including R+8 and rises at a later edge of its
       clock, so the first transfer is taken at the second edge of its clock
       after R+8 at the earliest.
     - Receive limits are the consumed counts plus the full pools. A word
       withdrawn from tx or ``mgmt_tx`` by the reset is not sent again. If
       the link had taken part of a TLP, counting only words taken, that TLP
       is closed with one word that has ``eop`` and ``err`` set (in half 0 on
       tx, and in whichever word the TLP stopped on ``mgmt_tx``) and ``sop``
       clear, with undefined data, and its transmit credits
       are given back. The closing word is offered no later than the first
       port_clk edge at which ``rx_ready`` is high again. A withdrawn AXI4-Lite response is offered again as
       SLVERR with zero read data, and an access taken in part or whole
       while the core was closed is answered SLVERR and never performed. All
       registers are zero, including any written before the reset.
     - rx words are dropped until the next ``sop``, and so are ``mgmt_rx``
       words. The first TLP that starts with ``sop`` is taken and routed by
       the registers as they are then. An AXI4-Lite access is taken once its
       ready rises.
   * - ``p<N>_rst_n``
     - ``p<N>_port_clk`` keeps running. ``p<N>_rx_ready`` and
       ``p<N>_tx_valid`` are low from at most 4 core cycles after the fall,
       and no word is taken on rx or tx from then on. TLPs to port N that are
       not yet queued for it are not sent to it. A TLP that port N was
       sending in is closed with ``err`` at its other destinations, by one
       more beat, with ``eop`` and ``err`` set and undefined data. STATUS[N]
       is set.
     - Once output N is drained, the port leaves reset and STATUS[N] clears.
       Receive limits restart from zero consumed at the pool minus the
       credits still held by port N's chunks. They hold these values from the
       first ``p<N>_port_clk`` edge at which ``p<N>_rx_ready`` is high again,
       and are undefined before. Transmit sent counts restart at zero.
     - The first word offered is taken at the first edge at which
       ``p<N>_rx_ready`` is high, and its TLP is delivered normally. A TLP to
       port N whose first chunk is complete after ``p<N>_rx_ready`` has risen
       again is sent to it, one complete more than 8 core cycles before that
       is not, and in between the outcome is free.
   * - ``axil_aresetn``
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``
       and ``axil_rvalid`` are low from at most 4 core cycles after the fall
       until the slave has left reset, and no handshake is taken from then
       on. No response is offered after those 4 cycles to an access taken
       before or during the reset. The register values are kept.
     - The slave leaves reset after cfg_clk has risen twice under it. A
       write taken before the reset is performed whole or not at all, without
       a response.
     - The first access is taken when its ready rises and is answered OKAY.
   * - ``mgmt_rst_n``
     - ``mgmt_rx_ready`` and ``mgmt_tx_valid`` are low from at most 6 core
       cycles after the fall, and no word is taken from then on. TLPs to
       management that are not yet queued for it are not sent to it, and
       those queued are
       drained. A partial injected TLP is dropped, and so is a whole one that
       has not started. STATUS[4] is set.
     - Once the management queues are drained, the domain leaves reset and
       STATUS[4] clears.
     - The first word with ``sop`` is taken when ``mgmt_rx_ready`` rises. A
       TLP to management whose first chunk is complete after
       ``mgmt_rx_ready`` has risen again is sent to it, one complete more
       than 8 core cycles before that is not, and in between the outcome is
       free.
