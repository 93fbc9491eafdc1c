gpl-1: where global placement spends its time
=============================================

The global placement stage takes 1,296 to 1,570 s on 8 threads and about the
same on 2 (1,764 s), so CI, which runs it, takes about 28 minutes. gpl-1 is a
copy of the stage at 4 threads from scan.odb of commit 2f74344, with a time
stamp on every log line and stack samples of the running tool.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - reading, timing set-up, port buffers, initial placement
     - 6 s
   * - Nesterov placement to iteration 225
     - 17 s
   * - first timing-driven ``repair_design``
     - 1,635 s (about 1,200 s without the samples' stalls)
   * - timing and buffer removal after it
     - 204 s
   * - Nesterov to the end, second repair, reports
     - 76 s

The first repair runs on one thread. The samples sit 200 to 300 calls deep in
the timer's pi-model reduction (``ReduceToPi::reducePiDfs``) under the
Steiner wire estimate of ``repairNet``, and one net took 46 s of a 71 s
window: ``scan_en``'s port buffer output, with 10,212 scan flop pins and about
100 other loads. Every scan flop that the repair resizes sets that whole net
to be estimated and timed again, and the repair buffers the port buffer's
net last, since it works from the highest logic level down. In the second
iteration the net is already buffered, and the same repair takes 31 s.

A trial held the scan flops' enable pins on a net with no driver during the
placement, put them back behind the port buffer after it, and repaired only
that net (207 buffers, 17 s). At 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage as committed
     - Trial
   * - global placement
     - 1,968 s
     - 462 s
   * - placement WNS, HPWL
     - +1.92 ns, 3.106e6 um
     - +1.84 ns, 3.044e6 um
   * - detailed placement WNS
     - +1.22 ns
     - +1.30 ns
   * - global route overflow, wire
     - 0, 5,428,043 um
     - 0, 5,434,136 um
   * - global route WNS after its repair
     - +0.25 ns
     - +0.45 ns

The change is not in the flow yet: the whole sign-off run of this commit
(signoff-3) comes from the stage as committed, and the trial was not taken
past global route, nor checked by the equivalence check. Placement then sees
no scan enable, whose tree is built on the finished placement. It is the
next change to the stage, and with it CI should take about ten minutes.
Run record gpl-2 has it in the flow.
