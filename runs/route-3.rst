route-3: make signoff from an empty build folder, through detailed route
========================================================================

route-3 is the first part of ``make signoff`` at commit 50de9b1 (the
global placement of run record gpl-2), run in the project's checkout with
``build/`` empty, an empty HOME and 8 threads. Other jobs shared the machine
during placement and detailed routing (a 4-thread copy of the placement
stage, the own checks on the placed database, and a CI run at 4 threads at
low priority), so the times below are longer than the stage alone takes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis (ORFS)
     - 71 s
     - 39,220 cells, as at route-2
   * - floorplan to scan replacement
     - 20 s
     -
   * - global placement
     - 925 s
     - WNS +1.91 ns; 288 buffers on the scan enable
   * - stitch, channel repeaters, repair, detailed placement
     - 105 s
     - WNS +1.55 ns, TNS 0
   * - clock trees
     - 131 s
     -
   * - global route
     - 523 s
     - overflow 0 in every region (route-2: 1 gcell); setup +0.39 ns,
       hold +0.04 ns before its repair, +0.34 and +0.03 ns after it
   * - detailed route
     - 4,104 s
     - 2 router violations after 12 iterations (one met4 spacing, one met1
       short), 237 nets over the antenna rule, both left to the ECO stage,
       which routes the block again

The global route uses 25% of met1, 33% of met2, 17% of met3, 14% of met4 and
7% of met5, 5,432,611 um of wire in all. The detailed route took 68 minutes
against 28 at route-2: most of the difference is the other jobs, which took
4 to 8 more cores during it. Its end state does not reach the GDS: the ECO
stage removes every signal wire and routes again (run record eco-5).
