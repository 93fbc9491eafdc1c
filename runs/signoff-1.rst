signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/screechowl_tdf.toml -j 6 --record`` on the final
database and GDS of route-1. The first run took 27 minutes, most of it DRC
(1,600 s, in one KLayout process) and LVS (941 s).

First run
---------

It failed eight checks. Three of them were the configuration's:

* ``structure``: ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant and
  ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are unread. The slave answers
  only OKAY or SLVERR, and every register is a 32-bit word, so both are
  intended, and the configuration now lists them under ``[[allow]]`` with
  that reason.
* ``crossings``: 10,381 paths between ``clk_core`` and ``clk_cfg`` had no
  ``[[crossing]]`` entry, and the logic ahead of ``u_regs.axi_rdata`` was taken
  for a glitch on a synchronizer. ``clk_cfg`` is ``clk_core`` divided by two in
  the chip's clock unit, rising with it, and the SDC times the two together, so
  the configuration now declares them related (``related_clocks``).
* ``slack``: the worst setup paths ran from ``scan_in`` to the scan input of
  each chain's first flop, -10.6 ns in func mode, because the common SDC gives
  ``scan_in`` the shift mode's 20 ns budget. ``scan_en = 0`` deselects that
  input, and the equivalence check proves the final netlist equal to the RTL,
  which has no ``scan_in`` path, with ``scan_en`` and ``test_mode`` at 0. func
  mode now false-paths ``scan_in``, as the flow already did.

With those three changes, ``--only structure,crossings,slack,sdc,constrained,
exceptions,clocks`` passed all but setup at ss:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.54702 ns (at least 0), u_beat_in.pin_valid_q$_DFF_PN0_/Q
        to g_port[0].u_us_lane.difference_q[33]$_DFF_P_/D; 10 of 23072 endpoints miss, by 2.133 ns in all

The other misses are the layout's, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup at ss, func
     - -0.547 ns, 10 endpoints, all from ``u_beat_in.pin_valid_q`` to
       ``difference_q`` of ports 0 and 3
   * - electrical
     - slew at ss and tt, both modes
     - 315 pins at ss (worst 1.297 ns on ``ANTENNA_3738/DIODE``), 11 at tt,
       against 0.75 ns
   * - antenna
     - nets
     - 229 nets, ratio up to 1,289 against 400
   * - routing
     - met2 shorts, met4 spacing
     - 5 short markers between ``_04909_``, ``_00105_``, ``_05100_`` and
       ``_05811_`` at about (1240, 1137) um, 1 spacing on ``channel_net_709``
   * - lvs
     - shorts
     - the same short
   * - drc
     - ``m4.2``
     - 1 marker at (1041.11, 1691.32) um, the same spacing

Figures of the run: 38,982 synthesized cells, cell area 601,671 um2 on a core
of 6,624,661 um2, 4.53 m of signal wire, 165.6 mW at the workload, hold
+0.011 ns, 50,779 timed endpoints.

Second run
----------

The whole run again, with those configuration changes and ``signoff/pending``
(commit 78ad7f3), took 27 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN screechowl_tdf (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Every failure is one of the pending rows above, and ``runs/signoff.csv`` holds
its figures (setup slack -0.547 ns). Three mutants survive the draw, which
still passes its bar: 13 and 17 as before, and 26, an inverted overrun term in
port 3's upstream feed (``pending_live``), which needs a better test.

The own checks on the same database are in run record route-1.
