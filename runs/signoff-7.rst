signoff-7: release 1.1, ``make signoff`` from an empty build folder
=====================================================================

Two ``make signoff THREADS=8`` runs from an empty build folder, each one
command with an empty HOME, on an otherwise idle machine.

First run, commit 5a0768c: stopped in the second repair pass
-------------------------------------------------------------

Synthesis through the global route took 17 minutes (global placement 414 s,
global route 268 s). The databases of detailed placement, the clock trees
and the global route are bit for bit those of run records gpl-3, cts-3 and
groute-6, and the detailed route stage repeated route-5 to the end of its
first pass: 0 violations after the first route; 305 slew pins, 4 capacitance
misses and 713 antenna nets before pass 0, 2,113 diodes, 2,347 cells more
and 2,810 nets routed again; 16 slew pins, 11 capacitance misses, 160
antenna nets, setup +0.135 ns and hold +0.037 ns before pass 1.

Pass 1 put 418 diodes on the 160 nets (2,531 in all; the diode repair
reported one net that it could not repair further). 57 of the 160 nets had
had diodes in pass 0 already, and each got an antenna repeater, three of
them on nets of the core clock tree (``clknet_0_core_tap_south_outer``,
``clknet_leaf_19_core_tap_south_2``, ``clknet_2_2__leaf_core_tap_south_2``).
The long-net repeaters and the repair followed (154 slew and 6 capacitance
violations on the estimate, 85 cells resized, 49 buffers), and the setup
repair then started at -3.492 ns with 263 failing endpoints and stopped the
stage with GRT-0703 ("No segment was found in the routing that connects to
the pin position"), 1 hour 39 minutes after the start.

Two sessions replayed pass 1 on the database that it started from
(``pass_1.odb``, with a global route of their own and pass 1's extraction;
setup +0.097 ns, hold +0.040 ns at their start):

.. list-table::
   :header-rows: 1

   * - After
     - Repeaters as in the run
     - No repeater on a clock net
   * - antenna repeaters
     - hold -0.235 ns, 28 slew pins
     - hold +0.040 ns, 4 slew pins
   * - long-net repeaters
     - hold -3.298 ns, 0 slew pins
     - hold +0.040 ns, 0 slew pins
   * - repair and setup repair (0.3 ns margin, to make it work)
     - setup +0.312 ns, hold -3.298 ns
     - setup +0.312 ns, hold +0.040 ns
   * - hold repair
     - hold +0.055 ns
     - hold +0.087 ns

A repeater in a clock tree delays every sink behind it, and the long-net
repeaters then followed the tree's new nets, whose loads are buffers and not
clock pins, which their own test for a clock net did not catch. Neither
session met GRT-0703, so the error itself was not reproduced outside the
stage's session; it came in the setup repair of the skewed tree. Changes
(commit d872b4b):

- no antenna or long-net repeater goes on a net whose driver the timer
  counts in a clock network; such a net keeps to its diodes;
- an error in a later pass's timing repair is written to the log and the
  pass goes on, so the next pass's extraction judges the block;
- the passes stop once a pass leaves as many misses as the one before it,
  since each pass costs a route of much of the block.

The global route database of the second run is bit for bit that of the
first, so the change did not touch the global route stage's long-net
repeaters.

Second run, commit d872b4b: stopped at the end of the session
---------------------------------------------------------------

Started 1 hour 50 minutes into the session, from an empty build folder
again. Synthesis through the global route took 18 minutes, and the global
route database is bit for bit the first run's, so the new test for a clock
net changed none of the global route stage's long-net repeaters. The
detailed route stage then ran as follows (the times are those at which each
pass wrote its database):

.. list-table::
   :header-rows: 1

   * - On the route's extraction
     - Pass 0 (after the first route)
     - Pass 1
     - Pass 2
   * - stage time at the pass's start
     - 34 min
     - 1 h 33 min
     - 2 h 26 min
   * - slew pins over 0.75 ns at ss
     - 305
     - 16
     - 2
   * - capacitance misses (SRAM outputs over 90% included)
     - 4
     - 11
     - 1
   * - nets over the antenna rule
     - 713
     - 160 (57 of them also in pass 0)
     - 52 (4 of them in pass 1, 4 in pass 0)
   * - setup at ss, hold at ff
     - -0.408 ns, +0.043 ns
     - +0.135 ns, +0.037 ns
     - +0.114 ns, +0.039 ns
   * - diodes put in by the pass
     - 2,113
     - 418 (2,531 in all)
     - 74 (2,605 in all)
   * - cells more, nets routed again
     - 2,347, 2,810
     - 540, 561
     - 98, 157
   * - route of the changed nets: violations at its first iteration, at its end
     - 42,955, 0
     - 13,984, 1 (after the 20 iterations allowed)
     - 6,444, 92 after 15 iterations (stopped)

Pass 1 put no repeater on the three clock nets ("is a clock net, no
repeater"), and its long-net repeaters and repair did not run the setup
repair, since setup stayed positive. Pass 1's route ended with one
violation after its 20 iterations; pass 2's route had to remove it.

Pass 2's route of its 157 changed nets started at 6,444 violations and
stood at 92 after 15 iterations, 58 minutes after it started (6,444, 988,
831, 342, 270, 265, 236, 235, 228, 228, 126, 123, 110, 92, 92), when the run
was stopped at the end of the session, 3 h 44 min after the run's start.

The passes do not converge fast enough for the stage to end inside the
session. Each costs about 55 minutes (extraction, diodes and repair about 8,
the route of the changed nets about 45), whatever the number of changed
nets: 561 changed nets still start the route at 13,984 violations, and 157
at 6,444. Most of each pass's antenna nets are new ones (103 of 160 in pass
1, 44 of 52 in pass 2). ``check_antennas -verbose`` on the database before
the route that broke them gives where they stood:

.. list-table::
   :header-rows: 1

   * - New antenna nets
     - Pass 1 (on ``pass_0.odb``)
     - Pass 2 (on ``pass_1.odb``)
   * - nets
     - 103
     - 44
   * - not yet in that database (added by the pass before)
     - 13
     - 23
   * - worst ratio against the rule, median of the others
     - 0.43
     - 0.43
   * - of the others, at 0.8 of the rule or more
     - 13 of 90
     - 3 of 21

So a ratio margin on the diode rounds would have caught few of them: the
route of each pass changes the routes of nets that it does not have to
route (their ratios rose from about 0.4 of the rule to over it), and the
nets of the cells that a pass adds break the rule after their own first
route. The diode rounds themselves are not where the passes lose time.

Area and power after pass 1
---------------------------

On ``pass_2.odb`` (the database after pass 1's route, with its 2 slew pins,
1 capacitance miss and 52 antenna nets), ``make cell-breakdown`` gives
598,954 um\ :sup:`2` of standard cells, 2.6% below release 1.0's 615,256
(route-5's 596,030 after pass 0, plus 418 diodes for 1,046 um\ :sup:`2`, 49
repair buffers and 73 repeaters). The sign-off checks parasitics, power and
IR (``--only``, from a scratch copy of the configuration that names that
database) give:

.. list-table::
   :header-rows: 1

   * - Power check, workload at tt
     - Release 1.0 (rebuild-1)
     - After pass 0 (route-5)
     - After pass 1
   * - clock network
     - 20.160 mW
     - 17.120 mW
     - 17.130 mW
   * - registers
     - 27.186 mW
     - 27.300 mW
     - 27.281 mW
   * - combinational
     - 27.372 mW
     - 27.048 mW
     - 27.260 mW
   * - SRAM macros
     - 91.369 mW
     - 91.373 mW
     - 91.369 mW
   * - total
     - 166.087 mW
     - 162.841 mW
     - 163.041 mW
   * - standard cells (total less the SRAMs)
     - 74.718 mW
     - 71.468 mW
     - 71.671 mW, 4.1% less

IR drop fed at the strap ends: 0.560% (10.08 mV). These figures come from a
database that still has misses, so they are steps towards release 1.1's
figures, not its own.

What the next run needs
-----------------------

``make signoff`` from an empty build folder does not fit in 5 hours with
this stage: 52 minutes to the first route's end, then about 55 minutes for
each pass, with three passes reached and more to come, then the ECO stage,
our checks and views (about 20 minutes) and the sign-off run (about 50).
The passes have to end after one or two routes. Where to look, from these
figures: why the route of a few hundred changed nets starts at thousands of
violations and reroutes nets that did not change (the legalization of the
pass's new cells beside locked ones, and the incremental global route's
guides, are the first suspects; neither was measured here), and the
antenna check of the new nets before their route (jumpers on the
incremental global route, as before the first route).
