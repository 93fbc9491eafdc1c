groute-2: global route after the channel repeaters
==================================================

place-2 (commit 739e114) adds the channel repeaters and meets timing at
placement (WNS +1.07 ns, TNS 0, hold +0.17 ns, 49,088 cells without taps).
Its trial global route took 17 minutes:

.. code-block:: text

   Total          2668279        682112           25.56%             9 /  7 / 602
   worst slack max -1.67
   tns max -80.36
   worst slack min 0.17
   overflow: column channel 0        0 in     0 gcells
   overflow: column channel 1      115 in    66 gcells
   overflow: column channel 2        2 in     2 gcells
   overflow: column channel 3       11 in    11 gcells
   overflow: column channel 4        0 in     0 gcells
   overflow: north band              0 in     0 gcells
   overflow: over macros           335 in   328 gcells
   overflow: row channel           135 in   118 gcells
   overflow: elsewhere               4 in     4 gcells
   overflow: total 602

Overflow fell from 17,916 to 602. What is left sits over the macros (wires
that still cross a bank), in the row channel and in the channel between
columns 0 and 1. Whether every macro side pin was reached has not been checked
gcell by gcell. Setup still loses
2.7 ns between placement and the route. Run record groute-3 reads the worst
paths and the congestion picture, and finds the repeaters stacked at each
channel junction.
