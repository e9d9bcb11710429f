Top: routed layout and sign-off runs
====================================

These runs took the top from its clock tree (run record "Top: band height and
clock tree") to routed GDS with the routed partition's views, and ran the
sign-off command and the own checks on the result. Timing is at SS with 5%
derates and 30/10 ps uncertainty unless a corner is named. Figures that rest
on the SRAM's typical-only model are estimates. Runs 1 and 2 used 8 and 6
threads, run 3 used 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - Overflow after the tree
     - Router violations
   * - 1
     - first full run; SRAMs on the register leaves
     - stopped in the flow's repair after global route (over 20 min without a row)
     - -126 ps after the tree
     - 521
     - \-
   * - 2
     - SRAMs on buffers of their own, forwarded cfg_clk and mgmt_clk delayed, scan-input setup left to shift mode, the flow's repair after global route skipped
     - detailed route did not close
     - -54 ps at global route
     - 806
     - 4,988 (461 shorts)
   * - 2
     - M4 closed between the SRAM pins and the SRAM's own obstruction before detailed route
     - final
     - -21.4 ps
     - 806
     - 0
   * - 3
     - forwarded p<N>_port_clk delayed at the top as well, SRAM clock buffers named apart from their nets
     - final, views, sign-off
     - -17.7 ps
     - 803
     - 0
   * - 4
     - SRAMs on core_clk leaves only, with a check of every SRAM clock pin; port buffers kept through repair
     - final, views, sign-off
     - -18.1 ps
     - 791
     - 0

Run 1 clocked the SRAMs from the register leaves. The two clock pins of each
macro slowed those leaves by about 190 ps, so every read into the far
partitions missed by up to 126 ps after repair, and hold repair padded every
SRAM input with 9,900 buffers. Each SRAM now has a buffer of its own beside
its nearest leaf, fed from the leaf's input, and the SRAM clocks arrive with
the registers. The flow's repair after global route then ran for over
20 minutes in its first step without a row, in two runs, and is skipped: the
tree hook repairs setup, and the global-route hook hold in both modes.

Run 2's detailed route left 4,988 violations after six rounds, 4,933 of them
on M4 at the SRAM pins: spacing, end-of-line, corner and 624 shorts against
the macro's supply stripes. The fakeregfile abstract leaves M4 open for
0.1 um inside its pin edge, and its stripes begin 48 nm in, so the router put
access wires and area patches in that strip::

    violation type: Metal Spacing
        srcs: net:_011219_ net:VDD
        bbox = (280.2590, 63.6000) - (280.2800, 63.6480) on Layer M4

An obstruction from the pins' inner end to the abstract's own, added before
detailed routing, cleared all of them: the same global route routed with no
violation. The abstract only gains an obstruction, so every access stays
outside the macro. Run 2's first sign-off attempt then stopped on a
buffer and a net that shared the name sram_clock_<N>, which no Verilog
netlist can hold (rtl, structure, crossings, equiv, power, ir and gatesim
could not run, and 36 nets read as unextracted), so its run was stopped and
run 3 built with the names apart.

The forwarded port clocks had missed their hold check against the core
registers by 69 ps at global route, and a negative minimum output delay,
tried in between, makes that check harder, not easier (flat timing read
-141 ps with it). In run 3 the tree hook delays every forwarded clock,
p<N>_port_clk included, to leave about 100 ps after the core registers'
mean arrival::

    clock: cfg_clk leaves through 4 delay buffers, 99.7 ps after the core registers
    clock: p0_port_clk leaves through 4 delay buffers, 105.0 ps after the core registers
    clock: partition pins at 207.6 ps, top registers 0.8 ps after the partitions' registers

Run 3 was built from commit eaa0129 and run 4 from commit ac156a1 (8
threads, 17 min 27 s to the views). Run 4's own timing views stopped on an
arc that the view already had once the partitions' views were loaded, and
were written again with the fix of commit bb302ee.

Sign-off of runs 3 and 4
------------------------

Run 3's sign-off run was stopped after 25 minutes, once its equivalence and
RTL checks had found the fault that run 4 mends::

    FAIL  equiv        5 of 6 items passed, 1066 s
            fail macros: 2 of 11952 macro inputs differ from the synthesised netlist: u_core.g_ingress[0].u_buffer.g_macro[0].u_sram.u_macro/rclk, u_core.g_ingress[0].u_buffer.g_macro[0].u_sram.u_macro/wclk
    FAIL  gatesim      12 of 24 items passed, 744 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 948: output 1: TLP with unknown source field 18 ...

The nearest clock leaf to port 0's first buffer macro, at the west end of
the north row, was a mgmt_clk leaf, so that macro ran on mgmt_clk. The tree
hook now takes core_clk leaves only and stops if any SRAM clock pin is on
another clock; on run 3's layout the new check stops with::

    [ERROR FLW-0969] u_core.g_ingress[0].u_buffer.g_macro[0].u_sram.u_macro/rclk is clocked by {mgmt_clk}

Run 3's run also failed structure and crossings on entries that the
configuration lacked (the AXI4-Lite address bits and protection attributes
that the register file ignores, as the interface specification states, and
the functional scan inputs, which no register samples with scan_en low),
now listed.

Run 4, ``signoff run signoff/xbar_top.toml --record``::

    PASS  structure    7 of 7 items passed, 90 s
    PASS  crossings    4 of 4 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 628 s
    PASS  rtl          6 of 6 items passed, 673 s
    FAIL  electrical   12 of 13 items passed, 676 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mgmt_rx_eop
    FAIL  slack        30 of 36 items passed, 680 s
            fail setup/func/SS: -0.022392 ns (at least 0), u_core.g_ingress[3].u_buffer.g_macro[2].u_sram.u_macro/rdata_out[26] to u_port1/xbar_data[154]; 8 of 27930 endpoints miss
            fail min_period/func/SS: -0.006295 ns (at least 0), u_port0/core_clk; 4 of 4 endpoints miss
            fail hold/func/FF: -0.032399 ns (at least 0), u_port2/buf_data[384] to u_core.g_ingress[2].u_buffer.g_macro[6].u_sram.u_macro/wdata_in[0]; 4 of 27966 endpoints miss
    PASS  gatesim      24 of 24 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  routing      6 of 6 items passed, 1238 s
    PASS  power        3 of 3 items passed, 1476 s
    FAIL  lvs          6 of 7 items passed, 1620 s
            fail wells: 348 n-wells reach no tap (fill every row): 234.99,213.3 um, 234.99,195.48 um, ...
    FAIL  ir           0 of 2 items passed, 1834 s
            fail drop/VDD: 13.635 % (at most 2), 95.4 mV at u_core.g_ingress[1].u_buffer.g_macro[6].u_sram.u_macro (265.972, 172.608)
            fail drop/VSS: 13.402 % (at most 2), 93.8 mV at u_core.g_egress[0].u_queue.u_sram.u_macro (137.252, 172.224)

    PASS  drc          3 of 3 items passed, 3057 s

The run was stopped after 80 minutes to land. The timing audits behind the
clocks, sdc, constrained and exceptions checks had then run 78 minutes on
func/SS and shift/SS without a verdict (the partition's took 40 minutes), so
those checks, and levels, goals and record, gave none. Every other check
reported, as above.

The setup miss is the SRAM read of port 3's buffer through the crossbar into
port 1, 22 ps short on 8 endpoints: the plan's known risk that SRAM reads
cross into four partitions in one cycle. The minimum-period miss is the
partition's own: its timing view carries a core_clk period of 1,006.3 ps from
its worst path (-6.2 ps in the flow's timing of the partition, +4.4 ps in the
partition's sign-off timing). The hold misses are 4 write-data inputs of
port 2's buffer macro 6 from the partition's buf_data (-6.1 ps at TT,
-32.4 ps at FF), which the global-route hold repair had met on estimated
wires. One management input, mgmt_rx_eop, lost its port buffer in the
repair before the tree, ahead of the setting that now keeps port buffers.
The IR drop of 13.6% falls on the SRAMs of the north row, which reach the
top's M7 straps through one M6 pair per macro height; the grid needs more M6
there. The n-well miss lists wells in a column at x = 234.99 um, the middle of
port 1's outline (73.71 um inside the partition), where every row of the
partition leaves one site empty beside the supply via of its middle strap.
The partition's own run passed its wells check on the same layout, and why
the top's run reads it otherwise is not yet found.
Own checks on run 4
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func SS
     - setup -18.1 ps (28 of 82,760 endpoints), hold -8.4 ps (2)
   * - Flat timing, func FF
     - setup +268.3 ps, hold -32.3 ps (11)
   * - Flat timing, shift SS / FF
     - setup -307.3 / -153.5 ps (6 endpoints each), hold -12.8 / -32.3 ps (4 and 28)
   * - Flat clock report, SS
     - core_clk 511.8 to 563.8 ps (skew 52.0, limits 600 and 100), port_clk at most 573.3 ps (skew 96.2), cfg_clk 564.1, mgmt_clk 571.9, crossings at most 57.0 ps (limit 80): PASS
   * - Flat clock report, FF
     - core_clk at most 358.2 ps (skew 59.4): PASS
   * - Scan shift of the top
     - 40 chains, 37,572 flops, 2,302 pattern bits a chain: SCAN PASS
   * - Target checks
     - channels 8.1 um; SLVT 0.0% of the top's 97,859 cells, 2.3% over the whole design; partition utilization 68.5% (FAIL)
   * - Four-state check
     - 62 control outputs known after reset: PASS

The flat report counted the mgmt_clk divider's second ring stage, clocked
early with the first by design, as a core_clk sink at 34 ps, which gave
530 ps of skew; it now counts every stage of a divider's ring with the
divider (commit 99159cd), and the figures above are from that version, on run 4. The
flat shift-mode setup misses are the forwarded clocks timed as data of
core_clk, whose falling edge in shift mode leaves at the half cycle that
their output budget also allows; the sign-off command's own shift timing
of the top does not report them. Flat timing reads the partitions through
their netlists and extracted wires, where the sign-off command reads their
timing views. Its functional misses are the management injection register
(setup, -17.7 ps flat against -3.6 ps in the sign-off run), the SRAM write
from port 2 (hold at FF, -33.9 ps, as in the sign-off run) and p2_rst_n into
its synchronizer (hold at SS, -7.7 ps), which the partition's constraints
leave without a hold check as an asynchronous input and the top's do not.

.. image:: images/xbar_top_routed_run4.png
