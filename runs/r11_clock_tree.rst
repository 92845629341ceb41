Run r11: designed top of the clock tree
=======================================

The block at ``WB_DEPTH`` 9 (commit 78db3c4), rebuilt from the clock tree
step with a top of the tree of our own, leaf gates sized in the tree step and
an ECO that repairs to its margins. Both layouts below, r10 and r11, start from the same
placed database (``3_place.odb`` byte for byte). The whole sign-off passed on the new layout
(``runs/r11_signoff.txt``, figures recorded in ``runs/signoff.csv``):

.. code-block:: none

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed   (30 of 30, 20 of 20)
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed   (0.754% VDD, 0.722% VSS)
    PASS  power        4 of 4 items passed   (94.0 mW at full load)
    PASS  goals        3 of 3 items passed   (die_area_um2 40301)
    SIGNOFF PASS qpx_engine: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

The tree before
---------------

The tree builder built the whole tree from the port. Three of its buffers
(BUFx24, BUFx16f, BUFx16f or BUFx8) stood between the pin and each branch
gate, and the placer had put the four branch gates into the west pin
channels of their slices, 19 to 34 um into the channel. Below them, most
flops sat behind eight buffers and two gates. The tree of ``clk_core`` had
2,530 buffers, and 1,864 of them stood right behind leaf gates.

Two things made it long. All clock gates are ICGx1 in RVT, the one gate that
synthesis may use, and the platform's dont_use list bars every gate from the
tree builder and the repairs, so none was ever sized. Into its five or six
flops an ICGx1 has 90 ps of slew at SS, over the clock limit, so the tree
builder put a buffer behind 1,411 of the 2,426 leaf gates, a level more on
most paths. The branch gates, ICGx1 as well, took about 32 ps at SS to drive
the single buffer behind them, with three levels above them instead of two.

The memories' late arrival
--------------------------

The specification had the memories clocked 25 to 40 ps after the mean of the
flops. No tree we measured shows that when a memory is measured like a flop,
midway between its early and late arrival, as sign-off measures the flops.
On this run's first layout the memories were 7.9 ps before to 3.6 ps after
the flops' mean at SS, and on a routed layout at ``WB_DEPTH`` 4 (12,498
flops) from before the change of depth, 9.7 to 0.6 ps before it. The figure
is reproduced only by setting a memory's late arrival against the flops'
midway mean (that layout, SS):

.. code-block:: none

    flops: early mean 282.0 late mean 357.3 mid 319.6 (12506)
    u_slice1.g_bank[0].u_bank.u_roce_half.u_macro/clk early 285.0 late 353.1:
        late - flop mid +33.5, late - flop late -4.2

The 22 to 34 ps there are the derates alone (cells 1.09 late and 0.91 early
on a tree of about 320 ps). There was nothing to fix in the tree for the
memories. In both trees each one has a buffer of its own (BUFx8 before,
BUFx12f now) beside its clock pin, which sits at the outer end of its pin
channel and loads 25 fF, and the tree builder balances it like a cluster of
flops. In this run they are 3 to 8 ps after
the flops' mean at SS and FF.

What was built
--------------

``flow/cts.tcl``, the hook ahead of the tree builder, now builds the top of
the tree and leaves the rest to the builder:

- The four branch gates are found by their pattern, made ICGx8DC in SLVT, and
  placed at the point of the central band nearest the centroid of their
  loads, on their own slice's side. Every centroid lies over the slice's
  memories.
- Every other gate (2,426 in both clocks) is made ICGx3 in LVT, which drives
  six flops with 29 ps of slew at SS.
- A BUFx24 is inserted on the clock port's net in the middle of the band.
  The tree builder adds its own root buffer on that net at the pin, so the
  trunk runs from the pin up the channel on M7 to our centre buffer, which
  drives the four gates and the ungated branch.
- The gates and the centre buffer are legalized, fixed and set dont_touch.

``CTS_ARGS`` is unchanged. ``scripts/report_clock_tree.tcl``, run by ``make
clock-tree-report``, gives the figures below and checks the port skew
against 5% of the period, the memories against 15 ps around the flops' mean,
the clock slew against the grade and that every sink is behind a buffer. On
the placed database, which has no tree, it failed all four.

The first layout of the new tree missed sign-off twice by a hair: hold in
shift mode at FF by 0.7 ps (``scan_in[2]`` to
``u_slice1.u_ib_rx_buffer.head_data[110]`` SI) and the slew at
``load_slew30596/A`` on ``scan_mode``'s buffer chain (150.5 ps against 150).
The ECO read the hold path at +1.8 ps and left it, since it repaired only
what failed. The slew it never saw, because the timer gives the nets behind
a port under case analysis no real slew (23 ps there, 139 ps with the case
analysis off). ``flow/eco.tcl`` now repairs setup and hold below their
margins (10 and 8 ps) and runs the design repair with 10% of each slew limit
in hand, with the ports' case analysis taken off for that repair alone. In
this run it added 598 hold buffers and one slew buffer, and both misses
passed.

Figures
-------

Clock figures are from ``scripts/report_clock_tree.tcl`` on the routed
database with the flow's SPEF, each corner in a session of its own, arrivals
midway between early and late. Sign-off figures are from ``signoff run
signoff/qpx_engine.toml --only timing`` on each layout.

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r11
   * - Insertion delay at the flops, SS (least / mean / most)
     - 302.4 / 316.6 / 338.8 ps
     - 244.9 / 258.2 / 273.5 ps
   * - Insertion delay at the flops, FF
     - 186.9 / 199.1 / 215.1 ps
     - 160.1 / 171.3 / 184.4 ps
   * - Skew at the flops, SS / FF
     - 36.4 / 28.2 ps
     - 28.7 / 24.3 ps
   * - Port skew, SS / FF
     - 20.2 / 10.8 ps
     - 11.0 / 7.7 ps
   * - Memories against the flops' mean, SS
     - -7.9 to +3.6 ps
     - +2.8 to +7.7 ps
   * - Memories against the flops' mean, FF
     - -1.5 to +10.5 ps
     - +3.0 to +8.0 ps
   * - Buffers and gates from the pin to most flops
     - 8 and 2
     - 6 and 2
   * - Buffers in the ``clk_core`` tree
     - 2,530 (BUFx4f 1,132, BUFx24 937, BUFx6f 207, BUFx12f 191, BUFx8 34,
       BUFx16f 29)
     - 567 (BUFx6f 206, BUFx4f 189, BUFx12f 118, BUFx24 48, BUFx16f 4,
       BUFx8 2)
   * - Clock gates
     - 2,430 ICGx1 (RVT)
     - 4 ICGx8DC (SLVT), 2,426 ICGx3 (LVT)
   * - Trunk nets on M5 to M7 (clock-layer report)
     - 1,990 of 1,990
     - 469 of 469
   * - Hold buffers (tree step, routing step, ECO)
     - 4,414, 1,879, none
     - 2,210, 1,530, 598
   * - Design area with the memories
     - 23,610 um2
     - 23,029 um2
   * - Sign-off: latency / skew / port skew / slew at TT
     - 317.6 / 39.1 / 20.3 / 45.9 ps
     - 258.9 / 30.4 / 10.6 / 43.8 ps
   * - Sign-off: setup SS / hold FF
     - +50.0 / +6.6 ps
     - +98.6 / +7.6 ps

Worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Start and end
     - Slack
     - Dominating stage
   * - Setup SS, r10
     - ``eth_rx0_valid`` to ``u_slice0.u_eth_rx_buffer.spare_data[138]`` D
     - +50.0 ps
     - The port's 590 ps count from the late arrival of the reference
       register (358 ps) and the capture is early (273 ps). Five hold
       buffers take 193 ps of the 405 ps of logic.
   * - Setup SS, r11
     - ``eth_rx1_valid`` to ``u_slice1.u_eth_rx_buffer.head_data[1]`` D
     - +98.6 ps
     - The same port path: reference late at 290 ps, capture early at
       229 ps, and two hold buffers take 74 ps of 375 ps.
   * - Hold FF, r10
     - ``u_slice1.u_eth_rx_buffer.spare_data[134]`` to
       ``u_slice1.u_eth_tx_queue.ring[4][94]`` SI
     - +6.6 ps
     - Scan shift with no logic (clock to QN, 28 ps) against 40 ps between
       two leaf gates of the port branch, less 34 ps of common path.
   * - Hold FF, r11
     - ``u_slice1.u_eth_tx_queue.ring[4][50]`` to
       ``u_slice1.u_eth_tx_queue.ring[5][46]`` SI
     - +7.6 ps
     - The same kind: clock to QN 27 ps against 38 ps between two leaf
       gates, less 31 ps of common path.

The shorter tree carries less derate. On the worst port path the reference
and the capture now lie 61 ps apart instead of 85, which gave most of the
48 ps of setup. The post-tree estimate at FF read 28.2 ps of skew against
23.0 before, because the ungated branch came out 11 ps early there. Routed,
the same tree has 24.3 ps.

The equivalence check proved the final netlist, with its resized gates,
equal to the RTL (``Verdict: EQUIVALENT (exit 0)``). The clock-layer report
found 469 of 469 trunk nets on M5 to M7, and the Vt mix report 5.0% SLVT of
69,102 cells. The idle-power report passed with 11.1% of full load (3.849
of 34.694 mW in the standard cells) and 93.9% of flops behind a gate. It was
not run on the layout before, so the change is not known. The scan shift
simulation of the final netlist passed on all 16 chains.

Not checked in this run: the clock figures in shift mode, which the clock
tree report does not cover (sign-off's port skew in shift mode is 9.0 ps at
SS).
