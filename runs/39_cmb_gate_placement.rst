The top with the partition's clock gate beside the partition (to global routing)
================================================================================

Run 39 rebuilt release 1.1's top from run 37's floorplan (its synthesis and floorplan
databases copied, run 37's partition views read) from global placement to global routing,
with the two mends of run 37's flat timing miss (8 threads for the clock tree and global
routing, 6 for placement). It is not a ``make signoff``; detailed routing and sign-off were
not run. The databases are scratch and not kept for a release.

First, ``flow/cmb_clock_gate.tcl`` alone (35bc797): after global placement it moved the
gate beside the partition's clock pin, and detailed placement kept it there.

.. code-block:: text

   clock gate u_cmb_clock_gate.u_cell at 1923.36 419.58 um, beside u_cmb/clk
   Block u_cmb: clock 1.320 ns at u_cmb_clock_gate.u_cell, its registers 4.962 ns, the top's clk registers 4.993 ns
   SRAM clock lead at least 1.324 ns after 4 rounds

On global-route estimates (``estimate_parasitics -global_routing``, slow corner), against
run 37's global-routing database:

.. list-table::
   :header-rows: 1

   * - pin
     - run 37
     - run 39, gate moved
   * - gate's position
     - x 226.08 um
     - x 1,909.44 um
   * - gate's clock pin
     - 1.227 ns
     - 1.333 ns
   * - gate's output
     - 1.824 ns, slew 0.658 ns
     - 1.865 ns, slew 0.565 ns
   * - partition's clock pin
     - 2.618 ns, slew 0.174 ns
     - 1.871 ns, slew 0.566 ns

The wire and its buffers are gone, but the gate's own ``sg13g2_slgcp_1`` still drives the
partition's clock pin at 0.57 ns of slew (the partition's clock port net carries about 0.08
pF inside it), and the pin comes 0.54 ns after the gate's clock pin, which the clock script
then still counted the partition's registers from. The script now counts them from the
partition's own clock pin.

Then with the clock script counting from the partition's pin (77fac68), the clock tree and
global routing again on the same placement:

.. code-block:: text

   Block u_cmb: clock 1.850 ns at its pin, 1.320 ns at u_cmb_clock_gate.u_cell, its registers 5.492 ns, the top's clk registers 5.561 ns
   SRAM clock lead at least 1.049 ns after 5 rounds

The top's registers now wait for the partition's, about 0.57 ns later than before (5.56
against 4.99 ns at slow). On global-route estimates the partition's pin is at 1.870 ns, as
the script counted it. Global routing had no overflow. With the test ports held at 0, setup
on global-route estimates was -0.652 ns (TNS -3.787 ns), against -0.616 ns (TNS -3.511 ns)
for run 37's database at the same stage, which run 37's ECO stage then closed; hold +0.050
ns in both.

Not run: detailed routing, the ECO stage, sign-off and flat timing of this top. Whether
the partition's registers now meet the top's in flat timing, and the ``m_axis_tready``
budget with them, is for the next ``make signoff``.
