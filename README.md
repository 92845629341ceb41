# qpx_engine: QP proxy context engine

The QP proxy context engine holds the paired connection state of an
InfiniBand-to-RoCEv2 gateway and rewrites the transport header descriptors
that cross it in both directions. Each of its two port slices takes 160-bit
descriptors on valid/ready links from the IB side and the Ethernet side,
swaps QP numbers, moves PSNs between the two sequence spaces, flags
duplicates and out-of-sequence packets, maps ACK, NAK and RNR syndromes, and
returns the rewritten descriptors on the matching links. A slice holds 512
resident pairs in four `fakeram_256x128` memories (two `fakeram7_256x256` in
releases 1.6 to 1.8) and accepts one descriptor per cycle. A register port on its own clock installs, tears down and reads
back pairs. The block is one flat hard macro on ASAP7, closed at 850 MHz at
the ten-year grade, and at 1 GHz in its faster grade, releases 1.5 to 1.8.

The block has ten releases. Release 1.0 is the first closure. Release 1.1
is release 1.0 with one ECO: reliable-connection opcode 0x15 is reserved, and
a descriptor that carries it now takes the slow path, where release 1.0
translated it (see [eco/op15_slow_path](eco/op15_slow_path/README.rst)).
Release 1.2 is a new layout of the release 1.1 function with the same
outline, pins and ports, laid out for lower power and area by the flow in
`flow_1.2/` (specification, *Release 1.2*). Release 1.3 is the release 1.2
layout with 138 groups of spare cells in its free sites, put in by
`flow_1.3/spares.tcl` without moving any cell, so that a late fix can be
made in metal and vias alone (specification, *Release 1.3*). Release 1.4 is
a metal-only revision of release 1.3: `STATUS` gains bit 1, `RESERVED_OP`,
set by a `COMMAND` write of operation 3 and cleared by writing 1 to it,
built from 14 of the spares by `flow_1.4/fix.tcl` with only M1 to M4 and V1
to V3 changed (see [eco/reserved_op_flag](eco/reserved_op_flag/README.rst)
and the specification, *Release 1.4*). Release 1.5 is the 1 GHz grade of
release 1.4's function: a new synthesis and layout in release 1.4's
outline, pins and ports, with two RTL changes for timing in
[grade_1ghz](grade_1ghz/README.rst), the flow in `flow_1.5/` and
constraints generated from the 850 MHz ones (specification, *Release 1.5*).
Release 1.6 is the derivative of release 1.5 with one 256x256 memory per
context bank, both halves of a pair in one word: release 1.5's function at
1 GHz in release 1.5's outline, pins and ports, with four memories instead
of eight, the memory patch in [pair_word](pair_word/README.rst) and the
flow in `flow_1.6/` (specification, *Release 1.6*). Release 1.7 is release
1.6 in a landscape site, 233.28 x 172.8 um, for a chip that stacks its four
engines in one column: release 1.6's function, memories, grade, ports and
pin order, with a new floorplan, pin places, power grid and clock tree, one
RTL patch to the output queue's ready path and a testbench patch that checks
each memory by name, in [landscape](landscape/README.rst) and `flow_1.7/`
(specification, *Release 1.7*). Release 1.8 is release 1.7 with two ports
mended so that neither takes a transfer while the logic behind it is in
reset: the register port ignores requests during its own reset, and the
core reset takes a third synchronizer flop so that input `ready` falls one
edge before the reset reaches the input buffers. Its testbench checks both
and checks again that `scan_out` is low in functional mode. It is a new
layout of release 1.7's flow in release 1.7's outline, pins and ports, with
the patches in [reset_ports](reset_ports/README.rst) and `flow_1.8/`
(specification, *Release 1.8*). Release 1.9 is release 1.4 with the same
two ports mended and the same `scan_out` check. It keeps release 1.4's
function, eight memories, 850 MHz grade, outline, pins and ports, and it is
a new layout of release 1.2's flow, with the patches in
[reset_ports_850](reset_ports_850/README.rst) and `flow_1.9/`
(specification, *Release 1.9*). Releases 1.0 to 1.7 keep both reset
defects, and their testbenches do not check `scan_out`. The release with
both mended is release 1.9 in the 850 MHz grade and release 1.8 in the
1 GHz grade.

<img src="runs/layout_1.9.png" alt="Routed block of release 1.9 in release 1.4's outline: the eight 256x128 memories in blue, standard-cell density in grey, clock tree in red, spare cells in green" width="360">

<img src="runs/layout_1.8.png" alt="Routed block of release 1.8 in release 1.7's landscape site: the four 256x256 memories in blue, standard-cell density in grey, clock tree in red, spare cells in green" width="480">

<img src="runs/layout_1.7.png" alt="Routed block of release 1.7 in its landscape site: the four 256x256 memories in blue, standard-cell density in grey, clock tree in red, spare cells in green" width="480">

<img src="runs/layout_1.6.png" alt="Routed block of release 1.6: the four 256x256 memories in blue, standard-cell density in grey, clock tree in red, spare cells in green" width="360">

<img src="runs/layout_1.5.png" alt="Routed block of release 1.5: memories in blue, standard-cell density in grey, clock tree in red, spare cells in green" width="360">

<img src="runs/layout_1.4.png" alt="Routed block of release 1.4: memories in blue, standard-cell density in grey, clock tree in red, spare cells in green, used spares in orange, the fix's new wires in purple" width="360"> <img src="runs/layout_1.4_fix.png" alt="The corner of release 1.4 around the register port: the fix's new wires in purple between spare groups 33, 34 and 43" width="360">

## Targets and results

### Release 1.9, the 850 MHz grade with ports that take no transfer during their reset

The figures of release 1.9 come from its record run, `signoff run
signoff/qpx_engine_r19.toml --record`, on the layout built at 28d4ada and
recorded at ca82a8b (run r73), from the project's reports on that layout
(run r72), from the reset checks (run r71) and from the design-rule draws
(run r76). See [runs/release_1.9.rst](runs/release_1.9.rst). Release 1.4's
figures are those of its records (runs r25 to r28).

Release 1.9 is signed off: its release run inside the clean `make signoff`
of ca82a8b ended in **SIGNOFF PASS**, 30 passed, with nothing open and with
the 850 MHz limits unchanged (lock 2 of 2, frozen 4 of 4, goals 3 of 3,
record 22 of 22, LVS 7 of 7, run r74), after its record run had passed (29
passed, run r73). In the same clean run (12,823 s, exit code 0), on the same
build, the configurations of releases 1.0 to 1.8 gave SIGNOFF PASS with
`--release` (29 passed for release 1.0 and 30 for each of the others).

| Target | Requirement | Release 1.9 | Release 1.4 | Source |
|---|---|---|---|---|
| Register port during its reset | no request acted on; `reg_rdata` 0 outside `reg_ack` | met: a read raised in the first cycle after the reset or held through it is taken at the third edge after the rise and acknowledged at the fourth, with `reg_rdata` 0 before; a `STAGE` write seen only during the reset leaves the word | data a cycle early; the write taken | `reg_reset_sweep`, `resets`; `make reset-ports-850` |
| Input `ready` at the core reset | low at every edge at which the logic behind it is in reset | met: `ready` low from the third edge after the fall, the reset at the fourth | `ready` high at the edge at which the reset acts | `core_reset_sweep`; `make reset-ports-850` |
| `scan_out` in functional mode | low, checked on the RTL and the netlists | checked in every test, on the RTL and on both netlists | not checked | sign-off bench and gatesim |
| Outline, ports, pins | release 1.4's | frozen check 4 of 4 against release 1.4's layout; LEF abstract byte-equal to release 1.4's, with its 1,427 pins and outline equal (run r74) | | record run, `make handoff-1.9` |
| Core clock | 850 MHz at SS 0.63 V 100 C, hold also at FF | setup +25.1 ps at SS, +226.9 at TT, +302.2 at FF, worst path a write-back MSN offset into the format stage; hold +10.4 ps at FF, +35.5 at SS | setup +43.4 ps; hold +8.7 ps at FF | record run |
| Modes | functional, and scan shift at 100 MHz | shift setup +939.2 ps at SS, shift hold +10.5 ps at FF | +883.7, +9.9 | record run |
| Function, latency, throughput | release 1.4's; at most 8 cycles; one descriptor per cycle per slice | the patched testbench passes in both simulators and on both netlists; 7 cycles; 100%; same-bank burst 14 | 7 cycles, 100%, 14 | sign-off bench, gatesim |
| Coverage, mutants | sign-off's bars | 99.5% of lines, 97.9% of branches; 30 of 30 mutants, 20 of 20 in control | | record run |
| Standard-cell power at full load | | 30.952 mW (sign-off's `power_mw` 90.418 with the eight memories) | 30.499 mW (89.948) | record run |
| Idle power, gated flops | at most 15%, at least 90% | 9.2%, 99.0% of 15,759 | 8.8%, 99.0% of 15,758 | idle-power report |
| Static IR drop | 3% per rail | 0.754% on the worse rail | 0.753% | record run |
| Clock tree | trunk on M5 to M7 | 768 of 768 trunk nets on M5 to M7; latency 256.7 ps and skew 35.0 ps at SS; 5,768 places below the spacing rule, all on pieces tapered at pins, no trunk via | 499 of 499; 263.3 ps, 39.1 ps | clock-layer, clock-tree and clock-spacing reports |
| Grade | 4% aging, 150 ps data and 80 ps clock slew | met: end-of-life report passes at both corners and modes | met | end-of-life report |
| Hold buffers, SLVT | at most 2,169; at most 32% | 1,728; 1.6% | 1,098; 2.1% | power-groups and Vt reports |
| Spares | release 1.3's plan, R = 18 um | 138 groups, all free; 11 kinds within R, 16.93 um at worst | 14 used, three kinds listed beyond R | spare report |
| Cells, area, wire | | 48,687 synthesized; 11,483 um2; 715,962 um | 47,667; 11,466 um2; 686,264 um | record run |
| DRC, LVS | no violation beyond a stock block's; draws to the stopping rule | 0 router and 0 DRC violations; LVS clean; 21 draws pass and cover 326 of 418 windows; stopping rule not reached | release 1.3's base: 40 draws, 337 of 418 windows | record run, drc draws (run r76) |

### Release 1.8, ports that take no transfer during their reset

The figures of release 1.8 come from its record run, `signoff run
signoff/qpx_engine_r18.toml --record`, on the layout built at a924eb2 and
recorded at 370d7a1 (run r66), from the project's reports on that layout
(run r64), from the reset checks and the bench (run r65) and from the
`scan_out` netlist check (run r67). See
[runs/release_1.8.rst](runs/release_1.8.rst). Release 1.7's figures are
those of its records (run r51).

Release 1.8 is signed off: its release run inside the clean `make signoff`
of 34fc33c ended in **SIGNOFF PASS**, 30 passed, with nothing open and with
release 1.7's limits unchanged (lock 2 of 2, frozen 4 of 4, goals 4 of 4,
record 23 of 23, LVS 7 of 7, run r68), after its record run had passed (29
passed, run r66). In the same clean run (10,673 s, exit code 0), on the same
build, the configurations of releases 1.0 to 1.7 gave SIGNOFF PASS with
`--release` (29, 30, 30, 30, 30, 30, 30 and 30 passed).

| Target | Requirement | Release 1.8 | Release 1.7 | Source |
|---|---|---|---|---|
| Register port during its reset | no request acted on; `reg_rdata` 0 outside `reg_ack` | met: a read raised in the first cycle after the reset or held through it is taken at the third edge after the rise and acknowledged at the fourth, with `reg_rdata` 0 before; a `STAGE` write seen only during the reset leaves the word | data a cycle early; the write taken | `reg_reset_sweep`, `resets`; `make reset-ports` |
| Input `ready` at the core reset | low at every edge at which the logic behind it is in reset | met: `ready` low from the third edge after the fall, the reset at the fourth | `ready` high at the edge at which the reset acts | `core_reset_sweep`; `make reset-ports` |
| `scan_out` in functional mode | low, checked on the RTL and the netlists | checked in every test; fails without a chain's gate | not checked | sign-off gatesim, `make scan-out-netlist` |
| Site, ports, pins, outline | release 1.7's | frozen check 4 of 4 against release 1.7's layout; LEF abstract byte-equal to release 1.7's | | record run, `make handoff-1.8` (run r68) |
| Core clock | 1 GHz at SS 0.63 V 100 C, hold also at FF | setup +20.8 ps at SS, worst path `eth_tx1_ready` into an output queue's slot count; hold +7.5 ps at FF (shift) | setup +27.7 ps; hold +7.2 ps | record run |
| Function, latency, throughput | release 1.7's; at most 8 cycles | the patched testbench passes in both simulators and on both netlists; 7 cycles; 100%; same-bank burst 14 | the same | sign-off bench, gatesim |
| Coverage, mutants | sign-off's bars | 99.5% of lines, 98.1% of branches; 30 of 30 mutants, 18 of 20 in control (two survivors in the payload gate enables, listed) | | record run |
| Standard-cell power at full load | at most 43.0 mW | 37.181 mW (sign-off's `power_mw` 95.887) | 38.045 mW | record run |
| Idle power, gated flops | at most 15%, at least 90% | 8.5%, 99.0% of 15,855 | 7.7%, 99.0% | idle-power report |
| Static IR drop | 3% per rail | 0.875% on the worse rail | 0.876% | record run |
| Clock tree at SS | | latency 254.5 ps, skew 32.5 ps; no trunk place beside the supply grid | 248.9 ps, 48.9 ps | clock-tree and clock-spacing reports |
| Hold buffers, SLVT | at most 2,196; at most 32% | 1,325; 1.9% | 1,034; 3.1% | power-groups and Vt reports |
| Cells, area, wire | | 49,301 synthesized; 11,381 um2; 775,037 um | 46,790; 11,502 um2; 767,321 um | record run |
| DRC, LVS | no violation beyond a stock block's; draws to the stopping rule | 0 router and 0 DRC violations; LVS clean; 5 draws pass and cover 219 of 432 windows; stopping rule not reached | 49 draws, 353 windows | record run, drc draws (run r70) |

### Release 1.7, the landscape site

The figures of release 1.7 come from its record run, `signoff run
signoff/qpx_engine_r17.toml --record`, on the layout built at 734a1c4 (run
r51, record committed at 241ba1e), from the project's reports and hand-off
views on that layout (run r51), from the trial and plan runs (r47 to r49)
and from the design-rule draws (run r52). See
[runs/release_1.7.rst](runs/release_1.7.rst). Release 1.6's figures are
those of its records (runs r42, r45).

Release 1.7 is signed off: its release run inside the clean `make signoff`
of 3431d8b ended in **SIGNOFF PASS**, 30 passed, with nothing open (lock 3
of 3, frozen 2 of 2, goals 4 of 4, record 23 of 23, LVS 7 of 7, run r58),
as it had in the clean run of 241ba1e (run r53). In the same clean run
(10,260 s, exit code 0), on the same build, the configurations of releases
1.0 to 1.6 gave SIGNOFF PASS with `--release` (29, 30, 30, 30, 30, 30 and 30
passed).

| Target | Requirement | Release 1.7 | Release 1.6 | Source |
|---|---|---|---|---|
| Site | at most 173 um tall, aspect at most 1.4:1, starting utilization 53% within 1.5%, die at most 41,500 um2 | 233.28 x 172.8 um, 1.35:1, 53.2%, 40,311 um2; the outline report fails on release 1.6's layout | 185.652 x 217.08 um, 0.86:1 | outline report, record run |
| Ports, pin edges and order | release 1.6's, north edge without signal pins | ports and pin order of release 1.6 (frozen check); the new LEF keeps release 1.6's names, directions, layers, edges and order | those of release 1.5 | record run, `make handoff-1.7` |
| Core clock | 1 GHz (1.000 ns) at SS 0.63 V 100 C, hold also at FF | setup +27.7 ps at SS, +132.1 at TT, +183.6 at FF; hold +8.6 ps at FF, +33.0 at SS | setup +12.1 ps; hold +8.9 ps at FF | record run r51 |
| Modes | functional, and scan shift at 100 MHz | shift setup +778.8 ps, shift hold +7.2 ps at FF | +745.2, +9.3 | run r51 |
| Port budgets | IB 470 ps, Ethernet 590 ps, register port and scan 4 ns; ready inputs at +15 ps or more (finding K5) | met; worst path `eth_rx1_desc[98]` +27.7 ps, set by its two hold cells; no ready input among the fifteen worst paths; every port flop within 10 um of its edge (9.1 um at worst) | worst `eth_tx0_ready` +12.1 ps | sign-off, port-path and unit-slack reports |
| Function, latency, throughput | release 1.6's; at most 8 cycles; one descriptor per cycle per slice | the patched testbench passes in both simulators and on the netlist; 7 cycles; 100%; same-bank burst 14 | 7 cycles, 100%, 14 | sign-off bench, coverage, mutants, gatesim |
| Memory checks of the testbench (finding K3) | each macro once, by name | fails on a missing macro, on unequal entries and on a clock running while its slice is idle, each seen once on a bad model | not checked | `make memory-clock` |
| Standard-cell power at full load | at most 43.0 mW | 38.045 mW | 38.988 mW | record run |
| Memory power | 11.8 mW per 256x256 | 47.2 mW as the limits take them; sign-off's `power_mw` 96.74 mW holds 11.50 mW of the kit view's access energy | 47.2 mW | record run |
| Vt mix | SLVT at most 32% | 3.1% SLVT, 10.7% LVT | 8.3%, 16.8% | Vt mix report |
| Idle power | at most 15% of full load, 90% of flops gated | 7.7%, 99.0% of 15,854 flops gated | 9.0%, 99.0% | idle-power report |
| Static IR drop | 3% per rail, memories at 11.8 mW | 0.876% on the worse rail | 0.866% | record run |
| Clock tree | trunk on M5 to M7; four memory clock pins | 356 of 356 trunk nets on M5 to M7; latency 248.9 ps and skew 48.9 ps at SS; memory clock pins -5.1 to +8.4 ps from the flops' mean | 717 of 717; 269.5 ps, 35.1 ps | clock-layer and clock-tree reports |
| Hold buffers | plan: at most 2,196 | 1,034 | 1,009 | power-groups report |
| Spares | release 1.3's plan, R = 18 um | 131 groups; every kind within R (17.44 um at worst) | 138 groups, within R | spare report |
| Clock tree's spacing rule | no trunk place below it (finding K2) | met: no via or wire beside the supply grid; one pin taper listed, the root's via at the clock pin | 4 trunk vias below it | clock-spacing report |
| DRC, LVS | no violation beyond a stock block's; draws to the stopping rule | 0 router and 0 DRC violations; LVS clean; 49 draws pass and cover 353 of 432 windows; stopping rule not reached | 0 and 0 | record run, drc draws (runs r52, r60) |

### Release 1.6, one 256x256 memory per bank

The figures of release 1.6 come from its record run, `signoff run
signoff/qpx_engine_r16.toml --record`, on the layout built at c0e2ee0 (run
r42, record committed at 962e896), from the project's reports and hand-off
views on that layout (run r42), from the tests of run r44 and from the
design-rule draws (run r43). See [runs/release_1.6.rst](runs/release_1.6.rst).
Release 1.5's figures are those of its records (runs r32, r33).

Release 1.6 is signed off: its release run inside the clean `make signoff`
of 962e896 ended in **SIGNOFF PASS**, 30 passed, with nothing open (lock 3
of 3, frozen 4 of 4, goals 4 of 4, record 23 of 23, LVS 7 of 7, run r45).
In the same run, on the same build, the configurations of releases 1.0 to
1.5 gave SIGNOFF PASS with `--release` (29, 30, 30, 30, 30 and 30 passed).

| Target | Requirement | Release 1.6 | Release 1.5 | Source |
|---|---|---|---|---|
| Memories | one `fakeram7_256x256` per context bank, both halves of a pair in one word | 4 memories; IB half in bits 127:0, RoCE half in bits 255:128; the word-map test fails on swapped halves and on a moved bit | 8 x `fakeram_256x128` | RTL patch, word-map test (run r44) |
| Core clock | 1 GHz (1.000 ns) at SS 0.63 V 100 C, hold also at FF | setup +12.1 ps at SS, +116.0 at TT, +172.9 at FF; hold +8.9 ps at FF, +31.8 at SS | setup +24.8 ps; hold +10.4 ps at FF | record run r42 |
| Modes | functional, and scan shift at 100 MHz | shift setup +745.2 ps, shift hold +9.3 ps at FF | +701.6, +10.4 | run r42 |
| Port budgets | IB 470 ps, Ethernet 590 ps, register port and scan 4 ns | met; worst path `eth_tx0_ready` +12.1 ps; every port flop within 10 um of its edge (9.1 um at worst) | +24.8 ps (IB input) | sign-off, port-path report |
| Function, latency, throughput | release 1.5's; at most 8 cycles; one descriptor per cycle per slice | the locked testbench with release 1.1's and 1.4's patches and the step look-ahead test passes in both simulators; 7 cycles; 100%; same-bank burst 14 | 7 cycles, 100%, 14 | sign-off bench, coverage, mutants, gatesim; simulator bench |
| Outline, pins, abstract | release 1.5's | outline, ports, pins and pin order of release 1.5 (frozen check); LEF equal to release 1.5's | those of release 1.4 | record run, `make handoff-1.6` |
| Standard-cell power at full load | at most 43.0 mW | 38.988 mW | 38.183 mW | record run |
| Memory power | 11.8 mW per 256x256 | 47.2 mW as the limits take them; sign-off's `power_mw` 97.58 mW holds 11.39 mW of the kit view's access energy (22.76 mW in release 1.5's 108.14), which is no saving | 47.2 mW | record run |
| Vt mix | SLVT at most 32% | 8.3% SLVT, 16.8% LVT | 2.7%, 11.2% | Vt mix report |
| Idle power | at most 15% of full load, 90% of flops gated | 9.0%, 99.0% of 15,854 flops gated | 8.0%, 99.0% | idle-power report |
| Static IR drop | 3% per rail, memories at 11.8 mW | 0.866% on the worse rail | 0.88% | record run |
| Clock tree | trunk on M5 to M7; four memory clock pins | 717 of 717 trunk nets on M5 to M7; latency 269.5 ps and skew 35.1 ps at SS; memory clock pins 2.3 to 10.1 ps after the flops' mean | 596 of 596; 272.8 ps, 31.3 ps | clock-layer and clock-tree reports |
| Hold buffers | plan: at most 2,196 | 1,009 | 1,466 | power-groups report |
| Spares | release 1.3's plan, R = 18 um | 138 groups; every kind within R | every kind within R | spare report |
| Clock tree's spacing rule | no trunk place below it (finding T4) | **not met**: 4 tapered trunk vias below it, listed, beside 6,362 places on pieces tapered at pins | 1 trunk via | clock-spacing report |
| DRC, LVS | no violation beyond a stock block's; draws to the stopping rule | 0 router and 0 DRC violations; LVS clean; 19 draws pass and cover 296 of 418 windows; stopping rule not reached | 0 and 0 | record run, drc draws |

### Release 1.5, the 1 GHz grade

The figures of release 1.5 come from its record run, `signoff run
signoff/qpx_engine_r15.toml --record`, on the layout built at eff49f4
(run r33), from its release run inside `make signoff` from a clean checkout
of d8b7c15 (run r35), from the slack run and the project's reports on the
same layout (run r32), and from the design-rule draws (run r34). See
[runs/release_1.5.rst](runs/release_1.5.rst). Release 1.4's figures are
those of its own records (runs r25, r26).

Release 1.5 is signed off: its release run inside the clean `make signoff`
ended in **SIGNOFF PASS**, 30 passed, with nothing open (lock 3 of 3,
frozen 4 of 4, goals 4 of 4, record 23 of 23, LVS 7 of 7, run r35). In the
same run, on the same build, the configurations of releases 1.0, 1.1, 1.2,
1.3 and 1.4 gave SIGNOFF PASS with `--release` (29, 30, 30, 30 and 30
passed).

| Target | Requirement | Release 1.5 (1 GHz) | Release 1.4 (850 MHz) | Source |
|---|---|---|---|---|
| Core clock | 1 GHz (1.000 ns) at SS 0.63 V 100 C, hold also at FF | setup +24.8 ps at SS, +127.5 at TT, +181.5 at FF; hold +10.4 ps at FF, +36.6 ps at SS | 850 MHz: setup +43.4 ps; hold +8.7 ps at FF | sign-off runs r32, r33 |
| Modes | functional, and scan shift at 100 MHz | shift setup +701.6 ps, shift hold +10.4 ps at FF | +883.7 ps, +9.9 ps | run r32 |
| Clock uncertainty, port budgets | 35/8 ps; IB 470 ps, Ethernet 590 ps (375 ps left in the block), register port and scan 4 ns | met at every corner; worst port path +24.8 ps (IB input) | met | sign-off runs |
| Crossings and reset pins | one core period, 1.000 ns | 1.000 ns in both modes (shift mode's bound changed with the period) | 1.176 ns | sign-off sdc check |
| Clock tree | trunk on M5 to M7 | 596 of 596 trunk nets on M5 to M7; skew 31.3 ps at SS | 499 of 499 | clock-layer and clock-tree reports |
| Grade | 4% aging, 150 ps data and 80 ps clock slew | met: end-of-life report passes at both corners and modes | met | end-of-life report |
| Function, latency, throughput | release 1.4's; at most 8 cycles; one descriptor per cycle per slice | the locked testbench with release 1.1's and 1.4's patches passes; 7 cycles; 100%; same-bank burst 14 | the same | sign-off bench, coverage, mutants, gatesim |
| Outline, pins, abstract | release 1.4's | outline, ports, pins and pin order of release 1.4 (frozen check); LEF abstract compared by `make handoff-1.5` | those of release 1.3 | sign-off runs, `make handoff-1.5` |
| Standard-cell power at full load | at most 43.0 mW | 38.183 mW (108.14 mW with the memories) | 30.499 mW | sign-off runs |
| Vt mix | SLVT at most 32% | 2.7% SLVT, 11.2% LVT | 2.1%, 7.1% | Vt mix report |
| Idle power | at most 15% of full load, 90% of flops gated | 8.0%, 99.0% of 15,854 flops gated | 8.8%, 99.0% | idle-power report |
| Static IR drop | 3% per rail, memories at 5.9 mW | 0.88% on VDD, 0.85% on VSS | 0.753% | sign-off runs |
| Signal and power layers | signals M1 to M7, power M8 and M9 | met | met | sign-off routing |
| Spares | release 1.3's plan, R = 18 um | 138 groups; every kind within R, 16.96 um at worst | 3 kinds listed beyond R | spare report |
| Clock tree's spacing rule | measured over the whole tree | 5,576 places, all on pieces that the router tapers at pins and one tapered trunk via; listed | not measured whole | clock-spacing report |
| DRC, LVS | no violation beyond a stock block's | 0 router and 0 DRC violations; LVS clean; 9 draws pass and cover 269 of 418 windows | 0 and 0 | sign-off runs, drc draws |

### Release 1.4

The figures of release 1.4 come from its record run, `signoff run
signoff/qpx_engine_r14.toml --record`, on the layout built at 426e66c
(run r26), from its release run inside `make signoff` from a clean checkout
of 2e5374b (run r28), and from the project's reports on that layout
(run r25). Those of release 1.3 come from its release run inside `make
signoff` from a clean checkout of acad1fe (run r21). See
[runs/release_1.4.rst](runs/release_1.4.rst) and
[runs/release_1.3.rst](runs/release_1.3.rst). The memory has a typical-only
timing view, so every path that touches it is an estimate.

Release 1.4 is signed off: its release run ended in **SIGNOFF PASS**, 30
passed, with nothing open (lock 2 of 2, frozen 19 of 19, goals 24 of 24,
record 23 of 23, LVS 7 of 7). In the same run of `make signoff`, on the
same build, the configurations of releases 1.0, 1.1, 1.2 and 1.3 gave
SIGNOFF PASS with `--release` (29, 30, 30 and 30 passed).

| Target | Requirement | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Core clock | 850 MHz at SS 0.63 V 100 C, hold also at FF | setup +43.4 ps at SS; hold +8.7 ps at FF, +34.4 ps at SS | setup +43.4 ps; hold +8.9 ps at FF, +34.4 ps at SS | sign-off runs |
| Modes | functional and scan shift at 100 MHz | both at SS, TT and FF; shift setup +883.7 ps, shift hold +9.9 ps at FF | shift setup +883.7 ps, hold +10.0 ps at FF | sign-off runs |
| Clock uncertainty, port budgets | 35/8 ps; IB 470 ps, Ethernet 590 ps, register port and scan 4 ns | met at every corner (slack, clocks and constrained checks) | met | sign-off runs |
| Clock tree | trunk on M5 to M7 | release 1.3's tree with the spare flop as one more sink on a leaf net; 499 of 499 trunk nets on M5 to M7 | 499 of 499 | sign-off runs, clock-layer report |
| Grade | 4% aging, 150 ps data and 80 ps clock slew | met: end-of-life report passes at both corners and modes | met | end-of-life report |
| Latency, throughput | at most 8 cycles; one descriptor per cycle per slice | 7 cycles; 100 per 100 cycles | the same | testbench |
| Outline, pins, abstract | release 1.3's, for a drop-in | base layers, outline, pins, pin order and ports of release 1.3 (frozen check); LEF abstract equal to release 1.3's | those of release 1.2 | sign-off runs, `make handoff` |
| Vt mix | SLVT at most 32% | 2.1% SLVT | 2.1% SLVT | Vt mix report |
| Idle power | at most 15% of full load, 90% of flops gated | 8.8%, 99.0% of 15,758 flops gated (137 spare flops counted apart) | 8.8%, 99.0% of 15,757 | idle-power report |
| Static IR drop | 3% per rail | 0.753% | 0.753% | sign-off runs |
| DRC, LVS | no violation beyond a stock block's | 0 router and 0 DRC violations; LVS clean; the 9 changed windows drawn | 0 and 0; 40 draws cover 337 of 418 windows | sign-off runs, drc draws |

Release 1.4 changes metal only and keeps release 1.3's closure:

| Fix target | Bar | Release 1.4 | Met | Source |
|---|---|---|---|---|
| Cells added, moved, removed, resized | none | 0, 0, 0, 0 | yes | sign-off frozen check |
| Masks | as few as the edit allows; fail on any other | M1 to M4 and V1 to V3 changed; base layers, V4 to V9, M5 to M9 as release 1.3 | yes | stage compare, sign-off frozen check |
| Nets rerouted | at most 36 | 36 (13 new, 18 kept with branches, 5 routed again in full) | yes | sign-off frozen check |
| Cell area | at most 11,466.04 um2 | 11,466.03 um2 | yes | sign-off runs |
| Sign-off `power_mw` | at most 0.1% above 89.947 mW; standard cells at most 30.96 mW | 89.948 mW (standard cells 30.499) | yes | sign-off runs |
| Timing against release 1.3 | no figure worse by more than 2 ps; hold at FF at least +7.6 ps | worst change -0.2 ps (setup at FF, hold at FF); hold at FF +8.7 and +9.9 ps | yes | sign-off runs |
| Clock tree's spacing rule | new wires at the rule's spacing from the clock nets | 0 new shapes below it, measured on 1,131 shapes | yes | stage spacing check |
| Scan chain | the flop in its chain, traced and shifted | chain 15: 600 flops, not inverting; shift simulation passes | yes | chain trace, scan shift |
| Function | `STATUS` bit 1 as specified | new run fails on release 1.3's function and passes on the patched RTL; equivalence and RTL checks pass | yes | testbench, sign-off |
| Spares after the fix | used counted apart, radius of the free ones | 14 used; 8 kinds within 18 um; NAND2, AOI22 and OAI22 leave 159, 213 and 206 cells beyond R, at most 23.3 um, listed | listed | spare report |

## Releases

No tag marks a release. Each is named by its commit, its sign-off
configuration and its record.

| Release | Commit | Configuration | Layout | Hand-off views | Record |
|---|---|---|---|---|---|
| 1.0 | c6abb7b, with the layout of ae7ca23 | `signoff/qpx_engine.toml` | `build/final/` | `make handoff-1.0` | [runs/release_1.0.rst](runs/release_1.0.rst) |
| 1.1 | 4788b82 | `signoff/qpx_engine_eco1.toml` | `build/eco/op15_slow_path/final/` | `make handoff-1.1` | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 1.2 | 2add9a3 | `signoff/qpx_engine_r12.toml` | `build/release_1.2/final/` | `make handoff-1.2` | [runs/release_1.2.rst](runs/release_1.2.rst) |
| 1.3 | acad1fe, with the layout of c1a1f34 | `signoff/qpx_engine_r13.toml` | `build/release_1.3/final/` | `make handoff-1.3` | [runs/release_1.3.rst](runs/release_1.3.rst) |
| 1.4 | 2e5374b, with the layout of 426e66c | `signoff/qpx_engine_r14.toml` | `build/release_1.4/final/` | `make handoff` | [runs/release_1.4.rst](runs/release_1.4.rst) |
| 1.5 | d8b7c15, with the layout of eff49f4 | `signoff/qpx_engine_r15.toml` | `build/release_1.5/final/` | `make handoff-1.5` | [runs/release_1.5.rst](runs/release_1.5.rst) |
| 1.6 | 962e896, with the layout of c0e2ee0 | `signoff/qpx_engine_r16.toml` | `build/release_1.6/final/` | `make handoff-1.6` | [runs/release_1.6.rst](runs/release_1.6.rst) |
| 1.7 | 241ba1e, with the layout of 734a1c4 | `signoff/qpx_engine_r17.toml` | `build/release_1.7/final/` | `make handoff-1.7` | [runs/release_1.7.rst](runs/release_1.7.rst) |
| 1.8 | 34fc33c, with the layout of a924eb2 | `signoff/qpx_engine_r18.toml` | `build/release_1.8/final/` | `make handoff-1.8` | [runs/release_1.8.rst](runs/release_1.8.rst) |
| 1.9 | ca82a8b, with the layout of 28d4ada | `signoff/qpx_engine_r19.toml` | `build/release_1.9/final/` | `make handoff-1.9` | [runs/release_1.9.rst](runs/release_1.9.rst) |

Releases 1.0 to 1.8 stay buildable. Their RTL, testbench, constraints and
flow scripts are frozen. `make signoff` from a clean checkout of ca82a8b
with an empty build folder, an empty home folder and only `PATH` and
`FLOW_HOME` set (run r74) rebuilt all ten layouts to the DEF and netlist
checksums of their records (1.0: 3141589d and f3d4afa4; 1.1: 1a7c4e92 and
7bf18445; 1.2: fca8a084 and 52e618e2; 1.3: 2bb63b78 and 623cfaa8; 1.4:
6ad5b989 and c4849c36; 1.5: bd376a06 and 42ac4a32; 1.6: 377c20d9 and
9914f236; 1.7: 2a46726d and ea75dac8; 1.8: 7ca1f4c3 and 4a2ffa9d; 1.9:
b7714148 and a67457c6), gave SIGNOFF PASS with `--release` on all ten
configurations, the lock check included (29 passed for release 1.0 and 30
for each of the others), passed every report and hand-off view, and exited
with code 0 after 12,823 s (3 h 34 min, from 06:46 to 10:20). It started
41 minutes into its working session, once release 1.9's layout and record
were committed. The builds took 15 min, and the sign-off runs, the reports
(5,597 s) and the hand-off views (743 s) then ran in three lanes side by
side for 11,884 s, with CI beside them for the first 49 minutes and
design-rule draws through most of them. Its build folder held 55 GiB at the
end. Each step's time is in runs/release_1.9.rst (run r74). The clean run
of 34fc33c (run r68) had given the nine earlier releases the same
checksums and verdicts in 10,673 s.

## Using the repository

The test command, which CI runs from a clean checkout:

    make ci

It runs sign-off on the RTL (lock, design, testbench, coverage, mutants), the
layout flow through placement with its constraint and floorplan checks, the
equivalence check of the synthesized, placed and final netlists against the
RTL, the early sign-off of the placed block, the four-state reset check, and
sign-off of the ECO's patched RTL and testbench (lock, design, testbench,
coverage, mutants). For release 1.2 it runs its flow through placement with
the same checks, its early sign-off and the equivalence of its synthesized,
placed and final netlists against the patched RTL, and for release 1.3 the
spares stage on release 1.2's routed database, sign-off's frozen check of
the result against release 1.2 and the proof of its final netlist against
the patched RTL, and for release 1.4 the fix stage on release 1.3's routed
layout with sign-off's frozen check, the proof of its final netlist against
the patched RTL, and sign-off of the patched RTL and testbench. For release
1.5 it checks that the committed 1 GHz constraints equal their generation,
runs sign-off of the patched RTL and testbench (lock, design, testbench,
coverage, mutants) and runs every test of the patched testbench in the
simulator. For release 1.6 it runs sign-off of the patched RTL and
testbench (lock, design, testbench, coverage, mutants), every test of the
patched testbench in the simulator, and the memory wrapper's word-map test
in both simulators. For release 1.7 it runs sign-off of the patched RTL and
testbench, every test of the patched testbench in the simulator, and the
memory clock checks on the model and four bad models. For release 1.8 it
runs sign-off of the patched RTL and testbench, every test of the patched
testbench in the simulator, and the reset checks, which must fail on
release 1.7's RTL, on each RTL patch alone and on seven bad copies, and
pass on release 1.8's (`make reset-ports`). For release 1.9 it runs the
same three steps, with the reset checks on release 1.4's RTL at 850 MHz
(`make reset-ports-850`). It ends with a line `N passed, N failed`. From a
clean checkout of ca82a8b with an empty home folder and only `PATH` and
`FLOW_HOME` set, `.ci/run` took 2,941 s, about 49 minutes (28 passed, 0
failed), at a lower priority while the clean `make signoff` ran beside it
(run r75); on 34fc33c, with release 1.8's steps, it took 2,618 s (run r69).
CI's build folder reaches about 10.3 GiB (runs r56 and r59) and held 11 GiB
at the end of runs r69 and r75, and `.ci/run` first prints the
free space of its disk against that need: the project's CI of 3431d8b
stopped after 1,894 s on a full disk, filled by build folders that a
working session had left on the machine (run r55).

| Target | What it does |
|---|---|
| `make synth floorplan place cts route repair final` | the release 1.0 flow stage by stage, each stage redone only when its inputs change, results under `build/` |
| `make eco` | the release 1.1 ECO on the routed release 1.0 database: patched copy, synthesis of the patched RTL, layout, GDS and the gate-level comparison with release 1.0, under `build/eco/op15_slow_path/` |
| `make equivalence`, `make eco-equivalence` | the synthesized, placed and final netlists of release 1.0 against its RTL; the patched synthesis and the ECO's final netlist against the patched RTL |
| `make reports`, `make eco-reports` | Vt mix, starting utilization, clock-layer report, clock-tree report, end-of-life timing report, idle power and scan shift simulation, on the layout of release 1.0 and of release 1.1 |
| `make release-1.2`, `make release-1.2-equivalence`, `make release-1.2-reports` | the release 1.2 layout under `build/release_1.2/`, its proofs against the patched RTL, and the reports on it, with the power by kind of cell (`power-groups`) |
| `make release-1.3`, `make release-1.3-equivalence`, `make release-1.3-reports`, `make spare-report` | the spares stage on the routed release 1.2 database, to GDS under `build/release_1.3/`, the proof of its final netlist against the patched RTL, the reports on it, and the spare report alone |
| `make release-1.4`, `make release-1.4-synth`, `make release-1.4-equivalence`, `make release-1.4-rtl`, `make release-1.4-reports` | the fix stage on the routed release 1.3 layout, to GDS under `build/release_1.4/`, with its compare and spacing check; the synthesis of the patched RTL that sign-off compares it with; the proof of its final netlist; sign-off of the patched RTL and testbench; and the reports, chain trace and spare report on it |
| `make constraints-1ghz`, `make constraints-1ghz-check` | the 1 GHz constraints written from the 850 MHz ones by `scripts/sdc_period.py`, and the check that the committed ones equal their generation |
| `make release-1.5-trial` | release 1.4's function placed at 1 GHz with release 1.2's flow, under `build/release_1.5/trial/` |
| `make release-1.5-place`, `make release-1.5`, `make release-1.5-equivalence`, `make release-1.5-rtl`, `make release-1.5-bench`, `make release-1.5-reports` | the grade's placement with its timing reports; its layout to GDS with the spare stage under `build/release_1.5/`; the proofs of its netlists against the patched RTL; sign-off of the patched RTL and testbench; every run of the patched testbench in the simulator; and the reports, chain trace, spare report, clock spacing and unit slack on it |
| `make rehearsal` | the metal-only fix rehearsed on a copy of release 1.3 under `build/release_1.3/rehearsal/`, and sign-off's logic and timing checks on it |
| `make handoff-1.5` | the views of release 1.5 under `build/handoff_1.5/`, checked against its layout, with its LEF compared with release 1.4's |
| `make release-1.6-trial`, `make release-1.6-plan-facing`, `make release-1.6-plan-outward` | release 1.5's flow with the new memory, placed and globally routed under `build/release_1.6/trial/`; each memory plan of the derivative's flow through global routing with unit and port-path slack |
| `make release-1.6`, `make release-1.6-place`, `make release-1.6-equivalence`, `make release-1.6-rtl`, `make release-1.6-bench`, `make release-1.6-word-map`, `make release-1.6-t3-on-1.5`, `make release-1.6-reports` | the derivative's layout to GDS with the spare stage under `build/release_1.6/`; its placement; the proofs of its netlists; sign-off of the patched RTL and testbench; every run of the patched testbench in the simulator; the wrapper's word-map test in both simulators; the step look-ahead test on release 1.5's RTL; and the reports, chain trace, spare report, clock spacing, unit and port-path slack on it |
| `make handoff-1.6` | the views of release 1.6 under `build/handoff_1.6/`, checked against its layout, with its LEF's pins and outline compared with release 1.5's |
| `make release-1.7-trial`, `make release-1.7-plan-split`, `make release-1.7-plan-facing`, `make release-1.7-plan-outward`, `make picture-1.7-plan-NAME` | release 1.6's flow in the first landscape floorplan, placed and globally routed under `build/release_1.7/trial/`; each memory plan through global routing with unit and port-path slack, and its picture |
| `make release-1.7`, `make release-1.7-place`, `make release-1.7-equivalence`, `make release-1.7-rtl`, `make release-1.7-bench`, `make memory-clock`, `make release-1.7-outline`, `make release-1.7-outline-fails`, `make release-1.7-reports` | the landscape layout to GDS with the spare stage under `build/release_1.7/`; its placement; the proofs of its netlists; sign-off of the patched RTL and testbench; every run of the patched testbench in the simulator; the memory clock checks on the model and the bad models; the outline report and its failing inputs; and the outline, Vt, clock, power, scan, spacing, slack and spare reports on it |
| `make handoff-1.7` | the views of release 1.7 under `build/handoff_1.7/`, checked against its layout, with its LEF's pin directions, layers, edges and order compared with release 1.6's |
| `make release-1.8`, `make release-1.8-place`, `make release-1.8-equivalence`, `make release-1.8-rtl`, `make release-1.8-bench`, `make reset-ports`, `make scan-out-netlist`, `make release-1.8-reports` | release 1.8's layout to GDS with the spare stage under `build/release_1.8/`; its placement; the proofs of its netlists; sign-off of the patched RTL and testbench; every run of the patched testbench in the simulator; the reset checks on release 1.7's RTL, each RTL patch alone and bad copies; the `scan_out` check on the routed netlist and on a copy without one chain's gate; and the reports on it |
| `make handoff-1.8` | the views of release 1.8 under `build/handoff_1.8/`, checked against its layout, with its LEF compared with release 1.7's |
| `make release-1.9`, `make release-1.9-place`, `make release-1.9-equivalence`, `make release-1.9-rtl`, `make release-1.9-bench`, `make reset-ports-850`, `make release-1.9-reports` | release 1.9's layout to GDS with the spare stage under `build/release_1.9/`; its placement; the proofs of its netlists; sign-off of the patched RTL and testbench; every run of the patched testbench in the simulator; the reset checks at 850 MHz on release 1.4's RTL, each RTL patch alone and bad copies; and the reports on it |
| `make handoff-1.9` | the views of release 1.9 under `build/handoff_1.9/`, checked against its layout, with its LEF compared with release 1.4's from `make handoff` |
| `make handoff`, `make handoff-1.3`, `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of release 1.4, which keeps both reset defects, under `build/handoff/` (its LEF compared with release 1.3's), of release 1.3 under `build/handoff_1.3/`, of release 1.2 under `build/handoff_1.2/`, of release 1.1 under `build/handoff_1.1/` or of release 1.0 under `build/handoff_1.0/`, each checked against its layout |
| `make signoff` | releases 1.0 and 1.2 built side by side, then 1.1 on 1.0 and 1.3 on 1.2, then 1.4 on 1.3 beside 1.5, then 1.6 beside 1.9, then 1.7 and 1.8; then three lanes side by side: the sign-off command with `--release` on the ten configurations two at a time, each with the grade of its own flow, the reports and spare reports on the ten layouts, and the chain of hand-off views; every step's time in `build/reports/signoff_steps.txt` |
| `make drc-coverage`, `make drc-coverage-earlier-fails` | the windows that the sign-off design-rule draws listed in `DRC_COVERAGE_RUNS` have covered, after an earlier listing of the same die named by `DRC_COVERAGE_EARLIER`; and the refusal of three bad earlier listings |
| `make model` | the protocol and pipeline model checks (outside CI; needs Debian's `rumur`) |
| `make picture`, `make picture-1.2`, `make picture-1.3`, `make picture-1.4`, `make picture-1.5`, `make picture-1.6`, `make picture-1.7`, `make picture-1.8`, `make picture-1.9` | the layout pictures of release 1.0, of release 1.2, of release 1.3, of release 1.4 with the fix's corner, of release 1.5, of release 1.6, of release 1.7, of release 1.8 and of release 1.9 (above), in `runs/` |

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
| `sim/` | the project's own models of the two memories and the clock-gate cell |
| `tb/` | the reference model, the self-checking testbench and the four-state reset bench |
| `model/` | Murphi models of the transport protocol and the slice pipeline |
| `constraints/` | the SDC of each mode, at 850 MHz and, generated, at 1 GHz |
| `flow/` | the layout settings and the floorplan, pin, power, scan, clock, routing and ECO hooks of release 1.0 |
| `flow_1.2/` | the release 1.2 configuration, which includes release 1.0's, and its hooks |
| `flow_1.3/` | the spares stage of release 1.3 on release 1.2's routed database, its make rules, and the rehearsal's edit and held-wire routing |
| `flow_1.4/` | the fix of release 1.4 on release 1.3's routed layout and its make rules |
| `flow_1.5/` | the 1 GHz grade's configuration, which includes release 1.2's, its floorplan in release 1.4's outline, the trial's configuration and the make rules |
| `flow_1.6/` | the derivative's configuration, which includes release 1.5's, its floorplan with the two memory plans and release 1.5's pins, its memory grid, the port-flop strips, the repair hook and the make rules |
| `landscape/` | release 1.7's output queue patch, its testbench patch with the memory clock checks, and the bad memory models |
| `flow_1.7/`, `flow_1.8/` | the landscape floorplan and make rules of release 1.7, and release 1.8's make rules, which reuse them |
| `reset_ports/` | release 1.8's RTL and testbench patches, the reset checks with their bad RTL copies, and the `scan_out` netlist check |
| `flow_1.9/`, `reset_ports_850/` | release 1.9's make rules, which reuse release 1.2's flow and release 1.5's floorplan, and its input-ready patch and reset checks at 850 MHz |
| `pair_word/` | release 1.6's memory patch, the testbench patch with the step look-ahead test, and the wrapper's word-map test |
| `grade_1ghz/` | the RTL patches of the 1 GHz grade, each with the report that called for it |
| `scripts/` | the grade generator, the flow checks, the report scripts, the ECOs' netlist and window comparisons, and the held-wire routing tools of a metal-only fix |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the function changes after release 1.0: release 1.1's and release 1.4's RTL and testbench patches, and release 1.1's script on the routed database |
| `signoff/` | the sign-off configurations of the ten releases and of the rehearsal, the settings they share, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the run table, the run records, the sign-off figures and the layout pictures |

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

Release 1.5 changes the RTL only by its two patches in `grade_1ghz`, on top
of release 1.1's and 1.4's, and its testbench is release 1.4's. Its
constraints are generated from the frozen 850 MHz ones, and the job's wish
to leave the shift constraints unchanged is not met in one respect: their
two crossing bounds of one core period become 1.000 ns, since the grade's
locked limits bound every `set_max_delay` to 1.000 ns.

Release 1.6 changes the RTL only by its memory patch in `pair_word`, on
top of release 1.5's patches, and its testbench by the step look-ahead test
of finding T3, which runs inside the `translate` run because sign-off's
bench takes twelve runs at most. Its constraints are release 1.5's. Sign-off
of release 1.6 reads the grade of the derivative's flow, which derates the
256x256 as the macro with a typical view only; `make signoff` passes it as
`QPX_GRADE`, and a sign-off run of release 1.6 by hand needs the same
(`QPX_GRADE=build/release_1.6/grade/qpx_engine.grade.tcl`).

Release 1.7 changes the RTL only by the output queue patch in
`landscape`, on top of release 1.6's patches, and its testbench by the
memory clock checks. Its constraints are release 1.6's. Sign-off of release
1.7 reads the grade of its own flow, as release 1.6's does
(`QPX_GRADE=build/release_1.7/grade/qpx_engine.grade.tcl` for a run by
hand).

Release 1.8 changes the RTL only by the two patches in `reset_ports`, on
top of release 1.7's patches, and its testbench by the reset checks and the
`scan_out` check. Its constraints and limits are release 1.7's, and
sign-off of release 1.8 reads the grade of its own flow
(`QPX_GRADE=build/release_1.8/grade/qpx_engine.grade.tcl` for a run by
hand).

Release 1.9 changes the RTL only by release 1.8's register-port patch and
the input-ready patch in `reset_ports_850`, on top of release 1.1's and
1.4's patches, and its testbench by release 1.8's reset and `scan_out`
checks. Its constraints and limits are release 1.4's, and its sign-off
reads the shared grade under `build/grade/`, as release 1.4's does. No
ECO or metal-change script was written for it, so none is kept outside the
build.

Open items and known limits:

- Release 1.8's clock-spacing measure finds no trunk place beside the
  supply grid, as release 1.7's, but the cause of finding K2 stays: a
  layout of the release with one clock gate per `READBACK` word had two
  trunk vias that the router tapered 62 nm from a supply stripe (run r62,
  design review L5). One pin taper is listed, the root's via at the
  clock's block pin, 50 nm from the wire of `rst_core_n` against 64 nm
  (run r64).
- Release 1.8's layout has five design-rule draws, the default one and
  seeds 1 to 4, all passing, which cover 219 of its 432 windows
  ([runs/drc_coverage_1.8.txt](runs/drc_coverage_1.8.txt), runs r66 and
  r70). The last draw still added 23 windows, so the stopping rule is far
  from reached (finding K4).
- Release 1.8's reset checks sample every reset cleanly, so the edges one
  later that a late first sample gives are not exercised. The reset edge
  is read at the ports only at a reset during which an output is stalled,
  which is certain only at the three resets of `core_reset_sweep`. The
  `READBACK` load during a register-port reset has no test of its own,
  since the interface lets a cut read leave `READBACK` as it was or load
  it (design review, L6).
- Two control mutants survived in release 1.8's record run, both in the
  payload clock-gate enables of an input buffer. They only open a gate or
  load a payload that no valid entry holds, so no port shows them, and no
  test catches them (design review, L7).
- Releases 1.0 to 1.7 keep the two reset defects of findings L1 and L2,
  and their testbenches do not check `scan_out` (L3). `make handoff`
  writes the views of release 1.4, which keeps them, and `make handoff-1.9`
  those of release 1.9.
- Release 1.9's setup margin at SS is +25.1 ps against release 1.4's +43.4
  ps, on a path from a write-back MSN offset into the format stage that
  the repairs do not touch, and it uses 1,728 hold buffers against 1,098,
  within the budget of 2,169 (run r73, r72).
- Release 1.9's layout has twenty-one design-rule draws, the default one
  and seeds 1 to 20, all passing, which cover 326 of its 418 windows
  ([runs/drc_coverage_1.9.txt](runs/drc_coverage_1.9.txt), runs r73 and
  r76). Every draw still added a window (the last five added 1, 5, 5, 1 and
  4), so the stopping rule is not reached (finding K4).
- Release 1.9's reset checks have the limits of release 1.8's (L6): clean
  samples only, the reset edge certain only at the three resets of
  `core_reset_sweep`, and no test of its own for the `READBACK` load
  during a register-port reset.
- The sign-off configurations of releases 1.8 and 1.9 give the core
  reset's crossing the reason "two-flop synchronizer", where these
  releases have three flops (design review, L8).
- Release 1.7's clock-spacing measure finds no trunk place beside the
  supply grid, but its cause, the router holding a tapered via of a rule
  net to the default spacing, was not removed: the layout simply has no
  such place, and the two attempts planned for one were not run. A later
  layout can meet it again, and the measure then fails (design review, K2).
  One pin taper is listed, the root's via at the clock's block pin, 59 nm
  from a scan input's wire against 64 nm.
- Release 1.7's testbench checks each memory's clock against its slice's
  idle bound only, since the RTL gates the memories per slice; a memory
  whose neighbour bank is busy is not checked for idling on its own. The
  patched testbench accepts only a model that enrolls both halves of each
  memory, so it fails with the 256x128 model of earlier releases.
- Release 1.7's skew at SS is 48.9 ps, near the plan's bound of 50 ps and
  above release 1.6's 35.1 ps, from the trunk's 280 um reach to the far
  port-flop strips; port skew is 30.3 ps against its limit of 50.
- The macro placer set release 1.7's north memories 24 nm above the asked
  row, so their tops stand 24 nm beyond the core edge, inside the die's
  margin; the floorplan script does not check a macro's placed origin
  (design review, R4).
- Release 1.7's layout has forty-nine design-rule draws, the default one
  and seeds 1 to 48, all passing, which cover 353 of its 432 windows
  ([runs/drc_coverage_1.7.txt](runs/drc_coverage_1.7.txt), runs r52 and
  r60). The stopping rule of five draws in a row without a new window was
  not reached (the last five added 3, 1, 0, 1 and 1 windows). Release 1.6's
  draws went on with seed 19, which passed, for 299 of 418 windows; its
  stopping rule was not reached either (finding K4, not met). The folders
  of seeds 1 to 20 were not kept, so the coverage of seeds 21 to 48 counts
  from the committed listing (`scripts/drc_coverage.py --earlier`).

- Release 1.6's clock tree has four trunk vias below its spacing rule,
  which the router tapered: two M6 to M7 vias of leaf nets 62 nm from the
  M7 pads of supply via stacks, the root's via at the clock's block pin and
  a gate output's M5 via 0.23 um from its pin. Finding T4 asked for none;
  it is not met. `make clock-spacing` lists them as kinds of their own with
  their reason, beside 6,362 places on pieces tapered at pins, and fails on
  any other (design review, T4).
- Release 1.6's Ethernet ready inputs end at +12.1 ps at sign-off, below
  the plan's mark of +15 ps and release 1.5's +26.2 ps; they meet timing.
  The port-flop strips keep every port flop within 10 um of its edge, but
  the queue's state logic sets these paths (design review, T5).
- Release 1.6's memory model enrolls each half of its word in the
  testbench's clock-edge table, so the locked testbench's count of four
  memories a slice and its edge totals no longer tell the macros apart; the
  totals are twice the real clock pins' edges. Release 1.6's testbench has
  no test that the two entries of one macro count the same edges; release
  1.7's testbench patch has (finding K3).
- The step look-ahead test does not cover a register command one admission
  ahead of a READ, and the swap of the two forwarded steps is not visible
  at any output. The word-map test runs on the RTL only, with `scan_en`
  low.
- Sign-off's `power_mw` of release 1.6 (97.58 mW) holds the access energy
  of the kit's memory view on top of the limits' 11.8 mW a memory. The view
  gives the 256x256 the 256x128's energy an access, so that part is 11.39 mW
  against release 1.5's 22.76 mW; the difference is no saving, and the
  comparable figures are the standard cells and 47.2 mW of memories.
- Release 1.6's layout has twenty design-rule draws, the default one
  and seeds 1 to 19, all passing, which cover 299 of its 418 windows
  ([runs/drc_coverage_1.6.txt](runs/drc_coverage_1.6.txt), runs r43 and
  r52). The stopping rule of five draws in a row without a new window was
  not reached; every draw but one still added windows (seeds 18 and 19
  five and three).

- Release 1.5's own testbench has no test named for a READ at d = 1
  between halves of different MTUs. Release 1.6's test `read_steps` covers
  it and passes on release 1.5's RTL (`make release-1.6-t3-on-1.5`), but
  release 1.5's sign-off configuration runs release 1.5's testbench.
- Release 1.5's clock-tree spacing: 5,576 places of its tree lie below the
  non-default rule, every one on a piece that the router tapers to the
  default spacing where it reaches a cell pin, but one trunk via that the
  router also tapered, 62 nm from a supply stripe on M7 against 64 nm.
  `make clock-spacing` lists these kinds with their reasons and fails on
  any other. The flow was not changed to route without the taper.
  Releases 1.2 and 1.4 have 5,468 and 5,473 places of the same kinds.
- Release 1.4 leaves 159 cells beyond 18 um of a free NAND2, 213 beyond a
  free AOI22 and 206 beyond a free OAI22, at most 23.3 um, all around the
  register port, because the fix used the spares there. The spare report
  lists them and passes with them listed, and fails on any cell beyond R
  for another reason. The other eight kinds stay within R, the flop at
  17.4 um as before (run r25).
- Release 1.4's clock choice is a third way beside the two of release 1.3:
  the flop joins the leaf net of its free-running chain neighbours, not the
  net that feeds the leaf gates that the job named (design review, Y4).
- The project's proof of release 1.4 names the spare flop after its
  register in its copy of the netlist, since under its layout name the
  proof found no relation between the registers. Sign-off's equivalence
  needs no such help.
- The held-wire session of a metal-only fix sees the kept wiring of a net
  as special wiring beside a pin of one of its wires, and reads the
  violations between held objects as harmless (58,012 in release 1.4's
  session, none on a new shape). The new wiring's design rules rest on the
  drc draws of its 9 windows and on LVS.
- Design-rule coverage is sampled. On the release 1.3 layout, 40 draws
  cover 337 of the 418 windows, and the stopping rule of five draws in a
  row without a new window was not reached (three in a row at most). Of
  the 81 undrawn windows, 54 lie wholly or partly under memories and 27 in
  the sparse bands beside the link strips, and 17 of those hold spares
  (208 spare cells in 15 groups). `scripts/drc_coverage.py` lists the draw
  that first covered each window and fails while any window is undrawn
  ([runs/drc_coverage_1.3.rst](runs/drc_coverage_1.3.rst)). On release
  1.4 the 9 windows that hold a changed shape are each drawn at least once (run
  r27); the rest of the die is release 1.3's. Release 1.1 has 33 draws
  covering 345 windows ([runs/drc_coverage_1.1.txt](runs/drc_coverage_1.1.txt)).
- Release 1.5's layout has fifteen design-rule draws, the default one and
  seeds 1 to 14, all passing, which cover 303 of its 418 windows
  ([runs/drc_coverage_1.5.txt](runs/drc_coverage_1.5.txt), runs r34 and
  r43). The stopping rule of five draws in a row without a new window was
  not reached: seed 13 added one window and seed 14 seven. Release 1.6's
  draws took the threads first (finding T2).
- Release 1.2's layout keeps only the default draw of 84 windows (finding
  U1, [runs/drc_coverage_1.2.txt](runs/drc_coverage_1.2.txt)). Release 1.3 has the same base layers with the spares added, so its
  draws cover the same base.
- A fix that adds a level of logic to the worst paths of output
  formatting, translate or the context loop does not fit their slack and
  needs new base masks (finding X3).
- Release 1.2's 70 payload clock gates are cells of the layout, not of the
  RTL, so the RTL testbench does not see them (finding U4). The equivalence
  checks prove them as enables. Releases 1.3 and 1.4 keep them, and
  release 1.9's layout has 98 of them from the same hook, for 1,120 flops
  that its synthesis left on the free-running clock (run r72). Release 1.5
  has 80 payload gates in its RTL instead, which its testbench, coverage
  and mutants see.
- Hold at FF has 8.7 ps of margin in release 1.4, and 10.4 ps in releases
  1.5 and 1.9.
- In the testbench of release 1.4, swapping the priority of set and clear
  of the new flag can never be seen, since the two decode different
  addresses. The check of a request seen only during the register-side
  reset depends on the reset synchronizer being two flops deep, and the
  busy bit and the flag can not be read set together, since only the
  register-side reset shows the busy bit and that reset clears the flag.
- Two rules of the pipeline model are not checked at a size that finishes
  within five minutes (doc/models.rst). The slice-clock check is looser after
  register commands than the rule. The timing views read the two reset pins
  better than the block's bound, and they are listed misses in
  [doc/integration.rst](doc/integration.rst). Sign-off does not trace scan
  chains, and the project's scan trace and shift simulation do. The memory is a
  black box for DRC and LVS.
