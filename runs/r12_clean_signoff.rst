Run r12: make signoff from a clean checkout
===========================================

A fresh clone of commit ae7ca23, with an empty build folder, ran ``make
signoff`` on eight threads: the flow from synthesis to the GDS, the sign-off
command (without ``--record``, so its record check compared the run with
``runs/signoff.csv`` of run r11), the project's reports and the hand-off
views with their checks. It took 36 minutes and ended with exit status 0.

.. code-block:: none

    PASS  record       22 of 22 items passed
    SIGNOFF PASS qpx_engine: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

The final DEF and netlist have the same checksums as those of run r11, so
every figure of r11 stands for this run too. The reports gave the same
verdicts and figures as on r11 (``runs/reports.rst``): SLVT 5.0%, starting
utilization 53.4%, 469 of 469 trunk nets on M5 to M7, every clock-tree and
end-of-life item, idle power 11.1% with 93.9% of flops gated, 16 of 16 scan
chains, and every hand-off view check, with the two reset pins as listed
misses of the timing views.
