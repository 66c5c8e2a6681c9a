Release 1.2: first ECO stage on run 42's top database
=====================================================

The counter clears of release 1.2 went into the top database that release 1.1 signs off
(run 42, b2c7ebc, flow variant ``eco``) by the ECO stage ``make eq-clear``, in a copy of
run 42's build folder, and the ECO's own configuration was signed off on the result
(``signoff run signoff/camogli_eq_eco.toml -j 6``, 18:51 to 19:12). The stage script was
the one committed at e529e64 except for its last step, fill.

The stage stopped three times before it ran through, each on its own script:
``sta::max_fanout_violation_count`` crashed OpenSTA (removed from the stage's figures);
``repair_design`` over the whole design stopped with RSZ-3006 on a start net with 9 loads,
two of them antenna diodes, since every start instance was dont_touch (the repairs now
mark the start nets dont_touch instead, and start nets that the patch loads past 8 get
buffers of their own first); and ``write_mask[0]``, with 8 loads already, still had 9 with
the new loads on a buffer (the buffer now takes the nearest old load too). A further run
was stopped before routing, since each new gate and its output net had the same name,
which sign-off's Verilog reader refuses.

The patch, its repair and the route then ran through: 165 cells in the patch, 5 buffers for
new loads on start nets, 20 from ``repair_design`` and 7 hold buffers, 197 in all, routed
with no violation and no antenna. Fill was taken out before the patch was placed, put back
in its old places except under new cells, and the gaps were filled with
``filler_placement``. Sign-off failed on that fill:

.. code-block:: text

   FAIL  placement    2 of 3 items passed
           fail legal: check_placement: overlap (179753): FILLER_0_0 (sg13g2_fill_2) overlaps ECO_FILLER_0_0 (sg13g2_fill_2), ...
   ERROR lvs          6 of 7 items passed
           error run: Magic kept 245425 of 425141 instances (do two lie on one spot?)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for camogli_eq_eco: run once with --record, and commit it
   SIGNOFF FAIL camogli_eq_eco (not signed off): 29 passed; failed: placement, lvs, record

``filler_placement`` filled every row again over the fill put back, which its own grid did
not see. Sign-off counts no fill cell as a start cell (the patch database without fill gave
``cells_removed=0``), so the stage now places fill anew after routing, as release 1.1's ECO
stage does. Every other group passed on this database, with the same figures as run 45 for
timing, power and the frozen check.
