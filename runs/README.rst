Runs
====

``runs.csv`` has one row per flow run: the stage reached, setup slack (WNS,
TNS) at the slow corner and the worst hold slack, global-route overflow, DRC
count, core area and placed cells without taps. Placement figures use ideal
clocks and placement-estimated wires, global-route figures wires estimated from
the routes. Every setup figure includes 5% OCV, the 10% SRAM derate and the
clock uncertainties. Empty fields were not measured. The records below are
the runs that decided something.

* ``groute-1.rst``: the first global route of the full design, and the
  channel repeaters that followed.
* ``place-2.rst``: the first placement of the full design that meets timing.
* ``groute-2.rst``: the global route after the repeaters, and what is left.
* ``groute-3.rst``: the repeaters spread over the channel junctions, and the
  ``vec`` registers that still sit far from their pins.
* ``cts-1.rst``: the first clock trees from the stock tree builder, which
  miss the core's skew and insertion targets.
* ``cts-2.rst``: the planned core trunk, which meets every tree target on
  estimated wires.
* ``groute-4.rst``: the first global route in the flow after the tree, the
  repair inside it, and the nets that cross the banks.
* ``groute-5.rst``: the row channel's shortfall of horizontal tracks, and the
  first global route with no overflow.
* ``route-1.rst``: the first detailed route, GDS and our own checks on the
  final database.
* ``signoff-1.rst``: the first whole sign-off run and what it changed in the
  configuration.
* ``eco-1.rst``: the first ECO on the routed database, why it routes the
  block again, and the repair that had no wire estimates.
* ``eco-2.rst``: the ECO with wire estimates for the repair, which stopped at
  the final placement check.
* ``eco-3.rst``: the first complete ECO, which meets timing and the clock
  targets, and the whole sign-off run on it.
* ``eco-4.rst``: SRAM input buffers and repair passes on the ECO's own
  route, why its first route is a full one, and the long nets that the
  repair left.
* ``gpl-1.rst``: where global placement spends its time, and the change
  that would cut it.
* ``gpl-2.rst``: that change in the flow, what its first version broke, and
  where the stage's time goes now.
* ``route-3.rst``: ``make signoff`` from an empty build folder, through
  detailed route.
* ``eco-5.rst``: the ECO stage of that run with the long-net repeaters,
  stopped during its second pass.
* ``eco-6.rst``: the ECO stage run to its end, with repeaters counted from
  the routed wire, and why its last slew pin stays.
* ``signoff-3.rst``: the whole sign-off runs on eco-4 (signoff-3 and
  signoff-4), the clock-crossing uncertainty before and after, and recovery
  and removal by reset domain.
* ``signoff-5.rst``: ``make signoff`` on eco-6, the whole sign-off run on
  it, the clock-crossing path and recovery and removal by reset domain.
* ``release-1.rst``: the release run of 1.0, which fails on the two
  electrical pins.
* ``eco-7.rst``: the ECO stage with repeater paths round the SRAMs and the
  SRAM outputs measured by the stage, which leaves no electrical miss.
* ``signoff-6.rst``: the whole sign-off run on eco-7, SIGNOFF PASS, with the
  clock-crossing path and recovery and removal by reset domain.
* ``release-2.rst``: the release runs on eco-7 (release-2, which compared
  against the previous record, and release-3).
* ``rebuild-1.rst``: release 1.0 rebuilt from an empty build folder, its
  power by group and by cell origin, its ``scan_en`` arrival, worst paths
  and IR drop fed at the strap ends.
* ``gpl-3.rst``: virtual placer repairs (dropped), and the ``scan_en`` tree
  built by position.
* ``repair-1.rst``: repair margins, sizing options, buffer removal and
  power recovery in the repair after placement.
* ``cts-3.rst``: ``clkbuf_8`` leaf buffers in the clock trees.
* ``groute-6.rst``: long-net repeaters round the SRAMs at the global route
  stage, and antenna jumpers.
* ``route-4.rst``: the first run of the one-route stage, stopped in its
  first diode round.
* ``route-5.rst``: the one-route stage with one route per repair pass, its
  first pass, the power, IR and ``scan_en`` figures after it, and the error
  that stopped its second pass.
* ``signoff-7.rst``: release 1.1's ``make signoff`` from an empty build
  folder, twice: antenna repeaters in the clock tree stopped the first run,
  and the second showed how slowly the repair passes converge; area and
  power after the second pass.
* ``signoff-8.rst``: how far a repair pass's route moves other nets' wires,
  the held route of a pass's changed nets (the global router's blind spot for
  special wiring, and why the route still stalled), diodes on the global
  route's estimate, and two stopped ``make signoff`` runs.
* ``signoff-10.rst``: diodes on the global route's estimate and no antenna
  repeaters, which end the detailed route stage's passes; the first 1.1
  ``make signoff`` from an empty build folder to end (2 h 56 min), whose
  sign-off run fails only the clock pins' slew at tt.
* ``signoff-11.rst``: the bench runs that fail on release 1.0's RTL and the
  RTL repairs, the clock leaf change and its trial on the detailed route
  stage, the clock tree check on the kit's rules, and the first ``make
  signoff`` with all of them.
* ``signoff-12.rst``: ``make signoff`` of the repaired RTL from an empty
  build folder, stopped in the ECO stage after 5 h 16 min; the detailed
  route stage's own setup figure against a new timer session's, the
  antenna net that diodes do not mend, and the clock trees at ss after the
  balance's route.
* ``signoff-13.rst``: ``make signoff`` of the repaired RTL at the fixed
  outline, which ends SIGNOFF PASS; the clock trees on the kit's rules at
  every corner, and the ECO stage's late clock branches tried on
  signoff-12's database.
* ``release-4.rst``: the release run of the repaired RTL on signoff-13's
  database.
