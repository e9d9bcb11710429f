# Cobblestone-XBAR

Cobblestone-XBAR is the multicast and peer-to-peer replication crossbar of a
64-lane PCIe Gen5 switch, built on ASAP7 at a 1.0 GHz core clock. Four
hardened x16 port partitions (`xbar_port`) regear their controllers' 1024-bit
500 MHz TLP streams to 512-bit beats, route posted writes by the multicast
window, the group vectors and the port windows, and count the six
flow-control credits each way. The top (`xbar_top`) writes every TLP once
into its ingress port's share of a 36-macro SRAM buffer and serves every
credited destination from one read through a 512-bit 4x4 crossbar, with a
32-bit AXI4-Lite register slave and a 128-bit management TLP stream.

![Top level, placed cells](doc/images/xbar_top_placed.png)

The four partitions lie north and south, each port's eight buffer macros and
its queue macro in the rows between them, and the top's own cells in the
60 um band, the channels and the column between the macro rows. The picture
is drawn by `scripts/layout_picture.py` (`make readme-picture`) from the
final DEF of the release 1.1 sign-off run (record "Release 1.1 sign-off run:
clean checkout of commit 9402843"), without wires, fill, decap or taps. The routed pictures
are in the run records.

**Status: release 1.1, not signed off.** Release 1.1 is commit 9402843
and release 1.0 is commit 904f905; the repository carries no tags. The
[release notes](doc/release_notes.rst) list the changes since release 1.0,
the contents, verdicts, open items and known limitations. `make signoff` on a
clean checkout of commit 9402843 built both levels from the RTL to GDS and
views and ran the sign-off command on each and every own check (record
"Release 1.1 sign-off run: clean checkout of commit 9402843"). The partition
ends SIGNOFF PASS, 26 checks passed. The top ends SIGNOFF OPEN, 27 checks
passed, with the two rate goals open (62.879 and 62.993 GB/s against 63),
so the top is not signed off. Every own check passes: flat timing and the
flat clocks at SS, TT and FF, the partition's clock report (core_clk 307.2
ps against its 350 ps share, port_clk skew 65.9 ps), both scan-shift
simulations, the target check, the n-well check and the four-state check.
The open items, the two rate goals and the top's global-route overflow,
stand in signoff/pending with their figures, causes and attempts. The RTL is
frozen (below). The layout of both levels comes from the flow's own stages,
so no ECO or metal-change script stands outside the flow.

## Targets

Each figure names the run that made it. Timing is at SS (0.63 V, 100 C) with
5% derates and 30/10 ps uncertainty, and hold also at TT and FF. Figures that
rest on the SRAM's typical-only model are estimates. Unless a row says
otherwise, every figure comes from the release 1.1 sign-off run, `make
signoff` on a clean checkout of commit 9402843 (record "Release 1.1 sign-off
run: clean checkout of commit 9402843").

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Line rate, every port each way | at least 63 GB/s | 62.879 GB/s | bench `+test=workload`, sign-off bench | open |
| Multicast rate at each destination | at least 63 GB/s | 62.993 GB/s | bench `+test=multicast`, sign-off bench | open |
| Idle cut-through latency | at most 20 cycles | 12 cycles; 8, 10, 10 and 12 for 1, 2, 3 and 4 or more beats, as the specification's cycle table gives | bench `+test=latency`, sign-off bench | met |
| Capacity with ideal controllers, writes of 4 to 64 full beats | 64.000 GB/s, one beat per cycle | 64.000 GB/s | bench `+test=capacity`, partition's sign-off run | met |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | top's sign-off run | met |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | partition's sign-off run | met |
| Coverage, lines and branches | 90% | top 99.10% and 97.03%, partition 99.58% and 97.58% | sign-off runs | met |
| Partition setup slack, func SS / TT / FF | no negative slack | +32.1 / +186.3 / +237.4 ps | partition's sign-off run | met |
| Partition hold slack, func and shift | no negative slack | func +8.8 ps SS, +13.2 ps TT, +5.3 ps FF; shift +6.1 ps SS, +11.3 ps TT, +5.3 ps FF | partition's sign-off run | met |
| Partition DRC, LVS, equivalence, gate simulation, power, IR | pass | pass (IR 0.44% against 1.0%, 14.39 mW) | partition's sign-off run | met |
| Partition port registers near their mean arrival | 5% of the period | 43.6 ps at most (SS) | partition's sign-off run | met |
| Top sign-off setup, func SS / TT / FF | no negative slack | +18.1 / +222.8 / +272.0 ps, partition timed by its views | top's sign-off run | met |
| Top sign-off hold at registers and outputs | no negative slack | func and shift +27.4 ps SS, +17.0 ps TT, +4.2 ps FF | top's sign-off run | met |
| Top gate simulation | pass | 24 of 24 | top's sign-off run | met |
| Top electrical | buffer at every port | pass | top's sign-off run | met |
| Top equivalence with the RTL, structure, crossings, power | pass | pass (351.4 mW at TT on the workload, each partition at the 14.39 mW of its own run) | top's sign-off run | met |
| Levels (the partition's own run passed on the GDS in place) | pass | pass, 126,665 cells in all levels | top's sign-off run | met |
| Top clocks, constraints and exceptions | pass | pass (port registers within 15.2 ps of their mean arrival, clock slew 36.5 ps) | top's sign-off run | met |
| Top LVS and DRC | pass | pass; own check: a tap on each of the 884 n-wells | top's sign-off run, own well check | met |
| Partition utilization | 62% | 62.6% after global placement (62 +- 3), 67.1% routed | own target check | met |
| Partition outline | about 3:1 | 147.42 x 49.14 um (3.000) | floorplan check | met |
| Top channels | at most 10 um | 8.1 um outside and between the partitions | own target check | met |
| Routing layers | M1 to M6 partition, M1 to M7 top | as built | both layouts | met |
| Top detailed route | no violation | 0 violations | top's flow log | met |
| Global route of the top | no overflow (plan review R12) | 14 tracks over after the tree and 16 after hold repair, every edge one track over with free tracks on another layer; routed clean in detail; three attempts (pin order, M6 reserve, mirrored south macro row) | top's flow log; records "Top: south macro row mirrored for the global route" and "Partition: core_clk share, three attempts" | open |
| SLVT share | at most 32% of cells | partition 7.1%, top 0.0%, whole design 3.7% | own target check | met |
| Insertion delay, flat | core_clk 600 ps, divided 710 ps | core_clk 497.2 ps, port_clk 477.0 ps, cfg_clk 490.7 ps, mgmt_clk 502.4 ps (SS) | own flat clock report | met |
| Skew, flat | 100 ps in a clock, 80 ps at crossings | core_clk 56.6 ps (FF), port_clk 65.9 ps (SS), crossings 53.6 ps (SS) | own flat clock report | met |
| Partition's share of the insertion | 350 ps | 307.2 ps (core_clk, SS) | own partition clock report | met |
| Flat timing across the hierarchy | no negative slack | func setup +11.0 ps SS, hold +26.0 ps SS and +4.8 ps FF; shift hold +24.4 ps SS and +4.8 ps FF | own flat timing | met |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.44% VDD, 0.39% VSS; top 0.98% VDD, 1.00% VSS | sign-off runs | met |
| Scan shift of every chain | pass | partition 8 chains (7,086 flops), top 40 chains (37,584 flops): SCAN PASS | own scan-shift simulation | met |
| Four-state check | no unknown control output after reset, ready and valid pins low up to R+8 | 62 outputs known, 15 pins low, from an unknown start and from the start that skips the run-on | own four-state check | met |
| Partition cells | about 24,000 placed | 19,687 synthesized, 24,955 after global placement with taps (own target check), 27,628 routed without taps, fill and decap (sign-off count) | sign-off run, own target check | met at placement |
| Top's own cells | about 18,500 | 48,081 synthesized (47,953 without buffers and ties, sign-off count), 102,550 placed without fill, decap and taps (sign-off count), 106,406 standard cells with taps in the flow's final report | top's sign-off run, flow report | off the estimate |

Clocks by corner, flat from the top's core_clk port on the release 1.1
layouts, in ps (record "Release 1.1 sign-off run: clean checkout of commit
9402843"):

| Figure | Limit | SS | TT | FF |
|---|---|---|---|---|
| core_clk insertion, largest | 600 | 497.2 | 377.7 | 311.1 |
| Divided clocks' insertion, largest (port_clk, cfg_clk, mgmt_clk) | 710 | 502.4 | 360.4 | 282.8 |
| Skew within core_clk / within each port_clk | 100 | 47.3 / 65.9 | 51.7 / 40.7 | 56.6 / 26.6 |
| Skew at the crossings, worst pair | 80 | 53.6 (core_clk and p1's and p3's port_clk) | 35.7 | 27.3 |
| Partition alone, core_clk insertion, largest | 350 | 307.2 | 220.0 | 173.4 |

The egress staging depth is 6 beats, chosen by the plan's rule: depth 4
gave 61.4 GB/s of multicast with the link's ready pattern, depth 6 gives the
link's rate, and the placed partition at depth 6 lies nearest 24,000 cells
(run record "Egress staging depth"). The top's own logic is 2.6 times its
estimate at synthesis: the chunk tables in flops, the crossbar and the
management queues make up most of it (see the specification, Departures from
the plan). Placement adds about 29,000 buffers (timing-driven placement,
ports, design repair), and the tree and hold repair about 16,000 hold cells
and the clock trees; the cell-growth tables by class are in the release
1.0 run's record.

## RTL freeze

The RTL is frozen at commit ab745b0. From here on an RTL change needs a
reason from a report, a review or a failing test, and CI measures coverage on
every landing (at least 90% of lines and branches at both levels, with no
exclusion). Exceptions since the freeze:

| Change | Reason |
|---|---|
| Ready and valid pins gated by a core_clk flag until the logic release (plan review R28) | the four-state check from power-up and its directed case with the run-on history at 0 showed power-up values on those pins at R |
| The pin-flag assertions armed after three cycles of logic reset (simulation only) | the top's gate simulation from a random start stopped on `controller_pins_on_port_edges` before any reset had reached the logic (release run, commit 1c2e801) |
| An injection waits for the credits that its own TLP needs and for the previous injected TLP to leave staging; the partition takes the injected TLP's class and data credits (`xbar_inject_class`, `xbar_inject_credits`) and returns one `xbar_fc_free` bit | a memory read injected to a port whose link partner advertises 1 NPH and 2 NPD credits was never sent, and management stalled, since 8 free data credits were required |
| Domain flags `port_open`, `axil_open` and `mgmt_open` close a domain's readies, valids and handshakes from the first edge of its clock after its reset is synchronized | a four-cycle `axil_aresetn` pulse left `axil_rvalid` high at the first `cfg_clk` edge after the release, and withdrew it two edges later |
| The receive-pool assertions also wait for the port side's copies of the resets (simulation only) | a port reset of four or five cycles that cut a TLP fired `data_within_pool` while the port side still held the reset |
| `err` taken only from the half that carries `eop` | a write with `err` on its first, non-final beat left its destination with `err` |
| A held write is performed before a later read, with up to two write responses waiting | a read passed a write whose address and data were taken while an earlier write response waited for BREADY |

## Building and testing

The project needs the installed sign-off command `signoff`, the
OpenROAD-flow-scripts tree in `$FLOW_HOME`, Verilator, Yosys and the four
tools named in the tool notes under [tools/](tools), which also say which
tool runs each step.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the lock, design, bench, mutant and coverage checks of both levels, the partition through global placement with its design checks, floorplan check and equivalence, and the early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS and views (the partition's clock report comes before the top's layout, whose tree reads it), then the sign-off command on each level and the own checks: the scan shift of both levels, flat timing and the flat clock report, the target checks, the n-well tap check of the top's GDS with the partitions flattened in, and the four-state check. Every check runs, and the target fails at the end if any failed |
| `make xbar_port-final`, `make xbar_top-final` | One level to GDS, DEF, netlist, SPEF and its LEF and Liberty views, one corner per session |
| `make flat-timing`, `make flat-clock-report` | Timing and clock insertion and skew across the hierarchy, per mode and corner, with the clocks summed up by corner in `build/flat/xbar_top/clock_summary.md` |
| `make flat-risks` | Worst setup and hold of the gearbox crossings and of the SRAM read into each partition, flat at SS, TT and FF |
| `make cell-growth` | Tables of the cells that the layout flow adds to each level, by class and stage, with the hold cells traced to their paths |
| `make handoff` | A folder per level under `build/handoff/` with GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone SDCs, clock reports, scan chains and pins (see the integration notes) |
| `make readme-picture` | The picture above, from the top's final DEF (`PICTURE_DEF` may name another build's), in `build/pictures/` |
| `make model` | The two protocol models (outside CI, about six minutes) |
| `make place` | Both levels through placement |

Make `build/` a link to a folder of your own before a long run; every
result is rebuilt from committed files.

The sign-off command's mutants check can stop before a bench has run, with
"the bench did not start: prlimit: failed to execute
.../mutants/bench0/test=reset_axil.sh: Text file busy". It did so once in
three CI runs of commit 533bc42 (`function-top`), and the other two and the
release run passed the check. No project file takes part in starting the
bench, so the fault is the command's, and the item stands open in
signoff/pending. Such a run has not judged the mutants and must be run
again.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; `xbar_pkg.sv` holds the shared constants |
| `tb/` | The top-level testbench, its reference model, the macro and cell models, unit benches |
| `doc/` | Specification, interface, integration notes, plan review, protocol models, release notes |
| `model/` | The protocol models |
| `constraints/` | Constraints by level and mode |
| `flow/` | Floorplan, pin, power-grid, scan, placement and clock scripts by level |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `runs/` | The table of runs and the record of each run that decided something |
| `tests/cases/` | Test inputs written by the project (model counterexamples) |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
