release-1: the release run of 1.0
=================================

release-1 is ``signoff run signoff/screechowl_tdf.toml --release -j 4 --out
build/signoff/release`` at commit 9129f8b, on the same final database as
signoff-5 (eco-6, built by ``make signoff`` at d300c8d) and with the views
committed from it. It took 53 minutes.

Result: SIGNOFF FAIL, 30 checks passed, electrical failed; frozen, levels
and faults not applicable. A release run allows nothing open, so the two rows
of ``signoff/pending`` count as failures here:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 806 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst long_net_repeater26015/A 0.827 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_port[2].u_bank_odd.u_sram.u_macro/dout1[13] 27.77 fF (at most 27.56)
   SIGNOFF FAIL screechowl_tdf (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The shift mode fails on the same two pins. Every other check gives
signoff-5's figures; the record check compares them with
``runs/signoff.csv`` and passes (17 of 17). The rebuilt check passes: the
committed LEF and timing models equal those built from this database.

1.0 is therefore released from the best routed database so far and is not
signed off. The causes of both misses and the next fix for each are in run
records eco-6 and signoff-5.
