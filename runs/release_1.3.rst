Release 1.3
===========

Release 1.3 is the routed release 1.2 layout with 138 groups of spare
cells, put in by ``flow_1.3/spares.tcl`` (specification, *Release 1.3*).
Its sign-off configuration is ``signoff/qpx_engine_r13.toml``. The layout
was built at commit c1a1f34 (DEF 2bb63b78, netlist 623cfaa8) on the
release 1.2 layout of run r17, which the same build gave again with the
checksums of that run (DEF fca8a084, netlist 52e618e2).

Run r18: unit slack for the plan
--------------------------------

Before the first stage run, ``scripts/unit_slack.tcl`` read the worst
setup slack at SS by unit on the release 1.2 layout, with the flow's SPEF
and the grade's derates:

.. code-block:: none

    slow-path decision     1926 pins  worst setup   159.1 ps  at u_slice1.rd_desc[3]$_DFFE_PP_/D
    output formatting       984 pins  worst setup    49.2 ps  at u_slice0.fmt_desc[127]$_DFFE_PP_/D
    translate              3480 pins  worst setup    32.7 ps  at u_slice1.mod_steps_equal[21]$_DFFE_PP_/D
    context loop           4320 pins  worst setup    47.0 ps  at u_slice1.wb_msn_offset[21]$_DFFE_PP_/D
    lock buffer           14364 pins  worst setup   371.8 ps  at u_slice1.u_lock_buffer.dirty[5]$_DFFE_PP_/D
    arbiter                 168 pins  worst setup   202.6 ps  at u_slice1.rd_index[1]$_DFFE_PP_/D
    FAIL ingress buffers: no timed path
    FAIL output queues: no timed path
    register port          3381 pins  worst setup   870.6 ps  at u_cmd_crossing.cmd_data[113]$_DFFE_PP_/D

The script fails, and the failure stands: it finds no timed path into the
registers of the ingress buffers and output queues, although sign-off
times them, so the plan gives no slack for the link units. Those registers
hang behind the always-enabled port gates, whose enable is a tie-high
cell, and the timer passes no rising edge through a clock gate whose
enable is held at 1 (a probe on ``head_data[0]`` of slice 0's IB buffer
found no path). The worst figure, 32.7 ps, lies 10.7 ps below sign-off's worst
path on the same layout (finding X4).

A test cell of 18 um of M2 at SS with the grade's derates, driven by a
NAND2x1 and by a BUFx6f into an INVx1, gave the wire costs of the plan
(31.5 and 8.4 ps). The cell was a scratch netlist and SPEF for the timer,
and it is not kept.

Run r19: the stage and sign-off
-------------------------------

The first stage run left the groups of the west and east grid columns
outside the link units' fenced strips, since the legalizer keeps other
cells out of a strip's region, and it moved them by up to 16 um:

.. code-block:: none

    [WARNING DPL-9537] On the routed layout 460 cell(s) moved over 12 rows, spare_008_tielo_a by 16.0 um, since no place was free nearer. Check the timing after the route.

A group whose point lies in a strip now joins the strip's group. The
second run moved no spare more than 5.5 um, and its router left no
violation:

.. code-block:: none

    spares: 128 grid points, 40 dropped over memories
    spares: 138 groups, 2208 cells, 276 tie nets
    spares: legalization moved a spare at most 5.522 um from its point
    spares: 0 routing violations
    spares: fillers: 99861 at the start, 3373 gave way, 2457 added

The first sign-off run of that layout failed three items:

.. code-block:: none

    FAIL  frozen       5 of 6 items passed, 290 s
            fail clock_tree: 276 changes: spare_000_flop (added), spare_000_gate (added), ...
            fail cells_added/min: 2070 (at least 2208)
            fail cell_area_um2: 11466 (at most 11466)

- The tree comparison counts the 138 spare flops and 138 spare clock gates
  as added, though their clock pins sit on a tie-low net. They are listed
  under ``except`` with that reason, and the run with the exception
  passed 7 of 7 frozen items.
- Sign-off counted 15 cells a group. The tie-high cells had no pin on a
  net, and sign-off takes such a cell for fill. A copy of the layout whose
  tie-high cells drive nets of their own gave 2,208 added cells and the
  same 401 rerouted nets, so the stage now gives each tie-high cell a net
  (``spare_NNN_high``), which a fix extends.
- The area bar had rounded release 1.2's figure down. It now adds the
  spares' 267.60 um2 to the exact 11,198.43 um2.

``signoff run signoff/qpx_engine_r13.toml --record`` on the layout of
c1a1f34 then passed and wrote the figures to ``runs/signoff.csv``:

.. code-block:: none

    PASS  frozen       7 of 7 items passed, 336 s
            note: clock_tree: frozen.except allows 276 changes
    PASS  slack        36 of 36 items passed, 540 s
    PASS  drc          3 of 3 items passed
    PASS  goals        25 of 25 items passed, 0 s
    figures: ... cell_area_um2=11466 wire_length_um=6.8599e+05 power_mw=89.947 ... setup_slack_ns=0.043385 hold_slack_ns=0.008903 ...
    SIGNOFF PASS qpx_engine_r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 401 rerouted nets against the bound of 414: the 276 tie
nets and 125 others. Comparing the nets of the two DEFs
(``scripts/def_splice.py compare``) lists those 125 by name. None is a
clock net, and all of the changed shapes lie on M1 to M5:

.. code-block:: none

    M1: 0 wires, 36 via shapes     M2: 434 wires, 428 via shapes
    M3: 419 wires, 580 via shapes  M4: 115 wires, 194 via shapes
    M5: 3 wires, 6 via shapes      V1 to V4: 36, 392, 188 and 6 via shapes
    layers without a change: V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad

The spare report passes on release 1.3 and fails on release 1.2, which
has no spares (``make spare-report``, and the same rule on the release 1.2
DEF):

.. code-block:: none

    PASS spare_radius flop worst 17.39 um over 64747 cells, R 18 um
    PASS spare_radius inv_4 worst 16.93 um over 64747 cells, R 18 um
    PASS spare_report 138 groups, 11 kinds within R 18 um of 64747 cells, in 5.4 s

    FAIL spare_radius gate no spare of this kind, R 18 um
    FAIL spare_report no spare cells, 11 of 11 kinds fail, 0 groups, R 18 um, in 1.3 s

Legalization moved 118 spares in 48 groups more than the 2 um that the
first draft of the plan allowed, all beside the memories, and the worst
cell of the block still lies 17.4 um from a spare flop. The spares take
249.49 um2 and leak 0.335 uW at TT, and the ties take 18.11 um2. The
leakage is each cell's average over its input states, which the Liberty
gives, and is therefore on the high side for tied inputs.

Run r22: the rehearsal
----------------------

``make rehearsal`` made the metal-only change once, on a copy of the
layout of c1a1f34 under ``build/release_1.3/rehearsal``. The query walks
the fan-in cone of each slice's ``sel_request`` back to registers, ports
and memories, and takes the gate with the nearest free spare of its
function. The windows of the release 1.1 change (``scripts/eco_windows.py``)
are those of the release 1.0 layout, since release 1.2 placed the patched
netlist anew, so the choice is made in the cone instead.

.. list-table::
   :header-rows: 1

   * - Slice
     - Gate replaced
     - Spare
     - Distance
     - Old inputs to
   * - 0
     - ``rebuffer23339`` (BUFx2)
     - ``spare_081_buf_6`` (BUFx6f)
     - 1.1 um
     - ``spare_081_low_b``
   * - 1
     - ``u_slice1._13584_`` (INVx1)
     - ``spare_090_inv_4`` (INVx4)
     - 0.8 um
     - ``spare_090_low_b``

The cones hold 18 and 14 gates, and no NAND2 or NOR2 of them had a free
spare of its kind within 5 um, so the rehearsal swapped a buffer and an
inverter. Every other net was held as a special net (67,103 nets and
1,577,696 shapes, each matched after the session), and the router met no
violation. The comparison with release 1.3:

.. code-block:: none

    nets with other wiring: 6
      net23340 spare_081_low_b spare_090_low_b u_slice0._00161_ u_slice1._00160_ u_slice1._06362_
    M1: 0 wires, 38 via shapes   M2: 104 wires, 131 via shapes
    M3: 72 wires, 105 via shapes M4: 7 wires, 12 via shapes
    layers without a change: V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
    0 added, 0 removed, 0 resized, 4 reconnected

So the masks of M1 to M4 and V1 to V3 change, and no base layer.
``signoff run signoff/qpx_engine_r13_rehearsal.toml --only logic,timing``
passed every check that it ran. The figures give 0 cells added, removed,
resized or moved, 6 nets rerouted, and the timing of release 1.3 to the
picosecond (setup +43.4 ps at SS, hold +8.9 ps at FF):

.. code-block:: none

    PASS  frozen       5 of 5 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  rtl          6 of 6 items passed, 372 s
    PASS  slack        36 of 36 items passed, 540 s
    PASS  clocks       16 of 16 items passed, 1593 s
    PASS  sdc          23 of 23 items passed, 1594 s
    SIGNOFF PARTIAL qpx_engine_r13_rehearsal (not signed off): 14 passed; not run: lock, design, bench, ..., goals, faults, record

The goals are not among the checks that ``--only logic,timing`` runs, so
the bound of 6 rerouted nets in its configuration was read from the
figures, not judged. The
routing session held the clock nets as special nets, which carry no
non-default rule, so the new wires were kept at the default spacing from
the clock wires, not the rule's wider one. The two tie nets were rerouted
whole.

Run r21: ``make signoff`` from a clean checkout
-----------------------------------------------

A clean clone of commit acad1fe, with ``build`` linked to an empty folder
and an empty home folder, ran ``make signoff`` once. It took 8,076 s (2 h
15 min) and ended with exit 0. The four layouts were rebuilt in the first
three minutes, with the checksums of runs r15, r17 and r19:

.. list-table::
   :header-rows: 1

   * - Release
     - DEF
     - Netlist
     - ``--release`` run
   * - 1.0
     - 3141589d
     - f3d4afa4
     - SIGNOFF PASS qpx_engine: 28 passed
   * - 1.1
     - 1a7c4e92
     - 7bf18445
     - SIGNOFF PASS qpx_engine_eco1: 29 passed
   * - 1.2
     - fca8a084
     - 52e618e2
     - SIGNOFF PASS qpx_engine_r12: 29 passed
   * - 1.3
     - 2bb63b78
     - 623cfaa8
     - SIGNOFF PASS qpx_engine_r13: 29 passed

.. code-block:: none

    PASS  frozen       7 of 7 items passed, 257 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  goals        25 of 25 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpx_engine_r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check was not applicable in that clone, which lay outside the
project's workspace; it passed in the working tree (run r19). The reports,
the spare report and the hand-off view checks of all four layouts then ran,
and the log holds no FAIL line. On release 1.3:

.. code-block:: none

    PASS slvt_share 2.1 % of 66517 cells, limit 32 %
    PASS idle_power 8.8 % of full load (standard cells, 2.694 of 30.766 mW), limit 15 %
    PASS gated_flops 99.0 % of 15757 flops, at least 90 %
    SCAN PASS: 16 chains
    PASS hold_buffers 1098, at most 2169
    PASS spare_report 138 groups, 11 kinds within R 18 um of 64747 cells, in 4.0 s
    PASS abstract: build/handoff/qpx_engine.lef equals release 1.2's

The idle-power report counts the 138 spare flops and 138 spare clock gates
apart, and the end-of-life, clock-tree and netlist-view checks print them
apart too. Those three checks had failed on the spare flops before they
learned to (commit d05e16d). The abstract comparison fails on a copy of the
LEF with one pin rectangle changed.

Before and after
----------------

Power is at TT in the idle-power report's windows; the other figures are
sign-off's (runs r17 and r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells
     - 64,747
     - 66,955
   * - Spares by kind
     - none
     - 276 NAND2, 276 NOR2, 138 each of AOI22, OAI22, XOR2, INVx1, INVx4, BUFx2, BUFx6f, SDFHx1 and ICGx3; 276 TIELO and 138 TIEHI
   * - Cell area (um2)
     - 11,198.4
     - 11,466.0
   * - Spares' and ties' area (um2)
     - 0
     - 249.5 and 18.1
   * - Standard-cell power at full load and idle (mW, TT)
     - 30.762, 2.693
     - 30.766, 2.694
   * - Sign-off power (mW)
     - 89.944
     - 89.947
   * - Setup SS / TT / FF, functional (ps)
     - +43.4 / +207.0 / +281.4
     - +43.4 / +205.4 / +282.0
   * - Hold SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.3
     - +34.4 / +19.1 / +8.9
   * - Setup SS / TT / FF, shift (ps)
     - +883.7 / +987.0 / +1,042.8
     - +883.7 / +987.0 / +1,042.8
   * - Hold SS / TT / FF, shift (ps)
     - +34.4 / +19.1 / +9.1
     - +34.4 / +19.1 / +10.0
   * - Wire length (um)
     - 684,657
     - 685,992
   * - Nets rerouted
     - a new layout
     - 401
   * - IR drop
     - 0.753%
     - 0.753%

Not run
-------

The rehearsal tries no spare flop, spare clock gate, chain cut or clock
net (finding X6), and its wiring got no design-rule or layout check.
