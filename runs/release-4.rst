release-4: the release run of the repaired RTL on signoff-13
============================================================

``signoff run signoff/screechowl_tdf.toml --release -j 4 --out
build/signoff/release`` at commit dea7e9d, which records signoff-13's
figures and views, on the final database that ``make signoff`` built in
signoff-13. It ran alone and took 36 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS screechowl_tdf: 31 passed; not applicable: frozen, levels, faults

The record check passes against signoff-13's figures, and the rebuilt check
passes: the committed LEF and the six timing models equal those built from
this database. At a release only design.json's twelve bench runs count, so
the mutants check caught 26 of 30 (86.7%, at least 85) and left survivors
13, 17, 21 and 22, which the extra bench catches but 13 (see the README).
Line and branch coverage are 98.3% and 97.0%. Density was not checked.
