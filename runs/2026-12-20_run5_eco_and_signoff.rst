Partition run 5 and top run 5: repairs, ECO and sign-off
=======================================================

These runs rebuilt both levels with the fixes that the partition's second
sign-off run and the top's run 4 called for (run records "Port partition:
second whole sign-off run" and "Top: routed layout and sign-off runs"),
added a hold ECO on the routed layout of each level, and ran the sign-off
command and the own checks on the result. Timing is at SS (0.63 V, 100 C)
with 5% derates and 30/10 ps uncertainty unless a corner is named; figures
that rest on the SRAM's typical-only model are estimates. Every flow run
used 8 threads.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason, from a report
   * - The partition's repair keeps 20 ps of setup slack in hand
     - its timing view gave core_clk a minimum period of 1,006.3 ps, which
       failed the top's min_period check by 6.3 ps
   * - The dividers that launch forwarded clocks are listed under
       [[timing.offset]] at both levels
     - the partition's clocks check counted its port_clk divider, clocked
       from the first core_clk buffer by design (plan review R11), as a port
       register 321 ps ahead of the others' mean
   * - Placement repair keeps every port buffer
     - mgmt_rx_eop lost its buffer in the repair before detailed placement
       (top run 4, electrical check)
   * - The top's SRAM grid: a halo of one row instead of half a pin channel,
       and four M6 pairs per macro height instead of one
     - with the wide halo the power-grid generator cut the macro grids off,
       and some macros had no M6-M7 via at all (13.6% of static drop in top
       run 4); in a trial on run 4's floorplan every macro then had at
       least four vias on each net, against none before
   * - After the top's hold repair on global-route wires, a delay cell goes
       ahead of each load that still misses, where setup has room
     - the repair left four SRAM write-data inputs 48 ps short (RSZ-0064)
       for fear of their setup, which had 228 ps to spare
   * - The top's setup repair after the tree keeps 30 ps in hand
     - run 4 ended that repair at +2.7 ps and the routed layout at -18.1 ps
   * - A hold ECO after detailed routing, on extracted wires, at both levels
     - the partition's run 5 missed hold by up to 2.8 ps on four endpoints
       after routing (sign-off run on the layout before the ECO)
   * - At the top, the same stage puts one HB1xp67 ahead of the port buffer
       of each forwarded clock
     - timed one corner at a time, the forwarded clocks' hold check against
       the core registers missed by up to 9.5 ps (SS), 16.3 ps (TT) and
       8.8 ps (FF), while the controller outputs' hold against the same
       clocks had only 19.0 ps (FF); see below
   * - make signoff writes the partition's clock report before the top's
       layout
     - the top's tree reads the partition's insertion delay from it, and
       the target wrote it only after the top's layout, so from a clean
       checkout the top's tree would have found no report
   * - An own n-well tap check of the top's GDS, and two flat exceptions
     - the sign-off command's wells item at the top (see its pending row),
       and the partitions' asynchronous port reset and the forwarded clocks'
       falling edge in scan shift, which flat timing checked as the views do
       not

The runs
--------

The partition was built at commit 4d49662 (8 min 58 s to its views) and its
routed layout taken through the hold ECO again from detailed routing at
commit f77b7b7 (8 min 44 s). The top was built at commit e2bff68 on the
partition before its ECO (34 min 12 s on a loaded machine) and then
finished three times from its global route on the partition after the ECO:
at commit 1a601a6 (the hold ECO found nothing it could mend), at commit
de71df2 (delay cells ahead of five forwarded clocks) and at commit 12851e1
(mgmt_clk too, setup sizing in the functional mode alone). The last is top
run 5 below.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup (flow)
     - Note
   * - partition, final before the ECO
     - +13.9 ps, minimum period 977.8 ps (1,006.2 in the second run)
     - sign-off slack failed four hold items by at most 2.8 ps
   * - partition, ECO
     - \-
     - 151 HB1xp67 ahead of loads within 3 ps of a hold miss, 233 nets
       routed again, no router violation left; view's minimum period
       976.3 ps
   * - top, global route
     - \-
     - 459 tracks over capacity after the tree, 382 after hold repair (791
       and 1,113 in run 4); 78 delay cells mended what hold repair left
   * - top, final (run 5)
     - -4.5 ps on three xbar_data inputs of port 1, TNS -6.2 ps
     - sizing alone found no gain on them; no router violation

The forwarded clocks
--------------------

At the top each forwarded clock leaves through delay buffers that the tree
hook adds until the port lags the core registers by about 100 ps, as the
hook measures it. On run 5's routed layout, timed one corner at a time,
the ports' hold check against the core registers' mean arrival read
-9.5 ps (p0_port_clk, SS), -16.3 ps (p0_port_clk, TT) and -8.8 ps
(p0_port_clk, FF), although the tree hook had measured 94 to 107 ps of lag.
The sign-off command's notes say that with several corners in one session a
generated clock's latency mixes them, as in the hook; that is the likely
cause, and it was not traced further here.
The controller outputs are timed against the same clocks, and their hold
then had 19.0 ps at FF. The window between the two checks is 10.2 ps wide
at FF and 17.9 ps at TT for port 0. One HB1xp67 ahead of the port buffer
(12.6 ps at FF, 17.3 ps at TT) was the cell nearest the middle of that
window among those tried (BUFx4f, HB1xp67, HB2xp67, HB1xp67 with BUFx4f)::

    p0_port_clk hold, SS / TT / FF:          -9.5 / -16.3 / -8.8 ps  ->  over +5 / +1.4 / +4.1 ps
    port 0's controller outputs, hold at FF:  +19.0 ps                ->  +3.6 ps

These are the flow's extracted wires timed one corner at a time, before and
after the ECO of top run 5. The margins left on both sides are a few ps.
Plan review R26 records it.

A trial finish at commit dcb40d6 clocked port 3's buffer macros 0 to 6 one
tree level earlier, by moving their SRAM clock buffers' inputs ahead of the
leaf buffers that fed them. It met the three reads (+46 ps on the worst in a
trial on run 5's layout with the changed nets estimated), but the seven
buffers and their wires on the second tree level slowed two of its four
buffers; the core registers' mean arrival moved 22 ps later at SS and 11 ps
at FF, and the forwarded clocks' hold check against it missed by up to
7.0 ps (FF), with no room left on the controller side. The change was taken
back (commit ec9c0f0), and run 5 keeps the three setup misses.

The five management inputs that lost their port buffer did so in
timing-driven global placement, which repairs the design for real: the
setting that keeps port buffers came only at detailed placement. It now comes
before global placement and the repair after it (commit 9b08d2a); a run of
the top's placement with it kept a buffer on every data input (only the
clock port core_clk has none), where run 5 had lost those five by then. That
change has been run through placement only.

Partition sign-off
------------------

``signoff run signoff/xbar_port.toml --record`` on the partition after its
ECO, first on the pending list of the second run and then again with the
divider's row taken off the list (the second took 53 min 6 s)::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       13 of 13 items passed, 3169 s
    PASS  constrained  19 of 19 items passed, 3170 s
    PASS  sdc          20 of 20 items passed, 3174 s
    SIGNOFF PASS xbar_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first of these runs passed every check but clocks, which failed only
because the pending list still held the divider's row and nothing failed
under it::

    FAIL  clocks       13 of 14 items passed, 3742 s
            fail pending/port_skew/func/*/core_clk: nothing fails under the pending row xbar_port:clocks:port_skew/func/*/core_clk: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Run 5 after its ECO
   * - Setup slack, func SS / TT / FF
     - +4.4 / +166.2 / +230.5 ps
     - +24.7 / +164.8 / +227.9 ps
   * - Hold slack, func SS / TT / FF
     - +19.5 ps SS, +5.1 ps FF
     - +16.7 / +11.4 / +1.8 ps
   * - Hold slack, shift SS / TT / FF
     - +14.1 ps SS, +5.1 ps FF
     - +1.4 / +2.0 / +1.6 ps
   * - Port registers near their mean (core_clk, SS)
     - the divider 321 ps apart
     - 8.3 ps at most (limit 50), the divider listed as an offset register
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - IR drop, power
     - 0.44%, 14.19 mW
     - 0.36%, 14.54 mW
   * - Cells placed and routed (without fill and taps), utilization
     - 30,217 routed, 68.5%
     - 24,025 placed, 31,353 routed, 70.2%

Top sign-off
------------

``signoff run signoff/xbar_top.toml --record`` on top run 5 with the
partition above (patience 6). A first run, started on the pending list as it
stood before these runs, reported lock to ir and was then killed by the
kernel's out-of-memory killer 53 minutes in, while a partition run, a CI run
and a trial shared the machine; its audits had not finished. It had found
what the complete run below finds, and four items that failed only because
their rows named misses that run 5 no longer has (minimum period, hold at TT
and FF, IR drop), which the list has since dropped. The complete run, alone
on the machine with the pending list of commit 1937d22 (113 min 17 s)::

    OPEN  electrical   12 of 13 items passed, 554 s
            fail port_buffers: 5 ports meet logic with no buffer or pad between: mgmt_rx_data[121], mgmt_rx_data[20], mgmt_rx_data[39], mgmt_rx_data[48], mgmt_rx_data[61]
    OPEN  slack        35 of 36 items passed, 557 s
            fail setup/func/SS: -0.012982 ns (at least 0), u_core.g_ingress[3].u_buffer.g_macro[6].u_sram.u_macro/rdata_out[16] to u_port1/xbar_data[400]; 3 of 27930 endpoints miss, by 0.01848 ns in all
    PASS  gatesim      24 of 24 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 908 s
    OPEN  lvs          6 of 7 items passed, 1356 s
            fail wells: 348 n-wells reach no tap (fill every row): 234.99,213.3 um, 234.99,195.48 um, ...
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 2192 s
    PASS  exceptions   3 of 3 items passed, 6765 s
    PASS  clocks       22 of 22 items passed, 6765 s
    PASS  constrained  19 of 19 items passed, 6766 s
    PASS  sdc          20 of 20 items passed, 6779 s
    PASS  levels       1 of 1 items passed, 0 s
            build/signoff/xbar_port/report.json says PASS
    OPEN  goals        1 of 3 items passed, 0 s
    SIGNOFF OPEN xbar_top (not signed off): 25 passed; open: lvs, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (stopped)
     - Run 5
   * - Setup slack, func SS / TT / FF
     - -22.4 ps SS
     - -13.0 / +187.3 / +247.7 ps
   * - Hold slack, func SS / TT / FF
     - -6.1 ps TT, -32.4 ps FF
     - +27.1 / +12.7 / +3.7 ps
   * - Hold slack, shift SS / TT / FF
     - -6.1 ps TT, -32.4 ps FF
     - +20.3 / +18.0 / +6.6 ps
   * - Minimum period of the partitions' view
     - 1,006.3 ps
     - met (976.3 ps)
   * - Static IR drop
     - 13.6% VDD, 13.4% VSS
     - 0.98% VDD, 1.00% VSS (limit 2.0%)
   * - Port registers near their mean (SS)
     - no verdict
     - core_clk 10.3 ps, cfg_clk 2.0 ps, mgmt_clk 8.6 ps
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Cells placed and routed (top's own, without fill and taps), cell area, utilization
     - 97,859 routed
     - 83,576 placed, 94,148 routed, 11,681 um2, 65.5%

The n-well item lists every n-well of the four partitions (348 = 4 x 87, each
named at its middle): it reads the partitions' wells from their GDS but not
their tap cells, while the partition's own run passes the same item. The own
check of the top's GDS with the partitions flattened in finds a tap on each
of the 884 merged n-wells. It stays open as a ``tool:`` row.

The setup misses are SRAM reads of port 3's buffer into port 1 (worst path,
SS, in ns)::

    u_core.g_ingress[3].u_buffer.g_macro[6].u_sram.u_macro/rclk  clock arrival 0.5840
    .../rdata_out[16]                          0.2398    0.8238 v   (SRAM read, typical model +10%)
    rebuffer23549 ... rebuffer66455 (5 buffers)           1.0026 v
    remap69932 (AOI21x1), remap69933 (INVx4)              1.0417 v   (crossbar select)
    rebuffer43205 ... rebuffer63347 (4 buffers)           1.1678 v
    u_port1/xbar_data[400]                                1.1701 v   data arrival
    u_port1/core_clk 1.1616, uncertainty -0.0300, CRPR +0.0051, setup +0.0205
                                                          1.1571     data required
                                                         -0.0130     slack (VIOLATED)

Own checks on run 5
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func SS
     - setup -4.5 ps (3 of 82,802 endpoints, the reads above), hold +15.3 ps
   * - Flat timing, func FF
     - setup +239.1 ps, hold -1.3 ps (2 endpoints, p0_port_clk against the
       core registers, which the timing view of the partition reads at
       +4.1 ps)
   * - Flat timing, shift SS / FF
     - setup +4,039.3 / +4,481.3 ps, hold +11.7 / +0.3 ps: PASS
   * - Flat clock report, SS
     - core_clk 502.4 to 557.1 ps (skew 54.8, limits 600 and 100), port_clk
       at most 548.5 ps (skew 77.4), cfg_clk 532.1, mgmt_clk 541.2,
       crossings at most 51.0 ps (limit 80): PASS
   * - Flat clock report, FF
     - core_clk at most 352.1 ps (skew 60.2): PASS
   * - Partition clock report, SS
     - core_clk 336.4 to 351.6 ps against the partition's 350 ps share: FAIL
       by 1.6 ps (port_clk 296.1 to 373.5 ps, crossings at most 51.0 ps)
   * - Scan shift
     - partition 8 chains, 7,084 flops; top 40 chains, 37,572 flops:
       SCAN PASS
   * - Target checks
     - channels 8.1 um; SLVT 7.2% of the partition's cells, 0.0% of the
       top's 94,148, 4.1% of the whole design; partition utilization 70.2%
       (FAIL)
   * - N-well taps of the top's GDS, partitions flattened in
     - 884 merged n-wells, 7,008 tap cells, every well tapped: PASS (87
       wells without a tap when port 1's taps are left out)
   * - Four-state check
     - 62 control outputs known after reset: PASS

The flat hold miss on p0_port_clk is the forwarded-clock window above, read
through the partition's netlist and extracted wires instead of its timing
view.

.. image:: images/xbar_top_routed_run5.png

.. image:: images/xbar_port_routed_run5_eco.png
