Top: south macro row mirrored for the global route
===================================================

The release build's top (commit c5651ca) overflowed its global route by 32
tracks after the clock tree and 18 after hold repair, most of them in the
4.32 um gap between the south partitions and the south SRAM row (pending row
``top_global_route``). This run traced the traffic in that gap, mirrored the
south macro row about the x axis, and rebuilt the top from its floorplan on
the release build's synthesis netlist and partition views. The partition was
not touched. The flow ran at 6 threads. Timing is at SS (0.63 V, 100 C) with
5% derates and 30/10 ps uncertainty unless a corner is named. Figures that
rest on the SRAM's typical-only model are estimates.

Cause
-----

The SRAM's read data pins take the lowest 9.1 um of its pin edge
(``rdata_out`` at 0.05 to 9.12 um from the macro's origin, write data at 9.6
to 18.7 um, write mask at 21.8 to 30.9 um, clocks at 31.7 um). The north row
is placed unmirrored below its partitions, so its read pins face the band and
the read mux in it. The south row was placed unmirrored too, which put its
read pins at y = 61.6 to 70.7 um, straight above the gap and 24 um from the
band. Placement then filled the gap's rows with the read data's buffer
chains, 3,609 cells in the south gap against 2,564 in the north gap.

In the release build's route guides, 207 nets cross x = 125.5 um inside the
south gap, against 132 at the same place in the north gap:

.. list-table::
   :header-rows: 1

   * - Nets across x = 125.5 um in the south gap
     - Count
   * - Port 3 read data, west to the read mux (cells near x = 60 um, y = 120 um)
     - 81
   * - Port 2 ``buf_data`` hookups into ``g_macro[6]`` and ``g_macro[7]``
     - 79
   * - Port 2 read data
     - 19
   * - Register bus to ``u_port3``
     - 22
   * - Other (scan, crossbar data to ``u_port2``)
     - 6

By region, 27 of the 32 tracks after the tree lay in the south gap (x = 124
to 127 um and 188 to 190 um, one at 87 um), 4 in the band and 1 in the south
row.

Fix
---

``flow/xbar_top/macro_placement.tcl`` now places the south row mirrored
about the x axis (R180 where the north row is MY, MX where it is R0), so
that both rows present their read pins to the band. The x positions and pin
channels are unchanged. Mirrored, the pins fall half an M4 pitch off the
tracks at the north row's snap, so the south row is snapped to the half
pitch. It now sits at y = 61.560 um and every one of its 3,780 signal pins
lies on an M4 track::

    Top die 314.496 x 250.830 um, band 60.51 um
    Macro rows at y 61.560 and 155.664, band 60.50 um

The die (78,885 um2), the partitions and the north row did not move. The
gap is 4.32 um, 0.024 um less than before, and the band 60.50 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - South row mirrored
   * - Overflow after the tree (flow log)
     - 32 tracks: M2 16, M4 12, M6 3, M7 1
     - 14 tracks: M2 3, M4 9, M6 2
   * - Overflow after hold repair (flow log, incremental route)
     - 18 tracks on 18 edges
     - 13 tracks on 12 edges
   * - Fresh global route of the post-hold database, by layer
     - 38 tracks: M2 11, M4 16, M6 9, M7 2
     - 14 tracks: M2 3, M3 1, M4 9, M6 1
   * - Overflow in the south gap after the tree
     - 27 tracks
     - 0
   * - Cells in the south gap after placement
     - 3,609
     - 2,305
   * - Nets across x = 125.5 um in the south gap, after the tree
     - 207
     - 117
   * - Global-route wire length after the tree
     - 1,395,690 um
     - 1,351,504 um
   * - Hold cells from repair after global route
     - 5,052
     - 5,269
   * - Detailed route
     - 0 violations, 1,195,581 um
     - 0 violations, 1,154,971 um
   * - Flow's final report, worst setup / hold
     - +11.05 ps / -3.38 ps (``p0_port_clk`` output at FF)
     - +33.89 ps / -4.25 ps (same path)
   * - Sign-off slack check, setup func SS / TT / FF
     - +9.5 / +216.7 / +280.9 ps
     - +4.3 / +222.4 / +266.5 ps
   * - Sign-off slack check, hold at registers and outputs, func SS / TT / FF
     - +31.1 / +21.4 / +6.9 ps
     - +29.5 / +17.0 / +5.8 ps
   * - Sign-off slack check, hold, shift SS / TT / FF
     - +32.1 / +21.4 / +9.3 ps
     - +29.5 / +17.0 / +7.0 ps
   * - Top's own cells, routed (target check)
     - 98,867
     - 99,626

The flow reports the overflow by layer only for the route after the tree.
The row of fresh routes comes from a separate session that read each
post-hold database and routed it again with the flow's layer settings.

The sign-off slack check (``--only slack``) passed 36 of 36 items. Its
worst setup is still ``axil_aresetn`` into its reset synchronizer, now at
+4.3 ps against +9.5 ps. The target check and the partition's floorplan
check pass, with every channel at 8.1 um. A rebuild of the same commit gave
a byte-identical final DEF.

The maps show the congested gcells after the tree and after hold repair:

.. image:: images/xbar_top_congestion_cts_mirrored.png
   :alt: Congested gcells after the clock tree, south row mirrored

.. image:: images/xbar_top_congestion_hold_mirrored.png
   :alt: Congested gcells after hold repair, south row mirrored

What is left
------------

Every remaining edge is horizontal, one track over, with free tracks on
another layer. After the tree, 12 of the 14 tracks lie in the band in
single gcell columns at x = 119.7, 141.4, 172.1 to 174.4, 179.6 and 211.5
um, from y = 104 to 155 um, and 2 at SRAM pin edges in the south row (the
west edge of port 3's queue macro at x = 172.7 um and ``g_ingress[3]``
``g_macro[0]``'s edge at x = 188.7 um). About 2,200 nets cross the band at
x = 174 um, 216 more than in the release build, because port 3's read data
now leave into the band.

A second trial gave the band 2.16 um more (62.64 um) from the two outer
channels (7.02 um each), which carry only about 30 nets east to west. It
ended with 15 tracks after the tree (M2 5, M4 9, M6 1) and 17 after hold
repair, in columns at x = 119.7, 130.5, 152.2, 173.9, 179.0 and 200.6 um,
so the overflow moved to other columns rather than shrinking, and the
trial was not kept. Most of the overflowing columns of both runs hold one of
the core grid's M5 straps (pitch 5.4 um), which suggests that its M2 to M5
via stacks narrow M2 and M4 there, but most strap columns do not overflow
and this was not checked further.

With the partition's rx branch on SLVT (record "Partition: core_clk share,
three attempts"), the same floorplan overflows by 18 tracks after the tree
and 22 after hold repair, again in single columns of the band.

Not run: the whole sign-off command, flat timing, the flat clock report and
the other own checks on this layout.
