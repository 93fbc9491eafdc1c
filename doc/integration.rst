Screechowl-TDF integration notes
================================

Screechowl-TDF is the G.fast TDD framer and RMC engine of the vectored
distribution-point chip. It is one flat sky130hd block of 3,672 by 1,836 um
with ten SRAM macros, and the chip carries two copies of it, one for each group
of four lines. Its ports and registers are given in *Screechowl-TDF
interface*, and its operation in *Screechowl-TDF specification*.

The RTL in this revision repairs four faults of release 1.0's (the upstream
feed across a stop, a realign or a downstream period and at its last pending
read, the write-one pulses, and the written pairs at a lane framing break;
run records signoff-11 and signoff-13). Its layout, at the same outline, is
signed off: the sign-off run of signoff-13 ends SIGNOFF PASS with 30 checks
passed and nothing open (see `Open items`_), its release run (release-4)
ends SIGNOFF PASS with 31, and the committed views come from its final
database. Each figure below names the run that gave it.
Figures named for signoff-5, signoff-6, eco-6 and eco-7 are release 1.0's,
whose RTL has those faults, and were not measured again on the new layout.
Figures marked *estimate* rest on the SRAMs' typical-only Liberty, which the
block's timing derates by 10% at every corner, or on their estimated power.

Two copies on the chip
----------------------

Both copies are the same hardened block, and no parameter or pin setting
differs between them. Each copy has its own AXI4-Lite slave, its own ``vec_ds``
and ``vec_us`` buses to the vectoring engine and its own four port links. The
chip's timer drives ``sf_strobe`` to both on the core clock, and each copy
registers it on entry.

Each copy counts strobes from its own core reset in ``STROBE_COUNT``, whether
its scheduler runs or not. The strobe that brings the count to ``START_COUNT``
starts a copy whose ``CTRL.enable`` is set, and the first symbol period begins
four core cycles after that strobe. Two copies given the same future count
therefore start in the same cycle. Software starts them as follows:

#. The chip releases ``rst_n`` of both copies together and sends the first
   ``sf_strobe`` at least four core cycles later. A copy counts no strobe
   before its own synchronizer has released its core domain, and the two
   synchronizers can resolve a cycle apart.
#. Software writes the same frame settings and the same presets
   (``SF_PRESET``, ``PROBE``) to both copies.
#. Software reads ``STROBE_COUNT``, writes that count plus a margin to
   ``START_COUNT`` of both copies, and sets ``CTRL.enable`` on both. The margin
   must cover all of these writes, because a copy enabled after its count has
   passed ``START_COUNT`` waits until the 16-bit count comes round again.
#. After the starting strobe, ``STATUS`` bit 0 is set on both copies.

If one copy had its core reset alone later, the two counts differ. Software
then reads each copy's count between the same two strobes and writes each copy
its own count plus the same margin.

Once running, every strobe must fall four core cycles before a superframe
boundary. A strobe anywhere else realigns that copy and sets ``FLAGS.realign``.

To stop and start again, software clears ``CTRL.enable`` on both copies. Each
upstream feed then drops its pending symbols without a flag, and each port's
next upstream pair is a first pair. Software then writes a new ``START_COUNT``
ahead of ``STROBE_COUNT`` to both copies and sets ``CTRL.enable``, as in steps 3
and 4 above; tags count from 0 again at the new start.

In the ``strobe`` run of signoff-5, a strobe one core cycle after the reset
release was not counted, and one two to four cycles after it was counted once.
With ``START_COUNT`` two strobes ahead, the first strobe did not start the
scheduler and the second did. The bench holds one copy, so two copies have not
been simulated together.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``clk_core``
     - 79.488 MHz (12.58 ns)
     - chip PLL, 3/8 of the 211.968 MHz sample clock
     - north edge, middle
   * - ``clk_cfg``
     - 39.744 MHz (25.16 ns)
     - ``clk_core`` divided by two in the clock unit, rising edges aligned
     - north edge, beside ``clk_core``
   * - ``clk_p0`` to ``clk_p3``
     - 52.992 MHz (18.87 ns)
     - own divider for each line, any phase
     - south edge, in the port's group

In scan shift every clock pin runs at 25 MHz (see `Scan`_).

The block times ``clk_cfg`` and ``clk_core`` together as synchronous clocks, with
every rising edge of ``clk_cfg`` on a rising edge of ``clk_core``. The chip must
divide the core clock by two and deliver both so that their rising edges line
up at the block's registers, which means balancing the two pins to the block's
own insertion delays (see `Clock trees`_). signoff-13 timed them with no
offset between the two pins. Its worst setup path at ss (+0.131 ns) runs
from ``clk_cfg`` into ``clk_core`` (``u_regs.g_reg[8]`` into the saturation
register of upstream lane 3), with the configuration clock's 0.75 ns
uncertainty. Any offset that the chip leaves between the two pins comes out
of this margin.

The port clocks are asynchronous to the core and to one another. The clock
unit stops a port clock while its line is down and restarts it at any phase.
It must do both without a glitch or a short pulse, because the block takes
every edge on ``clk_pN`` as a clock. Only the port FIFOs and the port reset
flags cross between port N and the core, so the rest of the block goes on while
port N's clock is stopped:

* The other ports and the vectoring stream lose no tone.
* Downstream, lane N ends its symbol when the common-frame read of that symbol
  ends. Pairs of port N that were not written go out as zero tones, and
  ``FLAGS.underrun[N]`` is set. The commit bit of an RMC frame that the lane
  was sending clears when the read ends (988 core cycles after the stop in the
  ``clock_stop`` run of signoff-5).
* Upstream, feed N falls behind ``vec_us`` and follows the specification's
  rules (Upstream feed): when it is overrun it drops its pending symbols and
  sets ``FLAGS.us_overrun[N]``, and the port then sees a short symbol followed
  by a first pair. Software reads and clears the flag; the feed needs nothing
  else to join again.
* No AXI access waits on port N.

After ``port_rst_n[N]`` is released, port N has rejoined when one whole symbol
in either direction passes its link correctly, within the limit that the
specification gives (Reset of one domain alone). The
``clock_restart`` run stops and restarts each port clock in turn at a random
phase in mid-symbol, with the port reset asserted before or after the stop at
random, and checks every tone of the other ports and of ``vec_ds``. It passed
in signoff-5 on the RTL and on the synthesized and final netlists, the netlists
from four start states each. The symbol that rejoined the port started this
many core cycles after the release:

.. list-table::
   :header-rows: 1

   * - Port
     - RTL
     - Netlists, worst of the start states
     - Limit
   * - 0
     - 1,433
     - 1,433
     - 4,968
   * - 1
     - 1,188
     - 1,463
     - 4,968
   * - 2
     - 470
     - 1,420
     - 4,968
   * - 3
     - 1,036
     - 1,226
     - 4,968

The worst, 1,463 core cycles, is 0.88 of a symbol period.

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Logic
     - Asserted by
     - Released by
   * - core
     - everything on ``clk_core`` and ``clk_cfg``
     - ``rst_n`` low
     - two-flop synchronizer on ``clk_core``
   * - port N (four domains)
     - port engine N and the port halves of its two FIFOs
     - ``rst_n`` or ``port_rst_n[N]`` low
     - two-flop synchronizer on ``clk_pN``

Assertion is asynchronous and needs no clock, so a domain enters reset with its
clock stopped. Release waits for two edges of the domain's own clock. In
``test_mode`` the synchronizers are bypassed and the pins drive the resets
directly.

A core reset alone (``rst_n``) resets the whole block, every port domain with
it. Registers, sticky flags, counters, ``STROBE_COUNT`` and ``CTRL.enable``
return to their reset values. The SRAM contents are kept, and are undefined
after power-up. The ``core_reset`` run of signoff-5 resets the core in
mid-traffic, reads ``ID`` in the first configuration cycle after the release,
and checks every register and the RMC frames.

A port reset alone (``port_rst_n[N]``) resets port engine N. The core-side logic
of port N stays in the core domain and is flushed by the port flag, which rises
two core cycles after the reset asserts and falls two core cycles after the
port engine leaves reset. ``pN_ds_ready`` and ``pN_us_valid`` stay low while
either is set. Registers, RMC frames, sticky flags and the other ports are not
affected, and ``vec_ds`` carries zero tones for port N while it has no data. In
the ``port_reset`` run of signoff-5 each port was reset in mid-traffic and
rejoined with a symbol that started 8 to 11 core cycles after its release.

The chip may use this order:

#. At power-up, hold ``rst_n`` low until ``clk_core`` and ``clk_cfg`` run, then
   release it. Send the first ``sf_strobe`` at least four core cycles later.
#. Release each ``port_rst_n[N]`` with ``rst_n`` or later, in any order. A port
   domain leaves reset only once both of its resets are high and its clock
   runs.
#. When a line goes down, assert ``port_rst_n[N]`` and stop ``clk_pN``, in
   either order.
#. When the line comes back, restart ``clk_pN`` first and then release
   ``port_rst_n[N]``.

``clock_restart`` picks the order of step 3 at random for each port, and its
log does not record which order it took. It releases the reset 2 to 31 port
cycles after the restart. A release while the port clock is still stopped has
not been run.

Inside the block each raw reset reaches its registers within one core period
(a 12.58 ns maximum delay), and recovery and removal are timed from each
synchronizer's output. ``make reset-timing`` on the final database of
signoff-13, with its sign-off parasitics, times all 1,743 reset pins in
``func``:

.. list-table:: Reset slack by domain, signoff-13
   :header-rows: 1

   * - Domain
     - Recovery at ss
     - Removal at ff
     - Reset pin to synchronizer at ss
   * - core
     - +3.874 ns
     - +0.381 ns
     - +11.567 ns
   * - port 0
     - +14.993 ns
     - +0.227 ns
     - +8.901 ns
   * - port 1
     - +16.149 ns
     - +0.250 ns
     - +8.908 ns
   * - port 2
     - +15.958 ns
     - +0.167 ns
     - +9.122 ns
   * - port 3
     - +14.589 ns
     - +0.262 ns
     - +9.256 ns

The slack check of signoff-13 gives the same worst figures, +3.874 ns of
recovery at ss and +0.167 ns of removal at ff.

Port budgets
------------

Each budget is the time outside the block, the neighbour's clock-to-out and
the wire to it. The budgets are the specification's, and signoff-5 checked the
constraints against them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Clock
     - Input max / min
     - Output max / min
   * - ``vec_us_*``
     - north
     - ``clk_core``
     - 8.2 / 1.0 ns
     -
   * - ``vec_ds_*``
     - north
     - ``clk_core``
     -
     - 8.2 / 0.4 ns
   * - ``sf_strobe``
     - west
     - ``clk_core``
     - 8.2 / 1.0 ns
     -
   * - ``pN_ds_*``, ``pN_us_*``
     - south
     - ``clk_pN``
     - 7.5 / 1.0 ns
     - 7.5 / 1.0 ns
   * - ``axi_*``
     - west
     - ``clk_cfg``
     - 12.6 / 1.0 ns
     - 12.6 / 1.0 ns
   * - ``scan_in[k]``, ``scan_out[k]``
     - west
     - chain k's clock, shift only
     - 20 / 20 ns
     - 20 / 0 ns
   * - ``rst_n``, ``port_rst_n[3:0]``
     - west
     - asynchronous
     - none (12.58 ns maximum delay inside)
     -
   * - ``scan_en``, ``test_mode``
     - west
     - static
     - constant in each mode
     -

The constraints drive every input through ``sky130_fd_sc_hd__buf_2`` and every
clock pin through ``sky130_fd_sc_hd__clkbuf_8``, load every output with 15 fF,
and hold every net to 0.75 ns of transition. The budgets hold only with a
driver at least that strong and a load no larger at the pin, so the chip
should place its repeaters next to the block's pins.

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. In the constraints each budget refers to the
register nearest that mean. At the chip, the edge from which a neighbour's
budget counts is the edge at the block's registers, which is the edge at the
block's clock pin plus the mean arrival below. The chip balances its tree so
that this edge lines up with the neighbour's registers. The figures are the
same in ``func`` and ``shift``.

.. list-table:: Mean clock arrival at the block's registers, signoff-13 (``make check-clock-tree``)
   :header-rows: 1

   * - Clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``clk_core``
     - 3.145 ns
     - 1.769 ns
     - 1.161 ns
   * - ``clk_cfg``
     - 3.131 ns
     - 1.754 ns
     - 1.135 ns
   * - ``clk_p0``
     - 1.739 ns
     - 0.970 ns
     - 0.649 ns
   * - ``clk_p1``
     - 1.789 ns
     - 0.997 ns
     - 0.668 ns
   * - ``clk_p2``
     - 1.807 ns
     - 1.006 ns
     - 0.673 ns
   * - ``clk_p3``
     - 1.835 ns
     - 1.021 ns
     - 0.684 ns

In signoff-13 every port meets its budget. The output paths keep +2.354 ns
of setup slack at ss (``vec_ds_data[128]``) and +0.590 ns of hold slack at ff
(``vec_ds_data[228]``). The block's worst setup path at ss (+0.131 ns) runs
from ``clk_cfg`` into ``clk_core``, and its worst hold path at ff (+0.075 ns)
ends on the scan data pin of an upstream FIFO entry of port 1. The input
paths' own figures were not read apart in signoff-13. In signoff-5 they kept
+1.380 ns of setup slack at ss (``vec_us_valid``) and +0.881 ns of hold slack
at ff (``vec_us_data[69]``).

Clock trees
-----------

The chip balances its clock tree to the block's insertion delay at each corner.
The figures below come from ``make check-clock-tree`` on the final database of
signoff-13, from the clock pin to every register and SRAM clock pin, with each
corner extracted on the kit's own rules (max at ss, nom at tt, min at ff), as
the sign-off extracts them. They include the delay of the constraints'
``clkbuf_8`` driver into the pin, about 0.33 ns at ss.

.. list-table:: Insertion delay, earliest to latest sink, signoff-13
   :header-rows: 1

   * - Tree
     - ss
     - tt
     - ff
     - Target at ss
   * - ``clk_core``
     - 2.861 to 3.389 ns
     - 1.606 to 1.905 ns
     - 1.048 to 1.254 ns
     - 3.5 ns
   * - ``clk_cfg``
     - 2.970 to 3.399 ns
     - 1.660 to 1.914 ns
     - 1.075 to 1.240 ns
     - 3.5 ns
   * - ``clk_p0``
     - 1.594 to 1.837 ns
     - 0.893 to 1.027 ns
     - 0.603 to 0.686 ns
     - 3.0 ns
   * - ``clk_p1``
     - 1.621 to 1.898 ns
     - 0.908 to 1.058 ns
     - 0.615 to 0.708 ns
     - 3.0 ns
   * - ``clk_p2``
     - 1.630 to 1.895 ns
     - 0.913 to 1.054 ns
     - 0.617 to 0.703 ns
     - 3.0 ns
   * - ``clk_p3``
     - 1.752 to 1.899 ns
     - 0.986 to 1.055 ns
     - 0.663 to 0.707 ns
     - 3.0 ns

The skew across core and configuration sinks is 0.539, 0.308 and 0.206 ns at
ss, tt and ff, against 0.6 ns, and the worst port tree's skew is 0.276 ns at
ss (``clk_p1``), against 0.5 ns.
The port budgets count from the sign-off's figures in `Port budgets`_.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at a nominal 1.8 V. Its supply
pins are the met5 straps themselves, 66 for ``VDD`` and 67 for ``VSS``, which
run east to west across the core from 10.12 um inside the west edge to 10.40 um
inside the east edge (signoff-5), 1.6 um wide. The straps of each net repeat
every 27.2 um. The flow draws the grid with met1 rails 0.48 um wide along the
rows, met4 stripes 1.6 um wide running north to south and repeating every 27.14
um for each net, and the met5 straps. Each SRAM joins the grid through its own
``vccd1`` and ``vssd1`` rings on met4, which the met5 straps cross. In
signoff-5 every pin and shape of both nets is connected.

The static drop limit is 3% on each rail with 5 mW on every SRAM macro. The
drops of the block and of the chip's grid add, so the chip's grid gets what the
block leaves of the 3%. Since met5 is the kit's top metal and the block uses
it, the chip can reach the straps only at their west and east ends, and the
``ir`` check of signoff-13 feeds each rail there alone (132 points on ``VDD``
and 134 on ``VSS``, ``signoff/strap_ends.toml``). It takes the workload's
power at tt and adds 5 mW to every SRAM macro, 163.54 mW in all. The SRAM
power is only what their Liberty states plus the 5 mW, so these figures are
estimates.

.. list-table:: Worst static drop, fed at the strap ends, signoff-13 (estimate)
   :header-rows: 1

   * - Rail
     - Block's drop
     - At
     - Left for the chip's grid
   * - ``VDD``
     - 0.552% (9.93 mV)
     - ``clkbuf_1_1__f_core_tap_row_1``, row channel
     - 2.448% (44.07 mV)
   * - ``VSS``
     - 0.556% (10.0 mV)
     - ``clkbuf_1_1__f_core_tap_row_1``, row channel
     - 2.444% (44.0 mV)

Release 1.0's check (signoff-5) held every met5 strap at its supply along its
whole length and gave 0.046% at most; fed at the strap ends, the same
database gave 0.574% (run record rebuild-1).

Fill, density and keep-out
--------------------------

The block has no metal fill, and its density was not checked (signoff-5). The
chip's fill and its density check cover the block's area on every layer.

The block routes signals on met1 to met5 (44.6 mm of signal wire on met5 in
signoff-5) and its grid on met1, met4 and met5. Because met5 is the top metal,
no chip wire, cell or strap can cross the block, and the keep-out is the whole
outline on every layer. No halo outside the outline was derived or checked.
The chip's DRC with both copies in place judges the spacing at the edges.

Pins sit on the die edge, on met2 on the north and south edges and on met3 on
the west edge. Nothing connects on the east edge. The SRAM macros are the
kit's, and the DRC and LVS of signoff-5 treat them as black boxes.

Scan
----

Every flop is a scan flop, in 16 chains that do not mix clocks. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table:: Scan chains, signoff-13
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 9
     - ``clk_core``
     - 721, 721, 721, 730, 721, 730, 721, 730, 729, 722
   * - 10, 11
     - ``clk_cfg``
     - 182, 182
   * - 12 to 15
     - ``clk_p0`` to ``clk_p3``
     - 663 each

``scan_en`` selects the scan inputs and is also the test enable of every clock
gate. Its worst arrival at ss, with the port's sign-off driver, is what the
tester must allow between changing ``scan_en`` and the capture edge. On the
final database of signoff-13 it is 8.593 ns, behind 7 to 19 buffers (``make
scan-enable-timing``, which fails above 20 ns). With ``scan_en`` changed 20 ns
after a clock edge, as every scan input is, the first edge after the change
may capture. ``test_mode`` bypasses the reset synchronizers, so the tester drives every
reset from its pin. In ``shift`` both are high and every clock pin runs at
25 MHz with edges aligned. The tester drives ``scan_in`` and samples ``scan_out``
20 ns, half the period, after the edge. In ``func`` both are held low.

The chain lengths come from the scan shift simulation on the final database of
signoff-13, in which all 16 chains shifted (10,262 flops). The ``shift`` mode
meets timing in signoff-13 at every corner, with a worst setup or recovery
slack of +5.286 ns at ss and a hold slack of +0.075 ns at ff. No capture mode is
constrained, and the equivalence check compares the netlists with ``scan_en``
and ``test_mode`` at 0 only.

Views
-----

``make views`` builds every view from the final database into
``build/flow/views_out``. The LEF and the timing models are also committed in
``views/``, and the sign-off run compares them with a fresh build. The views
in ``views/`` were rebuilt from the final database of signoff-13 by ``make
signoff`` before its sign-off run, and its rebuilt check passes.

.. list-table::
   :header-rows: 1

   * - View
     - Notes
   * - GDS
     - the flow's own (``make final``); DRC without density and LVS pass in
       signoff-13
   * - abstract LEF (``lef/screechowl_tdf.lef``)
     - every used layer blocked whole over the core; signal pins on the
       outline, supplies ``VDD`` and ``VSS``
   * - Liberty, ``func`` and ``shift`` at ss, tt and ff
     - one corner per session; the 5% cell derates are in the setup and
       hold arcs, and the ports' SDC drivers (``buf_2`` on inputs,
       ``clkbuf_8`` on clocks) are taken out of every arc, so the chip's own
       driver adds its delay once. ``make check-views`` gives the flat run's
       port slack within 20 ps at each corner and mode (18 ps at most on
       signoff-13's views). Paths through the SRAMs are estimates.
   * - netlist
     - with and without supply pins; fill, tap and decap cells left out
   * - SPEF
     - OpenRCX at max, nominal and min rules for ss, tt and ff
   * - SDC
     - one per mode, written from the final database with literal values;
       the budgets keep their reference register clock pin

Open items
----------

``signoff/pending`` is empty: signoff-13 leaves no check open. The block has
no fill and no density check.
The longest hold-offs that the specification gives for the turnaround
interlock (``pN_ds_ready`` low for 120 port cycles, ``pN_us_valid`` low for
240) are bounds that the design stays far below. A first pair after a framing
break waits until the read has passed the pairs already written, for which
the specification gives no bound; at the largest lead that is of the order of
one port cycle for each pair of lead, not simulated. The ``turnaround`` run of signoff-6 at
the largest lead and lag reaches 3 and 1 port cycles.
