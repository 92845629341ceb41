Run r14: sign-off of the release 1.1 ECO
========================================

``make eco`` at commit 17999d9 ran the ECO script on the routed release 1.0
database of the same build (DEF and netlist checksums of runs r11 and r12),
then the flow's final report and GDS step on its result. The script placed
the six gates with every start cell locked and routed the 18 nets that the
patch touches:

.. code-block:: none

    eco: before u_slice0.sel_request$_DFFE_PP_/D: setup 799.6 ps at slow, hold 39.9 ps at fast
    eco: before u_slice1.sel_request$_DFFE_PP_/D: setup 808.3 ps at slow, hold 29.5 ps at fast
    eco: 18 nets to route: u_slice0._06372_ u_slice0._00157_ ... u_slice1.request_permitted
    eco: 0 routing violations
    eco: fillers: 97410 at the start, 17 gave way, 15 added
    eco: after u_slice0.sel_request$_DFFE_PP_/D: setup 759.4 ps at slow, hold 35.7 ps at fast
    eco: after u_slice1.sel_request$_DFFE_PP_/D: setup 762.6 ps at slow, hold 37.1 ps at fast
    eco: after: worst setup 98.9 ps at slow, worst hold 7.9 ps at fast

The gate-level comparison with the release netlist (``make eco-compare``)
lists exactly the six new gates and the two ``sel_request`` flops whose D
moved to them:

.. code-block:: none

    6 added, 0 removed, 0 resized, 2 reconnected

``signoff run signoff/qpx_engine_eco1.toml --record`` then passed (all its
verdict lines are in ``runs/r14_signoff.txt``):

.. code-block:: none

    PASS  bench        15 of 15 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  frozen       6 of 6 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 264 s
    PASS  gatesim      22 of 22 items passed, 756 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qpx_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every slack of both modes at every corner is that of release 1.0 to the
picosecond, because the worst paths lie elsewhere and the changed path keeps
about 760 ps of setup slack. Power falls by 2.6 uW, since the workload's
0x15 descriptors no longer write a pair.

.. list-table:: Release 1.0 (run r11, the same layout as r12) against release 1.1 (run r14)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func SS / TT / FF (ps)
     - +98.6 / +233.3 / +304.8
     - +98.6 / +233.3 / +304.8
   * - Hold, func SS / TT / FF (ps)
     - +27.6 / +14.3 / +7.6
     - +27.6 / +14.3 / +7.6
   * - Setup, shift SS / TT / FF (ps)
     - +937.1 / +1,016.1 / +1,059.0
     - +937.1 / +1,016.1 / +1,059.0
   * - Hold, shift SS / TT / FF (ps)
     - +27.6 / +14.3 / +7.6
     - +27.6 / +14.3 / +7.6
   * - Placed cells (sign-off count)
     - 69,126
     - 69,132
   * - Standard-cell area (um2)
     - 11,601.1
     - 11,601.9
   * - Synthesized cells
     - 47,660
     - 47,490 (the patched RTL, synthesized anew)
   * - Wire length (um), vias
     - 817,455, 795,824
     - 817,517, 795,894
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Stock DRC markers in the default draw (not judged)
     - 66,726
     - 66,726
   * - Static IR drop
     - 0.754%
     - 0.754%
   * - Power, full load, TT (mW)
     - 94.002
     - 93.9997
   * - Clock insertion at SS, skew, port skew (ps)
     - 258.9, 30.4, 10.6
     - 258.9, 30.4, 10.6
   * - Die (um)
     - 185.652 x 217.08
     - 185.652 x 217.08
   * - Lines, branches, mutants, control mutants
     - 99.5%, 98.9%, 30 of 30, 20 of 20
     - 99.5%, 98.9%, 30 of 30, 20 of 20

The synthesized count of release 1.1 is that of the patched RTL, which
sign-off's equivalence check compares with the final netlist. The layout
was not synthesized again: the final netlist is the release 1.0 netlist with
six gates.

Equivalence and tests
---------------------

``make eco-equivalence`` proved the patched synthesis and the ECO's final
netlist equal to the patched RTL. Proved the other way round, the release
1.0 final netlist against the patched RTL, the same job ended ``Verdict:
NOT-EQUIVALENT (exit 1)``. The first proof of the final netlist, guided by
the release's synthesis stages, ended ``INCONCLUSIVE (exit 2)`` after 17
minutes. With the patched synthesis stages it passed in about a minute.

The patched testbench, run against the release 1.0 RTL with ``+test=
reserved_opcode``, fails as it must, on the first 0x15 of slice 0:

.. code-block:: none

    ERROR at 4245.948 ns, core cycle 3611: eth_tx0 output 1 (accepted at cycle 3604 from 15d5605a6ceb8c3b17a4e0dddb1acef258e48bda)
        expected 15d5605a6ceb8c3b17a4e0dddb1acef258e48bda status 3
        seen     153426b99293ce3b17a4e0dddb1acef258e48bda status 0
    ERROR at 4245.948 ns, core cycle 3611: eth_tx0 output 1: reserved opcode 15d5605a6ceb8c3b17a4e0dddb1acef258e48bda left as 153426b99293ce3b17a4e0dddb1acef258e48bda status 0
    ...
    BENCH FAIL (40 errors, stopped)

The random runs and the hazard, flow, translate, regs and resets runs of
the patched testbench fail on the release RTL too, since they now draw
0x15. The random runs draw it in about one descriptor of twenty (915 of
18,767 with seed 1, 953 of 19,436 with seed 2, in the simulator). Sign-off's
first partial run of this layout, with the testbench patch still empty, also
failed its power check: the release testbench's workload draws 0x15, and
its model expected a translation where the netlist gave the slow path.

Not run in r14: the project's reports and hand-off views, which run r15
covers, and the design-rule deck beyond the default draw (see the release
1.1 record for the other seeds).
