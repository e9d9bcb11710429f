Release 1.0 run: clean checkout of commit 559ce09
=================================================

Commit 559ce09 carries two layout changes since the second release run
(commit c5651ca): the top's south macro row is mirrored about the x axis
(record "Top: south macro row mirrored for the global route"), and the
partition's rx branch is on SLVT cells, with the top's registers aimed 4 ps
before the partitions' mean arrival and the routed ECO's input target at
45 ps (record "Partition: core_clk share, three attempts"). ``make signoff
SIGNOFF_RUN_FLAGS=--record`` ran on a fresh clone of it with an empty build
folder and an empty home folder. Every flow ran at 8 threads. Timing is at
SS (0.63 V, 100 C) with 5% derates and 30/10 ps uncertainty unless a corner
is named, and figures that rest on the SRAM's typical-only model are
estimates.

The partition ends ``SIGNOFF PASS xbar_port: 26 passed`` and the top
``SIGNOFF OPEN xbar_top: 27 passed; open: goals``, the two rate goals alone
(62.879 and 62.993 GB/s against 63). Every own check passes: flat timing and
the flat clock report at SS, TT and FF, the partition's clock report
(core_clk 325.8 ps against its 350 ps share), both scan-shift simulations,
the target check, the n-well check and both four-state runs. ``make
signoff`` ended with exit status 0, since the top's open goals are not a
failure of the command. Both levels' final DEF, netlists and SPEF are byte
for byte those of the trial builds in the two records above. The partition
took about 5 minutes from RTL to views, the top about 9, the partition's
sign-off run 19 minutes and the top's 61 minutes, 1 hour 37 minutes in all.

.. list-table::
   :header-rows: 1

   * - Partition (sign-off)
     - Second release run (c5651ca)
     - Release 1.0 run (559ce09)
   * - Setup, func SS / TT / FF
     - +28.9 / +166.4 / +232.5 ps
     - +42.4 / +188.0 / +236.2 ps
   * - Hold, func SS / TT / FF
     - +14.3 / +16.3 / +7.9 ps
     - +9.5 / +11.1 / +6.6 ps
   * - Hold, shift SS / TT / FF
     - +8.1 / +15.6 / +7.9 ps
     - +3.5 / +11.1 / +6.6 ps
   * - core_clk insertion at SS, largest (own clock report, 350 ps)
     - 372.0 ps, FAIL
     - 325.8 ps
   * - Power at TT, IR drop VDD / VSS
     - 14.39 mW, 0.36% / 0.31%
     - 14.40 mW, 0.42% / 0.37%
   * - Routed cells (sign-off count), cell area
     - 28,310, 4,608.1 um2
     - 28,251, 4,595.0 um2
   * - SLVT share (own target check)
     - 5.9%
     - 7.1%
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

.. list-table::
   :header-rows: 1

   * - Top (sign-off)
     - Second release run (c5651ca)
     - Release 1.0 run (559ce09)
   * - Setup, func SS / TT / FF
     - +9.5 / +216.7 / +280.9 ps
     - +33.8 / +215.7 / +267.2 ps
   * - Hold at registers and outputs, func SS / TT / FF
     - +31.1 / +21.4 / +6.9 ps
     - +24.2 / +15.8 / +3.1 ps
   * - Hold at registers and outputs, shift SS / TT / FF
     - +32.1 / +21.4 / +9.3 ps
     - +28.3 / +17.2 / +8.5 ps
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.08% / 96.92%
     - 99.08% / 96.92%
   * - Power at TT, IR drop VDD / VSS
     - 353.4 mW, 1.19% / 1.13%
     - 352.1 mW, 0.98% / 1.00%
   * - Routed cells (sign-off count), cell area
     - 98,832, 12,501.4 um2
     - 100,120, 12,435.8 um2
   * - Wire length
     - 1,195,581 um
     - 1,171,647 um
   * - Global-route overflow after the tree / after hold repair
     - 32 / 18 tracks
     - 18 / 22 tracks
   * - Verdict
     - SIGNOFF OPEN: goals
     - SIGNOFF OPEN: goals

The worst setup path at SS is no longer ``axil_aresetn`` (now +85.7 ps
through six plain buffers) but the cfg_clk divider into
``u_register_file.state[0]``. The worst hold is the output hold of
``p0_rx_fc_ph[0]`` at FF, +3.1 ps. The bench's figures are those of the
earlier runs, since the RTL and the testbench did not change.

Cell growth
-----------

``make cell-growth`` on the trial build, whose layouts are byte for byte
this run's:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, first release run
     - Partition, now
     - Top, first release run
     - Top, now
   * - Synthesized cells
     - 19,657
     - 19,657
     - 47,937
     - 48,025
   * - Port buffers
     - 3,293
     - 3,293
     - 9,157
     - 9,147
   * - Timing-driven placement buffers
     - 585
     - 590
     - 19,757
     - 19,543
   * - Setup repair
     - 285
     - 375
     - 6,404
     - 6,878
   * - Hold cells after the tree and global route
     - 3,815
     - 3,672
     - 14,785
     - 15,966
   * - Routed cells
     - 28,310
     - 28,251
     - 98,867
     - 100,160

In the partition, 956 hold cells sit on the staging-to-tx paths, which have
+16.8 ps of hold at FF without them: hold repair runs with both corners in
one session, and the divided clock then gets the slow corner's latency up
to its divider at the fast one. The top's hold cells between the
``p<N>_rx_data`` pins and the partitions grew from 1,101 to 3,174, and
their cause, not found in the first release run, is the scan-shift hold
check at FF. In that mode every input's 0 ns minimum delay counts from the
one register that the mean-arrival reference picks, here a core register
at about 278 to 308 ps, only 0 to 35 ps after the partition's rx capture
(its pin at about 120 ps, plus 146 ps of hold in the fast view, plus
10 ps). Flat timing reads -2.2 ps on ``p3_rx_data[53]`` without its cell,
so the cells are needed. The growth of the class between the two runs was
not traced.

Flat clocks by corner
---------------------

From the top's core_clk port, in ps (``make flat-clock-report``, summary in
``build/flat/xbar_top/clock_summary.md``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - TT
     - FF
   * - core_clk insertion, least / mean / largest
     - 600
     - 474.0 / 494.4 / 527.4
     - 349.5 / 364.0 / 400.1
     - 274.1 / 290.7 / 331.1
   * - core_clk skew
     - 100
     - 53.4
     - 50.6
     - 57.0
   * - port_clk insertion, largest of the four copies
     - 710
     - 531.3 (port 2)
     - 381.6 (port 3)
     - 300.7 (port 3)
   * - port_clk skew, each copy
     - 100
     - 96.5
     - 55.2
     - 31.6
   * - cfg_clk / mgmt_clk insertion, largest
     - 710
     - 530.6 / 521.8
     - 378.4 / 373.5
     - 294.0 / 291.1
   * - Crossing core_clk with p0 / p1 / p2 / p3 port_clk
     - 80
     - 59.3 / 59.5 / 59.3 / 65.0
     - 37.4 / 35.5 / 44.3 / 42.0
     - 29.2 / 24.2 / 34.8 / 29.4
   * - Crossing core_clk with cfg_clk / mgmt_clk
     - 80
     - 45.0 / 38.3
     - 15.9 / 17.3
     - 11.9 / 25.7
   * - Partition alone, core_clk insertion, least / mean / largest
     - 350
     - 300.9 / 316.7 / 325.8
     - 215.2 / 225.6 / 233.3
     - 165.3 / 175.1 / 182.9

The named risks, worst over the four copies, flat (``make flat-risks`` on
the trial build whose layouts are byte for byte this run's):

.. list-table::
   :header-rows: 1

   * - Risk, check
     - SS
     - TT
     - FF
   * - rx gearbox, setup / hold
     - +51.1 / +41.8 ps
     - +297.1 / +28.0 ps
     - +424.6 / +19.9 ps
   * - tx gearbox, setup / hold
     - +161.4 / +49.6 ps
     - +390.3 / +32.9 ps
     - +510.0 / +20.8 ps
   * - SRAM read into a partition, setup / hold
     - +42.6 / +253.2 ps, estimates
     - +216.3 / +248.9 ps
     - +308.6 / +246.0 ps, estimates

Sign-off excerpts
-----------------

Partition::

    PASS  slack        30 of 30 items passed, 128 s
    PASS  gatesim      24 of 24 items passed, 540 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  clocks       13 of 13 items passed, 1152 s
    PASS  sdc          20 of 20 items passed, 1156 s
    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Top::

    PASS  slack        36 of 36 items passed, 253 s
    PASS  gatesim      24 of 24 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 512 s
    PASS  lvs          7 of 7 items passed, 560 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  drc          3 of 3 items passed, 981 s
    PASS  clocks       22 of 22 items passed, 3645 s
    PASS  sdc          20 of 20 items passed, 3654 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_line_rate_gbyte_s: 62.879 (at least 63) [open: ...]
            fail bench_multicast_rate_gbyte_s: 62.993 (at least 63) [open: ...]
    SIGNOFF OPEN xbar_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks::

    SCAN PASS (8 chains, 7086 flops, 1772 pattern bits a chain)
    flat: PASS, func mode at the slow corner (and fast, and shift mode at both)
    flat: PASS, clocks at the slow corner (and typical and fast)
    SCAN PASS (40 chains, 37584 flops, 2302 pattern bits a chain)
    check_targets: PASS
    check_wells: 884 merged n-wells, 7008 tap cells, 0 n-wells without a tap
    XCHECK PASS: 62 control outputs known after reset, 15 ready and valid pins low up to R+8

.. image:: images/xbar_top_routed_v1.png
   :alt: Routed top of the release 1.0 run

.. image:: images/xbar_port_routed_v1.png
   :alt: Routed partition of the release 1.0 run

The routed top and partition of this run, drawn from the trial builds'
final DEF, which is byte for byte this run's.

What failed or was not checked
------------------------------

The top is not signed off: the two rate goals stay open, and the top's
global route overflows by 18 tracks after the tree and 22 after hold repair
with a clean detailed route (pending list, each with its attempts). Five
mutants survive the two mutation runs (partition 2, top 3), the same as in
the second release run, and stay listed with their reasons. The margins
that narrowed with the partition's SLVT rx branch are the partition's hold
(+3.5 ps in scan shift at SS), the top's output hold at FF (+3.1 ps) and
the port_clk skew (96.5 ps of 100 at SS). The named risks and the cell
growth were read on the trial build, not in this run's folder, and the
SRAM's timing rests on its typical-only model at every corner.
