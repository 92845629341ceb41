ECO reserved_op_flag: STATUS bit 1 for the reserved operation
==============================================================

``STATUS`` gains bit 1, ``RESERVED_OP``. A write of ``COMMAND`` with
operation 3 sets it at the edge that starts the write, a write of
``STATUS`` with bit 1 set clears it, and the register-side reset clears it.
Operation 3 still behaves as a read. The change makes release 1.4, by metal
only, from the spares of the routed release 1.3 layout (specification,
*Release 1.4*).

Files
-----

``rtl.patch``
  One register in ``qpx_reg_port`` and bit 1 of the ``STATUS`` read. The
  build applies it, after release 1.1's patches, to a copy of the RTL under
  ``build/eco/reserved_op_flag/source/``.

``tb.patch``
  The reference model holds the flag, set and cleared as the interface
  document says, and its self-check covers it. The testbench gets the
  directed run ``reserved_op_flag``, and the random run writes ``STATUS``
  with random data and issues operation 3 on locked pairs. The design
  description lists the new run.

The layout stage is ``flow_1.4/fix.tcl``, run by ``make release-1.4``, and
the gates it wires are in the specification's plan.

Tests against the function
--------------------------

The new run checks that operation 3 alone sets the flag, that a read of
``COMMAND`` or a write elsewhere with operation 3 in the data does not,
that the flag stays through every other access and through a core reset,
that only a write of 1 to bit 1 of ``STATUS`` clears it, whatever the other
bits, and that the register-side reset clears it, a request seen only
during the reset included. Every read compares all 32 bits.

.. list-table:: Runs of the patched testbench (run r25)
   :header-rows: 1

   * - RTL
     - ``reserved_op_flag``
     - Other runs
   * - release 1.3's function (release 1.1's patch alone)
     - fails: ``STATUS`` reads 0 after operation 3
     - ``regs`` and both random runs fail the same way, the other eight
       pass
   * - patched
     - passes in both simulators
     - all 11 pass in both simulators

Of 31 hand-made mutants of the new lines, 30 fail at least one run. The one
left swaps the priority of set and clear, which decode different addresses
and can never hold on one edge, so no test can tell it. Sign-off's own
mutants run in the release run.
