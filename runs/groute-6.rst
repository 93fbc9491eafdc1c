groute-6: long nets round the SRAMs before the route, and antenna jumpers
========================================================================

Release 1.0 placed its long-net repeaters in the ECO stage, after a second
full route. The global route stage now places them where the route's path is
known: after its repair, a net whose pin reaches 80% of the slew limit at ss,
whose routed wire exceeds one repeater's piece (0.09 pF) and whose path turns
round an SRAM is cut into pieces of at most 250 um along that path. The stage
took three runs to get right, all from the same clock tree database.

.. list-table::
   :header-rows: 1

   * - Run
     - Long nets cut
     - Repeaters
     - Pins over the slew limit after the stage
     - WNS after the stage
   * - one repair round after the repeaters
     - 173
     - 434
     - at least 22 (up to 2.75 ns), not counted in full
     - -0.167 ns
   * - a second repair round
     - 196
     - 479
     - 38 (up to 2.94 ns)
     - +0.38 ns
   * - each repeater takes only the loads beyond it; SRAM turns only
     - 104
     - 335
     - 0
     - +0.07 ns

In the first run the nets that the repair changed were routed again round
congested gcells, and some came out far longer: the input of a channel
repeater had 2.75 ns of slew, and a setup path from ``clk_cfg`` into
``clk_core`` missed by 0.167 ns behind it. A second repair round on the new
route went in. The second run showed a fault in the repeater chains, which
release 1.0's ECO stage had too: ``insert_buffer -net`` moves every load of
the net behind the new repeater, so loads beside the driver ended up behind
the whole chain. ``bank_odd_data[58]`` drove two scan data pins 500 um back
north from the chain's last repeater, with 2.94 ns of slew. Each repeater now
takes only the loads beyond its own point. Nets that do not turn round an
SRAM are left to the repair, which leaves 104 nets and 335 repeaters
(3,770 um\ :sup:`2` of ``buf_8``).

Antenna repair moves to the detailed route stage, which runs the global
route again in its own session. On the global route, jumpers to a higher
layer now go first, and diodes go in only after the detailed route, where a
routed wire breaks the rule. A trial on release 1.0's global route database,
with its 7,656 diodes taken out, shows the scale:

.. list-table::
   :header-rows: 1

   * - On the global route
     - Release 1.0's database
     - Flow (run record route-4)
   * - nets over the antenna rule
     - 1,452
     - 1,485
   * - after jumpers
     - 482
     - 523
   * - diodes for the rest without a ratio margin
     - 1,917 (109 nets still over)
     - none; diodes after the route

The stage's standard-cell area at global route is 583,595 um\ :sup:`2`
(``make cell-breakdown``), with no diodes.
