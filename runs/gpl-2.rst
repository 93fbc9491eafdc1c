gpl-2: the scan enable held aside in the flow
=============================================

Commit 50de9b1 puts the change of run record gpl-1 into the global placement
stage: the scan flops' enable pins wait on a net with no driver during the
placement, go back to the scan enable after it, and that net alone is
repaired. The first version of the change kept a handle to the port buffer's
output net; the placer's own repair replaced that buffer (``wire4878``,
a ``buf_6``, now drives the port's net) and merged its net, so the pins went
back to a net that no longer existed, and the repair found nothing to do
("0 buffers"). The stage now finds the net again after placement through a
load that was not held aside, a clock gate's test enable, and stops if fewer
pins come back than were held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage before (route-2, 8 threads)
     - gpl-2, 8 threads
     - gpl-2, 4 threads
   * - global placement
     - 1,296 s
     - 925 s
     - about 1,040 s
   * - first timing-driven repair
     -
     -
     - 440 s
   * - buffer removal after it
     -
     -
     - 217 s
   * - scan enable repair
     -
     - 288 buffers
     - 288 buffers, 11 s
   * - placement WNS
     -
     - +1.91 ns
     - +1.91 ns
   * - WNS after repair and detailed placement
     -
     - +1.56 and +1.55 ns
     -

The 4-thread figures come from a copy of the stage on the same
``scan.odb``, with a time stamp on every log line. The stage is shorter than
before, but not the 462 s of gpl-1's trial: the first repair still takes
about seven minutes on one thread. Stack samples of that repair sit in the
timer's delay calculation under ``RepairDesign::repairNet``, seeding the
slews of input ports (``seedRootSlew``, ``findInputDriverDelay``,
``makeLoadPinIndexMap``) and in the checks' clock slews. The likeliest cause
is the core clock port's net, whose 5,584 clock pins are one net before the
tree: every flop that the repair resizes changes a load on it. That is read
from eight samples, not measured; the clock pins cannot be held aside, since
the placement is timed by that clock.

With this stage, CI's flow half (synthesis, placement, the floorplan and
flow checks, the four-state check, the scan shift simulation and the early
sign-off run) takes about 28 minutes, and its simulation half, which now
runs beside it, about 10.
