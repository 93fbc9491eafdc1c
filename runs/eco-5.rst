eco-5: the ECO stage in make signoff, with long-net repeaters
=============================================================

eco-5 is the ECO stage of ``make signoff`` at commit 50de9b1, on route-3's
routed database (8 threads). It is the first run of the stage with the
long-net repeaters of commit 1c8bf64 and the antenna rounds that allow
congestion (d0e2c5b), and the second attempt on the slew misses that eco-4
left: eco-4 repaired on the route's own extraction and stopped with 32 pins
on eight long nets, which the repair's Steiner estimate judged within the
limit; eco-5 cuts every net still over the limit after a route into pieces of
250 um at most with ``buf_8`` repeaters before the repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before, on route-3's extraction
     - setup -0.03 ns at ss, hold +0.02 ns
   * - Repair before the route
     - 559 slew and 3 capacitance violations: 406 cells resized, 141
       buffers; hold: 6 buffers; 481 SRAM input buffers; 7,656 old diodes
       taken out
   * - Full route
     - 45,147 router violations after the first iteration, 0 after the
       eleventh (67 minutes)
   * - Antenna rounds
     - 184 nets over the rule after the route (335 diodes; the round's
       route took 35 minutes from 7,940 violations), then 11, then 0
   * - Pass 0 on the new extraction
     - 141 slew, 0 capacitance, 0 antenna nets; setup +0.191 ns, hold
       +0.049 ns
   * - Pass 1
     - 29 ``buf_8`` repeaters on 13 nets of 270 to 1,435 um, then the
       repair: 57 buffers, 137 cells resized; 519 nets rerouted (0 router
       violations after 10 iterations); 22, 4 and 2 nets over the antenna
       rule after each route, with 37, 8 and 2 diodes
   * - Pass 1 on the new extraction
     - 14 slew, 1 capacitance, 0 antenna nets; setup +0.327 ns, hold
       +0.047 ns
   * - Pass 2
     - 5 repeaters on 3 nets (two of them pieces that pass 1 made), then
       the repair: 11 buffers, 19 cells resized; 75 nets rerouted

The counts are pins over the limit in either corner, as the timer gives
them. Compared with eco-4, pass 0 starts from 141 slew pins (eco-4: 151) and
no capacitance miss, and the SRAM input buffers kept every SRAM net within
the antenna rule again.

The repeaters did what eco-4 could not: after one pass the slew misses fell
from 141 to 14 pins (eco-4: 151 to 38, and 32 after three passes). One
capacitance miss came back after pass 1. The run did not reach its end: it
was stopped by the end of the session during pass 2's route, after 3 hours
10 minutes in the stage (the full route and the first antenna round alone
took 102 minutes, on a machine shared with other jobs). So eco-5 wrote no
``eco.odb``, and no sign-off run judged it; the figures above are the
stage's own, from its extraction (flow/extract.tcl), which matched sign-off's
slack within about 10 ps on eco-4 but is not sign-off's electrical check.
