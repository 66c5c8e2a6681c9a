Power windows of release 1.0 (run 27's final netlists)
======================================================

Release 1.1 adds clock gating, so release 1.0 was measured at three points first: the peak
workload, the specification's rate of one burst per 2,885 cycles, and standby with VDD_CMB
off. The peak comes from sign-off's ``power`` check of run 27. The other two come from the
new ``make power-windows``, run on run 27's build folder at commit 817a1f8:

.. code-block:: text

   make power-windows POWER_BUILD=/var/cache/camogli/run27_build POWER_OUT=build/power

The target builds ``tb/power_tb.sv`` in Verilator on copies of both ECO-stage netlists with
the kit's cell and SRAM models, runs each window single-threaded and records the nets'
toggles and time high from the window's start to its end. OpenSTA then computes the
per-instance power of each level on its own netlist, with sign-off's typical SPEF of that
level, the func SDC and the typical Liberty of the cells and SRAMs. The rate window is the
workload case's mix: frame 0 (12 bursts) as warm-up, then frame 1 (24 bursts, every context
once, 12 of them closing a block) at one burst per 2,885 cycles, 69,249 cycles in all. The
standby window is 20,003 cycles with ``CONTROL.enable`` set, the power request at 0, no
traffic and both clocks running. The make took 29 min 38 s on about 1.5 cores (build 745 s,
rate simulation 949 s, standby 190 s, then 3 OpenSTA sessions).

.. code-block:: text

   power window rate, case workload, clk period 8.333 ns
   FIGURE window_start_ns 105183
   FIGURE window_end_ns 682230
   FIGURE window_cycles 69249
   FIGURE window_outputs 12
   12 outputs checked against the model, 12 in the window
   POWER BENCH PASS
   power window standby, case workload, clk period 8.333 ns
   FIGURE window_start_ns 9926
   FIGURE window_end_ns 176606
   POWER BENCH PASS
   rate camogli_eq: 63465 instances, 214328 pins, 590 without annotated activity, 76.123 mW reported
   rate camogli_eq: 1975 instances drive a clock net, 1954 of them named clkbuf_ or clkload, 0 so named drive none
   rate camogli_cmb: 19278 instances, 63483 pins, 1398 without annotated activity, 29.618 mW reported
   standby camogli_eq: 63465 instances, 214328 pins, 590 without annotated activity, 77.614 mW reported
   standby: camogli_cmb on VDD_CMB, off, 0 mW by definition
   peak camogli_eq: 63677 instances, 81.105 mW in sign-off's report
   peak camogli_cmb: 19389 instances, 32.149 mW in sign-off's report
   POWER WINDOWS PASS, figures in build/power/power_windows.csv

The three points, typical corner, in mW (estimates on the typical Liberty, zero-delay
activity):

.. list-table::
   :header-rows: 1

   * - point
     - level
     - clock network
     - sequential
     - logic
     - SRAM
     - total
   * - peak (sign-off)
     - top's own
     - 41.46
     - 32.33
     - 4.53
     - 2.79
     - 81.11
   * -
     - partition
     - 15.89
     - 11.97
     - 2.08
     - 2.21
     - 32.15
   * - rate
     - top's own
     - 41.47
     - 31.70
     - 1.75
     - 1.21
     - 76.13
   * -
     - partition
     - 15.88
     - 11.78
     - 0.83
     - 1.13
     - 29.62
   * - standby
     - top's own
     - 41.46
     - 36.04
     - 0.01
     - 0.11
     - 77.62
   * -
     - partition (VDD_CMB off)
     - 0
     - 0
     - 0
     - 0
     - 0

The whole block draws 113.25 mW at the peak, 105.75 mW at the rate and 77.62 mW in
standby. The main units, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - peak
     - rate
     - standby
   * - top-level glue (clock tree, clock-delay cells)
     - 41.82
     - 41.62
     - 41.54
   * - ``u_trellis``
     - 10.67
     - 9.50
     - 10.40
   * - ``u_mac``
     - 10.45
     - 8.81
     - 8.55
   * - ``u_staging``
     - 4.09
     - 3.73
     - 4.28
   * - ``u_buffers``
     - 3.60
     - 2.10
     - 1.22
   * - ``u_solver``
     - 3.41
     - 3.41
     - 4.08
   * - ``u_link``
     - 3.36
     - 3.27
     - 3.60
   * - ``u_scheduler``
     - 1.59
     - 1.60
     - 1.75
   * - ``u_regs``
     - 1.15
     - 1.15
     - 1.15
   * - partition glue (clock tree)
     - 17.66
     - 17.12
     - 0
   * - partition ``u_memory``
     - 8.39
     - 7.28
     - 0
   * - partition ``u_rotate``
     - 1.99
     - 1.44
     - 0
   * - partition ``u_accumulate``
     - 1.78
     - 1.54
     - 0

The clock network is the same at all three points (41.5 mW in the top, 15.9 mW in the
partition), and the flip-flops' clock-pin power makes most of the sequential share, so the
block at the rate draws 93% of its peak and standby still draws 69% of it. At the peak's
burst spacing of 1,151 cycles the logic and SRAMs are busy 2.5 times as often as at the
rate, but they are only 11.6 mW of the peak. This is what clock gating has to take away.
The sequential share in standby is 4.3 mW above the rate's: the flip-flops' Liberty
internal power depends on the state of D and Q, and idle registers sit in the costlier
states. The summary's clock kind agrees with sign-off's own clock group (41.46 against
41.54 mW in the top).

``make power-windows-bad`` ran the summary on the same run with the top's rate table cut to
999 rows, and on the rate window's figures without ``window_end_ns``. Both failed as
intended:

.. code-block:: text

   POWER WINDOWS FAIL rate camogli_eq: 999 rows, the tool wrote 63465, the netlist has 63465
   POWER WINDOWS FAIL build/power_bad/open/rate.figures: no window_end_ns

Two earlier attempts were stopped: the first traced no net named with a leading
underscore (Verilator leaves them out without ``--trace-underscore``, so 8.7% of the
partition's pins had no activity), and the second put the bench's harness, which
instantiates the netlist, under ``tracing_off``, which left the trace empty.

Not checked or not counted:

- Glitches. The simulation has no delays, so each net toggles at most once a clock edge.
  The switching and internal power of the arithmetic (``u_mac``, ``u_trellis``, the
  partition's ``u_rotate``) is a lower bound.
- The 0.3% of the top's pins and 2.2% of the partition's without activity: the SRAMs'
  read data, whose nets sit inside the untraced memory models, the buffers between them
  and the registers, and the clamps' inputs from the partition. They count as idle.
- The antenna diodes and filler cells. They are in the layout but not in the Verilog
  netlists, so OpenSTA drops their SPEF pins with a warning. Sign-off's peak tables hold
  them (212 and 111 diodes), the windows do not.
- The partition is measured on its own netlist, with the SDC's driving cells and 20 fF
  loads on its ports, not the top's nets. Its standby figure is zero by definition of the
  switched supply, and the isolation and the top's side of the link are in the top's figure.
- One corner (typical) and one window length. The rate window is one frame of the mix,
  not the peak's five.
