Integration notes
=================

``qpx_engine`` is one flat hard block of 185.652 um x 217.08 um (run r11) on
ASAP7, and of 233.28 um x 172.8 um in releases 1.7 and 1.8. The chip places four of them, and each serves two 200G IB/Ethernet
port pairs through its two slices. The IB link layer abuts the west edge, the
Ethernet MAC faces the east edge across a channel, and the register port,
scan, clocks and resets enter on the south edge. Slice 0 sits in the north
half and slice 1 in the south half, and each slice's links use the half of
the west and east edges beside it.

Figures marked with a run come from the routed layout of that run, and the
last section names the command that writes each of them.

Release 1.9
-----------

Release 1.9 is a drop-in for release 1.4 in the 850 MHz grade: the same
die, ports, pins, pin order, memories and constraints (sign-off's frozen
check against release 1.4's layout, run r73). The LEF abstract of ``make
handoff-1.9`` equals release 1.4's from ``make handoff`` byte for byte, and
``scripts/compare_abstracts.py`` finds its 1,427 pins and outline equal
(run r74). The resets change at the pins as
release 1.8's did against release 1.7.

.. list-table:: Resets of release 1.9 against release 1.4, edges counted after the pin changes, with a clean first sample
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.9
   * - Core reset reaches the logic
     - third ``clk_core`` edge after the fall of ``rst_core_n``
     - fourth
   * - Input ``ready``
     - high at the third edge, where a descriptor taken is lost; low after it
     - low after the third edge, so low at every edge at which the logic is
       in reset
   * - Output ``valid``
     - low after the third edge
     - low after the fourth edge
   * - End of the core reset and sweep
     - as the interface gives
     - one edge later, within the bound of 270 cycles
   * - Register-port request during its reset
     - acted on: data a cycle before ``reg_ack``, ``STAGE`` written
     - ignored; the first request is taken at the third ``clk_reg`` edge
       after the rise of ``rst_reg_n``

The layout is new, so the netlist, SPEF, GDS and timing views are new, and
every mask differs from release 1.4's. The scan chains keep their ports,
clocks and count (16 chains, 15,759 flops). Their order is new, so the test
program takes release 1.9's scan order from ``build/release_1.9/chains/``.
The 138 spare groups of release 1.3's plan are placed again, and all of
them are free. Clock insertion at SS is 256.7 ps with 35.0 ps of skew over
the core's registers, and 163.4 ps with 20.7 ps at FF (run r72). The
standard cells burn 30.952 mW at full load (sign-off's ``power_mw`` 90.418
mW with the memories as it adds them), and the static drop is 0.754% on the
worse rail (run r73).

Release 1.8
-----------

Release 1.8 is a drop-in for release 1.7: the same site, ports, pins, pin
order and outline (sign-off's frozen check against release 1.7's layout,
run r66), the same constraints and the same limits. The LEF abstract of
``make handoff-1.8`` equals release 1.7's byte for byte, and
``scripts/compare_abstracts.py`` finds its 1,427 pins and outline equal
(run r68). Two things change at the pins, both at resets.

.. list-table:: Resets of release 1.8 against release 1.7, edges counted after the pin changes, with a clean first sample
   :header-rows: 1

   * - Item
     - Release 1.7
     - Release 1.8
   * - Core reset reaches the logic
     - third ``clk_core`` edge after the fall of ``rst_core_n``
     - fourth
   * - Input ``ready``
     - high at the third edge, where a descriptor taken is lost; low after it
     - low after the third edge, so low at every edge at which the logic is
       in reset
   * - Output ``valid``
     - low after the third edge
     - low after the fourth edge
   * - End of the core reset and sweep
     - as the interface gives
     - one edge later, within the bound of 270 cycles
   * - Register-port request during its reset
     - acted on: data a cycle before ``reg_ack``, ``STAGE`` written
     - ignored; the first request is taken at the third ``clk_reg`` edge
       after the rise of ``rst_reg_n``

The chip's reset order and minimum lengths stay as under Resets. The scan
chains keep their ports, clocks and count (16 chains, 15,855 flops, one more
than release 1.7's for the core synchronizer's third flop), and their
order is new, so the test program takes release 1.8's scan order from
``build/release_1.8/chains/``. Clock insertion at SS is 254.5 ps with 32.5
ps of skew over the core's registers, and 162.2 ps with 25.5 ps at FF (run
r64). The standard cells burn 37.181 mW at full load (sign-off's
``power_mw`` 95.887 mW with the memories as it adds them), and the static
drop is 0.875% on the worse rail (run r66).

Release 1.7
-----------

Release 1.7 is release 1.6's function, memories and grade in a landscape
site of 233.28 um x 172.8 um, for a chip that stacks its four engines in one
column between the IB link layer (west) and the MAC (east). The die is
40,311 um2, under the outline goal of 41,500, with an aspect of 1.35:1. The
ports, every pin's edge and layer, and the order of the pins along each
edge are release 1.6's, so the chip's link channels keep their bit order;
the pins' shapes and places are new. ``make handoff-1.7`` writes a new LEF
abstract and ``scripts/compare_abstracts.py --order`` holds its 1,425
signal pins to release 1.6's names, directions, layers, edges and order
(run r51). The north edge has no signal pin, so the chip's register and
scan buses can run in the channels between engines. The abstract obstructs
M1 to M7 over the whole block, which covers the four memories, and its M8
supply straps are those of the new grid.

.. list-table:: Pins of release 1.7 by edge, from the south or west end (run r51)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - West, slice 1 (south half)
     - IB inputs 162, outputs 164
     - M4, M6
     - 4.24 to 85.36
   * - West, slice 0 (north half)
     - IB inputs 162, outputs 164
     - M4, M6
     - 87.42 to 168.59
   * - East, slice 1 and slice 0
     - Ethernet, as the west edge
     - M4, M6
     - the same spans
   * - South
     - register port 85, then ``clk_core``, then scan and ``rst_core_n`` 35
     - M5
     - 64.62 to 113.34, 116.652, 120.35 to 168.25
   * - North
     - none
     -
     -

.. list-table:: Release 1.7 against release 1.6 at the chip's interface (run r51)
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - Site
     - 185.652 x 217.080 um, portrait
     - 233.280 x 172.800 um, landscape
   * - Memories
     - 4 x ``fakeram7_256x256``, rows at the north and south edges
     - 4 x ``fakeram7_256x256``, two columns 27 um in from the link edges
   * - ``clk_core``, ``clk_reg``, scan shift, port budgets
     - 1 GHz, 100 MHz, 100 MHz; IB 470 ps, Ethernet 590 ps, register port and scan 4 ns
     - the same
   * - Clock insertion at SS, mean of the core's registers
     - 265.4 ps (skew 35.6 ps)
     - 247.5 ps (skew 47.5 ps)
   * - Clock insertion at FF, mean
     - 171.4 ps (skew 21.8 ps)
     - 157.4 ps (skew 36.9 ps)
   * - Memory clock pins against the flops' mean at SS
     - +2.3 to +10.1 ps
     - -5.1 to +8.4 ps
   * - Sign-off power at full load
     - 97.58 mW (standard cells 38.988)
     - 96.74 mW (standard cells 38.045, memories 58.70 as sign-off adds them)
   * - Idle power of the standard cells (project's report)
     - 3.575 mW, 9.0% of full load
     - 2.957 mW, 7.7% of full load
   * - Static IR drop with ideal supplies on the M9 pins
     - 0.866% on the worse rail
     - 0.876% on the worse rail

The memory power to budget stays the limits' 11.8 mW for each memory, 47.2
mW for the four, beside the standard cells' 38.045 mW. The chip's grid may
drop at most 2.12% of the supply up to the block's pins.

The scan chains keep their ports, clocks, lengths and parities (16 chains,
15,854 flops, chain 15 on ``clk_reg`` with 600), and their order is new, so
the test program takes release 1.7's scan order from
``build/release_1.7/chains/``. The spares follow release 1.3's plan in the
new outline: 131 groups of 16 cells, none used, every kind within 18 um of
every cell (17.44 um at worst, run r51). The views of ``make handoff-1.7``
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) are written from the 1
GHz constraints, each corner's timing view in a session of its own, and
checked against the layout.

Release 1.6
-----------

Release 1.6 is release 1.5's function in release 1.5's site with one
``fakeram7_256x256`` memory per context bank, four in all, where release 1.5
has eight ``fakeram_256x128``. The outline, the ports, every pin's shape
and layer and the pin order are release 1.5's, and ``make handoff-1.6``
compares its LEF abstract with release 1.5's pin by pin and checks the
outline. Only the abstract's obstructions may differ, and they do not: the
LEF of release 1.6 equals release 1.5's byte for byte (run r42), since the
abstract obstructs M1 to M7 over the whole block. Everything below the
abstract is new.

For the chip's memory test, each slice now has two memories of 256 words of
256 bits, each word the IB half of a pair in bits 127:0 and the RoCE half
in bits 255:128. A memory test collar serves one macro, so the chip needs
four collars for this block, not eight, each 256 bits wide. The memories
stay black boxes for the block's DRC and LVS, as before.

.. list-table:: Release 1.6 against release 1.5 at the chip's interface (run r42)
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - Memories
     - 8 x ``fakeram_256x128`` (16.72 x 84 um)
     - 4 x ``fakeram7_256x256`` (33.25 x 84 um)
   * - Memory power at full load, as the limits take it
     - 8 x 5.9 mW = 47.2 mW
     - 4 x 11.8 mW = 47.2 mW
   * - ``clk_core``, ``clk_reg``, scan shift, port budgets
     - 1 GHz, 100 MHz, 100 MHz; IB 470 ps, Ethernet 590 ps, register port and scan 4 ns
     - the same
   * - Clock insertion at SS, mean of the core's registers
     - 272.8 ps
     - 265.4 ps (skew 35.6 ps)
   * - Clock insertion at FF, mean
     - 178.6 ps
     - 171.4 ps (skew 21.8 ps)
   * - Memory clock pins against the flops' mean at SS
     - within the 15 ps window
     - +2.3 to +10.1 ps
   * - Sign-off power at full load
     - 108.14 mW (standard cells 38.183)
     - 97.58 mW (standard cells 38.988, memories 58.59 as sign-off adds them; see below)
   * - Idle power of the standard cells (project's report)
     - 3.090 mW, 8.0% of full load
     - 3.575 mW, 9.0% of full load
   * - Static IR drop with ideal supplies on the M9 pins
     - 0.88% on ``VDD``, 0.85% on ``VSS``
     - 0.866% on the worse rail

The memory power to budget is the limits' figure, 11.8 mW for each 256x256
at full rate, 47.2 mW for the four, as for release 1.5's eight. Sign-off
adds it to the access energy of the kit's view, which gives the 256x256
the 256x128's energy an access, so its total of 97.58 mW holds 11.39 mW of
view energy where release 1.5's 108.14 mW held 22.76 mW. That difference
is no saving, and the chip's power budget takes the standard cells
(38.988 mW) and the memories at 47.2 mW, with release 1.5's view energy if
it budgets that too. The chip's grid may drop at most 2.13% of the supply
up to the block's pins.

The scan chains keep their ports, clocks, lengths and parities: chain 0
holds 1,016 flops and does not invert, chains 1 to 14 hold 1,017 and invert,
and chain 15 on ``clk_reg`` holds 600 and does not invert, 15,854 flops in
all (run r42). Their order differs from release 1.5's, so the test program
takes release 1.6's scan order from ``build/release_1.6/chains/``.

The 138 spare groups of release 1.3 are placed again by the same plan, and
none is used. Every kind lies within 18 um of every cell (run r42).

The views of ``make handoff-1.6`` (GDS, LEF, Liberty at SS and FF, netlist,
SPEF, SDC) are written from the 1 GHz constraints, each corner's timing
view in a session of its own, and checked against the layout.

Release 1.5
-----------

Release 1.5 is the 1 GHz grade of release 1.4's function, a new layout in
the same site. The outline, the ports, every pin's shape and layer and the
pin order are release 1.4's, and the LEF abstract of ``make handoff-1.5``
must equal release 1.4's, so a chip floorplan takes either grade without a
change. Everything below the abstract is new: netlist, placement, clock
tree, wiring, spares, SPEF, GDS and timing views.

.. list-table:: Release 1.5 against release 1.4 at the chip's interface (runs r32 and r33)
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - ``clk_core``
     - 850 MHz (1.176 ns)
     - 1 GHz (1.000 ns)
   * - ``clk_reg``, scan shift
     - 100 MHz
     - 100 MHz
   * - Port budgets outside the block
     - IB 470 ps, Ethernet 590 ps, register port and scan 4 ns
     - the same
   * - Bound on crossings and reset pins
     - 1.176 ns
     - 1.000 ns, in both modes
   * - Clock insertion at SS, mean of the core's registers
     - 262.5 ps
     - 272.8 ps
   * - Clock insertion at FF, mean
     - 169.5 ps
     - 178.6 ps
   * - Sign-off power at full load
     - 89.948 mW (standard cells 30.499)
     - 108.14 mW (standard cells 38.183, memories 8 x 5.9)
   * - Idle power of the standard cells (project's report)
     - 2.694 mW, 8.8% of full load
     - 3.090 mW, 8.0% of full load
   * - Static IR drop with ideal supplies on the M9 pins
     - 0.753% on ``VDD``
     - 0.88% on ``VDD``, 0.85% on ``VSS``

The chip's grid may therefore drop at most 2.12% of the supply up to the
block's pins at 1 GHz. The timing views of ``make handoff-1.5`` are written
from the 1 GHz constraints, and a top that runs the block at 850 MHz uses
release 1.4's views instead.

The scan chains are new, with the same ports and clocks: chain 0 holds
1,016 flops and does not invert, chains 1 to 14 hold 1,017 and invert, and
chain 15 on ``clk_reg`` holds 600 and does not invert, 15,854 flops in all
(run r32). The test program takes these lengths and parities for release
1.5.

The 138 spare groups of release 1.3 are placed again by the same plan, and
none is used. Every kind lies within 18 um of every cell (16.96 um at
worst, run r32).

Release 1.4
-----------

Release 1.4 is the release 1.3 layout with one functional change made by
metal and vias alone: ``STATUS`` bit 1, ``RESERVED_OP``, which a write of
``COMMAND`` with operation 3 sets and a write of 1 clears (interface
document, *Register port*). The chip top sees no pin or abstract change.
The outline, the ports, every pin's shape and layer, the pin order, the
memories and every placed cell, fill included, are release 1.3's, and the
LEF abstract of ``make handoff`` equals release 1.3's byte for byte. The
netlist, the SPEF, the GDS and the timing views change, so a top built with
release 1.3 takes the views of release 1.4 from ``make handoff``. Those of
release 1.3 come from ``make handoff-1.3``.

For the revision order, the change is confined to these masks:

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 1.4
   * - M1, V1, M2, V2, M3, V3, M4
     - changed (new wires and vias of 36 nets, and the drops of three nets
       to pins that they gave up)
   * - every base layer, V0, V4 to V9, M5 to M9, Pad
     - as release 1.3

The scan chain on ``clk_reg``, chain 15, holds one flop more: 600 flops,
and it no longer inverts, since every flop inverts its data. The other 15
chains are as before, 15,758 flops in all. The test program's chain length
and expected parity for chain 15 change with release 1.4.

The fix took 14 spares from groups 33, 34 and 43 beside the register port.
The spares left for a later fix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Used by release 1.4
     - Left
   * - NAND2, NOR2
     - 276 each
     - 5, 3
     - 271, 273
   * - AOI22, OAI22
     - 138 each
     - 2, 2
     - 136, 136
   * - INVx1, scan flop
     - 138 each
     - 1, 1
     - 137, 137
   * - XOR2, INVx4, BUFx2, BUFx6f, clock gate
     - 138 each
     - 0
     - 138 each

With the used spares left out, 159 cells now lie beyond 18 um of a free
NAND2, 213 beyond a free AOI22 and 206 beyond a free OAI22, at most 23.3 um
(spare report, run r25). They lie around the register port, where a later
fix takes its gates from groups a little further away.

Release 1.3
-----------

Release 1.3 is the release 1.2 layout with 138 groups of spare cells in its
free sites (specification, *Release 1.3*). The chip top sees no pin or
abstract change: the outline, the ports, every pin's shape and layer, the
pin order, the memories, the clock tree and every placed cell of release
1.2 stay where they are, which sign-off's frozen check holds against the
release 1.2 layout, and the LEF abstract of ``make handoff`` equals release
1.2's byte for byte. The netlist, the SPEF, the GDS and the timing views
change, because the spares and their tie nets are new, so a top built with
release 1.2 must take the views of release 1.3 from ``make handoff``. Those
of release 1.2 come from ``make handoff-1.2``.

Every group holds two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an
inverter and a buffer in two strengths, a scan flop and a clock gate, all
RVT, with two tie-low cells that hold every spare input and one tie-high
cell. Their outputs drive nothing. The groups stand on a 16 um grid over
the core and beside the units where fixes are likely, so that every placed
cell has one spare of each kind within 18 um along the wires. The spares
add 267.6 um2 of cell area and about 0.34 uW of leakage at TT, and sign-off
prices the block at 89.947 mW on the workload, against 89.944 mW for
release 1.2. Timing at the ports and inside is release 1.2's within
2 ps (run r19).

A late fix is requested as a change to the function or the timing, and it
is made on a copy of the routed release 1.3 database by metal and vias
only. The fix takes spares from their ties, cuts the old gates' outputs and
ties their inputs, and routes only the nets that it changes, with every
other net held. Its own sign-off configuration keeps the base layers,
ports, pins, pin order and outline of release 1.3, and the fix is accepted
when that run passes and the base layers are unchanged. The rehearsal of
such a fix (run r22) swapped one gate of each slice for a spare, rerouted
6 nets on M1 to M4 and V1 to V3, and left every other layer as it was. A
fix that adds a level of logic to the worst paths of output formatting,
translate or the context loop does not fit their slack, and needs new base
masks.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 function, for lower power and
area (specification, *Release 1.2*). The chip top sees no pin change. The
outline, the ports, every pin's shape and layer and the pin order are those
of release 1.1, which sign-off's frozen check holds against the release 1.1
layout (run r17), and the memories stay in place. The cells behind the pins,
the clock tree and the wires are new, so the top must take all views of
release 1.2 from ``make handoff``. Those of release 1.1 come from ``make
handoff-1.1`` and those of release 1.0 from ``make handoff-1.0``.

For the chip's power budget, sign-off prices release 1.2 at 89.944 mW on the
workload, of which the memories take 59.449 mW and the standard cells
30.495 mW, against 93.9997 mW and 34.405 mW for release 1.1 (run r17). The
idle-power report's windows are in the README. The clock enters at the same
pin with an insertion of 263.3 ps at SS (release 1.1: 258.9 ps), and the
port registers sit within 22.8 ps of the mean arrival, inside the 58.8 ps
that the port budgets allow. Setup at SS is +43.4 ps and hold at FF +8.3 ps
in the functional mode.

Release 1.1
-----------

Release 1.1 is release 1.0 with six gates added inside the block, which send
the reserved opcode 0x15 to the slow path (specification, *Release 1.1*).
The chip top sees no pin change. The outline, every pin's shape, layer and
order, the power grid, the clock tree and every cell of release 1.0 stay
where they were, which sign-off's frozen check holds against the release 1.0
layout (run r14). The figures below are those of release 1.0, and they
stand for release 1.1 unless a run of release 1.1 is named.

The netlist, the SPEF, the GDS and the two timing views change, so a top
that was built with release 1.0 must take the views of release 1.1 from
``make handoff-1.1``. The views of release 1.0 are still built by ``make
handoff-1.0``. The change touches one internal path of each slice, which
keeps about 760 ps of setup slack at SS, so the port timing stays that of
release 1.0. Flat timing of the two routed netlists gives every port's
setup and hold slack within 0.8 ps of each other at SS and FF (run r15).

Pins
----

Every signal pin is a rectangle 0.192 um deep at the die edge, as wide as
the minimum wire of its layer. Inputs of the links are on M4 and their outputs on M6. In each half the
pins count outward from the middle of the edge, so slice 0's links start
just above the middle and slice 1's just below it. ``clk_core`` enters on the
south edge at the mouth of slice 1's west pin channel, between its two IB
memories, where its net can be buffered.

.. list-table:: Pin map (run r11)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Count
     - Closest pitch (um)
     - From, to (um)
   * - west
     - ``ib_*0`` inputs
     - M4
     - 162
     - 0.624
     - 109.836 to 211.74
   * - west
     - ``ib_*0`` outputs
     - M6
     - 164
     - 0.576
     - 109.84 to 211.792
   * - west
     - ``ib_*1`` inputs
     - M4
     - 162
     - 0.624
     - 5.34 to 107.244
   * - west
     - ``ib_*1`` outputs
     - M6
     - 164
     - 0.576
     - 5.328 to 107.216
   * - east
     - ``eth_*0`` inputs
     - M4
     - 162
     - 0.624
     - 109.836 to 211.74
   * - east
     - ``eth_*0`` outputs
     - M6
     - 164
     - 0.576
     - 109.84 to 211.792
   * - east
     - ``eth_*1`` inputs
     - M4
     - 162
     - 0.624
     - 5.34 to 107.244
   * - east
     - ``eth_*1`` outputs
     - M6
     - 164
     - 0.576
     - 5.328 to 107.216
   * - south
     - ``clk_reg``
     - M5
     - 1
     -
     - 5.196
   * - south
     - ``reg_*``
     - M5
     - 83
     - 0.432
     - 5.676 to 41.724
   * - south
     - ``rst_reg_n``
     - M5
     - 1
     -
     - 42.156
   * - south
     - ``clk_core``
     - M5
     - 1
     -
     - 68.604
   * - south
     - ``rst_core_n``
     - M5
     - 1
     -
     - 143.82
   * - south
     - ``scan_*``
     - M5
     - 34
     - 1.056
     - 144.876 to 180.108

Positions run along the edge from the south-west corner, y on the west and
east edges and x on the south edge. The supply pins ``VDD`` and ``VSS`` are
on M9 (see Power).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin, so the chip times its side of a link against the
insertion delay given under Clocks. Every input is driven by a
``BUFx4_ASAP7_75t_L`` in the constraints, and the loads are 3 fF on ``ib_*``,
8 fF on ``eth_*`` and 5 fF on every other output.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max / min
   * - ``ib_*``
     - ``clk_core``
     - 470 ps / 0
   * - ``eth_*``
     - ``clk_core``
     - 590 ps / 0
   * - ``reg_*``
     - ``clk_reg``
     - 4 ns / 0
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - at most 1,176 ps to the first synchronizer stage, clock latency ignored, no hold
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - none
     - held at 0
   * - ``scan_out``
     - none
     - low

.. list-table:: Scan shift mode (``shift``), both clocks at 100 MHz
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max / min
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 4 ns / 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 4 ns / 0
   * - ``scan_en``, ``scan_mode``, ``rst_core_n``, ``rst_reg_n``
     - none
     - held at 1
   * - ``ib_*``, ``eth_*``, ``reg_*``
     - none
     - inputs held still and outputs not observed by the tester

Clocks
------

``clk_core`` runs at 850 MHz (1,176 ps) in functional mode and at 100 MHz in
scan shift. ``clk_reg`` runs at 100 MHz and is asynchronous to ``clk_core``.
Both carry 35 ps of setup and 8 ps of hold uncertainty inside the block. The
tree is built inside the block from each clock pin, so the chip delivers one
edge to each pin and balances its own registers on the links against the
block's mean arrival below.

The ``clk_core`` tree starts with a root buffer at its pin on the south edge.
The root drives a trunk of about 130 um on M7 up slice 1's west pin channel
to a centre buffer in the middle of the central band. The centre buffer
feeds the four branch gates (a slice gate and a port gate for each slice,
placed in the band on their own slice's side) and the ungated branch that
holds the synchronizers and the register port's core side. Most flops are
reached through six buffers and two gates (run r11), and the memories hang
on their slice gate's branch like flops.

.. list-table:: Insertion delay from the clock pin, functional mode, grade derates included (run r11)
   :header-rows: 1

   * - Clock
     - Sinks
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``clk_core``
     - 15,158 registers
     - SS
     - 217.0
     - 258.2
     - 304.3
   * - ``clk_core``
     - 8 memories
     - SS
     - 233.1
     - 264.4
     - 295.0
   * - ``clk_reg``
     - 599 registers
     - SS
     - 143.5
     - 166.0
     - 189.6
   * - ``clk_core``
     - 15,158 registers
     - FF
     - 143.1
     - 171.3
     - 202.9
   * - ``clk_core``
     - 8 memories
     - FF
     - 156.2
     - 176.7
     - 197.7
   * - ``clk_reg``
     - 599 registers
     - FF
     - 94.8
     - 109.6
     - 125.4

The earliest figure is an early (0.91) arrival and the latest a late (1.09)
one, so their spread holds the derates as well as the skew. The timing views
give the clock pin a minimum and maximum clock tree path of 218.2 and
261.8 ps at SS and 147.0 and 179.3 ps at FF for a rising edge with no input
slew (run r11). A chip tree that balances to the views' maximum therefore
lands about 4 ps (SS) and 8 ps (FF) after the mean above.

Resets
------

Both resets are asynchronous, active low, and pass a synchronizer in their
own domain, of two flops for the register-port reset and for the core reset
in releases 1.0 to 1.7, and of three for the core reset in releases 1.8 and
1.9. When both are asserted, ``rst_core_n`` stays low until ``rst_reg_n``
has been low for 4 ``clk_reg`` cycles, and the engine then starts as after
a core reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - After release
     - Inside the block, SS / FF (run r11)
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - input ``ready`` rises at most 270 cycles after the first edge that
       samples the pin high, once the 256-cycle memory sweep is done
     - 285.4 / 142.3 ps
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the port answers at once, and holds a ``COMMAND`` write until the
       core is idle
     - 132.8 / 66.6 ps

The last column is the path from the pin to its first synchronizer stage,
setup included. The chip's own reset path to the pin must stay within one
core period (1,176 ps) less that figure. The timing views cannot carry this
bound (see Hand-off views), so it is given here. Every pair must be
installed again after a core reset.

Scan
----

In functional mode ``scan_en``, ``scan_mode`` and ``scan_in`` are held low.
In shift mode the tester raises ``scan_en`` and ``scan_mode``, holds both
resets high, keeps the functional inputs still and runs both clocks at
100 MHz. With ``scan_en`` high the memories are neither read nor written.
ASAP7's scan flop has only an inverted output, so a chain of odd length
inverts its data.

.. list-table:: Scan chains (run r11)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inverting
   * - 0, 2, 4, 6, 8, 10, 12
     - ``clk_core``
     - 1,010
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``clk_core``
     - 1,011
     - yes
   * - 15
     - ``clk_reg``
     - 599
     - yes

That is 15,757 flops (run r11). The scan shift simulation of the final
netlist shifts a pattern through all 16 chains while every functional input
toggles at random (run r11). From release 1.4 chain 15 holds 600 flops and
does not invert (run r25).

Power
-----

The block's supply pins are eight ``VDD`` and nine ``VSS`` straps on M9,
1.6 um wide and 21.6 um apart for each net, running nearly the full height
of the block from y = 1.071 um to 216.009 um (``VDD`` from x = 15.08 um,
``VSS`` from x = 4.28 um, run r11). The chip's M9 straps must land on them.

.. list-table:: Power at the typical corner, workload on the final netlist (run r11)
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - Standard cells
     - 34.69
     - 3.85
   * - Memories (typical-only view)
     - 19.42
     - 1.03
   * - Total
     - 54.12
     - 4.88

Idle is 11.1% of full load on the standard cells, and 93.9% of the flops sit
behind a clock gate (run r11). Sign-off prices the full-load window of the
same workload at 94.0 mW (run r11), with its own activity and parasitics.
The chip should budget that figure, the larger of the two.

The static IR drop of the block is 0.754% on ``VDD`` and 0.722% on ``VSS``
(run r11), with ideal supplies on its M9 pins. The limit is 3% per rail for
the chip and the block together, so the chip's grid may drop at most 2.24% of
the supply up to those pins.

Keep-outs
---------

The abstract obstructs M1 to M7 over the whole block, so the chip routes no
signal across it. On M8 it obstructs the block's 40 supply straps (run r11),
0.48 um wide and 5.4 um apart, and the chip should run no M8 over the block
at all. On M9 the block has only its supply pins, and the chip may run its
own M9 straps there only where they coincide with those pins. The pins are
reached at the die edge on their own layer, so the chip keeps its M4 and M6
tracks (west and east) and its M5 tracks (south) free up to the edge in
front of each pin group.

Grade
-----

``scripts/grade.py`` writes the long-life grade from the installed kit's
Liberty on every build, to ``build/grade/qpx_engine.grade.tcl`` for the
constraints and ``build/grade/grade.mk`` for the layout flow. Both SDCs and
every timing report read it from there.

.. list-table::
   :header-rows: 1

   * - Item
     - Late / early
     - Made of
   * - Cell delay
     - 1.09 / 0.91
     - 5% OCV and 4% aging
   * - Net delay
     - 1.05 / 0.95
     - 5% OCV
   * - ``fakeram_256x128`` cell delay
     - 1.14 / 0.86
     - 10% OCV for its typical-only view and 4% aging
   * - Maximum transition
     - 150 ps on data, 80 ps on clocks
     - the kit's limit where it is tighter
   * - Clock trunk
     - M5 to M7
     - every net above the last buffer level

The setup and hold tables of the timing views already hold the block's
derates. Their clock-to-output arcs do not, so the chip must apply the
grade's cell derates to the block's cell as to its own cells. The views were
checked that way.

The memory has a typical timing view only. Every figure that involves it is
therefore an estimate: the block's slack on any path into or out of a memory,
the insertion delay at the memory clock pins, the memories' share of power,
and the IR drop, which counts that power. The port timing of the views
does not depend on it, since every port has a register next to its pin.

Hand-off views
--------------

``make handoff`` writes the views of release 1.2 under ``build/handoff``,
``make handoff-1.1`` those of release 1.1 under ``build/handoff_1.1`` and
``make handoff-1.0`` those of release 1.0 under ``build/handoff_1.0``.
Each view is checked against the layout it came from. A check runs after its
view is written, and a failed check leaves the view in place.

.. list-table:: Views and their checks (run r11)
   :header-rows: 1

   * - View
     - Checked against the layout by
     - Result
   * - ``qpx_engine.gds``
     - top cell, outline against the DEF's die, and a label for every DEF
       pin on its layer inside its shape
     - 1,427 of 1,427 pins
   * - ``qpx_engine.lef``
     - outline, every signal pin's direction, layer, shape and edge against
       the DEF, M1 to M7 obstructed over the whole block, above M7 only the
       supply straps that are not pins, and the supply pins on M9 only
     - 1,425 signal pins, 17 supply pin shapes, 40 M8 straps
   * - ``qpx_engine_ss.lib``, ``qpx_engine_ff.lib``
     - a wrapper around the view timed under the functional constraints,
       drivers and loads, against flat timing of the routed netlist at the
       same corner, port by port, setup and hold, within 10 ps
     - 2,776 port slacks each, largest difference 3.6 ps at SS and 3.1 ps
       at FF, except the two reset pins (a miss, below)
   * - ``qpx_engine.v``
     - read and linked by the timer, ports and directions against the DEF's
       pins, every logic cell against the DEF's instance and master, both
       clocks found
     - 1,425 ports, 69,134 cells
   * - ``qpx_engine_ss.spef``, ``qpx_engine_ff.spef``
     - read onto the netlist, one per session, every driver with a load
       annotated
     - 0 unannotated, 75 drivers without a load
   * - ``qpx_engine.func.sdc``, ``qpx_engine.shift.sdc``
     - read back on the netlist without error, every port, pin, clock and
       cell it names found, the mode's clocks with their periods, and the
       same commands when the timer writes it again
     - 1,425 ports, 2 clocks, no command lost

The timing views are written one corner a session, from the functional
constraints with every ``set_driving_cell`` removed, and the writing session
fails if the timer still holds a driver on any port. A driver inside the view
would be counted into its arcs, on the clock pin into every arc, and the
chip's own cells drive the pins again. Both views cover the functional mode
only. Shift mode is timed with the netlist, the SPEF and
``qpx_engine.shift.sdc``.

The view check has one miss. The reset pins are bounded in the block by a
maximum delay that ignores clock latency, and a timing view cannot hold such
a bound: its setup arc to the synchronizer has the clock tree delay taken
off. A chip that bounds its reset path through the view is therefore
optimistic by about the insertion delay, and the check lists it.

.. list-table:: Misses of the timing view check (run r11)
   :header-rows: 1

   * - Pin
     - Flat setup slack, SS / FF (ps)
     - View setup slack, SS / FF (ps)
   * - ``rst_core_n``
     - 890.6 / 1,033.7
     - 1,107.0 / 1,172.4
   * - ``rst_reg_n``
     - 1,043.2 / 1,109.4
     - 1,175.8 / 1,198.6

Use the figures under Resets for these two pins.

Where the figures come from
---------------------------

Each figure comes from one target on the final layout, with its output under
``build/``.

.. list-table::
   :header-rows: 1

   * - Figures
     - Command
     - Output
   * - outline, pin map, M8 straps, supply pins
     - ``make handoff``
     - ``handoff/checks/lef.log``
   * - insertion delay
     - ``make eol-report``
     - ``reports/eol_func_slow.rpt``, ``reports/eol_func_fast.rpt``
   * - buffers and gates from the clock pin to the flops
     - ``make clock-tree-report``
     - ``reports/clock_tree_slow.rpt``
   * - clock tree path of the views
     - ``make handoff``
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk_core``
       in ``handoff/qpx_engine_ss.lib`` and ``handoff/qpx_engine_ff.lib``
   * - reset paths inside the block, view misses
     - ``make handoff``
     - 1,176 ps less the flat slack in ``handoff/checks/liberty_ss.log`` and
       ``handoff/checks/liberty_ff.log``
   * - scan chains
     - ``make scan-shift``
     - ``flow/results/asap7/qpx_engine/base/scan_chains.tsv``,
       ``reports/scan/shift.log``
   * - power, idle share, gated flops
     - ``make idle-power``
     - ``reports/idle_power.rpt``
   * - sign-off power, IR drop
     - ``make signoff``
     - the sign-off log, ``power`` and ``ir`` checks
   * - view checks
     - ``make handoff``
     - ``handoff/checks/*.log``
