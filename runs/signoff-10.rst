signoff-10: diodes on the estimate, and a detailed route stage that ends
=======================================================================

Run record signoff-8 left the detailed route stage as in signoff-7: a first
route, then repair passes of about 55 minutes each, whose antenna misses fell
713, 160, 52, and a third pass whose route stalled beside the SRAM of bank
(1, odd). This record has three runs, all ``THREADS=8`` ``make signoff`` from
an empty build folder unless said otherwise, on an otherwise idle machine
apart from the runs named beside them.

Changes before the first run (commit f6b5bf4)
---------------------------------------------

- A net that breaks the antenna rule again after its diodes gets diodes
  again, as a new one does, and no antenna repeater. signoff-7's pass 1 had
  put a repeater halfway along each such net: 23 of pass 2's 52 antenna nets
  were those repeaters' nets. Read on signoff-7's ``pass_2.odb``, 21 of them
  are the repeaters' new nets, each with two pins and 194 to 679 um of
  bounding-box half-perimeter. A wire that breaks the rule several times
  over can still break it when halved (one of pass 2's nets, 490 um of met2
  to a ``buf_2`` input, had a side-area ratio of 1,823 against 400).
- Every pass with antenna nets runs the diode repair. Before, a pass whose
  antenna nets all had diodes from an earlier pass skipped it.
- After the passes, the nets that the last route's violations name lose
  their wires and are routed again, twice at most (signoff-7's pass 1 route
  had ended with one short).

signoff-10a, commit f6b5bf4: stopped in pass 1
----------------------------------------------

Synthesis through the global route took 14 minutes, and the databases of
detailed placement, the clock trees and the global route are bit for bit
signoff-8's. The first route (27 minutes) and pass 0 (42 minutes) repeated
signoff-7: 305 slew pins, 4 capacitance misses and 713 antenna nets before
pass 0, 2,113 diodes, 2,810 nets routed again. Before pass 1: 16 slew pins,
11 capacitance misses, 160 antenna nets (57 of them with diodes from pass 0),
setup +0.135 ns, hold +0.037 ns. Pass 1 put 418 diodes on the 160 nets, 14
long-net repeaters on SRAM outputs and long nets, 493 cells in all (540 in
signoff-7 with its antenna repeaters), and routed 519 nets again. The run was
stopped in that route, 1 hour 47 minutes after its start, once the trial
below had shown a faster end.

Trial: diodes on the estimate, on 7 threads
-------------------------------------------

Beside signoff-10a, the detailed route stage of commit f6b5bf4 with one
change ran on 7 threads, directly (``openroad -threads 7
flow/detail_route.tcl``) on signoff-8's global route database, which equals
signoff-10a's: after the jumpers, ``repair_antennas`` without
``-jumper_only`` and with no ratio margin put diodes where the global
route's estimate still broke the rule. Run record signoff-8 had tried the
same in front of one route only and had not followed it through the passes.

On the estimate: 1,485 antenna nets, 523 after the jumpers, 1,860 diodes,
126 after them. The stage then took 116 minutes in all:

.. list-table::
   :header-rows: 1

   * - Before pass
     - Slew pins
     - Cap misses
     - Antenna nets (with earlier diodes)
     - Setup, hold (ns)
     - Diodes added, in all
     - Nets routed again
     - Pass took (min)
   * - 0
     - 697
     - 10
     - 364 (0)
     - -0.461, +0.043
     - 938, 2,798
     - 2,736
     - 27
   * - 1
     - 140
     - 7
     - 120 (16)
     - +0.093, +0.028
     - 236, 3,034
     - 602
     - 25
   * - 2
     - 0
     - 1
     - 37 (13)
     - +0.178, +0.030
     - 75, 3,109
     - 107
     - 10
   * - 3
     - 0
     - 0
     - 9 (5)
     - +0.185, +0.030
     - 21, 3,130
     - 23
     - 9
   * - 4
     - 0
     - 0
     - 2 (2)
     - +0.185, +0.030
     - 4, 3,134
     - 8
     - 6
   * - 5
     - 0
     - 0
     - 1
     - +0.185, +0.030
     - (the stage's limit of five passes)
     -
     -

Against signoff-7 the first route leaves half the antenna nets (364 for
713), and each pass's list falls by three to four times where signoff-7's
fell by three, so the tail ends within the stage; the late passes route few
nets, and their routes take minutes. The cost is more slew misses before
pass 0 (697 for 305, the diodes' load on long nets) and more diodes: 3,134
after pass 4, against 2,605 after signoff-7's pass 2 (and 7,012 in release
1.0).

Every route of the trial, the first included, ended with the same single
violation after its 20 iterations, a metal spacing on met4 at the pin
``dout0[3]`` of the SRAM of bank (2, even) on that SRAM's edge; the two
clean-up routes of its net left it too. On a GDS of the trial's database,
the sign-off's ``routing`` check (the technology LEF's rules, opens and
shorts), ``drc`` and ``lvs`` passed (``--only``, so no sign-off), and its
``antenna`` check failed only on the one net left. Its power check gave
163.26 mW and its slack check setup +0.133 ns and hold +0.028 ns.

The ECO stage in a new session
------------------------------

The ECO stage on the trial's database (one antenna net: one diode, three
nets routed again) stopped with DRT-1231 on ``RESET_B`` of a register in
``g_port[2].u_ds_lane``, a pin of a net that it had not touched, although
the stage had run a global route of the whole block first. So the global
route alone does not keep a new session's route from DRT-1231 (run record
signoff-8's trial had only removed wires, without a new cell).

Commit 85ef0d2: the diodes on the estimate go into the detailed route stage,
and the stage's limit rises to eight passes.

signoff-10b, commit 85ef0d2: ``make signoff`` from an empty build folder
-------------------------------------------------------------------------

Started at 19:24:39 as one command (``make signoff THREADS=8``, empty HOME),
beside the trial's ECO-stage and sign-off checks on up to 7 threads.

- Synthesis through the global route: 14.5 minutes; the databases through
  the global route are bit for bit signoff-10a's and signoff-8's.
- Detailed route stage: 113 minutes (6,795 s). Its figures before each pass
  equal the trial's above, pass for pass, on 8 threads where the trial ran
  on 7. The first route took 25 minutes and the passes 24.5, 23.6, 9.8, 9.5,
  5.3 and 5.4. Pass 5 put one diode on the last antenna net and routed 3
  nets again, and pass 6 found no slew, capacitance or antenna miss (setup
  +0.185 ns, hold +0.030 ns on the stage's own extraction): 3,135 diodes in
  all. The last route left the one met4 spacing at the pin ``dout0[3]`` of
  the SRAM of bank (2, even), and the two clean-up routes of its net left it
  too (the sign-off's routing and DRC checks judge it below).
- ECO stage: 98 s; its extraction found no miss, so it passed the database
  through.
- GDS, our own checks and the views: floorplan and routing layers, scan
  shift through all 16 chains, skew and insertion at ss, tt and ff (core and
  configuration 0.536 / 0.341 / 0.253 ns of skew against 0.6, insertion
  3.371 / 1.993 / 1.383 ns against 3.5), the four-state check, the bench
  cases and ``make check-views`` (15 ps at most against 20) all passed, and
  each failing case failed as it must.
- The whole sign-off run (``signoff run ... -j 4 --record``): **SIGNOFF
  FAIL**, 29 checks passed and one failed, ``clocks``: at tt, 194 of 10,212
  clock pins have a slew over 150 ps, the worst named 171.35 ps at
  ``g_port[1].u_us_lane.difference_q[55]$_DFF_P_/CLK`` (func and shift
  alike). Everything else passed: setup +0.133 ns at ss, hold +0.028 ns at
  ff, recovery +3.455 ns; electrical with 0 pins over at every corner (worst
  SRAM output 22.95 fF against 27.56); antenna with 0 nets; routing with 0
  violations, so the router's single met4 spacing above is not a rule break
  of the technology LEF; DRC and LVS; IR 0.555% on ``VDD`` and 0.561% on
  ``VSS`` fed at the strap ends; power 163.26 mW.
- The reports after it passed: reset timing (removal +0.171 ns at port 2),
  ``scan_en`` arrival 10.078 ns at ss behind 9 to 21 buffers (bound 20 ns),
  the worst paths, power by origin (standard cells 71.889 mW, clock tree
  16.962 mW) and the cell count (602,359 um2 of standard cells, 54,638
  cells, 3,135 of them diodes).
- ``make signoff`` ended with an error, from the sign-off run, after 2 hours
  56 minutes (175 min 44 s).

Because the run did not pass, ``runs/signoff.csv`` and ``views/`` keep
release 1.0's figures and views in the commit that records this run; the
run's own figures are the ones above.

Why the clock pins' slew
------------------------

The clocks check judges the slew at every clock pin at tt against 150 ps,
which the flow does not time: it repairs at ss and ff against the 0.75 ns
limit. A session on the final database with the sign-off's tt parasitics
(its own measure: 203 pins over, with the same 171.35 ps at the pin named)
put every pin over on 15 leaf buffers, all ``clkbuf_8``, with 12 to 21
sinks each; the worst leaf, ``clkbuf_leaf_20_core_tap_row_1`` with 21
sinks, reached 227 ps. Leaves of ``clkbuf_8`` came in with run record cts-3
(4,716 um2 less than the builder's own ``clkbuf_16``). In the same session,
with all 393 ``clkbuf_8`` leaves swapped for ``clkbuf_16`` on the same
wires, one pin stayed over (152 ps on that worst leaf), and the clock
group's power at tt rose from 18.8 to 21.8 mW (the timer's own activity).
So going back to ``clkbuf_16`` leaves costs about 3 mW of the 0.59 mW that
the power target has left (71.889 against 72.48), and still leaves the
worst leaf at the limit.

The same sessions, at tt and at ss on the sign-off's parasitics, gave each
of the 393 leaves' worst sink slew. The ratio of ss to tt lies between 1.55
and 1.67, so a bound of 0.20 ns at ss on the flow's slow corner selects 62
leaves and misses none whose tt slew is over 135 ps; at about 7.6 uW for
each ``clkbuf_8`` made a ``clkbuf_16``, resizing those 62 would cost about
0.5 mW. The worst leaves sit at their sinks' centroid, but their sinks
spread far beyond the builder's 60 um cluster diameter: 126 by 46 um for
``clkbuf_leaf_20_core_tap_row_1`` (21 sinks), 46 by 103 um, 73 by 86 um,
and 217 by 35 um for ``clkbuf_leaf_6_core_tap_north_1`` (14 sinks, in the
strip north of the banks). The wire, not the driver, then sets the slew,
which is why a ``clkbuf_16`` alone leaves the worst leaf at 152 ps. The fix
to run next splits such clusters (where the sinks' spread exceeds the
diameter) or resizes the leaves over the bound, judged first on the global
route's estimate against these figures; neither has been run.

One trial at the clock tree stage only (``flow/cts.tcl`` on signoff-10b's
detailed placement, on 8 threads): the same leaves' sink spread is there
straight after the tree (114 of the 393 leaves with a sink bounding box
over 100 um of half-perimeter, up to 292 um), so the builder does not hold
its 60 um diameter. With a diameter of 40 um it built 607 leaves, of which
66 were still over 100 um (up to 254 um): the spread falls by less than half
for 214 more leaf buffers, whose power would be more than resizing the 62
leaves above. That trial went no further.

Targets after this run
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bar
     - Release 1.0
     - signoff-10b
   * - Sign-off
     - SIGNOFF PASS, release run
     - PASS (signoff-6, release-3)
     - FAIL on ``clocks`` (tt clock slew, 194 pins); release run not run
   * - Standard-cell area
     - 584,494 um2
     - 615,256 um2
     - 602,359 um2, 2.1% below; not met
   * - Standard-cell power
     - 72.48 mW
     - 74.718 mW
     - 71.889 mW, 3.8% below; met on this database
   * - ``make signoff`` from an empty build folder
     - one command, 5 hours on 8 threads, SIGNOFF PASS
     - longer than a session
     - one command, 2 h 56 min on 8 threads, ends in the sign-off's failure
       on ``clocks``
   * - CI
     - 20 minutes
     - about 26 minutes
     - not changed by this run (742 s for commit 23f2a47)
