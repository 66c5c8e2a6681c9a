Release 1.1: release bars on run 42's databases
===============================================

``signoff run --release`` (nothing may be open) ran at commit b2c7ebc, in the clone and
build folder of run 42, on that run's databases: the partition's as soon as its sign-off in
``make signoff`` had ended, with ``-j 3`` beside the top's flow, and the top's after its
sign-off, with ``-j 4`` beside the project checks.

.. code-block:: text

   signoff run signoff/camogli_cmb.toml --release -j 3 --out .../rel43_cmb     (14:36 to 14:54)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS camogli_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/camogli_eq.toml --release -j 4 --out .../rel43_eq       (16:30 to 16:57)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed
   SIGNOFF PASS camogli_eq: 31 passed; not applicable: frozen, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` as run 42 wrote it (``record``) and
matched, and ``signoff/pending`` was empty. With run 42's ``make signoff`` passing at both
levels and in every project check, release 1.1 (b2c7ebc) is signed off.
