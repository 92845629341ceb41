Release 1.2
===========

Release 1.2 is a new layout of the release 1.1 function, built by
``flow_1.2`` (specification, *Release 1.2*). Its sign-off configuration is
``signoff/qpx_engine_r12.toml``. The layout was built in the working tree at
commit 2679efd and again at 419d817 with the same checksums (DEF fca8a084,
netlist 52e618e2), since the change between them touched a comment of a
hook. No tag marks it.

Run r17: sign-off and reports
-----------------------------

``signoff run signoff/qpx_engine_r12.toml --record`` on that layout gave
SIGNOFF PASS, 29 passed, and wrote the figures to ``runs/signoff.csv``. The
drop-in table held: ports, pins, pin order and outline equal those of the
release 1.1 DEF.

.. code-block:: none

    PASS  frozen       4 of 4 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS qpx_engine_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release-1.2-equivalence`` proved the synthesized, placed and final
netlists equal to the patched RTL (three times ``Verdict: EQUIVALENT``,
clock gates as enables). ``make release-1.2-ci`` passed its flow checks
after the floorplan check learned to read an included configuration; before
that it failed with ``FAIL routing_layers: signals on unset to unset``.
``make release-1.2-reports`` passed all 14 reports.

The release run, ``signoff run signoff/qpx_engine_r12.toml --release``,
added the goal on standard-cell power and ended as follows:

.. code-block:: none

    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): standard_cell_power_mw
    SIGNOFF FAIL qpx_engine_r12 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/qpx_engine_r12.toml --record --only power,goals``
then wrote the figure (30.495 mW) to ``runs/signoff.csv`` (commit 2add9a3),
and the release run was repeated on the same layout:

.. code-block:: none

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpx_engine_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

Power is at TT in the idle-power report's windows, by kind of cell
(``make power-groups``); the other figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r15)
     - Release 1.2 (r17)
   * - Full load: registers / clock gates / tree / hold / port / repair / logic (mW)
     - 10.363 / 2.859 / 6.303 / 0.740 / 0.435 / 9.718 / 4.273
     - 9.678 / 2.916 / 5.385 / 0.116 / 0.413 / 8.060 / 4.195
   * - Full load, standard cells (mW)
     - 34.691
     - 30.762 (-11.3%)
   * - Idle, standard cells (mW)
     - 3.849 (11.1% of full load)
     - 2.693 (8.8%)
   * - Idle: registers / clock gates / tree (mW)
     - 1.007 / 0.427 / 2.329
     - 0.097 / 0.346 / 2.203
   * - Internal / switching / leakage at full load (mW)
     - 17.307 / 17.264 / 0.120
     - 15.427 / 15.297 / 0.039
   * - Flops behind a live gate
     - 93.9%
     - 99.0%
   * - Hold buffers
     - 4,338
     - 1,098
   * - Tree buffers, clock gates
     - 610, 2,430
     - 578, 2,500
   * - Vt mix (SLVT / LVT / RVT)
     - 5.0% / 32.0% / 63.0%
     - 2.1% / 7.3% / 90.6%
   * - Cell area (um2)
     - 11,601.9
     - 11,198.4
   * - Wire length (um)
     - 817,517
     - 684,657
   * - Setup SS / TT / FF, functional (ps)
     - +98.6 / +233.3 / +304.8
     - +43.4 / +207.0 / +281.4
   * - Hold SS / TT / FF, functional (ps)
     - +27.6 / +14.3 / +7.6
     - +34.4 / +19.1 / +8.3
   * - Setup SS / TT / FF, shift (ps)
     - +937.1 / +1,016.1 / +1,059.0
     - +883.7 / +987.0 / +1,042.8
   * - Hold SS / TT / FF, shift (ps)
     - +27.6 / +14.3 / +7.6
     - +34.4 / +19.1 / +9.1
   * - IR drop
     - 0.754%
     - 0.753%
   * - Clock insertion at SS, skew (ps)
     - 258.9, 30.4
     - 263.3, 39.1

``make handoff`` wrote the views of release 1.2 at commit 9cbd651, whose
Makefile change rebuilt the layout with the same checksums, and all nine
view checks passed. The worst port-slack difference of the timing views
against flat timing is -4.6 ps (setup, ``ib_rx0_desc[8]``), within the
10 ps tolerance.

Not run
-------

A clean checkout of 419d817 rebuilt the layouts of releases 1.0 and 1.1
with ``make final eco`` to the checksums of run r15 (1.0: 3141589d,
f3d4afa4; 1.1: 1a7c4e92, 7bf18445). On the working build, which holds those
layouts beside release 1.2's, their configurations gave ``SIGNOFF PASS
qpx_engine: 29 passed`` and ``SIGNOFF PASS qpx_engine_eco1: 30 passed``
with ``--release`` at commit 9cbd651.

``make ci`` from a clean checkout of 71d886a with an empty home folder
ended with ``8 passed, 0 failed`` in 1,669 s. ``make signoff`` was not run
from a clean checkout with the release 1.2 steps.
Design-rule draws on the release 1.2 layout beyond the default one were not
run.
