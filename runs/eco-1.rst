eco-1: the first ECO on the routed database
===========================================

eco-1 is the first run of ``flow/eco.tcl`` (commit f10df1b, 8 threads) on
route-1's database. The flow's ``detail_route.odb``, rebuilt from a clean key
this session, is bit for bit the same as route-1's.

What the stage does
-------------------

It extracts the routed database (the kit's max rules for ss, min for ff), and
on those parasitics balances the clock trees (``flow/clock_balance.tcl``),
repairs slew, setup with a 0.2 ns margin and hold with 0.05 ns, and legalizes
only the new and resized cells. Then it removes every signal wire and the old
diodes and routes the block again, with antenna repair at the global route
and after the detailed route, and places the filler cells.

A route of the changed nets alone came first. In two trials it stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[3\].u_ds_lane.scrambler_q\[8\]$_DFFE_PN1P_/SCE does not have access point

and a third trial, which removed the wires of one net only and changed no
cell, stopped the same way on another unchanged pin. Pin access itself
reported no pin without an access point. Inside one session, after a full
route, the incremental routes of the antenna rounds ran without the error, so
the stage routes everything again.

Figures
-------

The extraction on route-1 agrees with sign-off's (run record signoff-1):

.. list-table::
   :header-rows: 1

   * - At ss, route-1
     - ECO extraction
     - Sign-off
   * - Setup WNS
     - -0.54 ns
     - -0.547 ns
   * - Setup TNS
     - -2.08 ns
     - -2.13 ns
   * - Hold
     - +0.01 ns
     - +0.011 ns

The clock balance took out the configuration delay stage and the taps of
row 1, row 2, south 1 east and south 1 west, and put delay cells ahead of 11
taps (one of them given a slower cell in a second round). The repair resized 439 cells and added 154 buffers and 13 hold buffers.
Setup reached +0.167 ns on the extracted parasitics.

The new route reached no violations. The global route's antenna repair added
6,307 diodes and 1,803 jumpers in place of the 7,213 old diodes, the detailed
route left 28 nets over the antenna rule, one round of 101 diodes cleared
them, and the incremental route after it ended with no violations.

Timing after the route was far worse: setup -2.03 ns and TNS -66.9 ns at ss.
The worst path runs through two repeaters that the repair had added as
``clkbuf_1`` on long nets, with 1.8 and 2.8 ns of slew:

.. code-block:: text

   12    0.156    2.836    2.158   15.717 ^ wire26287/X (sky130_fd_sc_hd__clkbuf_1)

The repair ran with the extracted parasitics only, so every net it added had
no wire (EST-0027, "no estimated parasitics"). The stage now estimates from
placement first and reads the extraction over it, so that added nets are
estimated while the others keep their extracted figures (commit 3c3b21b,
run record eco-2).

Our clock check on eco-1's final database (``scripts/check_clock_tree.sh``,
its own extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Core latency
     - Configuration latency
     - Core and configuration skew
   * - ss
     - 2.844 to 3.348 ns
     - 3.300 to 3.591 ns
     - 0.748 ns
   * - tt
     - 1.665 to 1.968 ns
     - 1.874 to 2.070 ns
     - 0.404 ns
   * - ff
     - 1.143 to 1.359 ns
     - 1.263 to 1.414 ns
     - 0.271 ns

The core tree alone now meets both ss targets (3.348 ns insertion, 0.504 ns
skew, against 3.608 and 0.824 on route-1). The configuration tree came out
0.3 to 0.6 ns later than the balance predicted: taking out its delay stage
merged a 0.22 pF wire into a net whose extracted parasitics the timer then
dropped, so the stage looked 0.6 ns long, and the configuration taps were
slowed to make up for it. The balance now keeps the longer net and sets both
wires' capacitance on it as a load until the route (commit a9eb147).
