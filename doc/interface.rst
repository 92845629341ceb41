Interface of the QP proxy context engine
========================================

The engine ``qpx_engine`` has two identical port slices, 0 and 1. Each slice
has four descriptor links and its own context memory of 512 pairs. One
register port on its own clock installs, tears down and reads back pairs in
either slice. This document fixes everything that can be seen at the ports and
in the registers, and it is the reference for the testbench and the reference
model.

Conventions
-----------

Cycles are counted in rising edges of the clock of the port concerned. A
signal driven by the engine changes only just after a rising edge. "Cycle n"
is the interval after edge n. Bit vectors are little-endian, and all
arithmetic on PSN, QPN and MSN fields is modulo 2^24.

Ports
-----

``<s>`` is the slice number, 0 or 1. Every descriptor link has ``valid``,
``ready`` and ``desc[159:0]``; the output links also carry ``status[1:0]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 850 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register-port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``ib_rx<s>_valid``, ``ib_rx<s>_desc``
     - in
     - 1, 160
     - clk_core
     - west
     - IB-to-Ethernet descriptors from the IB link layer
   * - ``ib_rx<s>_ready``
     - out
     - 1
     - clk_core
     - west
     -
   * - ``eth_tx<s>_valid``, ``eth_tx<s>_desc``, ``eth_tx<s>_status``
     - out
     - 1, 160, 2
     - clk_core
     - east
     - the same descriptors, rewritten, to the Ethernet MAC side
   * - ``eth_tx<s>_ready``
     - in
     - 1
     - clk_core
     - east
     -
   * - ``eth_rx<s>_valid``, ``eth_rx<s>_desc``
     - in
     - 1, 160
     - clk_core
     - east
     - Ethernet-to-IB descriptors from the MAC side
   * - ``eth_rx<s>_ready``
     - out
     - 1
     - clk_core
     - east
     -
   * - ``ib_tx<s>_valid``, ``ib_tx<s>_desc``, ``ib_tx<s>_status``
     - out
     - 1, 160, 2
     - clk_core
     - west
     - the same descriptors, rewritten, to the IB link layer
   * - ``ib_tx<s>_ready``
     - in
     - 1
     - clk_core
     - west
     -
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - clk_reg
     - south
     - register request and write enable
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - clk_reg
     - south
     - word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - clk_reg
     - south
     - acknowledge and read data
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - south
     - scan chains; ``scan_out`` is low in the RTL

The IB-side links sit on the west edge and the Ethernet-side links on the east
edge, slice 0 in the north half and slice 1 in the south half. The register
port, scan, clocks and resets sit on the south edge.

Descriptor links
----------------

A transfer happens at an edge where ``valid`` and ``ready`` are both high.
The sender keeps ``valid`` high and ``desc`` stable from the cycle where it
raises ``valid`` until the transfer. On an output link ``status`` belongs to
the descriptor: like ``desc`` it has a defined value only while ``valid`` is
high. The engine drives its outputs the same
way, and a receiver may hold ``ready`` low for any number of cycles.

``ib_rx<s>_ready`` and ``eth_rx<s>_ready`` come straight from registers. Each
input link has a two-entry buffer, so one link alone can transfer at every
edge. Ready is low while the core is in reset and during the initialization
sweep that follows every core reset (see Resets).

Each input link feeds one output link of the same slice. Descriptors that
enter on ``ib_rx<s>`` leave on ``eth_tx<s>``, and those that enter on
``eth_rx<s>`` leave on ``ib_tx<s>``, in the order in which they entered. Every
accepted descriptor leaves exactly once. Nothing is dropped, and output
back-pressure stalls only its own direction once that direction's output
queue and the descriptors in flight fill it.

Latency
~~~~~~~

A descriptor accepted at edge E0 is presented (``valid`` high on its output
link) from cycle E6 on, provided that its output queue is empty, the slice is
not initializing and no other descriptor or command is admitted ahead of it.
It can leave at edge E7, so the uncontended latency is 7 cycles, counted from
the accepting edge to the first edge at which it can be taken. The bound is 8.

Throughput
~~~~~~~~~~

A slice admits at most one descriptor or command per cycle, shared by its two
input links and the register port. With the outputs ready, a slice accepts a
descriptor at every edge as long as consecutive admitted descriptors alternate
banks. Same-bank traffic on distinct pairs runs at full rate for at least
``WB_DEPTH`` + 3 descriptors (12 at the delivered ``WB_DEPTH`` of 9, counting
from an idle slice and including the two that wait in the input buffer) and then at a lower rate, about one descriptor every two
cycles.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 159:152
     - ``opcode``
     - BTH opcode; bits 7:5 are the transport (000 is reliable connection)
   * - 151:128
     - ``qpn``
     - destination QP number
   * - 127:104
     - ``psn``
     - packet sequence number
   * - 103:96
     - ``syndrome``
     - AETH syndrome
   * - 95:72
     - ``msn``
     - AETH message sequence number
   * - 71:40
     - ``length``
     - DMA length in bytes (RDMA READ request) or payload length
   * - 39:24
     - ``ah``
     - address handle, passed through
   * - 23:0
     - ``flags``
     - passed through

On an input link, ``qpn`` is the engine's own local QP number on that side,
and its low 9 bits select the pair: ``index = qpn[8:0]``, ``bank =
index[0]``, ``row = index[8:1]``. On an output link, ``qpn`` is the remote
peer's QP number.

Opcode classes, for ``opcode[7:5]`` = 000 and ``op = opcode[4:0]``:

.. list-table::
   :header-rows: 1

   * - ``op``
     - Class
   * - 0x00 to 0x0B, 0x13, 0x14, 0x16, 0x17
     - request, step 1
   * - 0x0C
     - RDMA READ request, step from the length
   * - 0x0D to 0x12
     - response (RDMA READ responses, ACK, atomic ACK)
   * - 0x15, 0x18 to 0x1F
     - other: slow path

Any opcode with ``opcode[7:5]`` other than 000 also takes the slow path.
Code 0x15 is
reserved in the reliable-connection transport (InfiniBand Architecture
Specification, Volume 1, *Transport Layer*, base transport header OpCode
field). Release 1.0 translated it as a step-1 request, and release 1.1 sends
it to the slow path.

Context of a pair
-----------------

A pair has two 128-bit halves, the IB half and the RoCE half. Each half
describes the connection on its own side, and both use one layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127
     - ``valid``
     - the half is installed
   * - 126:112
     - ``tag``
     - ``qpn[23:9]`` of the engine's local QP number on this side
   * - 111:88
     - ``rqpn``
     - the remote peer's QP number on this side
   * - 87:64
     - ``epsn``
     - expected PSN of the next request from this side's peer
   * - 63:40
     - ``npsn``
     - PSN of the next request sent to this side's peer
   * - 39:16
     - ``msn``
     - MSN base of this side
   * - 15:11
     - ``credits``
     - credit count advertised to this side's peer in ACKs
   * - 10:8
     - ``pmtu``
     - path MTU of this side: 256 << min(pmtu, 4) bytes
   * - 7:5
     - ``state``
     - 1 is ready to send; other values stop translation
   * - 4:0
     - reserved
     - stored and read back, no effect

Translation
-----------

A descriptor that enters on the IB side has source half S = IB and target half
T = RoCE; one that enters on the Ethernet side has S = RoCE and T = IB. The
descriptor uses the pair at its index in its own slice, as left by every
descriptor and command admitted before it in that slice.

The descriptor is resident when ``S.valid``, ``S.tag == qpn[23:9]``,
``S.state == 1``, ``T.valid`` and ``T.state == 1`` all hold. A descriptor that
is not resident, or whose opcode is in the slow-path class, leaves unchanged
with status 3 and changes no context.

A resident request (either request class) is rewritten as follows, with
``d = psn - S.epsn``:

- ``qpn`` becomes ``T.rqpn`` and ``psn`` becomes ``T.npsn + d``, from the
  context before the update; all other fields are unchanged.
- Status is 0 (in sequence) when ``d`` is 0, 1 (duplicate) when ``d[23]`` is
  1, and 2 (out of sequence) otherwise.
- In sequence only, ``S.epsn`` advances by ``step(S)`` and ``T.npsn`` by
  ``step(T)``. Duplicates and out-of-sequence requests leave the context
  unchanged.

``step(H)`` is 1, except for an RDMA READ request, where it is
``ceil(length / MTU(H))`` with ``MTU(H) = 256 << min(H.pmtu, 4)``, taken
modulo 2^24, and 1 when ``length`` is 0.

A resident RDMA READ request whose steps differ (``step(S) != step(T)``,
which needs different MTUs after the clamp to 4096 bytes and a length above
the smaller one) takes the slow path, whatever its PSN: it leaves unchanged with status 3 and changes no context. The PSN
offset between the halves must stay fixed while a connection runs, because a
retransmitted request is mapped with it. If the halves advanced by different
steps, a duplicate sent after the READ would be given the PSN of another
request. The pair stays out of sequence for that requester until software
installs it again. An install replaces both halves, including what requests
of the other direction have changed since software read the pair.

A resident response is rewritten as follows, with ``e = psn - S.npsn``:

- ``qpn`` becomes ``T.rqpn``, ``psn`` becomes ``T.epsn + e`` and ``msn``
  becomes ``msn + T.msn - S.msn``.
- When ``syndrome[7:5]`` is 000 (ACK), ``syndrome`` becomes
  ``{3'b000, T.credits}``. RNR NAK (001), NAK (011) and the other codes pass
  unchanged.
- Status is 2 (out of sequence) when ``e[23]`` is 0, because the response
  then names a PSN that was never sent, and 0 otherwise.
- The context is unchanged.

.. list-table:: Status codes
   :header-rows: 1

   * - ``status``
     - Meaning
   * - 0
     - rewritten, in sequence
   * - 1
     - rewritten, duplicate request
   * - 2
     - rewritten, out of sequence
   * - 3
     - slow path: unchanged, not resident or not translated

Example. The IB half holds ``epsn`` 100 and the RoCE half ``npsn`` 5000. An
IB SEND with PSN 100 leaves with PSN 5000 and status 0, and the halves then
hold 101 and 5001. A repeat of PSN 100 leaves with PSN 5000 and status 1. An
8192-byte RDMA READ request at PSN 101 with a 4096-byte MTU on both sides
leaves with PSN 5001, and the halves then hold 103 and 5003. With a 1024-byte
RoCE MTU its steps would be 2 and 8, so it would take the slow path unchanged
with status 3.

Register port
-------------

The register port runs on ``clk_reg``. A transfer starts at an edge where
``reg_req`` is high and the port is idle. The requester holds ``reg_req``,
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable until the engine raises
``reg_ack``. ``reg_ack`` is high for exactly one cycle, and ``reg_rdata`` is
valid in that cycle. ``reg_rdata`` is zero in every other cycle and after a
write. The requester must drive ``reg_req``
low in the cycle after ``reg_ack`` and may start the next transfer one cycle
later. A plain register access is acknowledged in the cycle after the edge
that starts it. A write of ``COMMAND`` is acknowledged only once the command
has completed in the core.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000 to 0x0007
     - ``STAGE0`` to ``STAGE7``
     - read/write
     - staging of a pair: ``STAGE0`` to ``STAGE3`` are IB half bits 31:0 to
       127:96, ``STAGE4`` to ``STAGE7`` the RoCE half; no reset
   * - 0x0008
     - ``COMMAND``
     - read/write
     - bits 8:0 index, bit 9 slice, bits 13:12 operation; a write starts the
       command; reads return the last value written (reset 0)
   * - 0x0010 to 0x0017
     - ``READBACK0`` to ``READBACK7``
     - read
     - the pair read by the last read command, in the layout of ``STAGE``,
       with no reset. Writes are ignored, with a normal acknowledge.
   * - 0x0018
     - ``STATUS``
     - read; bit 1 write one to clear
     - bit 0 is set while the core is busy with a command (as seen through
       the crossing). It reads 1 only while the core runs a command that the
       register side no longer waits for, that is one cut off by a register
       reset or one run again after a core reset. Bit 1 is ``RESERVED_OP``
       (from release 1.4). It is set by a write of ``COMMAND`` with
       operation 3, cleared by a write of ``STATUS`` with bit 1 set and by
       the register-side reset, and kept through a core reset. Bits 31:2
       read 0 (bits 31:1 before release 1.4).
   * - other
     -
     - read/write
     - reads return 0 and writes are ignored, with a normal acknowledge

Operations: 0 reads the pair into ``READBACK``, 1 installs the pair from
``STAGE``, 2 tears the pair down (writes both halves as zero), and 3 is
reserved and behaves as a read. From release 1.4 a write of operation 3
also sets ``STATUS`` bit 1, at the edge that starts the write, so that
software can see that it issued the reserved operation. A write of
``STATUS`` with bit 1 clear leaves the flag as it is, and a write of
``STATUS`` changes no other bit. Bits of ``COMMAND`` outside those fields read
back as written but have no effect.

A command is ordered with the descriptors of its slice: it takes one
admission slot, and descriptors admitted after it see its result, those
admitted before it do not. Between a command and descriptors that arrive
while it is pending, the order is free. A read returns the pair as left by
every descriptor admitted before it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both input links of a slice carry descriptors of one pair
     - Admitted one at a time. The order between the two links is free, and
       each link keeps its own order. Each descriptor sees the context left
       by those admitted before it. Requests in the two
       directions touch disjoint fields (``S.epsn``, ``T.npsn``), so only a
       response can see the order, through ``T.epsn`` and ``S.npsn``.
   * - Consecutive descriptors of one pair in one slice
     - Each sees the update of the one before, at any distance, with no
       stall (forwarding).
   * - Register command against traffic on the same pair
     - Ordered at admission, as above; the order against descriptors that
       wait in the input buffers while the command is pending is free.
   * - Install or teardown against descriptors in flight
     - Descriptors admitted before the command see the old pair, those after
       it the new one.
   * - Drain of a write-back entry against an update of the same pair
     - The update wins: the context always holds the newest value.
   * - Direct write of a pair that has a dirty write-back entry
     - The entry is cleared on the same edge and never overwrites the newer
       value.
   * - A register command refused for lack of a write-back entry
     - No descriptor is admitted in that slice until the command is, so a
       command is never starved.
   * - A second register access while a command runs
     - Impossible: the ``COMMAND`` write holds the port until it completes.

Resets
------

Both resets are asserted asynchronously at the port and pass a synchronizer
in their own domain, three flops for the core reset (two in releases 1.0 to
1.7) and two for the register-port reset. All flops reset synchronously. Data
registers (descriptor payloads, contexts, ``STAGE`` and ``READBACK``) have no
reset.

Core reset (``rst_core_n``). The minimum low time is 4 ``clk_core`` cycles.
It clears every descriptor in the input buffers, the pipeline, the write-back
buffer and the output queues. Input ``ready`` is low from the third
``clk_core`` edge after ``rst_core_n`` falls, and the reset reaches the logic
at the fourth, so no descriptor is taken at an edge at which the logic
behind its input is in reset. Output ``valid`` is low from the fourth edge.
Both count from a clean first synchronizer sample, and come one edge later
otherwise. They stay low until the end of the initialization sweep. A
descriptor accepted before the reset reaches the logic is cleared. In
releases 1.0 to 1.7 the reset reaches the logic at the third edge, while
input ``ready`` can still be high, and a descriptor taken at that edge is
lost.
After the synchronized reset ends, each slice writes
all 256 rows of its four memories with zeros in 256 cycles, so a core reset
tears down every pair and a read of any pair then returns zeros. Input ``ready`` rises no later than 270 cycles after the
first edge at which ``rst_core_n`` is sampled high. A descriptor accepted at
the first edge at which ready is high again is classified against the empty
context (status 3), or against the result of a command that waited for the
sweep, which is admitted first. The register side is not reset.

A ``COMMAND`` write that still waits for its acknowledge when the sweep ends
runs after the sweep, from the unchanged ``STAGE`` words. One acknowledged
between the fall of ``rst_core_n`` and the end of the sweep ran before the
reset, so the sweep clears its result (a read returns the pair as it was
before the reset). It may also run once more after the sweep, from the same
``STAGE`` words and without changing ``READBACK``. One acknowledged before
``rst_core_n`` falls does not run again. A rerun always comes before a
command that the register side starts later, because the register side waits
for the core to be idle. Software that resets the core therefore installs its
pairs again only after the sweep, and then sees its own values.

Register-port reset (``rst_reg_n``). The minimum low time is 4 ``clk_reg``
cycles. It clears the port state, ``COMMAND`` and, from release 1.4,
``STATUS`` bit 1, and ``reg_ack`` is low from
the third ``clk_reg`` edge after ``rst_reg_n`` falls until the reset ends.
The reset ends at the second ``clk_reg`` edge after ``rst_reg_n`` rises (the
third when the first synchronizer stage samples the rise late), and the port
takes its first request at the next edge. A request that the port sees while
it is in reset has no effect, and ``reg_rdata`` stays zero until the cycle of
``reg_ack``, also for a request held through the reset. In releases 1.0 to
1.7 a request seen during the reset can load ``STAGE`` and the read data,
and ``READBACK`` can load at the edge at which the reset first acts.
The core keeps running: a command that the core has already taken completes
there, and its acknowledge is discarded. A ``COMMAND`` write cut off by the
reset may or may not run in the core, and a cut read may leave ``READBACK``
as it was, so software reads the pair back or repeats the command. A command
cut off by a register reset is not run after a later core reset. After the
reset, the port holds the next write of ``COMMAND`` (no ``reg_ack``) until
the core is idle, so an old command can never acknowledge a new one. Other
accesses are answered at once. ``STAGE`` and ``READBACK`` keep their
contents.

Both resets together. Each needs its own minimum length, and ``rst_core_n``
stays low until ``rst_reg_n`` has been low for 4 ``clk_reg`` cycles. The
engine then starts as after a core reset.

Scan
----

``scan_en`` and ``scan_mode`` are low in functional mode. With ``scan_en``
high the memories are neither read nor written. With ``scan_mode`` high the
reset synchronizers are bypassed, so the reset pins act directly. Chains are
stitched after placement, 15 on ``clk_core`` (``scan_in[14:0]``) and 1 on
``clk_reg`` (``scan_in[15]``). The RTL drives ``scan_out`` low and leaves
``scan_in`` unread. In the netlist each ``scan_out`` is the end of its chain
gated by ``scan_en``, so it is low in functional mode.
