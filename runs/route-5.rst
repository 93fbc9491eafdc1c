route-5: one route, and a repair pass with one route of the changed nets
========================================================================

The detailed route stage of commit 583ee6e ran on the global route database
of run record groute-6 (8 threads). ``make place`` from a clean clone of the
same commit rebuilt ``detail_place.odb`` bit for bit, so the stages before
it are the committed flow's. The stage stopped in its second
pass with an error (below); the figures are from its log.

The stage runs the global route again in its own session (1 min 41 s),
puts in jumpers (1,200 on 1,092 nets, leaving 523 of 1,485 nets over the
antenna rule on the global route's estimate), and routes the block: 0
violations after 26 min 52 s, 4,576,955 um of wire at the first iteration.
Pass 0 then works on the route's own extraction.

.. list-table::
   :header-rows: 1

   * - Pass 0, on the route's extraction
     - Before the pass
   * - slew pins over 0.75 ns at ss
     - 305
   * - capacitance misses (SRAM outputs over 90% included)
     - 4
   * - nets over the antenna rule
     - 713
   * - setup at ss, hold at ff
     - -0.408 ns, +0.043 ns

Release 1.0's first extraction after its route stage read -0.03 ns of setup
(eco-7's log); the clock trees here are 0.05 ns later before the balance,
and the repair before the route aims 10% inside the slew limit, not 20%.
In the pass:

* Diodes for the 713 nets: 2,113.
* Clock balance: insertion 3.725 ns and skew 0.812 ns before it (nominal,
  at ss, no derates); the configuration delay stage and eight late taps
  taken out, eight early taps slowed: 3.509 ns and 0.532 ns. Release 1.0's
  balance ended at 3.480 and 0.496 ns.
* Repair under the extraction: 979 slew violations on its estimate with a
  20% margin, 781 cells resized, 226 buffers in 316 nets; 7 setup endpoints
  repaired; 8 hold buffers.
* 2,347 cells more in all, 2,810 nets routed again.

The route of the changed nets started at 42,955 violations and reached 0
after 20 iterations in 47 min 54 s: the router again ran its passes over
much of the block, as in run record route-4. A repair pass therefore costs
more than the first route, and the stage takes about 30 minutes for the
first route plus 45 to 50 for each pass.

.. list-table::
   :header-rows: 1

   * - On the route's extraction
     - Pass 0 (after the first route)
     - Pass 1 (after pass 0's route)
   * - slew pins over 0.75 ns at ss
     - 305
     - 16
   * - capacitance misses
     - 4
     - 11
   * - nets over the antenna rule
     - 713
     - 160
   * - setup at ss
     - -0.408 ns
     - +0.135 ns
   * - hold at ff
     - +0.043 ns
     - +0.037 ns
   * - diodes
     - 0
     - 2,113

Pass 1 put 418 diodes on the 160 nets (2,531 in all; the router reported
that it could not repair one net that already had diodes), and the next
``insert_buffer`` (a repeater on a net that still broke the rule after its
diodes) stopped the stage with EST-0104, "inconsistent parasitics state".
Pass 0 had not met it, because the clock balance, its first edit after the
diodes, estimates the parasitics again before it inserts anything. The
passes now estimate again and read the extraction after every diode round.
A session on the database that pass 1 started from (``pass_1.odb``, with a
global route of its own) was used to check the fix: it runs the diode round,
the repeaters and the repair, and without the fix it stops with EST-0104.

After pass 0 the database holds 596,030 um\ :sup:`2` of standard cells
(``make cell-breakdown`` on ``pass_1.odb``), 3.1% below release 1.0's
615,256: 2,113 diodes (5,288 um\ :sup:`2`) and 226 repair buffers with 781
resized cells (repair buffers 75,080 to 80,819 um\ :sup:`2`) came in with the
pass.

Power, IR and scan enable after pass 0
--------------------------------------

The sign-off checks parasitics, power and IR were run (``--only``, from a
scratch copy of the configuration that names ``pass_1.odb``) on the same
database. It is routed, but still has pass 1's 16 slew pins, 11 capacitance
misses and 160 antenna nets, so these figures are a step towards release
1.1's, not its own.

.. list-table::
   :header-rows: 1

   * - Power check, workload at tt
     - Release 1.0 (rebuild-1)
     - After pass 0
   * - clock network
     - 20.160 mW
     - 17.120 mW
   * - registers
     - 27.186 mW
     - 27.300 mW
   * - combinational
     - 27.372 mW
     - 27.048 mW
   * - SRAM macros
     - 91.369 mW
     - 91.373 mW
   * - total
     - 166.087 mW
     - 162.841 mW
   * - standard cells (total less the SRAMs)
     - 74.718 mW
     - 71.468 mW, 4.3% less

By cell origin (``make power-breakdown``) the clock tree went from 19.985 to
16.945 mW with its ``clkbuf_8`` leaves (run record cts-3), and the repair
buffers from 16.982 to 15.993 mW. The IR check, now fed at the strap ends,
gives 0.559% (10.065 mV). ``make scan-enable-timing`` with these parasitics
gives a worst ``scan_en`` arrival of 9.953 ns at ss, behind 9 to 20 buffers
(the tree, the channel repeaters and the long-net repeaters on its leaf
nets), so the first edge after ``scan_en`` changes may capture; with the
heavy-load case it fails as it should (204.5 ns).

Open after this run: the stage has not yet run to its end, so no final
database, cell count, power or sign-off figure of release 1.1 exists. The
capacitance misses grew from 4 to 11 in pass 0, and pass 1's repeaters and
repair have not been routed.

The ECO stage of this flow was run on release 1.0's final database
(``ECO_IN``, from rebuild-1) to check its pass-through: it extracted the
block, found 0 slew, 0 capacitance and 0 antenna misses, setup +0.281 ns and
hold +0.059 ns (signoff-6: +0.278 and +0.058), and wrote the database
unchanged.
