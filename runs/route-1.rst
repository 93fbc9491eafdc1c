route-1: the first detailed route and GDS
=========================================

route-1 is the detailed route of groute-5's database (``flow/detail_route.tcl``
on 8 threads, commit cccc29d), then ``flow/final.tcl`` and ``flow/gds.sh``.
The picture is ``doc/images/routed.png``.

Two earlier starts on groute-4's database were stopped. The first went from
36,088 violations to 2,518 in ten iterations and 40 minutes and was then
losing about 60 an iteration, mostly shorts on met2, met3 and met4 where the
global route had crossed the banks. That is why groute-5 was made, and why the
stage stops after 12 iterations and reports antennas without another round of
diodes.

On groute-5's database the route converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
   * - Violations
     - 47,693
     - 23,603
     - 21,538
     - 4,799
     - 1,153
     - 491
     - 294
     - 141
     - 24
     - 7

It took 33 minutes and 5.2 GB. The seven left are six shorts on met2 at about
(1240, 1137) um, between ``_04909_`` and three neighbours where channel 1 meets the
row channel, and one met4 spacing on ``channel_net_709`` at (1041, 1691) um.
After the route, 229 nets break the antenna rule (the global route's repair
left 11). 429,388 filler cells fill the rows.

The first sign-off run stopped at once on the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\cfg_center' because a signal with the same name was already created

``flow/clock_trunk.tcl`` gives each trunk buffer and its output net one name,
which Verilog cannot hold. ``flow/final.tcl`` now renames such nets (59) on
the routed database, which changes no wire, and writes ``final.odb``. The
GDS took 13 seconds (148 MB).

Our own checks on the final database:

* ``scripts/check_floorplan.tcl``: every target passes. Its routing layer
  check first failed on every net, because it counted the global route's
  guides, which reach li1 for pin access, on routed nets. It now counts guides
  only on nets without wires, and wire segments and patches only, and a copy
  with a segment on li1 (``tests/cases/routing_li1_wire.tcl``) fails it.
* ``tests/scan_shift/run.sh``: all 16 chains shift, 10,212 flops.
* ``scripts/check_clock_tree.sh``, with parasitics that the script extracts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core insertion, max (ns)
     - Core and configuration skew (ns)
     - Port insertion, max (ns)
     - Port skew, worst (ns)
   * - ss
     - 3.608 (target 3.5)
     - 0.824 (target 0.6)
     - 1.822
     - 0.151
   * - tt
     - 2.132
     - 0.510
     - 1.034
     - 0.092
   * - ff
     - 1.478
     - 0.368
     - 0.713
     - 0.065

The core trees miss their ss targets once routed: by 0.11 ns of insertion and
0.22 ns of skew, where the placement estimate gave 28 and 33 ps of margin.
The skew runs from ``g_port[3].u_flag_sync.q`` to
``g_port[1].u_us_lane.difference_q[62]``.
