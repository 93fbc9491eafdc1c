signoff-13: make signoff of the repaired RTL at the fixed outline
=================================================================

``make signoff THREADS=12`` from an empty build folder, with an empty HOME,
started at 18:34 at commit 69e5a38: the RTL of 6db3b53 (the four repairs of
release 1.1 and the upstream feed's last pending read), the outline fixed at
3,672 x 1,836 um, and the flow of f465d98. When its make reached the ECO
stage at 21:12 it was stopped and the same command went on from commit
7163d85, whose only flow change is the ECO stage's late clock branches
(``flow/clock_late.tcl``); the content keys of every earlier stage were
unchanged, so no earlier stage ran again. The machine also ran the ECO
trials below on 3 threads and, at the lowest priority, CI in a clean clone
of 7163d85.

Stages
------

- Synthesis: 53 seconds, 40,509 cells, 3,050,247 um2 with the macros, which
  fill 46.04% of the fixed core (3,651.8 x 1,814.2 um).
- Floorplan to the global route: 25 minutes (global placement 13.5, global
  route 8.2). 1,455 antenna nets on the global route, 522 after the jumpers,
  1,705 diodes on the estimate.
- Detailed route stage: 2 hours 12 minutes on 12 threads. The first route
  ended at 19:38 and the four passes took 46, 27, 10 and 7 minutes, against 106,
  60, 15, 13 and 6 in signoff-12 on 8 threads. The figures are the stage's
  own, each on the extraction at a pass's start:

  .. list-table::
     :header-rows: 1

     * - Before pass
       - 0
       - 1
       - 2
       - 3
       - 4
     * - slew pins
       - 729
       - 64
       - 0
       - 0
       - 0
     * - capacitance misses
       - 8
       - 9
       - 1
       - 0
       - 0
     * - antenna nets
       - 336
       - 129
       - 31
       - 4
       - 0
     * - setup at ss
       - -0.044 ns
       - +0.181 ns
       - +0.158 ns
       - +0.145 ns
       - +0.145 ns
     * - hold at ff
       - +0.034 ns
       - +0.075 ns
       - +0.074 ns
       - +0.075 ns
       - +0.075 ns
     * - cells more / nets routed again
       - 980 / 2,596
       - 339 / 482
       - 73 / 71
       - 7 / 4
       - passes end

  Pass 0's clock balance gave 35 leaves a ``clkbuf_16`` and split 4 (4
  leaves stayed over 0.22 ns of sink slew, the worst at 0.314 ns), took out
  the configuration delay stage and the taps ``core_tap_row_1``,
  ``core_tap_row_2``, ``core_tap_south_0east``, ``core_tap_south_1east`` and
  ``core_tap_south_1west``, and took the insertion at ss from 3.609 to 3.404
  ns and the skew from 0.680 to 0.474 ns on the route's extraction. The last
  route left no violation. The stage's report on its final extraction gave
  setup +0.14 ns and hold +0.08 ns.
- ECO stage (7163d85): 169 seconds. A new session on the detailed route
  database, with the kit's max extraction, found no slew, capacitance or
  antenna miss, setup +0.132 ns, hold +0.075 ns and 3.399 ns of core and
  configuration insertion. That is below the late clock branches' limit of
  3.42 ns, so the stage changed nothing. The stage's own setup figure and the
  new session's now differ by 0.013 ns, against 0.36 ns in signoff-12, since
  the clock balance keeps the joined nets' wire loads.
- Final and GDS: 20 seconds.

Clock trees
-----------

``make check-clock-tree`` on ``final.odb``, each corner on its own
extraction with the kit's rules (max at ss, nom at tt, min at ff):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` / ``clk_cfg`` insertion
     - Skew, core and configuration
     - Port insertion
     - Port skew
   * - ss (targets 3.5, 0.6, 3.0, 0.5 ns)
     - 3.389 / 3.399 ns
     - 0.539 ns
     - 1.837 to 1.899 ns
     - 0.147 to 0.276 ns
   * - tt
     - 1.905 / 1.914 ns
     - 0.308 ns
     - 1.027 to 1.058 ns
     - 0.069 to 0.150 ns
   * - ff
     - 1.254 / 1.240 ns
     - 0.206 ns
     -
     -

Every target is met at ss. The skew across core and configuration sinks has
0.061 ns left. The latest sinks at ss came 0.005 ns earlier than the
balance's estimate, against 0.09 to 0.15 ns later in signoff-12.

Late clock branches, tried on signoff-12's database
----------------------------------------------------

Before this run, the ECO stage was given a step that mends late clock
branches on the routed tree, since signoff-12's tree ended at 3.547 ns on
the ECO stage's extraction (3.543 ns in its clock tree check). It was tried
on signoff-12's detailed route database with ``ECO_IN`` and ``ECO_OUT``, on
3 threads, and judged on the extraction of the pass after the change's
route, with the tap windows script of signoff-12's analysis:

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimate
     - Routed
   * - every late leaf's parent split, unjudged
     - 3.546 ns
     - 3.834 ns
   * - judged on a placement estimate alone
     - 3.437 ns
     - stopped
   * - judged on the extraction plus the estimate's change; gates and splits
     - 3.510 ns
     - 3.526 ns
   * - the same with take-outs, one round
     - 3.452 ns
     - 3.501 ns
   * - the same, two rounds (no route)
     - 3.374 ns
     - not routed

The unjudged splits loaded the nets above them: the root of
``core_tap_south_1east`` went from 8 to 14 loads and from 0.435 to 0.571
ns, and a split under an ``sdlclkp_1`` gate of an upstream FIFO entry put
its sinks at 3.834 ns. A split net mixed with the extraction kept its
former tree's parasitics, so the estimate did not move; the placement
estimate alone put the latest sinks in other taps, 0.11 ns earlier than the
extraction. Judged as the extraction plus the change of the placement
estimate, the routed results came 0.016 and 0.049 ns later than estimated.
The two-round step that the flow keeps gives the ECO stage a second round
on a new extraction when the routed tree is still within 0.04 ns of the
target. In this run it did not act, so it is not proven on a layout of its
own.

Own checks and sign-off
-----------------------

Every own check of ``make signoff`` passed on ``final.odb``, and each of
their failing cases failed as it must: the floorplan and routing layers
(starting utilization 46.04%, placed 49.52%), the scan shift through all 16
chains (10,262 flops), the clock trees above, the four-state check, the bench
cases, and the views' check (every port's slack within 0.018 ns of the flat
run at each corner and mode).

``signoff run signoff/screechowl_tdf.toml -j 4 --record`` ends **SIGNOFF
PASS** with 30 checks passed (frozen, levels, faults and record not
applicable), in 32 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13
     - Release 1.0 (signoff-6)
   * - Setup at ss, 5% OCV
     - +0.131 ns
     - +0.278 ns
   * - Hold
     - +0.075 ns
     - +0.058 ns
   * - Cell area (the sign-off's figure)
     - 609,940 um2
     -
   * - Die area
     - 6,741,792 um2
     - 6,741,792 um2
   * - Power, workload
     - 163.54 mW
     - 166.1 mW
   * - IR drop, fed at the strap ends
     - 0.556% (10.0 mV, VSS)
     -
   * - Mutants caught, design.json's runs with the extra bench
     - 29 of 30 (survivor 13)
     -
   * - Line and branch coverage, design.json's runs alone
     - 98.3% and 97.0%
     -

DRC was run without density. The reports after the run passed: reset
timing (recovery at ss +3.874 ns in the core domain and +14.589 ns or more
in the port domains; removal at ff +0.381 ns in the core domain and +0.167
ns or more in the port domains), the ``scan_en`` arrival (8.593 ns at ss,
against the 20 ns to the first shift edge that may capture), the worst
paths, power by cell origin (standard cells 72.170 mW, the SRAMs 41.371 mW
from their Liberty only) and the cell breakdown (standard cells 609,937.5
um2, 55,665 cells of which 2,745 diodes). ``make signoff`` took 68 minutes
from the ECO stage on, and the whole build 3 hours 46 minutes from the
start, in two commands since the first was stopped at the ECO stage. Of
signoff-11's four mutant survivors on design.json's runs and two with the
extra bench, only 13 is left in this draw, which takes the extra bench with
``feed_meet``. ``feed_meet`` catches survivor 22 (the feed's queue flag no
longer cleared on a drop), which signoff-11's record held to change no
output; on this RTL that reasoning does not hold, and why was not read.

Checks not run
--------------

- The release run (``--release``) at the recording commit is recorded
  apart.
- Metal density, which the sign-off's DRC leaves out; the block has no fill.
