Runs
====

One row per run that decided something. Timing is at SS (setup) and the
worse of SS and FF (hold), with the grade's derates. Area is the standard-cell
and macro area (r01) or the standard-cell area alone (sign-off runs) at that
stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 7ebf8a2
     - detailed placement, ideal clocks
     - +113.6
     - 0
     - -0.5 (FF)
     - not routed
     - not routed
     - 21,681
     - r01_first_placement.rst
   * - r02
     - 13d4af6 at depth 4
     - detailed placement, ideal clocks
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
     - r02_buffer_depth.rst
   * - r03
     - before a714306
     - sign-off, both modes
     - +22.6
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,072
     - r03_first_signoff.rst
   * - r04
     - a714306
     - sign-off, both modes
     - +66.9
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 10,044
     - r04_signoff_pass.rst

   * - r05
     - 2ff1bfb
     - sign-off, both modes (failed one port buffer)
     - +36.7
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 10,055
     - r05_idle_power.rst
   * - r06
     - 4099a0b
     - sign-off, both modes
     - +36.7
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 10,055
     - r06_final.rst
   * - r07
     - 25bfa47, depths 4 to 10
     - synthesis only
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - 19,520 at depth 9
     - r07_depth_sweep.rst
   * - r08
     - db33322
     - detailed placement, ideal clocks
     - -134.1
     - -1,897.7
     - +13.9 (FF)
     - not routed
     - not routed
     - 22,530 with macros, before detailed placement
     - r08_link_regions.rst
   * - r09
     - 72fb969
     - detailed placement, ideal clocks
     - +3.9
     - 0
     - +13.7 (FF)
     - not routed
     - not routed
     - 22,492 with macros
     - r08_link_regions.rst
   * - r10
     - 72fb969
     - sign-off, both modes (bench not built in the netlist simulation)
     - +50.0
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 12,182
     - r10_depth9_signoff.rst
   * - r11
     - 78db3c4
     - sign-off, both modes
     - +98.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 11,601
     - r11_clock_tree.rst
   * - r12
     - ae7ca23, clean checkout
     - ``make signoff``: sign-off, reports, hand-off views
     - +98.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 11,601
     - r12_clean_signoff.rst
   * - r13
     - before 17999d9, ECO on the r12 layout
     - frozen check of the first ECO layout
     - not run
     - not run
     - not run
     - not reported
     - 0 (router)
     - not run
     - r13_eco_first_layout.rst
   * - r14
     - 17999d9, ECO on the r12 layout
     - sign-off of release 1.1, both modes
     - +98.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 11,602
     - r14_eco_signoff.rst
   * - r15
     - 4788b82, clean checkout
     - ``make signoff``: both releases, sign-off, reports, hand-off views
     - +98.6
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 11,602
     - release_1.1.rst
   * - r16
     - 34625e0 to 2679efd, trial flows
     - nine trial layouts of release 1.2 to GDS, reports
     - see record
     - 0
     - see record
     - 0
     - not run
     - 11,188 (trial I)
     - r16_release_1.2_trials.rst
   * - r17
     - layout of 2679efd and 419d817
     - release 1.2: sign-off with --record, reports, release run (SIGNOFF PASS, 30 passed, nothing open)
     - +43.4
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 11,198
     - release_1.2.rst
   * - r18
     - 4c1e913, layout of r17
     - worst setup slack by unit for the spare plan, flow's extraction
     - +32.7 (translate)
     - 0
     - not run
     - 0
     - not run
     - 11,198
     - release_1.3.rst
   * - r19
     - d0f58c2 to c1a1f34
     - release 1.3 spares stage, two trial layouts, sign-off (first run failed three items), sign-off with --record
     - +43.4
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,466
     - release_1.3.rst
   * - r20
     - layout of c1a1f34
     - release 1.3 drc draws with --seed
     - not run
     - not run
     - not run
     - 0
     - 0
     - 11,466
     - drc_coverage_1.3.rst
   * - r21
     - acad1fe, clean checkout
     - ``make signoff``: four releases to GDS, sign-off with --release, reports, spare report, hand-off views
     - +43.4
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,466
     - release_1.3.rst
   * - r22
     - layout of c1a1f34
     - rehearsal of a metal-only fix, sign-off logic and timing
     - +43.4
     - 0
     - +8.9 (FF)
     - 0
     - not run
     - 11,466
     - release_1.3.rst
   * - r23
     - layout of c1a1f34
     - release 1.4 plan: slack at the fix's pins on release 1.3, flow's extraction
     - +4,982.9 (register port)
     - 0
     - +22.2 (shift, FF)
     - not run
     - not run
     - 11,466
     - release_1.4.rst
   * - r24
     - scratch, on release 1.3
     - release 1.4 stage trials: held-wire branches, ties, blockages for the spacing rule
     - not run
     - not run
     - not run
     - 0
     - 0 on new shapes
     - 11,466
     - release_1.4.rst
   * - r25
     - 99edb1c to 426e66c
     - release 1.4 stage, frozen, equivalence, proof, reports, testbench before and after
     - +43.4 (sign-off, r26)
     - 0
     - +55.3 (new flop, FF)
     - 0
     - 0
     - 11,466
     - release_1.4.rst
   * - r26
     - 426e66c
     - release 1.4 record runs: parasitics, then minimum area, then sign-off
     - +43.4
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 11,466
     - release_1.4.rst
   * - r27
     - layout of 426e66c
     - release 1.4 drc draws of the 9 changed windows, seeds 5 and 38
     - not run
     - not run
     - not run
     - 0
     - 0
     - 11,466
     - release_1.4.rst
   * - r28
     - 2e5374b, clean checkout
     - ``make signoff``: five releases to GDS, sign-off with --release, reports, spare reports, hand-off views
     - +43.4
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 11,466
     - release_1.4.rst
   * - r29
     - 2e5374b, then a897168, clean checkout
     - CI (``.ci/run``) with the release 1.4 steps
     - not run
     - not run
     - not run
     - 0
     - not run
     - 11,466
     - release_1.4.rst
   * - r30
     - 54dde70 (``flow_1.5/trial.mk`` of d78b7af)
     - release 1.5 trial: release 1.4's function at 1 GHz with release 1.2's flow, detailed placement, ideal clocks
     - -24.2
     - -129.3
     - +12.7 (FF)
     - not routed
     - not routed
     - 22,381 with macros
     - release_1.5.rst
   * - r31
     - 54dde70
     - release 1.5 first placement of the grade's flow, ideal clocks, before repair
     - -33.2
     - -637.5
     - +19.8 (FF)
     - not routed
     - not routed
     - not reported
     - release_1.5.rst
   * - r32
     - eff49f4
     - release 1.5 layout to GDS with spares, slack run, reports, first release run (failed the record alone)
     - +24.8
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,435
     - release_1.5.rst
   * - r33
     - layout of eff49f4, configuration of 5932a49
     - release 1.5 record run (``--record``)
     - +24.8
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,435
     - release_1.5.rst
   * - r34
     - layout of eff49f4
     - release 1.5 drc draws, seeds 1 to 8 beside the default draw
     - not run
     - not run
     - not run
     - 0
     - 0
     - 11,435
     - release_1.5.rst
   * - r35
     - d8b7c15, clean checkout
     - ``make signoff``: six releases to GDS, sign-off with --release two at a time, reports, spare reports, hand-off views
     - +24.8
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,435
     - release_1.5.rst
   * - r36
     - d8b7c15, clean checkout
     - CI (``.ci/run``) with the release 1.5 steps
     - not run
     - not run
     - not run
     - 0
     - not run
     - 11,435
     - release_1.5.rst
   * - r37
     - RTL of eff49f4
     - release 1.5 probe of the step look-ahead's test, and two faults put into a copy of it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.5.rst
   * - r38
     - working tree before 5ef9476, with its RTL; the target as in c0e2ee0
     - release 1.6 trial: release 1.5's flow with the 256x256 memory, facing plan, detailed placement and global routing, ideal clocks
     - +15.4
     - 0
     - +10.5 (FF)
     - 0
     - not routed
     - 22,185 with macros
     - release_1.6.rst
   * - r39
     - working tree before c0e2ee0 (``make release-1.6-plan-facing``)
     - release 1.6 facing plan with the port strips, placement and global routing, before repair
     - -53.0
     - not reported
     - +13.9 (FF)
     - 0
     - not routed
     - 22,195 with macros
     - release_1.6.rst
   * - r40
     - working tree before c0e2ee0 (``make release-1.6-plan-outward``)
     - release 1.6 outward plan with the port strips, placement and global routing, before repair
     - -136.0
     - not reported
     - +19.9 (FF)
     - 0
     - not routed
     - 22,337 with macros
     - release_1.6.rst
   * - r41
     - flow of c0e2ee0 without its third repair round and strip release
     - release 1.6 first layout: spare stage stopped (DPL-0038); the repaired layout then failed sign-off's slew check on 38 pins
     - not run
     - not run
     - not run
     - 0
     - not run
     - not reported
     - release_1.6.rst
   * - r42
     - c0e2ee0, record of 962e896
     - release 1.6 layout to GDS with spares, reports, hand-off views, record run (``--record``)
     - +12.1
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,419
     - release_1.6.rst
   * - r43
     - layouts of eff49f4 and c0e2ee0
     - drc draws: release 1.5 seeds 9 to 14, release 1.6 seeds from 1
     - not run
     - not run
     - not run
     - 0
     - 0
     - 11,435 and 11,419
     - release_1.6.rst
   * - r44
     - 962e896
     - step look-ahead test on releases 1.5 and 1.6 and its faults; word-map test and its faults
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.6.rst
   * - r45
     - 962e896, clean checkout
     - ``make signoff``: seven releases to GDS, sign-off with --release two at a time, reports, spare reports, hand-off views
     - +12.1
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,419
     - release_1.6.rst
   * - r46
     - 962e896, clean checkout
     - CI (``.ci/run``) with the release 1.6 steps
     - not run
     - not run
     - not run
     - 0
     - not run
     - 11,419
     - release_1.6.rst
   * - r47
     - 734a1c4 (files), trial
     - release 1.7 trial, split plan: placement, tree, global routing
     - +23.5 placed, +22.8 routed globally
     - 0
     - not reported
     - none, 0.0% above capacity
     - not routed
     - not reported
     - release_1.7.rst
   * - r48
     - 734a1c4 (files)
     - facing plan through global routing
     - -149.6 placed, -298.7 routed globally
     - not reported
     - not reported
     - none, 23.8% above capacity
     - not routed
     - not reported
     - release_1.7.rst
   * - r49
     - 734a1c4 (files)
     - outward plan through global routing
     - -259.9 placed, -113.3 routed globally
     - not reported
     - not reported
     - none, 28.1% above capacity
     - not routed
     - not reported
     - release_1.7.rst
   * - r50
     - 734a1c4
     - release 1.7 layout to GDS with the spares
     - +22.3 (layout tool)
     - 0
     - +12.0 (layout tool)
     - 0
     - 0 (router)
     - 11,502
     - release_1.7.rst
   * - r51
     - 734a1c4
     - reports, hand-off views and record run (SIGNOFF PASS, 29 passed)
     - +27.7
     - 0
     - +7.2 (FF, shift)
     - 0
     - 0
     - 11,502
     - release_1.7.rst
   * - r52
     - 734a1c4
     - design-rule draws, seeds 1 to 20 of release 1.7 and seed 19 of release 1.6
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - release_1.7.rst
   * - r53
     - 241ba1e, clean checkout
     - ``make signoff``: eight releases to GDS, sign-off with --release, reports and hand-off views in lanes; exit 0 after 9,413 s
     - +27.7
     - 0
     - +7.2 (FF, shift)
     - 0
     - 0
     - 11,502
     - release_1.7.rst
   * - r54
     - 241ba1e, clean checkout
     - CI (``.ci/run``) with the release 1.7 steps, 2,514 s
     - not run
     - not run
     - not run
     - 0
     - not run
     - 11,502
     - release_1.7.rst
   * - r55
     - 3431d8b, the project's CI
     - CI (``.ci/run``) stopped in ``release-1.3-ci`` after 1,894 s, exit 1: no space left on the disk
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.7.rst
   * - r56
     - 3431d8b, clean checkout
     - CI (``.ci/run``), 3,072 s, 22 passed; build folder 10.3 GiB at most
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.7.rst
   * - r57
     - 3431d8b, clean checkout
     - ``make signoff``: layouts, chains and hand-off views passed; stopped in the lanes by the machine's shutdown, no exit code
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - release_1.7.rst
   * - r58
     - 3431d8b, clean checkout
     - ``make signoff``: eight releases to GDS, sign-off with --release, reports and hand-off views in lanes; exit 0 after 10,260 s
     - +27.7
     - 0
     - +7.2 (FF, shift)
     - 0
     - 0
     - 11,502
     - release_1.7.rst
   * - r59
     - 999be2c, clean checkout
     - CI (``.ci/run``), 3,481 s, 22 passed; build folder 10.3 GiB at most
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.7.rst
   * - r60
     - 3431d8b, layout of 734a1c4
     - design-rule draws, seeds 21 to 48 of release 1.7, all passing; 353 of 432 windows
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - release_1.7.rst
   * - r61
     - 8e4e8ee
     - release 1.8 first layout: sign-off frozen, electrical and slack; READBACK flops without clock gates (L4)
     - +20.9
     - 0
     - +7.3 (FF, shift)
     - 0
     - not run
     - not reported
     - release_1.8.rst
   * - r62
     - 037df26
     - release 1.8 layout with a clock gate per READBACK word: frozen and slack; two trunk vias below the clock rule (L5)
     - +27.8
     - 0
     - +7.9 (FF, shift)
     - 0
     - not run
     - 11,626
     - release_1.8.rst
   * - r63
     - 037df26, layout of r62
     - record run: SIGNOFF FAIL, 28 passed, the RTL check read the eight-clock READBACK array as an unmapped memory
     - +27.8
     - 0
     - +7.9 (FF, shift)
     - 0
     - 0
     - 11,626
     - release_1.8.rst
   * - r64
     - record commit of release 1.8
     - release 1.8 layout with one READBACK clock gate; reports pass, no trunk place below the clock rule
     - +20.8
     - 0
     - +7.5 (FF, shift)
     - 0
     - not run
     - 11,381
     - release_1.8.rst
   * - r65
     - record commit of release 1.8
     - make reset-ports (5 passed, 17 failed as expected), make release-1.8-bench (12 of 12)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.8.rst
   * - r66
     - record commit of release 1.8, layout of r64
     - record run: SIGNOFF PASS, 29 passed
     - +20.8
     - 0
     - +7.5 (FF, shift)
     - 0
     - 0
     - 11,381
     - release_1.8.rst
   * - r67
     - record commit of release 1.8, layout of r64
     - make scan-out-netlist: passes on the routed netlist, fails without chain 4's gate
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.8.rst
   * - r68
     - 34fc33c, clean checkout
     - ``make signoff``: nine releases to GDS, sign-off with --release, reports and hand-off views in lanes; exit 0 after 10,673 s
     - +20.8
     - 0
     - +7.5 (FF, shift)
     - 0
     - 0
     - 11,381
     - release_1.8.rst
   * - r69
     - 34fc33c, clean checkout
     - CI (``.ci/run``), 2,618 s, 25 passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.8.rst
   * - r70
     - record commit of release 1.8, layout of r64
     - design-rule draws, seeds 1 to 4 of release 1.8, all passing; 219 of 432 windows
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - release_1.8.rst
   * - r71
     - 614c99e
     - ``make reset-ports-850``: 5 runs passed and 17 failed as expected; ``make reset-ports`` the same
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.9.rst
   * - r72
     - 28d4ada
     - release 1.9 layout to GDS with spares, and its reports, all passing
     - +19.5 (end-of-life report)
     - 0
     - +11.5 (FF, end-of-life report)
     - 0
     - not run
     - not reported
     - release_1.9.rst
   * - r73
     - record commit of release 1.9, layout of r72
     - record run: SIGNOFF PASS, 29 passed
     - +25.1
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,483
     - release_1.9.rst
   * - r74
     - ca82a8b, clean checkout
     - ``make signoff``: ten releases to GDS, sign-off with --release, reports and hand-off views in lanes; exit 0 after 12,823 s
     - +25.1
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 11,483
     - release_1.9.rst
   * - r75
     - ca82a8b, clean checkout
     - CI (``.ci/run``), 2,941 s, 28 passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1.9.rst
   * - r76
     - record commit of release 1.9, layout of r72
     - design-rule draws, seeds 1 to 20 of release 1.9, all passing; 326 of 418 windows
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - release_1.9.rst
