Runs
====

Each row is one run of a level's flow. Timing is at SS (0.63 V, 100 C) with
5% derates and 30/10 ps uncertainty; at placement the clocks are ideal and
wires are estimated. A dash means the stage was not reached. The record of
each run that decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Date
     - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 2026-12-20
     - xbar_port
     - 1
     - detailed placement
     - -188
     - -1,667
     - +18.6
     - \-
     - \-
     - 3,508
     - Port partition: trial placement
   * - 2026-12-20
     - xbar_port
     - 3
     - detailed placement
     - -188
     - -1,026
     - +19.5
     - \-
     - \-
     - 3,412
     - Port partition: trial placement
   * - 2026-12-20
     - xbar_port
     - 4
     - detailed placement
     - +70
     - 0
     - +19.6
     - \-
     - \-
     - 3,501
     - Port partition: trial placement
   * - 2026-12-20
     - xbar_port
     - 6
     - detailed placement
     - +70
     - 0
     - +19.5
     - \-
     - \-
     - 3,544
     - Port partition: trial placement
   * - 2026-12-20
     - xbar_port
     - 12
     - final (routed, views)
     - -0.92
     - -0.92
     - +4.96
     - 0
     - 0
     - about 4,600 (67.3%)
     - Port partition: clock trees and routing
   * - 2026-12-20
     - xbar_top
     - base (2)
     - global route
     - -445 (views); -203 own
     - -779,000
     - \-
     - 36,101
     - \-
     - about 6,200 own cells
     - Top: trial placement and global route
   * - 2026-12-20
     - xbar_top
     - band41
     - global route
     - -445 (views); -49 own
     - -754,000
     - \-
     - 16,995
     - \-
     - about 6,200 own cells
     - Top: trial placement and global route
   * - 2026-12-20
     - xbar_top
     - pins3
     - global route
     - -451 (views); -34 own
     - -601,000
     - \-
     - 3,898
     - \-
     - about 6,900 own cells (50.5% of free rows)
     - Top: trial placement and global route
   * - 2026-12-20
     - xbar_port
     - depth 6
     - detailed placement
     - +6.9
     - 0
     - +19.6
     - \-
     - \-
     - 4,150 (60.8%)
     - Port partition: trial placement
   * - 2026-12-20
     - xbar_port
     - first sign-off
     - final, whole sign-off run
     - 0 (func, every corner)
     - 0
     - -5 (shift, SS)
     - 0
     - 0 (drc pass)
     - about 4,600 (67%)
     - Port partition: first whole sign-off run
   * - 2026-12-20
     - xbar_port
     - second sign-off build
     - final (routed, views), whole sign-off run
     - +4.4 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,650 (68.5%)
     - Port partition: second whole sign-off run
   * - 2026-12-20
     - xbar_top
     - d (band 60.48)
     - global route, ideal clocks
     - -28
     - -69
     - \-
     - 254
     - \-
     - \-
     - Top: band height and clock tree
   * - 2026-12-20
     - xbar_top
     - 1
     - global-route repair, stopped
     - -126 (tree)
     - -55,151 (tree)
     - -529 (tree)
     - 521
     - \-
     - \-
     - Top: routed layout and sign-off runs
   * - 2026-12-20
     - xbar_top
     - 2
     - final
     - -21.4
     - -100.8
     - \-
     - 806
     - 4,988, then 0
     - \-
     - Top: routed layout and sign-off runs
   * - 2026-12-20
     - xbar_top
     - 3
     - final, views, sign-off
     - -17.7
     - -153.0
     - -34.4 (FF, sign-off)
     - 803
     - 0
     - \-
     - Top: routed layout and sign-off runs
   * - 2026-12-20
     - xbar_top
     - 4
     - final, views, sign-off
     - -18.1
     - -85.6
     - -32.4 (FF, sign-off)
     - 791
     - 0
     - \-
     - Top: routed layout and sign-off runs
   * - 2026-12-20
     - xbar_port
     - 5 (hold ECO)
     - final (routed, views), whole sign-off run
     - +24.7 (sign-off, SS)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 4,767 (70.2%)
     - Partition run 5 and top run 5: repairs, ECO and sign-off
   * - 2026-12-20
     - xbar_top
     - 5 (ECO)
     - final, views, whole sign-off run
     - -13.0 (sign-off, SS)
     - -18.5
     - met at every corner (sign-off)
     - 459
     - 0
     - 11,681 (65.5%)
     - Partition run 5 and top run 5: repairs, ECO and sign-off
   * - 2026-12-20
     - xbar_port
     - 7
     - final (routed, views), sign-off slack check
     - +13.7 (flow)
     - 0
     - -10.8 (FF, sign-off)
     - 0
     - 0
     - \-
     - Partition run 8 and top run 7: input hold budget in shift and a hold ECO timed like sign-off
   * - 2026-12-20
     - xbar_top
     - 6
     - final, views
     - +10.5 (own, SS)
     - 0
     - \-
     - 589
     - 0
     - \-
     - Partition run 8 and top run 7: input hold budget in shift and a hold ECO timed like sign-off
   * - 2026-12-20
     - xbar_port
     - 8 (hold ECO)
     - final (routed, views), whole sign-off run
     - +21.7 (sign-off, SS)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0
     - 4,723 (69.5%)
     - Partition run 8 and top run 7: input hold budget in shift and a hold ECO timed like sign-off
   * - 2026-12-20
     - xbar_top
     - 7
     - final, views, whole sign-off run
     - +21.1 (sign-off, SS)
     - 0
     - +2.4 (FF, sign-off)
     - 520
     - 0
     - 12,290
     - Partition run 8 and top run 7: input hold budget in shift and a hold ECO timed like sign-off
   * - 2026-12-21
     - xbar_top
     - 8 (from run 7's global route)
     - final, views, whole sign-off run
     - +21.1 (sign-off, SS)
     - 0
     - +2.4 (FF, sign-off)
     - 520
     - 0
     - 12,293
     - Top run 8: hold margin on the top's inputs for flat timing
   * - 2026-12-21
     - xbar_port
     - 8 (clean checkout, e9f26a4)
     - final (routed, views), whole sign-off run
     - +21.7 (sign-off, SS)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0
     - 4,723 (69.5%)
     - Clean checkout of commit e9f26a4, and a trial of scan order by clock gate
   * - 2026-12-21
     - xbar_top
     - 8 (clean checkout, e9f26a4)
     - final, views; sign-off stopped after 94 min
     - +12.0 (flat, SS)
     - 0
     - +1.5 (flat, shift FF)
     - 520
     - 0
     - 12,293
     - Clean checkout of commit e9f26a4, and a trial of scan order by clock gate
   * - 2026-12-21
     - xbar_port
     - 9 (trial, scan order by clock gate)
     - final (routed, views), whole sign-off run
     - +29.3 (sign-off, SS)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 4,564 (67.2%)
     - Clean checkout of commit e9f26a4, and a trial of scan order by clock gate
   * - 2026-12-21
     - xbar_top
     - 9 (trial, on partition run 9)
     - final, views, whole sign-off run
     - +21.9 (sign-off, SS)
     - 0
     - -1.1 (sign-off, output hold at FF)
     - 610
     - 0
     - 12,234
     - Clean checkout of commit e9f26a4, and a trial of scan order by clock gate
   * - 2026-12-21
     - xbar_top
     - 9 with the output hold step (trial, from run 9's global route)
     - final, views; sign-off slack check only
     - +21.9 (sign-off, SS)
     - 0
     - +2.4 (sign-off, FF)
     - 610
     - 0
     - 12,236
     - Clean checkout of commit e9f26a4, and a trial of scan order by clock gate
   * - 2026-12-21
     - xbar_port
     - release run (clean checkout, 1c2e801)
     - final (routed, views), whole sign-off run
     - +28.9 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 4,608 (67.9%)
     - Release run: clean checkout of commit 1c2e801
   * - 2026-12-21
     - xbar_top
     - release run (clean checkout, 1c2e801)
     - final, views, whole sign-off run
     - -11.7 (sign-off, SS, one endpoint)
     - -11.7
     - +6.9 (sign-off, FF)
     - 32 / 18
     - 0
     - 12,501
     - Release run: clean checkout of commit 1c2e801
   * - 2026-12-21
     - xbar_top
     - release build with the plain-buffer ECO (trial, from synthesis)
     - final, views; sign-off slack check only
     - +9.5 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 32 / 18
     - 0
     - not read
     - Release run: clean checkout of commit 1c2e801
   * - 2026-12-21
     - both
     - release run's layouts (clock reports and risks)
     - flat clock report and named risks at SS, TT and FF
     - +25.2 (rx gearbox, flat, SS)
     - 0
     - +23.8 (rx gearbox, flat, FF)
     - \-
     - \-
     - \-
     - Clocks by corner and the two named risks
   * - 2026-12-21
     - xbar_port
     - second release run (clean checkout, c5651ca)
     - final (routed, views), whole sign-off run
     - +28.9 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 4,608 (67.9%)
     - Second release run: clean checkout of commit c5651ca
   * - 2026-12-21
     - xbar_top
     - second release run (clean checkout, c5651ca)
     - final, views, whole sign-off run
     - +9.5 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 32 / 18
     - 0
     - 12,501
     - Second release run: clean checkout of commit c5651ca
   * - 2026-12-21
     - xbar_top
     - south macro row mirrored (release build's netlist, from the floorplan)
     - final, views, sign-off slack check
     - +4.3 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 14 / 13
     - 0
     - \-
     - Top: south macro row mirrored for the global route
   * - 2026-12-21
     - xbar_port
     - clock share A: rx gate on the mux output
     - final, clock report
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Partition: core_clk share, three attempts
   * - 2026-12-21
     - xbar_port
     - clock share B: rx branch on SLVT
     - final, sign-off slack check
     - +42.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off)
     - \-
     - 0
     - \-
     - Partition: core_clk share, three attempts
   * - 2026-12-21
     - xbar_top
     - on partition B, release floorplan
     - final, sign-off slack check, flat checks
     - +31.5 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - \-
     - 0
     - \-
     - Partition: core_clk share, three attempts
   * - 2026-12-21
     - xbar_port
     - clock share C: B, whole sign-off run
     - final, sign-off
     - +42.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off)
     - \-
     - 0
     - \-
     - Partition: core_clk share, three attempts
   * - 2026-12-21
     - xbar_top
     - on partition C: mirrored south row, registers aimed 4 ps early, 45 ps input target
     - final, sign-off slack check, flat checks
     - +33.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 18 / 22
     - 0
     - \-
     - Partition: core_clk share, three attempts
   * - 2026-12-21
     - xbar_port
     - release 1.0 (clean checkout of 559ce09)
     - final, views, sign-off
     - +42.4 (sign-off, SS)
     - 0
     - +3.5 (sign-off)
     - \-
     - 0
     - 4,595
     - Release 1.0 run: clean checkout of commit 559ce09
   * - 2026-12-21
     - xbar_top
     - release 1.0 (clean checkout of 559ce09)
     - final, views, sign-off
     - +33.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - 18 / 22
     - 0
     - 12,436
     - Release 1.0 run: clean checkout of commit 559ce09
   * - 2026-12-22
     - xbar_port
     - release attempt on the repaired RTL (clean checkout of bf74266)
     - final, own clock report
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Release 1.1 run: clean checkout of commit 1998444 (port_clk skew 105.4 ps, FAIL)
   * - 2026-12-22
     - xbar_port
     - release 1.1 (clean checkout of 1998444)
     - final, views, sign-off
     - +32.1 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - \-
     - 0
     - 4,559
     - Release 1.1 run: clean checkout of commit 1998444
   * - 2026-12-22
     - xbar_top
     - release 1.1 (clean checkout of 1998444)
     - final, views, sign-off
     - +11.0 (flat, SS)
     - 0
     - +4.8 (flat, FF)
     - 14 / 16
     - 0
     - 12,671 (flow report)
     - Release 1.1 run: clean checkout of commit 1998444
   * - 2026-12-22
     - xbar_port
     - release 1.1 sign-off run (clean checkout of 9402843)
     - final, views, sign-off
     - +32.1 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - \-
     - 0
     - 4,559
     - Release 1.1 sign-off run: clean checkout of commit 9402843
   * - 2026-12-22
     - xbar_top
     - release 1.1 sign-off run (clean checkout of 9402843)
     - final, views, sign-off
     - +18.1 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 14 / 16
     - 0
     - 12,559
     - Release 1.1 sign-off run: clean checkout of commit 9402843
