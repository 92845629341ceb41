Run r13: first layout of the release 1.1 ECO
============================================

The ECO script (eco/op15_slow_path) ran on the routed release 1.0 database
rebuilt at commit 563a6f8, whose DEF and netlist have the checksums of runs
r11 and r12. In this first form it named each new gate like the net it
drives and placed the AND2 beside the old driver of the ``sel_request`` D
net, an AO32. The layout was judged with ``signoff run
signoff/qpx_engine_eco1.toml --only lock,frozen``, before the testbench
patch existed.

Two draws failed, one after the other.

The first stopped in the netlist reader of the frozen check:

.. code-block:: none

    ERROR frozen       0 of 1 items passed, 101 s
            error run: yosys exited with 1: .../layout/final.v:186949: ERROR: Cannot
            add cell `\u_slice0.not_reserved' because a signal with the same name
            was already created at .../layout/final.v:41787.7-41787.29!

A gate and its output net had one name. The gates now take their kind as a
suffix (``not_reserved_nand`` drives ``not_reserved``).

The second passed every kept item but rerouted 19 nets, one more than the
patch touches:

.. code-block:: none

    PASS  frozen       6 of 7 items passed, 114 s
    figures: cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

Comparing the nets of the two DEFs showed the extra one, ``u_slice0._06364_``,
the A1 and B1 input of the AO32 (``u_slice0._13572_``). The new AND2 stood in
the next sites, and the detailed router, clearing four violations in its
first pass, moved that net's M1 to M2 pin-access via by 0.144 um (from y =
207.675 to 207.819 um). Slice 1, whose AND2 did not abut its AO32, was
unchanged but for its own nets.

The AND2 now stands beside ``sel_request`` instead, at the other end of the
old D net, which is rerouted anyway. Run r14 took that change: its router
met two violations in the first pass, cleared them on the ECO's own nets,
and rerouted exactly the 18 nets of the patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - AND2 of slice 0 at (um)
     - 17.442, 207.630 (beside the AO32)
     - 18.144, 180.900 (beside ``sel_request``)
   * - Router violations, first pass / end
     - 4 / 0
     - 2 / 0
   * - ``nets_rerouted``
     - 19
     - 18
   * - Fillers that gave way / added
     - 15 / 12
     - 17 / 15
   * - Worst setup at SS, hold at FF (the script's own extraction)
     - +98.9 / +7.9 ps
     - +98.9 / +7.9 ps

Not run on r13: every other sign-off check. Its layout was replaced.
