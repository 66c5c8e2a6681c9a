Release bars on run 50's databases
==================================

Run 51 is ``signoff run --release`` on the databases and sign-off records of run 50, each
level and the ECO in a folder of its own (``-j 3`` for the two levels, ``-j 4`` for the ECO),
from run 50's checkout of 8b9a0c6. Nothing may be open at a release, and the figures must
match those that run 50 recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS camogli_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS camogli_eq: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS camogli_eq_eco: 32 passed; not applicable: rebuilt, faults

At a release the extra bench run ``staging_fields`` does not count towards coverage and
mutants, which reached the same figures from ``design.json``'s twelve runs alone. So run
50's databases pass the release bars at both levels and with the ECO, and release 1.2 is
8b9a0c6.
