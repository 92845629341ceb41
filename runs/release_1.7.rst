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
