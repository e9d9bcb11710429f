==================================
Cobblestone-XBAR Release 1.1 Notes
==================================

Release 1.1 of Cobblestone-XBAR is the block ``xbar_top``, with four copies
of the hardened port partition ``xbar_port`` and 36 SRAM macros, on ASAP7 at
a 1.0 GHz core clock. It mends five faults seen at the ports of release 1.0
(commit 904f905) and holds the capacity run to one beat per core cycle. The
repository carries no tags, so a release is named by its commit. Release 1.1
is commit 9402843. ``make signoff`` ran on a clean checkout of it and built
both levels from the RTL to GDS and views, then ran the sign-off command on
each level and every own check (run record "Release 1.1 sign-off run: clean
checkout of commit 9402843"). The commits that follow it add the run's
record, the figures that the run recorded in ``runs/signoff.csv``, and the
README's, the integration notes' and these notes' figures. No RTL,
testbench, constraint, layout script or sign-off configuration file differs
between them.

**The top is not signed off.** The partition's sign-off run ends SIGNOFF
PASS, 26 checks passed. The top's ends SIGNOFF OPEN, 27 checks passed, with
its goals check open on the two rate goals, which the bench misses by less
than 0.2%. Every own check passes at both levels.

Changes since release 1.0
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What you see
   * - Management injection credits
     - An injected TLP waits only for the credits that it needs, as the PCI
       Express gating rule counts them, and for the previous injected TLP
       to leave the port's staging FIFO. A memory read to a port whose link
       partner advertises 1 NPH and 2 NPD credits is now sent.
   * - Domain resets of the minimum length
     - The readies and valids of a port, the AXI4-Lite slave and the
       management stream are low from a stated number of core cycles after
       their reset input falls (Interface, Resets as seen at the ports),
       and no response is offered for an access cut by the reset.
       ``mgmt_rst_n`` must now be held low for at least eight core cycles
       (two mgmt_clk cycles).
   * - ``err`` on a non-final beat
     - ``p<N>_rx_err`` is taken only from the half that carries eop, as the
       interface defines it.
   * - A read after a held write
     - A write whose address and data were taken is performed before a
       later read, while up to two write responses wait for BREADY.
   * - Receive-pool assertions (simulation only)
     - They also wait for the port side's copies of the resets, so a port
       reset of four or five cycles that cuts a TLP no longer fires
       ``data_within_pool``.
   * - Partition pins
     - The partition takes the injected TLP's class and data credits
       (``xbar_inject_class[1:0]``, ``xbar_inject_credits[8:0]``) and
       returns one ``xbar_fc_free`` bit. The top's pins are unchanged.
   * - Capacity run
     - Writes of 4 to 64 full beats, failing below 64.000 GB/s.
   * - Partition clock tree
     - The tree's branch that carries the forwarded clock's port buffer is
       driven by the clock buffer cell, which keeps the port_clk skew
       within its limit on the repaired RTL.
   * - Documents
     - The interface and specification state the repaired rules and settle
       fourteen places where a reader had to guess.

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
     - Own clock report (core_clk 307.2 ps against its 350 ps share,
       port_clk skew 65.9 ps at SS) and scan shift of its 8 chains: pass
   * - ``xbar_top``
     - SIGNOFF OPEN, 27 checks passed; goals open on the line rate and
       the multicast rate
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
     - +32.1 / +186.3 / +237.4 ps
     - +18.1 / +222.8 / +272.0 ps; flat +11.0 ps at SS
   * - Hold slack, func SS / TT / FF
     - +8.8 / +13.2 / +5.3 ps
     - +27.4 / +17.0 / +4.2 ps; flat +26.0 ps at SS, +4.8 ps at FF
   * - Hold slack, shift SS / TT / FF
     - +6.1 / +11.3 / +5.3 ps
     - +27.4 / +17.0 / +4.2 ps; flat +24.4 ps at SS, +4.8 ps at FF
   * - Power at TT, static IR drop VDD / VSS
     - 14.39 mW, 0.44% / 0.39%
     - 351.4 mW with the four partitions, 0.98% / 1.00%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.58% / 97.58%
     - 99.10% / 97.03%
   * - core_clk insertion at SS, largest
     - 307.2 ps (share 350 ps)
     - 497.2 ps flat (600 ps)
   * - Skew at SS, port_clk / worst crossing
     - 65.9 ps / 53.5 ps
     - 65.9 ps / 53.6 ps flat (100 / 80 ps)
   * - Routed cells, die
     - 27,628, 147.42 x 49.14 um
     - 102,550 (106,406 with taps in the flow report), 314.50 x 250.83 um
   * - Line rate / multicast rate / idle latency / capacity
     - \-
     - 62.879 / 62.993 / 64.000 GB/s, 12 cycles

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
     - ``rtl/``, one module per file, frozen at commit ab745b0 with the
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

No ECO or metal-change script outside the flow was needed: both levels were
laid out again from the repaired RTL by the flow's own stages.

Open items
==========

Each open item stands in ``signoff/pending`` with its figure and cause.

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
     - 14 tracks after the tree, 16 after hold repair
     - Every overflowing edge is one track over with free tracks on another
       layer, and detailed routing ends with no violation. Attempts: the
       partition's pin order, M6's reserve at 10%, the south macro row
       mirrored. What is left lies in single gcell columns of the band,
       where about 2,200 nets cross east and west.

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
- Some mutants survive although both levels meet their mutant targets. In
  the release run the partition caught 28 of 30 (20 of 20 in control);
  the survivors are bit 7 of its completion return sum and bit 5 of its
  posted held-header count, which need more credits than the pools hold.
  The top caught 28 of 30 (20 of 20 in control); its survivors are the
  arbiter's ``drain_age`` reset value and ``inject_busy`` in its
  ``inject_ready``. Each changes a behaviour that the specification
  leaves open or that no port can show, and each stays listed with its
  reason in ``signoff/pending``.
- ``mgmt_rst_n`` needs eight core cycles where release 1.0 needed four, so
  that the management domain sees the reset at an edge of mgmt_clk.
- Hold repair after the clock tree runs with the slow and fast corners in
  one session, and a divided clock then gets the slow corner's latency up
  to its divider at the fast corner too, so the partition holds hold cells
  on the staging-to-tx paths that sign-off, one corner at a time, does not
  need (956 in the release 1.0 layout, by ``make cell-growth``; not counted
  again for this release).
- The top's own logic is about 2.6 times the plan's estimate of 18,500
  cells at synthesis (48,081 cells), and 102,550 cells are placed without
  fill, decap and taps (106,406 with taps in the flow's final report). The
  specification's Departures from the plan give the reasons.
- The narrowest margins of the release run are the top's hold at FF
  (+4.2 ps in both modes), the partition's hold at FF (+5.3 ps in both
  modes), flat hold at FF (+4.8 ps in both modes) and the flat func setup at
  SS (+11.0 ps).
- The ASAP7 extraction rules hold one RC corner, so one SPEF serves SS, TT
  and FF.
- The sign-off command's mutants check can stop with "Text file busy"
  before a bench has run, a fault of the command that stands open in
  ``signoff/pending``. Such a run has judged no mutant and must be run
  again.

Rebuilding the release
======================

Check out commit 9402843, make ``build/`` a link to a folder with about
20 GB free, and run ``make signoff``. On 15 cores at 8 threads the release
run took 1 hour 47 minutes, 65 of them in the top's sign-off run. ``make
handoff`` then writes the hand-off folders.
The layout runs repeat exactly at the pinned thread count.
