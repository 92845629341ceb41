Design-rule coverage of release 1.3
===================================

Sign-off's drc check runs the deck on 84 of the die's 418 windows (19
columns by 22 rows of 9.771 x 9.867 um), and ``--seed`` draws another 84.
We ran the check alone on the release 1.3 layout of c1a1f34 (run r20), as
for release 1.1, with seeds 1 to 39, up to seven at a time on two cores
each:

.. code-block:: none

    signoff run signoff/qpx_engine_r13.toml --only drc --seed N -j 2 --out /var/cache/qpx/drc13/seedN

With the default draw of the run with ``--record`` that makes 40 draws.
Every draw passed. A draw took 1,151 to 1,678 s, longer while the clean
``make signoff`` of run r21 shared the machine. Seed 40 was stopped
unfinished and is not counted.

.. code-block:: none

    PASS  drc          3 of 3 items passed, 1245 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others

Coverage
--------

``scripts/drc_coverage.py`` over the 40 draws fails, as it should while a
window is undrawn. Its whole output is in ``runs/drc_coverage_1.3.txt``:

.. code-block:: none

    draw default: 84 windows, 84 new, 84 so far
    draw seed1: 84 windows, 52 new, 136 so far
    draw seed2: 84 windows, 34 new, 170 so far
    ...
    draw seed23: 84 windows, 0 new, 316 so far
    draw seed24: 84 windows, 0 new, 316 so far
    ...
    draw seed31: 84 windows, 0 new, 326 so far
    draw seed32: 84 windows, 0 new, 326 so far
    draw seed33: 84 windows, 0 new, 326 so far
    draw seed34: 84 windows, 2 new, 328 so far
    ...
    draw seed39: 84 windows, 2 new, 337 so far
    337 of 418 windows drawn, 81 not drawn

The stopping rule, five draws in a row with no new window, was not
reached. Three draws in a row (seeds 31 to 33) added none, and the last six
added one to three windows each. We stopped at 40 draws, seven more than
release 1.1 had, because the session's time ran out, and 81 windows stay
undrawn.

.. list-table:: Windows not drawn after 40 draws, from the layout under them
   :header-rows: 1

   * - What the window holds
     - Not drawn
     - Windows
   * - a memory over the whole window
     - 39
     - 5,1 5,6 5,7 5,17 5,18 5,20 8,1 8,2 8,3 8,4 8,5 8,14 8,17 8,20 9,3
       9,6 9,15 9,17 9,18 10,1 10,3 10,4 10,6 10,7 10,14 10,15 10,17 10,18
       10,19 10,20 13,1 13,2 13,4 13,6 13,14 13,17 13,18 13,19 13,20
   * - a memory over more than half of it, no logic cell
     - 4
     - 5,0 10,0 13,0 13,21
   * - a memory over part of it, 3 to 15 logic cells
     - 11
     - 4,1 4,2 4,3 4,4 4,5 14,3 14,4 14,5 14,14 14,17 14,19
   * - no memory, 2 to 38 logic cells, mostly fill
     - 27
     - 2,0 2,4 2,7 2,9 2,15 2,16 2,17 2,19 3,1 3,2 3,4 3,20 15,14 15,15
       15,17 15,18 15,19 15,20 16,2 16,4 16,7 16,13 16,14 16,15 16,19
       16,20 16,21

The memories are black boxes for the deck, taken as their LEF pins. The
27 windows without a memory lie in columns 2, 3, 15 and 16, the sparse
bands between the link strips and the memories, where the placer left
little logic. Seventeen of them hold spares: 208 of the 2,208 spare cells,
in 15 of the 138 groups, lie in windows that no draw reached, so their
tie wiring has not been through the deck. Each of the 40 draws found no
violation in the windows that it cut.

Release 1.2
-----------

Release 1.2's layout keeps only the default draw of its release run, 84
windows (finding U1, ``runs/drc_coverage_1.2.txt``). Release 1.3 has the
same base layers with the spares added and their tie nets and 125
neighbour nets rerouted, so its draws cover that base in its place.
