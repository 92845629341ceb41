Release 1.4
===========

Release 1.4 is the routed release 1.3 layout with ``STATUS`` bit 1 made
from 14 spares by metal and vias alone (specification, *Release 1.4*). The
stage is ``flow_1.4/fix.tcl`` with ``scripts/def_splice.py``, run by ``make
release-1.4``, and its sign-off configuration is
``signoff/qpx_engine_r14.toml``. The layout was built on the release 1.3
layout of run r19, which the same build gave again with that run's
checksums (DEF 2bb63b78, netlist 623cfaa8). The released layout, built at
commit 426e66c, has the checksums DEF 6ad5b989 and netlist c4849c36. The
netlist has stayed the same since the first stage run, while two fixes
found by the record runs changed the wiring (run r26).

Run r23: timing probe for the plan
----------------------------------

Before the plan was written, ``scripts/pin_slack.tcl`` read the slack at
the pins that the fix would touch on release 1.3, with the flow's SPEF and
the grade's derates, each mode and corner in a session of its own. The
link that the chain cut takes had +22.2 ps of shift hold at FF, and the
register port's data paths had over 4.9 ns of setup slack at SS:

.. code-block:: none

    command0_si    hold       22.2 ps  from u_reg_port.command[6]$_DFFE_PP_/QN     (shift, FF)
    command0_d     setup    5243.9 ps  from reg_addr[15]                          (func, SS)
    rdata1_d       setup    4982.9 ps  from reg_addr[15]                          (func, SS)

The script fails on a pin that the netlist lacks, as it did on a list with a
made-up one.

Run r24: stage trials
---------------------

The review asked that no net reaching above M4 be routed again in full
(design review, Y1), so the first trials kept every existing net's wiring
and routed only the new pins to it, in a scratch folder on the release 1.3
DEF. Each trial took under a minute.

1. The kept wiring of a net was offered to the router as one pin with a
   port on each of its shapes. The router takes one shape of a port and
   refused the rest, so the wire of the kept wiring nearest to the new pins
   became the net's only pin, and the wiring itself special wiring of the
   same net.
2. The tie nets kept the wiring to the spare inputs that they still hold,
   and it passed over the input that the OAI22 of group 43 gives up, so the
   router found no way into that pin. A net that loses a pin and lies
   wholly on M1 to M4 is now routed again in full: the four tie nets that
   lose pins and ``u_reg_port._0007_``.
3. The router then left 268 violations, every one between held objects: a
   kept wire against a pin that has left its net for the session, or held
   wiring that the session reads as separate pieces. None touched a new
   shape. ``flow_1.3/held_route.tcl`` now counts a violation only where it
   touches a new shape, and fails on any such one.
4. The spacing measure of the new shapes against the 499 nets with the
   clock tree's spacing rule found 10 places below the rule, at 18 nm on
   M3 and 24 nm on M4 against 36 and 48:

   .. code-block:: none

       below the rule: u_reg_port.status_read_n to clknet_leaf_0_clk_reg on M4: 0.024 um, rule 0.048 um, at (36.465, 92.160)
       below the rule: u_reg_port.status_select to clknet_leaf_0_clk_reg on M3: 0.018 um, rule 0.036 um, at (36.504, 92.979)
       def_splice: FAIL spacing, 10 places below a net's spacing rule

   With 33,620 blockages that reach the rule's extra spacing out from the
   rule's nets on M2 to M4, the router put no new shape below the rule. One
   more place, from ``spare_043_low_b``, lies in release 1.3 as routed by
   its spares stage, and the measure now leaves shapes that a net had in
   the start DEF out.

The last trial at 8 threads gave the same DEF, byte for byte, as the stage
run by make at 7 threads.

Run r25: the stage, its checks and reports
------------------------------------------

``make release-1.4`` on the working tree that became commit 99edb1c first
stopped at the flow's final report, which copies the routing SDC that the
variant's folder lacked. With it copied, the stage and the final report ran
in 80 s. The layout changed twice more after the record runs of run r26,
and the stage of the released layout, at 426e66c, gave:

.. code-block:: none

    fix: 14 spares taken, 83 pin changes on 36 nets
    prune: u_reg_port._0500_: 5 of 26 wiring pieces removed (M1 1, M2 3, M3 3, M4 1)
    prune: u_reg_port._0501_: 6 of 41 wiring pieces removed (M1 1, M2 3, M3 4, M4 1)
    def_splice: 33620 blockages keep the spacing rules of held nets on M2 M3 M4
    def_splice: 67242 nets held as special nets, 36 left to route, 18 of them to the wiring that they keep
    held_route: 0 routing violations on new shapes, 58011 between held objects alone
    nets with other pins: 23
    new nets: 13
      M1: 0 wires, 110 via shapes      M2: 185 wires, 256 via shapes
      M3: 201 wires, 353 via shapes    M4: 107 wires, 207 via shapes
      V1, V2, V3: 110, 146 and 207 via shapes
    layers without a change: V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
    def_splice: PASS
    def_splice: PASS spacing, 0 places below a net's spacing rule
    PASS check_drc: 0 violations in the box 33.550 82.109 66.325 113.381 um

Besides the 13 new nets, 18 existing nets kept their wiring and gained the
branches to their new pins, and the four tie nets that lost pins and
``u_reg_port._0007_`` were routed again in full. The 58,011 violations
between held objects are mostly the blockages against the held shapes
that they surround. The drops of ``_0500_`` and ``_0501_`` to the old
inverter went on M1 to M4, and the pieces above them, which hold up the
kept M5 and M6 routes, stay.

Sign-off's frozen check (``--only frozen``) first failed with 7 of 14 items
passed, on every changed shape of M1 to M4 and V1 to V3: ``layers`` names
the masks that must not change, and the configuration had listed those
that may. With the masks above the plan's listed, it passed 19 of 19, with
the spare flop as the clock tree's one allowed change. Sign-off's
equivalence and RTL checks (``--only equiv,rtl``) passed.

The project's proof of the final netlist against the patched RTL found no
relation between the registers and gave no answer, with the stages of
release 1.2's synthesis and then of the patched one as its guide. With the
spare flop named after its register in the proof's copy of the netlist it
proved them equal in 59 s, and on a copy with inputs A1 and B1 of the
next-state OAI22 swapped it found them different.

The project's reports on the layout all passed:

.. code-block:: none

    PASS trace_chains: 16 chains, 15758 flops
    chain 15  clk_reg    600 flops  non-inverting
    PASS chain 15: 600 flops, not inverting, 540 bits checked
    SCAN PASS: 16 chains
    PASS idle_power 8.8 % of full load (standard cells, 2.694 of 30.767 mW), limit 15 %
    PASS gated_flops 99.0 % of 15758 flops, at least 90 %
    PASS clk_reg tree: 0 of 600 sinks reached through no buffer
    PASS clock_layers: 499 trunk nets on M5 to M7 (routed wires), 2582 leaf nets, 118.84 um of pin access in 8591 pieces on 499 nets, longest piece 0.189 um
    PASS eol_timing mode func corner fast: setup wns 281.3 tns 0.0, hold wns 11.6 tns 0.0 (ps)
    PASS hold_buffers 1098, at most 2169

The spare report measures the radius to the free spares and lists the
cells that only a used spare kept within R. Three kinds lose it around the
register port:

.. code-block:: none

    LISTED spare_radius nand2 beyond R since spares were used: 159 of 64747 cells, worst 22.49 um (4.49 um over R 18 um) at u_reg_port.command\[0\]$_DFFE_PP_ from spare_035_nand2_1
    LISTED spare_radius aoi22 beyond R since spares were used: 213 of 64747 cells, worst 23.25 um (5.25 um over R 18 um) at u_reg_port._1542_ from spare_043_aoi22
    LISTED spare_radius oai22 beyond R since spares were used: 206 of 64747 cells, worst 20.95 um (2.95 um over R 18 um) at u_reg_port._1409_ from spare_136_oai22
    PASS spare_radius flop worst 17.39 um over 64747 cells from 137 free spares, R 18 um
    PASS spare_report 138 groups, 8 kinds within R 18 um of 64747 cells from 1780 free spares with 14 used; 3 kinds beyond R since spares were used, listed (...)

``scripts/pin_slack.tcl`` on both layouts, with the flow's SPEF, gives the
slack of the new flop's links and the clock arrival at the sinks of
``clknet_leaf_15_clk_reg``. The nine old sinks moved by 0.6 ps at FF and
1.2 ps at SS, together, and the flop lies within 0.4 ps of them:

.. list-table:: Flow's extraction, release 1.3 and release 1.4
   :header-rows: 1

   * - Pin
     - Check
     - Release 1.3 (ps)
     - Release 1.4 (ps)
   * - D of the new flop
     - setup at SS, hold at FF (func)
     - none
     - +5,301.1, +55.3
   * - SI of the new flop (from ``command[6]``)
     - shift hold at FF, SS
     - none
     - +26.5, +73.2
   * - SI of ``command[0]`` (from the new flop)
     - shift hold at FF, SS
     - +22.2, +63.9 (from ``command[6]``)
     - +44.7, +106.4
   * - D of ``reg_rdata[1]``
     - setup at SS, hold at FF (func)
     - +4,982.9, +70.5
     - +4,916.9, +74.2
   * - clock at the nine old sinks
     - early arrival at FF, SS
     - 92.4 to 92.6, 137.6 to 137.8
     - 93.0 to 93.2, 138.8 to 139.0
   * - clock at the new flop
     - early arrival at FF, SS
     - none
     - 93.4, 139.1

Both new links lie above +10.0 ps at FF, so no hold buffer was needed and
the bound stays at 36 nets.

The patched testbench, in the patched copy and in a copy with release
1.3's function, both simulators:

.. code-block:: none

    release 1.3's function: reserved_op_flag FAIL "STATUS reads 00000000 after operation 3, bit 1 should be 1"; regs, random_1, random_2 FAIL; 8 others PASS
    patched RTL: 12 of 12 runs PASS, model self-check PASS, reserved_op_flag PASS in both simulators

Run r26: record runs
--------------------

``signoff run signoff/qpx_engine_r14.toml --record`` ran three times, each
stopped at the first failure and the fix put into the stage:

1. On the first layout, sign-off's parasitics check failed on two nets:

   .. code-block:: none

       fail SS: 2 of 67041 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_15_clk_reg, net7750

   Their new branches landed inside a kept wire, and the extraction reads
   a net's wiring as paths that meet at their ends, so each branch stayed a
   piece of its own while LVS, which traces the metal, passed. The splice
   now splits a kept wire where a new wire or via meets it inside, and
   drops new wires that repeat a kept one (``def_splice.py``, commit
   b7b7dd4). The parasitics check then passed.
2. On the second layout, sign-off's routing check failed on one M3 minimum
   area:

   .. code-block:: none

       fail rules/Min_Area/M3: 1 in .../routing/violations.txt: u_reg_port._0500_ at 53.397 103.548 um

   The pruning had kept a VIA34 beside the VIA45 that holds up the kept M5
   route, and its M3 pad stood alone once the wire below it had gone. Only
   wires beside a kept upper piece stay now, and a via whose pad touches
   nothing goes. The held-wire session had counted that violation among
   those between held objects, so the stage now also runs the router's
   rule check over the box of the new shapes with 2 um around it, on the
   final database. It found the one violation on the second layout and
   none on the third (commit 426e66c).
3. On the layout of 426e66c, in 2,065 s at 8 cores beside two drc draws:

   .. code-block:: none

       PASS  frozen       19 of 19 items passed, 268 s
               note: clock_tree: frozen.except allows 1 changes
       PASS  parasitics   3 of 3 items passed, 258 s
       PASS  lvs          7 of 7 items passed, 374 s
       PASS  routing      6 of 6 items passed, 859 s
               note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
       PASS  mutants      2 of 2 items passed, 2048 s
       PASS  drc          3 of 3 items passed, 2055 s
       PASS  goals        24 of 24 items passed, 0 s
       figures: ... cell_area_um2=11466 wire_length_um=6.8626e+05 power_mw=89.948 ... setup_slack_ns=0.043385 hold_slack_ns=0.008743 ...
       SIGNOFF PASS qpx_engine_r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   The figures went to ``runs/signoff.csv`` (commit 2e5374b).

Sign-off's routing check holds nets with the clock tree's rule to the LEF's
spacing alone, so the rule's spacing rests on the stage's own measure.

.. list-table:: Release 1.4 against release 1.3 (runs r26 and r21, sign-off; spares and IR from the spare report and sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Spares used, free: NAND2, NOR2
     - 0, 276 each
     - 5 and 3 used; 271 and 273 free
   * - Spares used, free: AOI22, OAI22, INVx1, flop
     - 0, 138 each
     - 2, 2, 1 and 1 used; 136, 136, 137 and 137 free
   * - Spares used, free: XOR2, INVx4, BUFx2, BUFx6f, clock gate
     - 0, 138 each
     - none used; 138 each free
   * - Spares in all
     - 1,794 free
     - 14 used, 1,780 free
   * - Cell area (um2)
     - 11,466.03
     - 11,466.03
   * - Sign-off power at full load (mW)
     - 89.947 (standard cells 30.498)
     - 89.948 (standard cells 30.499)
   * - Idle power, standard cells
     - 8.8% of full load
     - 8.8% (2.694 of 30.767 mW, project's report, run r25)
   * - Setup at SS / TT / FF, functional (ps)
     - +43.4 / +205.4 / +282.0
     - +43.4 / +207.1 / +281.8
   * - Setup at SS / TT / FF, shift (ps)
     - +883.7 / +987.0 / +1,042.8
     - +883.7 / +987.0 / +1,042.8
   * - Hold at SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.9
     - +34.4 / +19.1 / +8.7
   * - Hold at SS / TT / FF, shift (ps)
     - +34.4 / +19.1 / +10.0
     - +34.4 / +19.1 / +9.9
   * - New flop: D setup at SS, hold at FF; its scan links' hold at FF (flow's extraction, run r25)
     - none
     - +5,301.1, +55.3; +26.5 in, +44.7 out
   * - Wire length (um)
     - 685,992
     - 686,264
   * - Nets rerouted
     - 401 against release 1.2
     - 36 (13 new, 18 with branches, 5 routed again in full)
   * - Masks changed
     - base layers kept, M1 to M5
     - M1 to M4, V1 to V3
   * - IR drop
     - 0.753%
     - 0.753%

Run r27: design-rule draws of the changed windows
-------------------------------------------------

The 9 windows that hold a changed shape were found by
``scripts/eco_windows.py``, which compares the routing statements of every
net of the two DEFs. Release 1.3's draws showed which seeds cut them, and
seeds 5 and 38 covered all nine there. ``signoff run
signoff/qpx_engine_r14.toml --only drc --seed N -j 2`` drew them on the
released layout, beside the third record run, and both passed (2,098 and
2,019 s). With the record run's default draw:

.. code-block:: none

    PASS  drc          3 of 3 items passed, 2098 s
    window 3,8 at 29.31 78.94 um: drawn by seed5
    window 3,9 at 29.31 88.81 um: drawn by seed38
    window 3,10 at 29.31 98.67 um: drawn by seed5
    window 4,9 at 39.08 88.81 um: drawn by seed5
    window 4,10 at 39.08 98.67 um: drawn by seed38
    window 5,9 at 48.86 88.81 um: drawn by default, seed5, seed38
    window 5,10 at 48.86 98.67 um: drawn by default, seed5
    window 6,10 at 58.63 98.67 um: drawn by seed38
    window 6,11 at 58.63 108.54 um: drawn by seed5
    9 windows hold the change, 9 drawn, 0 not drawn

Each seed cut the same windows on release 1.4 as on release 1.3. The same
two seeds had passed on the first layout, and seed 38 on the second, whose
seed 5 draw was stopped with the record run when the layout changed. The
minimum-area fault of the second layout lay in window 5,10, which seed 38
does not cut, so the passing draw there says nothing of it. The rest of the die has release 1.3's base and wiring,
and its coverage is release 1.3's (finding V3).

Run r29: CI from a clean checkout
---------------------------------

``.ci/run`` ran on clean clones with an empty home folder and no other
environment than ``PATH`` and ``FLOW_HOME``, beside ``make signoff`` of run
r28. On 2e5374b it took 2,267 s and failed one step, ``release-1.4-ci``:

.. code-block:: none

    ERROR frozen       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/reserved_op_flag/source/design.json
    12 passed, 1 failed

The step now makes the patched copy first (a897168), and CI on a clean
clone of a897168 passed every step in 2,430 s:

.. code-block:: none

    == release-1.4-ci
    PASS  frozen       19 of 19 items passed
    == release-1.4-equivalence
    (the proof of the final netlist against the patched RTL: equivalent)
    == release-1.4-rtl
    PASS  mutants      2 of 2 items passed, 140 s
    13 passed, 0 failed

Run r28: ``make signoff`` from a clean checkout
-----------------------------------------------

A clean clone of commit 2e5374b, with ``build`` linked to an empty folder
and an empty home folder, ran ``make signoff`` once. It took 9,808 s (2 h
43 min) and ended with exit 0. The five layouts were rebuilt with the
checksums of runs r15, r17, r19 and r26:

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

.. code-block:: none

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       19 of 19 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 372 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpx_engine_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS spare_report 138 groups, 8 kinds within R 18 um of 64747 cells from 1780 free spares with 14 used; 3 kinds beyond R since spares were used, listed (...)
    PASS abstract: build/handoff/qpx_engine.lef equals release 1.3's

The clone lay in the workspace, so the lock check ran for every release.
The reports, spare reports and hand-off views of all five releases were
written after the sign-off runs, each in its own make target, and none
failed.
