Release 1.8
===========

Release 1.8 is release 1.7 with the register port and the input buffers
mended so that neither takes a transfer while the logic behind it is in
reset, and with the testbench's ``scan_out`` check back (specification,
*Release 1.8*; design review, L1 to L7). Its RTL is release 1.7's with the
two RTL patches of ``reset_ports``, its testbench release 1.7's with the two
testbench patches there, its constraints, flow settings, floorplan and
memory plan release 1.7's (``flow_1.8``), followed by release 1.3's spare
stage, and its sign-off configuration ``signoff/qpx_engine_r18.toml`` with
release 1.7's limits.

Run r61: first layout
---------------------

``make release-1.8`` rebuilt release 1.7 at its recorded checksums (DEF
2a46726d, netlist ea75dac8) and then ran the release's flow from a new
synthesis (48,042 cells, 15,855 registers). The repair hook's rounds ended
at +20.1 ps of setup and +12.0 ps of hold in the layout tool's timer, and
sign-off's frozen, electrical and slack checks passed (setup +20.9 ps, hold
+7.3 ps). The frozen check held release 1.7's ports, pins, pin order and
outline (4 of 4).

The reports showed that the 256 ``READBACK`` flops had lost their clock
gates: with the reset in their load enable, synthesis counted 1,536 bits
with a late or untimed enable against release 1.7's 1,280, and 97.4% of
the flops were gated against 99.0%, with idle power at 8.5% of full load
against 7.7% (finding L4). This layout was not kept.

Run r62: a clock gate per READBACK word
---------------------------------------

With one clock gate per ``READBACK`` word in the register port, the same
flow gave 47,730 synthesized cells and ended at +15.7 ps of setup and +12.1
ps of hold in the layout tool's timer. Every flop but the spares' was gated
again (99.0%). Sign-off's frozen check passed 4 of 4, and its slack check
gave +27.8 ps of setup at SS and +7.9 ps of hold.

The clock-spacing report found two M6 to M7 vias of trunk nets that the
router tapered 62 nm from a VSS stripe on M7, against the rule's 64 nm,
where release 1.7 had none (finding L5):

.. code-block:: none

    M7 0.062 < 0.064 at (7.1695, 122.8380): u_slice0.u_ib_tx_queue._1338_ via VIA67 taper to VSS (stripe)
    M7 0.062 < 0.064 at (107.0395, 166.0380): clknet_2_4__f_u_slice0__04649_ via VIA67 taper to VSS (stripe)

No reroute was tried. The layout of the release (run r64) has no such via,
and its report allows none, as release 1.7's.

Run r63: record run of the gate-per-word layout
-----------------------------------------------

``signoff run signoff/qpx_engine_r18.toml --record -j 6`` passed 28 groups
and failed one:

.. code-block:: none

    ERROR rtl          0 of 1 items passed, 357 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    PASS  gatesim      24 of 24 items passed, 1789 s
    SIGNOFF FAIL qpx_engine_r18 (not signed off): 28 passed; failed: rtl; ...

The eight ``READBACK`` words, each written on the clock of its own gate,
made an array with eight write clocks, which sign-off's reading of the RTL
keeps as a memory that it cannot map. Release 1.7's words share one clock.
A reading of the RTL with the same commands, up to the memory mapping,
left one unmapped memory with a gate per word and none with one gate for
the eight words, as in release 1.7. The figures that this run wrote to
``runs/signoff.csv`` were taken out again, and the layout was not kept.

Run r64: the layout of the release
----------------------------------

With one clock gate for the eight ``READBACK`` words, synthesis gave 49,301
cells (sign-off's count) with 15,855 registers, and the repair hook's rounds
ended at +11.2 ps of setup and +12.1 ps of hold in the layout tool's timer.
This layout has the checksums DEF 7ca1f4c3 and netlist 4a2ffa9d (first
eight hex digits of the MD5 sums), built from the files of the commit that
records it. Its clock-spacing report finds no trunk place beside the supply
grid and allows none, as release 1.7's. One pin taper is listed:

.. code-block:: none

    M6 0.050 < 0.064 at (116.7000, 0.1440): clk_core via VIA56 taper to rst_core_n (wiring), own pin 1.233 um away
    PASS clock_spacing: 5810 places below the rule on 529 nets, 5810 of allowed kinds

The project's reports on it passed (``make release-1.8-reports``):

.. code-block:: none

    PASS idle_power 8.5 % of full load (standard cells, 3.206 of 37.570 mW), limit 15 %
    PASS gated_flops 99.0 % of 15855 flops, at least 90 %
    PASS hold_buffers 1325, at most 2196
    PASS slvt_share 1.9 % of 67620 cells, limit 32 %
    PASS starting utilization 53.6 % (standard cells and macros over the core), target 53 +- 1.5 %
    PASS clk_core port skew: 17.8 ps over 1988 port registers (...), limit 50.0 ps
    registers: min 239.8 mean 254.5 max 272.3 skew 32.5 (15255 pins)     (clk_core at SS)

Run r65: reset checks and bench
-------------------------------

On the release's RTL, ``make reset-ports`` ended with "reset checks: 5 runs
passed and 17 failed as expected", and ``make release-1.8-bench`` passed
all 12 runs of the patched testbench in the simulator. The same two had
given the same results on the gate-per-word RTL.

Run r66: record run
-------------------

``signoff run signoff/qpx_engine_r18.toml --record -j 6`` ended in SIGNOFF
PASS, 29 passed, in about 34 minutes:

.. code-block:: none

    PASS  frozen       4 of 4 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 429 s
    PASS  coverage     3 of 3 items passed, 788 s
    PASS  bench        16 of 16 items passed, 1160 s
    PASS  ir           2 of 2 items passed, 1822 s
    PASS  gatesim      24 of 24 items passed, 1842 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  mutants      2 of 2 items passed, 1995 s
    figures: ... synth_cells=49301 ... cell_area_um2=11381 wire_length_um=7.7504e+05 power_mw=95.887
             period_ns=1 setup_slack_ns=0.020796 hold_slack_ns=0.007542 ... standard_cell_power_mw=37.181
    SIGNOFF PASS qpx_engine_r18: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is the Ethernet ready input ``eth_tx1_ready``
into ``u_slice1.u_eth_tx_queue.slot_count[1]``, at +20.8 ps, above the
plan mark of +15 ps for ready inputs (finding K5). Coverage is 99.5% of
lines and 98.1% of branches. Not reached are two lines of the register
port's state decode, one branch there and the two ``scan_mode`` branches of
the reset synchronizer. Mutants: 30 of 30 caught and 18 of 20 in control
logic. Two control mutants survived, both in the payload clock gates of
``u_slice1.u_ib_rx_buffer``: the head payload's load condition with
``spare_valid || in_ready`` held at 1, and the head gate's enable with
``spare_valid`` held at 1. Both only open a gate or load a payload that no
valid entry holds, so no port shows them, and no test is written for them
(listed as open). The static IR drop is 0.875% on VDD and 0.868% on VSS.
The figures went into ``runs/signoff.csv``.

Run r69: CI
-----------

``.ci/run`` ran from a clean clone of 34fc33c on an empty build folder, with
an empty home folder and only ``PATH`` and ``FLOW_HOME`` set, at a lower
priority beside the clean run (run r68), from 02:04:43 to 02:48:22. It
ended with "25 passed, 0 failed" and exit code 0 after 2,618 s. Its build
folder held 11 GiB at the end. The release 1.8 steps printed:

.. code-block:: none

    == release-1.8-rtl
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 172 s
    == release-1.8-bench
    12 runs of build/release_1.8/source/design.json passed
    == reset-ports
    reset checks: 5 runs passed and 17 failed as expected
    25 passed, 0 failed

Run r70: design-rule draws
--------------------------

``signoff run signoff/qpx_engine_r18.toml --only drc --seed N -j 2`` ran for
seeds 1 to 4 on the layout of run r64, two at a time at a lower priority
beside the clean run, 24 to 25 minutes a draw. Every draw passed (drc 3 of
3). With the record run's default draw they cover 219 of the 432 windows
(``runs/drc_coverage_1.8.txt``):

.. code-block:: none

    draw default: 87 windows, 87 new, 87 so far
    draw seed1: 87 windows, 56 new, 143 so far
    draw seed2: 87 windows, 29 new, 172 so far
    draw seed3: 87 windows, 24 new, 196 so far
    draw seed4: 87 windows, 23 new, 219 so far
    219 of 432 windows drawn, 213 not drawn

The stopping rule of five draws in a row without a new window is far from
reached.

Run r68: clean run of make signoff
----------------------------------

``make signoff`` ran from a clean clone of 34fc33c on an empty build folder,
with an empty home folder and only ``PATH`` and ``FLOW_HOME`` set, from
02:04:23 to 05:02:16, and exited with code 0 after 10,673 s (2 h 58 min).
It started once release 1.8's layout and record were committed, two hours
and twenty minutes into its working session. CI (run r69) ran beside it
for its first 44 minutes, and four design-rule draws (run r70) in its last
hour and a half. The build folder held 49 GiB at the end. The time of each
step, from ``build/reports/signoff_steps.txt``:

.. code-block:: none

    layouts 1.0 1.2 150.65 s, exit 0
    layouts 1.1 1.3 45.61 s, exit 0
    layouts 1.4 1.5 164.80 s, exit 0
    layout 1.6 185.71 s, exit 0
    layout 1.7 165.29 s, exit 0
    layout 1.8 171.82 s, exit 0
    chains and spares 34.53 s, exit 0
    hand-off views 618.74 s, exit 0
    sign-off qpx_engine_r17 2337.50 s, exit 0
    sign-off qpx_engine_r18 2462.64 s, exit 0
    reports 4054.63 s, exit 0
    sign-off qpx_engine 1808.88 s, exit 0
    sign-off qpx_engine_r16 2068.78 s, exit 0
    sign-off qpx_engine_eco1 1839.52 s, exit 0
    sign-off qpx_engine_r12 1746.48 s, exit 0
    sign-off qpx_engine_r13 1718.34 s, exit 0
    sign-off qpx_engine_r14 1825.28 s, exit 0
    sign-off qpx_engine_r15 1924.18 s, exit 0
    lanes 9753.64 s, exit 0

Every layout came back at the checksums of its record (first eight hex
digits of the MD5 sums of ``final/qpx_engine.def`` and ``.v``), release
1.8's at DEF 7ca1f4c3 and netlist 4a2ffa9d, and every configuration gave
SIGNOFF PASS with ``--release``:

.. code-block:: none

    SIGNOFF PASS qpx_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpx_engine_eco1: 30 passed; ...
    SIGNOFF PASS qpx_engine_r12: 30 passed; ...
    SIGNOFF PASS qpx_engine_r13: 30 passed; ...
    SIGNOFF PASS qpx_engine_r14: 30 passed; ...
    SIGNOFF PASS qpx_engine_r15: 30 passed; ...
    SIGNOFF PASS qpx_engine_r16: 30 passed; ...
    SIGNOFF PASS qpx_engine_r17: 30 passed; ...
    SIGNOFF PASS qpx_engine_r18: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.8's release run passed lock 2 of 2, frozen 4 of 4, goals 4 of 4,
record 23 of 23 and LVS 7 of 7, with nothing open. Its hand-off views
passed, and its LEF abstract equals release 1.7's byte for byte:

.. code-block:: none

    PASS abstract: 1427 pins and the outline of build/handoff_1.8/qpx_engine.lef equal build/handoff_1.7/qpx_engine.lef
