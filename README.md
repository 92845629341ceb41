# qpx_engine: QP proxy context engine

The QP proxy context engine holds the paired connection state of an
InfiniBand-to-RoCEv2 gateway and rewrites the transport header descriptors
that cross it in both directions. Each of its two port slices takes 160-bit
descriptors on valid/ready links from the IB side and the Ethernet side,
swaps QP numbers, moves PSNs between the two sequence spaces, flags
duplicates and out-of-sequence packets, maps ACK, NAK and RNR syndromes, and
returns the rewritten descriptors on the matching links. A slice holds 512
resident pairs in four `fakeram_256x128` memories and accepts one descriptor
per cycle. A register port on its own clock installs, tears down and reads
back pairs. The block is one flat hard macro on ASAP7, closed at 850 MHz at
the ten-year grade.

Release 1.1 is release 1.0 with one ECO. Reliable-connection opcode 0x15 is
reserved, and a descriptor that carries it now takes the slow path, where
release 1.0 translated it. Six gates were added to the routed release 1.0
layout, and nothing else in it moved (see [eco/op15_slow_path](eco/op15_slow_path/README.rst)).

<img src="runs/layout.png" alt="Routed block of release 1.0: memories in blue, standard-cell density in grey, clock trunk in red" width="360">

## Targets and results

Release 1.1 is signed off. The figures below are those of its release run,
`signoff run signoff/qpx_engine_eco1.toml --release`, on the build of a
clean checkout of commit 4788b82 (`make signoff` on an empty build folder,
run r15), and of the project's reports on that layout. The run ended in
**SIGNOFF PASS** with nothing open, see [runs/release_1.1.rst](runs/release_1.1.rst).
Every timing, power, clock and outline figure is that of release 1.0 to the last
digit shown, since the six new gates sit on a path with about 760 ps of
setup slack. The memory has a typical-only timing view, so every path that
touches it is an estimate.

| Target | Requirement | Result (release 1.1) | Source |
|---|---|---|---|
| Core clock | 850 MHz at SS 0.63 V 100 C, hold also at FF | setup +98.6 ps at SS, hold +7.6 ps at FF, +27.6 ps at SS | release run |
| Register-port clock | 100 MHz, asynchronous | timed in both modes, crossings bounded to 1.176 ns | release run |
| Clock uncertainty | 35 ps setup, 8 ps hold | in both SDCs, checked by sign-off | release run |
| Modes | functional and scan shift at 100 MHz | both signed off at SS, TT and FF; shift setup +937 ps | release run |
| Port budgets | IB 470 ps, Ethernet 590 ps, register port and scan 4 ns | met at every corner; port skew 10.6 ps at SS | release run |
| Clock tree | designed top, trunk on M5 to M7 | 258.9 ps insertion at SS, 30.4 ps skew, memories 3 to 8 ps after the flops; 469 of 469 trunk nets on M5 to M7 | release run, clock-tree and clock-layer reports |
| Grade | 4% aging on cells, 150 ps data and 80 ps clock slew | derates read back at every corner, aging named apart; worst slew 130.7 ps data, 69.4 ps clock | end-of-life report |
| Latency | at most 8 cycles uncontended | 7 cycles | testbench workload |
| Throughput | one descriptor per cycle per slice, alternating banks | 100 per 100 cycles | testbench workload |
| Outline | rectangle, aspect 1:1 to 1.4:1, 53% starting utilization, at most 41,500 um2 | 185.7 um x 217.1 um (40,301 um2, 1.17), 53.4% | release run, utilization report |
| Layers | signals M1 to M7, power M8 and M9 | routing check passed | release run |
| Vt mix | SLVT at most 32% of cells | 5.0% | Vt mix report |
| Idle power | at most 15% of full load, 90% of flops gated | 11.1%, 93.9% | idle-power report |
| Static IR drop | 3% per rail, 5 mW per memory | 0.75% | release run |
| Size | about 47,000 synthesized cells, `WB_DEPTH` 4 to 12 | `WB_DEPTH` 9: 47,660 synthesized cells for release 1.0 (run r07); the patched RTL synthesizes to 47,490; 69,132 placed cells | runs r07, r14 |
| Same-bank burst | `WB_DEPTH` + 3 descriptors at full rate | 14 (bar 12) | testbench workload |
| DRC, LVS | no violation beyond a stock block's | 0 router and 0 DRC violations; LVS clean; eleven draws of 84 windows cover 280 of 418, among them all 10 that hold a new cell or a rerouted net | release run, drc seeds 1 to 10 |
| ECO | the frozen layout kept, six gates added | 6 cells added, 0 removed, 0 moved, 18 nets rerouted; ports, pins, outline, clock tree and placement unchanged | release run, frozen check |

## Releases

No tag marks a release. Each is named by its commit, its sign-off
configuration and its record.

| Release | Commit | Configuration | Layout | Hand-off views | Record |
|---|---|---|---|---|---|
| 1.0 | c6abb7b, with the layout of ae7ca23 | `signoff/qpx_engine.toml` | `build/final/` | `make handoff-1.0` | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | 4788b82 | `signoff/qpx_engine_eco1.toml` | `build/eco/op15_slow_path/final/` | `make handoff` | [runs/release_1.1.rst](runs/release_1.1.rst) |

Release 1.0 stays buildable. Its RTL, testbench, constraints and flow
scripts are frozen, `make` rebuilds its layout with the DEF and netlist
checksums of runs r11 and r12, and `signoff/qpx_engine.toml` still gives
SIGNOFF PASS on it (run r15). Commits after 4788b82 change no file that
`make signoff` reads, only records, documents and the window listing of the
design-rule draws.

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs sign-off on the RTL (lock, design, testbench, coverage, mutants), the
layout flow through placement with its constraint and floorplan checks, the
equivalence check of the synthesized, placed and final netlists against the
RTL, the early sign-off of the placed block, the four-state reset check, and
sign-off of the ECO's patched RTL and testbench (lock, design, testbench,
coverage, mutants). It ends with a line `N passed, N failed`. From a clean
checkout of commit 026b791 with an empty home folder it took 14 minutes on
eight threads (6 passed, 0 failed).

| Target | What it does |
|---|---|
| `make synth floorplan place cts route repair final` | the release 1.0 flow stage by stage, each stage redone only when its inputs change, results under `build/` |
| `make eco` | the release 1.1 ECO on the routed release 1.0 database: patched copy, synthesis of the patched RTL, layout, GDS and the gate-level comparison with release 1.0, under `build/eco/op15_slow_path/` |
| `make equivalence`, `make eco-equivalence` | the synthesized, placed and final netlists of release 1.0 against its RTL; the patched synthesis and the ECO's final netlist against the patched RTL |
| `make reports`, `make eco-reports` | Vt mix, starting utilization, clock-layer report, clock-tree report, end-of-life timing report, idle power and scan shift simulation, on the layout of release 1.0 and of release 1.1 |
| `make handoff`, `make handoff-1.0` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.1 under `build/handoff/`, or of release 1.0 under `build/handoff_1.0/`, each checked against its layout |
| `make signoff` | both releases from a clean build, the sign-off command on both configurations, the reports on both layouts and the views of both |
| `make model` | the protocol and pipeline model checks (outside CI; needs Debian's `rumur`) |
| `make picture` | the layout picture above |

Needed tools: OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout, Python 3, GNU patch, the installed sign-off command
`signoff` (the project's sign-off: only `SIGNOFF PASS` is signed off), and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | the project's own models of the memory and the clock-gate cell |
| `tb/` | the reference model, the self-checking testbench and the four-state reset bench |
| `model/` | Murphi models of the transport protocol and the slice pipeline |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout settings and the floorplan, pin, power, scan, clock, routing and ECO hooks |
| `scripts/` | the grade generator, the flow checks, the report scripts and the ECO's netlist and window comparisons |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the ECO of release 1.1: its RTL and testbench patches, its script on the routed database and its record |
| `signoff/` | the sign-off configurations of both releases, the settings they share, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the run table, the run records, the sign-off figures and the layout picture |

## Status

Release 1.0's RTL, testbench, constraints and flow scripts are frozen and
locked, as they were at its release (`WB_DEPTH` 9, set at commit db33322
for the synthesized count nearest the planned 47,000, finding H1 in
[doc/design_review.rst](doc/design_review.rst)). A functional change after
the release is an ECO under `eco/`, whose patches the build applies to a
copy. The patched testbench of release 1.1 covers 99.5% of the RTL's lines
and 98.9% of its branches and catches 30 of 30 drawn mutants and 20 of 20
in control logic (run r14), and it fails on the release 1.0 RTL. It checks
the slice-clock bound of the specification at the memories' clock pins.
`signoff/pending` holds no open item.

Placement at SS with ideal clocks, the scan flops, clock gates, the grade's
derates and uncertainty in, closes with +3.9 ps at depth 9 (run r09), once
each slice's link units are fenced beside their pins. The worst internal path
there is the write-back lookup into MOD.

What is built differs from the plan in two places, each written down in
the specification: the clock tree's designed top is a centre buffer in the
central band fed from a root at the clock pin, with the branch gates placed
in the band, instead of an H-tree from the die centre; and the M5 power
straps are dense rather than sparse, for IR drop.

Known limits of the checks: hold at FF has 7.6 ps of margin. The
simulator targets of `tools/bench.mk` run the frozen release 1.0 testbench;
the patched testbench of release 1.1, with its `reserved_opcode` run, runs
through sign-off (`make eco-signoff-rtl`). Two rules of
the pipeline model (the previous-cycle reservation and the command block)
are not checked at a size that finished within five minutes
(doc/models.rst). The slice-clock check takes a register command to end at
its acknowledge on the register port, a few `clk_reg` cycles after the
core's `busy` falls, so it is looser after commands than the rule; it pauses
while an output of the slice is not ready. The clock-tree report covers the
functional mode only. The timing views read the two reset pins better than
the block's bound, which a view cannot hold; they are listed misses in
[doc/integration.rst](doc/integration.rst). Sign-off does not trace scan
chains; the project's scan shift simulation does. The memory is a black box
for DRC and LVS, and the design-rule deck samples windows of the die (280
of 418 over the eleven draws of release 1.1, 168 over the three of release
1.0).
