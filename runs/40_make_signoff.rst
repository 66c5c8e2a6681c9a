``make signoff`` at c6ee08a: stopped in the top's second ECO round
==================================================================

Run 40 is ``make signoff`` from a clean checkout of c6ee08a (``NUM_CORES=8``,
``SIGNOFF_JOBS=4``), the first with the partition's clock gate moved beside the partition
after global placement and the partition's registers counted from its own clock pin. It
stopped after 2 h 15 min (11:05 to 13:19), when the top's second ECO round failed:

.. code-block:: text

   === compare-release: done (78 s)
   === compare-release-bad: done (73 s)
   === cmb-flow: done (1277 s)
   === cmb-eco-first: done (675 s)
   === cmb-eco: done (339 s)
   === cmb-abstract: done (123 s)
   === cmb-signoff: done (900 s)
   === eq-flow: done (3843 s)
   === eq-eco-first: done (1313 s)
   === eq-eco: FAILED (367 s), log build/make_signoff/eq-eco.log
   camogli_cmb: SIGNOFF PASS camogli_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: the top did not reach GDS

The partition
-------------

The partition's routed database is run 37's, byte for byte (the same DEF), and its
sign-off gave the same ``SIGNOFF PASS camogli_cmb: 29 passed`` with the same figures
(setup +0.108 ns, hold +0.101 ns, 21.256 mW). ``signoff run --release`` on it passed (run
41).

The top to its first ECO round
------------------------------

After global placement ``flow/cmb_clock_gate.tcl`` put the partition's clock gate beside
the partition's clock pin, as in run 39:

.. code-block:: text

   clock gate u_cmb_clock_gate.u_cell at 1923.36 419.58 um, beside u_cmb/clk

The clock script then counted the partition's registers from the partition's own pin, and
delayed the top's clk registers until they met them:

.. code-block:: text

   Block u_cmb: clock 1.899 ns at its pin, 1.369 ns at u_cmb_clock_gate.u_cell, its registers 5.541 ns, the top's clk registers 2.613 ns
   ...
   Block u_cmb: clock 1.850 ns at its pin, 1.320 ns at u_cmb_clock_gate.u_cell, its registers 5.492 ns, the top's clk registers 5.561 ns
   Register clock means: clk 5.561 ns, aclk 5.475 ns

The top's registers are now clocked 5.56 ns after the port at slow (run 37: 4.87 ns), since
the partition's own tree (3.64 ns) comes after the gate and its pin. The flow took 64 min
(run 37: 53) and ended global routing with no overflow.

The first ECO round started from -0.368 ns on sign-off's extraction with the test ports at
0 (run 37: -0.213 ns), gave 23 flip-flops of the trellis a later clock (46 buffers), and
read +0.150 ns after setup repair:

.. code-block:: text

   ECO with the test ports at 0: setup WNS -0.368 ns, TNS -0.983 ns; hold WNS 0.014 ns; slew 0, capacitance 0 pins over
   ECO: useful skew at 23 registers, 46 buffers
   ECO after useful skew: setup WNS -0.042 ns, TNS -0.042 ns; hold WNS -0.017 ns; slew 0, capacitance 0 pins over
   ECO after setup repair: setup WNS 0.150 ns, TNS 0.000 ns; hold WNS -0.017 ns; slew 0, capacitance 0 pins over

The second round
----------------

On sign-off's extraction of the first round the top read -0.033 ns with the test ports at
0, and the useful skew step stopped:

.. code-block:: text

   ECO with the test ports at 0: setup WNS -0.033 ns, TNS -0.119 ns; hold WNS 0.045 ns; slew 0, capacitance 0 pins over
   Error: eco.tcl, 211 invalid command name "NULL"

Its worst endpoints were flip-flops that the first round had skewed already. The step named
each new buffer after its flip-flop and a count from 0, so it made a buffer whose name the
first round had taken; ``odb::dbInst_create`` returned NULL and the next command on it
stopped the script. In run 37 the second round had skewed a flip-flop that the first had
not, so the fault did not show. The routed database keeps the buffers' names but gives
their nets a suffix ``_net``, so a first mend that looked only for the net (7eaaddf) failed
the same way. From b2c7ebc the step counts a flip-flop's earlier buffers by their instance
names, goes on from there up to four in all, and stops with FLW-9212 should a name that it
makes exist already.

With b2c7ebc's ``flow/eco.tcl``, the second round alone (``make eq-eco
ECO_SOURCE=eco_first``, 8 threads) on run 40's first round went through:

.. code-block:: text

   ECO with the test ports at 0: setup WNS -0.033 ns, TNS -0.119 ns; hold WNS 0.045 ns; slew 0, capacitance 0 pins over
   ECO: u_trellis/u_delta/pair_value[227]$_DFF_PN0_ clocked later through 3 buffers, setup -0.033 ns before, 0.200 ns after
   ...
   ECO: useful skew at 16 registers, 34 buffers
   ECO after useful skew: setup WNS 0.021 ns, TNS 0.000 ns; hold WNS -0.022 ns; slew 0, capacitance 0 pins over
   ECO after setup repair: setup WNS 0.159 ns, TNS 0.000 ns; hold WNS -0.054 ns; slew 0, capacitance 0 pins over
   ECO: 52 cells new, moved or resized, 92 nets to route again

The top's sign-off on that database in the same clone (``signoff run signoff/camogli_eq.toml
-j 4``, without ``--record``) passed every group but ``record``, which compares with the
``runs/signoff.csv`` of the checkout and so failed on the new figures, as a run without
``--record`` must. It read setup +0.129 ns at slow, hold +0.050 ns at fast, 68.35 mW, port
skew 0.248 ns on ``clk`` and 0.134 ns on ``aclk`` (func, slow), VDD 4.16 mV and VSS 4.10 mV.
``make flat-timing`` there passed:

.. code-block:: text

   FLAT func    slow setup WNS    0.129 TNS      0.000  hold WNS    0.189 TNS      0.000
   FLAT func    fast setup WNS    2.872 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT cmb_off slow setup WNS    0.129 TNS      0.000  hold WNS    0.189 TNS      0.000
   FLAT cmb_off fast setup WNS    2.865 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT shift   slow setup WNS    4.709 TNS      0.000  hold WNS    0.189 TNS      0.000
   FLAT shift   fast setup WNS    4.884 TNS      0.000  hold WNS    0.050 TNS      0.000
   FLAT TIMING PASS

With the partition's clock gate beside the partition, the flat view's func setup at slow is
the top's own (+0.129 ns); run 37 read -0.118 ns there.


Release 1.1's ``make signoff`` is run 42, from a clean checkout of b2c7ebc.
