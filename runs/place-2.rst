place-2: the full design placed with timing met
===============================================

place-2 (commit 739e114, ``make place`` on 8 threads) is the first placement
of the full design with the channel repeaters. Global placement took about 22
minutes of the 25. Figures at the slow corner with placement-estimated wires,
ideal clocks, 5% OCV, the SRAM derate and the clock uncertainties:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst endpoint
     - Setup slack (ns)
   * - ``clk_core``
     - ``g_port[3].u_us_lane.difference_q[45]/D``
     - +1.07
   * - ``clk_cfg``
     - ``u_regs.axi_rdata[7]/D``
     - +5.07
   * - ``clk_p0``
     - ``g_port[0].u_us_fifo.rd_gray_q[2]/D``
     - +7.55
   * - ``clk_p1``
     - ``g_port[1].u_engine.us_tag[0]/D``
     - +6.93
   * - ``clk_p2``
     - ``g_port[2].u_engine.us_tag[0]/D``
     - +6.55
   * - ``clk_p3``
     - ``g_port[3].u_engine.us_tag[2]/D``
     - +7.53

TNS is 0 and the worst hold slack is +0.17 ns. The core's worst paths end in
the upstream lanes' error subtraction, which leaves the sync point, probe
element and tone of a beat in one cycle. The reset bounds (12.58 ns from the
reset pins) have 4.6 ns to spare.

.. code-block:: text

   Design area 3279145 um^2 49% utilization.
   PASS  outline die 3672.0 x 1836.0 um, aspect 2.000
   PASS  utilization starting 45.92%, placed 49.29% of 6624661 um2
   PASS  scan_flops 10212 scan flops, 0 others
   PASS  scan_chains 10212 flops in 16 chains

The design has 49,088 placed cells without taps (52,364 taps, ten macros),
15,368 of them buffers and inverters. The early sign-off run on this
database passes lock, exceptions, constrained, sdc and placement. Slack
after the route is in run record groute-2.
