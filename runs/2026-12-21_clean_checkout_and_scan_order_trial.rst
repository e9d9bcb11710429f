Clean checkout of commit e9f26a4, and a trial of scan order by clock gate
=========================================================================

This record covers two runs. The first is ``make signoff`` on a clean
checkout of commit e9f26a4, which rebuilt partition run 8 and top run 8 and
ran their sign-off. The second is a trial of another scan order, found while
reading that partition's hold cells. It passed sign-off at the partition
and missed output hold by 1.1 ps at the top, so it is not taken into the
flow yet. Timing is at SS (0.63 V, 100 C) with 5% derates and 30/10 ps
uncertainty unless a corner is named; figures that rest on the SRAM's
typical-only model are estimates. Every flow ran at 8 threads.

Clean checkout
--------------

``make signoff`` ran on a fresh clone of commit e9f26a4 with an empty build
folder. The partition took about 7 minutes from RTL to its GDS and views,
and the top about 14. Both levels came out equal to partition run 8 and top
run 8, which had been built in steps from earlier global routes: the final
databases, netlists, DEF and SPEF are byte for byte the same, and the GDS
differ only in the dates in their headers.

The partition's sign-off run ended ``SIGNOFF PASS xbar_port: 27 passed`` in
39 minutes, with run 8's figures. The own checks gave run 8's results: flat
timing, the flat clock report, both scan-shift simulations, the n-well check
and the four-state check pass; the partition's clock report (352.1 ps
against 350 ps) and the target check (utilization 69.5%) fail. The top's
sign-off run was stopped after 94 minutes, with DRC, IR and the bench
passed and the constraint audits still running, to free the machine for
the trial's top. The top's verdict is therefore that of the whole run on the
same layout, top run 8: SIGNOFF OPEN, 27 checks passed, lvs (the wells
item, a ``tool:`` row) and goals open.

Cause of the trial
------------------

Partition run 8 holds 6,759 hold delay cells (485 um2, 7.1% of the core).
On 1,868 registers of the egress staging FIFO they sit on the scan input.
Each FIFO entry has its own clock gate, and the chains are ordered by clock
root and then by location, so a chain steps between entries at almost
every register. A shift path between two gated branches sees their skew,
for example at FF in the shift mode::

    u_staging.g_entry[0].stored_data[17] -> u_staging.g_entry[1].stored_data[17]/SI
      launch clock 186.6 ps (entry 0's gate), capture clock 217.4 ps (entry 1's gate)
      hold slack +6.0 ps with no delay cell

Trial
-----

The trial kept the registers behind one clock gate together in each chain,
in the same serpentine order within each gate's group, with lockup latches
still only where the clock root changes (one in the partition, two at the
top, as before). The top has no gated scan registers, so its chains did not
change. Both levels were built again from synthesis; a clean clone gave the
same globally placed partition in CI. Repair resized one of the top's
lockup latches to DLLx2, for which the scan-shift bench had no model; the
bench now models every drive strength of the latch (commit 5afb61f).

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 8
     - Run 9 (trial)
   * - Hold delay cells
     - 6,759 (485 um2)
     - 5,200 (382 um2)
   * - Of these on staging FIFO scan inputs
     - 1,868
     - 23
   * - Routed cells without fill and taps
     - 31,189
     - 29,026
   * - Cell area, share of the core (own target check)
     - 4,746 um2, 69.5%
     - 4,587 um2, 67.2%
   * - core_clk insertion at SS, largest (own clock report, 350 ps)
     - 352.1 ps, FAIL
     - 342.2 ps, pass
   * - Setup slack, func SS / TT / FF (sign-off)
     - +21.7 / +162.0 / +226.7 ps
     - +29.3 / +175.5 / +221.2 ps
   * - Hold slack, func SS / TT / FF (sign-off)
     - +2.9 / +8.3 / +3.9 ps
     - +10.0 / +10.4 / +5.0 ps
   * - Hold slack, shift SS / TT / FF (sign-off)
     - +0.3 / +6.4 / +3.9 ps
     - +5.4 / +10.4 / +5.0 ps
   * - Power at TT, IR drop (sign-off)
     - 14.41 mW, 0.34%
     - 14.19 mW, 0.37%
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks (run with ``--record``)

The rest of the hold cells sit on functional data inputs: the rx word
register behind the controller's inputs (928, whose minimum input delay is
0 ns), the tx register (788), the staging FIFO's data inputs (721) and the
gearbox register (395). Without any hold cell the cells would fill about
61% of the core, so the hold cells alone take the partition past its
utilization target.

.. image:: images/xbar_port_routed_run9_trial.png
   :alt: Routed partition of the trial, run 9

The routed partition of the trial (run 9), controller pins along the top
edge and the top-side pins along the bottom edge. Top run 9's picture is
not kept, since its floorplan and macro rows are top run 8's.

At the top the trial's flat timing and clocks improved, and every own check
but utilization passed:

.. list-table::
   :header-rows: 1

   * - Top (own checks)
     - Run 8
     - Run 9 (trial)
   * - Flat timing, func SS setup / hold
     - +12.0 / +14.3 ps
     - +16.1 / +17.5 ps
   * - Flat timing, func FF hold
     - +5.0 ps
     - +5.1 ps
   * - Flat timing, shift SS / FF hold
     - +8.9 / +1.5 ps
     - +17.5 / +4.8 ps
   * - Flat core_clk insertion at SS
     - 504.4 to 557.7 ps
     - 487.2 to 534.7 ps
   * - Global-route overflow after the tree / after hold repair
     - 520 / 872 (run 7's global route)
     - 610 / 457
   * - Detailed route
     - 0 violations
     - 0 violations

The top's whole sign-off run on the trial (2 h 29 min, with partition run
9's report in place) fails only slack, on output hold at FF in the
functional mode, 16 controller outputs of port 0 missing by 8.4 ps in all::

    FAIL  slack        35 of 36 items passed, 567 s
            fail output_hold/func/FF: -0.00112 ns (at least 0), u_port0/tx_data[39] to p0_tx_data[39]; 16 of 4584 endpoints miss, by 0.008395 ns in all
    OPEN  lvs          6 of 7 items passed, 1478 s
            fail wells: 348 n-wells reach no tap (fill every row): 234.99,213.3 um, ...
    PASS  drc          3 of 3 items passed, 3127 s
    PASS  clocks       22 of 22 items passed, 8922 s
    PASS  sdc          20 of 20 items passed, 8946 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL xbar_top (not signed off): 26 passed; failed: slack; open: lvs, goals; not applicable: frozen, antenna, rebuilt, faults, record

The data reaches ``p0_tx_data[39]`` at 379.3 ps and the forwarded
``p0_port_clk`` at 385.3 ps, behind three tree delay buffers and the routed
ECO's delay cell; with 10 ps of uncertainty and 14.9 ps of pessimism
removed, the data is 1.1 ps early. The same outputs have 811 ps of setup
slack at SS (``p0_tx_sop[0]``), so a delay cell on each such data output
closes it. The routed hold ECO skipped every port endpoint, so the
outputs against their forwarded clocks were never repaired after routing.
Flat timing, which times the partitions' own cells in place of their
timing view, reads these outputs at +5.1 ps or better.

A trial of that step let the ECO take the top's controller, AXI4-Lite and
management outputs as endpoints, with the forwarded clock ports still left
to the hand balance. Run again from top run 9's global route, it placed 91
delay cells (42 on outputs), routed 182 nets with no violation, and the
sign-off command's slack check alone (``--only slack``) passed:

.. list-table::
   :header-rows: 1

   * - Top sign-off slack
     - Run 8 (whole run)
     - Run 9 (whole run)
     - Run 9 with the output step (slack check only)
   * - Setup, func SS / TT / FF
     - +21.1 / +220.6 / +270.6 ps
     - +21.9 / +208.4 / +253.7 ps
     - +21.9 / +208.4 / +253.7 ps
   * - Hold, func SS / TT / FF
     - +22.2 / +13.8 / +2.4 ps
     - +27.3 / +9.5 / -1.1 ps
     - +28.1 / +15.5 / +2.4 ps
   * - Hold, shift SS / TT / FF
     - +22.2 / +16.9 / +6.3 ps
     - +28.1 / +19.7 / +9.2 ps
     - +28.1 / +19.7 / +9.2 ps
   * - Power at TT, IR drop
     - 352.8 mW, 1.00%
     - 351.4 mW, 1.00%
     - not run

That layout has had no whole sign-off run, so the flow keeps the scan order
of run 8 until both levels pass their whole runs with the new order and the
output step.
