Port partition: second whole sign-off run
=========================================

The partition was rebuilt from a clean checkout with a hook that repairs
hold in both modes after global routing, since the first run's repair there
timed the functional mode alone and left shift-mode hold misses of up to
5 ps on xbar_data inputs (run record "Port partition: first whole sign-off
run"). The testbench had meanwhile gained the runs that catch the partition's
mutants. The flow used 8 threads and took 7 min 24 s to the routed views;
``signoff run signoff/xbar_port.toml --record`` took 39 min 49 s.

Verdict::

    PASS  slack        30 of 30 items passed, 240 s
    PASS  mutants      2 of 2 items passed, 821 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  ir           2 of 2 items passed, 1400 s
    OPEN  clocks       10 of 13 items passed, 2372 s
            fail port_skew/func/SS/core_clk: 0.32111 ns (at most 0.05), u_divider.stages$_DFF_P_/CLK at 0.03934, mean 0.3605; 1 of 4690 port registers over
    SIGNOFF OPEN xbar_port (not signed off): 25 passed; open: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, func SS / TT / FF
     - pass
     - +4.4 / +166.2 / +230.5 ps
   * - Hold slack, func SS / FF
     - pass
     - +19.5 / +5.1 ps
   * - Hold slack, shift SS / FF
     - -5 / -2 ps (7 and 5 inputs)
     - +14.1 / +5.1 ps
   * - Mutants, all / control
     - 20 of 30
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - pass
     - 99.56% / 97.95%
   * - IR drop
     - pass
     - 0.44% (limit 1.0%)
   * - Power (workload)
     - 
     - 14.19 mW
   * - Utilization (sign-off figure)
     - 
     - 68.5%
   * - DRC violations / router violations
     - 0 / 0
     - 0 / 0

The clocks check gave a verdict this time, after 40 minutes. In the first
run it had been stopped by hand after 20 minutes without one, and was listed
as a fault of the command. That row is withdrawn. The check now fails on one
register: the port_clk divider, which is clocked from the first core_clk
buffer on purpose (plan review R11), launches the forwarded port_clk, and the
functional constraints time that output as data of core_clk as well. The
divider therefore counts as a port register, 321 ps ahead of the port
registers' mean arrival at SS (229 ps at TT, 177 ps at FF, limit 50 ps). The
forwarded clock is already bounded by the tx data, which is timed against
it, so the output delay on the clock port itself is the likely change. It
waits for the next rebuild of the partition and stands in signoff/pending.

The flow's own final report reads setup at SS as -6.2 ps on
u_divider.stages to u_route.compare_window, where the sign-off timing reads
+4.4 ps. The partition's timing view carries that path as a minimum period
of 1,006 ps on core_clk.

Utilization is 68.5% at the end against the 62% target, which the partition
meets at global placement (62.1%). The clock trees and about 5,300 hold
buffers take the rest. It is listed in signoff/pending.
