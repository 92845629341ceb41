Design-rule coverage of release 1.1
===================================

The drc check of sign-off runs the deck on 84 of the die's 418 windows (19
columns by 22 rows of 9.771 x 9.867 um), and ``--seed`` draws another 84. We
ran the check alone on the release 1.1 layout of run r15 with further seeds,
to see how many draws it takes until every window has been drawn at least
once. ``scripts/drc_coverage.py`` reads which window each ``window*.gds`` of
a draw is, lists the draw that first covered each window, and fails while a
window is left out or a draw failed its check or cannot be read. ``make
drc-coverage`` runs it over the drc folders listed in ``DRC_COVERAGE_RUNS``.

Draws
-----

Each draw ran in the r15 checkout, whose ``build`` holds the release 1.1
layout (DEF sha256 60dfff05..., the checksum that every draw's report
lists):

.. code-block:: none

    signoff run signoff/qpx_engine_eco1.toml --only drc --seed N -j 2 --out /var/cache/qpx/drc11/seedN

Seeds 1 to 21 ran two at a time, and seeds 101 to 111 ran in the same
folder with the same command, one at a time beside them, so up to three
draws ran at once. With the default draw of the release run
(``build/signoff/release_1.1/drc``) that makes 33 draws. The
first draw, seed 1, took 1,272 s on two cores (192% CPU, 2.9 GB at the
most) while the machine had other work. The later ones took 1,213 to 1,659
s, slower as the rest of the machine filled up. Every draw passed, with
63,396 to 67,751 markers in the rules that stock blocks break too, which
are not judged. Each draw's ``drc/violations.txt`` and log with its verdict
lines stay in ``/var/cache/qpx/drc11``.

.. code-block:: none

    PASS  drc          3 of 3 items passed, 1271 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others
            note: 65956 markers lie in 12 rules that stock blocks break too, and are not judged

Seed 17 is the only draw with a thirteenth stock rule, GATE.S.1, whose 11
markers all lie in window 5,8 at the north edge of a slice 1 memory. No
other draw cut that window.

Coverage
--------

On the default draw alone the script fails, as it should:

.. code-block:: none

    die 185.652 x 217.08 um, 19 x 22 windows of 9.771 x 9.867 um
    draw default: 84 windows, 84 new, 84 so far
    84 of 418 windows drawn, 334 not drawn

On all 33 draws it still fails, because 73 windows were never drawn. The
whole output, one line a window, is in ``runs/drc_coverage_1.1.txt``:

.. code-block:: none

    draw default: 84 windows, 84 new, 84 so far
    draw seed1: 84 windows, 52 new, 136 so far
    draw seed2: 84 windows, 37 new, 173 so far
    draw seed3: 84 windows, 23 new, 196 so far
    draw seed4: 84 windows, 21 new, 217 so far
    draw seed5: 84 windows, 13 new, 230 so far
    draw seed6: 84 windows, 16 new, 246 so far
    draw seed7: 84 windows, 12 new, 258 so far
    draw seed8: 84 windows, 8 new, 266 so far
    draw seed9: 84 windows, 8 new, 274 so far
    draw seed10: 84 windows, 7 new, 281 so far
    draw seed11: 84 windows, 8 new, 289 so far
    draw seed12: 84 windows, 2 new, 291 so far
    draw seed13: 84 windows, 0 new, 291 so far
    draw seed14: 84 windows, 5 new, 296 so far
    draw seed15: 84 windows, 2 new, 298 so far
    draw seed16: 84 windows, 1 new, 299 so far
    draw seed17: 84 windows, 6 new, 305 so far
    draw seed18: 84 windows, 4 new, 309 so far
    draw seed19: 84 windows, 5 new, 314 so far
    draw seed20: 84 windows, 4 new, 318 so far
    draw seed21: 84 windows, 2 new, 320 so far
    draw seed101: 84 windows, 7 new, 327 so far
    ...
    draw seed111: 84 windows, 1 new, 345 so far
    345 of 418 windows drawn, 73 not drawn

The draws do not spread evenly over the die. Every one of the 220 windows
that no memory overlaps had been drawn after 20 draws (seed 19). The last
twenty draws added 0 to 7 windows each, 54 in all, and 52 of those lie at or
over the eight memories. A seed draws the same windows each time, so seeds
1, 7 and 10 cut exactly the windows, with the same markers, that they cut
in the earlier runs on the r14 layout.

.. list-table:: Windows not drawn after 33 draws
   :header-rows: 1

   * - What the window holds
     - Not drawn (of all such)
     - Windows
   * - a memory over the whole window
     - 40 (of 70)
     - 5,6 5,7 5,14 5,18 5,20 8,2 8,3 8,4 8,7 8,14 8,17 8,18 8,19 8,20
       9,1 9,3 9,6 9,7 9,15 9,16 9,17 9,18 10,1 10,3 10,4 10,6 10,14
       10,16 10,17 10,18 10,19 10,20 13,1 13,3 13,4 13,6 13,16 13,17
       13,19 13,20
   * - a memory over more than half of it
     - 5 (of 20)
     - 9,8 10,8 13,0 13,8 13,21
   * - a strip beside a memory, 6 to 33 logic cells and fill
     - 28 (of 108)
     - 4,3 4,5 4,14 4,17 6,4 6,17 7,2 7,3 7,15 11,2 11,3 11,4 11,6 11,8
       11,14 11,15 11,18 12,5 12,17 14,0 14,1 14,3 14,5 14,6 14,14 14,15
       14,17 14,19

The memories are black boxes for the deck, taken as their LEF pins, so a
window over one holds only the pins and the supply grid above it. The
strips beside them hold the memories' halos, fill and a few cells. We
stopped after 33 draws, well short of the 60 planned, because a draw took
over 20 minutes. At one or two new windows a draw, the 73 that are left
would take far more than 60 draws. The hand-off still needs the deck on
these windows, or on the whole die.

Window placement
----------------

The first version of the script took a window from the largest extent of
any layer that fits in one window. The run over these draws failed on it,
because seed 17 gave two windows the same place:

.. code-block:: none

    draw seed17: FAILED: window82.gds and window72.gds are both window 5,9

At a memory's edge the cut holds the shapes of a strip only a few um high,
and the extent of a via layer that reaches into the next row was taken as
the window. ``scripts/eco_windows.py`` now adds up how much of each window
the extents of all layers cover, and takes the window covered most. It
fails when the runner-up has more than 0.8 of the best one's share, and the
largest share seen in these draws was 0.57. Of the 3,612 window layouts of
the 33 draws here and of the ten earlier release 1.1 draws, eight changed
place, each by one row at the edge of a memory and all into three windows:

.. list-table::
   :header-rows: 1

   * - Draws and layout
     - Before
     - After
   * - seeds 1, 19 and 111 (window81, window79, window81)
     - 9,12
     - 9,13
   * - seeds 7 and 102 (window82, window83)
     - 10,12
     - 10,13
   * - seed 17 (window82)
     - 5,9
     - 5,8

Seeds 1 and 7 of the earlier draws moved the same way. So the default draw
and seeds 1 to 10 cover 281 windows, not the 280 given for release 1.1. The
output of ``scripts/eco_windows.py`` for the ECO's windows is unchanged,
since they lie in columns 1 and 2.

The script was also run on draws made bad on purpose, and it failed on each:
an empty folder, a truncated window layout, a missing marker database, a
line of ``violations.txt`` that is not a rule and a box, a failed drc result
with a rule item (it names the marker's window), two layouts of the same
window, two windows covered alike, a layout with no shapes, a report of
another layout, and a folder that does not exist.

Not checked
-----------

The deck has not run on the 73 windows above, so the design rules of release
1.1 are not checked on the whole die. The script reads the drc result and
the window files. It does not open the marker databases beyond checking
that each one parses. On the release 1.2 layout only the default draw has
run (``runs/drc_coverage_1.2.txt``).
