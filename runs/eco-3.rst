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

Sign-off
--------

The whole sign-off run on eco-3 (signoff-2, ``signoff run`` with 6 jobs, DRC
1,369 s) passes 23 checks, among them slack (setup +0.167 ns at ss, hold
+0.062 ns at ff, in both modes), routing, LVS, DRC and clocks. It failed only
on pending rows that no longer had a miss, on the recorded figures of the run
before, and on two real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - electrical
     - slew over 0.75 ns on 201 pins at ss (worst 2.019 ns, ``place20355/A``
       and ``ANTENNA_171/DIODE``), 30 at tt, 24 at ff; ``place20356/X`` at
       428 fF against 353.4
   * - antenna
     - ``net22769`` on met4 into ``g_port[2].u_bank_even`` ``addr1[2]``
       (ratio 6,856.8 against 6,607.9) and ``channel_net_261`` on met5 at
       ``place22154/A`` (4,424.2 against 4,347.4)

The stale rows went from ``signoff/pending`` and the run was repeated with
``--record`` (8 jobs), so that ``runs/signoff.csv`` holds its figures. It
ends SIGNOFF OPEN: 27 checks pass, antenna and electrical are open. Power is
165.9 mW and the wire 4.54 m.

Our clock check (``scripts/check_clock_tree.sh`` on the final database)
passes at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core latency
     - Configuration latency
     - Core and configuration skew
   * - ss
     - 2.855 to 3.351 ns
     - 2.908 to 3.317 ns
     - 0.496 ns
   * - tt
     - up to 1.976 ns
     - up to 1.935 ns
     - 0.303 ns
   * - ff
     - up to 1.367 ns
     - up to 1.332 ns
     - 0.225 ns

The slew misses are the next step: the new route's diodes and rebuilt wires
need a repair of their own after the route, inside the same session, where
incremental routing works.
