Partition: core_clk share, three attempts
=========================================

The release run of commit c5651ca left the partition's own clock report at
372.0 ps of core_clk insertion at SS, 22 ps over the plan's 350 ps share
inside the partition (pending row ``clock_report_xbar_port``). These runs
traced the cause and tried three changes at it. The third is taken into the
flow, with two changes at the top that it needs. Each build started from the
release build's synthesis netlist of the other level, at 6 or 8 threads.
Timing is at SS (0.63 V, 100 C) with 5% derates and 30/10 ps uncertainty
unless a corner is named, and figures that rest on the SRAM's typical-only
model are estimates.

Cause
-----

The port_clk tree starts behind the divider and the clock mux. On the
release layout, at SS with extracted wires:

.. list-table::
   :header-rows: 1

   * - Stage of the port_clk path
     - Delay
   * - core_clk pin to the first buffer's output (shared with the core tree)
     - 27.4 ps
   * - Wire to the divider (52 um)
     - 10.1 ps
   * - Divider clock-to-output (SDFHx4, SLVT)
     - 48.9 ps
   * - Inverter and 45 um of wire to the mux
     - 15.9 ps
   * - Mux (AO22x2)
     - about 22 ps
   * - Root buffer of the divided tree
     - 28 ps
   * - Three lead buffers on every port_clk load but the rx gate
     - 54.7 ps

The tree step's alignment reads the rest::

    clock: at slow the tree gives u_rx_gearbox.word_* 333.3 ps, the following registers 338.2 ps and the core_clk registers 244.9 ps
    clock: 3 delay buffers beside u_rx_gearbox.u_rx_gate.u_cell, u_rx_gearbox.word_* leads by 57.3 ps
    clock: 8 delay buffers, port_clk registers 5.5 ps after the core_clk registers

The rx group must lead the rest of the divided tree by about 50 ps. The
lead loop made it lead by delaying every other load of the rx gate's net,
so the following registers came about 52 ps later, and the core tree was
then delayed at its root by 8 buffers (142 ps) to meet them.

Attempts
--------

A. The rx gate moved up the divided tree, onto the mux's output, so that
the group leads without delaying the rest. The mux then drove one more
branch and slowed the whole divided tree by about 20 ps; the lead was
38.8 ps and the core tree read 356.3 ps at SS. Dropped.

B. The rx gate and the 22 buffers below it swapped to their SLVT versions
before the lead loop, which then adds no delay buffer::

    clock: 0 delay buffers beside u_rx_gearbox.u_rx_gate.u_cell, u_rx_gearbox.word_* leads by 58.7 ps
    clock: 5 delay buffers, port_clk registers 5.8 ps after the core_clk registers

The share was met (325.8 ps) and the partition's slack check passed, but on
the top rebuilt on its views the flat clock report failed at SS: the
crossing of port 1's and port 3's port_clk into core_clk read 80.8 and
80.6 ps against 80 ps. The worst pair is the partition's last scan register
in the rx group, ``u_rx_gearbox.word_data[200]``, into the top's scan-out
retiming register. The top's alignment of its own registers to the
partitions' mean arrival steps 16 ps a time, and it had landed them 7.2 ps
after that mean, where the release build had them 3.8 ps before it.

C. Attempt B, with the top's registers aimed 4 ps before the partitions'
mean arrival (``CLOCK_REGISTER_OFFSET``), built together with the mirrored
south macro row (record "Top: south macro row mirrored for the global
route"). The top's registers landed 6.5 ps before the mean and every flat
crossing passed, but flat timing missed hold in scan shift at FF by 8.1 ps
on ``axil_aresetn`` into its synchronizer. The routed ECO puts plain buffers
on that input until the top's own timing reads 25 ps of hold; there it read
+29.6 ps after four buffers, while flat timing, whose input budgets start at
the mean arrival of every register, the partitions' included, read -8.1 ps.
The gap between the two references had grown from 19 to 21 ps to about
38 ps. The input target of the routed ECO is now 45 ps, which gave six
buffers on ``axil_aresetn``, and with it every check below passes. This is
the flow from here on.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run (c5651ca)
     - A
     - B
     - C with the 45 ps input target
   * - Partition core_clk insertion at SS, least / mean / largest (limit 350)
     - 347.9 / 362.7 / 372.0
     - 332.8 / 346.9 / 356.3
     - 300.9 / 316.7 / 325.8
     - 300.9 / 316.7 / 325.8
   * - Partition core_clk largest at TT / FF
     - 267.8 / 210.9
     - not run
     - 233.3 / 182.9
     - 233.3 / 182.9
   * - Partition port_clk skew at SS (limit 100)
     - 94.0
     - 86.0
     - 96.5
     - 96.5
   * - Partition sign-off, setup / hold
     - +28.9 / +7.9 ps
     - not run
     - +42.4 / +3.5 ps
     - +42.4 / +3.5 ps
   * - Flat core_clk insertion at SS, largest (limit 600)
     - 556.0
     - not run
     - 520.5
     - 527.4
   * - Flat crossing at SS, worst (limit 80)
     - 73.6
     - not run
     - 80.8, FAIL
     - 65.0
   * - Flat timing, func setup SS / hold FF, shift hold FF
     - +11.0 / +8.0 / +8.0 ps
     - not run
     - +21.0 / +6.8 / +5.4 ps
     - +19.9 / +6.8 / +6.8 ps
   * - Top sign-off slack check, setup SS / hold FF
     - +9.5 / +6.9 ps
     - not run
     - +31.5 / +3.0 ps
     - +33.8 / +3.1 ps
   * - rx gearbox setup / hold at SS, flat
     - +25.2 / +80.6 ps
     - not run
     - +51.1 / +41.8 ps
     - +51.1 / +41.8 ps

For C with the 45 ps input target, the partition's whole sign-off run
passed; the top's figures come from its slack check alone
(``--only slack``), flat timing and the flat clock report. The margins that
narrowed are the partition's hold (+3.5 ps, shift mode at SS), the top's
output hold at FF (+3.1 ps on ``p0_rx_fc_ph[0]``) and the port_clk skew
(96.5 ps of 100), and the rx group leads by 19.9 ps at FF where the delay
buffers gave 32.9 ps. The top's global route with this partition overflows
by 18 tracks after the tree and 22 after hold repair (32 and 18 in the
release run, 14 and 13 with the release run's partition and the mirrored
row). The whole sign-off run of the top on this flow is the next release
run's.
