Release 1.1 sign-off run: clean checkout of commit 9402843
==========================================================

Commit 9402843 differs from commit 1998444 in documents, the pending list,
and the hand-off's and settings step's make rules alone. Its RTL, testbench,
constraints, layout scripts and sign-off configuration are those of
1998444. ``make signoff SIGNOFF_RUN_FLAGS=--record`` ran on a fresh clone
of it with an empty build folder and an empty home folder, at 8 threads,
and ran to its end with exit status 0. Timing is at SS (0.63 V, 100 C) with
5% derates and 30/10 ps uncertainty unless a corner is named, and figures
that rest on the SRAM's typical-only model are estimates.

The partition ends ``SIGNOFF PASS xbar_port: 26 passed`` and the top
``SIGNOFF OPEN xbar_top: 27 passed; open: goals``, the two rate goals alone
(62.879 and 62.993 GB/s against 63). Every own check passes. Both levels
came out as in the release 1.1 run on commit 1998444: the placed top draws
the README's picture byte for byte, and the partition's sign-off figures,
the partition's clock report, flat timing, the flat clock report, the scan
shifts and the target check give the same figures to the last digit. The
top's global route overflows by 14 tracks after the tree and 16 after hold
repair (one track on each edge), and detailed routing ends with no
violation.

The partition took 4 minutes from RTL to views and the top 6. The
partition's sign-off run and the own checks had ended 41 minutes after the
start, and the top's sign-off run then took 65 minutes (3,912 s), 1 hour 47
minutes in all. Its timing audits at SS (func and shift, one
thread each) are most of it: the clocks, exceptions, constrained and sdc
checks report together at 3,899 to 3,912 s. For release 1.0 the same
checks reported at 3,645 to 3,654 s. A second top sign-off run without
``--record`` ran alongside, from the same build folder with its own output
folder, and took 4,527 s.

.. list-table::
   :header-rows: 1

   * - Top (sign-off)
     - Release 1.0 run (559ce09)
     - This run (9402843)
   * - Setup, func SS / TT / FF
     - +33.8 / +215.7 / +267.2 ps
     - +18.1 / +222.8 / +272.0 ps
   * - Hold at registers and outputs, func SS / TT / FF
     - +24.2 / +15.8 / +3.1 ps
     - +27.4 / +17.0 / +4.2 ps
   * - Hold at registers and outputs, shift SS / TT / FF
     - +28.3 / +17.2 / +8.5 ps
     - +27.4 / +17.0 / +4.2 ps
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.08% / 96.92%
     - 99.10% / 97.03%
   * - Power at TT, IR drop VDD / VSS
     - 352.1 mW, 0.98% / 1.00%
     - 351.4 mW, 0.98% / 1.00%
   * - Synthesized cells, placed cells (sign-off counts), cell area
     - 47,985, 100,120, 12,435.8 um2
     - 48,081, 102,550, 12,558.7 um2
   * - Wire length
     - 1,171,647 um
     - 1,169,675 um
   * - Cells of all levels (sign-off count)
     - not written
     - 126,665
   * - Verdict
     - SIGNOFF OPEN: goals
     - SIGNOFF OPEN: goals

The worst setup path at SS runs from the partition's ``buf_valid`` pin into
the allocator's ``commit_seq`` (+18.1 ps), and the worst hold at FF from
partition 0's ``buf_valid`` to an SRAM's write enable (+4.2 ps). They are
timed through the partition's SS and FF views, each written in a session
with its own corner alone.
Flat timing of both netlists gives func setup +11.0 ps at SS and hold
+4.8 ps at FF. The top's mutant survivors are the arbiter's ``drain_age``
reset value and ``inject_busy`` in its ``inject_ready``, as in the draws of
commit bf74266, and the partition's are bit 7 of its completion return sum
and bit 5 of its posted held-header count. All four stand in the pending
list with their reasons.

Top::

    PASS  slack        36 of 36 items passed, 291 s
            note: timed by the project's Liberty views as given, not flat: xbar_port
    PASS  equiv        6 of 6 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 518 s
    PASS  power        3 of 3 items passed, 610 s
            note: each xbar_port counts with the 14.39 mW of its own run
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  exceptions   3 of 3 items passed, 3899 s
    PASS  clocks       22 of 22 items passed, 3899 s
    PASS  constrained  19 of 19 items passed, 3900 s
    PASS  sdc          20 of 20 items passed, 3912 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_line_rate_gbyte_s: 62.879 (at least 63) [open: ...]
            fail bench_multicast_rate_gbyte_s: 62.993 (at least 63) [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN xbar_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Partition and own checks::

    summary: PASS at SS, TT, FF (partition clock report)
    SCAN PASS (8 chains, 7086 flops, 1772 pattern bits a chain)
    SIGNOFF PASS xbar_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    flat: PASS, func mode at the slow corner (and fast, and shift mode at both)
    summary: PASS at SS, TT, FF (flat clocks)
    SCAN PASS (40 chains, 37612 flops, 2310 pattern bits a chain)
    check_targets: PASS
    check_wells: 884 merged n-wells, 7008 tap cells, 0 n-wells without a tap
    XCHECK PASS: 62 control outputs known after reset, 15 ready and valid pins low up to R+8

.. image:: images/xbar_top_routed_v1_1.png
   :alt: Routed top of release 1.1

The routed top of release 1.1, drawn from the build of commit 1998444 whose
placement this run repeats.

What failed or was not checked
------------------------------

The top is not signed off: the two rate goals stay open, and its global
route overflows with a clean detailed route (pending list, each with its
attempts). The second top run, started before the partition's sign-off
report existed, failed its levels check ("no run of its own has judged this
GDS") and its record check against release 1.0's recorded power. Without
the partition's run it counted no partition power (293.8 mW). Its other 26
checks passed, with this run's figures apart from power. The routed picture was not drawn
again from this run's GDS.
