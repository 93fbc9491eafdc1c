cts-3: smaller leaf buffers in the clock trees
==============================================

At global route, 1,309 of the 1,335 clock tree cells were ``clkbuf_16``
(25 um\ :sup:`2` each, 32,725 um\ :sup:`2` in all). The tree builder picks
one buffer for every level from its list, so each leaf cluster of at most 20
registers within 60 um got a ``clkbuf_16`` too. The tree stage now names a
``clkbuf_8`` for the leaf clusters (``-sink_clustering_buffer``) and keeps
``clkbuf_16`` above them.

Both trees were built from the same placed database, and
``scripts/check_clock_tree.tcl`` read them at ss on estimated wires.

.. list-table::
   :header-rows: 1

   * - At ss, estimated wires
     - ``clkbuf_16`` leaves
     - ``clkbuf_8`` leaves
   * - tree cells
     - 1,309 ``clkbuf_16``, 24 ``buf_16``, 2 ``clkbuf_8``
     - 916 ``clkbuf_16``, 395 ``clkbuf_8``, 24 ``buf_16``
   * - tree area
     - 33,399 um\ :sup:`2`
     - 28,683 um\ :sup:`2`
   * - core insertion
     - 3.492 ns
     - 3.474 ns
   * - configuration insertion
     - 3.552 ns
     - 3.551 ns
   * - core and configuration skew
     - 0.618 ns
     - 0.643 ns
   * - port skew, worst port
     - 0.221 ns
     - 0.221 ns
   * - WNS after the stage's repair
     - +1.25 ns
     - +1.28 ns

Both trees miss the configuration insertion and the shared skew on estimated
wires, as release 1.0's did; the clock balance on the route's extraction in
the detailed route stage brings them inside (run record route-4). The leaf
change moves the tree's figures by 25 ps at most and saves 4,716
um\ :sup:`2`, and the leaf drivers' smaller input load also lowers the
clock's switching power.
