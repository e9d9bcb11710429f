Top: band height and clock tree
===============================

These runs took the top from its trial placement to a clock tree that
serves the plan's balance (plan review R10). Each placement run used the
placed partition's views with ideal clocks, and each tree run the routed
partition's views. Timing is at SS with 5% derates and 30/10 ps
uncertainty, on global-route wires for the band runs and on estimated wires
for the tree runs. Figures that rest on the SRAM's typical-only model are
estimates. Placement runs used 4 or 6 threads, tree runs 8.

Band height
-----------

At a band of 41 um the global route overflowed by about 3,800 tracks, in two
columns over the south macro row next to the die centre (x = 120 to 140 um
and 170 to 190 um), where M6 is the only east-west layer. A count of the
router's guides across the die centre gave about 430 horizontal wires on M6
over the south macro row at x = 130 um, against about 315 tracks after the
router's reserve.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (M6)
     - Die over what detailed routing can fill
     - WNS at global route
   * - a
     - band 41.04 um
     - 3,798 (2,183)
     - 2.2%
     - -139 ps
   * - b
     - band 41.04 um, router reserve on M5 to M7 from 25% to 10%
     - 321 (30)
     - 6.1%
     - -155 ps
   * - c
     - band 52.92 um
     - 1,359 (812)
     - 0.9%
     - -69 ps
   * - d
     - band 60.48 um
     - 254 (102)
     - 0.4%
     - -28 ps
   * - e
     - band 60.48 um, 6.48 um between partitions and macro rows
     - 461
     - 0.3%
     - -19 ps
   * - f
     - band 68.04 um
     - 181
     - 0.3%
     - -36 ps
   * - g
     - band 60.48 um, soft blockages over the strips between partitions and macro rows
     - 47
     - 0.4%
     - -402 ps

Run b removed the overflow on paper by taking the router's reserve, and left
three times as much of the die above what detailed routing can fill, so it
was dropped. In run g the global placer stopped at 15% overflow and the
arbiter's paths grew by 400 ps, so the blockages were dropped. The band is
now 60.48 um (run d), which makes the die 314.50 x 250.83 um. Run a also
showed scan_en into the partitions failing by 139 ps in the functional mode:
the partitions take scan_en about 390 ps ahead of their registers. No capture
at the core period is specified, so the functional constraints now hold
scan_en low.

Clock tree
----------

The tree hook puts the cfg_clk and mgmt_clk dividers and both clock mux
bypass inputs on a first buffer at the core_clk port, the four partition
clock pins on a branch of their own and every other sink under a root
buffer. After the tree the SRAMs are clocked, the partition pins are
balanced to the latest, the top's registers are delayed to the partitions'
internal arrival (the pin plus the partition's mean core_clk insertion,
362.8 ps at SS from its clock report) and each divided tree is aimed at the
core registers. Each run below was read before repair.

.. list-table::
   :header-rows: 1

   * - Step
     - What the run showed
     - Fix
   * - 1
     - the placed partition view gives its core_clk pin 503 fF (its untreed
       sinks), so the partition branch read 510 ps
     - trees are judged with the routed views only (2.5 fF)
   * - 2
     - the first buffer was placed at the loads' centre, so its net, which
       the tree builder leaves alone, crossed half the die unbuffered (200 ps)
     - the first buffer, both roots, the dividers and the clock muxes are
       placed at the core_clk port
   * - 3
     - the SLVT masters named for the divider were not loaded at the top, so
       the mgmt_clk divider kept an INVxp33 with 320 ps of slew
     - LVT masters, and the hook stops if a cell is not resized
   * - 4
     - the tree builder copied both roots onto the first buffer's net, so the
       delay chain reached half the registers (700 ps of skew) and the copy
       of the partition root drove the east pair through 270 ps of wire
     - no copies of clock cells at the top
   * - 5
     - SRAMs on the register leaves slowed those leaves by 190 ps, and hold
       repair padded every SRAM input (9,899 hold buffers)
     - each SRAM gets a buffer of its own beside its nearest leaf
   * - 6
     - the forwarded clocks p<N>_port_clk had no path from core_clk, because
       the partition view gives a clock output no arc
     - each partition view gets an arc from core_clk to port_clk with the
       latency measured at the port (357 ps at SS)

After these fixes the partition pins arrive at 207 to 213 ps, the top's
registers at 574 ps against the partitions' internal 574 ps, and the cfg_clk
and mgmt_clk registers within 7 ps of the core registers, at SS::

    clock: 2 delay buffers ahead of u_port0/core_clk, now at 212.6 ps
    clock: 0 delay buffers ahead of u_port1/core_clk, now at 209.7 ps
    clock: partition insertion delay 362.8 ps, mean at the slow corner
    clock: top registers at 293.4 ps, partition pins at 211.1 ps
    clock: 18 delay buffers, top registers 1.8 ps after the partitions' registers, partition pins at 211.1 ps
    clock: 18 delay buffers, 154 cfg_clk registers -6.4 ps after the core registers
    clock: 15 delay buffers, 275 mgmt_clk registers -0.5 ps after the core registers

The partition's own clock report had read its core_clk insertion at
294 ps, because extraction without -for_timing hands the timer no wires. On
the extracted wires it is 347 to 375 ps at SS (mean 362.8), over the plan's
350 ps share, so the top's share to the partition pins is held near 210 ps
to keep the flat insertion at or under 600 ps.

Not settled here: the SRAM read into the far partitions and the arbiter
loop, which miss setup before repair, and the hold of the paths from the
early dividers into core registers (up to 530 ps of padding). The routed
runs that follow take them up.
