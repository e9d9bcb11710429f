Top run 8: hold margin on the top's inputs for flat timing
===========================================================

Top run 7 passed its own sign-off timing, but the project's flat timing
across the hierarchy missed hold in scan shift at FF by 0.8 ps on two
inputs of the AXI4-Lite slave (run record "Partition run 8 and top run 7:
input hold budget in shift and a hold ECO timed like sign-off"). This run
found the cause in the input budgets' reference, added margin on those
paths in the routed hold ECO, and ran the sign-off command and the own
checks on the result. Timing is at SS (0.63 V, 100 C) with 5% derates and
30/10 ps uncertainty unless a corner is named; figures that rest on the
SRAM's typical-only model are estimates. The flow ran at 8 threads.

Cause
-----

Both analyses read the same shift constraints, which place every input
half a shift cycle from the mean arrival of core_clk at the registers. The
top's own analysis, with the partitions as timing views, takes that mean
over the top's registers; flat timing takes it over every register, the
partitions' included, and its reference register is clocked 19 to 21 ps
earlier. The same input then reads::

    axil_wdata[31] to u_axil_slave.write_data[31], hold in shift at FF:  top +18.5 ps, flat -0.8 ps

Fix
---

The routed hold ECO now lists the paths from the input ports in a query of
their own, and a level may give them a larger target where they end in its
own cells (commit 4f5b727). The top asks for 25 ps, the 21 ps offset with
its usual 3 ps and a little in hand. A first version read these paths
within the general query, whose limit of 5,000 paths a group cut off the
core reset synchronizer's input at 24.3 ps in the functional mode; the
query of their own finds it. On top run 7's layout the ECO's analysis
listed 45 AXI4-Lite slave registers in shift at FF, and the core reset
synchronizer's first stage in both modes at FF. Partitions set no input
target and are built as before.

Top run 8 was built from top run 7's global route with that change: 46
hold delay cells and the six forwarded-clock cells, 106 nets routed again,
no router violation, 98,412 routed cells (46 more than run 7).

.. list-table::
   :header-rows: 1

   * - Flat timing (own check)
     - Top run 7
     - Top run 8
   * - func SS, setup / hold
     - +12.0 / +14.3 ps
     - +12.0 / +14.3 ps
   * - func FF, setup / hold
     - +262.4 / +5.0 ps
     - +262.4 / +5.0 ps
   * - shift SS, hold
     - +8.9 ps
     - +8.9 ps
   * - shift FF, hold
     - -0.8 ps (2 endpoints), FAIL
     - +1.5 ps (``p0_rx_data[170]`` into port 0's rx gearbox), PASS; the
       AXI4-Lite group at +5.9 ps

Sign-off
--------

``signoff run signoff/xbar_top.toml --record`` on top run 8 with partition
run 8 in place (configuration of commit 4f5b727, 2 h 43 min), with the
partition's report of its run on the same GDS (SHA-256 9c61c55f...) in
place from the start::

    PASS  slack        36 of 36 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1448 s
    OPEN  lvs          6 of 7 items passed, 2156 s
            fail wells: 348 n-wells reach no tap (fill every row): 234.99,213.3 um, ...
    PASS  ir           2 of 2 items passed, 2622 s
    PASS  drc          3 of 3 items passed, 3816 s
    PASS  exceptions   3 of 3 items passed, 9737 s
    PASS  clocks       22 of 22 items passed, 9739 s
    PASS  constrained  19 of 19 items passed, 9741 s
    PASS  sdc          20 of 20 items passed, 9757 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 3 items passed, 0 s
            fail bench_line_rate_gbyte_s: 62.879 (at least 63)
            fail bench_multicast_rate_gbyte_s: 62.993 (at least 63)
    SIGNOFF OPEN xbar_top (not signed off): 27 passed; open: lvs, goals; not applicable: frozen, antenna, rebuilt, faults, record

A whole run on top run 7 in the same order, started 18 minutes before this
one, was killed by the kernel for lack of memory 32 minutes in, after its
power check, with this run 13 minutes in beside it; it gives no verdict, and
run 8's is the top's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup slack, func SS / TT / FF
     - +21.1 / +220.6 / +270.6 ps
     - +21.1 / +220.6 / +270.6 ps
   * - Hold slack, func SS / TT / FF
     - +22.2 / +13.8 / +2.4 ps
     - +22.2 / +13.8 / +2.4 ps
   * - Hold slack, shift SS / TT / FF
     - +22.2 / +16.9 / +6.3 ps
     - +22.2 / +16.9 / +6.3 ps
   * - IR drop
     - 0.98% VDD, 1.00% VSS
     - 0.98% VDD, 1.00% VSS (limit 2.0%)
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Verdict
     - FAIL on levels (no partition report at the start), lvs and goals open
     - OPEN: 27 passed, levels among them; lvs (the wells item, a
       ``tool:`` row) and goals open

The delay cells sit on input paths that the sign-off's worst paths do not
touch, so every slack figure is run 7's. The worst setup path at SS is
still the mgmt_clk divider's second stage to ``mgmt_request`` (+21.1 ps),
and the worst hold is port 2's controller output ``p2_tx_data[39]`` against
its forwarded clock at FF (+2.4 ps, plan review R26). The power check now
counts each partition with the 14.41 mW of its own run, which the first
whole run on top run 7 could not read: 352.8 mW at TT on the workload,
against 295.2 mW then, the difference being four times 14.41 mW.

Equivalence in CI
-----------------

The project's own proof that the globally placed partition equals its RTL
had ended without an answer after its 600 s budget since the reset run-on
change. The reference that synthesis writes for it reads x where the egress
staging FIFO's six entries are read with 3-bit pointers at 6 or 7, a state
that exists only before the port side's first reset; the job asked the
netlist to match every value of that x. With the reference's x taken as
don't-care (commit 68d49ad) the proof ends EQUIVALENT in 22 s at 8 threads,
and in CI at commit 1808173. An inverter put in place of a buffer on
``rx_data[0]`` into the rx gearbox, and another on the D input of
``u_tx_gearbox.tx_data[514]``, each give NOT-EQUIVALENT in under 3 minutes.
The out-of-range read stays in the RTL, which is frozen; the sign-off
command's own equivalence check passes on the final netlists of both
levels.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on top run 8
   * - Flat timing
     - PASS in both modes at SS and FF (above)
   * - Flat clock report
     - core_clk 504.4 to 557.7 ps at SS (skew 53.3 ps), crossings at most
       55.4 ps: PASS, as on run 7
   * - Scan shift
     - top 40 chains: SCAN PASS; the partition's netlist is run 8's
   * - Target checks
     - channels 8.1 um, SLVT 0.0% of the top's 98,412 cells and 3.1% of
       the whole design; partition utilization 69.5% (FAIL, unchanged)
   * - N-well taps of the top's GDS, partitions flattened in
     - 884 n-wells, 0 without a tap: PASS
   * - Four-state check (RTL)
     - 62 control outputs known after reset: PASS

Not run on top run 8: the partition's own clock report, which is
partition run 8's (352.1 ps against the 350 ps share, still listed).

.. image:: images/xbar_top_routed_run8.png

.. image:: images/xbar_port_routed_run8.png
