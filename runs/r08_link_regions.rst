Run r08 and r09: placement at depth 9, with and without link regions
====================================================================

Run r08 placed the depth-9 netlist (commit db33322) with the flow of run
r06. Timing at SS with ideal clocks, the scan flops and clock gates in, the
grade's derates and 35 ps of uncertainty (the flow check's sign-off view of
the functional mode) missed by 134.1 ps, 43 endpoints in all. Every failing
endpoint was on a port path of the east edge or a west output of slice 1.
The internal paths came to -4.7 ps.

.. code-block:: none

    r08  wns -134.1  tns -1897.7  setup_violations 43
    eth_rx0_desc[97] -> u_slice0.u_eth_rx_buffer.spare_data[97]     -134.09
    eth_tx0_desc[19] (output)                                        -70.66
    ib_tx1_desc[111] (output)                                        -46.55
    u_slice1.u_lock_buffer.dirty[3] -> u_slice1 bank 0 RoCE memory wd_in[2]  -4.73

The placer had put slice 0's Ethernet input buffer at x = 14 um and its
output queue's centre at x = 14 um, while their pins are on the east edge
at x = 185 um. Slice 1's IB output queue sat at x = 173 um, away from its
west pins. Each of these paths crossed the die through a chain of slew
buffers. The plan keeps every slice's link units beside their pins, so
this is a placement fault, not one of the RTL or the port budgets.

Run r09 (commit 72fb969) fences each slice's two IB units into a strip
along the west edge of its half and its two Ethernet units into one along
the east edge, each sized at 55% density (14.0 to 14.4 um wide, 107.5 um
high). The fences are made just before global placement.

.. code-block:: none

    r09  wns +3.9  tns 0  setup_violations 0  (SS); hold +35.2 (SS), +13.7 (FF)
    u_slice0.sel_index[7] -> u_slice0.mod_target[97]                  +3.90
    eth_rx1 -> u_slice1.u_eth_rx_buffer.head_data[1] (worst port path) +158.35

.. list-table::
   :header-rows: 1

   * - Item
     - r08
     - r09
   * - Setup WNS at SS, placement
     - -134.1 ps
     - +3.9 ps
   * - TNS
     - -1,897.7 ps
     - 0
   * - Worst path
     - ``eth_rx0_desc[97]`` to slice 0's Ethernet buffer, dominated by
       the wire across the die (six slew buffers, 400 ps)
     - ``sel_index`` through the write-back lookup into ``mod_target``,
       dominated by the fan-out of the entry match to the 256 pair bits
       (440 ps of buffers)
   * - Placed cells (taps excluded)
     - not counted
     - 65,434
   * - Die
     - 185.7 x 217.1 um
     - 185.7 x 217.1 um

The worst internal path of r09 is the write-back lookup into MOD, the
one-cycle context loop. At depth 9 it still closes at placement, so the RTL
was left as it is.

The -156.2 ps at placement of the r04 flow (depth 4) came from a third
cause. That flow joined the 2,355 clock-gate test enables to ``scan_en`` at
the floorplan, and the placer then spread the slice clock nets over the
die. Since run r05 they are joined after global placement, and the r06
layout's placement reads +0.7 ps on its internal paths. Its port paths
still missed by 105.1 ps for the same reason as r08.

Not checked in these runs: the clock tree, routing and sign-off.
