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

The block has three releases. Release 1.0 is the first closure. Release 1.1
is release 1.0 with one ECO: reliable-connection opcode 0x15 is reserved, and
a descriptor that carries it now takes the slow path, where release 1.0
translated it (see [eco/op15_slow_path](eco/op15_slow_path/README.rst)).
Release 1.2 is a new layout of the release 1.1 function with the same
outline, pins and ports, laid out for lower power and area by the flow in
`flow_1.2/` (specification, *Release 1.2*).

<img src="runs/layout_1.2.png" alt="Routed block of release 1.2: memories in blue, standard-cell density in grey, clock tree in red" width="360">

## Targets and results

The figures of release 1.2 come from `signoff run
signoff/qpx_engine_r12.toml --release` on the layout built from commit
2add9a3, whose layout is that of 419d817 (run r17) and from the project's reports on that layout; those of
release 1.1 from its release run on a clean checkout of commit 4788b82 (run
r15). See [runs/release_1.2.rst](runs/release_1.2.rst) and
[runs/release_1.1.rst](runs/release_1.1.rst). The memory has a typical-only
timing view, so every path that touches it is an estimate.

Release 1.2 is signed off: its release run ended in **SIGNOFF PASS**, 30
passed, with nothing open (record 23 of 23, goals 9 of 9). A first release
run had failed the record check alone, because the figure of the goal on
standard-cell power was added after the figures were recorded. Release 1.1
stays signed off (run r15).

| Target | Requirement | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock | 850 MHz at SS 0.63 V 100 C, hold also at FF | setup +43.4 ps at SS; hold +8.3 ps at FF, +34.4 ps at SS | setup +98.6 ps; hold +7.6 ps at FF, +27.6 ps at SS | release runs |
| Modes | functional and scan shift at 100 MHz | both at SS, TT and FF; shift setup +883.7 ps, shift hold +9.1 ps at FF | shift setup +937.1 ps, hold +7.6 ps at FF | release runs |
| Clock uncertainty, port budgets | 35/8 ps; IB 470 ps, Ethernet 590 ps, register port and scan 4 ns | met at every corner; port skew 22.8 ps at SS (limit 58.8) | port skew 10.6 ps | release runs |
| Clock tree | trunk on M5 to M7 | insertion 263.3 ps at SS, skew 39.1 ps; 499 of 499 trunk nets on M5 to M7 | 258.9 ps, 30.4 ps; 469 of 469 trunk nets | release runs, clock-layer report |
| Grade | 4% aging, 150 ps data and 80 ps clock slew | 135.1 ps data, 66.5 ps clock at SS | 130.7 ps data, 69.4 ps clock | end-of-life report |
| Latency, throughput | at most 8 cycles; one descriptor per cycle per slice | 7 cycles; 100 per 100 cycles | the same | testbench |
| Outline, layers | aspect 1:1 to 1.4:1, 53% start, at most 41,500 um2; signals M1 to M7 | 185.652 x 217.08 um, the pins and their order of release 1.1 (frozen check) | 185.652 x 217.08 um | release run 1.2 |
| Vt mix | SLVT at most 32% | 2.1% SLVT, 90.6% RVT | 5.0% SLVT | Vt mix report |
| Idle power | at most 15% of full load, 90% of flops gated | 8.8%, 99.0% of flops gated | 11.1%, 93.9% | idle-power report |
| Static IR drop | 3% per rail | 0.753% | 0.754% | release runs |
| DRC, LVS | no violation beyond a stock block's | 0 router and 0 DRC violations; LVS clean; one draw of 84 of 418 windows | 0 and 0; 33 draws cover 345 of 418 windows | release runs, drc draws |

Release 1.2 was laid out to recover power and area against release 1.1, on
the same workload:

| Recovery target | Bar | Release 1.2 | Release 1.1 | Met | Source |
|---|---|---|---|---|---|
| Standard-cell power at full load (TT, report window) | at least 10% below 34.691 mW | 30.762 mW (-11.3%) | 34.691 mW | yes | idle-power report |
| Standard-cell power at idle | at least 10% below 3.849 mW | 2.693 mW (-30.0%) | 3.849 mW | yes | idle-power report |
| Sign-off `power_mw` | below 93.9997 mW | 89.944 mW (standard cells 30.495) | 93.9997 mW (34.405) | yes | release runs |
| Cell area | at most 11,253.8 um2 (3% below) | 11,198.4 um2 (-3.5%) | 11,601.9 um2 | yes | release runs |
| Hold buffers | at most 2,169 (half of 4,338) | 1,098 | 4,338 | yes | power-groups report |
| Hold at FF | at least +7.6 ps | +8.3 ps functional, +9.1 ps shift | +7.6 ps | yes | release runs |
| Setup at SS | at least 0 | +43.4 ps (55.2 ps traded; 26.3 at TT, 23.4 at FF) | +98.6 ps | yes | release runs |
| SLVT | at most 32% | 2.1% SLVT, 90.6% RVT | 5.0% | yes | Vt mix report |

## Releases

No tag marks a release. Each is named by its commit, its sign-off
configuration and its record.

| Release | Commit | Configuration | Layout | Hand-off views | Record |
|---|---|---|---|---|---|
| 1.0 | c6abb7b, with the layout of ae7ca23 | `signoff/qpx_engine.toml` | `build/final/` | `make handoff-1.0` | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | 4788b82 | `signoff/qpx_engine_eco1.toml` | `build/eco/op15_slow_path/final/` | `make handoff-1.1` | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 1.2 | 2add9a3 | `signoff/qpx_engine_r12.toml` | `build/release_1.2/final/` | `make handoff` | [runs/release_1.2.rst](runs/release_1.2.rst) |

Releases 1.0 and 1.1 stay buildable. Their RTL, testbench, constraints and
flow scripts are frozen, and a clean checkout of commit 419d817 rebuilt both
layouts with `make final eco` to the DEF and netlist checksums of run r15
(1.0: 3141589d and f3d4afa4; 1.1: 1a7c4e92 and 7bf18445). On the build that
holds those layouts and release 1.2's, both configurations give SIGNOFF PASS
with `--release` at commit 9cbd651 (29 and 30 passed).

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs sign-off on the RTL (lock, design, testbench, coverage, mutants), the
layout flow through placement with its constraint and floorplan checks, the
equivalence check of the synthesized, placed and final netlists against the
RTL, the early sign-off of the placed block, the four-state reset check, and
sign-off of the ECO's patched RTL and testbench (lock, design, testbench,
coverage, mutants), and for release 1.2 its flow through placement with the
same checks, its early sign-off and the equivalence of its synthesized,
placed and final netlists against the patched RTL. It ends with a line
`N passed, N failed`. From a clean checkout of commit 71d886a with an empty
home folder it took 28 minutes (8 passed, 0 failed), over the 20 minutes
that CI aims at. Release 1.2 adds its own layout to placement and to the
GDS for its three proofs, about 14 minutes, because its function and flow
differ from release 1.0's and CI is to cover it as it covers release 1.0.

| Target | What it does |
|---|---|
| `make synth floorplan place cts route repair final` | the release 1.0 flow stage by stage, each stage redone only when its inputs change, results under `build/` |
| `make eco` | the release 1.1 ECO on the routed release 1.0 database: patched copy, synthesis of the patched RTL, layout, GDS and the gate-level comparison with release 1.0, under `build/eco/op15_slow_path/` |
| `make equivalence`, `make eco-equivalence` | the synthesized, placed and final netlists of release 1.0 against its RTL; the patched synthesis and the ECO's final netlist against the patched RTL |
| `make reports`, `make eco-reports` | Vt mix, starting utilization, clock-layer report, clock-tree report, end-of-life timing report, idle power and scan shift simulation, on the layout of release 1.0 and of release 1.1 |
| `make release-1.2`, `make release-1.2-equivalence`, `make release-1.2-reports` | the release 1.2 layout under `build/release_1.2/`, its proofs against the patched RTL, and the reports on it, with the power by kind of cell (`power-groups`) |
| `make handoff`, `make handoff-1.1`, `make handoff-1.0` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.2 under `build/handoff/`, of release 1.1 under `build/handoff_1.1/` or of release 1.0 under `build/handoff_1.0/`, each checked against its layout |
| `make signoff` | releases 1.0 and 1.2 built side by side and 1.1 on 1.0, the sign-off command on the three configurations, the reports on the three layouts and the views of all three |
| `make model` | the protocol and pipeline model checks (outside CI; needs Debian's `rumur`) |
| `make picture`, `make picture-1.2` | the layout pictures of release 1.0 and of release 1.2 (above) |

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
| `flow/` | the layout settings and the floorplan, pin, power, scan, clock, routing and ECO hooks of release 1.0 |
| `flow_1.2/` | the release 1.2 configuration, which includes release 1.0's, and its hooks |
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

Open items and known limits:

- `make signoff` with all three releases has not been run from a clean
  checkout. Its parts ran one by one on the working build (run r17).
- Design-rule coverage is sampled. On the release 1.1 layout, 33 draws
  cover 345 of the 418 windows, and the last twenty drew no more than seven
  new windows each. All 73 windows that no draw reached lie over or beside
  the memories, 40 of them wholly over one. On the release 1.2 layout only the default draw of 84 windows
  has run. `scripts/drc_coverage.py` lists the draw that first covered each
  window and fails while any window is undrawn
  ([runs/drc_coverage_1.1.txt](runs/drc_coverage_1.1.txt),
  [runs/drc_coverage_1.2.txt](runs/drc_coverage_1.2.txt)).
- Release 1.2's 70 payload clock gates are cells of the layout, not of the
  RTL, so the RTL testbench does not see them. The equivalence checks prove
  them as enables.
- Hold at FF has 8.3 ps of margin in release 1.2.
- The simulator targets of `tools/bench.mk` run the frozen release 1.0
  testbench. The patched testbench runs through sign-off.
- Two rules of the pipeline model are not checked at a size that finishes
  within five minutes (doc/models.rst). The slice-clock check is looser after
  register commands than the rule. The timing views read the two reset pins
  better than the block's bound, and they are listed misses in
  [doc/integration.rst](doc/integration.rst). Sign-off does not trace scan
  chains, and the project's scan shift simulation does. The memory is a
  black box for DRC and LVS.
