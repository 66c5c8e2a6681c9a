Release 1.1: release bars on run 37's databases
===============================================

``signoff run --release`` (nothing may be open) ran at commit 0425c0f, in the clone and
build folder of run 37, on that run's databases: the partition's as soon as its sign-off in
``make signoff`` had ended, with ``-j 3`` beside the top's flow, and the top's after its
sign-off, with ``-j 4`` beside the project checks.

.. code-block:: text

   signoff run signoff/camogli_cmb.toml --release -j 3 --out .../rel38_cmb     (07:32 to 07:49)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS camogli_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/camogli_eq.toml --release -j 4 --out .../rel38_eq       (09:10 to 09:35)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed
   SIGNOFF PASS camogli_eq: 31 passed; not applicable: frozen, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` as run 37 wrote it (``record``) and
matched, and ``signoff/pending`` was empty. The release bars therefore pass on release
1.1's databases. Release 1.1 is still not signed off, since run 37's flat timing and one
check's bad case failed (run 37's record), and release 1.0 (a5ce133) stays the release.
