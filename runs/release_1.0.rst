Release 1.0
===========

The release is the layout of runs r11 and r12 (commit ae7ca23, the same DEF
and netlist checksums in both), built by ``make signoff`` from a clean
checkout on an empty build folder (run r12). On that build we ran
``signoff run signoff/qpx_engine.toml --release``, which applies the release
bars and fails on any open item. It ended in SIGNOFF PASS with nothing open,
and its record check found every main figure within 2% of
``runs/signoff.csv``. Its lines, without the notes:

.. code-block:: none

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  macros       7 of 7 items passed, 112 s
    PASS  bench        14 of 14 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  crossings    7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  rtl          6 of 6 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   13 of 13 items passed, 277 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  corners      11 of 11 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  gatesim      20 of 20 items passed, 755 s
    PASS  routing      6 of 6 items passed, 784 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  power        4 of 4 items passed, 886 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  exceptions   3 of 3 items passed, 1378 s
    PASS  clocks       16 of 16 items passed, 1379 s
    PASS  constrained  19 of 19 items passed, 1379 s
    PASS  sdc          23 of 23 items passed, 1380 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS qpx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / TT / FF
     - +98.6 / +233.3 / +304.8 ps
   * - Hold, func SS / FF
     - +27.6 / +7.6 ps
   * - Setup, shift SS
     - +937.1 ps
   * - Port skew, func SS / FF
     - 10.6 / 7.7 ps
   * - Clock slew, TT
     - 43.8 ps (limit 60)
   * - Power, full load, TT
     - 94.0 mW
   * - Static IR drop, VDD / VSS
     - 0.754% / 0.722%
   * - Die
     - 185.652 x 217.08 um (40,301 um2, goal at most 41,500)
   * - Synthesized cells
     - 47,660
   * - Testbench
     - 100 per 100 cycles, latency 7 cycles, same-bank burst 14
   * - Mutants
     - 30 of 30, and 20 of 20 in control logic

Design-rule windows
-------------------

The design-rule deck runs on a sample of the die's 418 windows, 84 of them
in each run. Besides the default draw of the release run, we ran the drc
check alone with two further seeds on the same layout (``signoff run
signoff/qpx_engine.toml --only drc --seed 2`` and ``--seed 3``). Each passed
with no marker beyond the rules that stock blocks break too. Counted from
the extents of the windows' layouts, the three draws cover 168 distinct
windows, 40% of the die.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
     - Markers in stock rules (not judged)
   * - default (runs r11 and release)
     - 84
     - pass, 3 of 3 items
     - 66,726
   * - seed 2
     - 84
     - pass, 3 of 3 items
     - 65,123
   * - seed 3
     - 84
     - pass, 3 of 3 items
     - 67,285
   * - all three
     - 168 distinct of 418
     -
     -

The project's two reports at the grade
--------------------------------------

Both ran on the release layout (run r12, ``make signoff``):

- Clock-layer report (``scripts/report_clock_layers.tcl``): PASS. 469 of 469
  trunk nets above the last buffer level lie on M5 to M7, net by net and
  layer by layer. It lets through 110.4 um of pin access below M5 in 8,344
  pieces, each within 1 um of a pin of its net (the longest 0.195 um), and
  no other piece is off the trunk layers.
- End-of-life timing report (``scripts/report_eol_timing.tcl``), SS and FF in
  each mode: PASS. Every derate is read back from the timer, the 4% aging
  named apart from the OCV (cells late 1.09 and early 0.91, nets 1.05 and
  0.95, the typical-only memory 1.14 and 0.86). Worst setup and hold: func
  SS +97.9 / +27.4 ps, func FF +303.2 / +7.9 ps, shift SS +924.1 / +27.4 ps,
  shift FF +1,053.0 / +7.9 ps. Worst transition 130.7 ps on data against 150
  and 69.4 ps on clock nets against 80.

Hand-off views
--------------

``make handoff`` wrote and checked each view from the release build:

.. list-table::
   :header-rows: 1

   * - View
     - Check against the layout
     - Result
   * - GDS
     - top cell, outline and every pin label against the DEF
     - pass, 1,427 of 1,427 labels
   * - LEF abstract
     - pins by edge, layer and shape against the DEF; obstructions M1 to
       M7 over the block; supply pins on M9
     - pass, 1,425 signal pins, VDD 8 and VSS 9 shapes on M9
   * - Liberty SS and FF
     - port slacks of a wrapper around the view against flat timing of
       the routed netlist, 10 ps tolerance, one corner a session
     - pass within 3.6 ps (SS) and 3.1 ps (FF); the two reset pins are
       listed misses (integration notes)
   * - Netlist
     - ports, cells and clocks against the DEF
     - pass, 69,134 cells
   * - SPEF SS and FF
     - every driver with loads annotated
     - pass
   * - SDC of each mode
     - read back with every name found, written again without loss
     - pass, 4,961 and 2,904 commands

Not run for the release: a sign-off of the block inside a chip top (flat
timing across a hierarchy), any silicon or chip-level check, and the
design-rule deck on all 418 windows. The memory stays a black box for DRC and
LVS, and every path through it rests on its typical-only timing view.
