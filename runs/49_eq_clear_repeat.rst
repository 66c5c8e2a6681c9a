Release 1.2: the ECO stage again through make eq-clear
======================================================

Run 45's ECO stage ran through the flow directly (as variant ``counter_clear_b``), so
``make eq-clear`` was run once more at 43e4462 with ``NUM_CORES=8`` on run 42's top
database (21:49 to 22:17): sign-off's extraction of release 1.1's database, the copies of
its database and SDC, the stage, and the flow's final report and GDS, as ``make signoff``
runs them.

.. code-block:: text

   ECO legalized, test ports at 0: setup WNS 0.129 ns, TNS 0.000 ns; hold WNS 0.050 ns
   ECO: 197 cells added
   ECO: 364 nets to route again

   d8ae9bd0d32fd36596faba75e11b7c15d2396767  counter_clear/6_final.odb   (run 45: the same)

The routed database is run 45's byte for byte, and so is the netlist. The GDS and the
extraction differ only in their date stamps (KLayout's layout comparison found the two
GDS files equal). Runs 45 to 48 therefore stand for what ``make eq-clear`` builds from
the committed files on run 42's database.
