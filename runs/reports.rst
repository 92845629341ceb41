Project reports of the final layout
===================================

``make reports handoff`` on the layout of run r11 (build/final, commit
78db3c4, eight threads). Each line is the report's own verdict.

.. list-table::
   :header-rows: 1

   * - Report
     - Target
     - Result
   * - Vt mix (``vt-mix``)
     - SLVT at most 32% of cells
     - 5.0% of 69,102 cells
   * - Starting utilization (``utilization``)
     - 53%
     - 53.4% at the floorplan
   * - Clock layers (``clock-layer-report``)
     - every net above the last buffer level on M5 to M7
     - 469 of 469 trunk nets; 110.4 um of pin access below M5 let through
       in 8,344 pieces within 1 um of a pin, longest 0.195 um
   * - Clock tree (``clock-tree-report``), SS / FF
     - port skew within 5% of the period, memories within 15 ps of the
       flops' mean, clock slew within 80 ps
     - insertion 244.9 / 258.2 / 273.5 ps and 160.1 / 171.3 / 184.4 ps
       (least / mean / most), skew 28.7 / 24.3 ps, port skew 11.0 / 7.7 ps,
       memories +2.8 to +8.0 ps
   * - End-of-life timing (``eol-report``), func SS
     - setup and hold met, every derate listed, transition within 150 ps
       (data) and 80 ps (clock)
     - setup +97.9 ps, hold +27.4 ps, data 130.7 ps, clock 69.4 ps
   * - End-of-life timing, func FF
     -
     - setup +303.2 ps, hold +7.9 ps, data 95.8 ps, clock 47.2 ps
   * - End-of-life timing, shift SS / FF
     -
     - setup +924.1 / +1,053.0 ps, hold +27.4 / +7.9 ps
   * - Idle power (``idle-power``)
     - at most 15% of full load, at least 90% of flops gated
     - 11.1% (3.849 of 34.694 mW, standard cells), 93.9% of flops
   * - Scan shift (``scan-shift``)
     - every chain shifts with random functional inputs
     - 16 of 16 chains, 15,757 flops
   * - Hand-off views (``handoff``)
     - each view matches the layout it came from
     - GDS, LEF, netlist, SPEF and both SDCs match; the Liberty views come
       within 3.6 ps (SS) and 3.1 ps (FF) of flat timing at every port
       but the two reset pins, which are listed misses

The end-of-life report reads each derate back from the timer and names the
4% aging apart from the OCV: cells late 1.09 and early 0.91 (5% OCV and 4%
aging), nets 1.05 and 0.95 (OCV only), and the typical-only
``fakeram_256x128`` 1.14 and 0.86 (10% and 4%), in both modes at both
corners. Its slack uses the flow's SPEF. Idle power is taken at the typical
corner from the workload's full-load and idle windows of 2.1 us each,
simulated on the final netlist.
