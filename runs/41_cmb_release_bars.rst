Release bars on run 40's partition
==================================

``signoff run signoff/camogli_cmb.toml --release -j 3`` ran at c6ee08a in run 40's clone
and build folder (12:02 to 12:21), beside the top's flow, on the partition's final
database, which is run 37's byte for byte:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=3.4533e+05 wire_length_um=2.0526e+06 power_mw=21.256 period_ns=8.333 setup_slack_ns=0.10801 hold_slack_ns=0.10106 timed_endpoints=15992 ...
   SIGNOFF PASS camogli_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record compared the figures with ``runs/signoff.csv`` as run 40's partition sign-off
had written it, and matched. Run 40's top did not reach GDS, so the top's bars were not
run on it; both levels' bars on release 1.1's signing databases are run 43.
