signoff-11: the RTL repairs, clock leaves, and the clock tree check at the sign-off's corners
=============================================================================================

Release 1.0's RTL had three faults, and the project's clock tree check
measured the slow corner on other parasitics than the sign-off's. This record
has the bench runs that show the faults, the repairs, a trial of the clock
leaf change on the detailed route stage, and the ``make signoff`` from an
empty build folder that carries all of them.

Bench runs that fail on release 1.0's RTL
-----------------------------------------

Five runs were added to the bench (commit c0d3d41) before the RTL changed,
from the specification and the interface description. Each was run on
release 1.0's RTL and on the repaired RTL (204a0d7), with ``tb/build.sh`` on 4
threads:

.. list-table::
   :header-rows: 1

   * - Run (seed)
     - Case
     - Release 1.0's RTL
     - Repaired RTL
   * - ``feed_stop`` (14)
     - the scheduler stops after 300 beats of period 2 and starts again two
       strobes ahead
     - BENCH FAIL, 2,904 errors: every port gets the new run's pairs 300
       onwards as the rest of the old symbol
     - BENCH PASS, 0.5 s
   * - ``feed_realign`` (15)
     - a strobe two cycles after the 300th beat of period 2 starts a new
       superframe with a downstream period
     - BENCH FAIL, 894 errors: pairs 300 onwards were never written by
       ``vec_us``
     - BENCH PASS, 0.9 s
   * - ``feed_behind`` (16)
     - MF 4, MDS 1; port 1's ready low from cycle 1,400 of period 3 into
       period 5, port 2's until period 7, port 3's clock stopped as long as
       port 1's ready is low
     - BENCH FAIL, 6,162 errors: period 5 comes as a first pair with tag 4,
       and port 2's overrun is not flagged
     - BENCH PASS, 1.1 s
   * - ``write_one`` (17)
     - ``FLAGS`` clear, ``RMC_RELEASE`` and ``RMC_COMMIT``, each swept cycle
       by cycle against its hardware event in both phases of ``clk_cfg``
     - BENCH FAIL, 7 errors, each where the event falls in the pulse's first
       core cycle
     - BENCH PASS, 1.8 s
   * - ``framing_break`` (18)
     - MF 4, MDS 3; port 1 sends a first pair of period 2 one port cycle after
       pair 800 of period 1, written about 90 cycles before its read
     - BENCH FAIL, 51 errors: pairs 750 to 800 read as zero
     - BENCH PASS, 0.4 s

All 13 earlier runs pass on both. The repairs (204a0d7) add 50 flops: 1 in the
scheduler and 1 in the RMC buffer for the write-one pulses, 2 state bits in
each upstream feed, and 10 bits of each feed's symbol end that synthesis had
removed as constant. Flat synthesis gives 40,366 cells against 39,230.

The sign-off's function checks (``signoff run ... --only
lock,design,bench,coverage,mutants -j 2``) on the repaired RTL, with
design.json's twelve runs, passed with four survivors of the mutant draw: 13
and 17 as in release 1.0, 21 (in the lane, the new evaluation of a first pair
that waits for the read removed) and 22 (in the feed, the drop branch's clear
of its queue flag). Run on the mutated bench, the five new runs caught 17
(``write_one``) but not 21 or 22. ``framing_break`` then also broke port 0's
framing with a stray first pair that must wait past a period start (commit
dfff235): with mutant 21 applied to port 0 in a copy of the RTL, that run
fails with 243 errors and the others pass. Mutant 22 cannot change an output:
the feed reads its queue flag only in a read grant, which needs a pending
symbol, the drop clears the pending flag, and every way back to a pending
symbol (a restart) clears the queue flag too. With the bench's six runs
beyond design.json's twelve as an extra bench (commit 90b27af), the same
checks passed with survivors 13 and 22 only, bench 20 of 20 items, lines
98.3% and branches 97.0% by design.json's runs alone.

Clock leaves and the clock tree check
-------------------------------------

signoff-10b failed only the sign-off's clock pin slew at tt (150 ps), behind
15 ``clkbuf_8`` leaves (run record signoff-10). Commit f47f8b0 resizes a leaf
to ``clkbuf_16`` where its worst sink slew at ss is over 0.22 ns on the
detailed route's own extraction, splits a resized leaf that is still over,
and does it in pass 0 before the clock balance. It also made the clock tree
check extract each corner with the kit's rules (max at ss, nom at tt, min at
ff), by the flow's own extraction script, where it had used the platform's
``rcx_patterns.rules`` at every corner; an extraction that fails or writes no
SPEF fails the check, as it did on an unrouted database forced through that
branch.

On release 1.0's RTL (the global route database of the current flow, built
again on this machine with ``make groute``), with placement-estimated wires
at ss, 54 leaves were resized and 2 split, and the ``clkbuf_8`` leaves' worst
slew fell from 0.373 to 0.219 ns. That version also resized a leaf whose
latest sink came after the balance's 3.35 ns goal.

Trial signoff-11t: the detailed route stage of f47f8b0 on that global route
database, run directly on 6 threads beside the runs below. On its first
route's extraction, pass 0 resized 258 leaves: most of them for their latest
sink, since before the balance the insertion delay stood at 3.742 ns. The
balance then ended at 3.495 ns of insertion and 0.545 ns of skew against 3.5
and 0.6. Resizing 258 leaves costs about 2 mW at tt, more than the power
target leaves, so commit 965d359 resizes before the balance on slew alone,
and after the balance only the leaves whose latest sink is within 0.1 ns of
the 3.5 ns target.

Pass 0 also split 2 leaves and put 938 diodes in, 1,188 cells in all, and
routed 3,003 nets again. Before pass 1 the stage's extraction found 139 slew
pins, 9 capacitance misses and 119 antenna nets, setup +0.086 ns and hold
+0.039 ns (signoff-7's pass 1 started from 16 slew pins). The trial was
stopped there, in pass 1's route, to give its threads to signoff-11. On its
``pass_1.odb``:

- at ss on the stage's max extraction, the worst ``clkbuf_8`` leaf had 0.218
  ns of sink slew, and only two tree buffers of the configuration tree, both
  ``clkbuf_16``, were over 0.22 ns (0.330 ns at ``cfg_gates_0``, whose five
  loads are clock gates);
- at tt on the kit's nom extraction, none of the 10,212 register clock pins
  (the pins that the sign-off's clocks check counts) was over 150 ps; the
  worst was 143 ps at ``u_regs.state_q[6]``. Five clock gate pins behind
  ``cfg_gates_0`` had 209 to 211 ps;
- the timer found no pin of the two split leaves' nets in the SPEF
  (STA-1652), since each net bears its buffer's name. The ECO stage now
  renames such nets before it extracts (commit 7eda912); inside the detailed
  route stage's later passes they keep the placement estimate.

signoff-11: make signoff from an empty build folder
---------------------------------------------------

Started at 07:20 as one command (``make signoff THREADS=8``, empty HOME) at
commit 965d359, in a checkout of its own, beside the trial above until
08:09. The checkout was moved to commit 7eda912 while the detailed route
stage ran; that commit changes only the ECO stage, the bench, the sign-off
configuration and the documents, none of them a key of a stage that had
run. A first start at commit f47f8b0 was stopped in its detailed route stage
once the trial had shown the 258 resized leaves, and its build folder set
aside.

- Synthesis: 40,366 cells (3,049,460 um2 with the SRAMs), against 39,220
  for release 1.0.
- Synthesis through the global route: 23 minutes (global placement 13), on
  a machine shared with the trial.
- Detailed route stage: 1,448 antenna nets on the global route, 497 after
  the jumpers, 1,738 diodes on the estimate and 108 antenna nets after them.
  The first route took about 37 minutes. Before pass 0 the stage's
  extraction found 781 slew pins, 12 capacitance misses and 347 antenna
  nets, setup -2.386 ns and hold +0.038 ns; the repair's slew fixes (785
  cells resized, 262 buffers in 371 nets) left no setup miss under its 0.2
  ns margin, and one hold buffer went on the new pulse flag of the RMC
  buffer, whose data come from ``clk_cfg``. The clock leaf step resized 48
  leaves and split 3 (3 tree buffers of ``clkbuf_16`` left over 0.22 ns,
  worst 0.314 ns). The balance went from 3.740 ns of insertion and 0.865 ns
  of skew to 3.447 and 0.404 ns; the 32 late leaves that the commit then
  resized moved it to 3.468 and 0.426 ns, so that step is removed again
  (commit 206fff7). Pass 0 added 793 diodes (2,531 in all) and 1,065 cells
  and routed 2,698 nets again. That route converged more slowly than
  signoff-10b's (42,026 violations at its first iteration, 604 at its
  ninth, 34 minutes in, and 0 at its end); signoff-11t's route of the same
  pass on release 1.0's RTL had 120 at its seventh.
- The passes, on the stage's own extraction (``pass_N.odb`` written at each
  pass's start: the stage began at 07:44, pass 0 at 08:28, pass 1 at 09:53,
  pass 2 at 10:30, pass 3 at 10:45 and pass 4 at 11:05):

  .. list-table::
     :header-rows: 1

     * - Before pass
       - 0
       - 1
       - 2
       - 3
       - 4
     * - slew pins
       - 781
       - 218
       - 7
       - 0
       - 0
     * - capacitance misses
       - 12
       - 4
       - 0
       - 0
       - 0
     * - antenna nets
       - 347
       - 129
       - 30
       - 6
       - 2
     * - setup at ss
       - -2.386 ns
       - -0.054 ns
       - -0.071 ns
       - +0.092 ns
       - +0.092 ns
     * - hold at ff
       - +0.038 ns
       - +0.045 ns
       - +0.023 ns
       - +0.023 ns
       - +0.024 ns
     * - diodes after the pass
       - 2,531
       - 2,851
       - 2,923
       - 2,941
       - not reached
     * - cells more / nets routed again
       - 1,065 / 2,698
       - 524 / 608
       - 88 / 108
       - 19 / 21
       - not reached

  The session ended during pass 4, which stopped the run: the stage had
  not ended, and no ECO stage, GDS, own check or sign-off run was reached.
  Pass 0 took 85 minutes, against 24.5 in signoff-10b; the later passes
  took 37, 15 and 20 minutes. Setup stood at -0.071 ns before pass 2 and
  at +0.092 ns before pass 3; which paths pass 2 repaired was not read.

Next
----

- ``make signoff`` from an empty build folder at the start of a session,
  on the flow without the late leaf step (206fff7), then the release run if
  it passes.
- The clock tree check on the kit's rules on that run's final database:
  the balance ended at 3.447 ns of insertion here, against 3.5.
- Why pass 0's route converges slowly on the repaired RTL.
