eco-3: the first complete ECO
=============================

eco-3 is ``make THREADS=8 build/flow/final.gds`` at commit 2f74344: the ECO
stage on route-1's database (53 minutes, 7.3 GB), the final stage and the GDS.
It repeats eco-2 up to the final placement check, which now leaves the tie
cells' padding out.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock balance at ss (prediction)
     - configuration delay stage and the taps of row 1, row 2, south 1 east
       and south 1 west taken out, delay cells ahead of 2 taps; 3.493 ns
       insertion, 0.499 ns skew
   * - Repair
     - 572 slew violations: 414 cells resized, 136 buffers; setup: 3 cells
       resized; hold: 63 buffers
   * - Global route antenna repair
     - 7,213 old diodes out; 6,120 diodes and 1,779 jumpers in
   * - Detailed route and antenna rounds
     - 257, 34, 4 and 2 nets over the rule after each route (547, 67 and 24
       diodes between them); one router violation left (met4 spacing on
       ``g_port[2].u_bank_even.macro_dout[3]`` at (2236, 1691) um)
   * - Timing on the new extraction
     - setup +0.22 ns at ss, TNS 0, hold +0.04 ns at ff
   * - Electrical on the new extraction
     - slew over 0.75 ns up to 2.02 ns at ss (``place20355/A`` and a diode on
       its net), one capacitance miss (``place20356/X``, 0.43 pF against
       0.35)

Against route-1 (setup -0.54 ns on the same extraction, 7 router
violations, 229 antenna nets) the timing is met and the antenna rule is
broken on two nets. The slew misses come from the diodes and wires that the
new route added after the repair, which no repair followed.
