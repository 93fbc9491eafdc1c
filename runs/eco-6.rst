eco-6: repeaters counted from the routed wire, five passes
==========================================================

eco-6 is the ECO stage of ``make signoff`` at commit d300c8d (8 threads, on
an otherwise idle machine), on route-3's routed database, which the build
folder kept from the run at 50de9b1: the stages up to detailed route have the
same content keys at both commits. It is the third attempt on the slew misses
after eco-4 (repair on the route's own extraction) and eco-5 (long-net
repeaters counted from the distance to the farthest load). Against eco-5 it
changes three things, each from a finding in eco-5's pass 1:

- The repeaters of a net are counted from its extracted wire capacitance as
  well as from the distance, one ``buf_8`` for every 0.09 pF (250 um at the
  routed block's 0.36 fF/um). In eco-5 an ``a32o_4`` 270 um from its load
  drove 0.37 pF of routed wire, and the distance alone gave it one repeater.
- A net that a logic gate (not a buffer or inverter) drives gets its first
  repeater beside the gate, so that the gate drives a stub only. Clock nets
  get none.
- Five passes at most, in place of three.

The stage ran 3 hours 50 minutes (13,780 s, 9.0 GB). Up to pass 0 it is the
same run as eco-5, which shows that the stage repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before, on route-3's extraction
     - setup -0.03 ns at ss, hold +0.02 ns
   * - Repair before the route
     - as eco-5: 406 cells resized, 141 buffers, 6 hold buffers, 481 SRAM
       input buffers; 7,656 old diodes taken out
   * - Full route
     - 0 router violations (52 minutes)
   * - Antenna rounds
     - 184 nets over the rule (335 diodes; the round's route 21 minutes),
       then 11 (22 diodes), then 0
   * - Pass 0
     - 141 slew, 0 capacitance, 0 antenna nets; setup +0.191 ns, hold
       +0.049 ns
   * - Pass 1
     - 32 ``buf_8`` repeaters on 15 nets (178 to 1,435 um, 0.05 to
       0.48 pF), then the repair: 57 buffers, 136 cells resized; 521 nets
       rerouted; 24, 4, 2 and 1 nets over the antenna rule after each route
   * - After pass 1
     - 21 slew, 0 capacitance, 1 antenna net; setup +0.319 ns, hold
       +0.047 ns
   * - Pass 2
     - an antenna repeater on the one net; 11 repeaters on 5 nets; 11
       buffers, 15 cells resized; 73 nets rerouted
   * - After pass 2
     - 2 slew, 0 capacitance, 0 antenna nets; setup +0.320 ns
   * - Passes 3, 4 and 5
     - 3, 3 and 2 repeaters on one chain of pieces each time; 8, 4 and 3
       nets rerouted
   * - After pass 5 (the stage's end)
     - 1 slew pin, ``long_net_repeater26015/A`` at 0.82 ns against 0.75;
       setup +0.320 ns, hold +0.048 ns; 53 long-net repeaters in all

The counts are pins over the limit at either of the stage's two corners (slow
and fast), on the stage's own extraction (``flow/extract.tcl``).

Why the last pin stays
----------------------

Passes 3 to 5 each worked on the same net, a piece of a chain that crosses
the SRAM of bank (1, odd) from north to south. Its repeaters are placed on the
straight line from driver to load, so the ones that fall inside the macro are
legalized to its edges: the last piece runs from ``long_net_repeater26014`` at
(1,619, 1,124) just north of the macro to ``long_net_repeater26015`` at
(1,625, 690) just south of it, 434 um with nothing between. Every pass cut the
chain again, and each time the piece across the macro was left as long as the
macro is tall (416 um). A read of eco-5's pass 1 found the same for another
net: a 270 um piece whose route ran round the whole bank (its wire's bounding
box 771 by 492 um) and carried 0.39 pF.

The fix that follows is a repeater path that keeps to the channels (round the
macro through the column channel) or a stronger driver for the piece that has
to cross it, not more pieces on the straight line. It is not in this run.
