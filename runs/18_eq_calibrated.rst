Top level on the fitted wire estimates: rebuffer chains
=======================================================

The top was rebuilt from RTL with the wire estimates of run 17 and the SRAM input buffers,
on run 14's partition views (commit 63a1c66, ``NUM_CORES=6``), to see how far its routed
database lands from sign-off before an ECO stage.

.. code-block:: text

   [INFO FLW-0001] SRAM input buffers: 145
   clock tree, repair_timing:   final WNS -0.512 ns (the flow's SDC, u_cmb/scan_en)
   global route, repair_timing: final WNS -0.760 ns, 290 buffers inserted; overflow 0 (Metal5 14.9%)

Sign-off's view of the routed database (``signoff run --only slack,electrical`` on
``5_route.odb``, without fill and ECO):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.85835 ns (at least 0), u_trellis/u_branch/branch[135]$_DFF_PN0_/Q to u_trellis/u_acs/g_butterfly[2].old1[8]$_DFFE_PN0P_/D; 5 of 14502 endpoints miss, by 1.42 ns in all
   fail hold/func/fast_1p32V_m40C: -0.008011 ns (at least 0), aresetn to u_aclk_reset.stage1$_DFF_P_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_trellis/u_sram/u_macro/A_DOUT[6] 74.55 fF (at most 64)

The seven placement buffers over capacitance and both SRAM data inputs over slew of run 15
are gone. The worst path is new: after 2.2 ns of logic it runs through 43 ``rebuffer*``
cells in a row (``rebuffer18343`` to ``rebuffer18385``, all ``sg13g2_buf_1``, 5.3 ns), all
within 20 um of each other, before three more gates reach the register. The database has
eight such chains, of 6 to 43 buffers, all in ``u_trellis/u_acs``; the clock-tree database
before global routing has none, and the partition's databases none of rebuffers. Setup
repair after global routing strings them on side branches that have slack at the time and
later become the worst paths. The top's flow now repairs setup without rebuffering
(``SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split`` in ``flow/camogli_eq.mk``);
sizing, pin swaps, cloning and load splitting stay. The SRAM output buffers of run 20 take
the trellis SRAM's ``A_DOUT`` off its limit.

The run was stopped during its finishing stage: the antenna-diode hook for global routing
had been merged meanwhile, and ORFS started global routing again. No ECO stage was run.
