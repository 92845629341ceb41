Release 1.9
===========

Release 1.9 is release 1.4 with the register port and the input buffers
mended so that neither takes a transfer while the logic behind it is in
reset, and with release 1.8's ``scan_out`` check (specification, *Release
1.9*; design review, L1 to L3 and L8). Its RTL is release 1.4's copy with
release 1.8's register-port patch and the input-ready patch of
``reset_ports_850``, its testbench release 1.4's with release 1.8's two
testbench patches, its flow release 1.2's in release 1.4's outline
(``flow_1.9``), followed by release 1.3's spare stage, and its sign-off
configuration ``signoff/qpx_engine_r19.toml`` with the 850 MHz limits.

Run r71: reset checks
---------------------

Release 1.8's input-ready patch did not apply to release 1.4's slice,
whose input buffers have no payload clock gates and no ``test_enable``
port (two hunks failed). The patch was written again for that slice, with
the same synchronizer and top-level hunks. The testbench patches applied
to release 1.4's testbench without fuzz once ``scan_out_test.patch`` came
first, and the patched testbench differs from release 1.8's by the same
lines as release 1.4's testbench differs from release 1.7's.

``make reset-ports-850`` on the files of 614c99e ended with "reset checks at
850 MHz: 5 runs passed and 17 failed as expected". Release 1.4's RTL fails
each case with its own message, for example:

.. code-block:: none

    ERROR at 3215.772 ns, core cycle 2735: ib_rx0 ready at the edge at which the core reset reaches the logic (edge 3 after the fall, eth_tx0 cleared)
    ERROR at 715.370 ns, core cycle 608: reg_rdata a22e8c85 before reg_ack of a read held through a register-port reset

``make reset-ports``, whose rules now take per-copy sources and options,
still ended with "5 runs passed and 17 failed as expected".
``make release-1.9-bench`` then ran the 12 runs of the patched testbench in
the simulator on the same copy, and all passed ("12 runs of
build/release_1.9/source/design.json passed").

Run r72: layout and reports
---------------------------

``make release-1.9`` synthesized the patched RTL (48,695 cells, 15,759
registers) and ran release 1.2's flow in release 1.4's die. Global routing
had no overflow, detailed routing ended with no violation, and the repair
on the routed database started from +29.6 ps of setup and -5.8 ps of hold
in the layout tool's timer. Release 1.2's payload-gate hook found 1,120 payload flops on the
free-running clock, against 800 in release 1.2, and gave them 98 gates
("payload gates: 98 gates for 1120 free-running payload flops"). The spare
stage placed 138 groups. The layout
has the checksums DEF b7714148 and netlist a67457c6 (first eight hex digits
of the MD5 sums). It was first built from the files of 614c99e, and built
again with the same checksums when 28d4ada changed the Makefile, which the
import stamp reads.

``make release-1.9-reports`` passed every report:

.. code-block:: none

    PASS slvt_share 1.6 % of 69936 cells, limit 32 %
    PASS idle_power 9.2 % of full load (standard cells, 2.887 of 31.213 mW), limit 15 %
    PASS gated_flops 99.0 % of 15759 flops, at least 90 %
    PASS hold_buffers 1728, at most 2169
    PASS clock_spacing: 5768 places below the rule on 768 nets, 5768 of allowed kinds
    PASS spare_radius flop worst 16.93 um over 68166 cells, R 18 um
    PASS spare_report 138 groups, 11 kinds within R 18 um of 68166 cells, in 4.1 s
    PASS setup: wns 19.5 ps, tns 0.0 ps, 0 failing endpoints
    PASS hold: wns 11.5 ps, tns 0.0 ps, 0 failing endpoints

The last two lines are the end-of-life report's functional mode at SS and
at FF. Clock insertion at SS is 256.7 ps with 35.0 ps of skew over the
core's registers, and 163.4 ps with 20.7 ps at FF. Every place of the tree
below its spacing rule lies on a piece that the router tapers at a pin, and
no trunk via is among them.

Run r73: record run
-------------------

``signoff run signoff/qpx_engine_r19.toml --record -j 6`` ended in
``SIGNOFF PASS qpx_engine_r19: 29 passed`` and wrote 20 figures to
``runs/signoff.csv``. A first start of this run was stopped after two
minutes, because the reports' make was rebuilding the layout under it for
the Makefile change above.

.. code-block:: none

    PASS  frozen       4 of 4 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  mutants      2 of 2 items passed, 1639 s
    SIGNOFF PASS qpx_engine_r19: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (record)
     - Release 1.9
   * - Setup SS / TT / FF, functional (ps)
     - +43.4 / +207.1 / +281.8
     - +25.1 / +226.9 / +302.2
   * - Hold SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.7
     - +35.5 / +19.8 / +10.4
   * - Setup SS, hold FF, shift (ps)
     - +883.7, +9.9
     - +939.2, +10.5
   * - Synthesized cells, cell area (um2), wire (um)
     - 47,667, 11,466, 686,264
     - 48,687, 11,483, 715,962
   * - ``power_mw``, standard cells (mW)
     - 89.948, 30.499
     - 90.418, 30.952
   * - Static IR drop
     - 0.753%
     - 0.754%
   * - Coverage (lines, branches), mutants (all, control)
     -
     - 99.5%, 97.9%; 30 of 30, 20 of 20

The worst setup path at SS runs from ``u_slice1.wb_msn_offset[0]`` to
``u_slice1.fmt_desc[95]``, and the worst hold path at FF from
``eth_rx1_desc[34]`` into its input buffer. The frozen check held release
1.4's ports, pins, pin order and outline, and netlist simulation ran every
test, the reset and ``scan_out`` checks included, on the synthesized and
routed netlists. The uncovered lines and branches are the register port's
default state, the else of its ``READBACK`` load, and the ``scan_mode``
branches of the reset synchronizer, which the functional testbench holds
low.

Run r74: clean run of make signoff
----------------------------------

``make signoff`` ran from a clean clone of ca82a8b on an empty build folder,
with an empty home folder and only ``PATH`` and ``FLOW_HOME`` set, from
06:46:24 to 10:20:07, and exited with code 0 after 12,823 s (3 h 34 min).
It started once release 1.9's layout and record were committed, 41 minutes
into its working session. CI (run r75) ran beside it for its first 49
minutes, and eighteen design-rule draws (run r76) two at a time through
most of it. The build folder held 55 GiB at the end. The time of each step,
from ``build/reports/signoff_steps.txt``:

.. code-block:: none

    layouts 1.0 1.2 135.62 s, exit 0
    layouts 1.1 1.3 40.58 s, exit 0
    layouts 1.4 1.5 179.91 s, exit 0
    layouts 1.6 1.9 196.21 s, exit 0
    layout 1.7 160.84 s, exit 0
    layout 1.8 183.72 s, exit 0
    chains and spares 41.15 s, exit 0
    hand-off views 743.14 s, exit 0
    sign-off qpx_engine_r19 2555.15 s, exit 0
    sign-off qpx_engine_r18 3087.18 s, exit 0
    sign-off qpx_engine_r17 2714.10 s, exit 0
    reports 5597.37 s, exit 0
    sign-off qpx_engine_r16 2595.04 s, exit 0
    sign-off qpx_engine 2151.22 s, exit 0
    sign-off qpx_engine_eco1 1939.71 s, exit 0
    sign-off qpx_engine_r13 1976.59 s, exit 0
    sign-off qpx_engine_r12 2182.27 s, exit 0
    sign-off qpx_engine_r14 2040.51 s, exit 0
    sign-off qpx_engine_r15 2280.84 s, exit 0
    lanes 11883.70 s, exit 0

Every layout came back at the checksums of its record (first eight hex
digits of the MD5 sums of ``final/qpx_engine.def`` and ``.v``), release
1.9's at DEF b7714148 and netlist a67457c6, and every configuration gave
SIGNOFF PASS with ``--release``:

.. code-block:: none

    SIGNOFF PASS qpx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_eco1: 30 passed; ...
    SIGNOFF PASS qpx_engine_r12: 30 passed; ...
    SIGNOFF PASS qpx_engine_r13: 30 passed; ...
    SIGNOFF PASS qpx_engine_r14: 30 passed; ...
    SIGNOFF PASS qpx_engine_r15: 30 passed; ...
    SIGNOFF PASS qpx_engine_r16: 30 passed; ...
    SIGNOFF PASS qpx_engine_r17: 30 passed; ...
    SIGNOFF PASS qpx_engine_r18: 30 passed; ...
    SIGNOFF PASS qpx_engine_r19: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.9's run passed lock 2 of 2, frozen 4 of 4, goals 3 of 3, record
22 of 22 and LVS 7 of 7. Its hand-off views passed every check, and the LEF
abstract of ``make handoff-1.9`` equals release 1.4's byte for byte:

.. code-block:: none

    PASS abstract: 1427 pins and the outline of build/handoff_1.9/qpx_engine.lef equal build/handoff/qpx_engine.lef

The run is longer than release 1.8's clean run (10,673 s) by release 1.9's
layout, reports and sign-off run and by the draws that ran beside it.
Two commits came after ca82a8b. 333bb1c widened the source stamps of
releases 1.8 and 1.9 to every testbench file, and the next one wrote the
``qpx_slice`` hunk headers of ``reset_ports_850/input_ready_reset.patch``
again with ``diff -u``, since they were one line off. After each, ``make
release-1.9`` copied the source again, the copy was byte-identical, and the
layout kept its checksums. ``make reset-ports-850`` still gave 5 and 17. No
clean ``make signoff`` ran on these commits.

Run r75: CI
-----------

``.ci/run`` ran from a clean clone of ca82a8b on an empty build folder, with
an empty home folder and only ``PATH`` and ``FLOW_HOME`` set, at a lower
priority beside the clean run (run r74), from 06:46:29 to 07:35:30. It
ended with "28 passed, 0 failed" and exit code 0 after 2,941 s. Its build
folder held 11 GiB at the end. The release 1.9 steps printed:

.. code-block:: none

    == release-1.9-rtl
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 126 s
    == release-1.9-bench
    12 runs of build/release_1.9/source/design.json passed
    == reset-ports-850
    reset checks at 850 MHz: 5 runs passed and 17 failed as expected
    28 passed, 0 failed

Run r76: design-rule draws
--------------------------

``signoff run signoff/qpx_engine_r19.toml --only drc --seed N -j 2`` ran for
seeds 1 to 20 on the layout of run r72, two at a time and from seed 3 on at
a lower priority beside the clean run and CI, 20 to 23 minutes a draw. Every
draw passed (drc 3 of 3). With the record run's default draw they cover 326
of the 418 windows (``runs/drc_coverage_1.9.txt``):

.. code-block:: none

    draw default: 84 windows, 84 new, 84 so far
    draw seed1: 84 windows, 55 new, 139 so far
    draw seed4: 84 windows, 32 new, 235 so far
    draw seed10: 84 windows, 7 new, 289 so far
    draw seed15: 84 windows, 1 new, 310 so far
    draw seed16: 84 windows, 1 new, 311 so far
    draw seed17: 84 windows, 5 new, 316 so far
    draw seed18: 84 windows, 5 new, 321 so far
    draw seed19: 84 windows, 1 new, 322 so far
    draw seed20: 84 windows, 4 new, 326 so far
    326 of 418 windows drawn, 92 not drawn

Every draw still added a window, so the stopping rule of five draws in a
row without a new window is not reached.
