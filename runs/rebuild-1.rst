rebuild-1: release 1.0 rebuilt, and where its power goes
=======================================================

Release 1.0's flow was run again from an empty build folder at commit
e4c7dcf (``make final``, 8 threads, at the lowest priority beside other
work), so that its figures could be broken down on its own database. The ECO
stage repeated eco-7 pass for pass (141, 19 and 0 slew pins; setup +0.324
ns and hold +0.047 ns on its own extraction). The sign-off checks
parasitics, slack, power and IR run on the result (``--only``) give
signoff-6's figures: setup +0.2775 ns at ss, hold +0.0581 ns at ff, 166.09 mW
and 0.046% drop. The stages took 8 minutes for global placement, 5 for the
global route, 33 for the detailed route and 98 for the ECO stage on
this machine.

Power by group
--------------

The power check's own groups, at the workload and tt, with the 5 mW that
the IR check adds to each SRAM:

.. list-table::
   :header-rows: 1

   * - Group
     - Power
   * - clock network (tree cells and the clock pins they drive)
     - 20.160 mW
   * - registers
     - 27.186 mW
   * - combinational
     - 27.372 mW
   * - SRAM macros
     - 91.369 mW
   * - total
     - 166.087 mW

The standard cells take 74.718 mW of it. ``make power-breakdown`` splits
the same power table by the origin of each cell (the names that the flow's
stages give), with the SRAMs at their Liberty power only:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Power
   * - registers
     - 10,212
     - 27.186 mW
   * - clock tree
     - 1,332
     - 19.985 mW
   * - repair buffers
     - 9,849
     - 16.982 mW
   * - other synthesized logic
     - 27,128
     - 5.957 mW
   * - channel repeaters
     - 983
     - 3.063 mW
   * - port buffers
     - 934
     - 1.016 mW
   * - SRAM input buffers and long-net repeaters
     - 523
     - 0.351 mW
   * - clock gates
     - 100
     - 0.175 mW
   * - SRAM macros (Liberty)
     - 10
     - 41.369 mW

A driver carries the switching power of the net that it drives, so the
repair buffers' 17 mW is mostly the wire that they drive and would fall to
another cell without them; only their internal power is overhead. The clock
tree is the one group where the cells themselves can be made smaller without
lengthening a wire, which run record cts-3 does.

Scan enable and worst paths
---------------------------

``make scan-enable-timing`` on this database, with the sign-off run's
parasitics, fails as it should: the worst ``scan_en`` arrival at ss is
23.733 ns, at ``g_port[3].u_engine.us_data[53]``, behind 4 to 46 buffers.
With ``scan_en`` changed half a shift period after an edge, the first edge
after the change may not capture; the second, 60 ns after the change, may.

``make worst-paths`` gives the worst setup path at ss and hold path at ff
of each clock and port group in both modes. In ``func`` the worst setup path
is inside ``clk_core`` (+0.278 ns, from ``u_beat_in.pin_valid_q`` to
``g_port[3].u_us_lane.difference_q[32]``), and the worst hold path also
(+0.058 ns, into the scan input of ``g_port[1].u_us_fifo`` entry 23). The
tightest port budget at ss is ``vec_us`` in (+1.404 ns, ``vec_us_valid``
into ``u_beat_in.pin_valid_q``), and at ff ``vec_ds`` out (+0.577 ns).

IR drop at the strap ends
-------------------------

The sign-off IR check of signoff-6 held every met5 strap at its supply along
its whole length. Fed only at the two ends of each strap (``power.sources``
from ``signoff/strap_ends.toml``, 132 points on ``VDD`` and 134 on ``VSS``),
the same database and power give:

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps held along their length (signoff-6)
     - Fed at the strap ends
     - Worst point
   * - ``VDD``
     - 0.041% (0.736 mV)
     - 0.567% (10.2 mV)
     - (1753.06, 1117.92), mid-block
   * - ``VSS``
     - 0.046% (0.827 mV)
     - 0.574% (10.3 mV)
     - (1739.26, 1267.52), mid-block

Both stay far inside the 3% limit. The drop now includes the straps' own
resistance across the 3.65 mm block, which the chip's share no longer has
to cover.
