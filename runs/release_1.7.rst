Release 1.7
===========

Release 1.7 is release 1.6's function, memories and grade in a landscape
site of 233.28 x 172.8 um, for a chip that stacks its four engines in one
column (specification, *Release 1.7*). Its RTL is release 1.6's with the
output queue patch of ``landscape``, its testbench release 1.6's with the
memory clock checks, its constraints release 1.6's, its flow ``flow_1.7``
followed by release 1.3's spare stage, and its sign-off configuration
``signoff/qpx_engine_r17.toml``.

Run r47: trial
--------------

``make release-1.7-trial`` took release 1.6's netlist (46,946 cells, 15,854
registers) through global routing with release 1.6's flow and hooks in the
first landscape floorplan, the split plan, on seven threads (5 min 30 s,
with a rebuild of release 1.6 in front of it). At SS with ideal clocks and
placement parasitics, before timing repair, the worst setup slack was
+23.5 ps, on the Ethernet ready input into an output queue's slot count.
The floorplan script placed every pin in release 1.6's order:

.. code-block:: none

    floorplan: u_slice0.g_bank\[0\].u_bank.u_pair.u_macro MY at 28.080 87.720
    floorplan: u_slice0.g_bank\[1\].u_bank.u_pair.u_macro R0 at 171.950 87.720
    floorplan: u_slice1.g_bank\[0\].u_bank.u_pair.u_macro R180 at 28.080 1.080
    floorplan: u_slice1.g_bank\[1\].u_bank.u_pair.u_macro MX at 171.950 1.080
    floorplan: 652 west pins in release 1.6's order
    floorplan: 652 east pins in release 1.6's order
    floorplan: 121 south pins in release 1.6's order

After the tree and repair, global routing had no overflow, 0.0% of the die
above capacity and 916,024 um of wire, and its worst setup slack was
+22.75 ps. The tree builder gave 233.5 to 278.7 ps of latency and 45.2 ps
of skew. The port flops lay at most 9.1 um from their edge. The same
figures came out of ``make release-1.7-plan-split``, which repeats the
trial in the split plan's own folder (2 min 10 s). The outline report was
first run on the floorplan DEF before the scan swap with only the LVT
cell LEF and crashed on unknown cells (ODB-0421); the release's report
reads the floorplan database after the swap with every cell LEF.

Runs r48 and r49: the other memory plans
----------------------------------------

``make release-1.7-plan-facing`` and ``make release-1.7-plan-outward`` ran
the same flow in folders of their own through global routing, 2 min 32 s
and 2 min 39 s. Figures at SS, ideal clocks and placement parasitics, from
``scripts/unit_slack.tcl`` and ``scripts/port_slack.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - split (r47)
     - facing (r48)
     - outward (r49)
   * - Worst setup at placement (ps)
     - +23.5, output queues
     - -149.6, context loop
     - -259.9, translate
   * - Slow-path decision, translate, context loop (ps)
     - +62.8, +46.9, +39.6
     - -47.0, -77.0, -149.6
     - -145.7, -259.9, -144.4
   * - Arbiter, ingress buffers, output queues (ps)
     - +34.9, +25.3, +23.5
     - -65.5, -44.7, -35.1
     - -169.1, -85.2, -134.6
   * - Memory write data, address (ps)
     - +106.7, +181.6
     - -31.0, +156.2
     - -91.1, +18.9
   * - Ethernet input, IB input (ps)
     - +23.5, +97.1
     - +12.8, +114.3
     - +45.3, +112.5
   * - Worst setup at global routing (ps)
     - +22.75
     - -298.69
     - -113.34
   * - Die above capacity, tightest spot
     - 0.0%, 112% over the south-east memory
     - 23.8%, 129% at (68, 17)
     - 28.1%, 139% at (83, 76)
   * - Wire at global routing (um)
     - 916,024
     - 1,191,106
     - 1,184,906
   * - Clock tree latency, skew (ps)
     - 233.5 to 278.7, 45.2
     - 249.1 to 292.7, 43.6
     - 259.1 to 300.5, 41.4

In the facing plan the pipeline of both slices crowds into the 30 um
channel and the regions beyond the memories, and its nets reach the pins
over the memories. In the outward plan the banks' read data meet only
across both memories. The split plan was chosen. In the outward plan both
south spans stood equally far from the centre, so ``clk_core`` went to
190.5 um and the scan pins bunched behind it at 0.192 um; its clock figures
carry that bias. The pictures are ``runs/plan_split_1.7.png``,
``plan_facing_1.7.png`` and ``plan_outward_1.7.png``.

The plan was then read against the requirements (design review, *Review
of the release 1.7 plan*). Among its findings, the reading showed that
release 1.6's Ethernet ready inputs fell 28 ps from placement to sign-off,
which would take the trial's +23.5 ps below the plan mark, so the output
queue patch went into the first run of the release's flow.

Run r50: first layout
---------------------

``make release-1.7`` ran the release's flow to the GDS with both patches of
``landscape`` in the RTL and testbench (46,790 cells synthesized, 156 fewer
than release 1.6's netlist), in 6 min 28 s on seven threads with a rebuild
of release 1.6 in front of it, which came back at its recorded checksums.
The repair hook's three rounds on the routed database ended at +22.3 ps of
setup and +12.0 ps of hold in the layout tool's timer:

.. code-block:: none

    eco: second round from setup 22.3 ps, hold 1.6 ps, 0 slew violations
    eco: third round from setup 22.3 ps, hold 11.7 ps, 0 slew violations
    eco: after the third round setup 22.3 ps, hold 12.0 ps, 0 slew violations
    eco: 4 port-flop strips back in their link regions

This first layout looked closed and was kept. It has the checksums DEF
2a46726d and netlist ea75dac8, built from the files of commit 734a1c4.

Run r51: reports and the record run
-----------------------------------

``make release-1.7-reports`` passed every report in 15 min 20 s, and
``signoff run signoff/qpx_engine_r17.toml --record -j 6`` ended in
SIGNOFF PASS, 29 passed, in 38 min 44 s:

.. code-block:: none

    PASS  frozen       2 of 2 items passed, 219 s
    PASS  slack        36 of 36 items passed, 448 s
    PASS  power        4 of 4 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS qpx_engine_r17: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.7 against release 1.6, from the record runs (r51 and r42) and
the project's reports on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Die, aspect, starting utilization
     - 185.652 x 217.080 um, 0.86:1, 53%
     - 233.280 x 172.800 um, 1.35:1, 53.2%
   * - Setup at SS / TT / FF, functional (ps)
     - +12.1 / +116.0 / +172.9
     - +27.7 / +132.1 / +183.6
   * - Hold at SS / TT / FF, functional (ps)
     - +31.8 / +20.9 / +8.9
     - +33.0 / +18.5 / +8.6
   * - Setup at SS, hold at FF, shift (ps)
     - +745.2, +9.3
     - +778.8, +7.2
   * - Worst setup path, dominating stage
     - ``eth_tx0_ready`` into ``slot_count[3]`` (+12.1), queue state logic
     - ``eth_rx1_desc[98]`` into ``head_data[98]`` (+27.7), two hold cells on
       the input (148 ps of 270)
   * - Cells placed / synthesized, cell area (um2)
     - 67,181 / 46,946, 11,418.7
     - 66,223 / 46,790, 11,502.3
   * - Vt mix SLVT / LVT / RVT
     - 8.3% / 16.8% / 74.9%
     - 3.1% / 10.7% / 86.2%
   * - Standard-cell power at full load (goal 43.0 mW)
     - 38.988 mW
     - 38.045 mW
   * - Sign-off ``power_mw``, of it ``macro_power_mw``
     - 97.58, 58.59 mW
     - 96.74, 58.70 mW
   * - Idle power, gated flops (project's report)
     - 9.0% (3.575 of 39.549 mW), 99.0%
     - 7.7% (2.957 of 38.446 mW), 99.0%
   * - Hold buffers (project's count)
     - 1,009
     - 1,034
   * - Wire, vias
     - 757,958 um, 867,161
     - 767,321 um, 784,522
   * - Die above capacity at global routing, tightest spot
     - 2.3%, 120%
     - 0.7%, 112% over the north-west memory's west edge
   * - Clock latency at SS (mean of registers), skew
     - 269.5 ps, 35.1 ps
     - 248.9 ps, 48.9 ps
   * - Static IR drop, worst rail
     - 0.866%
     - 0.876%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

Unit slack on the routed netlist (layout tool's timer, SS): slow-path
decision +155.4, output formatting +48.5, translate +29.7, context loop
+28.7, lock buffer +226.7, arbiter +121.1, ingress buffers +22.4, output
queues +29.7 (a ring count), register port +772.3 ps; memory address +98.8,
write data +47.3, enables +235.6 and read data +423.2 ps. No ready input is
among the fifteen worst paths of sign-off's SS report, whose worst is the
Ethernet data input above, so the ready inputs end above +27.7 ps, against
the plan mark of +15 ps (finding K5). At placement the port-path report
read the Ethernet ready input at +27.2 ps, against +23.5 ps in the trial
without the patch.

The clock-spacing measure, now without an allowance for vias beside the
supply grid, found 5,486 places below the rule on 356 nets, all on pieces
that the router tapers at cell pins, and one via of the root next to the
clock's block pin:

.. code-block:: none

    Worst places of via/signal (1), gap and rule in um, at the gap's centre:
      M6 0.059 < 0.064 at (116.7000, 0.1120): clk_core via VIA56 taper to scan_in[0] (wiring), own pin 1.258 um away
    PASS clock_spacing: 5486 places below the rule on 356 nets, 5486 of allowed kinds

No place lies beside the supply grid, so the two attempts of the plan at
finding K2 were not run. The outline report and the abstract comparison
were each seen to fail on bad inputs. ``make release-1.7-outline-fails``
ran the outline report on release 1.6's layout and on release 1.7's
floorplan before the scan swap:

.. code-block:: none

    outline_1.6/outline.rpt:FAIL height 217.080 um, at most 173
    outline_1.6/outline.rpt:FAIL aspect 0.855:1 (width over height), landscape and at most 1.4:1
    outline_1.6/outline.rpt:FAIL starting utilization 97.4 % (standard cells and macros over the core), target 53 +- 1.5 %
    outline_unswapped/outline.rpt:FAIL starting utilization 49.9 % (standard cells and macros over the core), target 53 +- 1.5 %

The 97.4% counts the filler cells of a final layout; the report is meant
for a floorplan. ``compare_abstracts.py --order`` failed on copies of
release 1.7's LEF with two pins' shapes swapped, one pin moved to M6 and one
pin's direction changed:

.. code-block:: none

    west edge: 652 pins against 652, order differs first at ib_rx0_desc[1]
    pin ib_rx0_desc[0] on ['M6'] against ['M4']
    pin ib_rx0_desc[0] DIRECTION OUTPUT against INPUT

``make handoff-1.7`` passed every view check, and its LEF keeps release
1.6's pins:

.. code-block:: none

    PASS abstract: 1427 pins of build/handoff_1.7/qpx_engine.lef keep the directions, layers, edges and order of build/handoff_1.6/qpx_engine.lef (east 652, south 121, west 652)

Run r52: design-rule draws
--------------------------

From the first layout that looked closed, ``signoff run
signoff/qpx_engine_r17.toml --only drc --seed N -j 2`` drew 87 of the 432
windows a draw, two draws at a time beside the record run and the clean
run, 23 to 29 minutes each, and then seven at a time on the free
machine after the clean run. Seeds 1 to 20 all passed; the first draws of
seeds 13, 15 and 18 were stopped unfinished while the clean run needed the
threads and were drawn again. With the record run's default draw they
cover 316 of the 432 windows (``runs/drc_coverage_1.7.txt``). The last five
draws added 2, 7, 7, 5 and 3 windows, so the stopping rule of five draws in
a row without a new window was not reached. Release 1.6's draws went on
with seed 19, which passed and added 3 windows, 299 of 418
(``runs/drc_coverage_1.6.txt``); its stopping rule was not reached either
(finding K4).

Run r53: clean run of make signoff
----------------------------------

``make signoff`` ran from a clean checkout of 241ba1e on an empty build
folder, from 06:05:18 to 08:42:11, and exited with code 0 after 9,413 s (2 h
37 min). It started two hours into the working session, once the layout
and record of release 1.7 were committed, not within its first 30 minutes
as finding K1 asks. The time of each step, from
``build/reports/signoff_steps.txt``:

.. code-block:: none

    layouts 1.0 1.2 173.97 s, exit 0
    layouts 1.1 1.3 45.10 s, exit 0
    layouts 1.4 1.5 187.29 s, exit 0
    layout 1.6 183.83 s, exit 0
    layout 1.7 167.80 s, exit 0
    chains and spares 26.96 s, exit 0
    hand-off views 635.24 s, exit 0
    sign-off qpx_engine_r16 2633.00 s, exit 0
    sign-off qpx_engine_r17 2712.85 s, exit 0
    reports 4291.34 s, exit 0
    sign-off qpx_engine 2178.11 s, exit 0
    sign-off qpx_engine_eco1 2222.44 s, exit 0
    sign-off qpx_engine_r12 1719.45 s, exit 0
    sign-off qpx_engine_r13 1725.03 s, exit 0
    sign-off qpx_engine_r14 1814.45 s, exit 0
    sign-off qpx_engine_r15 1966.74 s, exit 0
    lanes 8627.13 s, exit 0

Every layout came back at the checksums of its record:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF
     - Netlist
     - Sign-off with ``--release``
   * - 1.0
     - 3141589d
     - f3d4afa4
     - SIGNOFF PASS, 29 passed
   * - 1.1
     - 1a7c4e92
     - 7bf18445
     - SIGNOFF PASS, 30 passed
   * - 1.2
     - fca8a084
     - 52e618e2
     - SIGNOFF PASS, 30 passed
   * - 1.3
     - 2bb63b78
     - 623cfaa8
     - SIGNOFF PASS, 30 passed
   * - 1.4
     - 6ad5b989
     - c4849c36
     - SIGNOFF PASS, 30 passed
   * - 1.5
     - bd376a06
     - 42ac4a32
     - SIGNOFF PASS, 30 passed
   * - 1.6
     - 377c20d9
     - 9914f236
     - SIGNOFF PASS, 30 passed
   * - 1.7
     - 2a46726d
     - ea75dac8
     - SIGNOFF PASS, 30 passed

Release 1.7's release run passed lock 3 of 3, frozen 2 of 2, goals 4 of 4,
record 23 of 23 and LVS 7 of 7, with nothing open. The reports of the eight
releases and the chain of hand-off views passed in their own lanes, beside
the sign-off runs, and ended well before them. The lanes held the load near
16 to 23 on the machine's 15 threads while CI and a design-rule draw ran
beside them, and the sign-off runs took 29 to 45 minutes each.

Run r54: CI
-----------

``.ci/run`` from a clean checkout of 241ba1e with an empty home folder and
only ``PATH`` and ``FLOW_HOME`` set, at a lower priority beside the clean
run, took 2,514 s (22 passed, 0 failed), within the 70 minutes allowed.

Run r55: CI of 3431d8b on the CI host
-------------------------------------

The project's CI of 3431d8b ran ``.ci/run`` and stopped after 1,894 s with
exit code 1. In ``release-1.3-ci``, sign-off's frozen check of release 1.3
could not write its files::

    ERROR frozen       0 of 1 items passed, 49 s
            error run: openroad exited with 1: Error: error writing "file4": no space left on device
    OSError: [Errno 28] No space left on device

The cause was the disk, not the design: the working session had left about
100 GB of build folders (layouts, clean runs and design-rule draws) under
``/var/cache`` on a disk of about 120 GB, and CI's own build folder needs
about 10.3 GiB (runs r56 and r59). Those folders were deleted before the
next hand-in, and ``.ci/run`` now prints the free space of its disk
against that need before it starts (999be2c).

Run r56: CI of 3431d8b
----------------------

``.ci/run`` from a clean clone of 3431d8b with an empty home folder and only
``PATH`` and ``FLOW_HOME`` set, at a lower priority beside the clean run r57,
passed: 22 passed, 0 failed, exit code 0, 3,072 s. Its build folder,
measured each minute, reached 10,810,064 KB (10.3 GiB).

Run r57: clean run of make signoff, stopped
-------------------------------------------

``make signoff`` from a clean clone of 3431d8b on an empty build folder
started at 09:59:07, four minutes into its working session. Its layouts, the
chains and spares and the hand-off views ended with exit code 0 (layouts 1.0
and 1.2 171.50 s, 1.1 and 1.3 58.67 s, 1.4 and 1.5 213.94 s, layout 1.6
248.86 s, layout 1.7 195.89 s, chains and spares 35.89 s, hand-off views
668.03 s). The machine was shut down at about 11:25 while the sign-off runs
and the reports ran in their lanes, which ended the run and deleted its
build folder: it has no exit code and no total time.

Run r58: clean run of make signoff
----------------------------------

``make signoff`` ran from a clean clone of 3431d8b on an empty build
folder, with an empty home folder and only ``PATH`` and ``FLOW_HOME`` set,
from 11:39:30 to 14:30:30, and exited with code 0 after 10,260 s (2 h 51
min). It started in the first minute of its working session, on the
commit that holds release 1.7's layout and record, as finding K1 asks, and
the records were written while it ran. CI (run r59) ran beside it for its
first hour; the load was 4 to 29 on the machine's 15 threads with CI and
11 to 21 after it. The build folder reached 43,898,108 KB (41.9 GiB). The
time of each step, from ``build/reports/signoff_steps.txt``:

.. code-block:: none

    layouts 1.0 1.2 203.72 s, exit 0
    layouts 1.1 1.3 60.38 s, exit 0
    layouts 1.4 1.5 222.24 s, exit 0
    layout 1.6 206.77 s, exit 0
    layout 1.7 189.55 s, exit 0
    chains and spares 41.68 s, exit 0
    hand-off views 784.06 s, exit 0
    sign-off qpx_engine_r16 3234.34 s, exit 0
    sign-off qpx_engine_r17 3331.48 s, exit 0
    reports 4592.01 s, exit 0
    sign-off qpx_engine 1788.49 s, exit 0
    sign-off qpx_engine_eco1 1861.30 s, exit 0
    sign-off qpx_engine_r12 1714.79 s, exit 0
    sign-off qpx_engine_r13 1709.64 s, exit 0
    sign-off qpx_engine_r14 2074.37 s, exit 0
    sign-off qpx_engine_r15 2432.07 s, exit 0
    lanes 9334.59 s, exit 0

Every layout came back at the checksums of its record (first eight hex
digits of the MD5 sum of ``final/qpx_engine.def`` and ``.v``), and every
configuration gave SIGNOFF PASS with ``--release``:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF
     - Netlist
     - Sign-off with ``--release``
   * - 1.0
     - 3141589d
     - f3d4afa4
     - SIGNOFF PASS, 29 passed
   * - 1.1
     - 1a7c4e92
     - 7bf18445
     - SIGNOFF PASS, 30 passed
   * - 1.2
     - fca8a084
     - 52e618e2
     - SIGNOFF PASS, 30 passed
   * - 1.3
     - 2bb63b78
     - 623cfaa8
     - SIGNOFF PASS, 30 passed
   * - 1.4
     - 6ad5b989
     - c4849c36
     - SIGNOFF PASS, 30 passed
   * - 1.5
     - bd376a06
     - 42ac4a32
     - SIGNOFF PASS, 30 passed
   * - 1.6
     - 377c20d9
     - 9914f236
     - SIGNOFF PASS, 30 passed
   * - 1.7
     - 2a46726d
     - ea75dac8
     - SIGNOFF PASS, 30 passed

Release 1.7's release run passed lock 3 of 3, frozen 2 of 2, goals 4 of 4,
record 23 of 23 and LVS 7 of 7, with nothing open, and gave the record
run's figures again: setup slack +27.652 ps at SS, hold slack +7.176 ps,
standard-cell power at full load 38.045 mW, cell area 11,502 um2. The
reports of the eight releases and the chain of hand-off views passed in
their lanes and ended before the sign-off runs.

Run r59: CI of 999be2c
----------------------

``.ci/run`` from a clean clone of 999be2c with an empty home folder and only
``PATH`` and ``FLOW_HOME`` set, at a lower priority beside the clean run
r58, printed ``CI: 119.0 GiB free on the disk of the checkout, about 10.3
GiB needed`` and passed: 22 passed, 0 failed, exit code 0, 3,481 s, from
11:39:48 to 12:37:49. Its build folder reached 10,810,008 KB (10.3 GiB).

Run r60: design-rule draws, seeds 21 to 48
------------------------------------------

On the layout of release 1.7 that the clean run r58 rebuilt (DEF 2a46726d),
``signoff run signoff/qpx_engine_r17.toml --only drc --seed N -j 2`` drew
seeds 21 to 48, seven at a time on two threads each, 31 to 37 minutes a
draw, from 14:39 to 16:59. All 28 draws passed. The folders of the earlier
draws had not been kept, so ``scripts/drc_coverage.py --earlier`` read the
listing committed at 3431d8b (the default draw and seeds 1 to 20, run r52)
as the first draws; ``make drc-coverage-earlier-fails`` showed it refusing
a listing of another die, one with a line it does not understand and one
without its total. The draws raised the coverage from 316 to 353 of the
432 windows (``runs/drc_coverage_1.7.txt``), 0 to 4 new windows a draw; the
last five added 3, 1, 0, 1 and 1, so the stopping rule of five draws in a
row without a new window was not reached (finding K4). Release 1.6's draws
did not go on in this session.
