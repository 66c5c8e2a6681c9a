Release 1.0: release bars on run 27's databases
================================================

``signoff run --release`` (nothing may be open) ran at commit a5ce133, in the clone and
build folder of run 27, on that run's databases of both levels, side by side with
``-j 4`` each, while run 27's project checks went on:

.. code-block:: text

   signoff run signoff/camogli_cmb.toml --release -j 4 --out build/so/rel_cmb     (10 min 56 s)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   SIGNOFF PASS camogli_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/camogli_eq.toml --release -j 4 --out build/so/rel_eq       (23 min 24 s)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed
   SIGNOFF PASS camogli_eq: 31 passed; not applicable: frozen, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` as run 27 wrote it (``record``) and
matched. With run 27 (``make signoff`` from a clean checkout of a5ce133: SIGNOFF PASS at
both levels, every project check passing, the hand-off views built and checked) this is
release 1.0 of the block, at commit a5ce133. Left open in it, as the README lists: the
kit's extra DRC rule set, the partition's own Liberty views (ideal slews at its pins;
flat timing covers them), the design's size against the estimate, the mutant survivors
reasoned unobservable, and the throughput with every burst equalized, not measured again.
