signoff-12: make signoff of the repaired RTL, stopped in the ECO stage
======================================================================

``make signoff THREADS=8`` from an empty build folder, with an empty HOME,
at commit 5da4782 (the flow of 206fff7 with the repaired RTL), started at
11:25 on a machine otherwise idle but for a few timer sessions of 4 to 6
threads on copies of its databases. It ended after 5 hours 16 minutes with
an error in the ECO stage, so no GDS, own check, view or sign-off run was
reached. This record gives what the stages did, what was read on their
databases in separate timer sessions, and the causes found.

Stages
------

- Synthesis through the global route: 20 minutes (global placement 10.7).
  Everything up to the detailed route stage repeated signoff-11's figures:
  1,448 antenna nets on the global route, 497 after the jumpers, 1,738
  diodes on the estimate.
- Detailed route stage: 4 hours 31 minutes. The first route ended at 12:28
  (43 minutes), pass 0 took 106 minutes (its route of 2,663 nets started
  from 47,346 violations), and the later passes 60, 15, 13 and 6 minutes.
  The figures below are the stage's own, each on the extraction at a
  pass's start:

  .. list-table::
     :header-rows: 1

     * - Before pass
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
     * - slew pins
       - 781
       - 215
       - 0
       - 0
       - 0
       - 0
     * - capacitance misses
       - 12
       - 9
       - 0
       - 0
       - 0
       - 0
     * - antenna nets
       - 347
       - 123
       - 32
       - 10
       - 1
       - 1
     * - setup at ss, as the stage read it
       - -2.386 ns
       - -0.028 ns
       - -0.016 ns
       - +0.070 ns
       - +0.071 ns
       - +0.071 ns
     * - hold at ff
       - +0.038 ns
       - +0.049 ns
       - +0.031 ns
       - +0.037 ns
       - +0.037 ns
       - +0.037 ns
     * - cells more / nets routed again
       - 1,064 / 2,663
       - 511 / 611
       - 100 / 92
       - 20 / 22
       - 11 / 1
       - passes stop

  Pass 0's clock balance repeated signoff-11's: 48 leaves resized, 3 split,
  insertion 3.740 to 3.447 ns and skew 0.865 to 0.404 ns at ss on the
  route's extraction. Pass 5 found the same antenna net as pass 4 and the
  passes stopped; the last route's 5 violations on 9 nets were routed again.
  The stage's last report, on its final extraction, gave setup +0.07 ns and
  hold +0.04 ns.
- ECO stage: 25 minutes, then an error. On its own extraction of the
  detailed route database it found setup -0.292 ns and the one antenna net,
  and ran its passes after a global route in its own session. Its routes ran
  without DRT-1231 (13 and 11 changed nets), but setup went from -0.292 to
  -0.155 ns after the first pass and to -1.522 ns, with 7 slew pins, 1
  capacitance miss and the same antenna net, after the second, and the
  passes stopped. Its placement check then failed (DPL-0033: padding check
  failed on ``u_beat_in.beat_data[136]`` and ``[147]``), because the stage
  legalizes with the tie cells' padding and, unlike the detailed route
  stage, did not set it back to 0 before its check.

Read on the databases in separate timer sessions
------------------------------------------------

Setup. A new timer session on ``detail_route.odb``, with the kit's max
extraction by the flow's own script and the flow's constraints
(``flow/timing.tcl`` and ``flow/tree_constraints.tcl``), gives -0.292 ns,
as the ECO stage did, where the detailed route stage had reported +0.07 ns.
The same session on ``pass_5.odb`` (the database that the stage read as
+0.071 ns before pass 5) gives -0.291 ns, with or without a placement
estimate under the extraction, so the miss was there before the stage's
last passes and the stage's own figures were too high. With the derates
removed the same session reads +0.56 ns, so the derates are not the cause.

Cause. The clock balance gives each net that it joins when it takes a
stage out (``cfg_delay_net``, ``core_row_west_net`` and
``core_row_east_net`` here) the capacitance of its two wires with
``set_load``, and ended with ``set_load 0`` on them. In the timer a net's
load overrides its parasitics, and 0 is a load too: in the new session on
``pass_5.odb``, ``report_net cfg_delay_net`` shows 0.1945 pF of wire from
the extraction and 0 after ``set_load 0``, and the worst setup slack goes
from -0.291 to +0.07 ns, the stage's own figure. So every pass after the
balance timed those three clock nets with no wire, and the launch clock of
the failing paths, which runs through ``cfg_delay_net``, came about 0.36 ns
early. With each of the three given its extracted wire capacitance
instead, the same session reads -0.265 ns. Two other ways were tried in
sessions of their own and dropped: moving a joined net's pins to a new net
and deleting the old one left a stale load behind (a wire capacitance of
-1.1e13 pF and a slack of -1.8e13 ns in that session); and ``read_spef``,
with or without ``-increment``, dropped the placement estimate (0.172 pF)
of a net that the SPEF does not hold, so a renamed net had no wire. The worst paths run from
``u_regs.g_reg[8].g_byte[1].byte_q[3]`` (``clk_cfg``) to the saturation
registers of upstream lanes 3 and 1 (``clk_core``): -0.292, -0.217 and
-0.093 ns, with the 0.75 ns between the two clocks and the launch clock
through the delay cell that the balance put ahead of ``cfg_gates_3``
(0.414 ns).

ECO stage. On its ``pass_2.odb`` and extraction, a new session reads the
same -1.522 ns, from the same configuration register into upstream lane 0:
on that path the repair buffer ``place18248`` (``buf_6``) drives 0.569 pF
with 1.68 ns of slew after the pass's route. Whether the repair gave it far
loads or the route a long detour was not read.

Antenna. The net that stays is ``channel_net_777`` into
``u_beat_in.beat_data[188]``: its met5 side-area ratio is 7,514 against the
6,612 that its diodes allow. Pass 4 added 11 diodes to it; the route moved
the wire too.

Clock trees. ``scripts/check_clock_tree.tcl`` at ss on ``pass_1.odb`` (after
pass 0's balance and route), with the kit's max extraction:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, target
     - Skew, target
   * - ``clk_core``
     - 3.543 ns, 3.5 (FAIL)
     - 0.429 ns across core and configuration, 0.6
   * - ``clk_cfg``
     - 3.534 ns, 3.5 (FAIL)
     -
   * - ``clk_p0`` to ``clk_p3``
     - 1.839 to 1.928 ns, 3.0
     - 0.180 to 0.199 ns, 0.5

The balance had measured 3.447 ns on the route before its changes, with the
wires of the nets that it joins as lumped loads. By tap, the latest sink
after the route is 0 to 0.09 ns later than the balance's last figure for the
core taps that it kept, 0.09 and 0.11 ns later for the two that it took out
(``core_tap_row_2`` 3.438 to 3.526 ns, ``core_tap_row_1`` 3.432 to 3.543
ns), and 0.11 to 0.15 ns later for every configuration tap (``cfg_gates_0``
3.403 to 3.534 ns), whose common root lost its delay stage in the balance.
The taps behind a stage that the balance took out, where the joined net's
wire counted as a lumped load without its resistance, are the ones that
moved most. The latest core path is 8
stages: the constraints' ``clkbuf_8`` driver into the pin's 0.164 pF (0.332
ns), the trunk's centre buffer (0.527), the west delay stage (0.359), the
split (0.284), the row branch (0.440), the tree builder's root (0.472), its
second level with 15 loads and 0.316 pF (0.587) and a ``clkbuf_8`` leaf
(0.534). Five groups of sinks end within 0.05 ns of the target (the two row
taps, ``cfg_gates_0``, ``core_tap_south_1east`` at 3.505 and
``core_gates_1`` at 3.463 ns), so no single tap decides it. The final
database was not measured, since the run did not reach one.

Changes after the run
---------------------

- The ECO stage sets the tie cells' padding to 0 before its fillers and its
  placement check, as the detailed route stage does.
- The clock balance no longer ends with ``set_load 0``: a joined net keeps
  its lumped wire capacitance for the rest of the detailed route stage's
  session, 0.026 ns of setup from the new session's figure on
  ``pass_5.odb`` instead of 0.36 ns. Not yet run through a stage.

Next
----

- The lumped loads leave the joined nets without their wires' resistance in
  the detailed route stage. A pi model annotated on each joined net
  (``set_pi_model``), which the extraction after the route replaces, would
  take it in; not tried.
- Find why the ECO stage's second pass left ``place18248`` driving 0.569
  pF (setup -0.155 to -1.522 ns).
- The antenna net that diodes do not mend needs another remedy, such as a
  repeater beside its gate.
- Clock insertion at ss: five groups of sinks end within 0.05 ns of the
  target, and the balance's figure for the taps behind a joined net was 0.1
  ns early. The balance should time a joined net with its wire's
  resistance, or measure again after the route and act then.
