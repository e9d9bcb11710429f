Partition run 8 and top run 7: input hold budget in shift and a hold ECO timed like sign-off
============================================================================================

Top run 5 missed setup by 13.0 ps at SS on three SRAM reads of port 3's
buffer into port 1's ``xbar_data`` (run record "Partition run 5 and top run
5: repairs, ECO and sign-off"). These runs found the cause inside the
partition, rebuilt both levels, and ran the sign-off command and the own
checks on the result. Timing is at SS (0.63 V, 100 C) with 5% derates and
30/10 ps uncertainty unless a corner is named; figures that rest on the
SRAM's typical-only model are estimates. Every flow run used 8 threads.

Cause of the setup miss
-----------------------

On partition run 5, each ``xbar_data`` input reached the staging registers
through one or two HB4xp67 delay cells, 132 and 139 ps at SS. The partition
kept 66 ps of its own slack on these inputs against its 550 ps input budget,
and its timing view passed up to 271 ps of them on to the top. The top's read path
(the SRAM clock at 584.0 ps, the read 239.8 ps, then 346.3 ps of buffers,
crossbar select and wire from the south-east macro row to the band's centre
and back to port 1) was longer than the budget assumes, and the delay cells
took the rest.

The delay cells were hold repair for the scan shift mode. The shift
constraints gave every input from the top a minimum delay of 0 ps, where the
functional constraints give 40 ps (the fastest clock-to-output of a top
register), and the scan flop's D-pin hold check stands whatever scan_en is.
At FF the same input read::

    xbar_data[393] to u_staging.g_entry[0].stored_data[393], hold at FF:  func +43.4 ps, shift +2.2 ps

The top's registers and macros launch these inputs in shift as they do in
the functional mode, so the shift constraints now give them the same 40 ps
(commit 61e804c). scan_in and the tied port_index keep 0 ps. At the top,
hold at these partition inputs keeps at least 52.6 ps at FF in both modes
(top run 7, own single-corner timing with the partition's views). The
partition's sign-off configuration held every port to 0 ps in shift, so its
first whole run on partition run 8 failed the sdc check on these 568
inputs::

    fail input_delay/shift: drain_done, free_class[0], free_class[1] and 565 more: [0.04, 5] ns against the mean clock arrival at SS (min at most 0, max at least 5)

The configuration now gives them the functional mode's 40 ps in shift as
well (commit b692f6e); every other port keeps half of the shift cycle from
0 ps, and the top's sign-off times these inputs in shift against the
partition's view.

Hold ECO timed one corner at a time
-----------------------------------

The partition built with that change (run 7, commit 61e804c) then missed
sign-off hold::

    fail hold/func/FF: -0.010831 ns (at least 0), u_divider.stages$_DFF_P_/QN to u_route.compare_offset[38]$_DFFE_PP_/D
    fail hold/shift/SS: -0.001125 ns (at least 0), xbar_data[308] to u_staging.g_entry[0].stored_data[308]$_DFF_P_/D
    fail hold/shift/FF: -0.010831 ns (at least 0), u_divider.stages$_DFF_P_/QN to u_route.compare_offset[38]$_DFFE_PP_/D

The hold ECO after detailed routing had timed every mode and corner in one
session and put its delay cell only at the endpoint. It left the divider path
for lack of setup slack at ``compare_offset[38]``, and did not see the
1.1 ps miss. The ECO now reads hold in a session of its own for each mode
and corner, on the routed layout and its extracted wires, as sign-off does:
on run 7's final layout that analysis reads the same -10.8 ps. Each endpoint
under the target gets one delay cell ahead of the first load on its path,
counted back from the endpoint, that keeps the setup margin; the divider
path, launched about 300 ps early by design (plan review R11), got its cell
at the adder input four stages back. The partition's target rose from 3 to
5 ps to cover the wires that the ECO routes again (commit a3a6554).

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was built
     - Result
   * - partition 7
     - 61e804c
     - from synthesis, 6 min to its views
     - ``xbar_data[400]`` to the staging registers: +67.2 ps to +245.4 ps
       of slack inside the partition at SS (own single-corner timing); the
       sign-off run's slack check failed on the three hold items above,
       and the run was stopped there
   * - top 6
     - 61e804c
     - from synthesis on partition run 7
     - +10.5 ps of setup at SS (own single-corner timing), the port 3 reads
       met; not signed off, since the partition under it changed
   * - partition 8
     - a3a6554
     - from global route, 1.5 min to its views
     - 215 delay cells, 430 nets routed again, no router violation; own
       single-corner hold on the flow's extraction at least +1 ps in both
       modes at SS, TT and FF (sign-off's own extraction reads +0.3 ps,
       below)
   * - top 7
     - a3a6554
     - from synthesis on partition run 8, 21 min
     - 520 tracks over capacity after the tree, 872 after hold repair;
       no router violation; the ECO added the six forwarded-clock cells and
       found no hold endpoint under 3 ps

Partition sign-off
------------------

``signoff run signoff/xbar_port.toml --record`` on partition run 8. A first
whole run, on the configuration of commit a3a6554, passed every check but
sdc (above), and the run was repeated with the configuration of commit
b692f6e (51 min 17 s, beside the top's run)::

    PASS  slack        30 of 30 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  clocks       13 of 13 items passed, 3068 s
    PASS  constrained  19 of 19 items passed, 3068 s
    PASS  sdc          20 of 20 items passed, 3077 s
    SIGNOFF PASS xbar_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 after its ECO
     - Run 8
   * - Setup slack, func SS / TT / FF
     - +24.7 / +164.8 / +227.9 ps
     - +21.7 / +162.0 / +226.7 ps
   * - Hold slack, func SS / TT / FF
     - +16.7 / +11.4 / +1.8 ps
     - +2.9 / +8.3 / +3.9 ps
   * - Hold slack, shift SS / TT / FF
     - +1.4 / +2.0 / +1.6 ps
     - +0.3 / +6.4 / +3.9 ps
   * - Port registers near their mean (core_clk, func)
     - 8.3 ps at most (limit 50)
     - 8.3 ps SS, 8.2 ps TT, 10.4 ps FF (limit 50)
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - IR drop, power
     - 0.36%, 14.54 mW
     - 0.34%, 14.41 mW
   * - Cells routed (without fill and taps), utilization
     - 31,353, 70.2%
     - 31,189, 69.5%

The hold margins are thin. The ECO aimed at 5 ps on its own extraction
before it routed 430 nets again, and the worst endpoint (``xbar_data[308]``
into a staging register in shift at SS) ended at +0.3 ps. The typical corner
is not among the ECO's sessions.

Top sign-off
------------

``signoff run signoff/xbar_top.toml --record`` on top run 7 with partition
run 8 (patience 6). The first whole run, on the pending list of commit
a3a6554 and stopped 15 minutes in, had already shown that the slack and
electrical checks pass and that the pending rows of the setup miss and the
five management inputs had nothing left under them; the list dropped them
(commit 79c0f0e). A second, on that list, was stopped after 13 minutes when
the partition's configuration changed. The third (commit b692f6e, 2 h
29 min, the first 51 min beside the partition's run) reported every
check::

    PASS  electrical   13 of 13 items passed, 1243 s
    PASS  slack        36 of 36 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1484 s
    OPEN  lvs          6 of 7 items passed, 1942 s
            fail wells: 348 n-wells reach no tap (fill every row): 234.99,213.3 um, ...
    PASS  ir           2 of 2 items passed, 2130 s
    PASS  drc          3 of 3 items passed, 3052 s
    PASS  exceptions   3 of 3 items passed, 8927 s
    PASS  clocks       22 of 22 items passed, 8927 s
    PASS  constrained  19 of 19 items passed, 8929 s
    PASS  sdc          20 of 20 items passed, 8943 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail xbar_port: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        1 of 3 items passed, 0 s
    SIGNOFF FAIL xbar_top (not signed off): 26 passed; failed: levels; open: lvs, goals; not applicable: frozen, antenna, rebuilt, faults, record

The levels check failed because the partition's sign-off run had started
20 s before the top's and emptied its folder, so that no report of the
partition was there when the top's run began; the partition's run then
ended SIGNOFF PASS on the same GDS (its report names the same SHA-256,
9c61c55f...). ``signoff run signoff/xbar_top.toml --only levels``, run
after both, passed::

    PASS  levels       1 of 1 items passed, 19 s
    SIGNOFF PARTIAL xbar_top (not signed off): 1 passed; not run: lock, design, ...

A fourth whole run on the same layout and configuration, alone on the
machine, was started after the levels check. In 81 minutes it reported lock
to drc as the third run did (lvs open on the wells item, every other one of
those checks passing), and it was stopped unfinished in its timing audits,
which had then read every port once and about 1,300 of the 9,194 a second
time, so it gives no verdict. The next whole run of the top must start after the partition's run
has ended, as ``make signoff`` orders them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 7
   * - Setup slack, func SS / TT / FF
     - -13.0 / +187.3 / +247.7 ps
     - +21.1 / +220.6 / +270.6 ps
   * - Hold slack, func SS / TT / FF
     - +27.1 / +12.7 / +3.7 ps
     - +22.2 / +13.8 / +2.4 ps
   * - Hold slack, shift SS / TT / FF
     - +20.3 / +18.0 / +6.6 ps
     - +22.2 / +16.9 / +6.3 ps
   * - Ports without a buffer
     - 5
     - 0
   * - Port registers near their mean (SS)
     - core_clk 10.3 ps, cfg_clk 2.0 ps, mgmt_clk 8.6 ps
     - core_clk 14.0 ps, cfg_clk 4.9 ps, mgmt_clk 7.3 ps
   * - IR drop
     - 0.98% VDD, 1.00% VSS
     - 0.98% VDD, 1.00% VSS (limit 2.0%)
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Cells (top's own), utilization
     - 94,148 routed, 65.5%
     - 98,366 routed, 66.3%

The worst setup path at SS is now inside the top, from the mgmt_clk
divider's second stage to ``mgmt_request`` (+21.1 ps); the worst hold is
port 2's controller output ``p2_tx_data[39]`` against its forwarded clock
at FF (+2.4 ps), the window that plan review R26 describes. The n-well item
stays a ``tool:`` row: tried again with the command's version 1.6d on top
run 5, it listed the same 348 wells, and the own check of the top's GDS with
the partitions flattened in finds a tap on each of the 884 merged n-wells on
top run 7. The rate goals are unchanged.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func SS
     - setup +12.0 ps, hold +14.3 ps: PASS
   * - Flat timing, func FF
     - setup +262.4 ps, hold +5.0 ps: PASS
   * - Flat timing, shift SS / FF
     - SS PASS (hold +8.9 ps); FF hold -0.8 ps on two endpoints, the worst
       ``axil_wdata[31]`` into the AXI4-Lite slave's ``write_data[31]``
       (cfg_clk): FAIL. The flat analysis takes the shift input budgets
       from a partition register about 19 ps earlier than the reference
       register that the top's own analysis picks among its own registers
   * - Flat clock report, SS
     - core_clk 504.4 to 557.7 ps (skew 53.3, limits 600 and 100), port_clk
       at most 545.7 ps (skew 76.1), cfg_clk 555.3, mgmt_clk 561.6,
       crossings at most 55.4 ps (limit 80): PASS
   * - Flat clock report, FF
     - core_clk at most 348.8 ps (skew 54.4), crossings at most 33.4 ps:
       PASS
   * - Partition clock report, SS
     - core_clk 337.2 to 352.1 ps against the partition's 350 ps share:
       FAIL by 2.1 ps (port_clk 293.8 to 369.8 ps, crossings at most
       55.4 ps)
   * - Scan shift
     - partition 8 chains, top 40 chains: SCAN PASS
   * - Target checks
     - channels 8.1 um; SLVT 5.5% of the partition's cells, 0.0% of the
       top's 98,366, 3.1% of the whole design; partition utilization 69.5%
       (FAIL)
   * - N-well taps of the top's GDS, partitions flattened in
     - PASS
   * - Four-state check
     - PASS

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed (without fill and taps)
     - Cell area routed
   * - partition, run 8
     - 24,025
     - 31,189 (788 taps)
     - 4,723 um2, 69.5% of the core with taps
   * - top's own cells, run 7
     - 84,473
     - 98,366 (3,856 taps)
     - 12,290 um2

.. image:: images/xbar_top_routed_run7.png

.. image:: images/xbar_port_routed_run8.png
