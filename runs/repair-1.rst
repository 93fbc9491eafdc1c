repair-1: margins and sizing in the repair after placement
==========================================================

The repair stage was run on one placed database (the virtual-repair
placement of run record gpl-3, ``channels.odb``) with different settings, two
threads each, to find what drives the repair buffers of release 1.0. The
first repair after placement answers slew violations at ss on small
synthesized drivers, so sizing before buffering and the flow's own margin
were the candidates.

.. list-table::
   :header-rows: 1

   * - Setting
     - Slew violations found
     - Buffers put in
     - Cells resized
     - Standard-cell area
     - WNS
   * - 20% margin (release 1.0)
     - 6,737
     - 6,783
     - 6,715
     - 602,087 um\ :sup:`2`
     - +0.65 ns
   * - 10% margin
     - 5,961
     - 5,902
     - 5,953
     - 590,187 um\ :sup:`2`
     - +1.10 ns
   * - 5% margin
     - 5,687
     - 5,540
     - 5,678
     - 582,238 um\ :sup:`2`
     - +1.12 ns
   * - 20% margin, early sizing at a load ratio of 6
     - 6,737
     - 6,783
     - 6,715
     - 602,087 um\ :sup:`2`
     - +0.65 ns
   * - 10% margin, gain-based buffering (``-buffer_gain 4``)
     - 1,932
     - 6,486
     - 1,344
     - 644,401 um\ :sup:`2`
     - +1.79 ns

Early sizing (``set_opt_config -set_early_sizing_cap_ratio``) changed
nothing in this version of the resizer, and gain-based buffering buffered
25,122 nets to save slew violations and grew the area by 7%. The flow now
aims 10% inside the limits, not 20%: 881 fewer buffers in this trial and 12,000
um\ :sup:`2` less. 5% saves more, but the repair passes after the detailed
route would then start from pins closer to the limit on estimates that the
extraction does not always confirm.

Two more ideas were tried and dropped:

* Taking out the 579 repair buffers that shorten no wire (both nets within
  50 um, at most four loads) before the repair, in the flow's own placement.
  The repair then found 1,335 slew violations instead of 682 and put in 1,334
  buffers instead of 1,062, and the area came out 2,918 um\ :sup:`2` larger
  (547,157 against 544,239). Those buffers are the cheapest fix for a weak
  driver with a few loads.
* Power recovery (``repair_timing -recover_power 100``) on release 1.0's
  clock tree database. It resized 6,779 cells and took 21,556 um\ :sup:`2` off,
  but left 16,198 slew and 831 capacitance violations (``buf_1`` cells on
  long nets, up to 4.9 ns), whatever the setup margin given (0.2 and 1.2 ns
  both left a WNS of +0.61 ns from +1.22). The repair that mended them ended
  13,000 um\ :sup:`2` above the start.
