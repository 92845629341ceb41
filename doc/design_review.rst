Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second review of the
plan added five cases. The model checks of the protocol and the pipeline added one more. The table
keeps each finding, its fix and what covers it. Runs are the testbench runs named in design.json (``+test=NAME``) and the
model checks of ``make model`` (see *Model checking*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A same-index request three admissions behind another read the stale
       row, because RD did not compare with WB. Its write then undid the
       first update (and a teardown followed by a descriptor of the old
       connection was undone the same way).
     - serious
     - A request in WB while the next same-bank request is in RD always goes
       to a buffer entry, and SEL compares against dirty entries. WB feeds SEL
       (distance 2) and MOD (distance 1) directly.
     - ``hazard`` (distances 1 to 5, with install and teardown between);
       pipeline model
   * - R2
     - One link alone ran at half rate, because a one-entry input register
       with a registered ready is not ready in the cycle after a transfer.
     - serious
     - Two-entry input buffer per link, ready registered as "fewer than two
       entries after this edge".
     - ``workload`` (one link alone and both links), ``flow``
   * - R3
     - The alternating-bank rate depended on the buffer depth (67, 71 and 86
       per 100 cycles at depths 4 to 6), because every request held an entry
       until it drained.
     - serious
     - Direct write when RD uses the other bank; the arbiter reserves an
       entry only for a real conflict, so alternating traffic never uses one.
     - ``workload``; pipeline model at two entries
   * - R4
     - The first descriptor after idle was lost, and a non-empty output queue
       could send a descriptor twice, because the input and output registers
       sat behind the slice gate.
     - serious
     - Input buffers and output queues on a port branch with an
       always-enabled first gate; leaf gates from valid, ready, push and pop.
     - ``flow`` (idle gaps of 1 to 50 cycles, outputs held not ready across
       idle); netlist simulation in sign-off
   * - R5
     - Synchronous reset never reached gated flops whose enable came from
       flops behind the same gate.
     - serious
     - The synchronized reset is part of every gate enable of registers that
       have a reset.
     - four-state runs in the simulator; netlist simulation from random and
       all-ones starts in sign-off
   * - R6
     - The memories had no state after reset, so the first descriptor could
       be rewritten from a random row.
     - serious
     - Initialization sweep of 256 cycles after every core reset, ready low
       and commands held until it ends; memory enables off during scan shift.
     - ``resets`` (descriptor in the first ready cycle, and after a reset in
       mid-traffic)
   * - R7
     - A reset of one side cleared data that the other side was sampling.
     - serious
     - Staging and read-back data have no reset; a command that the core has
       seen always completes.
     - ``reg_reset_sweep``, ``core_reset_sweep`` (each reset in each cycle of
       a command), ``resets``
   * - R8
     - Clock groups would remove the bound on the crossings.
     - serious
     - No clock groups; ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` on each crossing.
     - sign-off constrained and exceptions checks; crossings check
   * - R9
     - An RDMA READ advances the expected PSN by its response count, so a
       step of one called the next request out of sequence.
     - moderate
     - The step is ``ceil(length / MTU)`` per half, from five steps computed
       in SEL and selected in MOD by the forwarded pair's MTU code.
     - ``translate`` (every MTU code, lengths 0, 1, MTU and MTU + 1, across
       the wrap); transport model
   * - R10
     - A drain and an update in place on the same edge could lose the update.
     - moderate
     - Set wins over clear. The drain rule (neither RD nor WB on the bank)
       also keeps them apart.
     - pipeline model
   * - R11
     - A clean entry could be taken again while a request still used it.
     - moderate
     - Only dirty entries are compared, in SEL. A drained entry keeps its
       data, and it can be taken again only on a later edge, after the SEL
       cycle that read it.
     - pipeline model
   * - R12
     - The context loop budget used the typical clock-to-output.
     - moderate
     - Budget recomputed at SS with an 80 ps clock slew (about 920 ps of
       library delay); SLVT allowed on the MOD registers.
     - placed timing at SS (runs/)
   * - R13
     - An early memory clock costs input setup and still needs hold buffers.
     - moderate
     - Memories clocked level with their flops; hold fixed by delay cells in
       the pin channels, about two per input budgeted.
     - FF hold report after the clock tree
   * - R14
     - The size estimate was low, and a first synthesis well under 47,000
       cells would leave no permitted knob.
     - moderate
     - Per-unit estimate in the specification. The planned size is a count
       of synthesized cells, and ``WB_DEPTH`` is set to 9, whose synthesized
       count is nearest 47,000 (specification, Size).
     - cell counts at the first synthesis and placement (runs/)
   * - R15
     - A clock pin under a macro gives 84 um of net that no buffer can break.
     - moderate
     - ``clk_core`` at the mouth of a pin channel.
     - floorplan check script (pin sides)
   * - S1
     - A direct write left an older dirty entry of the same pair, whose drain
       later overwrote the newer context (pairs X, A, B, C, X back to back on
       one bank).
     - serious
     - A direct write clears the dirty flag of the entry with the same index
       on the same edge.
     - ``hazard`` (the five-descriptor case); pipeline model
   * - S2
     - Output slots released while the slice gate was closed were lost, and
       the direction hung.
     - serious
     - The slot counters sit in the output queues, on the always-enabled port
       branch.
     - ``flow`` (eth_tx0 held not ready over seven descriptors and 50 idle
       cycles)
   * - S3
     - A register command could be starved by full-rate alternating traffic
       while every entry was in use.
     - serious
     - A command refused only for lack of an entry stops descriptor
       admission until it is admitted.
     - ``regs`` (command under full load with every entry in use); pipeline
       model
   * - S4
     - Reset in the gate enables of the unreset staging and read-back
       registers would load them while the other side samples them.
     - serious
     - Those registers have no reset, so their enables hold none.
     - ``reg_reset_sweep``, ``core_reset_sweep``
   * - S5
     - After a register-port reset, a new command could be overwritten and
       acknowledged by an old one still running in the core.
     - serious
     - The core's busy level crosses to the register side, which holds a new
       command until busy and acknowledge are both low.
     - ``reg_reset_sweep``
   * - P1
     - Reading the staging register straight into the pipeline through the
       arbiter's multiplexer makes a crossing whose select depends on
       descriptor traffic, not on a synchronizer alone.
     - moderate
     - The core copies the command into its own register, enabled only by
       the synchronized request, and the register side copies the read-back
       pair when its synchronized acknowledge rises.
     - sign-off crossings check
   * - P2
     - A core reset while the acknowledge is high but not yet seen by the
       register side drops the acknowledge, and the request is still high
       when the core leaves reset.
     - moderate
     - Stated in the interface: such a command runs again after the sweep,
       from the unchanged staging words, only if the register side still
       holds its request as the core leaves reset.
     - ``core_reset_sweep``
   * - M1
     - An RDMA READ between two halves with different MTUs advanced them by
       different steps (1 and 2 in the model), which moved their PSN offset.
       A SEND retransmitted after the READ was then sent with the READ's
       RoCE PSN (transport model counterexample, six steps).
     - serious
     - A READ whose steps differ takes the slow path with status 3 and
       leaves the pair unchanged, so the offset stays fixed while the
       connection runs. MOD selects a step-equality bit precomputed in SEL.
     - ``translate`` (every MTU code pair); transport model with different
       MTUs
   * - P3
     - The router's clock layer range leaves out every net that reaches a
       clock-gate clock pin, so 501 of 1,299 clock nets above the leaf level
       had wire below M5 (run r03, clock-layer report).
     - serious
     - The routing step gives each clock net above the leaf level the trunk
       layers one by one.
     - clock-layer report (``make clock-layer-report``)
   * - P4
     - In shift mode a register-port request held low by case analysis kept
       the staging registers' clock gates closed, so chain 15 had no clocked
       start and its shift paths were untimed (run r03).
     - moderate
     - The functional inputs get a zero delay and a false path in shift
       mode instead of case analysis.
     - sign-off constrained check; scan shift simulation with random
       functional inputs
   * - P5
     - On the stitched netlist each ``scan_out`` followed the last flop of
       its chain in functional mode, where the RTL holds it low.
     - minor
     - Each ``scan_out`` is gated by ``scan_en``.
     - from release 1.8, the testbench's ``scan_out`` check, which runs in
       every test on the RTL and in sign-off's netlist simulation, and
       fails on a netlist without one chain's gate (``make
       scan-out-netlist``); releases before 1.8 have no check of it
   * - P6
     - An empty input-buffer entry and an empty output head loaded the link
       data at every edge, so 216 leaf clock gates stayed open at idle and
       idle power came to 17.7% of full load against 15% (run r05).
     - moderate
     - An entry loads only when it takes a descriptor.
     - idle-power report (``make idle-power``): 12.0%
   * - P7
     - Timing repair split the net of ``ib_rx1_valid`` between its slew
       buffer and a gate, so a port met logic with no buffer (run r05).
     - minor
     - The ECO stage gives every signal input that drives anything but
       buffers or inverters a buffer of its own.
     - sign-off electrical check (run r06)

Review of the signed-off depth-4 block
--------------------------------------

The block signed off at ``WB_DEPTH`` 4 (run r06) was read again as a
hand-off, and five findings came back. Each is kept below with what it came
to.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The planned 47,000 is a count of synthesized cells, but depth 4 was
       chosen by placed cells. It synthesized to 39,096 cells, 17% under,
       and cut the same-bank burst from 13 to 9.
     - serious
     - ``WB_DEPTH`` 9, whose synthesized count (47,660) is nearest 47,000
       among the synthesized candidates 8, 9 and 10 (run r07). The placed
       count is given apart (specification, Size).
     - burst bar ``WB_DEPTH`` + 3 = 12 in ``workload``
   * - H2
     - Placement timing was not understood: +113.6 ps at depth 8 (r01) and
       -156.2 ps at depth 4 in the r04 flow.
     - moderate
     - The r04 figure came from the clock-gate test enables joined to
       ``scan_en`` before global placement, moved after it since r05. At
       depth 9 the port paths still missed by 134.1 ps because the placer
       pulled link units across the die (run r08). Fences along the pin
       edges bring placement to +3.9 ps (run r09). The worst internal path
       is the write-back lookup into MOD, which closes at placement, so the
       RTL is unchanged.
     - floorplan check (``link_units``); placement timing in ``make
       flow-ci``
   * - H3
     - Run records did not explain the moves between runs.
     - minor
     - A record that compares runs gives the worst paths of both.
     - records r08 and r10 onwards
   * - H4
     - The tree was the tree builder's own, set only by a wire estimate and
       its arguments, with 329 ps of insertion delay at TT and no designed
       top. The memories were said to be clocked 25 to 40 ps late, with no
       reason.
     - serious
     - The clock step places a centre buffer in the central band and each
       branch gate at the band's point nearest its loads, and sizes every
       clock gate; the tree builder works below them. Insertion delay at SS
       fell from 317.6 to 258.9 ps, skew from 39.1 to 30.4 ps and port skew
       from 20.3 to 10.6 ps (runs r10 and r11). The memories' lateness was
       their late arrival set against the flops' midway mean, that is the
       derates; measured like flops they are 3 to 8 ps after the mean.
     - clock-tree report (``make clock-tree-report``); sign-off clocks
       check; specification, Clock tree
   * - H5
     - A control mutant that holds the slice gate open survived, because no
       rule said when the slice clock must stop.
     - moderate
     - The specification bounds the slice clock to 24 cycles after the last
       activity, and the testbench counts the clock edges at the memories.
     - every bench run; control mutants 20 of 20


Review of release 1.0, and the change of release 1.1
----------------------------------------------------

Release 1.0 was read again after its release, and a change request came
with it. The change sends the reserved opcode 0x15 to the slow path
(specification, *Release 1.1*). It moves one code from one existing class
to another in the RD decode and adds no state, stage, port, register or
memory access, so it does not touch the architecture and the plan was not
reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - The README said that a tag marks the release commit, but a fresh
       clone has no tag.
     - minor
     - The README and the release records name each release's commit and
       claim no tag.
     - README, *Releases*
   * - V2
     - The block overview of the specification gave the planned size as
       placed cells, while its *Size* section and the limits count
       synthesized cells.
     - minor
     - The overview now says synthesized cells.
     - specification, *Block overview*
   * - V3
     - A clean checkout of the release commit, built without the locked
       files, was to be shown to give the release figures again.
     - none
     - It did, with exit 0 and SIGNOFF PASS, so nothing was changed.
     - run r15 repeats it for release 1.1
   * - V4
     - Opcode 0x15 is reserved in the reliable-connection transport, yet
       release 1.0 translated it as a step-1 request and let it move
       ``S.epsn`` and ``T.npsn``.
     - moderate
     - It takes the slow path in release 1.1, by an ECO on the routed
       release 1.0 layout.
     - ``reserved_opcode`` and the random runs of the patched testbench;
       sign-off of release 1.1 (runs r14 and r15)

Review of release 1.1, and the plan of release 1.2
--------------------------------------------------

Release 1.1 was read again after its release (S1 to S3). Release 1.2 lays the
release 1.1 function out again for power and area (specification, *Release
1.2*), and its plan was read against the requirements before the committed
flow was built, by a reviewer who had no part in it (W1 to W5). The plan
then gained gates for the free-running ingress payloads, which change the
clock structure, and that change was reviewed on its own (P rows).
The spare plan of release 1.3 was written before the first run of its
stage and read against the requirements by a reviewer who had no part in
it, while that first trial ran (X rows). The findings of the review of
release 1.2 are the U rows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ECO script, the RTL patch, the model patches, the frozen table
       and its goals, the README and the release 1.1 record were read.
     - none
     - Nothing to fix.
     - run r14, release run of release 1.1
   * - S2
     - Only 280 of the 418 design-rule windows of the shipping layout had
       ever been drawn, while a block is handed off with the deck run over
       the whole die.
     - moderate
     - Further draws of the drc check with their own seeds on the layouts
       of release 1.1 and release 1.2, and ``scripts/drc_coverage.py``,
       which lists the draw that first covered each window and fails on
       any window not drawn.
     - runs/drc_coverage_1.1.rst, runs/drc_coverage_1.2.rst
   * - S3
     - The clock-tree report covered the functional mode alone, while the
       worst hold paths of the block are in scan shift.
     - moderate
     - The report runs in scan shift too, with the skew of every link of
       the scan chains.
     - runs/clock_tree_shift_1.1.rst; ``make clock-tree-report``
   * - W1
     - The plan booked the setup cost of RVT flops to the worst path of
       release 1.1, which starts at the input ``eth_rx1_valid`` and has no
       launching flop. RVT costs the context loop more: with every flop in
       RVT, ``wb_roce[10]`` to ``wb_roce[83]`` read 35.5 ps at SS against
       116.2 ps.
     - moderate
     - The recoveries keep 12 ps (global routes) and 20 ps (routed wires)
       of setup slack, and the routed setup repair mends what falls short.
       Setup at SS is read at sign-off with the context-loop and port
       paths.
     - run r17 (setup at SS)
   * - W2
     - The changes of the plan brought idle to about 3.47 mW, short of the
       3.464 mW target, and left the full-load cut to the recovery with no
       estimate.
     - moderate
     - The ingress payloads, 800 flops that ran free at idle, get clock
       gates of their own (trial H). The trials were priced with ``make
       power-groups``.
     - runs r16 and r17, idle-power and power-groups reports
   * - W3
     - LVT tree buffers raised the slew on a trunk net into 14 gates from
       69.3 to 77.3 ps at SS, 2.7 ps under the grade's 80 ps, and the
       routed repair does not repair clock nets.
     - moderate
     - The tree stays SLVT. Trial D also showed LVT buffers raising idle
       power.
     - run r16 (trial D); clock transition in the end-of-life report of
       run r17
   * - W4
     - The sign-off goal ``power_mw`` below 93.9997 mW passes a saving of
       0.01 mW, because the figure holds 59.6 mW of memories.
     - moderate
     - A second goal holds the standard-cell share of the sign-off power
       (``power_mw`` less ``macro_power_mw``) to 90% of release 1.1's
       34.405 mW. The 10% cuts on the report's full-load and idle windows
       are held by the idle-power report's figures in the record.
     - release 1.2 configuration, run r17
   * - W5
     - The plan said hold is repaired on the global routes, while the flow
       leaves the global-route repair out.
     - minor
     - The specification's outcome states the flow as built: hold repaired
       behind the tree where it misses, and on the routed wires to 12 ps.
     - specification, *Release 1.2*
   * - P1
     - In trial I the enable's inverter and NAND had the names of their
       nets, which left both nets without parasitics, and the power reports
       priced them without wires.
     - minor
     - The cells are named apart, and the power reports fail on any
       driver with partial parasitics.
     - sign-off parasitics check, run r17
   * - P2
     - The 70 payload gates are cells of the layout, not of the RTL behind
       ``qpx_clock_gate``, so the RTL testbench, coverage and mutants never
       see them.
     - moderate
     - They are stated in the specification with their enables, proved as
       enables by the equivalence checks, and exercised by the scan shift
       simulation and the gate-level runs of sign-off. A later RTL release
       should move them into ``qpx_ingress_buffer``.
     - sign-off equiv, rtl and gatesim, run r17; open for the RTL
   * - P3
     - The hook makes the gates as ICGx1, and only the leaf-gate swap of
       the tree set-up that follows makes them ICGx3. Reordered, an ICGx1
       would drive twelve flops.
     - minor
     - The hook says so where it makes them. Making them ICGx3 directly
       would move cells, and was left for a later layout.
     - clock-tree report, slew lines
   * - P4
     - Trial I's idle-power report ended in an error, written while its
       script was being edited.
     - minor
     - The figures come from the report on the release build.
     - ``make release-1.2-reports``, run r17

   * - X1
     - A fix that hangs a new flop on the spare clock gate left the gate's
       test enable on the tie. In scan shift its enable is low, so the flop
       gets no clock edge and its chain shifts a constant.
     - serious
     - The plan wires the spare gate's test enable to the nearest branch
       of ``scan_en`` in any fix that uses it, as every leaf gate has.
     - specification, *Release 1.3*; not rehearsed (X6)
   * - X2
     - The plan hung the spare gate on a leaf net, behind a leaf gate, so
       the spare flop sat two gates deep. Its scan link would be launched
       about 21 ps earlier at FF, against +9.1 ps of shift hold, and a
       metal-only fix cannot add a hold buffer.
     - serious
     - The spare gate's clock comes from the net that feeds the leaf
       gates, routed on M5 to M7 with the clock-layer report run again. A
       chain is cut only between two flops of the gate that clocks the
       spare, and a link that misses hold takes the group's BUFx2.
     - specification, *Release 1.3*; not rehearsed (X6)
   * - X3
     - The fix cost of about 60 ps counted wire only. A four-gate fix in
       the slow-path decision at the full radius costs about 175 ps
       against 159.1 ps of slack, and in translate the strong buffer alone
       costs more than the 32.7 ps there.
     - moderate
     - The plan budgets each gate in series on top of the wire and states
       which fixes each unit can take by metal only. A fix that adds a
       level on the worst path of output formatting, translate or the
       context loop needs new base masks.
     - unit slack, run r18
   * - X4
     - The unit slacks (translate 32.7 ps) lie below the block's signed-off
       worst slack of +43.4 ps on the same layout, so they do not come
       from sign-off's timing.
     - moderate
     - They come from the flow's extraction, which reads the worst path
       10.7 ps low, and the plan says so. Sign-off decides each fix on its
       own wires.
     - unit slack, run r18
   * - X5
     - With a grid point at the core centre, the outer grid lines would lie
       11.75 um from the west and east edges, and an edge cell 19.75 um
       from a group, over R.
     - moderate
     - The plan fixes 12 columns and 14 lines with the outer lines 3.75 um
       and 3.45 um from the edges, and the spare report measures every
       placed cell.
     - spare report, run r19
   * - X6
     - The rehearsal swaps one gate and runs the logic and timing checks
       only, so a fix with a spare flop, the spare gate, a chain cut or a
       clock net, and the design rules of the new wiring, are not tried.
     - moderate
     - Stated in the plan. A flop fix is left to the first real one.
     - open
   * - X7
     - The tie-high example said that an OAI22 with one input of each pair
       at 1 is a NOR2. It is a constant 0.
     - minor
     - One input of one pair at 1 gives a NOR2 of the other pair.
     - specification, *Release 1.3*
   * - X8
     - The tie split was given as 16 and 13 inputs. It is 18 and 11.
     - minor
     - Corrected, with the load of each net.
     - specification, *Release 1.3*
   * - X9
     - Taking the fill out and putting it back would show in a placement
       comparison as removed and moved cells.
     - minor
     - Sign-off leaves filler cells out of the placement comparison and
       its counts, as in the release 1.1 ECO.
     - sign-off frozen, runs r14 and r19
   * - U1
     - The drc check drew 84 of the 418 windows of release 1.2, the layout
       that shipped.
     - moderate
     - Release 1.3 replaces it, and its layout was drawn 40 times, which
       covered 337 of 418 windows. The rule of five draws in a row without
       a new window was not reached, so 81 windows stay undrawn. Release
       1.2 keeps its default draw.
     - design-rule coverage of release 1.3, run r20; open
   * - U2
     - ``make signoff`` with every release had not been run from a clean
       checkout; the claim rested on its parts.
     - moderate
     - It ran once from a clean checkout on an empty build folder with the
       four releases.
     - run r21
   * - U3
     - No release held a spare cell, so a fix after the base masks are
       made needs new base masks.
     - moderate
     - Release 1.3 holds 138 groups of spares.
     - spare report and rehearsal, runs r19 and r22
   * - U4
     - The 70 payload clock gates of release 1.2 are made by a layout
       hook, not by the RTL, so the RTL testbench, coverage and mutants do
       not see them (P2).
     - moderate
     - Release 1.3 makes no RTL change, so it stays as P2 has it.
     - open

Review of release 1.3, and the fix plan of release 1.4
------------------------------------------------------

Release 1.3 was read again after its release (V1 to V5, numbered within
this section). The fix plan of release 1.4 was written into the
specification before the first layout run and read against the
requirements and the spare plan's findings X1 to X9 by a reviewer who had
no part in it, from 03:25 to 03:34 on the day of the fix, before the stage
first ran at 03:41 (Y1 to Y13). The plan in the specification is the
revised one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - The rehearsal swapped a buffer and an inverter, so a fix with a
       spare flop, a clock connection, a scan chain cut, or design rules on
       new wiring was untried (X6).
     - moderate
     - Release 1.4 is that fix: a spare flop on a clock net, a chain cut,
       thirteen spare gates and their wiring, with the design rules of the
       new windows drawn.
     - runs r25 to r27
   * - V2
     - In the rehearsal's routing session the held clock nets lost their
       wider spacing rule, so new wires kept only the default spacing from
       them.
     - moderate
     - Blockages on M2 to M4 reach the rule's extra spacing out from every
       held shape of a net with the rule, and the spacing of every new
       shape to those nets is measured after the splice. Without the
       blockages the measure found 10 places below the rule.
     - ``def_splice.py spacing``, runs r24 and r25
   * - V3
     - Release 1.3's layout has 40 draws covering 337 of 418 windows, and
       81 windows stay undrawn (U1).
     - moderate
     - The windows that hold a changed shape of release 1.4 are drawn. The
       rest of the die stays as U1 has it.
     - run r27; open for the die
   * - V4
     - The spare plan's reviewer read it while the first stage trial ran,
       not before it.
     - minor
     - The fix plan was read before the stage first ran.
     - this section
   * - V5
     - Goals are not judged under ``--only``, so the rehearsal's six
       rerouted nets were read from the figures and not held to a bound.
     - minor
     - Release 1.4's release run judges its goals, the 36 rerouted nets
       among them.
     - run r26
   * - Y1
     - Seven of the existing nets that the fix taps reach M5 to M7, so
       routing them again in full would change six masks more than the
       plan named. Rerouting the clock net in full would move all its
       sinks.
     - serious
     - Existing nets keep their wiring, and only the new pins are routed to
       it. Drops to lost pins go on M1 to M4 alone. The read multiplexer
       is the OAI22 of group 43, beside the old inverter, and takes over
       the route of ``_0501_``. The stage and sign-off's frozen check fail
       on a change on any other mask.
     - ``def_splice.py compare``, sign-off frozen, runs r25 and r26
   * - Y2
     - Drawing held clock wires wider breaks the width table and the wide
       spacing rules and covers neighbouring pins.
     - moderate
     - Blockages instead of wider wires (V2).
     - run r24
   * - Y3
     - The spacing measure had to cover vias and be seen to fail, and the
       windows over the edit had to be drawn.
     - moderate
     - The measure covers wires, patches and the metal of vias of every new
       shape. It failed on the layout routed without blockages. The windows
       of the changed shapes are drawn by seeds chosen from release 1.3's
       draws, and LVS runs in the release run.
     - runs r24, r26 and r27
   * - Y4
     - The clock net is a third way beside the two of release 1.3, not the
       job's "net that feeds the leaf gates", and two reasons given were
       wrong.
     - moderate
     - The specification states the third way, corrects the reasons and
       gives the one that rules out the trunk net. The clock-layer report
       shows the same 499 trunk nets on M5 to M7.
     - specification, *Release 1.4*; clock-layer report, run r25
   * - Y5
     - The chain table, the shift simulation and the integration notes
       would keep the old chain, and the hold buffer would add a net.
     - moderate
     - ``scripts/trace_chains.tcl`` writes the chain table from the layout,
       and the shift simulation and the notes follow it. The bound is 36,
       or 37 with the buffer, which no link needed.
     - scan shift and chain trace, run r25
   * - Y6
     - Two figures cited run r23, which had no record.
     - minor
     - Run r23 is recorded.
     - runs/release_1.4.rst
   * - Y7
     - No testbench patch, and the interface still showed ``STATUS`` as
       read-only.
     - moderate
     - The interface gives bit 1, and the testbench patch adds the model,
       the directed run and random traffic. The new run fails on release
       1.3's function, and 30 of 31 hand-made mutants fail a run. The one
       left swaps the priority of set and clear, which decode different
       addresses and can never meet.
     - testbench runs, run r25; sign-off mutants, run r26
   * - Y8
     - No register pairing for the proof, no configuration, and the tree
       comparison needs an exception.
     - moderate
     - ``signoff/qpx_engine_r14.toml`` excepts the spare flop from the
       tree comparison with its reason. Sign-off's equivalence pairs the
       renamed register unaided. The project's own proof takes the stages
       of the patched synthesis.
     - sign-off equiv and rtl, runs r25 and r26
   * - Y9
     - The standard-cell power bound of 30.96 mW is not 0.1% above release
       1.3's 30.498 mW.
     - minor
     - The bound is the one the job sets. The total power bound of 0.1%
       binds first, since the macros' power does not change.
     - goals, run r26
   * - Y10
     - The labels of the address terms were wrong.
     - minor
     - Corrected.
     - specification, *Release 1.4*
   * - Y11
     - The gated-flop count, the clock net's sinks and their spread were
       off.
     - minor
     - Corrected: 15,602 of 15,758 gated, nine sinks within 6.2 um.
     - idle-power report, run r25
   * - Y12
     - The spacing finding was cited as V2 while the review's V2 was
       another row, and release 1.4 had no review rows.
     - minor
     - This section holds them, with its ids counted within it.
     - this section
   * - Y13
     - The spare coverage after the fix was not stated.
     - minor
     - The spare report counts used spares apart and lists the cells that
       only a used spare kept within R.
     - spare report, run r25


Review of release 1.4, and the plan of release 1.5
---------------------------------------------------

Release 1.4 was read again after its release (W1 to W7). The plan of
release 1.5, that is the specification's *Release 1.5* section with the
trial's figures, the two RTL patches of ``grade_1ghz``, the constraint
generator with the constraints it writes, the grade's flow configuration
and its sign-off configuration with the locked limits, was read against
the job's requirements of the 1 GHz grade, the project's requirements and
the specification's *Slice pipeline*, *Forwarding* and *Write-back*
sections, from 13:28 to 13:32, before the first run of the grade's flow at
13:33 (run r31). That reading found Z1 to Z15. The plan in the
specification is the revised one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W1
     - After release 1.4's fix, NAND2, AOI22 and OAI22 spares left 159,
       213 and 206 cells beyond R = 18 um, up to 23.3 um, around the
       register port.
     - moderate
     - Release 1.5 uses no spare, and its spare report gives every kind
       within R (16.96 um at worst). Release 1.4 keeps the listed cells.
     - spare report, run r32
   * - W2
     - Seven of release 1.4's nine changed windows were drawn once, and
       the die stays at 337 of 418 windows.
     - moderate
     - Release 1.5's layout was drawn nine times (the default draw and
       seeds 1 to 8), every draw passing, for 269 of 418 windows. The
       stopping rule was not reached, since the eighth seed still added 8
       windows, and the session ended the draws there.
     - drc draws, run r34; open
   * - W3
     - On a sample of 2,988 nets of release 1.3, 223 places lay below the
       clock tree's spacing rule at M2 pin access.
     - moderate
     - ``scripts/clock_spacing.py`` measures every shape of every tree net
       against all other metal on its layer. On release 1.5 it finds
       5,576 places, every one on a piece that the router tapers to the
       default spacing where it reaches a pin (5,575) or on one tapered
       trunk via 62 nm from a supply stripe on M7 against 64 nm. The
       router's taper is the cause. The flow was not changed to route
       without it, so these kinds are listed with their reason, and any
       other place fails. Releases 1.2 and 1.4 have 5,468 and 5,473 places of the
       same kinds.
     - ``make clock-spacing``, run r32; listed
   * - W4
     - Hold at FF in ``func`` had +8.7 ps in release 1.4.
     - moderate
     - The plan keeps release 1.2's hold recipe with RVT flops. Release
       1.5 has +10.4 ps at FF with 1,466 hold buffers (0.213 mW), within
       the budget of 2,196.
     - slack and power groups, run r32
   * - W5
     - The review section of release 1.4 described its reader rather than
       what was read.
     - minor
     - This section names what was read, against what, and before which
       run.
     - this section
   * - W6
     - ``tools/bench.mk`` did not run the ``reserved_op_flag`` test.
     - minor
     - The bench takes its runs and sources from the design description
       it is given, so a patched copy runs every test: 12 of 12 for
       releases 1.4 and 1.5.
     - ``make release-1.5-bench``, CI
   * - W7
     - ``scripts/unit_slack.tcl`` found no timed path into the ingress
       buffers and output queues.
     - moderate
     - The timer passes no rising edge through a clock gate whose enable a
       tie cell holds at 1. The script disconnects those enables in its
       own session, and all nine units are timed: on release 1.2 the link
       units read +60.0 and +99.2 ps and the other seven keep run r18's
       figures.
     - ``make unit-slack``, runs r30 and r32
   * - Z1
     - The look-up moves the MTU decode and the step multiplexer rather
       than removing them, and the plan gave no estimate of the new path
       or of the new loop.
     - moderate
     - The plan estimates both. On the final layout the look-up ends at
       +53.5 ps and the loop at +15.1 ps with the flow's extraction.
     - runs r31 and r32
   * - Z2
     - The trial's text put the -2.5 ps end in the context loop, the table
       put it under another unit, and 115 + 460 did not make 708 ps.
     - moderate
     - Corrected: the three worst ends are in the loop and one end of the
       slow-path decision misses by 2.5 ps; the path reaches the adders at
       708 ps after 590 ps of decode, multiplexer and first carry levels.
     - specification, *Release 1.5*
   * - Z3
     - No record of the trial existed.
     - moderate
     - Run r30 in the release record.
     - run r30
   * - Z4
     - The plan did not say why 70 hook gates become 80 RTL gates, nor the
       slew of a gate into 16 flops, nor whether synthesis adds a second
       gate level.
     - moderate
     - The plan gives the grouping and the expected slew. The layout's
       clock slew is 65.4 ps at most at SS against 80 ps, and 99.0% of
       flops are behind a live gate, as in release 1.4.
     - clock-tree and idle-power reports, run r32
   * - Z5
     - The valid pin's path to the 20 gate enables had no budget.
     - moderate
     - The plan budgets it at about 335 ps. The Ethernet input paths read
       +87.6 ps at placement and the worst port path at sign-off is
       +24.8 ps on an IB input.
     - runs r31 and r32
   * - Z6
     - ``in_ready`` now drives the ready pin and 320 load enables, with no
       output budget given.
     - moderate
     - The plan gives 375 ps and a rule to copy the flop if the pin's path
       comes within 20 ps. It read +39.0 ps at placement, so no copy was
       made, and the port paths pass sign-off.
     - runs r31 and r32
   * - Z7
     - No test is named for a READ at d = 1 whose halves have different
       MTUs.
     - moderate
     - The locked testbench stays as it is. A probe counted the case in
       every run: the ``translate`` run forwards 3,550 requests at d = 1 in
       each slice, 884 of them with different steps for the two halves, and
       ``hazard`` and both random runs reach it too. Two faults put into a
       copy of the new logic (the forwarded step equality held at 1, and
       the IB step looked up for MTU code 0 alone) each fail ``translate``
       and ``hazard``. Swapping the two forwarded steps is invisible, since
       a READ with different steps never advances, and equal steps are the
       same value.
     - probe, run r37
   * - Z8
     - The hold budget was misstated as 2,169 instead of twice 1,098.
     - minor
     - Corrected to 2,196, with an expected count of about 1,500; the
       layout has 1,466.
     - power groups, run r32
   * - Z9
     - The shift mode's constraints change, against the job's wish, and
       the plan did not say so.
     - minor
     - The plan states it and why: the limits bound every
       ``set_max_delay`` to 1.000 ns, and shift mode's two crossing
       bounds are one core period.
     - specification, *Release 1.5*
   * - Z10
     - The port plan had no placement rule for the link flops, and it gave
       the register port's outside delay as its budget in the block.
     - moderate
     - The plan keeps the link flops within 10 um of their edge and gives
       5.965 ns for the register port.
     - port-path report, run r31
   * - Z11
     - The power estimate had no idle figure, leakage, hold or IR-drop
       estimate.
     - moderate
     - Added to the plan. The layout has 3.090 mW idle, 0.213 mW in hold
       buffers and 38.183 mW at full load.
     - power groups and sign-off power, runs r32 and r33
   * - Z12
     - A comment of the payload patch did not hold when the scan enable
       opens the gates.
     - minor
     - Reworded.
     - ``grade_1ghz/payload_gates.patch``
   * - Z13
     - The floorplan script still runs release 1.0's size checks on the
       outline that the netlist would give.
     - minor
     - The plan says why that is harmless: the imposed core is the larger.
       The grade's script checks the die against release 1.4's.
     - ``flow_1.5/floorplan.tcl``
   * - Z14
     - The same-bank burst rate was assumed, not measured.
     - minor
     - The bench measures it: 14 descriptors, as in release 1.4.
     - bench, run r32
   * - Z15
     - W1 and W3 were only restated, and the CI time was not estimated.
     - minor
     - The plan gives both, and the CI time is in the tools README.
     - specification, *Release 1.5*; CI

Review of release 1.5, and the plan of release 1.6
---------------------------------------------------

Release 1.5 was read again after its release (T1 to T5). The plan of
release 1.6, that is the specification's *Release 1.6* section with the
trial's figures, the memory patch and model, the derivative's flow folder
(configuration, floorplan, power grid, link-region hook and make file),
the abstract comparison script and the sign-off configuration with the
locked limits, was read against the job's requirements of the derivative,
the project's requirements, the kit's LEF and Liberty of the new memory,
and the design-review rows Z1, Z7, W2 and W3, from 20:50 to 21:06, before
the first run of the derivative's flow at 21:16 (run r39). The reading ran
no flow. It found Q1 to Q12, and the plan in the specification is the
revised one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The word-map target had no recipe, so CI would count it as passed
       without running anything.
     - serious
     - ``make release-1.6-word-map`` runs the unit test in both
       simulators. It fails with the halves swapped (1,136 errors) and
       with a bit moved (181 errors).
     - word-map test, run r44; CI
   * - Q2
     - The plan budgeted the ready inputs at about 150 ps, where release
       1.5's paths used about 470 of 495 ps (IB) and 349 of 375 ps
       (Ethernet).
     - serious
     - The plan splits release 1.5's routed paths: IB 365 ps of logic
       (pin and hold cell 53, input buffer 25, five levels of queue state
       251, hold cell at the flop 48), Ethernet 248 ps. The state logic
       dominates, and the budget keeps release 1.5's slack.
     - specification, *Release 1.6*; port paths, run r42
   * - Q3
     - Nothing enforced the port-flop strips or the 10 um rule, and the
       port-path report passed with flops 14.5 and 15.2 um in.
     - serious
     - The link-region hook fails on a port flop outside its link region
       and prints each strip's fill (23%). ``make port-slack`` measures
       every port flop and fails beyond ``PORT_EDGE_MAX_UM`` (10 um for
       release 1.6); on the trial it failed at 13.9 and 15.2 um.
     - port-path report, runs r38, r39 and r42
   * - Q4
     - A comment of the flow configuration said that both plans had been
       judged and one chosen, before either had run.
     - serious
     - The comment was removed. The choice stands in the release's make
       file, written after runs r39 and r40.
     - ``flow_1.6/release.mk``
   * - Q5
     - The plan had the clock's root run 85 um north over a memory,
       where the trial ran it 25 um east on M6 below the memory, and gave
       no clock figures.
     - minor
     - The plan describes the trial's root and gives its latency and skew
       beside release 1.5's.
     - specification, *Release 1.6*; clock tree report, run r42
   * - Q6
     - The hold plan rested on input counts alone, near the budget of
       2,196 if each input took two cells.
     - minor
     - The plan says so, and the record counts the hold cells of release
       1.6 against the budget.
     - power groups, run r42
   * - Q7
     - The unit table mixed bases, dropped the means and named no read
       path into SEL.
     - minor
     - Each column's basis is given, the means are back, and the read
       data's ends are named.
     - specification, *Release 1.6*
   * - Q8
     - The strap count over a memory was given for both nets together.
     - minor
     - Corrected to about 12 of each net, with the corner voltage of the
       drop estimate.
     - specification, *Release 1.6*
   * - Q9
     - The model enrolls both halves of its word, so the testbench's edge
       totals are twice the real pins' edges.
     - minor
     - Stated in the specification and the integration notes. No test
       asserts that the two entries of a macro count the same edges.
     - listed
   * - Q10
     - The spare argument measured distance to a row, not to a spare.
     - minor
     - Rewritten. The spare report measures R from every cell to each
       kind and fails beyond it.
     - spare report, run r42
   * - Q11
     - Pins were copied from a rebuilt floorplan DEF rather than the
       frozen start, with no check after placing, and the abstract
       comparison skipped lines it could not read.
     - minor
     - The floorplan copies the pins from release 1.5's final DEF and
       fails if a pin's layer or shape differs after placing. The
       comparison fails on an unread line or a missing obstruction, and
       was seen to fail on a moved pin shape, a changed size and an
       unknown statement.
     - ``flow_1.6/floorplan.tcl``, ``scripts/compare_abstracts.py``;
       sign-off frozen check, run r42
   * - Q12
     - The plan left out T1 to T4, a rule to choose the floorplan and a
       floorplan check in CI.
     - minor
     - Added. CI runs no floorplan check of release 1.6; its floorplan
       script checks outline, pins and memories on every run.
     - specification, *Release 1.6*
   * - T1
     - The clean ``make signoff`` of release 1.5 (run r35) has no exit code
       and no total time, since its reports and views were still running
       at the landing.
     - moderate
     - Not met again. Release 1.6's clean run of ``make signoff`` rebuilt
       the seven layouts to their checksums and gave seven SIGNOFF PASS,
       but its reports and views were still running at the landing (on
       release 1.4's), so its exit code and total time are not recorded.
       The target needs about 4 h 30 min, and it started only after the
       layout and record run.
     - clean run, run r45; open
   * - T2
     - Release 1.5's layout has nine design-rule draws over 269 of 418
       windows, and the stopping rule was not reached.
     - moderate
     - Release 1.5's draws went on with seeds 9 to 14, all passing, for 303
       of 418 windows. Release 1.6's draws started from its first closed
       layout, and seeds 1 to 18 pass and cover 296 windows with the
       default draw. Neither reached the stopping rule (run r43,
       ``runs/drc_coverage_1.5.txt`` and ``runs/drc_coverage_1.6.txt``).
     - drc draws, run r43; open
   * - T3
     - The READ at d = 1 with different MTUs had no named test, only a
       probe (Z7).
     - moderate
     - ``read_steps`` in ``pair_word/read_steps_test.patch`` counts that case
       in each slice (1,232 READs with the IB step larger and 1,224 with it
       smaller, in the simulator) and fails without it. It passes on
       release 1.5's and 1.6's RTL in both simulators and fails on both
       faults of run r37. It runs inside ``translate``, since sign-off's
       bench takes twelve runs at most.
     - ``make release-1.6-bench``, ``make release-1.6-t3-on-1.5``, run r44
   * - T4
     - One trunk via of release 1.5 lies 62 nm from a supply stripe on M7,
       against 64 nm, and was listed with the pin tapers.
     - moderate
     - Not fixed. Release 1.6 has four trunk places below the rule, all
       vias that the router tapered: two M6 to M7 vias of leaf nets 62 nm
       from the M7 pads of supply via stacks (1.1 and 5.7 um from their
       own pins), the root's via at the clock's block pin (58 nm against
       64), and a gate output's M5 via 0.23 um from its cell pin (24 nm
       against 48). The measure lists them as kinds of their own, beside
       6,362 places on the pieces that the router tapers at pins. The
       router's taper of the rule on vias near pins and near supply pads
       is the cause. No router setting or rerouting of these nets was
       tried in this release.
     - ``make clock-spacing``, run r42; open
   * - T5
     - Release 1.5's worst setup paths are the ready inputs into the
       output queues (+24.8 ps IB, +26.2 ps Ethernet).
     - moderate
     - Every port flop lies within 10 um of its edge (9.1 um at worst),
       and the port-path report fails beyond that. The Ethernet ready
       input is now the worst path, at +12.1 ps at sign-off, below the
       plan's +15 ps; the queue's state logic, not the wire, sets it.
     - port-path report, sign-off slack, run r42

Review of release 1.6, and the plan of release 1.7
--------------------------------------------------

Release 1.6 was read again after its release (K1 to K5). The plan of
release 1.7, that is the specification's *Release 1.7* section with the
trial's and the three memory plans' figures, the release's flow folder
(configuration, floorplan and make file), the sign-off configuration with
the locked limits, the outline report, the ``--order`` mode of the abstract
comparison and the memory paths of the unit-slack report, was read against
the job's requirements of the landscape site, the project's requirements,
the kit's LEF of the memory and the design-review rows Q1 to Q12 and T1 to
T5, from 04:45 to 05:00, before the first run of the release's flow at
05:04 (run r50). The reading ran the abstract comparison on release 1.6's
and 1.5's abstracts and on a copy with two pins swapped, and no flow. It
found R1 to R13, and the plan in the specification is the revised one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - In the sign-off target the step timer stood between ``env
       QPX_GRADE=...`` and the command, so the grade reached only the
       timer's folder command and every sign-off run would have read the
       shared grade.
     - serious
     - The timer comes first and ``env`` sets the grade for the sign-off
       command itself.
     - ``scripts/reports.mk``; clean run, run r53
   * - R2
     - The plan compared release 1.6's placed Ethernet input with its
       routed worst path, and missed that the input fell 28 ps from
       placement (+40.2 ps) to sign-off (+12.1 ps), which would take the
       trial's +23.5 ps below the mark.
     - serious
     - The table gives both bases. ``landscape/ready_select.patch`` forms
       the slot and ring counts and ``slot_free`` for both values of the
       pop, so that ``out_ready`` only selects between them. It went into
       the first run of the release's flow.
     - specification, *Release 1.7*; sign-off slack and port paths, run r51
   * - R3
     - The first clock-spacing attempt was a router command that the
       router's help says it does not keep, named in the specification
       though it is no OpenROAD command, and the trunk's crossings over the
       memories' via stacks were not weighed.
     - serious
     - The command is gone. The plan measures the first layout as it comes
       and names two attempts at the cause if it has a place beside the
       supply grid: keep-outs around the M6 and M7 pads before detailed
       routing, then rerouting the nets with them. The first layout has
       none, so neither ran.
     - ``make clock-spacing``, run r51
   * - R4
     - The memories of slice 0 were snapped 24 nm up by the macro placer,
       their tops 24 nm above the core, and the script does not check a
       macro's placed origin.
     - minor
     - Listed. The tops lie inside the die's margin, and the placement,
       macro and grid checks of sign-off pass on it.
     - sign-off placement and macros, run r51; listed
   * - R5
     - In the outward plan both south spans were equally far from the
       centre, so the clock pin went to 190.5 um and the scan pins bunched
       behind it.
     - minor
     - Stated in the record of run r49, whose clock figures carry that
       bias. The chosen plan has a middle span.
     - ``runs/release_1.7.rst``
   * - R6
     - The only outline report had crashed on a floorplan DEF read with one
       cell library, and the utilization line was never seen to fail.
     - minor
     - The release's report reads the floorplan after the scan swap with
       every cell library. ``make release-1.7-outline-fails`` shows the
       height and aspect lines failing on release 1.6's floorplan and the
       utilization line failing on release 1.7's floorplan before the scan
       swap.
     - outline report, runs r51 and r52
   * - R7
     - The port-flop rule named every port, but the register port's flops
       sit 54 um in.
     - minor
     - The rule names the IB and Ethernet links, which the port-slack
       report bounds.
     - specification, *Release 1.7*
   * - R8
     - The release's patch list was empty, and the choice of plan had no
       comment naming its runs.
     - minor
     - Both patches are listed, and the plan's setting names runs r47 to
       r49.
     - ``flow_1.7/release.mk``
   * - R9
     - The memory paths gave hold at SS, and did not check that every macro
       has pins of each group.
     - minor
     - Hold is dropped from that table, and the report fails when a macro
       lacks pins of a group.
     - ``scripts/unit_slack.tcl``
   * - R10
     - The plan named the wrong report for the hold-buffer bar.
     - minor
     - The power-groups report checks ``HOLD_BUFFER_MAX`` (2,196).
     - power groups, run r51
   * - R11
     - The skew estimate was already exceeded by the trial, and the strips'
       distance from the root was understated.
     - minor
     - The plan gives about 280 um to the far strips and a skew bound of 50
       ps.
     - clock-tree report, run r51
   * - R12
     - The clean run's lanes had no thread, memory or time figures.
     - minor
     - Given in the plan, with the rule for its start.
     - clean run, run r53
   * - R13
     - Two distances were wrong, and the crossing wires had no delay.
     - minor
     - Corrected to 8.2 and 110.6 um, with about 12 ps a crossing.
     - specification, *Release 1.7*
   * - K1
     - The clean ``make signoff`` has twice ended a session unfinished, and
       its reports and views ran one release after another.
     - moderate
     - Met. ``make signoff`` runs the sign-off runs two at a time, the
       reports of the eight releases and the chain of hand-off views in
       three lanes side by side, and writes each step's time. From a clean
       checkout of 241ba1e on an empty build folder it exited with code 0
       after 9,413 s (2 h 37 min): eight SIGNOFF PASS with ``--release``,
       every layout at its recorded checksums, the reports lane 4,291 s
       and the views lane 635 s; that run started two hours into its
       session. From a clean checkout of 3431d8b, which holds release
       1.7's layout and record, it started in the first minute of its
       session and exited with code 0 after 10,260 s (2 h 51 min), with
       the same eight verdicts and checksums, the reports lane 4,592 s and
       the views lane 784 s. A run started four minutes into an earlier
       session (r57) was ended by the machine's shutdown in its lanes.
     - clean runs, runs r53 and r58 (r57 stopped)
   * - K2
     - Release 1.6 has four clock trunk vias below the spacing rule, and no
       router setting or reroute was tried.
     - moderate
     - Release 1.7's measure allows no via or wire place beside the supply
       grid. Its first layout has none: the only trunk place below the rule
       is the root's via at the clock's block pin, 59 nm from a scan
       input's wire against 64 nm, a pin taper listed with its count (1,
       against release 1.6's 2 pin tapers and 2 vias beside supply pads).
       The two attempts of the plan at the cause were not run, since there
       was no place to fix. The cause, the router holding a tapered via of
       a rule net to the default spacing, is not removed, so a later layout
       can meet it again; the measure then fails.
     - ``make clock-spacing``, run r51; cause not removed, listed
   * - K3
     - The model enrolls each macro twice, and no test checks that a
       macro's two entries agree.
     - moderate
     - ``landscape/memory_clock_test.patch`` finds each macro by slice and
       bank and fails when one is missing, when its two entries differ, and
       when its clock runs more than the slice bound after its slice went
       idle. ``make memory-clock`` shows the model passing and four bad
       models failing, each with its message. The RTL gates the memories
       per slice, so a memory whose neighbour bank is busy is not checked
       for idling on its own.
     - ``make memory-clock``, ``release-1.7-bench``, sign-off bench and
       power workload, run r51; CI
   * - K4
     - The stopping rule of the design-rule draws was reached on neither
       release 1.5 nor release 1.6.
     - moderate
     - Not met. Release 1.7's draws started from its first closed
       layout: seeds 1 to 48 pass and, with the default draw, cover 353 of
       432 windows; the last five added 3, 1, 0, 1 and 1 windows. Release
       1.6's draws went on with seed 19 (passed, 299 of 418 windows)
       (``runs/drc_coverage_1.7.txt``, ``runs/drc_coverage_1.6.txt``).
       Release 1.8 has the default draw and seeds 1 to 4, all passing, for
       219 of 432 windows (``runs/drc_coverage_1.8.txt``). Release 1.9 has
       the default draw and seeds 1 to 20, all passing, for 326 of 418
       windows, and its last five draws added 1, 5, 5, 1 and 4
       (``runs/drc_coverage_1.9.txt``).
     - drc draws, runs r52, r60, r70 and r76
   * - K5
     - Release 1.6's worst path is the Ethernet ready input at +12.1 ps,
       below its plan mark of +15 ps.
     - moderate
     - ``landscape/ready_select.patch`` leaves the ready input one
       multiplexer ahead of the count flops. No ready input is among the
       fifteen worst paths at sign-off, whose worst is +27.7 ps on an
       Ethernet data input, and the layout tool puts the output queues'
       worst routed end at +29.7 ps. The placed Ethernet input read +27.2
       ps against the trial's +23.5.
     - sign-off slack, unit slack and port paths, run r51

Review of release 1.7, and the change of release 1.8
----------------------------------------------------

Release 1.7's register port and input buffers were read against the
interface's *Register port* and *Resets* sections, and its testbench
against the specification's *Scan* section, after its release (L1 to L3).
Release 1.8 mends L1 and L2 in the RTL and L3 in the testbench, and
release 1.9 does the same in release 1.4's function at 850 MHz. Releases
1.0 to 1.7 keep all three. L4 to L7 came up while release 1.8 was built,
and L8 while release 1.9 was.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - The register port acted on requests during its own reset. A read
       raised in the first cycle after the reset, or held through it, put
       its data on ``reg_rdata`` a cycle before ``reg_ack``, and a
       ``STAGE`` write seen only during the reset changed the word. The
       ``READBACK`` copy could load at the edge at which the reset first
       acts.
     - serious
     - ``reset_ports/reg_port_reset.patch``: the port takes a request and
       loads ``READBACK`` only while its reset is inactive.
     - ``reg_reset_sweep`` and ``resets``, which fail on releases 1.7 and
       1.4 (``make reset-ports``, ``make reset-ports-850``)
   * - L2
     - Input ``ready`` was a register that the core reset cleared at the
       same edge at which it cleared the input buffer, so a descriptor
       taken at that edge was lost.
     - moderate
     - ``reset_ports/input_ready_reset.patch``, and
       ``reset_ports_850/input_ready_reset.patch`` for release 1.4's slice:
       the core reset takes a third synchronizer flop, and the second holds
       ``ready`` low one edge before the reset reaches the logic.
     - ``core_reset_sweep``, which reads the reset edge at a stalled
       output and fails on releases 1.7 and 1.4 (``make reset-ports``,
       ``make reset-ports-850``)
   * - L3
     - The testbench no longer checked that ``scan_out`` is low in
       functional mode, so a stitch without the ``scan_en`` gate would pass
       every check (P5).
     - moderate
     - ``reset_ports/scan_out_test.patch`` restores the check in every test.
     - sign-off's netlist simulation; ``make scan-out-netlist``
   * - L4
     - With the reset in their load enable, synthesis left the 256
       ``READBACK`` flops without clock gates, and 97.4% of the flops were
       gated against release 1.7's 99.0%.
     - minor
     - The register port places one clock gate for the ``READBACK``
       words. With one gate per word, the eight words on eight clocks made
       an array that sign-off's reading of the RTL left as an unmapped
       memory, and its RTL check failed (run r63).
     - idle-power report
   * - L5
     - The layout with a gate per ``READBACK`` word had two trunk vias that
       the router tapered 62 nm from a supply stripe, against the clock
       rule's 64 nm (K2), where release 1.7's layout had none.
     - minor
     - The release's layout, with one gate for the words, has none, and its
       clock-spacing report allows none. The cause stays as K2 gives it.
     - clock-spacing report, runs r62 and r64
   * - L6
     - The reset tests sample every reset cleanly, so the edges one later
       that a late first sample gives are not exercised. The reset edge is
       read only at a reset during which an output is stalled, which is
       certain only at the three resets of ``core_reset_sweep``. The
       ``READBACK`` load during a register-port reset has no test of its
       own, because the interface lets a cut read leave ``READBACK`` as it
       was or load it.
     - minor
     - Listed.
     - none
   * - L7
     - Two control mutants survived in release 1.8's record run, both in
       the payload clock gates of ``u_slice1.u_ib_rx_buffer``: the head
       payload's load condition with ``spare_valid || in_ready`` held at 1,
       and a head gate's enable with ``spare_valid`` held at 1. Each only
       opens a gate or loads a payload that no valid entry holds, so no
       port shows it.
     - minor
     - Not mended. A test would have to watch the payload clocks, which the
       testbench cannot see on a netlist.
     - none (run r66)
   * - L8
     - The core reset's crossing gives the reason "two-flop synchronizer"
       where releases 1.8 and 1.9 have three flops. Release 1.8's sign-off
       configuration copies the reason from the shared part, and release
       1.9's includes that part. The check is the same, since the pin still
       enters the first flop.
     - minor
     - Listed. The shared part is a locked file, and release 1.8's
       configuration stays as it was released.
     - none
