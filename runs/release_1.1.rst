Release 1.1
===========

Release 1.1 is release 1.0 with the ECO ``op15_slow_path``, which sends the
reserved opcode 0x15 to the slow path. Its commit is 4788b82, and its
sign-off configuration is ``signoff/qpx_engine_eco1.toml``. No tag marks it.

Run r15: make signoff from a clean checkout
-------------------------------------------

A fresh clone of commit 4788b82, with an empty build folder, an empty home
folder and without the locked files beside it, ran ``make signoff`` on
eight threads. It rebuilt release 1.0 from synthesis to the GDS, ran the ECO
on that database, signed off both configurations one after the other, and
ran the project's reports on both layouts and the hand-off views of both
releases with their checks. It took 71 minutes and ended with no failure.

.. code-block:: none

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS qpx_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both record checks compared the run with ``runs/signoff.csv``, release 1.0
with the figures of run r11 and release 1.1 with those of run r14. The lock
check had nothing to compare in a checkout without the locked files.

.. list-table:: Checksums of the final DEF and netlist
   :header-rows: 1

   * - Layout
     - DEF (md5)
     - Netlist (md5)
     - Same as
   * - release 1.0, ``build/final/``
     - 3141589d...
     - f3d4afa4...
     - runs r11 and r12
   * - release 1.1, ``build/eco/op15_slow_path/final/``
     - 1a7c4e92...
     - 7bf18445...
     - run r14

Release runs
------------

On the r15 build, with the locked files placed beside the checkout, we ran
``signoff run signoff/qpx_engine_eco1.toml --release`` and then ``signoff
run signoff/qpx_engine.toml --release``. The release bars allow no open
item. Their verdict lines, without the notes:

.. code-block:: none

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  macros       7 of 7 items passed, 118 s
    PASS  crossings    7 of 7 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   13 of 13 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 238 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  corners      11 of 11 items passed, 240 s
    PASS  frozen       6 of 6 items passed, 245 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  routing      6 of 6 items passed, 526 s
    PASS  gatesim      22 of 22 items passed, 672 s
    PASS  drc          3 of 3 items passed, 753 s
    PASS  power        4 of 4 items passed, 790 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  clocks       16 of 16 items passed, 1172 s
    PASS  constrained  19 of 19 items passed, 1172 s
    PASS  exceptions   3 of 3 items passed, 1172 s
    PASS  sdc          23 of 23 items passed, 1173 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS qpx_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 1.0 configuration on the same build:

.. code-block:: none

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS qpx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of the release 1.0 run passed as in its release record.
Both record checks found every main figure within 2% of ``runs/signoff.csv``.

The project's reports on release 1.1
------------------------------------

``make eco-reports`` ran in r15 on the ECO's layout, and every report
passed with the figures of release 1.0:

.. list-table::
   :header-rows: 1

   * - Report
     - Release 1.1 (run r15)
   * - Vt mix
     - SLVT 5.0% of 69,108 cells (limit 32%)
   * - Starting utilization
     - 53.4% (target 53 +- 1.5%)
   * - Clock layers
     - 469 of 469 trunk nets on M5 to M7; 110.44 um of pin access in 8,344
       pieces, the longest 0.195 um
   * - Clock tree
     - port skew 11.0 ps at SS and 7.7 ps at FF; memories +2.8 to +8.0 ps
       from the flops' mean; clock slew at most 56.8 ps at SS
   * - End-of-life timing
     - every derate read back; func SS setup +97.9 ps, hold +27.4 ps; func
       FF hold +7.9 ps; shift SS setup +924.1 ps; worst transition 130.7 ps
       on data and 69.4 ps on clock nets
   * - Idle power
     - 11.1% of full load (3.849 of 34.691 mW of standard cells), 93.9% of
       15,757 flops gated
   * - Scan shift
     - 16 of 16 chains

Hand-off views
--------------

``make handoff`` wrote and checked the views of release 1.1 and ``make
handoff-1.0`` those of release 1.0, in r15. All nine checks passed for each.
The LEF of release 1.1 has the pins, sides, supply pins and obstructions of
release 1.0, and its netlist holds 69,140 cells against 69,134. Flat timing
of the two routed netlists gives each of the 1,425 ports a setup and hold
slack within 0.8 ps of release 1.0's at SS and FF, and each timing view
matches its flat timing within 3.6 ps at SS and 3.1 ps at FF, as in release
1.0. The two reset pins stay listed misses of the views (integration notes,
*Hand-off views*).

Design-rule windows
-------------------

The deck runs on 84 of the die's 418 windows of about 10 um, drawn by the
seed. The ECO's six cells and 18 rerouted nets lie in 10 windows, on the
west side of each slice (``scripts/eco_windows.py``, which reads the two
DEFs and the windows each drc run cut). The default draw held 2 of them,
and the script failed on it:

.. code-block:: none

    10 windows hold the change, 2 drawn, 8 not drawn

We ran the drc check alone with seeds 1 to 10 (``signoff run
signoff/qpx_engine_eco1.toml --only drc --seed N``) on the layout of run
r14, which has the checksums of r15's. Each passed with no marker beyond
the rules that stock blocks break too, and after seed 10 every window that
holds the change had been drawn:

.. code-block:: none

    window 1,18 at 9.77 177.61 um: drawn by seed 3, seed 4, seed 6
    window 1,19 at 9.77 187.48 um: drawn by seed 10
    window 1,20 at 9.77 197.35 um: drawn by seed 3, seed 8, seed 10
    window 1,21 at 9.77 207.21 um: drawn by seed 3, seed 4, seed 5, seed 7, seed 8
    10 windows hold the change, 10 drawn, 0 not drawn

Window 1,19 holds only a stretch of two of slice 0's new wires. The eleven
draws cover 280 distinct windows of the 418.

Not run for the release
-----------------------

Timing of the block inside a chip top, the design-rule deck on every window
of the die, any chip-level or silicon check. The memory stays a black box
for DRC and LVS, and every path through it rests on its typical-only timing
view.
