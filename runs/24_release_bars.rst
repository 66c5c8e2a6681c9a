Release bars on the databases of runs 22 and 23
===============================================

``signoff run --release`` (nothing may be open) ran at commit 7f54034 on the partition of
run 22 and on the top of run 23, in the build folder of run 22, each with ``-j 6``:

.. code-block:: text

   signoff run signoff/camogli_cmb.toml --release
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS camogli_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/camogli_eq.toml --release -D stage=eco25
   SIGNOFF PASS camogli_eq: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``) and matched. These
databases do not come from one ``make signoff`` at one commit: the top's is run 22's routed
database after the two ECO rounds of run 23. So this is not yet the release of the block;
that waits for a ``make signoff`` at 1810896 or later that gives the same verdicts. The
project's model check still fails on the top's views (``signoff/pending``).
