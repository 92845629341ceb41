Run r10: first sign-off at depth 9
==================================

The whole flow at depth 9 with the link regions (commit 72fb969, eight
threads), signed off in both modes at SS, TT and FF with ``--record``. Every
check passed but the netlist simulation, whose bench did not build: the
testbench was being edited in the same working tree while the run read it
(``tb/qpx_tb.sv:657: Item is incompatible with the array type``). That is
a fault of the run, not of the layout, and the finished bench (commit
cb32158) passes on the RTL.

.. code-block:: none

    ERROR gatesim      10 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed   (die_area_um2 40301, at most 41500)
    SIGNOFF FAIL qpx_engine (not signed off): 27 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Item
     - r06 (depth 4)
     - r10 (depth 9)
   * - Synthesized cells
     - 39,096
     - 47,660
   * - Die
     - 177.4 x 208.4 um (36,970 um2)
     - 185.7 x 217.1 um (40,301 um2)
   * - Setup, func SS
     - +36.7 ps, ``ib_rx0_valid`` to ``u_slice0.u_ib_rx_buffer.head_data[131]``
     - +50.0 ps, ``eth_rx0_valid`` to ``u_slice0.u_eth_rx_buffer.spare_data[138]``
   * - Setup, shift SS
     - +923 ps
     - +926 ps
   * - Hold, FF (both modes)
     - +7.5 ps, ``u_slice1.u_eth_tx_queue.ring[0][85]`` to ``ring[6][88]/SI``
     - +6.6 ps, ``u_slice1.u_eth_rx_buffer.spare_data[134]`` to
       ``u_slice1.u_eth_tx_queue.ring[4][94]/SI``
   * - Hold, SS
     - +22.4 ps
     - +19.5 ps
   * - Port skew, SS
     - 13.1 ps (mean arrival 322 ps)
     - 20.3 ps (mean arrival 318 ps)
   * - Clock slew, TT
     - 40.3 ps
     - 45.9 ps
   * - Power, full load
     - 95.8 mW
     - 99.0 mW
   * - IR drop
     - 1.04%
     - 0.75%

The worst setup path of both runs is the same kind: an input link's valid
pin fanning out to the load enables of the input buffer's 160-bit head and
spare registers. The enable tree dominates it, and the 470 ps (IB) or
590 ps (Ethernet) budget leaves the rest of the period for it. The worst
hold path of both runs is a scan shift path between neighbours on one chain,
repaired up to the flow's hold margin of 8 ps and routed a little under it.

The same-bank burst is 14 descriptors, against the bar of 12.
