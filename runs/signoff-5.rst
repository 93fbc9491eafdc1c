signoff-5: make signoff on eco-6
================================

signoff-5 is the whole sign-off run inside ``make signoff`` at commit
d300c8d (8 threads; ``signoff run signoff/screechowl_tdf.toml -j 4
--record``), on the database of eco-6. The build folder held the stages
through detailed route from the run at 50de9b1 (run record route-3), whose
content keys are the same at d300c8d, so ``make signoff`` restarted at the ECO
stage: ECO 3 hours 50 minutes, final stage 6 s, GDS 30 s, our own checks and
the views about 20 minutes, the sign-off run 50 minutes (DRC alone 49).

The views in ``views/`` came from eco-4. ``make update-views`` copied the LEF
and the six timing models that ``make views`` had just built from eco-6's
database into ``views/`` after the views were built and before the model
check and the sign-off run read them; they were committed from that copy
(ed23837).

Result: SIGNOFF OPEN, 29 checks passed, electrical open. ``make signoff``
itself ended with an error: ``make cell-breakdown`` failed on 56 cells that
it had no class for (53 long-net repeaters of the ECO and 3 ``max_cap``
repair buffers). The script now classes them, and its rerun on the same
database passes.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3 (eco-4)
     - signoff-5 (eco-6)
   * - slack
     - setup +0.140 ns at ss, hold +0.061 ns at ff
     - setup +0.275 ns at ss, hold +0.060 ns at ff
   * - ``clk_cfg`` into ``clk_core`` at ss, 0.75 ns uncertainty
     - +0.150 ns
     - +0.793 ns, ``u_regs.g_reg[8].g_byte[1].byte_q[3]`` to
       ``g_port[0].u_us_lane.saturated_q[7]``
   * - electrical, slew
     - 32 / 19 / 16 pins at ss / tt / ff, worst 2.89 ns
     - 1 / 0 / 0, ``long_net_repeater26015/A`` at 0.827 ns
   * - electrical, capacitance
     - 1 pin, 31.1 fF against 27.6 (SRAM ``dout1[0]``)
     - 1 pin, 27.77 fF against 27.56 (``g_port[2].u_bank_odd`` SRAM
       ``dout1[13]``)
   * - power, workload at 79.488 MHz
     - 166.3 mW
     - 166.1 mW (macros 91.4 mW, estimate)
   * - IR drop, worst rail
     - passes
     - 0.046% (0.827 mV, VSS)
   * - standard cells
     - 51,493 without 6,999 diodes
     - 58,169 with 7,017 diodes
   * - wire
     - 4.54 m
     - 4.49 m, 459,473 vias, 0 router violations
   * - DRC, LVS, routing, antenna
     - clean
     - clean (density not checked)

The ``clk_cfg`` figure comes from ``report_checks -from clk_cfg -to
clk_core`` on eco-6's final database with signoff-5's ss parasitics, read as
``scripts/reset_timing.tcl`` reads them; the sign-off report names only each
endpoint's worst path.

Recovery at ss and removal at ff by reset domain (``make reset-timing`` on
eco-6 with signoff-5's parasitics; every one of the 1,693 reset pins timed in
func, ns):

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset pins
     - Recovery at ss
     - Removal at ff
     - Tree after the synchronizer
   * - core with configuration
     - 1,505
     - +3.805
     - +0.341
     - ``mux2_4`` test bypass at (256, 685) um, 117 buffers in 10 levels,
       most in the south half
   * - port 0
     - 47
     - +15.635
     - +0.241
     - ``o21ai_4`` under column 0, 3 buffers in 3 levels
   * - port 1
     - 47
     - +15.913
     - +0.292
     - ``o21ai_4`` under column 1, 3 buffers in 2 levels
   * - port 2
     - 47
     - +16.107
     - +0.171
     - ``o21ai_4`` under column 2, 3 buffers in 2 levels
   * - port 3
     - 47
     - +15.990
     - +0.239
     - ``o21ai_4`` under column 3, 4 buffers in 2 levels

In shift mode test mode bypasses the synchronizers, so every reset pin has
only the 12.58 ns bound from its port (worst +4.826 ns, core) and no removal
check.

Our own checks in the same ``make signoff``: the floorplan targets pass on
the final database and the li1 case fails; the scan shift simulation shifts
all 16 chains (10,212 flops) and its case fails; skew and insertion pass at
ss, tt and ff (core and configuration skew 0.560 / 0.340 / 0.246 ns, core
insertion 3.366 ns at ss); the four-state check and the bench cases behave
as expected; every timing model gives the flat run's port slack within 14 ps
and the wrong-corner model fails.

The mutant draw leaves 13 (``read_first_q`` reset) and 17 (``read_end_q``)
alive, as the README says.

The two electrical misses are in ``signoff/pending`` with their causes (run
record eco-6 for the slew pin). For the capacitance pin, the ECO stage's own
extraction gives 27.6 to 27.8 fF on that net, and ``report_check_types``
lists the pin, but the stage's loop counted misses with
``sta::max_capacitance_violation_count``, which returned 0 on the same
database, so no pass put a buffer at the SRAM output.
