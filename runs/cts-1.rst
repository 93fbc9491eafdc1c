cts-1: the first clock trees
============================

cts-1 (``make cts`` on 8 threads, commit ae4b35d) builds the trees on the
placed database with the stock ``clock_tree_synthesis``, repairs setup and hold
with the SDC sourced again once the tree is built, and legalizes. The stage
takes about 3 minutes.

First attempts
--------------

The first run stopped in the tree builder:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell sky130_fd_sc_hd__inv_6.

The stage now passes ``-dont_use_dummy_load``, so the builder adds no dummy
loads. The second run built every tree, but the report after repair showed one
net far over the slew limit:

.. code-block:: text

   clkbuf_0_clk_cfg/A                      0.75    1.28   -0.53 (VIOLATED)
   clk_cfg                                 0.75    1.27   -0.52 (VIOLATED)

The builder put the configuration tree's root buffer among its sinks, about
2.5 mm of wire from the ``clk_cfg`` pin at the middle of the north edge, and the
electrical repair leaves clock nets alone. ``repair_clock_nets
-max_wire_length 600`` after the tree cleared it, with 46 buffers in 29 clock
nets. Those buffers also went into the core tree and raised its median latency
by about 0.4 ns.

Three builds were compared in a scratch folder on the same placed database,
measured at the slow corner as the midpoint of early and late arrival with the
SDC's derates:

.. list-table::
   :header-rows: 1

   * - Build
     - Core latency, min to max (ns)
     - Core p5 to p95 (ns)
   * - clusters of 20 within 60 um, balanced levels (the flow's)
     - 2.56 to 4.16
     - 2.86 to 3.83
   * - as above without ``-balance_levels``
     - 2.53 to 4.16
     - 2.83 to 3.83
   * - as above with every clock gate at ``sdlclkp_4``
     - same as the row above
     - same as the row above
   * - clusters of 30 within 100 um, buffers 200 um apart
     - 4.49 to 6.43
     - 4.61 to 5.72

Neither level balancing nor the clock gates' drive explains the spread, so the
flow keeps its settings.

Result
------

``scripts/check_clock_tree.sh build/flow/cts.odb``, with placement-estimated
wires and without the SDC's derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at ss, max (ns)
     - Skew at ss (ns)
     - Skew at tt (ns)
     - Target
   * - ``clk_core`` and ``clk_cfg`` together
     - 7,216 and 364
     - 5.36 and 4.27
     - 2.37
     - 1.41
     - 3.5 insertion, 0.6 skew
   * - each port clock
     - 663
     - 1.89 to 1.97
     - 0.15 to 0.19
     - 0.09 to 0.11
     - 3.0 insertion, 0.5 skew

The port trees meet their targets. The core and configuration trees miss both.
The core's latest sink is the clock pin of bank (2, odd), and the earliest a
register of port 1's upstream FIFO. The ungated core registers alone span 3.89
to 5.23 ns, so the register tree misses by itself, before the clock gates and
the SRAMs. The log shows that the builder puts the 20 SRAM clock pins and 24
clock gates on a separate macro tree ("Clock net clk_core for macros has 44
sinks") and then inserts 25 delay buffers to balance it against the register
tree. The planned trunk through the channels is not built yet.

After the tree the stage repairs with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Added
   * - before repair
     - +0.60
     - -1.05
     -
   * - after repair
     - +0.60
     - +0.05
     - 711 hold buffers, 34 repair buffers

The setup margin fell from +1.09 ns at placement to +0.60 ns, and the hold
buffers follow the core tree's skew.
