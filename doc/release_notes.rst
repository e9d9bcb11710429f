==================================
Cobblestone-XBAR Release 1.0 Notes
==================================

Release 1.0 of Cobblestone-XBAR is the block ``xbar_top``, with four copies
of the hardened port partition ``xbar_port`` and 36 SRAM macros, on ASAP7 at
a 1.0 GHz core clock. It is tagged ``v1.0``. ``make signoff`` ran on a clean
checkout of commit 559ce09, the release commit, and built both levels from the
RTL to GDS and views, then ran the sign-off command on each level and every
own check (run record "Release 1.0 run: clean checkout of commit 559ce09").
The tag is on the commit that follows it, which adds the run's record and
pictures, the figures that the run recorded in ``runs/signoff.csv``, the
README's and the integration notes' figures and these notes. No RTL,
testbench, constraint, flow, script or sign-off configuration file differs
between the two.

**The top is not signed off.** The partition's sign-off run ends SIGNOFF
PASS. The top's ends SIGNOFF OPEN: every check passes but goals, whose two
rate goals miss 63 GB/s by less than 0.2%. Every own check passes at both
levels. The open items below have each had three or more attempts,
recorded in the run records.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Level
     - Sign-off command
     - Own checks
   * - ``xbar_port``
     - SIGNOFF PASS, 26 checks passed
     - Own clock report (core_clk 325.8 ps against its 350 ps share at
       SS) and scan shift of its 8 chains: pass
   * - ``xbar_top``
     - SIGNOFF OPEN, 27 checks passed, open: goals (the two rate goals)
     - Flat timing in both modes at SS and FF, the flat clock report at
       SS, TT and FF, scan shift of its 40 chains, the target check, the
       n-well check and the four-state check from both starts: pass

Main figures of the release run, at SS (0.63 V, 100 C) with 5% derates and
30/10 ps uncertainty unless a corner is named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``xbar_port``
     - ``xbar_top``
   * - Setup slack, func SS / TT / FF
     - +42.4 / +188.0 / +236.2 ps
     - +33.8 / +215.7 / +267.2 ps
   * - Hold slack, func SS / TT / FF
     - +9.5 / +11.1 / +6.6 ps
     - +24.2 / +15.8 / +3.1 ps
   * - Hold slack, shift SS / TT / FF
     - +3.5 / +11.1 / +6.6 ps
     - +28.3 / +17.2 / +8.5 ps
   * - Power at TT, static IR drop VDD / VSS
     - 14.40 mW, 0.42% / 0.37%
     - 352.1 mW, 0.98% / 1.00%
   * - core_clk insertion at SS, largest
     - 325.8 ps (share 350 ps)
     - 527.4 ps flat (600 ps)
   * - Worst crossing skew, flat at SS
     - \-
     - 65.0 ps (80 ps)
   * - Routed cells, die
     - 28,251, 147.42 x 49.14 um
     - 100,120 of its own, 314.50 x 250.83 um
   * - Line rate / multicast rate / idle latency
     - \-
     - 62.879 / 62.993 GB/s, 12 cycles

Contents
========

The repository rebuilds every result from its own checkout and the
installed tools. No view, netlist, SPEF or GDS is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - RTL
     - ``rtl/``, one module per file, frozen at commit ab745b0 with the two
       exceptions that the README lists
   * - Verification
     - ``tb/`` (top-level testbench, reference model, macro and cell
       models, unit benches), ``model/`` (the two protocol models) and
       ``tests/cases/``
   * - Constraints
     - ``constraints/``, the functional and scan-shift SDC of each level
   * - Implementation
     - ``flow/`` (floorplan, pins, power grid, scan, placement, clock tree,
       routing and ECO scripts by level), ``scripts/`` (own checks, hand-off
       and pictures) and ``tools/`` (the synthesis, layout, simulation and
       equivalence tools, their settings and versions)
   * - Sign-off
     - ``signoff/``: the configurations, the specification's limits and the
       pending list
   * - Documents
     - ``doc/``: specification, interface, integration notes, design
       review, protocol models and these notes
   * - Run records
     - ``runs/``: the table of runs, a record of each run that decided
       something, and the release run's sign-off figures
       (``runs/signoff.csv``)
   * - Hand-off views
     - ``make handoff`` builds ``build/handoff/xbar_port/`` and
       ``build/handoff/xbar_top/`` from the final layouts: GDS, LEF, Liberty
       at SS, TT and FF (one corner per session), netlists with and without
       supply pins, SPEF, stand-alone SDCs of both modes, clock reports,
       scan chains and pins, each folder with a manifest. The integration
       notes say what each file is and what the Liberty views cannot
       express.

Open items
==========

Each open item stands in ``signoff/pending`` with its figure and cause, and
each has had at least three attempts, recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Item
     - Limit
     - Release run
     - Cause and attempts
   * - Line rate, every port each way (goal)
     - 63 GB/s
     - 62.879 GB/s
     - A port loses about 25 beats in the measurement window waiting for
       posted header credits on runs of small writes, and 32 chunks per
       port cannot hold both the header and the data credits that every
       size needs. Attempts: credit loop and pool split, arbitration by
       free slots, pool variants, a posted split that follows the traffic
       (62.897 GB/s, within the seeds' spread). An oversized pool that the
       buffer cannot hold gave 62.908 GB/s, so the pool is not the limit
       (record "Line rate and multicast rate").
   * - Multicast rate at each destination (goal)
     - 63 GB/s
     - 62.993 GB/s
     - The sending port loses 25 to 27 beats in the window waiting for
       posted header and data credits. The same attempts gave at best
       62.996 GB/s.
   * - Global route of the top without overflow (plan review R12)
     - 0 tracks
     - 18 tracks after the tree, 22 after hold repair
     - Every overflowing edge is one track over with free tracks on another
       layer, and detailed routing ends with no violation. Attempts: the
       partition's pin order, M6's reserve at 10%, the south macro row
       mirrored (14 and 13 tracks with the earlier partition). What is left
       lies in single gcell columns of the band, where about 2,200 nets
       cross east and west.

Known limitations
=================

- The SRAM macros are placeholders (``fakeregfile_128x64``) with a
  typical-only Liberty view and empty layout cells. Every path through them
  is an estimate at SS and FF, and the chip must put its own macro layout
  in their place (integration notes, SRAM macros).
- The Liberty views relate every pin to ``core_clk``. They cannot say that
  the controller, AXI4-Lite and management pins are timed against the
  forwarded clocks that the block generates, nor carry the multicycle
  paths. Use the hand-off SDCs with them, as the integration notes say.
- Five mutants survive the release run's mutation runs although both
  levels meet their mutant targets (28 of 30 and 20 of 20 at the partition,
  28 of 30 and 19 of 20 at the top). Each changes a behaviour that the
  specification leaves open or that no port can show: bit 7 of the
  partition's completion return sum and bit 5 of its posted held-header
  count (both need more credits than the pools hold), the arbiter's
  ``drain_age`` reset value, the allocator's ``next_free`` reset value, and
  the management pin gate held open, which only a power-up that skips the
  divider run-on can show and which the four-state check's directed start
  catches. A sixth, the management stream's ``word_stored`` condition,
  survived an earlier draw. All six stay listed in ``signoff/pending``.
- Hold repair after the clock tree runs with the slow and fast corners in
  one session, and a divided clock then gets the slow corner's latency up
  to its divider at the fast corner too. The partition therefore holds 956
  hold cells on the staging-to-tx paths that sign-off, one corner at a
  time, does not need (+16.8 ps of hold at FF without them). The top's
  3,174 cells between the ``p<N>_rx_data`` pins and the partitions are
  needed: they serve the scan-shift hold check at FF, which flat timing
  reads at -2.2 ps without them. Both counts come from ``make cell-growth``
  on layouts that are byte for byte this release's.
- The top's own logic is 2.6 times the plan's estimate of 18,500 cells at
  synthesis (48,025 cells), and 100,160 cells after routing without taps,
  fill and decap. The specification's Departures from the plan give the
  reasons.
- The narrowest margins of the release run are the partition's hold in
  scan shift at SS (+3.5 ps), the top's output hold at FF (+3.1 ps on
  ``p0_rx_fc_ph[0]``) and the port_clk skew at SS (96.5 ps of 100).
- The ASAP7 extraction rules hold one RC corner, so one SPEF serves SS, TT
  and FF.

Rebuilding the release
======================

Check out the tag, make ``build/`` a link to a folder with about 20 GB free,
and run ``make signoff``. On 15 cores at 8 threads the release run took
1 hour 37 minutes: the partition built in about 5 minutes and the top in
about 9, the partition's sign-off run took 19 minutes and the top's
61 minutes. ``make handoff`` then
writes the hand-off folders. The layout runs repeat exactly at the pinned
thread count.
