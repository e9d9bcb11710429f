Release 1.1 run: clean checkout of commit 1998444
=================================================

Commit 1998444 carries the repaired RTL of the five port faults (plan review
R29 to R33) and the capacity run held to one beat per core cycle, both
laid out again from synthesis, and one clock-tree change in the partition.
``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a fresh clone of it with
an empty build folder and an empty home folder. Every flow ran at 8
threads. Timing is at SS (0.63 V, 100 C) with 5% derates and 30/10 ps
uncertainty unless a corner is named, and figures that rest on the SRAM's
typical-only model are estimates.

The partition ends ``SIGNOFF PASS xbar_port: 26 passed``. Every own
check passes: the partition's clock report at SS, TT and FF, flat timing and
the flat clock report at SS, TT and FF, both scan-shift simulations, the
target check, the n-well check and both four-state runs. The top's sign-off run had
passed 22 checks (size, placement, structure, bench, grid, coverage, design,
macros, crossings, parasitics, equiv, electrical, slack with 36 items,
corners, rtl, gatesim with 24 of 24, mutants, routing, power, lvs, ir and
drc) when the release was handed in, 80 minutes into the run. Its two timing
audits at SS (func and shift) had run for over 70 minutes each on one thread,
against about an hour for the whole top run of release 1.0, and its clocks,
levels and goals checks had not reported. The run was stopped with the
session, so the top has no verdict and no report from this run, the top's
rows of ``runs/signoff.csv`` are still those of the release 1.0 run, and
its slack, power and IR figures were not written. The partition's rows are
this run's.

.. list-table::
   :header-rows: 1

   * - Partition (sign-off)
     - Release 1.0 run (559ce09)
     - Release 1.1 run (1998444)
   * - Setup, func SS / TT / FF
     - +42.4 / +188.0 / +236.2 ps
     - +32.1 / +186.3 / +237.4 ps
   * - Hold, func SS / TT / FF
     - +9.5 / +11.1 / +6.6 ps
     - +8.8 / +13.2 / +5.3 ps
   * - Hold, shift SS / TT / FF
     - +3.5 / +11.1 / +6.6 ps
     - +6.1 / +11.3 / +5.3 ps
   * - Port registers near their mean arrival (50 ps)
     - 14.9 ps
     - 43.6 ps
   * - core_clk insertion at SS, largest (own clock report, 350 ps)
     - 325.8 ps
     - 307.2 ps
   * - port_clk skew at SS (own clock report, 100 ps)
     - 96.5 ps
     - 65.9 ps
   * - Power at TT, IR drop VDD / VSS
     - 14.40 mW, 0.42% / 0.37%
     - 14.39 mW, 0.44% / 0.39%
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.57% / 97.54%
     - 99.58% / 97.58%
   * - Routed cells (sign-off count), cell area
     - 28,251, 4,595.0 um2
     - 27,628, 4,558.6 um2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - Flat, own checks
     - Release 1.0 run (559ce09)
     - Release 1.1 run (1998444)
   * - Func setup SS, hold SS / FF
     - +19.9, +24.2 / +6.8 ps
     - +11.0, +26.0 / +4.8 ps
   * - Shift hold SS / FF
     - +26.0 / +6.8 ps
     - +24.4 / +4.8 ps
   * - core_clk insertion at SS, largest (600 ps)
     - 527.4 ps
     - 497.2 ps
   * - Skew, core_clk / port_clk, worst corner (100 ps)
     - 57.0 (FF) / 96.5 (SS) ps
     - 56.6 (FF) / 65.9 (SS) ps
   * - Crossings, worst pair at SS (80 ps)
     - 65.0 ps
     - 53.6 ps
   * - Top global-route overflow after the tree / after hold repair
     - 18 / 22 tracks
     - 14 / 16 tracks
   * - Top detailed route
     - 0 violations
     - 0 violations

The bench figures are unchanged: 62.879 GB/s of line rate, 62.993 GB/s of
multicast, 12 cycles of idle latency and 64.000 GB/s of capacity (partition's
sign-off bench). Both levels' final layouts are byte for byte those of a
second build at the same commit and 8 threads, from which ``make handoff``,
the README picture and the routed pictures below were made.

Own checks::

    summary: PASS at SS, TT, FF (partition clock report)
    SCAN PASS (8 chains, 7086 flops, 1772 pattern bits a chain)
    flat: PASS, func mode at the slow corner (and fast, and shift mode at both)
    summary: PASS at SS, TT, FF (flat clocks)
    SCAN PASS (40 chains, 37612 flops, 2310 pattern bits a chain)
    check_targets: PASS
    check_wells: 884 merged n-wells, 7008 tap cells, 0 n-wells without a tap
    XCHECK PASS: 62 control outputs known after reset, 15 ready and valid pins low up to R+8

.. image:: images/xbar_top_routed_v1_1.png
   :alt: Routed top of the release 1.1 run

.. image:: images/xbar_port_routed_v1_1.png
   :alt: Routed partition of the release 1.1 run


Partition port_clk skew
-----------------------

The first release attempt on the repaired RTL, a clean checkout of commit
bf74266, failed the partition's own clock report at SS alone:

.. code-block:: text

   clock: name          sinks     least      mean   largest   limit      skew   limit verdict
   clock: port_clk       2395     247.8     285.8     353.3     460     105.4     100    FAIL
   clock: group rx           1031     247.8     249.9     346.6      98.8
   clock: group tx           1033     303.7     309.6     346.6      42.9

The rx registers lead by design (about 50 ps), so the main part of the
divided tree must stay within about 50 ps of them. A listing of the port_clk
sinks by latency showed 134 registers (``u_tx_credits``, ``u_rx_credits``
counts and the staging read pointers) between 340 and 353 ps, 40 ps after the
rest at 300 to 320 ps. All hang on six leaf buffers below
``clkbuf_2_0__f_net2265``, a BUFx3 that the tree builder had sized for those
six leaves. The clock-tree hook then hangs the forwarded clock's BUFx12f port
buffer on that net, one level above the transmit register's leaf, and the
BUFx3's output slew reached 113 ps at SS against 27 ps at its sister
branches:

.. code-block:: text

   buf clkbuf_2_0__f_net2265 BUFx3_ASAP7_75t_R in 201.0 out 272.8 loads 7 BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_R
   buf clkbuf_leaf_0_net2265 BUFx8_ASAP7_75t_R in 274.9 out 347.3 slew_in 112.9 loads 23
   buf clkbuf_leaf_11_net2265 BUFx6f_ASAP7_75t_R in 264.4 out 305.3 slew_in 26.8 loads 25

The same hook existed in release 1.0, where the skew was 96.5 ps. The
branch that the port buffer lands on follows the placement of the transmit
register, which moved with the new RTL. The hook now sizes that branch's
driver to the clock buffer cell after it hangs the port buffer on it. On the
same netlist the partition's clock report then reads:

.. list-table::
   :header-rows: 1

   * - Partition clocks (ps)
     - Commit bf74266
     - Commit 1998444
   * - port_clk insertion, least / mean / largest, SS
     - 247.8 / 285.8 / 353.3
     - 251.0 / 285.9 / 316.9
   * - port_clk skew, SS / TT / FF
     - 105.4 / 60.6 / 35.1
     - 65.9 / 40.7 / 26.6
   * - core_clk insertion, largest, SS
     - 305.2
     - 307.2
   * - Crossing, worst pair, SS
     - 55.7
     - 53.5

The forwarded clock now leaves through two delay buffers, 6.9 ps before the
mean of the port_clk registers (the hook aims for no lag and stops within
half a buffer).

