gpl-3: virtual placer repairs, and the scan enable tree
======================================================

Two changes to global placement were tried from release 1.0's ``scan.odb``
at 8 threads, with the rest of the flow as in release 1.0.

The first made every timing-driven repair inside the placer virtual
(``-keep_resize_below_overflow 0``), so that all buffering would fall to the
repair stage, which aims 10% inside the limits and sizes drivers first.
It made things worse. The placer's second repair now has to rebuild every
buffer of the first one, so the stage took about 20 minutes against 8, and
the repair stage then found 6,737 slew violations and put in 6,783 buffers.

.. list-table::
   :header-rows: 1

   * - After the repair stage
     - Release 1.0's placement (repairs kept)
     - Repairs virtual
   * - standard-cell area
     - 548,412 um\ :sup:`2`
     - 602,087 um\ :sup:`2`
   * - buffers put in by the repair stage
     - 1,339
     - 6,783
   * - WNS (placement estimate)
     - +1.56 ns
     - +0.65 ns

The placer's own repairs stay kept. Of the 8,991 repair buffers at global
route in the flow that follows, 7,714 carry the placer's ``place`` prefix;
they answer the slew limit at ss on small synthesized drivers, and the
placer's repair does not take the flow's margin.

The second change replaces the repair of the ``scan_en`` net by a tree of
known depth. After placement the loads are cut in four by median cuts until
a group has at most 64 loads within 500 um of half-perimeter, and each group
gets a buffer at the centre of its loads. A first version used
``insert_buffer``; the resizer estimated the 10,000-pin net again after every
call (a stack sample sat in ``reduceToPi`` under
``insert_buffer_before_loads_cmd`` for over five minutes), so the stage now
makes the cells and nets in the database directly. The buffers that the
placer's repair had left on the clock gates' share of the net are taken out
first, since the tree kept them as loads and reached depth 17 behind them.

.. list-table::
   :header-rows: 1

   * - Scan enable
     - Release 1.0 (repair)
     - Tree, 48 loads in 300 um
     - Tree, 64 loads in 500 um
   * - buffers
     - 288
     - 665
     - 464
   * - buffers from the port buffer to a pin
     - up to 46
     - 5 to 11
     - 5 to 10
   * - area at global route
     -
     -
     - 6,111 um\ :sup:`2`

The tree costs more area than the repair's chain did. The repair after the
tree upsizes most leaves to ``buf_8`` or ``clkbuf_8``, because a leaf drives
up to 64 scan enable pins over several hundred microns at ss. The tree's depth
and arrival are now measured by ``make scan-enable-timing``.

A trial that replaced the clock ports' driving cells by an input transition
during placement, to test the guess of run record gpl-2 about the first
repair's time, showed no clear gain before it was stopped, so the time of
the placer's first repair is still not explained.

A tree with larger and weaker leaves (96 loads in 600 um, ``buf_4`` leaves
and ``buf_6`` nodes) was tried through the global route from the same
placement inputs. The tree itself shrank to 453 buffers and 5,056
um\ :sup:`2`, but the repairs made up for it: 9,219 repair buffers against
8,991, 378 long-net repeaters against 335, and 588,097 um\ :sup:`2` of
standard cells at global route against 583,595. The span limit, not the
load count, sets the number of leaves in the sparser regions, so the
leaves stay as they are.
