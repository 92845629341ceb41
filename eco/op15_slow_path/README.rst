ECO op15_slow_path: reserved opcode 0x15 to the slow path
=========================================================

Reliable-connection opcode 0x15 is reserved. Release 1.0 translated it as a
step-1 request, and this ECO sends it to the slow path, unchanged with
status 3 and with no context written. It makes release 1.1 from the routed
release 1.0 layout (specification, *Release 1.1*).

Files
-----

``rtl.patch``
  ``rd_request`` in ``qpx_slice`` leaves out code 0x15. The build applies
  it to a copy of the RTL under ``build/eco/op15_slow_path/source/``.

``tb.patch``
  The reference model puts 0x15 in the slow-path class, and the testbench
  gets the directed run ``reserved_opcode``. The random runs draw 0x15 in
  about one descriptor of twenty, and the design description lists the new
  run.

``eco.tcl``
  The gate-level change on the routed release database, run by ``make
  eco``.

Gates
-----

The RTL change reaches one register of each slice, ``sel_request``, whose D
input is the RD stage's ``rd_request``. Synthesis of the patched RTL gives
the new function, but its gates and net names differ from the release
netlist's everywhere, so the script makes the change by hand at that D pin.
It finds the flops by their RTL names (``u_sliceN.sel_request`` and
``u_sliceN.rd_desc[152]`` to ``[156]``, the five low opcode bits), and their
nets through their pins.

The opcode flops drive only their inverted output QN, so for ``op =
rd_desc[156:152]``:

.. list-table:: Per slice, N = 0 and 1
   :header-rows: 1

   * - Net
     - Release 1.0
     - Release 1.1
   * - D of ``sel_request``
     - ``rd_request``, the output of an AO32 (``u_slice0._13572_``,
       ``u_slice1._13484_``)
     - ``request_permitted``, from a new AND2x2 of ``rd_request`` and
       ``not_reserved``
   * - ``reserved_ones``
     - none
     - NOR3x1 of the QN of bits 156, 154 and 152, that is ``op[4] & op[2] &
       op[0]``
   * - ``not_reserved``
     - none
     - NAND3x1 of ``reserved_ones`` and the QN of bits 155 and 153, that is
       not ``op == 0x15``

The term ``rd_reliable`` already inside ``rd_request`` holds ``opcode[7:5]``
at 000 and keeps commands out, so the three gates give exactly the patched
``rd_request``. All three are LVT, like the flops they join, and none is of
the sizes that the flow keeps out (``x1p*``, ``xp*``).

The gates are named after the nets they drive with their kind appended
(``u_sliceN.reserved_ones_nor``, ``u_sliceN.not_reserved_nand``,
``u_sliceN.request_permitted_and``), because a netlist reader refuses a cell
and a net of one name.

Placement and routing
---------------------

The fillers are removed, the NOR3 and NAND3 are put at the centre of the
five opcode flops and the AND2 at ``sel_request``, and every start cell is
locked while the detailed placer legalizes the new ones. The old D net, the
five opcode nets and the three new nets of each slice lose their wires, 18
nets in all, and the incremental global and detailed routers route them.
The fill is put back, and the script prints each filler that gave way or was
added.

.. list-table:: New cells (run r14)
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
   * - ``u_slice0.reserved_ones_nor``
     - NOR3x1_ASAP7_75t_L
     - 17.334, 210.600
   * - ``u_slice0.not_reserved_nand``
     - NAND3x1_ASAP7_75t_L
     - 17.064, 210.330
   * - ``u_slice0.request_permitted_and``
     - AND2x2_ASAP7_75t_L
     - 18.144, 180.900
   * - ``u_slice1.reserved_ones_nor``
     - NOR3x1_ASAP7_75t_L
     - 17.604, 14.850
   * - ``u_slice1.not_reserved_nand``
     - NAND3x1_ASAP7_75t_L
     - 17.874, 14.040
   * - ``u_slice1.request_permitted_and``
     - AND2x2_ASAP7_75t_L
     - 20.196, 19.440

The first placement of the AND2 beside the old driver of D (run r13) let the
router move a pin-access via of that driver's input net, a 19th net. Beside
``sel_request`` nothing else moved.

Frozen figures
--------------

The goals of the ECO's sign-off configuration were set from this gate list
before its sign-off run. Two slices of three gates give ``cells_added`` = 6.
No cell is removed, since the old driver of D now feeds the AND2, and no
start cell moves, since every one is locked, so ``cells_removed`` and
``cells_moved`` are 0. Each slice routes its old D net, its five opcode nets and its three
new nets, so ``nets_rerouted`` is at most 18. Sign-off leaves filler cells
out of these counts.
