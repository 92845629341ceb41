Specification of the QP proxy context engine
============================================

The QP proxy context engine sits in an InfiniBand-to-RoCEv2 gateway. The
gateway terminates each reliable InfiniBand connection and reissues it as a
RoCEv2 connection, and this block keeps the state that ties the two together.
For every pair it holds an IB half and a RoCE half, and it rewrites the
transport header descriptors that cross the gateway in both directions: QP
numbers are swapped, PSNs are moved from one sequence space to the other, and
duplicates and out-of-sequence packets are flagged. The packet data path is
elsewhere. The chip has four engines, and each serves two 200G port pairs
through its two identical slices.

What is seen at the ports and registers is in the interface document
(*Interface of the QP proxy context engine*). This document covers how the
block is built: the pipeline, the memories, the clocks and resets, the
floorplan and the budgets.

Block overview
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module
     - ``qpx_engine``, one flat hard block
   * - Kit
     - ASAP7, long-life grade (ten years)
   * - Core clock ``clk_core``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C; hold also at FF
   * - Register clock ``clk_reg``
     - 100 MHz, asynchronous to the core
   * - Memories
     - eight ``fakeram_256x128`` (four a slice)
   * - Planned size
     - about 47,000 synthesized standard cells
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 100 MHz)

Slice pipeline
--------------

A slice has one pipeline shared by its two directions and by register
commands. One request (descriptor or command) is admitted per cycle, and
nothing stalls after admission.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - E0
     - ingress
     - the descriptor is written into the two-entry buffer of its link
   * - ARB
     - arbiter and bank decode
     - round robin among the IB head, the Ethernet head and a pending
       command; admission rules below
   * - RD
     - context bank
     - row address to both memories of the bank; index compares for the
       forwarding selects
   * - SEL
     - context bank, lock
     - bank mux of the memory outputs, or the newer copy in flight or in the
       write-back buffer; the five READ steps are computed from the length
   * - MOD
     - translate
     - the context loop: resident check, 24-bit PSN compare, increment,
       output fields and the new pair, in one cycle
   * - WB
     - lock and write-back buffer
     - the new pair goes straight to the memories, or into a buffer entry
       when RD uses the same bank in this cycle
   * - FMT
     - output formatting
     - the rewritten descriptor and its status are pushed into the output
       queue

A descriptor accepted at edge E0 is admitted in the next cycle, is in FMT in
the cycle after E5 and is pushed at E6. It can leave at E7, so the
uncontended latency is 7 cycles against the bound of 8.

Forwarding
~~~~~~~~~~

Every packet reads and writes both halves of its pair, and the next packet of
the same connection can follow in the next cycle. The pipeline never waits
for a write to reach the memory. Instead, a request that is in RD, SEL or MOD
picks up the newest copy of its pair from the stage that holds it. With A
admitted d cycles before B on the same index:

.. list-table::
   :header-rows: 1

   * - d
     - Where A is when B needs the pair
     - Source of B's pair
   * - 1
     - WB, while B is in MOD
     - A's new pair from the WB register (MOD's own loop)
   * - 2
     - WB, while B is in SEL
     - A's new pair from the WB register
   * - 3
     - A was in WB while B was in RD, so A's write was a bank conflict and
       went into a buffer entry
     - the dirty buffer entry, compared in SEL
   * - 4 and more
     - written to the memory before B's read, or still in a dirty entry
     - the memory, or the dirty entry

The compare for d = 1 is registered one stage ahead, so the context loop
holds only a 2:1 multiplexer in front of the MOD logic. The review of the
plan found the d = 3 case missing in the first cut (see *Design review*).

Write-back
~~~~~~~~~~

Each memory has one port. In any cycle RD may read one bank and WB may write
one bank. When they differ, WB writes its bank's two memories directly. When
they are the same bank, the new pair goes into a write-back buffer entry, and
a dirty entry is drained to its memory in a later cycle in which neither RD
nor WB uses that bank.

The arbiter knows at admission whether an entry will be needed. The request
in WB while a new request Y is in RD is the one admitted three cycles before
Y, so Y is admitted only if that request used the other bank, or a clean
entry is free for it. Alternating-bank traffic therefore never needs an entry,
at any buffer depth, and runs at one descriptor per cycle.

Rules of the buffer:

- Each entry holds an index, both halves and a dirty flag. Only dirty entries
  are compared, and at most one entry is dirty for an index.
- A write for an index that already has a dirty entry updates that entry in
  place. Otherwise the lowest clean entry is taken.
- A direct write to the memories clears the dirty flag of an entry with the
  same index on the same edge, because that entry is now older than the
  memory (second review of the plan, case 1).
- A drain writes the lowest dirty entry of a bank whose port is free. Its
  data stays in the entry, so a request in SEL that matched it still reads
  the right value. If a drain and an update in place meet on one entry, the
  update wins and the entry stays dirty.
- A command refused only for lack of an entry stops the admission of
  descriptors until it is admitted, so a command cannot be starved by
  full-rate traffic (second review, case 3).

``WB_DEPTH`` is the number of entries per slice, 4 to 12. It was planned at
8 and is delivered at 9 (see Size). A same-bank burst runs at full rate until
the entries are used, that is for ``WB_DEPTH`` + 3 descriptors counted at the
link, and then at about one descriptor every two cycles, the rate at which
entries drain. Alternating-bank traffic does not depend on the depth.

Output queues
~~~~~~~~~~~~~

The arbiter admits a descriptor only with a reserved slot in its output
queue. A slot is reserved at admission (cycle t), filled at E6 of that
descriptor and released when the receiver takes it, which is one cycle later
when ready is high. The reservation is therefore held for 7 cycles, and one
direction alone at one descriptor per cycle needs 7 slots. The queues have 8.
Each queue counts its own reserved slots on the always-enabled port clock,
so slots released while the slice gate is closed are not lost (second review,
case 2).

Residency and the register commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half stores the upper 15 bits of its side's local QP number as a tag.
Software allocates the two local QP numbers of a pair with the same low nine
bits, which select the bank (bit 0) and the row (bits 8 to 1). A descriptor
whose tag does not match goes to the slow path and writes nothing.

A register command takes one admission slot, so it is ordered with the
traffic of its slice. An install writes the staged pair, a teardown writes
zeros, and a read returns the pair as MOD sees it, after forwarding.

Memories
--------

Each slice has two banks, and each bank has an IB-half and a RoCE-half
``fakeram_256x128``. That gives 256 rows x 2 banks = 512 pairs a slice. Every
memory sits behind the wrapper ``qpx_sram``, which forces chip enable and
write enable off while ``scan_en`` is high. The kit's simulation model ORs a
write into the old data, so the project keeps its own model of the macro with
the same pins, in which a write replaces the row.

The memories have only a typical timing view, so they get 10% OCV plus the
4% aging derate. Their read path needs about 445 ps of the 1,141 ps at SS
before SEL's logic, and they are clocked level with their flops (see Clock
tree). Their inputs need 50 ps of hold (57 ps derated) at every corner, which
is fixed by delay cells in the pin channels. We budget up to two delay cells
per memory input, about 2,200 cells.

After every core reset each slice writes all 256 rows of its four memories
with zeros in 256 cycles. Ready stays low and commands wait until the sweep
ends. Macros are not reset and scan shift can write them at random, so
without the sweep the first descriptor after a reset could be rewritten from
garbage (review finding R6).

Register port and crossing
--------------------------

The register port lives on ``clk_reg``. Its staging register (8 words, 256
bits) is held stable from the request to the acknowledge of a four-phase
handshake with the core:

1. The register side waits until the synchronized core ``busy`` and ``ack``
   are both low, then raises ``cmd_req``.
2. The core sees ``cmd_req`` through a two-flop synchronizer and copies the
   command and the staged pair into a core register, enabled only by that
   synchronizer (a qualified crossing).
3. The command takes its admission slot, passes the pipeline and, for a read,
   writes the core's read-back register. The core then raises ``ack``.
4. The register side sees ``ack`` through its synchronizer, copies the
   read-back register into its own copy (again enabled only by the
   synchronizer), and drops ``cmd_req``. The core drops ``ack`` when it sees
   the request low, and the register side acknowledges the ``COMMAND`` write
   once it sees ``ack`` low.

Staging and read-back data have no reset, so a reset of one side never
changes data that the other side is sampling. Their clock-gate enables do not
include reset either (second review, case 4). The core's ``busy`` level covers
the time from the capture to the end of ``ack``, and the register side waits
for it after its own reset, so an old command can never acknowledge a new
one (second review, case 5).

Clocks
------

``clk_core`` (1.176 ns) and ``clk_reg`` (10 ns) are asynchronous. We use no
clock groups, because they would drop the bound on the crossings. Every
crossing and each asynchronous reset input gets ``set_max_delay
-ignore_clock_latency`` of one core period and ``set_false_path -hold``.

Clock gating has two levels, because leaf gating alone leaves the whole tree
toggling at idle:

- A slice gate at the root of each slice's pipeline branch (ARB to FMT, the
  write-back buffer and the memories). Its enable is high while the slice has
  an occupied input buffer, a request in any stage, a dirty entry, a pending
  command, the initialization sweep or reset.
- A port branch for each slice, whose first gate is always enabled, so the
  input buffers and output queues have the same gate depth as the pipeline.
  Port registers must stay within the sign-off skew of the mean, which is
  easier when every branch has the same depth.
- Leaf gates, inferred by synthesis from register enables, on every stage
  register group, buffer entry, queue entry and the staging and read-back
  registers.

The slice gate closes in the first cycle in which none of its enable terms
holds. With every output of the slice ready, it must close no later than 24
``clk_core`` cycles after the slice's last activity, which is the later of
the last descriptor accepted on either of its inputs and the end of its last
register command (``busy`` low). It then stays closed until a descriptor is
offered on one of its inputs or a command for the slice is issued. The bound
covers the arbiter's three-cycle history, the six pipeline stages and the
drain of a full write-back buffer. The memories are clocked behind the slice
gate, so their clock pins see no edge while it is closed, and the testbench
checks the bound there.

Only the synchronizers and the small wake and handshake logic stay ungated.
The synchronized reset is part of every gate enable that serves registers
with a reset, so those registers are reset whatever their enable (review
finding R5). The target is at least 90% of flops behind a gate.

Clock tree
~~~~~~~~~~

The clock pin ``clk_core`` enters on the south edge at the mouth of the west
pin channel of slice 1, never under a macro, where its net could not be
buffered. The tree builder puts its root buffer (BUFx24) at the pin, and the
root drives a trunk of about 130 um up the channel to a centre buffer
(BUFx24) in the middle of the central band. The centre buffer drives the four
branch gates and the ungated branch, which holds the synchronizers, the
register-port core side and their leaf gates.

Each slice gate and port gate serves 840 to 980 loads spread all round its
slice's memories, so the centroid of every branch lies over the memories.
The gate is placed at the point of the central band nearest that centroid,
on its own slice's side, which puts all four gates 21 to 33 um of wire from
the centre buffer. From there a branch reaches up to about 100 um across
and 86 um up or down to the corners of its half. Below the gates the tree
builder builds the branches with SLVT buffers (BUFx4f to BUFx24) under
limits of 30 ps skew and 60 ps slew, and it balances the gated branches
against the rest.

Synthesis may only use the ICGx1 gate in RVT, and the platform bars every
clock gate from the layout steps, so the clock tree step sizes the gates
itself. The branch gates become ICGx8DC in SLVT, which drive the first
buffer of their branch in about 23 ps at SS. The leaf gates, each of which
serves five or six flops, become ICGx3 in LVT. Into six flops an ICGx1 has
90 ps of slew at SS, over the clock limit, so the tree builder had put a
buffer behind 1,411 of them. An ICGx3 drives the same load with 29 ps of
slew and needs none.

Most flops are reached through six buffers and two gates. The budget of
such a flop, without derates, in run r11:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SS (ps)
     - FF (ps)
   * - Pin to the root's output
     - BUFx24
     - 38
     - 22
   * - Trunk up the channel and centre buffer
     - BUFx24
     - 44
     - 34
   * - Branch gate
     - ICGx8DC
     - 22
     - 15
   * - First buffer of the branch
     - BUFx24
     - 32
     - 21
   * - Three levels of branch buffers
     - BUFx4f to BUFx12f
     - 85
     - 57
   * - Leaf gate and its wire to the flops
     - ICGx3
     - 38
     - 21
   * - Insertion delay
     -
     - 258
     - 171

The memories hang on their slice gate's branch like flops. Their clock pins
sit at the outer end of each pin channel, next to the die edge, and each pin
loads 25 fF, so each memory has a BUFx12f of its own beside the pin. The
tree builder feeds that buffer from a branch buffer of the nearest corner
and balances it like a cluster of flops, so the memories are clocked 3 to
8 ps after the mean of the flops. The clock tree report allows them 15 ps
either side of it.

Like sign-off, we take a register's clock arrival midway between its early
and its late arrival. Figures of the routed block in run r11:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay at the flops, least / mean / most
     - 245 / 258 / 274 ps
     - 160 / 171 / 184 ps
     -
   * - Skew at the flops
     - 28.7 ps
     - 24.3 ps
     - 30 ps in the tree builder, before routing
   * - Port skew (port registers against the mean)
     - 11.0 ps
     - 7.7 ps
     - 5% of the period (58.8 ps)
   * - Memories against the flops' mean
     - +2.8 to +7.7 ps
     - +3.0 to +8.0 ps
     - 15 ps either side
   * - Largest clock slew at a register
     - 56.8 ps
     - 40.2 ps
     - 80 ps (grade), 60 ps at TT (45.0 ps)
   * - Buffers in the tree
     - 567, all SLVT
     -
     -

Every clock net above the leaf level, that is every net that drives only
clock buffers, inverters or clock-gate clock pins, is routed on M5 to M7. The
router's clock layer range leaves out any net that reaches a clock gate, so
the routing step gives each of these nets (469 of them in run r11, with
``clk_reg``'s tree) the trunk layers one by one. The trunk from the pin to
the centre buffer runs on M7 with a short piece on M6. Leaf nets, which reach
register and memory clock pins, use the signal layers.

Resets
------

Each reset pin passes a synchronizer in its own domain, and every flop
resets synchronously. The register-port reset takes two flops, and so does
the core reset in releases 1.0 to 1.7. In releases 1.8 and 1.9 the core
reset takes three, and the second holds the input buffers' ``ready`` low
one edge before the reset reaches them (see *Release 1.8*). With
``scan_mode`` high the synchronizer is bypassed. Minimum lengths, from the
interface document:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reasoning
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - one edge to be sampled, two synchronizer stages, one gate latch phase
       and one edge at the gated registers. The third flop of releases 1.8
       and 1.9 delays the reset by one edge and does not shorten it. With
       ``rst_reg_n`` also low, it lasts until ``rst_reg_n`` has been low for 4 ``clk_reg`` cycles, so
       that the register side's request is low before the core leaves reset.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - two synchronizer stages, and enough time for the core to see the
       request drop and raise ``busy`` (under 5 ns) before the port leaves
       reset, so the busy synchronizer is valid at release

The initialization sweep adds 256 ``clk_core`` cycles after the core reset
ends.

Scan
----

Every flop is a scan flop. ASAP7's scan flop ``SDFH`` has only an inverted
output, so the chains invert. There are separate chains for ``clk_core`` (15
of 1,010 or 1,011 flops) and ``clk_reg`` (1 of 599), stitched by location after
the first global placement, and no chain ends on the first stage of a
synchronizer. Flops behind one clock gate stay together in a chain, which
cut the hold misses after the tree from 9,302 to about 4,300. Each
``scan_out`` is the chain end gated by ``scan_en``, so it is low in
functional mode, as in the RTL. The clock-gate test enables are tied to
``scan_en``. In ``shift`` mode both clocks run at 100 MHz, and the tester
holds the resets high and keeps the functional inputs still.

Floorplan
---------

.. code-block:: none

    north +------------------------------------------------------------+
          | west   | IB0 >| chA |< IB1 || RoCE0 >| chB |< RoCE1 | east   |
          | ib_*0  |      |     |      ||        |     |        | eth_*0 |
          |--------+------+-----+------++--------+-----+--------+--------|
          |        central band: west-east buses, clock root, gates,    |
          |        register-port core side, reset synchronizers         |
          |--------+------+-----+------++--------+-----+--------+--------|
          | ib_*1  | IB0 >| chA |< IB1 || RoCE0 >| chB |< RoCE1 | eth_*1 |
    south +----- reg_*, scan_*, clk_*, rst_* ------------------------------+

Slice 0 sits in the north half and slice 1 in the south half, as mirror
images. Each slice's four memories are flush with its outer edge, in facing
pairs: the bank 0 and bank 1 IB memories face a pin channel, and the RoCE pair
likewise. The two pairs stand back to back, so the bank mux of each half sits
in its own channel. The west and east regions hold each slice's link
registers and output queues, and the pins of slice s occupy the half of the
edge beside it, on M4 and M6. The central band carries the descriptor buses
between the west and east regions. Over the macros, whose obstructions stop at
M4, those buses can use M5 to M7.

The outline is derived from the synthesized cell area for a starting
utilization of 53% (standard cells and macros over the core area, flops
counted at their scan twin's area), with an aspect ratio between 1.0 and 1.4.
The macros take 8 x 16.72 um x 84 um = 11,236 um2. At ``WB_DEPTH`` 9 the die
is 185.7 um x 217.1 um (40,300 um2, aspect 1.17) and the core 183.5 um x
214.9 um, under the specification's outline of 41,500 um2 (run r09).

The placer keeps each slice's input buffers and output queues in a fenced
strip along the edge that holds their pins, the IB pair on the west and the
Ethernet pair on the east, in the slice's half. Each strip is as wide as its
cells need at 55% density (about 14 um). Left free, the placer pulled slice
0's Ethernet units and slice 1's IB queue across the die towards the slice
pipeline, and their port paths crossed it (run r08).

Power
-----

M1 and M2 carry the rails, and the main mesh is on M8 and M9, with the block
pins on M9. The plan had sparse M5 and M6 straps, because M5 to M7 carry the
clock trunks and the crossing buses. With M5 straps every 10.8 um the 99th
percentile of the cell drop came to 16 mV in a first estimate, close to the
limit, so M5 straps stand every 2.7 um and M6 and M7 carry none. The routed
block drops 0.75% (run r11).
The macros' M4 rails are joined by a macro grid. The static IR drop limit is
3% per rail, with 5 mW added for each memory at full rate.

Grade and budgets
-----------------

The long-life grade is generated by a script from the installed kit on every
run, and it only tightens the kit:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell delay derate
     - late 1.09, early 0.91 (5% OCV plus 4% aging), at both corners
   * - Net delay derate
     - late 1.05, early 0.95
   * - Macro derate (typical view only)
     - late 1.14, early 0.86 (10% plus 4% aging)
   * - Maximum transition
     - min(kit, 150 ps) on data nets, min(kit, 80 ps) on clock nets
   * - Clock layers
     - M5 to M7 from the root to the last buffer level

The context loop budget at SS is 1,176 ps less 35 ps of uncertainty, about
109 ps of derated clock-to-output of the scan flop with an 80 ps clock slew,
and 27 ps of setup. That leaves about 1,005 ps of derated logic, or about
920 ps of library delay. An SLVT MOD register wins back about 20 ps.

Every port has a register next to its pin. The IB input budget of 470 ps
leaves about 670 ps inside the block, and the Ethernet budget of 590 ps
about 550 ps.

Size
----

.. list-table:: Estimate per slice at ``WB_DEPTH`` 9
   :header-rows: 1

   * - Unit
     - Flops
     - Note
   * - Input buffers
     - 644
     - 2 links x 2 entries x 161
   * - Pipeline stage registers
     - about 1,400
     - descriptor and control in RD to FMT, pairs in MOD and WB
   * - Write-back buffer
     - 2,394
     - 9 entries x (256 + 9 + 1)
   * - Output queues
     - 2,592
     - 2 queues x 8 entries x 162
   * - Arbiter, sweep, counters
     - about 60
     -

Two slices come to about 14,200 flops, and the register port and its
crossing add about 1,100 (staging, the core's command and read-back
registers and the register side's read-back copy).

The planned size of about 47,000 is a count of synthesized standard cells.
Placement buffers, tree cells, repair and hold cells come on top, and they
grow with the slew limit and the closure. ``WB_DEPTH`` is set to 9, the
depth whose synthesized count is nearest 47,000 (run r07, synthesis only,
with the RTL of the depth change). One entry costs about 1,700 synthesized
cells for both slices. Nothing was padded or cut to reach a size.

.. list-table:: Synthesized cells by depth (run r07)
   :header-rows: 1

   * - ``WB_DEPTH``
     - Synthesized cells
     - Flops
   * - 4
     - 39,096
     - 13,097
   * - 8
     - 45,913
     - 15,225
   * - 9
     - 47,660
     - 15,757
   * - 10
     - 49,000
     - 16,289

At depth 9 the placed block has 65,434 cells, taps excluded (run r09). The
difference is about 11,000 buffers and inverters from the placement repair
(slew, the fan-out of the wide selects and the scan enable tree), some 1,400
port buffers and the scan tie cells.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, built as an ECO on
the routed release 1.0 layout. Reliable-connection opcode 0x15 is reserved,
so a descriptor that carries it now takes the slow path like 0x18 to 0x1F
(interface document, *Descriptor format*). Release 1.0 had put it among the
step-1 requests, where it was rewritten and advanced ``S.epsn`` and
``T.npsn`` when in sequence.

The class is decided in RD. ``rd_request`` now leaves out code 0x15, so such
a descriptor reaches MOD as neither a request nor a response. It is
therefore not translated, gets status 3 from the slow-path rule and writes
no pair. No state, stage, port, register or memory access is added, and the
latency, throughput and forwarding rules above are unchanged. The frozen RTL
stays as it is, and the change is a patch that the build applies to a copy.

In the layout each slice gets three gates in front of the D pin of
``sel_request``. A NOR3 and a NAND3 beside the ``rd_desc`` opcode flops
decode code 0x15 from their inverted outputs, and an AND2 beside
``sel_request`` clears the old request term with it. That path had about
800 ps of setup slack at SS before the change and keeps about 760 ps (run
r14), so it sets no new limit.

Release 1.2
-----------

Release 1.2 is a new layout of the release 1.1 function. The netlist comes
from the same synthesis of the same patched RTL, and the outline, the pins
and their order, the ports and the memories stay where release 1.1 has them,
so the chip top takes the block as a drop-in. Only the cells after synthesis,
the clock tree and the wires are new. The flow lives in ``flow_1.2``, whose
configuration includes release 1.0's and whose hooks run release 1.0's hooks
with the changes below.

Plan
~~~~

The power report of release 1.1 by kind of cell (the idle-power report's
netlist, parasitics and windows at TT, run r15, ``make power-groups``) shows
where the standard-cell power and area go. Leakage is 0.12 of 34.7 mW at TT,
so higher-Vt cells pay back mostly through lower pin loads and internal
power, not leakage.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Full load (mW)
     - Idle (mW)
   * - Registers
     - 15,757
     - 5,743.7
     - 10.363 (29.9%)
     - 1.007 (26.2%)
   * - Clock gates
     - 2,430
     - 710.2
     - 2.859 (8.2%)
     - 0.427 (11.1%)
   * - Tree buffers
     - 610
     - 114.9
     - 6.303 (18.2%)
     - 2.329 (60.5%)
   * - Hold buffers
     - 4,338
     - 362.1
     - 0.740 (2.1%)
     - 0.001
   * - Port buffers
     - 1,306
     - 104.4
     - 0.435 (1.3%)
     - 0.000
   * - Repair buffers
     - 15,771
     - 1,291.4
     - 9.718 (28.0%)
     - 0.033 (0.9%)
   * - Logic
     - 28,920
     - 3,275.3
     - 4.273 (12.3%)
     - 0.052 (1.4%)
   * - Standard cells
     - 69,132
     - 11,601.9
     - 34.691
     - 3.849

Of the full-load power, 17.3 mW is internal, 17.3 mW is switching and
0.12 mW leakage. The 4,338 hold buffers sit on four kinds of path: scan links
between two leaf gates (1,392 buffers), input ports behind their budget of
0 ps at the mean clock arrival (1,507), short functional paths into a D pin
(about 1,050) and memory inputs (86). The changes, one for each source:

- **Hold buffers.** We fix hold at its cause before any buffer. The scan
  chains are stitched again after the tree, in an order that walks the tree,
  so that neighbours in a chain share a leaf gate or hang from the same
  buffer and see little of the derates. Hold is repaired behind the tree and
  on the global routes only where it misses, and the 8 ps margin is kept on
  the routed wires, where release 1.0 had padded paths on placement
  estimates that the routed wires met anyway. The hold repair may use the
  kit's delay cells (HB1xp67 to HB4xp67), one of which replaces a chain of
  two or three BUFx2. RVT flops add about 4 ps of hold at FF to every path.
- **Registers.** The flops become RVT (same footprint). On the release 1.1
  layout this saves 0.55 mW at full load and costs the worst setup path about
  49 ps at SS, out of its 98.6 ps.
- **Repair buffers and logic.** After global routing, the spare setup slack
  beyond 25 ps goes to power recovery (smaller and higher-Vt cells, fewer
  buffers). The repair on the routed wires mends what this leaves.
- **Clock gates.** The leaf gates stay ICGx3 for the slew into their flops,
  in RVT, with 3.5% less clock-pin load and 3% less internal power.
- **Tree buffers.** The tree keeps its structure, its trunk layers and its
  skew bound. Its buffers move from SLVT to LVT, to lower their internal
  power and the load on their drivers.

The uncertainty, the derates, the port budgets and the slew limits stay as
locked, and no path or check is excepted for power. The targets, against
release 1.1's release run, are at least 10% less standard-cell power at full
load and at idle on the same workload, idle at most 15% of full load with at
least 90% of flops gated, sign-off power below 93.9997 mW, cell area at most
11,253.8 um2, at most 2,169 hold buffers, every timing target met in both
modes at SS, TT and FF with hold at FF at least +7.6 ps, and SLVT at most
32%.

Outcome
~~~~~~~

Nine trial layouts (run r16) changed the plan in four places:

- **Tree buffers stay SLVT.** LVT buffers needed 689 of them instead of 591
  and raised idle power to 4.111 mW (trial D). Every tree level gets the
  wider spacing that the tree builder gives its upper half instead.
- **Payload gates.** 955 flops still ran free at idle, 800 of them the head
  payloads of the four ingress buffers and one spare payload. Synthesis
  keeps a multiplexer in front of them because their enable comes late from
  the link's valid input. A hook before the tree gives them 70 clock gates of
  their own, twelve flops a gate, whose enable covers every cycle in which
  the payload could load: ``valid | spare_valid`` for a head and ``valid``
  for a spare. The multiplexers stay, so an open gate changes nothing, and
  the equivalence checks prove the gates as enables. These gates are cells
  of the layout, not of the RTL, so the RTL testbench does not see them. A
  later RTL release should move them behind ``qpx_clock_gate`` in
  ``qpx_ingress_buffer``.
- **Hold.** The flow's repair on the global routes padded ends that already
  met hold, so it is left out. Hold is repaired behind the tree where it
  misses and on the routed wires to 12 ps, padding only ends that miss. The
  8 ps of release 1.0 left 5.9 ps at FF in scan shift (trial I), since the
  new cells' wires are routed after the repair.
- **Recovery.** It runs on the global routes to 12 ps of setup slack and
  again on the routed wires to 20 ps, with the port buffers kept as they
  are. A recovery under the functional loads had shrunk an IB output buffer
  to 177.6 ps of slew under scan shift's 5 fF, and the routed round checks
  slew with the IB outputs at 5 fF.

Sign-off of the release 1.2 layout (run r17) against release 1.1's release
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Sign-off power (mW)
     - 93.9997
     - 89.944
   * - of which standard cells (mW)
     - 34.405
     - 30.495
   * - Cell area (um2)
     - 11,601.9
     - 11,198.4 (-3.5%)
   * - Placed cells
     - 69,132
     - 64,747
   * - Wire length (um)
     - 817,517
     - 684,657
   * - Setup at SS, functional (ps)
     - +98.6
     - +43.4
   * - Setup at TT / FF, functional (ps)
     - +233.3 / +304.8
     - +207.0 / +281.4
   * - Setup at SS / TT / FF, shift (ps)
     - +937.1 / +1,016.1 / +1,059.0
     - +883.7 / +987.0 / +1,042.8
   * - Hold at SS / TT / FF, functional (ps)
     - +27.6 / +14.3 / +7.6
     - +34.4 / +19.1 / +8.3
   * - Hold at SS / TT / FF, shift (ps)
     - +27.6 / +14.3 / +7.6
     - +34.4 / +19.1 / +9.1
   * - Clock insertion at SS, skew, port skew (ps)
     - 258.9, 30.4, 10.6
     - 263.3, 39.1, 22.8
   * - IR drop
     - 0.754%
     - 0.753%

The setup slack traded for power is 55.2 ps at SS, 26.3 ps at TT and
23.4 ps at FF in the functional mode. The project's reports on the same
layout (run r17) give 30.762 mW of standard-cell power at full load
(-11.3%) and 2.693 mW at idle (-30.0%), an idle share of 8.8% with 99.0% of
flops behind a live gate, 1,098 hold buffers and 2.1% SLVT cells. Every
recovery target is met.

Release 1.3
-----------

Release 1.3 is the release 1.2 layout with spare cells in its base layers,
so that a late fix to the chip changes metal and vias only. The netlist,
the outline, the pins and their order, the ports, the memories, the clock
tree and every placed cell of release 1.2 stay as they are. The spares and
their tie cells go into free sites, their outputs drive nothing, and the
chip top reads the same LEF abstract.

Plan
~~~~

**Fix model.** The fixes that this block is likely to need follow from its
units and from the one fix it has had. Release 1.1 sent opcode 0x15 to the
slow path with a NOR3, a NAND3 and an AND2 in front of ``sel_request`` in
each slice. We expect fixes of these kinds:

.. list-table::
   :header-rows: 1

   * - Fix
     - Where
     - Gates it takes
   * - A further condition on the slow-path flag
     - RD and SEL of each slice, near ``sel_request``
     - two to four NAND2 or NOR2, an inverter
   * - A syndrome or status mapping
     - translate (MOD) and output formatting (FMT)
     - XOR2, AOI22 or OAI22
   * - An arbiter or bank-decode term
     - ARB, beside ``u_arbiter``
     - NAND2, NOR2, AOI22
   * - A polarity fix
     - anywhere
     - an inverter
   * - A register-port field
     - ``u_reg_port`` and ``u_cmd_crossing``
     - a flop, an AOI22 as its hold multiplexer, an inverter
   * - A flop added to a pipeline stage
     - the slice pipeline
     - a scan flop, with a leaf gate's clock or a spare clock gate
   * - A buffer for a slew or timing fix
     - anywhere, the link units beside the pins included
     - a BUFx6f or an INVx4

**Spare set.** The spares come in groups. Each group holds one cell of each
kind below, two of the inverting two-input gates, and its ties, in RVT like
most of the block's cells. A fix cannot change a cell's threshold by metal,
so the strong buffer is the answer to a fix on a tight path. The cells are
the ones that synthesis and repair use in the block (no ``xp`` sizes, which
the platform bars).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - A group
     - Area (um2)
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 0.160
   * - Inverter, weak and strong
     - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - 1 each
     - 0.131
   * - Buffer, weak and strong
     - ``BUFx2_ASAP7_75t_R``, ``BUFx6f_ASAP7_75t_R``
     - 1 each
     - 0.219
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
   * - Clock gate
     - ``ICGx3_ASAP7_75t_R``, the leaf gates' cell
     - 1
     - 0.292
   * - Tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 0.087
   * - Tie high
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 0.044
   * - Group
     - 13 spares and 3 ties
     - 16 cells
     - 1.939

One tie-low cell holds the 18 inputs of the logic gates and the other the 11
inputs of the inverters, buffers, flop and clock gate, so that neither tie
net carries more than about 20 fF against the cell's 46 fF limit. The
tie-high cell drives a net of its own with no load yet, and gives a fix a
constant 1 (an OAI22 with one
input of one pair at 1 is a NOR2 of the other pair).

We place 138 groups: 2,208 cells, 249.5 um2 of spares and 18.1 um2 of ties,
267.6 um2 in all, 2.4% of release 1.2's 11,198.4 um2. The count follows from
the radius below, and it lies within the 1% to 3% that blocks of this kind
carry. Half the radius would need four times the groups.

**Placement.** 128 groups stand on a grid of 16 um pitch over the core:
12 columns and 14 lines, whose outer lines lie 3.75 um from the west and
east core edges and 3.45 um from the north and south edges. A grid point
over a memory moves to the nearest row within 8 um, or is dropped. A point
in a link unit's fenced strip joins that strip's group, so that the
legalizer keeps its cells in the strip. Ten more groups follow the data flow to the units of
the fix model, at the centroid of the registers of each: in each slice the
slow-path decision (``sel_request``), output formatting (``fmt_desc``),
translate (``mod_target``) and the arbiter (``u_arbiter``), and the
register port (``u_reg_port``) and its crossing (``u_cmd_crossing``). The
link units beside the pins lie on the grid, whose edge points fall inside
their strips. Every cell of a group is placed at its point, and the
legalizer moves it into the nearest free sites with every other cell
locked.

The radius R is 18 um, measured along the wires (Manhattan). Within R of
every placed cell of the block there is one spare of each kind, and the
spare report measures that for every placed cell. The grid
gives 16 um at the centre of a grid square, and legalization adds the
distance that a spare moves to its free site, 2 um in open rows and more
beside the memories. At SS, with the grade's derates, 18 um of M2 (the platform's 46 ohm
and 0.18 fF per um) adds 31.5 ps to a NAND2x1 driving an inverter, and
8.4 ps to a BUFx6f. A fix takes a wire to its spare and one back, so a fix
at the full radius with x1 gates costs about 60 ps of wire, and half that
at the typical distance of R/2. Each gate that the fix adds in series costs
its own delay on top, about 30 ps for an RVT NAND2 at SS with the grade's
derates.

The worst setup slack at SS by unit on the release 1.2 layout (run r18,
``scripts/unit_slack.tcl``, on the flow's extraction) is 159.1 ps in the
slow-path decision, 202.6 ps in the arbiter, 371.8 ps in the lock buffer
and 870.6 ps in the register port. The flow's extraction reads the block's
worst path 10.7 ps below sign-off's (32.7 against 43.4 ps), so these
figures are on the safe side. A fix in the slow-path decision can take two
gates at the full radius, or three or four from the group placed beside
``sel_request``. The arbiter, the lock buffer and the register port take
any fix that the groups hold. Output formatting (49.2 ps), translate
(32.7 ps) and the context loop (47.0 ps) cannot take a spare gate in
series on their worst paths at any distance. A fix there is possible by
metal only on the many paths with more slack, from the group placed at the
unit. A fix that adds a level on the worst path of these three units needs
a change to the base layers. Sign-off decides each fix on its own routed
wires.

**Ties.** Every spare input is tied to a tie-low net of its group, and
every spare output is left unconnected. A fix cuts the branch of the tie
net to the input it needs and wires that input to the fix's net, and it
wires the output to the loads. A live gate that a fix replaces loses its
output net, and its inputs are wired to the tie of the nearest group. Only
metal and vias change, and no cell is added, moved or removed.

**Spare flops.** As inserted, a spare flop's clock pin, data, scan input
and scan enable are tied low, and its output drives nothing. It is no sink
of the tree, so the tree's cells, places and sinks are release 1.2's, and
it is in no chain, so the chains, their lengths and parity stay as they
are. It never toggles, and the idle-power report counts it apart from the
block's flops, neither gated nor free-running. With no clock edge it has
no timing arc, so the hold of its neighbours does not change, and the tie
nets do not switch, so they add only a little static capacitance beside
the live wires, which the sign-off extraction includes. A fix gives the
flop a clock in one of two ways, so that it is always one gate deep like
every other flop:

- its clock pin joins the gated-clock net of the nearest leaf gate whose
  enable suits the register;
- or it hangs on the group's clock gate, whose clock input joins the net
  that feeds the nearest leaf gates (the last buffer level of the tree),
  whose enable comes from the fix's logic, and whose test enable is cut from
  the tie and joins the nearest branch of ``scan_en``, as every leaf gate's
  does. That clock net is routed on M5 to M7 like the rest of the tree, and
  the clock-layer report runs again.

The fix puts the flop into scan by cutting one link of a chain between two
flops of the gate that clocks it: the earlier flop's output then feeds the
spare's scan input and the spare's output the later flop's scan input, and
its scan enable joins the nearest branch of ``scan_en``. Both new links
then share a gate and see the hold of release 1.2's links. A link that
misses hold at FF takes the group's BUFx2 as delay. That chain is one flop
longer and its parity flips, since the scan flop has an inverted output, so
the chain table is written again from the layout and the scan shift
simulation runs on it.

**Routing a metal-only change.** Every other wire must hold. A scratch
session reads the patched DEF, turns every net but the changed ones into a
special net with its shapes as special wires, so that the router cannot
move them, and routes the changed nets. Their new wiring is then spliced
into the patched DEF. The nets whose wiring differs from the start DEF and
the layers on which shapes changed are listed from the two DEFs.

**Insertion.** The stage runs on the routed release 1.2 database. It takes
the fill out, creates the groups at their points, locks every start cell
and legalizes the spares alone, connects the ties, routes the tie nets
incrementally around the kept wiring, and puts the fill back. Sign-off
then compares the layout with the release 1.2 DEF, with ports, pins, pin
order, outline, placement and the clock tree kept. Sign-off leaves filler
cells out of the placement comparison and its counts, as it did for the
release 1.1 ECO (run r14). Its tree comparison counts the spare flops and
clock gates as added registers and gates, so they are listed as excepted
from it, with their clock pins on a tie-low net. The 276 tie nets are
routed, and the router may move at most one pin-access via of a
neighbour's net beside each group, as the release 1.1 ECO saw in run r13,
so at most 414 nets are rerouted.

**Targets.** Cells added 2,208, and none moved, removed or resized. Cell
area at most 11,198.4 um2 plus the 267.6 um2 of spares and ties, that is
11,466.0 um2. Sign-off power at most 1% above release 1.2's 89.944 mW, that
is 90.843 mW. Every other goal of release 1.2 holds, and no timing figure
of release 1.2 worsens by more than 5 ps at any corner or mode, with hold
at FF at least +7.6 ps in both modes. The uncertainty, the derates, the
port budgets and the slew limits stay as locked, and no path or check is
excepted. The spare report (``make spare-report``) gives the spares by
kind, the distance from every window's cells to the nearest spare of each
kind, and a verdict against R.

**Rehearsal.** Once, on a scratch copy of the routed release 1.3 database,
one live gate of the slow-path decision in each slice, near the windows of
the release 1.1 change, is replaced by a spare of the same function by
metal only. Its own sign-off configuration keeps the base layers, ports,
pins, pin order and outline of release 1.3, and runs the logic and timing
checks. It rehearses a gate swap only. A fix with a spare flop or the
spare clock gate, a chain cut or a clock net is not rehearsed, and the
wiring of the rehearsal gets no design-rule or layout check.

Outcome
~~~~~~~

The stage placed the 138 groups as planned, with two changes from the
first trial and the first sign-off run (run r19). Groups whose grid point
lies in a link unit's strip join the strip's group, since the legalizer
had moved them out of the strips by up to 16 um. The tie-high cells drive
nets of their own, since sign-off takes a cell without a net for fill and
counted only 15 cells a group. Legalization moved a spare at most 5.5 um,
and 118 of them more than 2 um, all beside the memories. The spare report
measures every placed cell within 17.4 um of a spare of each kind, the
worst being the flop.

Sign-off of release 1.3 against release 1.2 (runs r19 and r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells
     - 64,747
     - 66,955 (2,208 added, none moved, removed or resized)
   * - Cell area (um2)
     - 11,198.4
     - 11,466.0 (spares 249.5, ties 18.1)
   * - Sign-off power (mW)
     - 89.944
     - 89.947
   * - of which standard cells (mW)
     - 30.495
     - 30.498
   * - Setup at SS / TT / FF, functional (ps)
     - +43.4 / +207.0 / +281.4
     - +43.4 / +205.4 / +282.0
   * - Setup at SS / TT / FF, shift (ps)
     - +883.7 / +987.0 / +1,042.8
     - +883.7 / +987.0 / +1,042.8
   * - Hold at SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.3
     - +34.4 / +19.1 / +8.9
   * - Hold at SS / TT / FF, shift (ps)
     - +34.4 / +19.1 / +9.1
     - +34.4 / +19.1 / +10.0
   * - Wire length (um)
     - 684,657
     - 685,992
   * - Nets rerouted
     - a new layout
     - 401 (276 tie nets, 125 neighbours, no clock net)
   * - IR drop
     - 0.753%
     - 0.753%

The rehearsal (run r22) swapped a BUFx2 in slice 0 and an INVx1 in slice 1
for the spare BUFx6f and INVx4 beside them, rerouted only the 6 changed
nets on M1 to M4, and passed sign-off's logic and timing checks with the
base layers held. No NAND2 or NOR2 of the two cones had a free spare of
its kind within 5 um, so the rehearsal did not swap a two-input gate.

Release 1.4
-----------

Release 1.4 is the routed release 1.3 layout with one functional change,
made from the spares by metal and vias alone. ``STATUS`` gains bit 1,
``RESERVED_OP``, which is set by a write of ``COMMAND`` with operation 3 and
cleared by writing 1 to it (interface document, *Register port*). The
netlist keeps every cell of release 1.3 in its place, so the base masks, the
pins and the LEF abstract do not change.

Plan
~~~~

The plan below is the one that the design review read before the first
layout run, with the changes that the review asked for (design review,
*Review of release 1.3, and the fix plan of release 1.4*).

**Function.** One register is added to ``u_reg_port``. At the edge that
starts a transfer (``start``, the port idle and ``reg_req`` high), a write
of ``COMMAND`` with ``reg_wdata[13:12]`` equal to 3 sets it, and a write of
``STATUS`` with ``reg_wdata[1]`` high clears it. The register-side reset
clears it, and a read of ``STATUS`` returns it in bit 1. The change is the
patch ``eco/reserved_op_flag``, applied after release 1.1's. Its testbench
patch adds the directed run ``reserved_op_flag`` and the flag to the
reference model.

**Nets of release 1.3 that the change reads.** Synthesis shares the decode
of ``COMMAND`` and ``STATUS`` between the read and write paths, so the
edit taps it where it already exists. The nets were traced from the
release 1.3 database, through the buffers that repair put in.

.. list-table::
   :header-rows: 1

   * - Signal
     - Net of release 1.3
     - Driver
   * - ``start``
     - ``u_reg_port._0396_``
     - AND2 of the idle state and ``reg_req``
   * - ``reg_we``
     - ``net3988``
     - buffer of the port
   * - ``start && !reg_we`` (a read)
     - ``u_reg_port._0427_``
     - NOR2
   * - ``COMMAND`` write enable
     - ``u_reg_port._0418_``
     - AND2x6, the enable of the command field gates
   * - register-side reset, true and inverted
     - ``net7753``, ``net7752``
     - inverters after the reset multiplexer ``u_reg_port._1464_``
   * - ``reg_addr[3]`` one and bits 2:0 zero, bits 7:5 zero, bits 15:8 zero
     - ``u_reg_port._0403_``, ``net4255``, ``net7750``
     - the terms of the ``COMMAND`` select beside ``reg_addr[4]``
   * - ``reg_addr[4]``
     - ``net3899``
     - inverter
   * - ``reg_wdata[1]``, ``[12]``, ``[13]``
     - ``net22750``, ``net22748``, ``net3913``
     - buffers that feed the staging and command flops
   * - read data bit 1, before the change
     - ``u_reg_port._0500_`` into the inverter ``u_reg_port._1210_``,
       whose output ``u_reg_port._0501_`` is the D net of ``reg_rdata[1]``
     - AND3 of the read multiplexer

**Gates.** Three groups take the fix: group 33 beside the address decode,
group 34 beside the free-running flops of the port, and group 43 beside the
write data and the read multiplexer. With ``q`` the flop's value and ``qn``
its output:

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output, function
   * - ``spare_033_nand2_0``
     - ``_0403_``, ``net4255``
     - ``status_decode_a``
   * - ``spare_033_nand2_1``
     - ``net7750``, ``net3899``
     - ``status_decode_b``
   * - ``spare_033_nor2_0``
     - ``status_decode_a``, ``status_decode_b``
     - ``status_select``
   * - ``spare_033_aoi22`` (B pair stays tied, so a NAND2)
     - ``_0427_``, ``status_select``
     - ``status_read_n``
   * - ``spare_043_oai22`` (A2 stays tied)
     - A1 ``_0500_``, B1 ``qn``, B2 ``status_read_n``
     - the D net ``_0501_`` of ``reg_rdata[1]``: the old bit, or ``q``
       on a read of ``STATUS``
   * - ``spare_043_nand2_0``
     - ``net22748``, ``net3913``
     - ``set_data_n``, not operation 3
   * - ``spare_034_nand2_0``
     - ``_0396_``, ``net3988``
     - ``clear_write_n``
   * - ``spare_034_aoi22`` (B pair stays tied, so a NAND2)
     - ``status_select``, ``net22750``
     - ``clear_data_n``
   * - ``spare_034_nor2_0``
     - ``clear_write_n``, ``clear_data_n``
     - ``clear``, a write of 1 to bit 1
   * - ``spare_034_nor2_1``
     - ``net7753``, ``clear``
     - ``hold``
   * - ``spare_034_inv_1``
     - ``hold``
     - ``clear_or_reset``
   * - ``spare_034_nand2_1``
     - ``_0418_``, ``net7752``
     - ``set_write_n``
   * - ``spare_034_oai22``
     - A ``set_data_n``, ``set_write_n``; B ``qn``, ``clear_or_reset``
     - ``reserved_op_next`` into D of the flop
   * - ``spare_034_flop``
     - D ``reserved_op_next``, clock and scan as below
     - ``reserved_op_n`` (``qn``)

The OAI22 of group 43 stands about 5 um from the inverter ``_1210_``, so it
takes over the present route of ``_0501_`` to ``reg_rdata[1]`` where it
leaves the inverter. The inverter loses its output, and its input goes to
the tie of group 43, so that it no longer switches. Fourteen spares are
used: five NAND2, two AOI22, three NOR2, two OAI22, one inverter and the
flop. Group 34 keeps its buffers, its XOR2, its clock gate and its strong
inverter, and groups 33 and 43 keep more. The spare report gives the
radius of the free spares after the fix.

**Clock.** The flop joins ``clknet_leaf_15_clk_reg``, the leaf net that
clocks the port's free-running flops (``command``, ``state``, ``cmd_req``
and three ``reg_rdata`` bits), nine sinks today. This is a third way to
clock a spare flop, beside the two of release 1.3: a flop whose chain
neighbours run free joins their leaf net. It is what finding X2 asks for,
no gate between the flop and the buffer that clocks its chain neighbours,
though not in the job's words, which name the net that feeds the leaf
gates. That net, ``clknet_leaf_0_clk_reg``, is a trunk net of the grade
(M5 to M7, with the wider spacing rule), and a register clock pin on it
would make it a leaf net. The flop would also be one gate ahead of the
gated flops behind it. A flop behind one of the port's leaf gates would be
one gate deep like the 15,602 gated flops, but its chain neighbours run
free, and the gate's enable would have to cover set, clear and reset. The
new register needs no enable, since its hold is in its D logic, so it is
not gated: 15,602 of now 15,758 flops are gated (99.0%).
``clknet_leaf_15_clk_reg`` reaches register clock pins, so the grade's rule
for trunk layers does not bind it, and it runs on M2 to M4 like the other
2,582 leaf nets. Its wiring stays, and the flop's clock pin is routed to it
on M2 to M4, about 7 um. The nine sinks lie within 6.2 um of each other.
One more sink of 0.6 fF on that much wire moves their arrival by about
1 ps, which the record measures at each sink at SS and FF. The clock-layer
report runs again and must show the same 499 trunk nets on M5 to M7.

**Scan.** The flop goes into the ``clk_reg`` chain, chain 15, between
``u_reg_port.command[6]`` and ``u_reg_port.command[0]``, two flops on the
same leaf net: the QN of ``command[6]`` now feeds the spare's scan input,
and the spare's QN the scan input of ``command[0]``. Its scan enable joins
``net14364``, the ``scan_en`` branch of both neighbours. The chain grows
from 599 to 600 flops, and it no longer inverts, since every flop inverts.
The chain table is traced again from the layout
(``scripts/trace_chains.tcl``), the scan shift simulation runs on the new
netlist, and the integration notes give the new length and parity. The
link it cuts has +22.2 ps of hold at FF in shift mode on the flow's
extraction (run r23), above the block's +10.0 ps at sign-off. Both new
links share the leaf net and are longer, so they are expected above it. If
sign-off's hold report shows a new link below +10.0 ps, that link takes
``spare_034_buf_2`` in series before the final layout, which adds one net.

**Masks and nets.** New wires and vias go on M2 to M4, with V1 to V3 and
the M1 of the pin access, so M1 to M4 and V1 to V3 may change and every
other mask must not. The stage compares the final DEF with release 1.3's
and fails on a change on any other layer, and so does sign-off's frozen
check. Seven of the nets that gain a pin reach M5 to M7 today, so no net
that reaches above M4 is routed again in full:

- an existing net keeps its wiring, and each new pin is routed to the
  nearest wire of it on M2 to M4;
- an existing net that loses a pin loses the drop to that pin on M1 to M4
  back to the first junction, and keeps every piece that carries a piece
  above M4;
- an existing net that loses a pin and lies wholly on M1 to M4 (the tie
  nets of groups 33, 34 and 43, and ``u_reg_port._0007_``) is routed again
  in full, since what stays of it could shut in the pins that it gave up.

The nets with new wiring are the 13 new nets, the 18 nets of release 1.3
that gain, lose or change a pin (the 15 of the table above,
``u_reg_port._0007_``, ``net14364`` and the clock net), and the five tie
nets (groups 33 a, 34 a and b, 43 a and b): 36 nets, or 37 with the hold
buffer, which is the bound.

**Held wires.** As in the rehearsal, a scratch session reads the edited
DEF, holds every other net as a special net with its shapes, and routes
the new pins. A net that keeps its wiring carries it as special wiring of
its own, and the wire nearest to its new pins is a pin of the net in that
session. The new wiring is spliced into the edited DEF. The 499 trunk nets
carry the clock tree's non-default rule, with twice the default spacing,
and held nets lose it in that session (finding V2). Blockages that reach
the rule's extra spacing out from their shapes on M2 to M4 keep new wires
at the rule's spacing. After the splice, the spacing of every new shape,
vias included, to every net with the rule is measured against the rule on
its layer. The stage fails on any place below it. Without the blockages
the measure found 10 such places, so it is seen to fail.

**Targets.** No cell added, removed, moved or resized. At most 36 nets
rerouted (37 with the hold buffer). Cell area unchanged at 11,466.03 um2
(at most 11,466.04). Power at most 0.1% above release 1.3's 89.947 mW,
that is 90.036 mW, and the standard cells at most 30.96 mW as the job sets
it. The total bound is the tighter one, since the macros' power does not
change. No timing figure of release 1.3 worse by more than 2 ps at any
corner or mode, and hold at FF at least +7.6 ps in both modes. The
uncertainty, derates, port budgets and slew limits stay as locked, and no
path or check is excepted. The clock-tree comparison lists the spare flop
as its one new sink, with its reason. The ``clk_reg`` paths through the
new gates had over 5 ns of setup slack at SS before the change (run r23),
so the seven gate levels of the new D path set no limit.

Outcome
~~~~~~~

The stage wired the 14 spares as planned, with two changes that sign-off's
record runs asked for (run r26). A branch that lands inside a kept wire
splits it there, so that the extraction reads the net as one piece, and a
via that pruning leaves with a bare pad goes too, since its pad broke the
M3 minimum area. The stage also runs the router's rule check over the
changed corner of the final layout, since the held-wire session reads
faults on held wiring as harmless. Only M1 to M4 and V1 to V3 changed,
36 nets in all, and no new shape lies below the clock tree's spacing rule.
Both new scan links came out above +10.0 ps of hold at FF, so no hold
buffer was needed, and the flop's clock moved its nine neighbours' arrival
by about 1 ps, all together.

Sign-off of release 1.4 against release 1.3 (runs r26 and r21):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells added, moved, removed, resized
     - 2,208, 0, 0, 0 against release 1.2
     - 0, 0, 0, 0
   * - Nets rerouted
     - 401 against release 1.2
     - 36
   * - Cell area (um2)
     - 11,466.03
     - 11,466.03
   * - Sign-off power (mW)
     - 89.947
     - 89.948
   * - of which standard cells (mW)
     - 30.498
     - 30.499
   * - Setup at SS / TT / FF, functional (ps)
     - +43.4 / +205.4 / +282.0
     - +43.4 / +207.1 / +281.8
   * - Setup at SS / TT / FF, shift (ps)
     - +883.7 / +987.0 / +1,042.8
     - +883.7 / +987.0 / +1,042.8
   * - Hold at SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.9
     - +34.4 / +19.1 / +8.7
   * - Hold at SS / TT / FF, shift (ps)
     - +34.4 / +19.1 / +10.0
     - +34.4 / +19.1 / +9.9
   * - Wire length (um)
     - 685,992
     - 686,264
   * - IR drop
     - 0.753%
     - 0.753%
   * - Scan chain 15
     - 599 flops, inverting
     - 600 flops, not inverting

The spare report, with the used spares left out, leaves 159 cells beyond
18 um of a free NAND2, 213 of a free AOI22 and 206 of a free OAI22, at
most 23.3 um, all around the register port. The other kinds keep R.

Release 1.5
-----------

Release 1.5 is a faster grade of release 1.4's function: the same engine,
closed at 1 GHz (1.000 ns) at SS, 0.63 V, 100 C, with hold at FF, at the
same ten-year grade. It drops into release 1.4's site, with the same
outline, pins, pin order, ports and LEF abstract, so that the chip's
floorplan takes either grade. It is a new synthesis and layout. The RTL
changes only where a timing report asked for it, and the function, the
testbench and every other target stay as they are.

Only the core clock is faster. The register port (10 ns), scan shift
(10 ns on both clocks), the uncertainty, the grade's derates and slew limits,
and every port budget in picoseconds stay. The 1 GHz constraints are
generated from the 850 MHz ones (``make constraints-1ghz``), which changes
the core period and the crossing and reset bounds of one core period, in
shift mode too, since the grade's limits bound every ``set_max_delay`` to
1.000 ns. The Ethernet links then leave 375 ps inside the block after the
uncertainty, and the IB links 495 ps.

Plan
~~~~

The plan below was written after the trial and before the first run of the
grade's flow, and read against the requirements before that run (design
review, *Review of the release 1.5 plan*).

**Trial (run r30).** Release 1.4's patched RTL was synthesized against the
1 GHz constraints and placed with release 1.2's flow as it is
(``make release-1.5-trial``), with scan flops, clock gates, OCV, the aging
derates and the uncertainty in. Synthesis gave 47,532 cells, of them 15,758
registers. The outline that release 1.2's floorplan sized from that netlist
came out equal to release 1.4's. At placement with ideal clocks and before
timing repair, the worst setup slack at SS was -24.2 ps (18 ends, -129.3 ps
in all), and hold at FF +12.7 ps. The three worst ends lie in the context
loop, from ``wb_ib`` and ``wb_roce`` back into themselves, and one end of
the slow-path decision missed by 2.5 ps.

**Budget by unit.** Each unit has the period less the uncertainty and the
capture flop's setup, about 935 ps at SS with RVT flops and placement
estimates. The worst setup slack of each unit at SS:

.. list-table::
   :header-rows: 1

   * - Unit
     - 850 MHz, routed (r18)
     - Trial, placed (r30)
     - Dominating stage
     - Means
   * - Arbiter
     - +202.6
     - +171.3
     - bank decode and round robin
     - placement
   * - Context banks and the context loop
     - +47.0
     - -24.2
     - MTU decode, step multiplexer and 24-bit add in MOD
     - RTL (step look-ahead), then Vt and sizing
   * - Lock and write-back buffer
     - +371.8
     - +256.7
     - dirty-entry compare
     - placement
   * - Translate
     - +32.7
     - +34.3
     - READ steps and their equality in SEL
     - Vt and sizing
   * - Output formatting and slow-path decision
     - +49.2, +159.1
     - +102.5, -2.5
     - free entries of the write-back buffer to admission, and the grant's
       fan-out to the 160 selects of ``rd_desc`` through slew buffers
     - Vt and sizing
   * - Ingress buffers
     - no figure (run r18)
     - +24.3
     - Ethernet valid pin to 160 payload multiplexers
     - RTL (payload gates), port buffer
   * - Output queues
     - no figure (run r18)
     - +56.1
     - free slot count of the Ethernet queue
     - placement
   * - Register port
     - +870.6
     - +760.2
     - crossing bounds of one core period
     - none

Run r18 read the routed release 1.2 layout, which had given its slack to
power, so its figures are a lower bound for the same logic in faster cells.
The trial's figures come from placement with ideal clocks and no timing
repair yet. Run r18's script found no path into the ingress buffers and
output queues. The script now disconnects, in its own session, the enables
of the clock gates that a tie cell holds open (``scripts/unit_slack.tcl``),
and the trial's figures include both units. The worst path of the slow-path
decision ends at ``rd_desc``, whose select the arbiter drives, so the table
gives it with the arbiter's logic.

**Context loop.** A request B that follows A on the same index one cycle
later (d = 1) takes A's new pair from the WB register while B is in MOD.
In release 1.4, MOD decodes the MTU codes of that pair, selects B's READ
steps by them, adds the step to the expected PSN and writes WB again, all
in one cycle. The trial's worst path leaves ``wb_ib`` at 115 ps and reaches
the full adders of the sum at 708 ps, after about 590 ps in the MTU decode
(with a fan-out of 27), the 24-bit five-way step multiplexer and the first
carry levels.

The fix looks the steps up one cycle early. A sequence update changes only
the PSN fields, never the MTU fields, so the MTU codes of the pair that A
leaves in WB are known early in A's MOD cycle, from A's origin select and
the install and teardown data. While B is in SEL, the slice selects B's
steps by those codes and registers them with B: the step for the IB half
and the step for the RoCE half. In MOD, the two forwarded origins (straight
and crossed) take these registered steps and compare them for the READ
check beside the PSN compare, and only the origin of B's own read (the SEL
copy) decodes its codes as before, from registers. Selecting the registered
step equalities in SEL instead would put a multiplexer behind SEL's step
compares, which had +34.3 ps in the trial.

The look-up itself is a new path in A's MOD cycle: from ``wb_ib`` or the
MOD registers through the origin, install and direction multiplexers (only
the three MTU bits), the code decode and a five-way multiplexer of B's
24-bit steps into ``mod_recent_ib_step`` and ``mod_recent_roce_step``. We
estimate it at about 450 ps from the multiplexer selects, and B's steps
arrive in SEL at about 650 ps, so the end lies near 750 ps against 935.
The remaining loop keeps the add from the registered step, about 600 ps
from ``wb_ib`` to ``wb_ib`` at SS in LVT. Both are read at the first
placement, before the tree. The loop keeps the resident and sequence compares, the 24-bit
add and the origin, install and direction multiplexers. The forwarding
cases and the latency do not change:

.. list-table::
   :header-rows: 1

   * - d
     - Source of B's pair
     - Source of B's steps
   * - 1
     - A's new pair from the WB register
     - looked up in SEL from the MTU codes of A's new pair
   * - 2
     - A's new pair from the WB register, in SEL
     - decoded in MOD from the registered pair
   * - 3
     - the dirty buffer entry, in SEL
     - decoded in MOD from the registered pair
   * - 4 and more
     - the memory or the dirty entry
     - decoded in MOD from the registered pair

The latency stays at 7 cycles, and the rate at one descriptor per cycle per
slice with alternating banks. No pipeline stage is added, so the same-bank
burst rate should be release 1.4's; the bench measures it.

No test of the locked testbench is named for a READ at d = 1 whose halves
have different MTUs, the case that the look-up serves. The sign-off
mutants on the patched RTL are the check of the new logic; a survivor
there gets a test.

**Port paths.** The first and last flops of each link sit in the link
regions of release 1.2's floorplan, along the edge that holds its pins. In
the trial (``scripts/port_slack.tcl`` at SS with ideal clocks):

.. list-table::
   :header-rows: 1

   * - Link
     - Budget in the block
     - Worst input path
     - Worst output path
   * - IB (west)
     - 495 ps
     - +94.0 ps into ``head_data``, flop 3.0 um from the edge
     - +115.8 ps from ``in_ready``, 2.5 um
   * - Ethernet (east)
     - 375 ps
     - +24.3 ps into ``head_data``, 5.2 um
     - +64.5 ps from the output queue's ``out_data``, 6.7 um
   * - Register port (south)
     - 4 ns
     - +4,782.8 ps
     - +5,599.0 ps

The register port's budget inside the block is 10 ns less its 4 ns
outside and the uncertainty, 5.965 ns. The first and last flops of each
link stay in its link region, within 10 um of its edge (2.5 to 6.7 um in
the trial).

The Ethernet input is the tightest port path. The valid pin reaches the
load enable of all 160 payload flops of the head entry through a tree of
three buffers (about 125 ps). With the payload gates in the RTL, the gates
take the valid pin, and the load enables behind them use ``in_ready`` in
place of the valid pin, which is the same condition while the functional
enable holds. The valid pin then ends at the 20 gate enables of its buffer
and at the three occupancy flops. A gate sees its clock about 40 ps before
the flops behind it, so the pin-to-enable path has about 335 ps at SS, for
the port buffer, the wire to the link region, one OR gate and a fan-out of
20, which we estimate at 150 ps. ``in_ready`` now also drives the 320 load
enables besides the ready pin, whose output budget inside the block is
375 ps. Timing repair isolates the pin's branch with a buffer; if the first
placement shows the pin's path within 20 ps of its budget, a copy of the
flop for the enables follows.

The shift mode's constraints change too, against the job's wish to leave
them unchanged: the grade's limits bound every ``set_max_delay`` to
1.000 ns, and shift mode bounds its two clock crossings by one core period.
Its clocks, budgets and case analysis stay.

**Payload clock gates (finding U4).** The 70 payload gates that release
1.2's layout hook made go into ``qpx_ingress_buffer``. Each 16-bit group of
the head and spare payloads gets a ``qpx_clock_gate``, 80 in all, enabled
by a descriptor at the input, and for the head also by one in the spare
entry, as the hook did. The hook grouped by place the 800 payload flops
that synthesis had left free-running, twelve to a gate. The RTL gates all
1,280 payload flops, sixteen to a gate, by bit, since the RTL does not know
the places. After the tree set-up swaps every synthesized ICGx1 for an
ICGx3, a gate drives 16 flops with about 60 ps of slew at SS (50 ps at 12
in release 1.2), and the tree builder buffers behind a gate that needs it.
Synthesis may still put gates of its own behind these for the load
enables, which makes two gate levels; the first run counts them. Release
1.2's layout hook still runs in the tree set-up, and it must find no
free-running payload flop and add no gate. The testbench, coverage and
mutants now see the gates.

**Vt.** Synthesis maps for the 1 GHz clock with every Vt, and the flops
become RVT after the scan swap as in release 1.2. Timing repair may take any
cell, flops too, to LVT or SLVT where a path needs it, and power recovery
gives the setup slack beyond its margins back to RVT and smaller cells, as
in release 1.2. We expect SLVT on under 10% of cells, against the limit of
32%, and LVT on 20 to 30%.

**Hold.** Faster cells shorten hold paths, at FF most of all. The hold
repair keeps release 1.2's recipe: repair only the ends that miss, behind
the tree and at the routed repair with a 12 ps margin. The flops start RVT,
which gives each path about 4 ps more hold at FF. We expect about 1,500
hold buffers and budget up to 2,196, twice release 1.2's 1,098, and the
record gives their count and power.

**Floorplan.** Release 1.4's outline (185.652 x 217.080 um), core and pins.
The floorplan of release 1.0 places the memories, keep-outs and channel
mouths from the core, so they take release 1.2's places too. Nothing moves
against release 1.2's floorplan. The grade's floorplan script gives the
outline instead of sizing it, and fails if the die differs. Release 1.0's
size checks still run on the outline that the netlist's area would give;
they pass whenever the imposed core is the larger, as it is at 53% of the
trial's area.

**Spares.** The spare stage of release 1.3 runs on the grade's routed
database with the same kinds per group and R = 18 um, and the spare report
gives every kind within R or lists the cells beyond. The cells that release
1.4 left beyond R (finding W1) were there only because the fix used spares
around the register port; release 1.5 uses none, so the report measures R
to every spare.

**Clock spacing (finding W3).** A measure over every shape of every net
of the tree (``make clock-spacing``) lists each place below the tree's
spacing rule by layer and kind of place, and each kind is fixed at its
cause or listed with it.

**Power.** Release 1.4 burnt 30.499 mW in the standard cells at full load
at 850 MHz. The same cells at 1 GHz burn 35.9 mW, and upsizing and lower
Vt on the paths that need it add a few percent, so we expect 37 to 40 mW
against the goal of 43.0 mW. Idle power was 8.8% of full load in release
1.2, most of it in the free-running part of the tree, which scales with
the clock like the full load, so we expect about 9% against the limit of
15%, with at least 99% of flops behind a live gate. The memories take
5.9 mW each, 47.2 mW in all. Idle power should be about 3.3 mW. Leakage
was 0.04 mW at TT in release 1.2; the low-Vt cells that repair adds may
raise it to about 0.2 mW, and the hold buffers add about 0.15 mW. Static IR
drop was 0.753% in release 1.2; 18% more memory power and about 25% more
standard-cell power put it near 0.9%, against 3%.

**Checks.** ``make signoff`` runs for release 1.5 the Vt mix, idle power
and gated flops, the clock-layer report, the clock-spacing measure over the
whole tree, the scan chain trace and shift simulation, the spare report,
the end-of-life report and ``make handoff-1.5``, whose LEF must equal release
1.4's. The bench runs every test of the patched testbench, so the
same-bank burst rate is measured, not assumed, and recorded beside release
1.4's. CI adds the patched RTL's sign-off checks (about 5 minutes) and its
bench in the simulator (about 2 minutes) to the 34 minutes of the last CI
run, about 41 minutes against the limit of 50.

Outcome
~~~~~~~

The first run of the grade's flow closed 1 GHz (runs r31 and r32), so no
second attempt was needed. The step look-ahead and the payload gates went
in as planned, the tree set-up's payload-gate hook found nothing left to
gate, and the spare stage placed every group. The worst setup path at SS is
now a port path (``ib_tx0_ready`` into its output queue, +24.8 ps), with the
context loop at +26.7 ps and the PSN sum in FMT at +27.0 ps behind it, so
no unit dominates. Timing repair took 11.2% of cells to LVT and 2.7% to
SLVT against release 1.4's 7.1% and 2.1%, and the hold repair added 1,466
buffers. Every spare kind lies within R again, and the clock-spacing
measure finds only the kinds that the router's taper at the pins makes.

Sign-off of release 1.5 against release 1.4 (runs r32, r33 and r26):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (850 MHz)
     - Release 1.5 (1 GHz)
   * - Setup at SS / TT / FF, functional (ps)
     - +43.4 / +207.1 / +281.8
     - +24.8 / +127.5 / +181.5
   * - Hold at SS / TT / FF, functional (ps)
     - +34.4 / +19.1 / +8.7
     - +36.6 / +19.5 / +10.4
   * - Standard-cell power at full load (mW)
     - 30.499
     - 38.183, against the goal of 43.0
   * - Idle power (project's report)
     - 8.8%
     - 8.0%, with 99.0% of flops gated
   * - Vt mix (SLVT / LVT / RVT)
     - 2.1% / 7.1% / 90.8%
     - 2.7% / 11.2% / 86.1%
   * - Hold buffers
     - 1,098
     - 1,466
   * - Cell area (um2)
     - 11,466
     - 11,435
   * - Static IR drop
     - 0.753%
     - 0.88%
   * - Latency, alternating-bank rate, same-bank burst
     - 7 cycles, 100%, 14
     - 7 cycles, 100%, 14

The standard cells burn 38.2 mW at 1 GHz, 25% above release 1.4's 30.5 mW
at 850 MHz, which is 6% more energy per cycle, within the estimate of the
plan. No test is named for a READ at d = 1 between halves of different
MTUs, but the ``translate`` run reaches that case 884 times in each slice,
and faults in the new logic fail it (design review, Z7).

Release 1.6
-----------

Release 1.6 is a derivative of release 1.5 with one ``fakeram7_256x256``
memory per context bank in place of two ``fakeram_256x128``. Both halves of
a pair share one word, so the block has four memories instead of eight,
with fewer macro edges, halos, clock pins and memory test collars for the
chip. The function, the 1 GHz grade, the outline, the ports, the pins and
their order are release 1.5's, and so are the constraints. It is a new
synthesis and layout.

The new macro is 33.25 x 84 um, the area of two 256x128 memories. Its 523
signal pins lie on M4 along its west edge in R0 at a pitch of 0.144 um:
read data at the south end (0.05 to 36.8 um), write data above it (39.7 to
76.5 um), then the address, ``we_in``, ``ce_in`` and ``clk`` at the north
end. Its supply rails cross it on M4 at the 256x128's pitch. The kit gives
it a typical view only, with the 256x128's access time (218 ps) and setup
(50 ps), so the grade derates it by 14% at both corners as before. Each
memory is taken at 11.8 mW at full rate, 47.2 mW for the four, the same sum
as release 1.5's eight. The kit's energy per access is no saving, and no
figure here rests on it.

Plan
~~~~

The plan below was written after the trial and before the first run of the
derivative's flow, and read against the requirements before that run
(design review, *Review of the release 1.6 plan*).

**Trial (run r38).** Release 1.5's patched RTL with the memory change was
synthesized and taken through global routing with release 1.5's flow and
the first floorplan (``make release-1.6-trial``), with scan flops, clock
gates, OCV, the aging derates and the uncertainty in. Synthesis gave 46,950
cells, 15,854 of them registers. At placement with ideal clocks, before
timing repair, the worst setup slack at SS was +15.4 ps and hold at FF
+10.5 ps. Global routing had no overflow, 0.6% of the die above the
router's capacity (2.9% for release 1.5) and 849,973 um of wire (937,357).
Its tightest spot lies over the north-west memory, 4 um from its pin edge
at the read-data end, on the layers above the macro, among the memory
grid's M5 straps and via stacks. The tree builder gave 254 to 296 ps of
latency and 41.8 ps of skew against its bound of 30 ps (release 1.5's
routed tree: 272.8 ps mean latency and 31.3 ps of skew at SS).

**Memory.** ``qpx_sram`` wraps the new macro and keeps the bank's two
halves apart at its ports: the IB half writes and reads bits 127:0 of the
word and the RoCE half bits 255:128, the order of the pair in
``qpx_pkg``, so a row holds what the two memories of release 1.5 held at
that row. ``qpx_context_bank`` has one instance where it had two, with the
same port select and the same idle enables during scan shift. The banks'
read and write timing is unchanged, since both halves were always read and
written together at the same row, and the macro has the same access time
and setup. Only the wires change, as below.

The project's model ``sim/fakeram7_256x256.sv`` has the LEF's and Liberty's
pins and directions, replaces a row on a write and holds ``rd_out`` on a
write and while ``ce_in`` is low, as the 256x128 model does. The locked
testbench counts the clock edges of four memories in each slice to check
the slice's memory gating. The model enrolls each half of its word in that
table, both counting the edges of its one clock pin, so the testbench runs
unchanged and its gating bound still holds. The edge totals that the
testbench prints are then twice the edges at the real clock pins, and its
count of four memories a slice no longer tells the macros apart. A unit test reads the model's
word after writes through the bank's three write ports and fails when the
halves are swapped or a bit is moved (``make release-1.6-word-map``).

**Floorplan.** Release 1.5's die (185.652 x 217.080 um) and core, and its
pins copied shape for shape from release 1.5's floorplan. The memories
keep release 1.5's rows against the north and south core edges, with the
read data next to the central band, where SEL and MOD take it and the
lock and write-back buffers drive the write data and address. They also
keep release 1.5's span across the middle (44.6 to 141.1 um), so the link
regions, the central band (46.9 um) and the south pins keep their room.
Two plans are judged at placement and global routing:

.. list-table::
   :header-rows: 1

   * - Plan
     - Memories of a slice
     - Pin channels
   * - facing
     - bank 0 west with its pins east, bank 1 east with its pins west
     - one channel of 30 um between them, 1,046 pins
   * - outward
     - back to back on the centre line, pins facing the link regions
     - two channels of 15 um, 523 pins each

Release 1.5's channels were 15 um for 534 pins each. A channel's nets leave
it vertically through its mouth on M3, M5 and M7, about 64 tracks a micron
together, so both plans give a net about 1.8 tracks, as release 1.5 did.
The facing plan puts the two banks' read data next to each other and to the
bank multiplexer in the channel, and its mouth opens onto the middle of the
band. The outward plan puts each bank's nets next to a link region, whose
port flops they must pass. The trial used the facing plan. The plan that goes to detailed routing
has no overflow at global routing, the smaller share of the die above the
router's capacity, and the better worst slack at placement and at the
memory and port paths; wire length decides a tie. The clock pin enters on
the south edge at 68.6 um, through the mouth of release 1.5's west
channel. Both plans cover that point with a memory. In the trial the root
net ran about 25 um east on M6 in the 1 um strip between the south core
edge and the memory, to the root buffer at the far end of the channel
(93, 2), and the clock-spacing measure covers it with the rest of the
tree. The soft blockages at the channel mouths stay, 4 um
deep, across each channel.

**Port flops (finding T5).** Release 1.5's worst setup paths were the
``*_tx_ready`` inputs into the output queues' state (+24.8 ps IB, +26.2 ps
Ethernet), and its Ethernet queue's ring count sat 13 to 15 um from the
edge, inside a 14 um link region. The trial read the same end 14.5 um in.
Every flop of a link region that an input port reaches, or that drives an
output port, now goes into a strip 8 um wide along the core edge, inside
its link region, so that each lies within 10 um of the die edge. The
budgets inside the block stay 495 ps for IB and 375 ps for Ethernet, less
the capture clock's arrival against the tree's mean. Release 1.5's routed
paths (layout tool's timer on its final netlist and extraction) split as
follows. IB: the pin and its hold buffer 53 ps, the input buffer 25 ps,
five levels of queue state logic (OA21, a buffer with a fan-out of 16,
OR2, INV, AO32) 251 ps, and a hold buffer at the flop 48 ps, 365 ps in
all. Ethernet: the input buffer 38 ps and eight levels of ring-count logic
210 ps, 248 ps in all. The state logic, not the wire, dominates, and the
flops already sat near their pins. The strip shortens the wire from the
pin by up to 6 um, a few picoseconds, so we budget these inputs at
release 1.5's figures (+24.8 and +26.2 ps) and no worse than +15 ps.
The record gives them beside release 1.5's, and the port-slack report fails
when a port flop lies beyond 10 um.

**Budget by unit.** Each unit has the period less the uncertainty and the
capture flop's setup, about 935 ps at SS. The worst setup slack of each
unit at placement, with ideal clocks, before repair
(``scripts/unit_slack.tcl``). The release 1.5 column is the same script
on the routed netlist with the flow's extraction and the layout tool's
timer, which reads the output queues' port path at +16.8 ps where sign-off
read +24.8 ps; the trial's is the placed database with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.5, routed (r32)
     - Trial, placed (r38)
     - Dominating stage
     - Means
   * - Arbiter
     - +33.4
     - +91.2
     - bank decode and round robin
     - placement
   * - Context loop
     - +20.0
     - +15.4
     - ``wb_roce`` through the origin multiplexers and the add into WB
     - Vt and sizing
   * - Lock and write-back buffer
     - +228.2
     - +230.6
     - dirty-entry compare
     - none
   * - Translate
     - +23.4
     - +23.2
     - READ steps and their equality in SEL
     - Vt and sizing
   * - Output formatting, slow-path decision
     - +19.9, +58.3
     - +62.7, +57.6
     - PSN sum, grant to the selects of ``rd_desc``
     - Vt and sizing
   * - Ingress buffers
     - +40.0
     - +91.7
     - payload gates and spare valid
     - port-flop strip
   * - Output queues
     - +16.8
     - +53.2
     - ready input into the ring count
     - port-flop strip, Vt and sizing
   * - Register port
     - +696.6
     - +763.3
     - crossing bounds
     - none

The memory paths at the same stage, against release 1.5's floorplan with
release 1.5's RTL (run r38, the rebuilt release 1.5 placement):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.5
     - Trial
   * - Address into the pins, from the lock buffer
     - +59.5
     - +149.6
   * - Write data into the pins, from WB and the lock buffer
     - -33.2
     - +39.2
   * - Write and chip enables
     - +134.3
     - +193.7
   * - Read data into ``mod_source`` and ``mod_target`` (MOD); the same
       pins also feed SEL's pair select, which ends in those registers
     - +331.7
     - +406.1

Timing repair after the tree closes all of these, as it did for release
1.5, whose routed worst path was +24.8 ps. The plan asks for a placed
worst slack within 5% of the period (50 ps) before the tree.

Port paths in the trial (``make port-slack``, SS, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Link
     - Budget in the block
     - Worst input path
     - Worst output path
   * - IB (west)
     - 495 ps
     - +105.3 ps, flop 1.9 um from the edge
     - +180.5 ps, 8.5 um
   * - Ethernet (east)
     - 375 ps
     - +53.2 ps, 14.5 um
     - +82.9 ps, 15.2 um
   * - Register port (south)
     - 5.965 ns
     - +4,888.7 ps
     - +5,606.8 ps

**Power grid.** Release 1.0's grid: M1 and M2 rails, M5 straps at 2.7 um,
the M8 and M9 mesh with the block pins on M9. The memory grid now names
the new macro: M5 straps at 2.7 um over each memory take its M4 rails and
join the M8 mesh, about 12 VDD and 12 VSS straps over each macro (6 of
each over a 256x128).
A memory at 11.8 mW draws about 17 mA from each rail at the typical
corner's 0.7 V, which sign-off's drop analysis uses, twice a 256x128's, through the same strap density over twice the width, so the
drop inside a memory's footprint stays about as before. The sum over the
block is unchanged, so we estimate the static drop near release 1.5's
0.88%, at most 1.2%, against 3%. Sign-off adds the limits' 11.8 mW to each
instance of the macro, and the project's figures take the same value,
never the kit's energy per access.

**Vt and hold.** As release 1.5: the flops become RVT after the scan swap,
repair may take any cell to LVT or SLVT, and recovery gives the slack back.
We expect SLVT on about 3% of cells, against the limit of 32%. The memory
inputs need about 50 ps of hold at FF each, and release 1.5's worst hold
end was memory write data from the lock buffer (+10.4 ps). The four macros
have 1,064 inputs, against 1,104 on the eight, so we expect about release
1.5's 1,466 hold buffers and keep the budget of 2,196. This plan does not
split release 1.5's count by end; the record gives release 1.6's hold cells
into the memory inputs apart from the rest. In the facing plan 532 inputs
of a slice share one channel with the bank multiplexer, and two hold cells
an input would take about 150 um2 of its 2,500 um2; the record gives the
hold cells placed there.

**Clock tree.** Four memory clock pins instead of eight, among 15,854
flops, so the tree changes only where the memories sit. The tree set-up of
release 1.2 and its trunk layers (M5 to M7) stay. The clock-spacing
measure must find no trunk place below the rule (finding T4): release
1.5's one such place, a trunk via 62 nm from a supply via pad on M7, is
traced to its cause on the first routed layout and fixed there. The pin
tapers stay listed with their count.

**Spares.** Release 1.3's stage on the derivative's routed database, the
same kinds per group, R = 18 um. Grid points over a memory move to the
nearest row. The 16 um grid has a point within 11.3 um of any spot, and a
point moved off a memory lands at most 16.6 um from where it was, so a
cell next to the wide macro may lie beyond R of some kind. The spare
report measures R from every cell to the nearest spare of each kind and
fails beyond it; a kind beyond R is fixed by adding its group at the
memory's edge.

**Power.** Release 1.5's standard cells burnt 38.183 mW at full load. The
same logic with shorter memory wires should burn about the same, 37 to 40
mW against the goal of 43.0 mW, and idle power about 8% of full load
against 15%, with at least 99% of flops gated. The memories add 47.2 mW at
full load, as before.

**Design rules.** The sign-off drc draws 84 of the 418 windows of 10 um.
The ``--seed`` draws on release 1.6's layout start in the background from
its first layout that looks closed, two at a time on two threads each,
until five draws in a row add no window. Release 1.5's draws go on beside
them with the threads that the layout runs leave free (finding T2).

**Clean run.** ``make signoff`` runs once from a clean checkout on an empty
build folder with all seven releases, and its record gives the exit code,
the total time, each verdict and each checksum (finding T1). The seven
sign-off runs go two at a time, since three ran the machine out of memory.

**Step look-ahead test (finding T3).** A directed test, ``read_steps``, in a
testbench patch of release 1.6, drives READs at d = 1 whose halves have
different MTUs in both orders and both slices, and counts the case. It runs
on release 1.5's RTL and on release 1.6's, and fails on both faults of run
r37.

**Clock spacing (finding T4).** Release 1.5's one trunk place below the
rule is a leaf net's M6 to M7 via, 62 nm from the M7 pad of a supply via
stack, 6.5 um from its own pin, where the router applied its pin taper
away from the pin. Release 1.6's measure allows no via or wire place
beside the supply grid, so such a place fails it and is fixed at its cause
on the routed database.

**Checks.** ``make signoff`` runs for release 1.6 the Vt mix, idle power
and gated flops, the clock-layer report, the clock-spacing measure, the
scan chain trace and shift simulation, the spare report, the end-of-life
report, unit slack on the routed netlist and at placement, port-path slack,
and ``make handoff-1.6``, whose LEF must keep release 1.5's pins and
outline (``scripts/compare_abstracts.py``). The testbench with release
1.1's and 1.4's patches and the new test of the step look-ahead (finding
T3) runs on the patched RTL in both simulators. CI adds the derivative's
RTL checks, its bench in the simulator and the word-map test, about 8
minutes, to release 1.5's 46 minutes, within the limit of 60. CI runs no
floorplan check of release 1.6; its floorplan script checks the outline,
the pins against release 1.5's and the four memories on every run.

Outcome
~~~~~~~

The facing plan went to detailed routing after both plans had been judged
at placement and global routing (runs r39 and r40): the outward plan's
write data missed by 136 ps at placement, around the far edge of each
memory, and it had 15% more wire. The first attempt at the derivative's
flow closed 1 GHz, so no second attempt was needed, but two faults had to
be mended in its repair hook first (run r41): the port-flop strips, nested
in their link regions, stopped release 1.3's spare stage, and hold cells
on long scan links of the output queues broke the slew limit. The memory
paths now have room (write data +35 ps at placement, against -33 ps in
release 1.5's), and the worst path is the Ethernet ready input, whose
state logic the strips did not shorten.

Sign-off of release 1.6 against release 1.5 (runs r42 and r33):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Memories
     - 8 x ``fakeram_256x128``
     - 4 x ``fakeram7_256x256``
   * - Setup at SS / TT / FF, functional (ps)
     - +24.8 / +127.5 / +181.5
     - +12.1 / +116.0 / +172.9
   * - Hold at SS / TT / FF, functional (ps)
     - +36.6 / +19.5 / +10.4
     - +31.8 / +20.9 / +8.9
   * - Standard-cell power at full load (goal 43.0 mW)
     - 38.183 mW
     - 38.988 mW
   * - Idle power (project's report)
     - 8.0%, with 99.0% of flops gated
     - 9.0%, with 99.0% of flops gated
   * - Vt mix (SLVT / LVT / RVT)
     - 2.7% / 11.2% / 86.1%
     - 8.3% / 16.8% / 74.9%
   * - Hold buffers
     - 1,466
     - 1,009
   * - Cell area (um2), wire (um)
     - 11,435, 781,794
     - 11,419, 757,958
   * - Static IR drop, worse rail
     - 0.88%
     - 0.87%
   * - Latency, alternating-bank rate, same-bank burst
     - 7 cycles, 100%, 14
     - 7 cycles, 100%, 14

Against the plan: the standard cells burn 38.988 mW, within the estimate
of 37 to 40 mW; idle power is 9.0%, near the estimate of 8%; the hold
buffers fell to 1,009 where the plan expected release 1.5's count; SLVT
rose to 8.3%, above the estimate of 3%, as repair closed the paths that
the strips lengthened; and the IR drop is 0.87%, within the estimate. The
Ethernet ready inputs end at +12.1 ps, below the plan's +15 ps (finding
T5). The trunk vias that the router tapered were not fixed (finding T4):
release 1.6 has four, where release 1.5 had one.

Release 1.7
-----------

Release 1.7 is release 1.6 in a landscape site for a chip that stacks its
four engines in one column between the IB link layer (west) and the MAC
(east), with its register and scan buses in the channels between engines.
The chip's link edge leaves each engine at most 173 um of height. The
function, RTL, memories, grade, constraints and 1 GHz target are release
1.6's, and so are the ports, the edge of every pin and its place in the
order along that edge. The outline, the memory plan, the pin shapes and
places, the power grid and the clock tree are new. The north edge carries
no signal pin.

Plan
~~~~

The plan below was written after the trial and the memory-plan runs, and
before the first run of the release's flow to detailed routing. It was
read against the requirements before that run (design review, *Review of
the release 1.7 plan*).

**Trial (run r47).** Release 1.6's RTL was synthesized and taken through
global routing with release 1.6's flow, hooks and grade in the first
landscape floorplan (``make release-1.7-trial``), with scan flops, clock
gates, OCV, the aging derates and the uncertainty in. Synthesis gave
release 1.6's netlist. At placement with ideal clocks, before timing
repair, the worst setup slack at SS was +23.5 ps (release 1.6's trial:
+15.4 ps) on the Ethernet ready input into an output queue's slot count.
After the tree and repair, global routing had no overflow, 0.0% of the die
above the router's capacity (release 1.6's trial: 0.6%), a worst setup
slack of +22.8 ps and 916,024 um of wire (849,973). Its tightest spot is
over the south-east memory at its read-data end (181 to 184 um, 82 to 84
um). The tree builder gave 233.5 to 278.7 ps of latency and 45.2 ps of
skew (release 1.6's routed tree: 269.5 ps mean latency and 35.1 ps of skew
at SS).

**Outline.** 640 rows of 0.27 um make the die 172.8 um tall, under the
chip's 173 um. The width keeps release 1.6's core area: 233.28 um, so the
die is 40,310.8 um2 against the goal of at most 41,500 and release 1.6's
40,301.3. The core margins stay 1.08 um, which gives a core of 231.12 x
170.64 um (39,438 um2, release 1.6's 39,436), an aspect of 1.35:1 and the
same starting utilization as release 1.6 (53% within 1.5%). The outline
report measures height, aspect and starting utilization from the
floorplan and fails on release 1.6's portrait floorplan.

**Memory plan.** Each slice keeps its half of the die as its links do on
both edges: slice 0 the north half and slice 1 the south half. A memory is
84 um tall, so it fills its slice's half (85.32 um), and the two memories
of a column stand 2.64 um apart across the middle row. A column is
therefore a wall from the south to the north edge: cells cannot cross it,
and wires cross it only above M4, where the macro has no obstruction. The
plans differ in where the two columns stand and which way the pins face:

.. list-table::
   :header-rows: 1

   * - Plan
     - Columns
     - Pin edges
   * - split
     - 27 um in from each link edge (x = 28.08 and 171.95 um)
     - both towards the middle, where the slice pipeline lies between the
       banks of its half
   * - facing
     - either side of a 30 um channel on the centre line
     - towards the channel
   * - outward
     - back to back on the centre line
     - towards the link regions

The data flow of a slice runs from its west links through the arbiter, the
banks, the lock and write-back buffer, translate and format to its east
links, and back. All of it except the link units meets at the banks, so
the pins of both banks should face the same open region. In the split
plan that region is the 110.6 um between the two pin edges, where the
pipeline of each slice lies in its own half, and only the link units stand
outside the walls: 830 um2 of cells a slice on each side, in release 1.6's
link regions (17.8 um at a density of 0.55) and port-flop strips, with 8.2
um left before the column's halo for their buffers. Their wires to the
pipeline cross a memory above M4, about 35 um with the halos. In the facing plan the channel holds the
memories' 1,046 pins of a slice and nothing opens onto it but the other
slice's channel, so every net of the channel leaves above the memories. In
the outward plan each bank faces a link region, so the banks' read data
meet again only across the 66.5 um of the two memories.

Release 1.6's flow took each plan through global routing (runs r47, r48 and
r49; pictures ``runs/plan_split_1.7.png``, ``plan_facing_1.7.png`` and
``plan_outward_1.7.png``):

.. list-table::
   :header-rows: 1

   * - Figure
     - split (r47)
     - facing (r48)
     - outward (r49)
   * - Worst setup at placement, SS (ps)
     - +23.5
     - -149.6
     - -259.9
   * - Worst setup at global routing (ps)
     - +22.8
     - -298.7
     - -113.3
   * - Die above the router's capacity
     - 0.0%
     - 23.8%
     - 28.1%
   * - Wire at global routing (um)
     - 916,024
     - 1,191,106
     - 1,184,906
   * - Write data into the memories, placed (ps)
     - +106.7
     - -31.0
     - -91.1
   * - Worst unit at placement
     - output queues +23.5
     - context loop -149.6
     - translate -259.9
   * - Clock tree latency, skew (ps)
     - 233.5 to 278.7, 45.2
     - 249.1 to 292.7, 43.6
     - 259.1 to 300.5, 41.4

The split plan goes to detailed routing: it is the only one that meets
timing at placement, and it has 23% less wire and no crowded area. Both
other plans lose their slack where the pipeline must reach pins across or
behind a memory.

The memories are not rotated. Their pins are 24 nm squares of M4 at a
pitch of 0.144 um on one long edge, and M4 runs east and west in this kit,
so in R0 or MY each pin is reached by a straight M4 wire in its preferred
direction. Rotated, the pins would lie along a north or south edge, and
each would need a wrong-way M4 stub or a via whose M4 enclosure overhangs
the macro's M4 obstruction. A rotated memory would also turn its M4
supply rails north and south, parallel to the memory grid's M5 straps, so
the grid could not reach them. In R0 the read data lie at the south end of
the pin edge. Bank 0 is mirrored (MY) to face east, and the south slice is
mirrored about x (MX, R180), so that the read data of all four memories
face the middle row, and the clock, address and enables lie at the north
and south core edges.

**Pin plan.** The west and east edges keep release 1.6's layers (inputs on
M4, outputs on M6), its halves (slice 0 north of the middle row, slice 1
south of it) and its order. Each pin's place along the edge is release
1.6's, scaled by the ratio of the die heights (0.796) about the middle row,
and set on the nearest track of its layer. Where two pins of one edge would
change order on their tracks, or two pins of one layer would stand closer
than four tracks, the later one moves on by a track. The 652 pins of each
edge then span 4.2 to 168.6 um, and the closest two of one layer stand
0.38 um apart, six M6 tracks (release 1.6: 0.58 um). The south edge keeps release 1.6's order: the
register port, ``clk_core``, then scan and the core reset. They sit
between the two south memories, the register port from 64.3 to 113.6 um,
``clk_core`` at 116.65 um in the middle of the die, and scan from 119.6 to
169.0 um, all on M5. The floorplan script checks the order of every edge
against release 1.6's layout on every run and stops on any difference.

**Port flops.** Release 1.6's port-flop strips stay: every flop of a link
region that an IB or Ethernet input reaches, or that drives such an output,
lies in an 8 um strip along its edge. The register port and scan have no
strip, since their 4 ns budgets leave room for the wire (their flops sat 54
um in, at +4,931 ps). The shorter edges hold the same 544 port flops of each
link region in 85.3 um instead of 107.5, 28% of the strip's area (release
1.6: 23%). In the trial the farthest port flop lay 9.1 um from its edge,
and the port-slack report fails beyond 10 um.

**Budget by unit.** Each unit has the period less the uncertainty and the
capture flop's setup, about 935 ps at SS. The worst setup slack of each
unit, with the layout tool's timer, at placement with ideal clocks before
repair for the trial, and on the routed netlist with the flow's extraction
for release 1.6 (``scripts/unit_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.6, routed (r42)
     - Trial, placed (r47)
     - Dominating stage
     - Means
   * - Arbiter
     - +74.4
     - +34.9
     - head data from the ingress buffers across the west memory
     - placement, sizing
   * - Context loop
     - +10.3
     - +39.6
     - ``wb_ib`` through the origin multiplexers
     - Vt and sizing
   * - Lock and write-back buffer
     - +150.6
     - +211.5
     - dirty-entry compare
     - none
   * - Translate
     - +10.6
     - +46.9
     - READ steps and their equality in SEL
     - Vt and sizing
   * - Output formatting, slow-path decision
     - +97.9, +26.8
     - +79.9, +62.8
     - descriptor to the east queues across the east memory
     - placement, sizing
   * - Ingress buffers
     - +20.5
     - +25.3
     - payload gates and spare valid
     - port-flop strip
   * - Output queues
     - +11.1
     - +23.5
     - ready input into the ring and slot counts
     - port-flop strip, Vt and sizing
   * - Register port
     - +741.9
     - +782.3
     - crossing bounds
     - none

The wires that cross the wider die are the ingress buffers' head data into
the arbiter and the pipeline, and the formatted descriptors into the output
queues, each about 35 um of M5 to M7 over a memory and its halos, with a
buffer at each end, about 12 ps at SS; the register port's command and
read-back, from the middle of the south edge to both halves; and the clock
trunk. The memory paths at placement (trial, SS, ideal clocks):

The memory paths at placement (trial, SS, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.6's trial (r38)
     - Trial (r47)
   * - Address into the pins, from the lock buffer
     - +149.6
     - +181.6
   * - Write data into the pins, from the lock buffer
     - +39.2
     - +106.7
   * - Write and chip enables
     - +193.7
     - +148.9
   * - Read data into ``mod_source`` and ``mod_target``
     - +406.1
     - +408.4

The plan asks for a placed worst slack within 5% of the period (50 ps)
before the tree. The trial meets that by 73 ps.

**Port paths (finding K5).** The budgets inside the block stay 495 ps for
IB and 375 ps for Ethernet, less the capture clock's arrival against the
tree's mean. In the trial (``make port-slack``, SS, ideal clocks, placed):

.. list-table::
   :header-rows: 1

   * - Link
     - Worst input path
     - Worst output path
     - Release 1.6, placed (r42)
     - Release 1.6, routed ready inputs (r42)
   * - IB (west)
     - +97.1 ps, flop 7.7 um from the edge
     - +164.7 ps, 7.7 um
     - +77.7 / +202.5 ps
     - +29.5 ps (layout tool's timer)
   * - Ethernet (east)
     - +23.5 ps, 5.2 um
     - +71.0 ps, 7.3 um
     - +40.2 / +71.5 ps
     - +12.1 ps (sign-off)
   * - Register port (south)
     - +4,931.0 ps
     - +5,673.7 ps
     - +4,709.4 / +5,645.0 ps
     -

The Ethernet ready inputs stay the worst paths, and in release 1.6 they fell
28 ps from placement (+40.2 ps) to sign-off (+12.1 ps), as the tree's
arrival at the port flops and the hold cells came in. The same fall would
take the trial's +23.5 ps to about -5 ps, below the plan mark of +15 ps.
Five levels of the output queue's state logic set the path, not the wire:
``out_ready`` forms the pop, which decides whether the slot and ring counts
step up, down or hold, and then the compare for ``slot_free``. The patch
``landscape/ready_select.patch`` forms each count, and ``slot_free``, for
both values of the pop without ``out_ready``, so that the ready input only
selects between them, one multiplexer ahead of the flops. The link protocol
and every register's value are unchanged, and the ring count now loads on
every edge of the queue's clock (three flops a queue). We budget the ready
inputs at +15 ps at sign-off at SS and give no margin away.

**Power grid.** Release 1.6's grid over the new outline: M1 and M2 rails,
M5 straps at 2.7 um, the M8 mesh at 10.8 um and the M9 mesh at 21.6 um
with the block pins on M9, and the memory grid's M5 straps over each
memory. Only the counts change, with 86 M5 strap pairs across the width
instead of 68. A memory at 11.8 mW
draws about 17 mA from each rail at 0.7 V through the same strap density
as in release 1.6, and the cells draw the same current over the same core
area, so we estimate the static drop near release 1.6's 0.87%, at most
1.2%, against 3%. Sign-off adds the limits' 11.8 mW to each memory.

**Vt and hold.** As release 1.6: the flops become RVT after the scan swap,
repair may take any cell to LVT or SLVT, and recovery gives the slack back.
We expect SLVT on 5 to 10% of cells (release 1.6: 8.3%) against the limit
of 32%. The memory inputs need about 50 ps of hold at FF each, and the
memories' 1,064 inputs are release 1.6's, so we expect about release 1.6's
1,009 hold buffers, at most 1,300, and keep release 1.6's bar of 2,196,
which the power-groups report checks (``HOLD_BUFFER_MAX``).

**Clock tree.** The root is ``clk_core`` at the middle of the south edge.
Its trunk runs north through the middle region, where most of the 15,854
flops are, and east and west over the memories to the four port-flop
strips. The strips' far corners lie about 280 um from the root (112 um
across and 170 um up), against about 200 um in release 1.6. The memories'
clock pins lie at the inner pin edges next to the north and south core
edges. The tree set-up of release 1.2 and its trunk layers (M5 to M7) stay.
The trial's tree had 45.2 ps of skew against release 1.6's routed 35.1 ps,
from the longer reach. We expect a routed latency near release 1.6's 269.5
ps, up to 290 ps, and skew within 50 ps at SS. Hold repair after the tree,
and the port budgets, which follow the tree, absorb the rest, and the
clock-tree report gives both figures against release 1.6's.

**Clock spacing (finding K2).** Release 1.6 had four tapered trunk vias
below the rule. Two were M6 to M7 vias of leaf nets 62 nm from the M7 pads
of the grid's M5 to M8 via stacks, 1.1 and 5.7 um from their own pins,
where the router held a via of a rule net to the default spacing. The
trunk crosses each memory column on M6, the only horizontal clock layer
there, among the memory grid's via stacks every 2.7 um. Release 1.7's
measure allows no via or wire place beside the supply grid, so such a
place fails the report. The first layout is measured as it comes. If it
has such places, the first attempt at the cause gives every M6 and M7 pad
of the supply grid a routing obstruction, as wide as the pad plus the
difference between the rule's spacing and the default, before detailed
routing, and removes the obstructions after the ECO stage, so that no net
can come nearer a pad than the rule allows. If places remain, the second,
different attempt destroys the wires of each net with such a place on the
routed database and routes it again with the obstructions in. Both are
recorded. The other two places were pin tapers, the root's via at the
clock's block pin and a gate output's via 0.23 um from its cell pin. They
stay listed with their count (``CLOCK_SPACING_VIA_SIGNAL``).

**Testbench (finding K3).** Release 1.6's model and testbench stay as
released. A testbench patch in ``landscape/`` checks each of the four
macros once, by instance name: it fails when a macro is missing, when its
two entries in the model's clock table differ, and when its clock runs
while its bank is idle. Each way is seen to fail once on a bad model.

**Spares.** Release 1.3's stage on the routed database, the same kinds per
group, R = 18 um. Grid points over a memory move to the nearest row, and
the spare report fails beyond R for any kind.

**Power.** Release 1.6's standard cells burnt 38.988 mW at full load. The
trial has 8% more wire than release 1.6's trial, so we expect 39 to 41 mW
against the goal of 43.0 mW, idle power about 9% of full load against 15%,
and at least 99% of flops gated. The memories add 47.2 mW at full load.

**Design rules (finding K4).** The sign-off drc draws a fifth of the die's
432 windows of 10 um. The ``--seed`` draws on release 1.7's layout start from
its first layout that looks closed, several at a time on two threads each
within the thread budget, until five draws in a row add no window. Release
1.6's draws then go on with the threads left.

**Clean run (finding K1).** ``make signoff`` builds the eight layouts,
then runs three lanes side by side: the sign-off runs two at a time on six
threads each, the reports of the eight releases one after another, and the
chain of hand-off views, each compared with the release before it. The
scan chains and spare report that both later lanes read are made before
the lanes start. The two sign-off runs hold about 30 GB together and the
two other lanes about 4 GB each, under the machine's 47 GB, and the lanes
use about 16 threads at their peak, one over the machine's 15. In release
1.6's clean run the sign-off runs took 2 h 40 min for seven releases, so
eight should take about 3 h, and the reports and views (about 20 min a
release) end within that time, for about 3 h 20 min in all. Every step's
time goes into ``signoff_steps.txt``. The clean run starts from the landed
commit that holds release 1.7's layout and record, as soon as that commit
exists, and the record gives its exit code, total time, step times,
verdicts and checksums.

**Checks.** ``make signoff`` runs for release 1.7 the outline report, the
Vt mix, idle power and gated flops, the clock-layer report, the
clock-spacing measure, the scan chain trace and shift simulation, the spare
report, the end-of-life report, unit slack on the routed netlist and at
placement, port-path slack, and ``make handoff-1.7``. Its abstract is new,
and ``scripts/compare_abstracts.py --order`` holds its pins to release
1.6's names, directions, layers, edges and order. CI adds release 1.7's
RTL checks and its testbench with the patch to release 1.6's steps, within
70 minutes in all.

Outcome
~~~~~~~

The split plan went to detailed routing after the three plans had been
judged at placement and global routing (runs r47 to r49), and the first
layout of the release's flow closed 1 GHz, so no second attempt was needed
(run r50). The output queue patch went in before that layout, after the
plan's reading showed how far release 1.6's ready inputs fell from
placement to sign-off. The worst path is now an Ethernet data input into
its ingress buffer, whose two hold cells (148 ps) dominate it, and no ready
input is among the fifteen worst paths at sign-off.

Sign-off of release 1.7 against release 1.6 (runs r51 and r42):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Die, height and aspect
     - 185.652 x 217.080 um, 40,301 um2, 0.86:1
     - 233.280 x 172.800 um, 40,311 um2, 1.35:1
   * - Starting utilization (project's report)
     - 53%
     - 53.2%
   * - Setup at SS / TT / FF, functional (ps)
     - +12.1 / +116.0 / +172.9
     - +27.7 / +132.1 / +183.6
   * - Hold at SS / TT / FF, functional (ps)
     - +31.8 / +20.9 / +8.9
     - +33.0 / +18.5 / +8.6
   * - Shift setup at SS, hold at FF (ps)
     - +745.2, +9.3
     - +778.8, +7.2
   * - Worst setup path
     - ``eth_tx0_ready`` into ``slot_count[3]``
     - ``eth_rx1_desc[98]`` into ``head_data[98]``
   * - Standard-cell power at full load (goal 43.0 mW)
     - 38.988 mW
     - 38.045 mW
   * - Idle power, gated flops (project's report)
     - 9.0%, 99.0%
     - 7.7%, 99.0%
   * - Vt mix (SLVT / LVT / RVT)
     - 8.3% / 16.8% / 74.9%
     - 3.1% / 10.7% / 86.2%
   * - Hold buffers
     - 1,009
     - 1,034
   * - Cells placed / synthesized, cell area (um2)
     - 67,181 / 46,946, 11,419
     - 66,223 / 46,790, 11,502
   * - Wire, vias
     - 757,958 um, 867,161
     - 767,321 um, 784,522
   * - Clock latency at SS (mean), skew
     - 269.5 ps, 35.1 ps
     - 248.9 ps, 48.9 ps
   * - Static IR drop, worse rail
     - 0.866%
     - 0.876%
   * - Latency, alternating-bank rate, same-bank burst
     - 7 cycles, 100%, 14
     - 7 cycles, 100%, 14

Against the plan: the standard cells burn 38.045 mW, below the estimate of
39 to 41 mW, as the wire grew only 1.2% over release 1.6's; idle power is
7.7%, under the estimate of 9%; the hold buffers are 1,034, near release
1.6's 1,009; SLVT fell to 3.1%, under the estimate of 5 to 10%, since repair
had more slack to work with; the latency fell to 248.9 ps, but the skew of
48.9 ps is near the plan's bound of 50 ps, from the trunk's reach to the
strips; and the IR drop is 0.876%, within the estimate. The clock-spacing
measure finds no trunk place beside the supply grid, so neither attempt of
the plan was needed. The one listed place is the root's via at the clock's
block pin, 59 nm from a scan input's wire against 64 nm (finding K2).

The clean run of ``make signoff`` from 3431d8b, which holds this layout
and its record, started in the first minute of its session and exited with
code 0 after 10,260 s, about 2 h 51 min against the plan's 3 h 20 min:
eight SIGNOFF PASS with ``--release``, every layout at its recorded
checksums, the reports lane 4,592 s and the views lane 784 s, both within
the lanes' 9,335 s (run r58).

Release 1.8
-----------

Release 1.8 is release 1.7 with two ports mended, so that neither takes a
transfer while the logic behind it is in reset (design review, L1 and L2),
and with the testbench's ``scan_out`` check back (L3). The function
otherwise, the memories, the grade, the constraints, the site, the ports,
the pins and the outline are release 1.7's. Releases 1.0 to 1.7 keep both
defects.

Register port
~~~~~~~~~~~~~

The port takes a request only while its synchronized reset is inactive, and
it loads ``READBACK`` only then. ``STAGE``, the command copies and the read
data have no reset, so nothing that the port sees during its reset reaches
them. With the reset rising between two ``clk_reg`` edges, the reset acts
from the third edge after the fall, ends at the second edge after the rise,
and the first request is taken at the third, with ``reg_ack`` and the data
in the cycle after it. The reset term adds one input to enables on a 10 ns
clock. Synthesis did not infer the ``READBACK`` clock gates once the reset
was in their enable (L4), so the port places one gate for the eight
words.

Core reset
~~~~~~~~~~

Release 1.7's input ``ready`` is a register that the synchronized reset
cleared at the edge at which it cleared the input buffer, so a descriptor
offered at that edge was taken and lost. A ``ready`` that falls one edge
earlier needs the reset one edge earlier than the flops get it, and only the
second synchronizer flop gives that without reading the first, which can be
metastable. The core reset therefore takes a third flop, and the second
(``rst_ahead``) holds the input buffers' ``ready`` low through their
``hold`` input. Edges after the fall of ``rst_core_n``, with a clean first
sample:

.. list-table::
   :header-rows: 1

   * - Edge
     - Release 1.7
     - Release 1.8
   * - 1
     - first flop samples the fall
     - first flop samples the fall
   * - 2
     - second flop; the reset is active at the logic from here
     - second flop; ``rst_ahead`` is active
   * - 3
     - the reset acts; a descriptor taken here is lost; ``ready`` and
       ``valid`` fall after it
     - third flop; ``ready`` falls after it
   * - 4
     -
     - the reset acts with ``ready`` low; ``valid`` falls after it

The reset ends one edge later as well, and so does the sweep, within the
interface's bound of 270 cycles for input ``ready`` to rise, which the
testbench checks at every core reset. The minimum low time stays 4 cycles,
since the extra flop delays the reset without shortening it. The register
port's synchronizer keeps two flops.

Layout and checks
~~~~~~~~~~~~~~~~~

Release 1.8 is a new synthesis and layout with release 1.7's flow,
settings, floorplan, pin plan and memory plan (``flow_1.8/``). Sign-off uses
release 1.7's limits, and its frozen check holds release 1.7's ports, pins,
pin order and outline. ``make handoff-1.8`` compares the new LEF with
release 1.7's. ``make reset-ports`` runs the new reset checks on release
1.7's RTL, on each RTL patch alone and on bad copies, and ``make
scan-out-netlist`` shows the ``scan_out`` check failing on a routed netlist
without one chain's gate (see the release notes in ``reset_ports``).

Outcome
~~~~~~~

The layout of the release passed sign-off's record run (run r66) and the
project's reports (run r64). Against release 1.7's records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Setup at SS, hold at FF
     - +27.7 ps, +7.2 ps
     - +20.8 ps, +7.5 ps
   * - Worst setup path
     - an Ethernet data input
     - the Ethernet ready input into an output queue's slot count, above
       the mark of +15 ps (K5)
   * - Synthesized cells, cell area, wire
     - 46,790, 11,502 um2, 767,321 um
     - 49,301, 11,381 um2, 775,037 um
   * - Standard-cell power at full load, idle share
     - 38.045 mW, 7.7%
     - 37.181 mW, 8.5%
   * - Clock latency and skew at SS
     - 248.9 ps, 48.9 ps
     - 254.5 ps, 32.5 ps
   * - Hold buffers, SLVT share
     - 1,034, 3.1%
     - 1,325, 1.9%
   * - Static IR drop, worse rail
     - 0.876%
     - 0.875%

Synthesis mapped the changed netlist with more and smaller cells, so the
count rose by 5% while the area fell by 1%. The reset checks fail on
release 1.7's RTL and pass on release 1.8's (run r65), and the ``scan_out``
check fails on the routed netlist without one chain's gate (run r67).

Release 1.9
-----------

Release 1.9 is release 1.4 with release 1.8's two port repairs and its
``scan_out`` check, so the 850 MHz grade gets what release 1.8 gave the
1 GHz one (design review, L1 to L3). The function otherwise, the eight
256x128 memories, the grade, the constraints, the limits, the ports, the
pins and the outline are release 1.4's.

RTL and edges
~~~~~~~~~~~~~

Release 1.4's register port, top level and reset synchronizer are the same
files as release 1.7's, so release 1.8's register-port patch applies as it
is. Release 1.4's input buffers have no payload clock gates, so the
input-ready change is written again for its slice. As in release 1.8, the
core reset takes a third flop, and the second holds ``ready`` low through
the buffers' ``hold`` input. The edges are therefore those of release 1.8 against release 1.7.
With a clean first sample, input ``ready`` falls after the third
``clk_core`` edge after ``rst_core_n`` falls, and the reset and output
``valid`` act at the fourth, where release 1.4 acts at the third. The
register port takes its first request at the third ``clk_reg`` edge after
the rise of ``rst_reg_n`` and ignores every request seen during its reset.

Layout and checks
~~~~~~~~~~~~~~~~~

Release 1.9 is a new synthesis and layout with release 1.2's flow,
settings and hooks, followed by release 1.3's spare stage. Release 1.0's
floorplan sizes the die from the netlist's area, so release 1.5's floorplan,
which holds release 1.4's die and core, places the memories and pins
instead. Sign-off uses the 850 MHz limits, and its frozen check holds
release 1.4's ports, pins, pin order and outline. ``make handoff-1.9``
compares the new LEF with release 1.4's from ``make handoff``. ``make
reset-ports-850`` runs release 1.8's reset checks at 850 MHz on release
1.4's RTL, on each RTL patch alone and on bad copies (see
``reset_ports_850``).

Release 1.4 came from release 1.3 by metal alone, so the new layout gives up
its mask-level relation to releases 1.2 to 1.4. The 138 spare groups are
placed again by release 1.3's plan, and all of them are free. Release 1.2's
payload-gate hook gates the payload flops that synthesis leaves on the
free-running clock, 1,120 of them in release 1.9 against 800 in release
1.2, with 98 gates.

Outcome
~~~~~~~

The layout of the release passed sign-off's record run (run r73) and the
project's reports (run r72). Against release 1.4's records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.9
   * - Setup at SS, hold at FF
     - +43.4 ps, +8.7 ps
     - +25.1 ps, +10.4 ps
   * - Synthesized cells, cell area, wire
     - 47,667, 11,466 um2, 686,264 um
     - 48,687, 11,483 um2, 715,962 um
   * - Standard-cell power at full load, idle share
     - 30.499 mW, 8.8%
     - 30.952 mW, 9.2%
   * - Clock latency and skew at SS
     - 263.3 ps, 39.1 ps
     - 256.7 ps, 35.0 ps
   * - Hold buffers, SLVT share
     - 1,098, 2.1%
     - 1,728, 1.6%
   * - Static IR drop, worse rail
     - 0.753%
     - 0.754%

Every figure is within the 850 MHz limits. The worst setup path runs from
a slice's write-back MSN offset into the format stage, which the repairs do
not touch, so the lower margin comes from the new synthesis and placement. The reset checks fail on release 1.4's RTL
and pass on release 1.9's (run r71).
