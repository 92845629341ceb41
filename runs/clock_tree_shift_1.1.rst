Clock tree in scan shift, release 1.1
=====================================

The worst hold paths of the block are shift paths, from a flop's QN into the
next flop's SI, so ``scripts/report_clock_tree.tcl`` now runs in scan shift
mode as well as in functional mode, each mode at each corner in a session of
its own. In shift mode it reads ``constraints/qpx_engine.shift.sdc`` (both
clocks at 100 MHz, ``scan_en`` and ``scan_mode`` held high) and gives the same
latency, depth, slew and tree figures as the functional report. It adds the
skew of every link of the scan chains and the worst hold into a scan input
behind a flop. ``make clock-tree-report`` now runs four sessions:
``clock_tree_slow``, ``clock_tree_fast``, ``clock_tree_shift_slow`` and
``clock_tree_shift_fast``.

How the shift report works
--------------------------

The flow's ``scan_chains.tsv`` gives only the ends, length and parity of each
chain, so we trace the order in the database. Every SI pin is followed back
through the buffers and inverters that repair put on the shift nets to the QN
of the flop before it or to a scan input, and each scan output is followed
back through its buffer and the AND with ``scan_en`` to the last flop. Each
traced chain must match its line of the file in first and last flop, length
and parity, every flop must be clocked by the chain's clock, and every scan
flop of the database must be on exactly one chain. Anything else stops the
report with an error and no verdict. On this layout the traced order is the
same as the flow's ``scan_order.tsv`` at all 15,757 positions.

A link's skew is the capture flop's clock arrival minus the launch flop's,
each arrival taken midway between early and late as in the functional
report. A positive skew takes away hold margin. The skew has no limit and is
printed as INFO lines, with a histogram in 5 ps bins and the ten worst links
with their clock gates and the hold slack at the capture's SI. Note that the
signed mean along one chain telescopes to the difference between its last and
first flop divided by its links, so it is close to zero by construction. The
report gives the mean magnitude beside it.

The verdicts in shift mode are the clock slew against the grade's 80 ps, the
port skew and the check that every sink is behind a buffer. The port
registers in shift mode are those on the timed paths of ``scan_in`` and
``scan_out``, the first and last flop of each chain (30 on ``clk_core``, 2 on
``clk_reg``). They are held to 5% of the functional period (58.8 ps and
500 ps), the tighter bar, which the report reads from the functional
constraints. The memories against the flops' mean are INFO lines in shift
mode, because their 15 ps window bounds functional paths.

What was run
------------

The report ran directly in the router with the make rule's variables, four
threads, on the layout of release 1.1 from run r15
(``build/eco/op15_slow_path/final/qpx_engine.def``, md5 1a7c4e92...). It used
the flow's SPEF of the ECO (``op15_slow_path/6_final.spef``) at both corners
and the chain file of release 1.0 (``base/scan_chains.tsv``), which the ECO
keeps. The script was the one of this change, on top of commit f1b6530. Each
session took about 2.5 s and 0.8 GB. The rules were checked with ``make -n``
only: the shift targets take the shift rule, with the SS libraries for
``_slow`` and the FF libraries for ``_fast``.

The functional output is unchanged. Against ``clock_tree_slow.rpt`` and
``clock_tree_fast.rpt`` of run r15, every line from the first figure to the
last verdict is identical, and only the thread count, file paths and read
times differ.

Shift figures
-------------

.. list-table:: Scan shift on release 1.1 (run r15 layout)
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - Links
     - 15,741 in 16 chains
     - 15,741 in 16 chains
   * - Link skew, largest / least
     - +19.3 / -17.6 ps
     - +12.4 / -14.8 ps
   * - Link skew, mean / mean magnitude
     - -0.00 / 0.4 ps
     - +0.00 / 0.3 ps
   * - Links within 5 ps either way
     - 15,419 (98.0%)
     - 15,604 (99.1%)
   * - Worst hold into an SI behind a flop
     - +27.4 ps, link skew +0.9 ps
     - +7.9 ps, link skew +0.3 ps
   * - Hold slack of the ten worst-skew links
     - 43.0 to 218.5 ps
     - 17.9 to 110.0 ps
   * - Clock slew, ``clk_core`` / ``clk_reg`` (limit 80 ps)
     - 56.8 / 46.1 ps
     - 40.2 / 23.5 ps
   * - Port skew, ``clk_core`` / ``clk_reg`` (limits 58.8 / 500 ps)
     - 9.1 / 2.3 ps
     - 3.8 / 2.1 ps
   * - Insertion delay at the flops of ``clk_core`` (least / mean / most)
     - 233.8 / 247.1 / 262.4 ps
     - 155.2 / 166.4 / 179.5 ps

The histograms, SS on the left and FF on the right:

.. code-block:: none

    -20 to -15 ps:     3        -
    -15 to -10 ps:    44        4
    -10 to  -5 ps:   111       69
     -5 to  +0 ps:  7627     7713
     +0 to  +5 ps:  7792     7891
     +5 to +10 ps:   122       58
    +10 to +15 ps:    41        6
    +15 to +20 ps:     1        -

The worst links and the worst shift hold at each corner, from the reports:

.. code-block:: none

    SS  +19.3 ps chain 7: u_slice1.u_lock_buffer.entry_pair\[593\]$_DFFE_PP_
        (u_slice1.u_lock_buffer.clockgate$_284) to u_cmd_crossing.cmd_data\[95\]$_DFFE_PP_
        (u_cmd_crossing.clockgate$_16), hold 83.7 ps
    SS  worst shift hold: 27.4 ps, u_slice0.u_eth_tx_queue.ring[1][154]$_DFFE_PP_/QN to
        u_slice0.u_eth_tx_queue.ring[3][153]$_DFFE_PP_/SI, link skew +0.9 ps
    FF  +12.4 ps chain 7: u_cmd_crossing.readback\[157\]$_DFFE_PP_ (u_cmd_crossing.clockgate$_72)
        to u_slice0.wb_roce\[26\]$_DFFE_PP_ (u_slice0.clockgate$_77), hold 26.3 ps
    FF  worst shift hold: 7.9 ps, u_slice0.u_ib_tx_queue.ring[5][13]$_DFFE_PP_/QN to
        u_slice0.u_ib_tx_queue.ring[4][15]$_DFFE_PP_/SI, link skew +0.3 ps

The tree is not what sets the shift hold. The worst shift paths at both
corners run between two ring entries of one transmit queue with less than
1 ps of skew, so their margin is the short QN-to-SI path. The links of
largest skew keep at least 17.9 ps of hold slack, and the worst one at SS
carries three hold buffers. The worst shift hold equals the design's
worst hold in shift mode at both corners (27.4 ps and 7.9 ps), as in the
end-of-life reports.

The flops of ``clk_core`` arrive 11.1 ps earlier at SS and 4.9 ps earlier at
FF in shift mode than in functional mode, at the least, the mean and the most
alike, so the skew is the same. The functional constraints
put 5 fF on the clock ports and the shift constraints do not. With that load
added to a copy of the shift constraints, the shift session gave the
functional insertion delays exactly (244.9 / 258.2 / 273.5 ps at SS).

Checks that failed on purpose
-----------------------------

Each of these chain files stopped the shift report with exit status 1 and no
verdict line:

- chain 2's first flop renamed to a flop that does not exist
  (``chain 2 names u_slice1.u_ib_rx_buffer.no_such_flop$_DFFE_PP_, which the
  database does not have``),
- chain 2 listed one flop longer than it is (``chain 2 is listed as 1011
  flops ... and traced as 1010 flops``),
- chain 15 left out (``the chains hold 15158 flops of the database's 15757``),
- chain 2's line cut to seven fields (``unreadable chain line``).

A functional constraint file without ``create_clock`` lines (``/dev/null``)
stopped it as well, and so did a session without a mode.

Not checked
-----------

The make targets were not run. The port-skew bar in shift mode comes from
the ``create_clock`` lines of the functional constraints, so a wrong file
that defines both clocks (the shift constraints, for example) would give a
500 ps bar for ``clk_core`` without a complaint. The paths from the scan
inputs into the first flops are not part of the shift-hold figure. They are
covered by the design's worst hold in the same session, which is no worse
than the links at either corner.
