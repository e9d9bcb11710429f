==================================
Cobblestone-XBAR Integration Notes
==================================

You integrate Cobblestone-XBAR as one hard block, ``xbar_top``, on ASAP7. It
contains four copies of the hardened port partition ``xbar_port`` and 36
``fakeregfile_128x64`` macros, is routed on M1 to M7, and takes its supply on
M7 straps. The chip routes over it on M8 and M9 only. The ports and what they
do are given in the Cobblestone-XBAR Interface, and the behaviour behind them
in the Cobblestone-XBAR Specification.

The block is not signed off. The sign-off command passes the partition and
leaves one check open at the top, the goals check with its two rate goals
(62.879 and 62.993 GB/s against 63 GB/s). The top's LVS passes with its wells
item, and the project's own n-well check finds a tap on each of the 884
n-wells. The README's table of targets and the pending list under
``signoff/`` give each open item with its figure and cause.

Unless a figure names another run, it comes from the release 1.1 sign-off
run, clean checkout of commit 9402843 (``make signoff``), and from ``make
handoff`` on the same build.

Views
=====

``make signoff`` builds every view below from a clean checkout, and
``make xbar_top-final`` builds those of the top alone once the partition's
exist. Paths are under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - View
     - File
     - Notes
   * - Layout
     - ``xbar_top/results/asap7/xbar_top/base/6_final.gds``
     - The partition's layout is merged in. The SRAM cells are empty, so the
       chip's own macro layout must replace them.
   * - Abstract
     - ``xbar_top/views/xbar_top.lef``
     - Signal pins on the die edge, VDD and VSS on the M7 straps
   * - Timing models
     - ``xbar_top/views/xbar_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - From the routed layout with extracted wires, each corner written in a
       session of its own, from constraints without driving cells
   * - Netlist
     - ``xbar_top/views/xbar_top.v`` and ``xbar_port/views/xbar_port.v``
     - The top instantiates ``xbar_port`` four times (``u_port0`` to
       ``u_port3``). The SRAM's behavioural model is
       ``tb/models/fakeregfile_128x64.sv``.
   * - Parasitics
     - ``xbar_top/results/asap7/xbar_top/base/6_final.spef`` and
       ``xbar_port/results/asap7/xbar_port/base/6_final.spef``
     - The partition's SPEF serves each of the four copies
   * - DEF
     - ``xbar_top/6_final.def``, ``xbar_port/6_final.def``
     -
   * - Constraints
     - ``constraints/xbar_top_func.sdc``, ``constraints/xbar_top_shift.sdc``
     - Both read ``sdc.tcl`` of the installed sign-off command for the mean
       register arrival of core_clk. The handoff folders below hold copies
       that stand alone.
   * - Clock reports
     - ``flat/xbar_top/clock_slow.txt``, ``clock_typical.txt``,
       ``clock_fast.txt`` and ``clock_summary.md``
     - Insertion delay and skew per clock, and skew per crossing pair, flat
       across the hierarchy at each corner, with a summary table by corner.
       Every corner reads the same extracted SPEF.

Handoff folders
===============

``make handoff`` gathers the views of each level into a folder of its own,
``build/handoff/xbar_top/`` and ``build/handoff/xbar_port/``. It reads the
final layouts and never rebuilds one, so run it after ``make signoff`` or
after ``make xbar_port-final`` and ``make xbar_top-final``. Name the run and
the commit for the manifests with ``HANDOFF_RUN`` and ``HANDOFF_COMMIT`` on
the make line. A missing layout, netlist or SPEF stops the target.

Each folder holds a ``README`` that lists every file with its size, corner
and mode, names the run and commit it came from, and quotes the checks
below. The top's abstract, models and GDS contain the partitions. You need
the partition's folder for the netlists, since the top's netlist
instantiates ``xbar_port``, and for timing the hierarchy flat. In the table,
``LEVEL`` is ``xbar_top`` or ``xbar_port``.

.. list-table::
   :header-rows: 1
   :widths: 26 50 12 12

   * - File
     - Contents
     - Corner
     - Mode
   * - ``LEVEL.gds``
     - The flow's GDS. The top's has the partition's layout merged in, and
       its SRAM cells are empty.
     - 
     - 
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal pins on the die edge, the supply
       pins on the top layer of the grid and the blockages of every used layer
     - 
     - 
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models of the routed layout with its clock tree and extracted
       wires, each written in a session of its own from the functional
       constraints without driving cells
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
     - functional
   * - ``LEVEL.v``
     - Netlist without supply pins. Taps, fill and decap cells are left out.
       The top instantiates ``xbar_port`` as ``u_port0`` to ``u_port3``.
     - 
     - 
   * - ``LEVEL_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` on every cell
     - 
     - 
   * - ``LEVEL.spef``
     - Extracted wires of the level. The platform's extraction rules hold a
       single RC model, so this one file serves all three corners.
     - all
     - 
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints that stand alone, described below
     - reference at SS
     - functional, scan shift
   * - ``xbar_port_clock_slow.txt``, ``_typical.txt``, ``_fast.txt``
     - The partition's clock report of its final layout
       (``make xbar_port-clock-report``). It passes at every corner, with
       core_clk up to 307.2 ps against 350 ps at SS.
     - SS, TT, FF
     - functional
   * - ``xbar_top_clock_flat_slow.txt``, ``_typical.txt``, ``_fast.txt``
     - The flat clock report of the top with the four partitions
       (``make flat-clock-report``), copied if it has been run
     - SS, TT, FF
     - functional
   * - ``LEVEL_scan.txt``
     - Every scan chain traced in the final layout from ``scan_in[k]`` to
       ``scan_out[k]``, with its flops, lockup latches, polarity and the
       order of its elements. The top's chains 8 to 39 name the partition
       chain that they pass through.
     - 
     - scan shift
   * - ``LEVEL_pins.txt``
     - Every pin with its direction, side, layer and centre, and the external
       delay that each mode gives it
     - 
     - both

Constraints
-----------

The constraints in ``constraints/`` source ``sdc.tcl`` of the installed
sign-off command, which picks the register nearest the mean core_clk arrival
while the file is read. The handoff SDCs are those constraints read by
OpenSTA on the final netlist and SPEF at SS and written out again. Each
core_clk budget names that register with ``-reference_pin``, and the file's
header gives the register and the mean. Every exception carries the comment
that gives its reason in the source, and no file is sourced.

.. list-table::
   :header-rows: 1

   * - SDC
     - Reference register of the core_clk budgets
     - Mean core_clk arrival (SS)
   * - ``xbar_port_func.sdc``
     - ``u_staging.g_entry[0].stored_data[217]``
     - 299.8 ps
   * - ``xbar_port_shift.sdc``
     - ``u_route.u_registers.data[19]``
     - 299.5 ps
   * - ``xbar_top_func.sdc``, ``xbar_top_shift.sdc``
     - ``u_mgmt_stream.inject_data[131]``
     - 469.1 ps

The target reads each handoff SDC back in a fresh OpenSTA session on the
final netlist and SPEF at SS, and fails on a warning or on a worst slack
that differs from the source SDC's. Note that these figures come from the
level alone in OpenSTA, not from the sign-off command.

.. list-table::
   :header-rows: 1

   * - SDC
     - Worst setup slack
     - Worst hold slack
   * - ``xbar_port_func.sdc``
     - +22.88 ps
     - +10.05 ps
   * - ``xbar_port_shift.sdc``
     - +916.04 ps
     - +12.77 ps
   * - ``xbar_top_func.sdc``
     - +14.15 ps
     - +28.45 ps
   * - ``xbar_top_shift.sdc``
     - +4,205.50 ps
     - +28.45 ps

Both OpenSTA and the sign-off command start the 2,000 ps bound on
``axil_aresetn`` at the arrival of ``cfg_clk_port`` at its pin, although the
bound is set with ``-ignore_clock_latency``.

What the timing models cannot express
-------------------------------------

A Liberty model knows one clock input, ``core_clk``. Every arc of the top's
model, those of the controller, AXI4-Lite and management pins included,
relates to it and includes the insertion delay inside the block. The forwarded
clocks ``p<N>_port_clk``, ``cfg_clk`` and ``mgmt_clk`` are outputs with an
arc from ``core_clk`` that carries their rising latency at the pin, 574 to
615 ps at SS, 424 to 437 ps at TT and 336 to 340 ps at FF, as the view
writer reports them. The model does not say that they are divided by 2, 2
and 4, nor on which core edge they rise.

The model also leaves out every exception that names ``-to`` or
``-through``, and the bound that ``set_max_delay -ignore_clock_latency``
puts on ``axil_aresetn``. That pin keeps a setup and a hold arc against
``core_clk``, as an ordinary core_clk input. Read alone, the model therefore
times the controller pins, the AXI4-Lite readies and valids and the
management readies and valids in one core cycle, where the block gives them
two or four.

So you must add to the chip's constraints, on the block's pins:

- the generated clocks of ``xbar_top_func.sdc`` on ``p<N>_port_clk``,
  ``cfg_clk`` and ``mgmt_clk``, with the block's ``core_clk`` pin as their
  source (``xbar_top_shift.sdc`` divides each by 1),
- the interface budgets of that file against those clocks (the table under
  Clocks below),
- its exceptions under "Controller pins of the partitions" and "Pin flags
  of the AXI4-Lite and management ports", and the bound on
  ``axil_aresetn``.

The models are written in the functional mode only. Time scan shift with
``xbar_top_shift.sdc`` on the netlists and SPEFs of both levels, as
``make flat-timing`` does.

The handoff SDCs describe the blocks themselves. Use them with the netlists
and SPEFs, for the block alone or flat with the four partition copies, and
not with the Liberty models, which already contain the block's internal
timing.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Block
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``xbar_top``
     - 314.50
     - 250.83
     - 78,885
   * - ``xbar_port`` (each of four)
     - 147.42
     - 49.14
     - 7,244

The controller pins of ports 0 and 1 are on the north edge and those of
ports 2 and 3 on the south edge, 2,186 per port with the port's
``p<N>_port_clk`` and ``p<N>_rst_n``. Each is on M3 or M5, straight outside
its partition pin and on the same layer. The partitions of ports 2 and 3 are
mirrored about the x axis. The other 469 signal pins enter the west edge on
M4 and M6 between the two macro rows (y = 95.2 to 155.7 um), with
``core_clk`` on M6 at the middle of that band (y = 125.39 um). Place the
controllers and the port resets north and south of the block, and the clock,
the other resets and the scan, AXI4-Lite and management sources to its west.

Clocks
======

The block takes one clock, ``core_clk`` at 1.0 GHz, and forwards six
divided clocks with their interfaces: ``p0_port_clk`` to ``p3_port_clk``
(500 MHz, from each partition's divider), ``cfg_clk`` (500 MHz) and
``mgmt_clk`` (250 MHz). Every transfer at the block's ports is timed against
its interface's forwarded clock, so the chip's clock tree has to balance
only ``core_clk``.

Inside the block, core_clk reaches its registers, those of the four
partitions included, between 450.0 and 497.2 ps after the pin at SS (mean
461.7 ps), between 326.1 and 377.7 ps at TT and between 254.5 and 311.1 ps
at FF (own flat clock report). The timing models' arcs include this
latency. Balance the block's ``core_clk`` pin against the chip's other
core_clk sinks with the latency that the model gives, not with the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output budget
   * - Controller TLP streams and credit limits
     - ``p<N>_port_clk``
     - 0.9 ns of 2.0 ns
   * - AXI4-Lite, ``axil_aresetn`` included
     - ``cfg_clk``
     - 1.0 ns of 2.0 ns, and ``axil_aresetn`` bounded to one cfg_clk cycle
       (``set_max_delay 2000``)
   * - Management stream
     - ``mgmt_clk``
     - 1.6 ns of 4.0 ns
   * - ``core_rst_n``, ``p<N>_rst_n`` and ``mgmt_rst_n``, scan inputs and
       outputs, forwarded clocks
     - ``core_clk``
     - 0.5 ns of 1.0 ns, from the registers' mean clock arrival

In scan shift every pin takes 5.0 ns of the 10 ns shift cycle, from the
registers' mean core_clk arrival. The handoff ``LEVEL_pins.txt`` gives each
pin's budget in both modes.

All clocks are synchronous. The constraints declare no false or asynchronous
path between them. The multicycle paths between each partition's port_clk
registers and core_clk rest on the divider's enable and are checked by the
testbench assertion ``port_clk_every_second_edge``.

Reset
=====

Every reset input is asynchronous and active low, and enters a two-flop
synchronizer. Hold ``core_rst_n`` low for at least 32 core cycles,
``mgmt_rst_n`` for at least eight, every other reset for at least four, and
assert them all together at power-up.
The forwarded clocks are undefined until 24 core cycles after ``core_rst_n``
is first seen low. The Cobblestone-XBAR Interface, Resets as seen at the
ports, gives what each reset does alone.

Power
=====

VDD and VSS are 49 pairs of M7 straps 0.544 um wide, one pair every 6.4 um
across the block, each running the height of the core rows (y = 1.071 to
249.759 um). Connect each strap from M8. The block's static drop was
analysed with every M7 strap fed along its length. Inside the block, the M7
straps land on the M6 supply pins of each partition (nine per net, 0.288 um
wide, across its core), and on the M6 grid over each SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, typical corner, workload activity
     - 351.4 mW
     - top's sign-off run
   * - Static drop, top
     - 0.98% VDD, 1.00% VSS, against 2.0%
     - top's sign-off run
   * - Static drop, partition
     - 0.44% VDD, 0.39% VSS, against 1.0%
     - partition's sign-off run

The drops of the two levels add, so the block took 1.42% of the 3% on VDD
and 1.38% on VSS. The top's drop analysis counts each SRAM at 6.7 to 6.8 mW
(its Liberty view at workload activity and the 1.2 mW that
``signoff/xbar_top.limits.toml`` adds) and each partition at the 14.39 mW of
its own run. The power figure rests on the SRAM's typical-only model, so it
is an estimate.

Scan
====

Scan shift runs on core_clk at 100 MHz with ``scan_mode`` and ``scan_en``
high. ``scan_mode`` bypasses the six dividers, so every register shifts on
core_clk. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The scan flops
have only an inverted output, so a chain inverts its data when it holds an
odd number of flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Flops
     - Data at scan_out
   * - 0 to 3
     - top
     - 1,155
     - inverted
   * - 4 to 7
     - top
     - 1,154
     - true
   * - 8+8N to 13+8N
     - partition N
     - 887
     - inverted
   * - 14+8N to 15+8N
     - partition N
     - 886
     - true

The chain lengths and polarities were traced in the final layout of the
release 1.1 sign-off run (37,612 flops in 40 chains, the scan description of
``make handoff``), and the scan-shift simulation of the same
netlists passes on every chain. Counts include the top's retiming flop at
each scan output, so the partition's own description gives one flop less
per chain (886 and 885). A lockup latch sits wherever a chain passes from
one clock tree to another, two in chain 7 and one in each chain 13+8N.

SRAM macros
===========

The 36 ``fakeregfile_128x64`` macros are placeholders with a typical-only
Liberty view and no layout. The constraints derate their cell delay by 10%
each way, and every figure that rests on their timing is an estimate. Both
clocks of every macro are tied to core_clk, and its supply pins are on M4,
joined by the block's M5 and M6 grid. The north row is placed as drawn or
mirrored about the y axis (R0 and MY), and the south row mirrored about the
x axis (MX and R180), so that the read data pins of both rows face the band
between them. Replace the macros with the chip's qualified two-port 128x64
macro of the same pins, and time the read path (the macro's clock to the
partitions' staging registers, through the crossbar) again with that
macro's views.
