Release 1.5
===========

Release 1.5 is release 1.4's function closed at 1 GHz in release 1.4's
outline and pins (specification, *Release 1.5*). Its RTL is release 1.4's
with the two patches of ``grade_1ghz``, its constraints are generated from
the 850 MHz ones, its flow is ``flow_1.5`` (release 1.2's flow in the fixed
outline) followed by release 1.3's spare stage, and its sign-off
configuration is ``signoff/qpx_engine_r15.toml``. One layout was built, on
the first run of the grade's flow, and every later run read it. It was
built at commit eff49f4 and has the checksums DEF bd376a06 and netlist
42ac4a32.

Run r30: trial
--------------

``make release-1.5-trial`` synthesized release 1.4's patched RTL against the
1 GHz constraints and placed it with release 1.2's flow, in 52 s on seven
threads. Synthesis gave 47,532 cells, 15,758 of them registers, and
release 1.2's floorplan sized the same outline as release 1.4's. At SS with
ideal clocks and placement parasitics, before timing repair:

.. code-block:: none

    wns -24.2
    tns -129.3
    hold_wns 48.5   (FF: 12.7)
    setup_violations 18

    slow-path decision     1926 pins  worst setup    -2.5 ps  at u_slice1.rd_desc[119]$_DFFE_PP_/D
    output formatting       984 pins  worst setup   102.5 ps  at u_slice1.fmt_desc[125]$_DFFE_PP_/D
    translate              3480 pins  worst setup    34.3 ps  at u_slice1.mod_steps_equal[19]$_DFFE_PP_/D
    context loop           4320 pins  worst setup   -24.2 ps  at u_slice0.wb_ib[63]$_DFFE_PP_/D
    lock buffer           14364 pins  worst setup   256.7 ps  at u_slice1.u_lock_buffer.dirty[1]$_DFFE_PP_/D
    arbiter                 168 pins  worst setup   171.3 ps  at u_slice1.rd_index[1]$_DFFE_PP_/D
    ingress buffers        3876 pins  worst setup    24.3 ps  at u_slice0.u_eth_rx_buffer.head_data[21]$_DFFE_PP_/D
    output queues         15732 pins  worst setup    56.1 ps  at u_slice0.u_eth_tx_queue.slot_free$_DFF_P_/D
    register port          3384 pins  worst setup   760.2 ps  at u_cmd_crossing.cmd_data[227]$_DFFE_PP_/D

The unit figures come from ``scripts/unit_slack.tcl`` on the placed
database, and the port paths of the plan from ``scripts/port_slack.tcl``.
The worst path runs from ``wb_ib[10]`` through the MTU decode (fan-out 27)
and the five-way step multiplexer into the 24-bit add, and the Ethernet
input path fans ``eth_rx0_valid`` out to the 160 payload multiplexers
through three buffers. Both led to the RTL patches of ``grade_1ghz``.

Run r31: first placement of the grade's flow
--------------------------------------------

After the plan's review, ``make release-1.5-place`` synthesized the patched
RTL (47,189 cells, 15,854 registers) and placed it in the fixed outline in
51 s. With ideal clocks and before repair, the worst setup slack at SS was
-33.2 ps, within the plan's 5% of the period. The context loop's own
paths now met, and the worst ends were the write data of a memory from WB
(-33.2 ps) and the SEL pair select into ``mod_source`` (-24.3 ps). The
Ethernet input path rose from +24.3 to +87.6 ps, and the ready output,
which now also drives the load enables, read +39.0 ps:

.. code-block:: none

    link     dir   slack ps   edge um  register pin
    ib       inp      168.8      11.1  u_slice0.u_ib_tx_queue.out_valid$_DFFE_PP_/D
    ib       out      166.6       9.0  u_slice0.u_ib_rx_buffer.in_ready$_DFF_P_/QN
    eth      inp       87.6      13.0  u_slice1.u_eth_tx_queue.ring_count[2]$_DFFE_PP_/D
    eth      out       39.0       7.7  u_slice1.u_eth_rx_buffer.in_ready$_DFF_P_/QN

Timing repair after the tree closes misses of this size, so the run went on
to GDS without a change. The ready output stayed above the plan's 20 ps
mark, so the flop was not copied.

Run r32: layout, reports and the first release run
--------------------------------------------------

``make release-1.5`` took the layout from the placement to GDS and through
release 1.3's spare stage in 2 min 36 s on seven threads. The tree set-up's
payload-gate hook found no free-running payload flop and added no gate.
The spare stage moved no spare more than 5.3 um and its router left no
violation. ``signoff run --only slack,electrical,clocks`` passed, and then
``--release`` passed 29 items and failed only the record, since no
``--record`` run had been made yet (22 min 23 s, 11.7 GB at most, on eight
threads):

.. code-block:: none

    PASS  frozen       4 of 4 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  gatesim      24 of 24 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1245 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL qpx_engine_r15 (not signed off): 29 passed; failed: record

The project's reports on the layout all passed (``make
release-1.5-reports``):

.. code-block:: none

    PASS slvt_share 2.7 % of 67629 cells, limit 32 %
    PASS clock_layers: 596 trunk nets on M5 to M7 (routed wires), 2586 leaf nets, 143.07 um of pin access in 9106 pieces on 596 nets, longest piece 0.255 um
    PASS eol_timing mode func corner slow: setup wns 15.1 tns 0.0, hold wns 36.7 tns 0.0 (ps)
    PASS eol_timing mode func corner fast: setup wns 179.7 tns 0.0, hold wns 11.2 tns 0.0 (ps)
    PASS idle_power 8.0 % of full load (standard cells, 3.090 of 38.639 mW), limit 15 %
    PASS gated_flops 99.0 % of 15854 flops, at least 90 %
    PASS hold_buffers 1466, at most 2196
    PASS spare_report 138 groups, 11 kinds within R 18 um of 65859 cells, in 3.8 s
    PASS trace_chains: 16 chains, 15854 flops
    SCAN PASS: 16 chains
    PASS clock_spacing: 5576 places below the rule on 596 nets, 5576 of allowed kinds
    PASS 9 units timed

Every spare kind now lies within R of every cell (NAND2 15.90 um, AOI22
16.28 um and OAI22 16.60 um at worst), so the cells that release 1.4 left
beyond R around the register port (finding W1) have their spares again.

Unit slack on the final netlist with the flow's extraction
(``make unit-slack``, the timer that sign-off uses):

.. code-block:: none

    slow-path decision     1926 pins  worst setup    58.3 ps  at u_slice1.rd_desc[127]$_DFFE_PP_/D
    output formatting       984 pins  worst setup    19.9 ps  at u_slice1.fmt_desc[127]$_DFFE_PP_/D
    translate              3768 pins  worst setup    23.4 ps  at u_slice1.mod_steps_equal[5]$_DFFE_PP_/D
    context loop           4320 pins  worst setup    20.0 ps  at u_slice1.wb_status[1]$_DFFE_PP_/D
    lock buffer           14364 pins  worst setup   228.2 ps  at u_slice0.u_lock_buffer.dirty[2]$_DFFE_PP_/D
    arbiter                 168 pins  worst setup    33.4 ps  at u_slice0.rd_index[0]$_DFFE_PP_/D
    ingress buffers        3876 pins  worst setup    40.0 ps  at u_slice1.u_eth_rx_buffer.spare_data[133]$_DFFE_PP_/D
    output queues         15732 pins  worst setup    16.8 ps  at u_slice0.u_ib_tx_queue.out_valid$_DFFE_PP_/D
    register port          3384 pins  worst setup   696.6 ps  at u_cmd_crossing.cmd_data[223]$_DFFE_PP_/D

The look-up of the forwarded steps (``mod_recent_*_step``, 96 flops) ends at
+53.5 ps, and the loop from ``wb_roce`` into ``wb_ib`` at +15.1 ps, with the
layout tool's timer on the same netlist and extraction.

Sign-off's worst setup paths at SS and hold paths at FF, functional mode:

.. code-block:: none

    setup  +24.8 ps  ib_tx0_ready -> u_slice0.u_ib_tx_queue.out_valid          (IB port input)
    setup  +26.2 ps  eth_tx0_ready -> u_slice0.u_eth_tx_queue.ring_count[2]    (Ethernet port input)
    setup  +26.7 ps  u_slice1.wb_roce[115] -> u_slice1.wb_ib[74]              (context loop)
    setup  +27.0 ps  u_slice1.wb_psn_offset[0] -> u_slice1.fmt_desc[127]      (PSN sum in FMT)
    hold   +10.4 ps  u_slice0.u_lock_buffer.entry_pair[180] -> memory write data
    hold   +10.5 ps  ib_rx1_desc[144] -> u_slice1.u_ib_rx_buffer.spare_data[144]

``make release-1.5-equivalence`` proved the synthesized, placed, routed and
final netlists equal to the patched RTL, each in under half a minute, with
``scan_en`` held low and the tap cells ignored. Each of the four proofs
ended equivalent with exit 0.

Run r34: design-rule draws
--------------------------

The drc check ran alone on the release 1.5 layout with seeds 1 to 8, three
or two at a time on two threads each beside the record run and the clean
run of ``make signoff``, each in a folder of its own:

.. code-block:: none

    signoff run signoff/qpx_engine_r15.toml --only drc --seed N -j 2 --out /var/cache/qpx/drc15/seedN

Every draw passed, in 1,668 to 2,180 s. With the record run's default draw
they make nine draws, which cover 269 of the 418 windows
(``runs/drc_coverage_1.5.txt``, written by ``scripts/drc_coverage.py``,
which fails while a window is undrawn):

.. code-block:: none

    draw default: 84 windows, 84 new, 84 so far
    draw seed1: 84 windows, 53 new, 137 so far
    draw seed2: 84 windows, 38 new, 175 so far
    draw seed3: 84 windows, 22 new, 197 so far
    draw seed4: 84 windows, 20 new, 217 so far
    draw seed5: 84 windows, 18 new, 235 so far
    draw seed6: 84 windows, 15 new, 250 so far
    draw seed7: 84 windows, 11 new, 261 so far
    draw seed8: 84 windows, 8 new, 269 so far
    269 of 418 windows drawn, 149 not drawn

The stopping rule of five draws in a row without a new window was not
reached. Seeds 5 and 6 were first started and stopped unfinished, after
the first clean run of ``make signoff`` ran out of memory beside them and
again to leave the memory to the second clean run and CI, and then drawn
in full once CI had ended. A draw could be ended by a guard if free memory
fell below 3 GB, which did not happen.

Run r37: probe of the step look-ahead's test
--------------------------------------------

A scratch monitor, bound into each slice of the patched RTL for this run
only, counted the requests in MOD that take a forwarded pair (d = 1), and
those among them whose two looked-up steps differ, in every run of the
patched testbench in the simulator at 1 GHz. Every run passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Forwarded requests, slice 0 / 1
     - with different steps
   * - ``translate``
     - 3,550 / 3,550
     - 884 / 884
   * - ``hazard``
     - 172 / 173
     - 11 / 0
   * - ``random`` seeds 1 and 2
     - 261 / 333 and 270 / 351
     - 0 / 3 and 4 / 3
   * - the other eight runs
     - 0 to 526
     - 0

Two faults put into a copy of the new logic each failed ``translate`` and
``hazard`` with ``BENCH FAIL (40 errors, stopped)``: the forwarded step
equality held at 1, and the IB step looked up for MTU code 0 whatever the
code. Swapping the two forwarded steps passed every run. That change
cannot be seen, because a READ whose halves have different steps goes to
the slow path without an update, and with equal steps the two are the same
value.

Hand-off views
--------------

``make handoff-1.5`` wrote the views of release 1.5 under
``build/handoff_1.5`` from the 1 GHz constraints, each corner's timing view
in a session of its own, and every view check passed. The LEF abstract
equals release 1.4's byte for byte:

.. code-block:: none

    PASS timing view: 2776 port slacks compared (70 unconstrained in both), largest differences within tolerance -4.3 ps setup at reg_wdata[8], +3.7 ps hold at reg_wdata[8]
    PASS cells: 68075 of 68075 DEF logic cells with the same master, 0 differing or extra, 0 missing, 0 without a timing model
    PASS sdc /work/main/build/handoff_1.5/qpx_engine.func.sdc
    PASS abstract: build/handoff_1.5/qpx_engine.lef equals release 1.4's

Against release 1.4
-------------------

Release 1.4's figures are those of its record run r26 and its reports
(run r25); release 1.5's are those of runs r32 and r33.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (850 MHz)
     - Release 1.5 (1 GHz)
   * - Synthesized cells
     - 47,667
     - 47,181
   * - Placed cells, with tree, repair, hold and spare cells
     - 66,517
     - 67,629
   * - Standard-cell area (um2)
     - 11,466
     - 11,435
   * - Vt mix (SLVT / LVT / RVT)
     - 2.1% / 7.1% / 90.8%
     - 2.7% / 11.2% / 86.1%
   * - Sign-off power at full load (mW)
     - 89.948
     - 108.14
   * - of which standard cells (mW)
     - 30.499
     - 38.183 (goal 43.0)
   * - Idle power, standard cells (project's report)
     - 2.694 of 30.767 mW, 8.8%
     - 3.090 of 38.639 mW, 8.0%
   * - Full load: registers / clock gates / tree / hold / port / repair / logic (mW)
     - 9.679 / 2.916 / 5.386 / 0.116 / 0.413 / 8.062 / 4.196
     - 11.533 / 3.237 / 8.053 / 0.213 / 0.438 / 10.291 / 4.875
   * - Setup SS / TT / FF, functional (ps)
     - +43.4 / +207.1 / +281.8
     - +24.8 / +127.5 / +181.5
   * - Setup SS / TT / FF, shift (ps)
     - +883.7 / +987.0 / +1,042.8
     - +701.6 / +802.6 / +848.1
   * - Hold SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.7
     - +36.6 / +19.5 / +10.4
   * - Hold SS / TT / FF, shift (ps)
     - +34.4 / +19.1 / +9.9
     - +36.6 / +20.4 / +10.4
   * - Worst setup path at SS
     - context loop into ``wb_*`` (run r11)
     - IB port input ``ib_tx0_ready`` into the output queue, then the context loop at +26.7 ps
   * - Hold buffers (count, power at full load)
     - 1,098, 0.116 mW
     - 1,466, 0.213 mW
   * - Wire length (um)
     - 686,264
     - 781,790
   * - Clock insertion at SS, skew of the core's registers (ps)
     - 262.5 mean, 37.8
     - 272.8 mean, 31.3
   * - Clock insertion at FF, skew (ps)
     - 169.5 mean, 26.0
     - 178.6 mean, 22.5
   * - Latency, alternating-bank rate, same-bank burst
     - 7 cycles, 100%, 14
     - 7 cycles, 100%, 14
   * - Static IR drop
     - 0.753%
     - 0.88% on ``VDD``, 0.85% on ``VSS``

The TT and FF setup figures and every hold figure come from the
``--only slack,electrical,clocks`` run of r32, and the SS setup, power and
bench figures from the release runs.

Run r35: ``make signoff`` from a clean checkout
-----------------------------------------------

A clean clone of d8b7c15 in the workspace, with ``build`` linked to an
empty folder, an empty home folder and only ``PATH`` and ``FLOW_HOME`` set,
ran ``make signoff`` once, from 15:28. The builds took about 12 minutes
and the six sign-off runs ended by 17:30. The reports and hand-off views
of the six releases, which the target runs last, were still running at
18:25, when this record was written: the reports of releases 1.0 to 1.4
had passed and release 1.5's had reached its idle-power report, with no
FAIL line, and the views had not started. The target's exit code and total
time were therefore not recorded. The six layouts were rebuilt
with the checksums of runs r15, r17, r19, r26 and r32:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF
     - Netlist
     - ``--release`` run
   * - 1.0
     - 3141589d
     - f3d4afa4
     - SIGNOFF PASS qpx_engine: 29 passed
   * - 1.1
     - 1a7c4e92
     - 7bf18445
     - SIGNOFF PASS qpx_engine_eco1: 30 passed
   * - 1.2
     - fca8a084
     - 52e618e2
     - SIGNOFF PASS qpx_engine_r12: 30 passed
   * - 1.3
     - 2bb63b78
     - 623cfaa8
     - SIGNOFF PASS qpx_engine_r13: 30 passed
   * - 1.4
     - 6ad5b989
     - c4849c36
     - SIGNOFF PASS qpx_engine_r14: 30 passed
   * - 1.5
     - bd376a06
     - 42ac4a32
     - SIGNOFF PASS qpx_engine_r15: 30 passed

.. code-block:: none

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  slack        36 of 36 items passed, 587 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  mutants      2 of 2 items passed, 2530 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpx_engine_r15: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off runs went two at a time on six threads each. A first clean
attempt at commit 16328fb ran three at a time on five threads, and the
kernel ended the main process of release 1.2's run when the machine ran
out of memory beside three design-rule draws and the hand-off views of
release 1.5. That attempt was stopped, and d8b7c15 changed only the number
of runs side by side, before this run started again from an empty build
folder.

Run r36: CI
-----------

A clean clone of d8b7c15 with an empty home folder and only ``PATH`` and
``FLOW_HOME`` set ran ``.ci/run`` at a lower priority while the clean
``make signoff`` of run r35 shared the machine. It took 2,756 s and ended
with exit 0:

.. code-block:: none

    == constraints-1ghz-check
    PASS constraints-1ghz: constraints/qpx_engine_1ghz.func.sdc and constraints/qpx_engine_1ghz.shift.sdc equal their generation
    == release-1.5-rtl
    PASS  bench        16 of 16 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 214 s
    == release-1.5-bench
    16 passed, 0 failed

``release-1.5-bench`` ran all 12 runs of the patched copy's design
description in the simulator, and every one passed.
