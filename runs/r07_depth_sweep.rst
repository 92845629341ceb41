Run r07: write-back depth from the synthesized count
====================================================

The planned size of about 47,000 is a count of synthesized standard cells,
so we synthesized the candidate depths with the RTL of commit 25bfa47 and
only the default of ``WB_DEPTH`` changed. There was no layout in this run.
Depth 4 is the synthesis of run r06.

.. list-table::
   :header-rows: 1

   * - ``WB_DEPTH``
     - Synthesized cells
     - Flops
     - Away from 47,000
   * - 4
     - 39,096
     - 13,097
     - -7,904
   * - 8
     - 45,913
     - 15,225
     - -1,087
   * - 9
     - 47,660
     - 15,757
     - +660
   * - 10
     - 49,000
     - 16,289
     - +2,000

One entry costs about 1,700 synthesized cells for both slices, 1,330 of
them in the write-back buffers. Depth 9 is nearest and is delivered
(commit db33322, the RTL freeze of the resized block). The same-bank burst
bar becomes ``WB_DEPTH`` + 3 = 12 descriptors.

Synthesis estimated every candidate to meet the clock: 1 ps to spare at
depth 8, 4 ps at 9 and 6 ps at 10, on paths from the MOD registers into the
WB stage.
