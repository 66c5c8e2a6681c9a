Release 1.2: release bars on the ECO
====================================

``signoff run signoff/camogli_eq_eco.toml --release -j 6 --out build/so/rel_eco`` ran at
f84c8a4 (the patched sources of 43f3608) on run 45's ECO database, 20:57 to 21:21, beside
run 47's checks.

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed
   SIGNOFF PASS camogli_eq_eco: 32 passed; not applicable: rebuilt, faults

It compared its figures with ``runs/signoff.csv`` as run 46 wrote them (``record``) and
matched, with ``signoff/pending`` empty. The partition's release bars are run 43's, on the
partition that release 1.2 keeps byte for byte. Since the start database is run 42's and
not one built in the same ``make signoff`` as the ECO, these bars do not sign off release
1.2 on their own.
