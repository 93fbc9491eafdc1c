route-4: the first run of the one-route stage
=============================================

The first version of the detailed route stage ran on the global route
database of run record groute-6 (its last version, with 335 repeaters on 104
long nets, on the clock trees of run record cts-3) and was stopped in its
first antenna round. That version routed,
then repeated diode rounds with a detailed route after each, then extracted,
balanced the clock trees, repaired, and routed the changed nets again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route again in the stage's session
     - 1 min 41 s; 1,485 nets over the antenna rule on its estimate
   * - jumpers
     - 1,200 jumpers on 1,092 nets; 523 nets left over the rule
   * - detailed route
     - 0 violations after 20 iterations, about 30 minutes; 4,563,154 um of
       wire
   * - antennas on the routed wires
     - 713 nets, 787 pins over the rule
   * - first diode round
     - 2,113 diodes
   * - detailed route after the diodes
     - 26,249 violations at its first iteration, 31 at its thirteenth after
       25 minutes; stopped there

The route after the diode round was not incremental in any useful sense: the
router ran its passes over much of the block again. Release 1.0's ECO stage
shows the same cost (its first antenna round took 35 minutes for 335
diodes). With a route after every diode round and another after the clock
balance and each repair pass, the stage would have routed the block five to
eight times. The stage was stopped and rewritten so that each pass makes all
its changes (diodes where a routed wire breaks the rule, the clock balance in
the first pass, repeaters and repair) before one route of the changed nets
(run record route-5).
