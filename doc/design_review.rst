==============================
Cobblestone-XBAR Design Review
==============================

The plan of Cobblestone-XBAR was reviewed before any design work, by reviewers
who had no part in it and who had only the requirements and the plan. They
worked concrete cases through the plan step by step, recomputed its budgets,
and reported only faults that they could show with a failing case. Findings R1
to R14 come from that review, in three parts (ordinary operation, limits and
mode changes, and budgets). Findings R15 to R20 come from a second reading of
the same plan. Findings R21 and R22 were found later in testbench runs of the
RTL, and their fixes change the plan's credit pools and core reset. Findings
R23 to R27 were found in the layout and sign-off runs of both levels, and R28
in the four-state check after RTL freeze. Findings R29 to R33 were found at
the top's ports on the release 1.0 RTL, and R29 and R30 change the
partition's inner edge and the reset plan. Every fix
below is part of the Cobblestone-XBAR Specification.

Runs named ``+test=...`` are runs of the top-level testbench. Every run checks
its traffic against the reference model and ends with a check that no chunk or
credit is left held. Model runs are runs of the protocol models, in which the
rule as first planned must fail and the adopted rule must pass.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 0 sends an 8-beat write A to port 1 while port 2 sends a 1-beat
       write B to port 1. With one queue entry per chunk, queue 1 holds A's
       first chunk, B, then A's second chunk, so B's beat lands inside A on
       the tx stream.
     - serious
     - One queue entry per TLP. A chunk table per ingress port links the
       chunks of a TLP, and an output follows its TLP to ``eop`` before it
       takes the next entry. Management injection enters only between TLPs.
     - ``+test=mixed_output``, two and three ports and management sending
       mixed sizes to one output, with the scoreboard checking whole TLPs
   * - R2
     - Back-to-back 64-beat writes from one port, with credits returned only
       when the ``eop`` chunk is freed, leave 74 cycles per 64 beats (about
       55 GB/s).
     - serious
     - Credits go back chunk by chunk, the header credit with the first
       chunk, 16 data credits with each later chunk and the rest with the
       ``eop`` chunk. This alone was not enough (R21).
     - ``+test=workload``, with writes of up to 4 KB on every port, line rate
       at least 63 GB/s
   * - R3
     - In a sustained multicast to three ports, a one-word tx_ready stall
       splits one destination off, and round robin never lets it rejoin, so
       every beat is read twice (about 32 GB/s).
     - serious
     - Each buffer reads the oldest requested beat first. A staging depth of
       6 keeps a stalled destination in step.
     - ``+test=multicast`` with the link's tx_ready pattern at every
       destination, multicast rate at least 63 GB/s
   * - R4
     - The sizing rule could pick depth 3 (48 GB/s) or 2 (32 GB/s) to come
       closer to 24,000 cells.
     - serious
     - The depth is chosen from 4 to 6, among the depths at which the
       testbench meets the rate goals with the link's ready pattern, nearest
       the cell estimate. It is 6.
     - ``+test=workload`` and ``+test=multicast`` at depth 6, with the
       multicast rate at depth 4 and the placed cell count recorded with the
       choice
   * - R5
     - A ``slot_return`` registered at a port_clk edge is high for two core
       cycles and counted twice. From a late port_clk register the return
       path also loses 400 ps.
     - serious
     - A one-cycle pulse from a core_clk register at the inner edge. An
       assertion holds every slot count at or below the depth.
     - the slot-count assertion in every run, and placed timing of the path
       from ``slot_return`` to the buffer read address
   * - R6
     - Port 2 is reset in the middle of a 4 KB multicast. Later chunks stay
       queued for port 2 and leave a headless tail after release, and a
       flushed staging FIFO never returns its slots, so output 2 is never
       granted again and every buffer fills.
     - serious
     - Bit N is cleared from TLPs still arriving, queue N is drained with its
       chunks released, staging is flushed once grants in flight have landed,
       the slot count is reloaded, and the port is held in reset until that
       is done. The management reset works the same way.
     - ``+test=reset_port`` and ``+test=reset_mgmt``, each in mid-traffic
       with an access in the first cycle after release
   * - R7
     - After a port reset the receive limits restart from the full pool while
       chunks from before the reset are still held, so the controller gets
       more credit than the buffer has. A TLP cut with ``err`` also keeps its
       transmit credits for ever.
     - serious
     - At release each pool advertises its size minus what is still held. A
       TLP ended with ``err`` gives its transmit credits back.
     - ``+test=reset_port``, ending with a credit audit at every port
   * - R8
     - The dividers are held during the core reset, so registers on port_clk,
       cfg_clk and mgmt_clk see no edge under their synchronous reset, and
       ``tx_valid`` and the credit counters stay unknown in a four-state
       start.
     - serious
     - The core reset is released in two steps, the dividers at edge R and
       all other logic at R+8.
     - the four-state simulation (no control output unknown after reset) and
       ``+test=dividers`` (all six clocks first rise on one core_clk edge)
   * - R9
     - A core reset alone while the controllers and the AXI4-Lite master run:
       credit limits restart below the controller's consumed count, the rx
       stream resumes inside a TLP, and an accepted AXI write never gets
       ``axil_bvalid``.
     - serious
     - The port credit counters and the AXI4-Lite handshake keep their own
       resets. At release the limits are the consumed count plus the pool,
       rx words are dropped until ``sop``, an open tx TLP ends with ``err``,
       and a cut AXI access gets SLVERR.
     - ``+test=reset_core`` in mid-traffic, with an access in the first cycle
       after release
   * - R10
     - The top's own sinks and macro clock pins at 250 ps against partition
       sinks at 600 to 680 ps put 350 ps of skew on ``reg_*`` and 430 ps on
       ``free_*`` and ``slot_return``, about −160 ps of hold per bit at FF,
       and leave 358 ps for the arbiter path.
     - serious
     - The top's sinks are balanced to the partitions' internal arrival,
       every signal between partition and top is on core_clk, and skew is
       checked flat.
     - flat timing across the hierarchy at SS and FF, and the insertion and
       skew report per clock pair and corner
   * - R11
     - A divided tree aimed at 680 ps against a core tree of up to 600 ps
       gives 80 to 130 ps at the crossings before OCV, and puts every
       crossing register on the hold side at FF.
     - serious
     - The divided tree is aimed at the measured arrival of the crossing
       registers within ±40 ps (port_clk tree of about 220 to 250 ps), and
       the crossing registers are balanced as groups.
     - the crossing-skew report per clock pair and corner, and hold at FF on
       the gearbox and staging paths
   * - R12
     - About 2,250 east-west crossbar signals meet about 2,385 horizontal
       tracks at the die's vertical centre line (94%), and M2 is also needed
       by the band's own cells.
     - serious
     - M6 over the macro rows is kept for this traffic, the band between the
       macro rows is at least 36 um high, and the die is about 300 x 220 um.
       Global routes of the placed top then overflowed by about 3,800 tracks
       at a band of 41 um and about 250 at 60 um, so the band is 60.48 um and
       the die 314.5 x 250.8 um.
     - a global route of the top floorplan with the full crossbar, with no
       overflow, before RTL freeze (run record "Top: band height and clock
       tree")
   * - R13
     - The macro grid on M5 never crosses the top's M7 straps, since both run
       vertically, so macros are unconnected or fed through single via
       stacks.
     - minor
     - Sparse M6 straps in each macro grid.
     - the flow's supply-connection check in CI, and the grid and IR checks
       of the top's sign-off
   * - R14
     - A TLP with a digest or prefix and 256·m − 16 bytes of payload needs
       one chunk more than 1 + ⌊PD/16⌋.
     - minor
     - The controller strips digests and prefixes. A chunk reserved for every
       header credit would come out of the posted data pool that
       back-to-back 4 KB writes need.
     - none needed, because the block never receives such a TLP
   * - R15
     - Port 0 sends a 12-beat write to idle port 1, and its controller leaves
       one word idle inside the TLP. The first chunk is read and freed before
       the second is linked, so the output follows the stale link that the
       table entry kept from its last use and sends another TLP's data. The
       entry can also be allocated again while it is being linked.
     - serious
     - A chunk's link counts as valid only once its successor is linked,
       and never from its allocation until then. An output reads the last
       beat of a chunk without ``eop`` only after its successor is linked, so
       such a chunk is never freed before its link exists.
     - ``+test=mixed_output``, with the receive paused for one to six words
       inside 12-beat writes, the assertion that no chunk is read before it
       is complete and linked, and the model run ``pipeline_stale_link``
   * - R16
     - Port 1 is short of posted credits with several writes from port 0
       queued, the last one W. A completion from port 0 to port 1 goes
       through management and is injected for port 1. Injection waits only
       for completion credits, so it can leave before W, and the device on
       port 1 reads old data.
     - serious
     - An injected TLP leaves only after every TLP that was queued for its
       output when it was loaded. Later posted writes may still pass it.
     - ``+test=management``, with port 1's posted credits withheld while a
       completion is injected for it, and the model run
       ``messages_injection_order``
   * - R17
     - Port 0 sends write A to port 1, then write B to port 2. Port 1 has no
       transmit credits, so its slot count is zero. A's beat is the oldest in
       buffer 0 and is picked every cycle, yet no output takes it, so port 2
       gets nothing from port 0. A multicast stops the same way.
     - serious
     - The oldest beat is picked only among outputs that have a free staging
       slot, or for management room in its staging.
     - ``+test=mixed_output``, with one output's transmit credits withheld
       while another output of the same buffer must keep its rate, and the
       model run ``pipeline_blocked_output``
   * - R18
     - At power-up all resets are released together. The port, AXI4-Lite and
       management resets end while the dividers are still held, so no edge
       of their divided clocks sees them asserted, and the credit counters
       and handshake registers start unknown.
     - serious
     - Each of these resets sets a core_clk flag that the core reset does not
       clear, and the domain stays in reset until its divided clock has
       risen twice after the dividers start.
     - ``+test=dividers``, which releases every reset together, and the
       four-state simulation
   * - R19
     - Port 0 multicasts a 12-beat write to ports 1 and 2, and p1_rst_n falls
       while the second chunk is written. Bit 1 is cleared from the TLP, so
       the third chunk counts only port 2, yet the drain of queue 1 follows
       the TLP to ``eop`` and frees the third chunk before port 2 reads it.
       Stopping the drain earlier leaves the second chunk held for ever.
     - serious
     - Bit N is cleared only from TLPs not yet in queue N. Queued TLPs keep
       it, and the drain follows them to ``eop``. The management reset uses
       the same rule.
     - ``+test=reset_port``, with the reset falling inside a multicast, and
       the model runs ``messages_reset_double_release`` and
       ``messages_reset_drain_stops``
   * - R20
     - A pool advertises its size minus the chunks held after a port reset.
       One-chunk writes of 240 bytes hold no data chunk but return 15 data
       credits each with their header chunk, so the controller gets data
       credit beyond the buffer, and the excess grows with every reset.
     - serious
     - At a port reset each pool subtracts exactly the header and data
       credits that its held chunks will still return, including each
       ``eop`` chunk's remainder.
     - ``+test=reset_port``, with short writes held behind a stalled output
       during the reset and a credit audit at the end, and the model run
       ``messages_credit_restart``
   * - R21
     - Back-to-back 4 KB writes from one port with the R2 fix and a posted
       pool of 8 header and 16 data chunks. A 4 KB write needs 256 data
       credits at once while the write ahead still has about five chunks of
       credit on the way back, and a chunk's credit took 12 to 13 cycles from
       its last beat on ``buf_*`` to ``rx_fc_*``. The port reached 50.1 GB/s
       with the link's pacing, and the workload 51.4 GB/s.
     - serious
     - The freed chunk's credits reach ``free_*`` two cycles after the grant of
       its last beat instead of four, and the partition sums ``free_*``
       without a further register. The 32 chunks are split as posted 5 + 22,
       non-posted 1 + 1 and completion 1 + 2, and an elaboration check fails
       when the pools exceed the buffer. Writes under 256 bytes stay below
       the link rate, and the workload and multicast figures (62.879 and
       62.993 GB/s) remain short of 63.
     - ``+test=workload`` with ``+bytes=4096`` (63.015 GB/s), and
       ``+test=workload`` and ``+test=multicast`` for the open figures
   * - R22
     - A random two-state start of the core reset. The run-on that kept the
       dividers going after the close was a latch, which a start state could
       leave cleared. The dividers then never ran before R, and the
       controllers took the power-up values of ``tx_valid``, the tx flags,
       ``rx_ready`` and ``rx_fc_*`` at R (``+test=dividers`` failed for two
       of six seeds).
     - serious
     - All six dividers run on for 16 edges after the partitions' ``rst_n``
       falls, by a plain shift with no feedback, and park together from edge
       21. A start state that skips the run-on remains possible, estimated at
       one in 4,000, and is a stated limitation.
     - ``+test=dividers`` and ``+test=reset_core`` from random starts (600 and
       60 seeds) and from an all-ones start, and the four-state simulation.
       Four of the 600 and one of the 60 random starts stop on a staging-FIFO
       assertion that a random one-cycle flush arms, and these still fail.

   * - R23
     - The partition's timing view relates every controller pin to its
       ``core_clk`` pin, since port_clk is divided inside it. The top then
       times ``p<N>_rx_*`` and ``p<N>_tx_*`` against the next core edge
       instead of the next port_clk edge: ``tx_ready`` missed by 451 ps and
       the credit limits by 221 ps in the top's trial placement.
     - serious
     - The top's constraints time the paths between port N's controller
       ports and its partition over two core cycles. port_clk rises only on
       the core edge after the divider's enable, so on every second edge.
     - the testbench assertion ``port_clk_every_second_edge`` in every run,
       which fails on a partition whose divider divides by 4, and flat timing
       across the hierarchy, which needs no such rule
   * - R24
     - The timing view gives the forwarded ``port_clk`` output no arc, so the
       top's ``p<N>_port_clk`` has no path from core_clk and starts at zero
       latency, about 620 ps early at SS, and every controller port is timed
       against the wrong edge.
     - serious
     - Each view gets one arc from ``core_clk`` to ``port_clk`` with the
       latency and slew measured at the port in the same single-corner
       session.
     - the top's sign-off timing of the controller ports, and flat timing
   * - R25
     - The partitions take ``scan_en`` about 390 ps ahead of their registers,
       and the top's half-cycle input budget and its own enable tree leave
       that no room in one core cycle (-139 ps at the top's placement).
     - minor
     - No capture at the core period is specified, so the top's functional
       constraints hold ``scan_en`` low and leave the scan inputs' setup to
       the shift mode, which times every scan path at 10 ns.
     - the top's sign-off timing in both modes, and the scan shift
       simulation of the top
   * - R26
     - The forwarded clocks' hold check against the core registers and the
       controller outputs' hold check against the forwarded clocks leave a
       window of 10.2 ps at FF and 17.9 ps at TT for port 0 (top run 5),
       where the plan gave each forwarded clock 100 ps of lag. The tree
       hook, timing several corners in one session, read 94 to 107 ps of
       lag where the routed layout, one corner at a time, read about
       -9 ps.
     - serious
     - One delay cell ahead of each forwarded clock's port buffer, chosen
       by hand from single-corner timing of the routed layout, sits near
       the middle of the window; the margins left are 1.4 ps (TT) and
       3.6 ps (FF).
     - the top's sign-off timing at every corner, and flat timing
   * - R27
     - The SRAM read into a far partition, found sound at SS with balanced
       clocks, missed by 13.0 ps in top run 5. With a 0 ps input minimum in
       scan shift, the partition's hold repair put one or two HB4xp67 on
       every ``xbar_data`` input (132 and 139 ps at SS), and its timing view
       passed them on to the top's read path.
     - serious
     - The inputs from the top keep the functional mode's 40 ps minimum in
       shift too, since the same top registers and macros launch them; the
       top's shift timing holds them to the partition's view (at least
       52.6 ps of hold at FF in top run 7).
     - the top's setup at SS and hold in shift, and the partition's hold in
       shift
   * - R28
     - A power-up whose run-on history stages and first ``rst_n`` samples
       all start at 0 (the limitation that R22 left). The dividers park with
       no edge under reset, and at R the controllers, the AXI4-Lite master
       and the management side sample the power-up values of ``rx_ready``,
       ``tx_valid``, the AXI4-Lite readies and valids, ``mgmt_rx_ready`` and
       ``mgmt_tx_valid``.
     - serious
     - Each of those pins is the AND of its register and a core_clk flag
       that is cleared while the dividers are parked in the core reset and
       rises on the first edge of its own clock after R+8. The flags' paths
       to the pins have the cycle of their clocks, which assertions on the
       flags' edges back.
     - the four-state check from power-up through release, which fails on
       the RTL before the fix, and its directed case with the run-on history
       at 0 and the registers behind the pins at 1
   * - R29
     - Port 0's link partner advertises 1 NPH and 2 NPD credits, its whole
       pool, and management injects a one-dword memory read to port 0. The
       partition reports a class free only with 1 header and 8 data
       credits, so the read is never sent, and management can inject
       nothing more until a reset.
     - serious
     - The top sends the injected TLP's class and data credits to the
       partitions, whose ``xbar_fc_free`` then means that those credits are
       free, as the staging FIFO's own test counts them. The arbiter also
       waits until the staging FIFO has sent the previous injected TLP, so
       the partition's count includes it and a non-posted request or
       completion still never waits at the head of staging.
     - ``+test=management``: the report's read, and writes that need k < 8
       data credits sent with k free and held with k - 1
   * - R30
     - ``axil_aresetn`` low for four core cycles, 2.5 ns after a read's
       address is taken. The slave takes the reset through the quiet-edge
       copy 5 to 6 core cycles after the fall, after the pulse has ended,
       and meanwhile offers the read's response, at the first ``cfg_clk``
       edge after the release, and withdraws it. The port and management
       resets reach their domains as late.
     - serious
     - A second core_clk flag per domain (``port_open``, ``axil_open``,
       ``mgmt_open``) falls at the first edge of the domain's clock after
       the synchronizer output falls and hides the pins until the domain
       has run out of reset; its quiet-edge copy gates the other side's
       valids and readies. The management reset's minimum pulse is two
       mgmt_clk cycles.
     - ``+test=reset_axil`` (32 cut accesses), ``+test=reset_port`` (pulses
       of 4 to 7 cycles, and a cut at eight phases of port_clk) and
       ``+test=reset_mgmt`` (pulses of 8 to 11 cycles)
   * - R31
     - A port reset of four or five core cycles that cuts a 4,096-byte
       write after its second word. The assertion ``data_within_pool`` reads
       the receive limit one cycle after the core-side flag has cleared,
       while the port side has not yet restarted it.
     - minor
     - The pool assertions also wait for the port side's copies of the
       resets.
     - ``+test=reset_port``, resets of 4 to 7 cycles with full pools after
   * - R32
     - A two-beat write in one word with ``rx_err`` set on its first half,
       which does not end it. The gearbox takes err from every beat, so the
       write leaves its destination with err.
     - serious
     - err is taken only from the half that carries eop.
     - ``+test=mixed_output``, writes of 2 to 7 beats with err on the first
   * - R33
     - Write A's response waits for BREADY; write B's address and data are
       taken, then a read of B's register. The read passes the held write B
       and returns the old value.
     - serious
     - A held write is issued first whatever responses wait; up to two
       write responses wait in order, and no further write is taken while
       two wait.
     - ``+test=registers``, the report's case

Found sound
===========

The review checked these parts of the plan and found them sound: the
partition area and its 3:1 outline, the pins on the outer and inner edges,
the macro row widths and pin channels, the read path from SRAM to staging at
SS with balanced clocks (but see R27), the idle latency, the sizes of the queues and
management queues, the 3-bit copy count, the I/O budgets through one top
buffer, and the IR split. The output hold of the forwarded clocks with
matched buffers, which the review first found sound, is narrow (R26).
