Release 1.6
===========

Release 1.6 is release 1.5's function with one ``fakeram7_256x256`` memory
per context bank, in release 1.5's outline and pins (specification,
*Release 1.6*). Its RTL is release 1.5's with the memory patch of
``pair_word``, its testbench release 1.5's with the step look-ahead test,
its constraints release 1.5's, its flow ``flow_1.6`` followed by release
1.3's spare stage, and its sign-off configuration
``signoff/qpx_engine_r16.toml``. The released layout was built at commit
c0e2ee0 and has the checksums DEF 377c20d9 and netlist 9914f236.

Run r38: trial
--------------

``make release-1.6-trial`` synthesized release 1.5's patched RTL with the
memory change (46,950 cells, 15,854 registers) and took it through global
routing with release 1.5's flow settings and the facing floorplan, in 68 s
to placement and 63 s more to global routing on seven threads. At SS with
ideal clocks and placement parasitics, before timing repair, the worst
setup slack was +15.4 ps and hold at FF +10.5 ps. The worst ends were the
context loop (``wb_roce`` into itself). The Ethernet queue's ring count,
the worst Ethernet input end, sat 14.5 um from the edge, and the port-path
report, run again with its new edge limit of 10 um, failed on it:

.. code-block:: none

    ib       1088 port flops, farthest 13.9 um from the edge: u_slice0.u_ib_tx_queue.out_data[34]$_DFFE_PP_
    FAIL port_slack: ib port flop u_slice0.u_ib_tx_queue.out_data[34]$_DFFE_PP_ 13.9 um from the edge, limit 10 um
    eth      1088 port flops, farthest 15.2 um from the edge: u_slice0.u_eth_tx_queue.slot_count[0]$_DFF_P_
    FAIL port_slack: eth port flop u_slice0.u_eth_tx_queue.slot_count[0]$_DFF_P_ 15.2 um from the edge, limit 10 um

Global routing had no overflow. Its tightest spot (115% of what detailed
routing can fill) lay over the north-west memory near its pin edge, and
0.6% of the die was above capacity, against 2.9% for release 1.5. These
figures went into the plan, which was then reviewed (design review,
*Review of release 1.5, and the plan of release 1.6*).

Runs r39 and r40: the two memory plans
--------------------------------------

``make release-1.6-plan-facing`` and ``make release-1.6-plan-outward`` ran
the derivative's flow, with the port-flop strips, each through global
routing in a folder of its own, with unit slack and port-path slack at
placement. Both strips held 544 port flops each, 193 um2 in 860 um2 (23%),
and every port flop lay within 10 um of its edge in both plans. Placement
figures are at SS and FF with ideal clocks, before repair; release 1.5's
are its first placement (run r31) and its rebuilt placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Trial (facing, no strips)
     - Facing (r39)
     - Outward (r40)
   * - Standard-cell area after placement (um2)
     - 11,326
     - 11,013
     - 11,023
     - 11,165
   * - Setup at SS / FF, placement (ps)
     - -33.2 / not recorded
     - +15.4 / +197.1
     - -53.0 / +190.7
     - -136.0 / +176.3
   * - Hold at SS / FF, placement (ps)
     - not recorded / +19.8
     - +55.9 / +10.5
     - +42.9 / +13.9
     - +46.4 / +19.9
   * - Worst end and its stage
     - memory write data from WB
     - context loop, ``wb_roce`` into WB
     - IB head payload load, select from the pipeline across the strip
     - memory write data from the lock buffer, across the back of the memory
   * - Write data into the memories (ps)
     - -33.2
     - +39.2
     - +35.2
     - -136.0
   * - Address, enables, read data (ps)
     - +59.5, +134.3, +331.7
     - +149.6, +193.7, +406.1
     - +130.4, +151.8, +420.0
     - +57.3, +121.5, +370.7
   * - Context loop, translate, ingress buffers, output queues (ps)
     - see run r31
     - +15.4, +23.2, +91.7, +53.2
     - -17.1, -0.3, -53.0, +40.2
     - -136.0, -6.1, +37.7, +18.3
   * - Port inputs IB / Ethernet (ps, edge um)
     - see run r31
     - +105.3 (1.9), +53.2 (14.5)
     - +77.7 (7.7), +40.2 (8.6)
     - +117.1 (7.7), +18.3 (9.1)
   * - Global-route wire (um)
     - 937,357
     - 849,973
     - 908,364
     - 1,042,800
   * - Die above routing capacity, tightest spot
     - 2.9%, 119%
     - 0.6%, 115%
     - 2.3%, 120%
     - 3.9%, 122%
   * - Clock latency at the tree step, latest flop (ps)
     - 323.4
     - 309.4
     - 305.2
     - 320.8
   * - Vt mix, power, hold cells, IR drop
     - see run r32
     - not measured before routing
     - measured on the layout (run r42)
     - not measured (not routed)

The facing plan was chosen: no overflow in either, but it has the smaller
share of the die above capacity, 134,000 um less wire, and 83 ps more at
the worst end. In the outward plan the write data of each memory must
reach its pins around the far edge of the macro, and that path missed by
136 ps. The strips cost the facing plan 68 ps against the trial at
placement: the worst ends are now the IB head payload, whose load select
comes from the pipeline and spreads along the 107 um strip, and the
context loop lost 32 ps to the cells that the strips moved. The plan's
placement mark was 5% of the period (50 ps); at -53.0 ps the facing plan
was just beyond it, and it went on to the tree and routing, since release
1.5 gained 58 ps from its first placement to sign-off.

Pictures of both plans at placement: ``runs/plan_facing_1.6.png`` and
``runs/plan_outward_1.6.png``.

Run r41: first layout, and what stopped it
------------------------------------------

``make release-1.6`` took the facing plan to GDS. Two faults showed, each
mended at its cause in ``flow_1.6``:

- Release 1.3's spare stage, which locks every cell and legalizes only the
  spares, stopped: ``[ERROR DPL-0038] Utilization greater than 100%,
  impossible to legalize: 1106 sites short``. The port strips are regions
  nested in their link regions. In a scratch session, putting the strips'
  flops back into their link regions before the spare stage let it place
  every spare (4.7 um at most). The derivative's repair hook
  (``flow_1.6/eco.tcl``) now does that after the last repair, where
  nothing but the spares moves afterwards.
- The quick sign-off run (``--only slack,electrical,clocks``) passed
  setup and hold at every corner, but ``electrical`` failed on 38 pins at
  SS: hold cells that release 1.2's last repair had put on scan links of
  the output queues' rings, whose routed wires are long, gave 357 ps of
  slew at worst against 150 ps. The hook now extracts the routed block
  again and repairs slew, then setup, then hold, and routes the changes.
  A first try without the setup repair left the flow's setup at -13.2 ps;
  with it the round ended at +10.0 ps setup, +11.8 ps hold and no slew
  violation.

The quick run also read the shared grade, which derates the 256x128, and
stopped on it. Sign-off of release 1.6 now reads the derivative's own
grade (``QPX_GRADE``), whose typical-only macro is the 256x256, and the
sign-off sdc check holds the 14% derate on it.

Run r42: layout, reports and the record run
-------------------------------------------

The second ``make release-1.6`` built the layout to GDS with the spares in
99 s from the repair stage on (the whole flow took about 3.5 minutes on
seven threads). The repair hook ended:

.. code-block:: none

    eco: setup -67.7 ps, hold -9.4 ps, 254 slew and 0 capacitance violations
    eco: second round from setup 6.3 ps, hold -9.4 ps, 0 slew violations
    eco: third round from setup 6.1 ps, hold 12.0 ps, 38 slew violations
    eco: after the third round setup 10.0 ps, hold 11.8 ps, 0 slew violations
    eco: 4 port-flop strips back in their link regions

The project's reports on it (``make release-1.6-reports``, ``make
handoff-1.6``):

.. code-block:: none

    PASS trace_chains: 16 chains, 15854 flops
    PASS slvt_share 8.3 % of 66743 cells, limit 32 %
    PASS clock_layers: 717 trunk nets on M5 to M7 (routed wires), 2539 leaf nets, 175.84 um of pin access in 9898 pieces on 717 nets, longest piece 0.309 um
    PASS eol_timing mode func corner slow: setup wns 9.8 tns 0.0, hold wns 32.7 tns 0.0 (ps)
    PASS eol_timing mode func corner fast: setup wns 172.3 tns 0.0, hold wns 11.3 tns 0.0 (ps)
    PASS eol_timing mode shift corner fast: setup wns 883.4 tns 0.0, hold wns 10.8 tns 0.0 (ps)
    PASS idle_power 9.0 % of full load (standard cells, 3.575 of 39.549 mW), limit 15 %
    PASS gated_flops 99.0 % of 15854 flops, at least 90 %
    PASS hold_buffers 1009, at most 2196
    PASS spare_report 138 groups, 11 kinds within R 18 um of 64973 cells, in 4.1 s
    SCAN PASS: 16 chains
    PASS port_slack
    PASS 9 units timed
    PASS clock_spacing: 6366 places below the rule on 717 nets, 6366 of allowed kinds
    PASS abstract: 1427 pins and the outline of build/handoff_1.6/qpx_engine.lef equal build/handoff_1.5/qpx_engine.lef

Clock tree at SS (``make clock-tree-report``): the registers' insertion
runs from 243.6 to 279.2 ps, mean 265.4 ps, skew 35.6 ps; the four
memories' clock pins lie 2.3 to 10.1 ps after the flops' mean, within the
15 ps window. At FF the mean is 171.4 ps and the skew 21.8 ps.

Unit slack on the final netlist with the flow's extraction (layout tool's
timer):

.. code-block:: none

    slow-path decision     1926 pins  worst setup    26.8 ps  at u_slice0.rd_desc[140]$_DFFE_PP_/D
    output formatting       984 pins  worst setup    97.9 ps  at u_slice1.fmt_desc[87]$_DFFE_PP_/D
    translate              3768 pins  worst setup    10.6 ps  at u_slice1.mod_steps_equal[19]$_DFFE_PP_/D
    context loop           4280 pins  worst setup    10.3 ps  at u_slice1.wb_ib[87]$_DFFE_PP_/D
    lock buffer           14364 pins  worst setup   150.6 ps  at u_slice0.u_lock_buffer.dirty[8]$_DFFE_PP_/D
    arbiter                 168 pins  worst setup    74.4 ps  at u_slice1.rd_index[8]$_DFFE_PP_/D
    ingress buffers        3876 pins  worst setup    20.5 ps  at u_slice0.u_ib_rx_buffer.head_data[149]$_DFFE_PP_/D
    output queues         15732 pins  worst setup    11.1 ps  at u_slice0.u_eth_tx_queue.slot_count[3]$_DFF_P_/D
    register port          3384 pins  worst setup   741.9 ps  at u_cmd_crossing.cmd_data[66]$_DFFE_PP_/D

Hold cells: the power-groups report counts 1,009 hold buffers, against
1,466 in release 1.5 and the budget of 2,196. A trace back from every
memory input through hold cells finds 118 of the layout's 973 ``HB`` cells
in chains into memory inputs (4 of 1,291 in release 1.5).

The record run, ``signoff run signoff/qpx_engine_r16.toml --record -j 6``
with the derivative's grade, took 38 minutes beside the reports and the
design-rule draws and ended in **SIGNOFF PASS**, 29 passed, with antenna,
rebuilt, levels, faults and record not applicable; it wrote 21 figures to
``runs/signoff.csv``:

.. code-block:: none

    PASS  frozen       4 of 4 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  bench        16 of 16 items passed, 502 s
    PASS  electrical   13 of 13 items passed, 615 s
    PASS  slack        36 of 36 items passed, 626 s
    PASS  power        4 of 4 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  routing      6 of 6 items passed, 1733 s
    PASS  sdc          23 of 23 items passed, 1978 s
    PASS  gatesim      24 of 24 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  mutants      2 of 2 items passed, 2293 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS qpx_engine_r16: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first attempt with ``--release --record`` together was refused by the
command, and a second, ``--record`` alone, failed ``design`` (13 runs
against at most 12, with the test as its own run) and could not read the
frozen start, whose memories the configuration did not know. The test moved
into the ``translate`` run, and the configuration names release 1.5's
memory with its LEF for the frozen check, which then passed; that run was
stopped and the record run above started afresh.

Release 1.6 against release 1.5, each from its record run (release 1.5:
run r33) and the project's reports (runs r42 and r32):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup at SS / TT / FF, functional (ps)
     - +24.8 / +127.5 / +181.5
     - +12.1 / +116.0 / +172.9
   * - Hold at SS / TT / FF, functional (ps)
     - +36.6 / +19.5 / +10.4
     - +31.8 / +20.9 / +8.9
   * - Setup at SS, hold at FF, shift (ps)
     - +701.6, +10.4
     - +745.2, +9.3
   * - Worst setup path
     - ``ib_tx0_ready`` into ``out_valid`` (+24.8), port input
     - ``eth_tx0_ready`` into ``slot_count[3]`` (+12.1), port input
   * - Ready inputs, IB tx0 / tx1, Ethernet tx0 / tx1 (layout tool's timer, routed)
     - +19.5 / +21.9 / +24.5 / +27.8
     - +118.2 / +29.5 / +9.6 / +12.2
   * - Cells placed / synthesized, cell area (um2)
     - 68,067 / 47,181, 11,434.8
     - 67,181 / 46,946, 11,418.7
   * - Vt mix SLVT / LVT / RVT
     - 2.7% / 11.2% / 86.1%
     - 8.3% / 16.8% / 74.9%
   * - Standard-cell power at full load (goal 43.0 mW)
     - 38.183 mW
     - 38.988 mW
   * - Sign-off ``power_mw``, of it ``macro_power_mw``
     - 108.14, 69.96 mW
     - 97.58, 58.59 mW
   * - Idle power, gated flops (project's report)
     - 8.0%, 99.0%
     - 9.0% (3.575 of 39.549 mW), 99.0%
   * - Hold buffers (project's count)
     - 1,466
     - 1,009
   * - Wire, vias
     - 781,794 um, 799,661
     - 757,958 um, 867,161
   * - Clock latency at SS (mean of registers), skew
     - 273.2 ps, 31.6 ps
     - 269.5 ps, 35.1 ps
   * - Static IR drop, worst rail
     - 0.883%
     - 0.866%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

Sign-off adds the limits' figure for each memory (5.9 mW for a 256x128,
11.8 mW for a 256x256, 47.2 mW in both) to the access energy of the kit's
view. The view gives the 256x256 the 256x128's energy an access, and the
256x256 is accessed half as often, so ``macro_power_mw`` holds 11.39 mW of
that energy in release 1.6 against 22.76 mW in release 1.5. The 10.6 mW
lower ``power_mw`` comes only from the view and is no saving; the
comparable figures are the standard cells (38.988 against 38.183 mW) and
the memories at 47.2 mW in both. The IR drop was computed at sign-off's
power, which for the memories is 58.59 mW, above the 47.2 mW of the
limits.

The Ethernet ready inputs are the worst paths, at +12.1 ps at sign-off,
below the plan's mark of +15 ps and below release 1.5's +26.2 ps, though
they meet timing. The ring flops sit 8.6 um from the edge and the state
logic behind the pin is the one of release 1.5 (finding T5). The layout
tool reads the IB ready input of slice 0 at +118.2 ps, since its worst end
moved to a clock gate's enable.

Runs r43: design-rule draws
---------------------------

The drc check ran alone with ``--seed``, two draws at a time on two
threads each, from the first layout that looked closed:

.. code-block:: none

    signoff run signoff/qpx_engine_r16.toml --only drc --seed N -j 2 --out /var/cache/qpx/drc16/seedN

Every draw passed, in 1,558 to 1,858 s. With the record run's default draw,
seeds 1 to 18 cover 296 of the 418 windows (``runs/drc_coverage_1.6.txt``):

.. code-block:: none

    draw default: 84 windows, 84 new, 84 so far
    draw seed1: 84 windows, 47 new, 131 so far
    draw seed2: 84 windows, 31 new, 162 so far
    draw seed3: 84 windows, 28 new, 190 so far
    draw seed4: 84 windows, 22 new, 212 so far
    draw seed5: 84 windows, 14 new, 226 so far
    draw seed6: 84 windows, 10 new, 236 so far
    draw seed7: 84 windows, 7 new, 243 so far
    draw seed8: 84 windows, 7 new, 250 so far
    draw seed9: 84 windows, 6 new, 256 so far
    draw seed10: 84 windows, 7 new, 263 so far
    draw seed11: 84 windows, 4 new, 267 so far
    draw seed12: 84 windows, 3 new, 270 so far
    draw seed13: 84 windows, 3 new, 273 so far
    draw seed14: 84 windows, 4 new, 277 so far
    draw seed15: 84 windows, 5 new, 282 so far
    draw seed16: 84 windows, 1 new, 283 so far
    draw seed17: 84 windows, 8 new, 291 so far
    draw seed18: 84 windows, 5 new, 296 so far
    296 of 418 windows drawn, 122 not drawn

The stopping rule of five draws in a row without a new window was not
reached: seed 16 added one window, and seeds 17 and 18 eight and five.
Seeds 5 and 6 first
failed when the disk filled, and the later seeds of that attempt exited at
once; all were drawn again. Seeds from 19 on were running at the landing
and are not counted.

Release 1.5's draws went on with seeds 9 to 14 beside them, at two
threads each, until release 1.6's draws took the threads (finding T2). All
passed, and release 1.5 now has 303 of its 418 windows drawn in 15 draws
(``runs/drc_coverage_1.5.txt``):

.. code-block:: none

    draw seed9: 84 windows, 9 new, 278 so far
    draw seed10: 84 windows, 6 new, 284 so far
    draw seed11: 84 windows, 9 new, 293 so far
    draw seed12: 84 windows, 2 new, 295 so far
    draw seed13: 84 windows, 1 new, 296 so far
    draw seed14: 84 windows, 7 new, 303 so far
    303 of 418 windows drawn, 115 not drawn

Release 1.5's stopping rule was not reached either.

Run r44: the step look-ahead test and the word-map test
-------------------------------------------------------

The test ``read_steps`` (``pair_word/read_steps_test.patch``) drives, in
both slices, a READ one admission behind a lead descriptor on the same
index, for each of the 44 pairs of IB and RoCE MTU codes that give
different MTUs and four that give the same, at 11 lengths, with the READ
from either link. It counts at the ports each READ at d = 1 by kind and
fails if a kind is missing. Sign-off's bench takes twelve runs at most, and
the patched testbench already has twelve, so the test runs inside the
``translate`` run, after its own checks. In the simulator, per slice:

.. list-table::
   :header-rows: 1

   * - Simulator
     - IB step larger
     - IB step smaller
     - Equal steps
     - Same MTU
   * - Poppy
     - 1,232
     - 1,224
     - 1,416
     - 352
   * - Verilator
     - 1,232
     - 1,232
     - 1,408
     - 352

The two simulators draw a few random values in another order, so their
counts differ slightly. With the test as its own run (before it moved into
``translate``), it passed on release 1.5's RTL and on release 1.6's in both
simulators, and failed on both faults of run r37 in both, with ``BENCH FAIL
(40 errors, stopped)``: the forwarded step equality held at 1 (first error
at cycle 13,980) and the IB step looked up for MTU code 0 whatever the code
(cycle 15,212). A scratch copy that spaced the READs to d = 2 failed its
count ("no READ with IB step larger at d = 1 from ib_rx0"). In its final
place, ``make release-1.6-t3-on-1.5`` passes the ``translate`` run on
release 1.5's RTL in both simulators, and ``make release-1.6-bench`` passes
all 12 runs on release 1.6's.

``make release-1.6-word-map`` runs ``pair_word/word_map_tb.sv`` on the
wrapper and bank of release 1.6 in both simulators: walking ones and zeros
through update and drain over all 256 bits, 300 random pairs, and words
put straight into the model and read, comparing the model's stored word
with the pair. It checks 820 stored words and 1,009 reads and passes. A
copy of ``qpx_sram.sv`` with both halves swapped on write and read failed
in the simulator through the same target:

.. code-block:: none

    ERROR at 2.0 ns: update of row 0: stored word has the halves swapped, the IB half in bits 255:128 and the RoCE half in bits 127:0
    FAIL poppy word_map (0.1 s, exit 1)

With IB bit 127 and RoCE bit 0 moved it failed with 181 errors, and with
the halves swapped on the read side only with 1,005.

What these tests leave out: a register command one admission ahead of a
READ (the look-ahead's install and teardown data), which the register port
cannot place at a fixed admission; the swap of the two forwarded steps,
which no output shows (run r37); the word map on the netlist, and with
``scan_en`` high. The model's clock-edge table counts each macro twice,
once for each half, so the testbench's edge totals are twice the pins'
edges (37,004 a slice, as in release 1.5, from half the clock pins).

Run r45: clean run of make signoff
----------------------------------

A clean clone of 962e896 with an empty build folder ran ``make signoff``
from 23:37:53. It rebuilt the seven layouts, each to its recorded DEF and
netlist checksums:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF
     - Netlist
   * - 1.0
     - 3141589d
     - f3d4afa4
   * - 1.1
     - 1a7c4e92
     - 7bf18445
   * - 1.2
     - fca8a084
     - 52e618e2
   * - 1.3
     - 2bb63b78
     - 623cfaa8
   * - 1.4
     - 6ad5b989
     - c4849c36
   * - 1.5
     - bd376a06
     - 42ac4a32
   * - 1.6
     - 377c20d9
     - 9914f236

The sign-off runs with ``--release``, two at a time:

.. code-block:: none

    SIGNOFF PASS qpx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_r13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_r15: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_r16: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.6's run passed the record (23 of 23) against the figures of run
r42.

The builds took from 23:37:53 to 23:51 and the sign-off runs until 02:31.
The reports and hand-off views of the seven releases followed, one after
another. At 03:19, when the release landed, they had passed for releases
1.0 to 1.3, with no failed line in the log, and were running on release
1.4's; release 1.5's and 1.6's reports and the seven releases' hand-off
views had not run yet. The target's exit code and total time are
therefore not recorded, and finding T1 is not met. Release 1.6's reports
and hand-off views passed on the working build (run r42). The seven
sign-off runs took 2 h 40 min two at a time, and the reports about 50
minutes for four releases, so the whole target needs about 4 h 30 min on
this machine; it was started 5 h 40 min into the session, after the
layout and the record run.

A first clean run, started at 23:18:50 with CI beside it, ended when the
disk filled at about 23:30, during its first two sign-off runs: the
builds of releases 1.0 to 1.6, a build of the previous session, two clones
and the draws had taken the machine's allowance. The old build and clones
were removed, and the session's shell was restarted, which ended every run
that the session had started, the draws and CI too. The clean run above
was then started afresh from an empty build folder, and the draws and CI
again, each detached from the shell.

Run r46: CI
-----------

A clean clone of 962e896 with an empty home folder and only ``PATH`` and
``FLOW_HOME`` set ran ``.ci/run`` at a lower priority while the clean run of
``make signoff`` (run r45) and two design-rule draws ran beside it. It took
3,203 s, about 53 minutes, within the 60 allowed, and ended ``19 passed,
0 failed``. The release 1.6 steps are ``release-1.6-rtl``,
``release-1.6-bench`` and ``release-1.6-word-map``.

A first attempt, started at 23:19 beside the first clean run, ended with it
when the disk filled (run r45).
