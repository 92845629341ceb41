Run r16: trial layouts of release 1.2
=====================================

Release 1.2 lays out the release 1.1 netlist again to recover power and area
(specification, *Release 1.2*). We built nine trial layouts, A to I, each
from synthesis to the GDS in its own build folder with ``make release-1.2
R12_BUILD=build/r12X`` and the flow as it stood, and priced each with the
project's reports (``make release-1.2-reports``). The figures are standard
cells at TT in the idle-power report's windows, so they compare with release
1.1's 34.691 mW at full load and 3.849 mW at idle (run r15 layout). Trials A,
B and C were built before the plan was written, and their reports gave its
shares and the first changes. Trial builds use the flow of their time, which
is not committed as such; only I became the committed flow, with one change
(run r17).

.. list-table:: Trial layouts against release 1.1
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Full load (mW)
     - Idle (mW)
     - Hold buffers
     - Cell area (um2)
   * - 1.1
     - release 1.1 (r15)
     - 34.691
     - 3.849
     - 4,338
     - 11,601.9
   * - A
     - RVT flops and leaf gates, chains restitched in tree order, delay
       cells for hold, recovery on the global routes to 25 ps
     - 31.013
     - 3.633
     - 3,905
     - 11,359.2
   * - B
     - hold margin 0 behind the tree and at global routing
     - not priced
     - not priced
     - 2,760 (DEF count)
     - not priced
   * - C
     - flow repair at global routing left out, hold repair pads only misses
     - 31.044
     - 3.641
     - 1,953
     - 11,310.7
   * - D
     - C with LVT tree buffers
     - 31.595
     - 4.111
     - 2,199 (DEF count)
     - not priced
   * - E
     - C with the wider clock-net spacing on every tree level
     - 31.022
     - 3.625
     - 2,186 (DEF count)
     - not priced
   * - F
     - E with timing-driven placement keeping none of its buffers
     - not priced
     - not priced
     - 2,122 (DEF count)
     - not priced
   * - G
     - E with recovery down to 12 ps
     - lost
     - lost
     - lost
     - lost
   * - H
     - G with gates for the 800 free-running payload flops, 8 a gate
     - 31.449
     - 2.807
     - 2,120
     - 11,317.0
   * - I
     - 12 flops a gate, port buffers kept, second recovery on the routed
       wires to 20 ps, routed hold repair pads only misses
     - 30.751
     - 2.693
     - 906
     - 11,188.1

What each trial showed
----------------------

**A.** The tree-order chains cut the hold buffers on scan links from 1,392 to
134, but the flow's hold repair at global routing padded ends that already
met its margin. Its log reads ``Found 191 endpoints with hold violations``
and ``Inserted 1605 hold buffers``. Full load fell 10.6%, and idle only 5.6%.

**B and C.** With the margin at 0, the same repair still inserted 1,482
buffers for 21 ends that missed, so C leaves it out, and the repair behind
the tree pads only ends that miss. C has 1,953 hold buffers. Its end-of-life
report failed on data slew (226.3 ps at SS behind a delay cell that the
routed hold repair put on a long wire), which led to the slew round of the
routed repair.

**D.** LVT tree buffers made the tree worse. The tree builder needed 689
buffers instead of 591, and idle rose to 4.111 mW. The tree stays SLVT.

**E.** The wider spacing on all tree levels cut the tree's wire capacitance
from 2.27 to 2.17 pF and idle by 0.016 mW. It stays, but the tree's pin
loads dominate: 2,430 gate clock pins of 2.2 fF each.

**F.** Placement without its kept buffers left the placement repair to
insert 9,208, so the repair buffers stayed at 14,808 against C's 15,049, for
a longer tree (669 buffers). This was dropped.

**G.** Its reports were lost, because the report target rebuilt the layout
with the hooks of H. H includes G's change.

**H.** The idle report showed that 955 flops ran free, 800 of them the
ingress payloads, whose synthesis kept a multiplexer because the enable
comes late from the valid input. Gates for them took idle to 2.807 mW, with
99.0% of flops behind a live gate. Their clock load raised full load to
31.449 mW. The end-of-life report in scan shift failed on 177.6 ps of slew
at the output ``ib_tx0_desc[25]``, whose buffer the recovery had made
smaller under the functional load of 3 fF, where scan shift puts 5 fF.

**I.** Twelve flops a gate, port buffers kept out of recovery, a second
recovery on the routed wires and a routed hold repair that pads only misses
met every recovery target. Its end-of-life report read hold at FF of
+7.1 ps in the functional mode and +5.9 ps in scan shift, below release 1.1's
+7.6 ps, so the committed flow repairs hold on the routed wires to 12 ps
instead of 8 (run r17).

Synthesis with a power weight
-----------------------------

Before the payload gates we tried to have synthesis gate the same registers.
With ``-power`` weights of 0.01 to 1 it gated the late enables but left
1,280 bits ungated in small sets, 88.3% of flops behind a gate against the
required 90%, and at a weight of 1 it put 13,910 bits behind 70 gates. No
option gave the release's gating with the payloads added, so synthesis stays
as in release 1.1.

Not run
-------

Sign-off was not run on any trial. Trials B, D, E and F were judged on
their logs, DEF cell counts and, for D and E, the idle-power report alone.
