signoff-8: repair passes routed with the other nets held
=========================================================

Run record signoff-7 left the detailed route stage too slow for one session:
each repair pass's incremental route ran 50 to 60 minutes, and the antenna
misses fell slowly (713, 160, 52 nets) because the route of a pass's changed
nets also moved other nets' wires. This record measures that, tries routing a
pass's changed nets with every other net held, and stops both ``make
signoff`` runs that it started before their detailed route stage ended. No
1.1 sign-off run exists after it.

How far a pass's route reaches
------------------------------

The databases that signoff-7's second run saved before each pass
(``pass_0.odb`` to ``pass_2.odb``) were compared net by net (wire length and
number of wire entries of each net present in both):

.. list-table::
   :header-rows: 1

   * - Route of
     - Nets in the pass's list
     - Nets with another pin count
     - Nets with other wires, same pin count
     - New nets
   * - pass 0
     - 2,810
     - 685
     - 7,402
     - 242
   * - pass 1
     - 561
     - 202
     - 2,071
     - 122

The route of pass 1's 561 changed nets rewired about 2,000 nets, most of which
the pass had not touched. Such nets are one source of the next pass's antenna
misses (signoff-7: 103 of pass 1's 160 antenna nets were not among pass 0's).

The held route (commit ceb3935)
-------------------------------

``flow/held_route.py`` and ``flow/held_route.tcl``: the stage writes a DEF;
every routed net outside the pass's list becomes a special net whose wiring is
the same shapes as special wiring (widths and end extensions written out,
patches as short paths); a session of its own reads the technology and cell
LEFs and that DEF, routes the regular nets (global, then detailed route) and
writes a DEF; the stage takes the routed nets' entries from it and loads them
with ``read_def -incremental``. Nets left in a DRC violation are routed again
in up to three rounds, letting go every held net within 5 um, then 15 um, of
the violations. ``make held-route`` tests the rewrite on a small case, and it
fails on an unknown token and on a routed net missing from the DEF.

Trials, each on a database from signoff-7's second run (identical up to the
route of pass 0 with every run since):

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Violations, first iteration, then after the iterations shown
     - Time
   * - pass_2.odb, its 52 antenna nets alone (no new cell), round 1
     - 52 (+260 unrouted single-pin nets)
     - 2,340, then 92 after 20
     - about 3 min
   * - same, round 2 (683 nets within 5 um let go)
     - 995
     - 14,116, then 258 after 13 (stopped)
     -
   * - pass 0 of ``make signoff`` run signoff-8 (below), round 1
     - 4,686
     - 50,390, then 1,229 after 20
     - 38 min
   * - same changes, nets over the 3,142 new and changed cells let go
     - 12,315
     - 59,372, then 1,364 after 10 (stopped)
     -

The pass-0 route held 4,686 nets where the pass listed 2,810: 1,876 further
nets had no wires when the pass ended, 260 of them single-pin nets without
wires before it and 1,616 whose wires the pass's repair removed (1,298 with
the same connections, 318 with other pins in the same number). In-session, the
router routed them as well, which is part of why its route reached so far.

Cause found by reading the held route's log: with ``-verbose``, its global
route reported the same resources as a global route of the whole block
(met1 768,314 against 768,319), and its congestion report showed 8% use on
met1. The global router counts no special net's wiring against its capacity,
so it sent the pass's nets through gcells that the held wires fill, and the
detailed router, bound to its guides, could not leave them. Fix (commit
dca1d73): the held wires stand as routing obstructions (398,991 of them in
the trial below) while the global router runs, and go before the detailed
route. The global route then reported met1 611,729, met2 508,656 and met3
711,429 of resources.

The detailed route stage's first pass reroutes the most (2,810 nets, the clock
balance, the repair and 2,113 diodes), so it routes in its own session again,
as in signoff-7 (commit 028d3a6), and later passes and the ECO stage route
held, with the nets over new and changed cells let go from the first round.
The ECO stage on signoff-7's ``pass_1.odb`` is the trial of such a later pass
(its first pass: 418 diodes on 160 antenna nets, the long-net repeaters and
the repair; 493 cells more):

.. list-table::
   :header-rows: 1

   * - Held route of 519 changed nets, 582 new and changed cells
     - Nets routed
     - Violations, first iteration, then after 20
     - Time
   * - round 1 (2,984 nets over the cells let go), without obstructions
     - 3,763
     - 51,712, then 1,764 after 8 (stopped)
     -
   * - round 1, with the held wires as obstructions
     - 3,763
     - 18,086, then 553
     - 41 min
   * - round 2 (11,482 nets within 5 um let go)
     - 12,261
     - 30,278, then 382 after 15 (stopped)
     - 40 min to there

Of round 1's 553 violations, 505 are between a routed net and a held one,
413 of them met1 spacing and 131 met1 shorts, spread over the block (no
100 um square holds more than 42). The in-session route of the same pass in
signoff-7 ended with 1 violation after 20 iterations in 49 minutes.

Every held route stalled: the router fixes what lies between the routed nets,
but where a routed net's pin access or path meets a held wire it can only
move the routed net, and letting go the held nets near the violations (round
2) made a route of a quarter of the block that stalled in the same way. The
held route is not in the flow any more (commit of this record; it stays in
commits ceb3935 to c6fdeaf): every pass of the detailed route stage routes in
the stage's own session, as in signoff-7.

An incremental route in a new session
-------------------------------------

The ECO stage has no router state of its own, and in release 1.0's trials a
route of changed nets in a new session stopped with DRT-1231 (run record
eco-1). A trial on signoff-7's ``pass_2.odb`` in a new session: a global route
of the whole block, ``global_route -start_incremental``, the wires of the 52
antenna nets removed, ``-end_incremental``, detailed route. It ran without
that error: 869 violations at the first iteration, 1 after 20, in 31 minutes
(the held route of the same nets: 92), and 37 of the 52 nets still broke the
antenna rule after it (no diode was added). The ECO stage now runs such a
global route before its passes, which then route as the detailed route
stage's do.

Diodes on the global route's estimate
-------------------------------------

A third trial asked whether fewer antenna nets after the first route would
shorten the passes. On signoff-7's global route database, in one session:
global route, jumpers (1,485 antenna nets on the estimate, 523 after them),
then ``repair_antennas`` with no ratio margin on the estimate: 1,860 diodes,
126 antenna nets left on the estimate. The first detailed route then ended
with 1 violation after 20 iterations (45,953 at the first), as the stage's
own first route does, and left 364 antenna nets on the routed wires, against
713 without those diodes. Pass 0 would then put diodes on 364 nets instead of
713, but the passes after it come from the nets that pass 0's route moves, so
this halves the first round and adds about 4,700 um\ :sup:`2` of diodes
before it; it was not adopted.

The two ``make signoff`` runs
-----------------------------

- signoff-8, commit ceb3935, from an empty build folder (``build/`` moved
  aside and made anew): synthesis to global route in 26 minutes, beside a
  trial of the same stage; the detailed route stage repeated route-5 through
  pass 0's changes (713 antenna nets, 2,113 diodes, 2,347 cells more), and its
  held route was the pass-0 trial above. Stopped after round 1, 1 h 33 min after its start.
- signoff-9, commits 028d3a6 and then dca1d73, from signoff-8's stages
  through the global route (same keys): stopped in pass 0's in-session route,
  since that route repeats signoff-7's and the held pass after it is the
  ECO-stage trial above.

Neither run, nor any trial here, gives a 1.1 sign-off figure.

What the next run needs
-----------------------

The detailed route stage is again signoff-7's: a first route (about 31
minutes), pass 0 in its own session (about 55), pass 1 (about 50), then pass
2, whose route stalled at 92 violations in signoff-7 beside the SRAM of bank
(1, odd), where pass 1's antenna repeaters sat (23 of pass 2's 52 antenna
nets were those repeaters' nets). So the next change to judge is the antenna
repeater of pass 1: none near an SRAM's pins, or a second diode round in
its place. ``make signoff`` from an empty build folder then still needs
about 4 to 4.5 hours and the release run about 50 minutes more.
