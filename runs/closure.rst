Closure
=======

Both levels were built and signed off from a fresh clone with an empty build
folder at commit 0d96724, in one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` that took 2,360 s (39 minutes). It laid out the partition as run
r23 and the top as run r24, ran the sign-off command on each level and then
every project check. Both final DEF files have the same checksums as those of
runs r20 and r21, because no input of the layout has changed since commit
11f9421.

Sign-off verdicts
-----------------

Every check of both runs gave PASS, or N/A for a check with nothing to judge:
the configurations freeze nothing and list no rebuilt view and no fault, the
partition has no hardened block below it, and a run with ``--record`` writes
the figures instead of comparing them. The renewed ``runs/signoff.csv`` is
equal to the one it replaced. The verdict lines:

.. code-block:: text

   SIGNOFF PASS bp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rata_bp: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

Each check first rejects its bad input, and each rejection was printed. The
summary lines of the checks on the design, in the order run (the two
four-state lines are the RTL and the synthesised netlists, and the two hold
lines the partition and the top):

.. code-block:: text

   check-model        0 failure(s)
   check-model        0 file(s) differ
   check-cells        check-cells: PASS
   check-scan         scan_shift_sim: PASS: 4 chains of bp_partition shift as traced
   check-scan         scan_shift_sim: PASS: 8 chains of rata_bp shift as traced
   check-four-state   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   check-four-state   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   check-flat-timing  flat_timing: PASS: every crossing path has non-negative setup and hold slack, see build/rata_bp/reports/flat_timing.txt
   check-hold         hold_buffers: PASS: hold buffers take 0.149% of the cell area, limit 2%
   check-hold         hold_buffers: PASS: hold buffers take 1.026% of the cell area, limit 2%
   check-targets      check_targets: 21 passed, 0 failed
   check-handoff      check_handoff: PASS, 8 sessions with each kind of SDC, within 0.01 ns of the working one
   check-handoff      check-handoff: PASS

Flat timing across the hierarchy
--------------------------------

Sign-off times the top with the partition's Liberty views. The project's flat
timing check (``make check-flat-timing``) links both netlists with both
extractions and times every path across a partition's edge. The tables give
the worst slack of each group in ns, on the r24 layout with the r23 partition.
Modes are ``func`` at 8 ns and ``shift`` at 40 ns, each timed at the slow and
the fast corner.

.. list-table:: Setup (ns)
   :header-rows: 1

   * - Group
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - chain hops, ``u_partN`` to ``u_partN+1``
     - 2.784
     - 5.674
     - 34.784
     - 37.673
   * - chain entry, top to ``u_part0``
     - 5.217
     - 6.727
     - 37.217
     - 38.727
   * - chain exit, ``u_part3`` to the band accumulator
     - 2.870
     - 5.691
     - 34.870
     - 37.691
   * - index broadcast
     - 3.713
     - 6.114
     - 35.712
     - 38.114
   * - load broadcast
     - 1.818
     - 5.384
     - 33.817
     - 37.384
   * - reset
     - 1.039
     - 4.975
     - no path
     - no path
   * - scan into the partitions
     - 4.543
     - 6.478
     - 36.543
     - 38.478
   * - scan out of the partitions
     - 5.457
     - 6.830
     - 25.769
     - 26.949

.. list-table:: Hold (ns)
   :header-rows: 1

   * - Group
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - chain hops, ``u_partN`` to ``u_partN+1``
     - 1.121
     - 0.408
     - 1.121
     - 0.408
   * - chain entry, top to ``u_part0``
     - 1.176
     - 0.440
     - 1.176
     - 0.440
   * - chain exit, ``u_part3`` to the band accumulator
     - 1.619
     - 0.630
     - 1.619
     - 0.630
   * - index broadcast
     - 0.779
     - 0.281
     - 0.779
     - 0.281
   * - load broadcast
     - 0.787
     - 0.288
     - 0.787
     - 0.288
   * - reset
     - 4.250
     - 1.687
     - no path
     - no path
   * - scan into the partitions
     - 0.966
     - 0.324
     - 0.966
     - 0.324
   * - scan out of the partitions
     - 1.470
     - 0.558
     - 0.802
     - 0.276

The worst chain hop has 2.78 ns of setup slack (``u_part1`` to ``u_part2``),
so a hop uses far less than the 3.5 ns that the partition's own constraints
give the partial sums at its edge. The resets reach no register in mode
``shift``, because ``test_mode`` holds both synchronisers inactive there. The
flow's extraction, with the via resistance described in ``via_resistance.rst``,
is what this check reads.

Worst paths
-----------

These are sign-off's own paths from runs r23 and r24, setup in mode ``func``
at the slow corner and hold at the fast corner in the mode named.

.. list-table:: ``bp_partition`` (r23)
   :header-rows: 1
   :widths: 10 30 30 10 20

   * - Check
     - Start
     - End
     - Slack (ns)
     - Dominant stages
   * - setup
     - ``psum_in_data[0]``
     - ``g_lane[0].u_lane.sum_data[27]``
     - +0.486
     - 3.5 ns port budget, then 3.3 ns in the 32-bit ripple carry of the
       partial-sum adder (about 20 ``a21o`` and ``a21oi`` stages)
   * - setup
     - ``psum_in_data[0]``
     - ``g_lane[0].u_lane.sum_data[31]``
     - +0.505
     - the same adder
   * - setup
     - ``psum_in_data[0]``
     - ``g_lane[0].u_lane.sum_data[30]``
     - +0.507
     - the same adder
   * - hold, func and shift
     - ``scan_in[3]``
     - ``u_ctrl.odd_weight[7]``
     - +0.120
     - a 0 ns minimum input budget counted from the reference register at
       0.54 ns, three hold buffers (0.11 ns), and a capture clock 0.04 ns
       after the reference

.. list-table:: ``rata_bp`` (r24)
   :header-rows: 1
   :widths: 10 30 30 10 20

   * - Check
     - Start
     - End
     - Slack (ns)
     - Dominant stages
   * - setup
     - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[6]``
     - +0.624
     - the SRAM's read access, 6.77 ns of the 8 ns between two falling
       edges, with the macro clocked 0.24 ns after its capture registers
   * - setup
     - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[3]``
     - +0.626
     - the same read
   * - setup
     - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[0]``
     - +0.628
     - the same read
   * - hold, shift
     - ``u_apb_regs.u_slave.request_data[9]``
     - ``u_index_gen.u_table.request_din[9]``
     - +0.033
     - launch on the APB tree at 0.88 ns, capture on the core tree at
       1.17 ns, with one hold buffer and an ``and2`` between them
   * - hold, func
     - ``apb_paddr[3]``
     - ``u_apb_regs.u_slave.request_address[1]``
     - +0.119
     - a 0 ns minimum input budget, and a capture clock after the
       reference register

The partition's setup is limited by its port budget and its adder, the top's
by the band banks' read access. Internal paths come after these: the flow's
own timing puts the top's worst register path in the resampler's CORDIC
(``u_resample.u_cordic.g_stage[1].x_q[3]`` to ``g_stage[2].x_q[15]``) at
+0.494 ns, and sign-off reads it above +0.628 ns.

If the period had to shrink by 10%, to 7.2 ns, every path above would lose
0.8 ns and fail, by about 0.3 ns in the partition and 0.2 ns in the top. The
first changes would be these:

- partition: a parallel-prefix adder for the partial sums in place of the
  ripple carry, which shortens the carry from about 20 stages to 6, and a
  chain budget taken from flat timing, where the hop has 2.78 ns in hand;
- top: the band banks' macro clock pulled about 0.3 ns ahead of their capture
  registers, and beyond that a read schedule that gives the band store's data
  a further half cycle;
- top: one more register stage in the CORDIC, whose paths would then be next.

Hold has no period in it and would not change.

Margins for a metal-only ECO
----------------------------

Top-level hold
~~~~~~~~~~~~~~

Sign-off's +0.033 ns in mode ``shift`` at the fast corner is less than the
delay of one ``sg13g2_buf_1`` there (about 0.055 ns). Timed with sign-off's
own extraction, 69 endpoints of the top are within 0.05 ns of failing in mode
``shift`` and 92 within 0.10 ns. All 69 are launched on the APB tree: 47 end
at core registers and 22 at the APB outputs, whose budgets in mode ``shift``
count from a core register. In mode ``func`` none is within 0.05 ns and two
are within 0.10 ns. These counts come from ``scripts/worst_paths.tcl`` at the
fast corner with ``SPEF`` naming sign-off's fast extraction of run r24. The
layout has no spare cells, so a metal-only ECO cannot add a hold buffer. A
rerouted data net adds delay and helps hold, but a rerouted leaf of the core
tree near the APB registers can take the margin away.

The flow sees 0.16 ns more margin on these paths than sign-off does, because
its extraction takes the vias at a tenth of their resistance
(``via_resistance.rst``). A later ECO must therefore be judged with
``signoff run --only slack`` and not with the flow's figures. If the margin
were lost, the flow would first take the LEF's via resistance in every stage
and size the APB tree's delay chain against the core tree that sign-off sees.
Run r22 showed that correcting the ECO's extraction alone is not enough: the
ECO then needed 1,439 cells and pushed the core tree's insertion delay over
its bar. Run r25, with the LEF's vias in every stage, raised sign-off's hold
margin at the top to +0.130 ns for +0.326 ns of setup and 1.50% of hold
buffers, on sign-off's slack check alone.

Partition side strip
~~~~~~~~~~~~~~~~~~~~

Global routing reads the tightest window, (763.2, 1180.8) to (792.0, 1209.6)
um, at 123% of what detailed routing can fill. That window lies mostly over
the east end of the north view SRAM and its halo, where only the strip's edge
is free, and detailed routing closed it without a violation. In the strip
itself, at its north end beside that SRAM, the routed wires that cross the
middle of each window are these (``scripts/track_usage.py`` on the r23 DEF):

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Metal2, vertical
     - Metal3, horizontal
     - Metal4, vertical
     - Metal5, horizontal
   * - x 789.3 to 839.5, y 1,180.8 to 1,209.6
     - 67 of 104 tracks
     - 29 of 68
     - 93 of 104
     - 2 of 68
   * - x 789.3 to 839.5, y 1,209.6 to 1,245.4
     - 65 of 104
     - 15 of 85
     - 97 of 104
     - 8 of 85
   * - x 789.3 to 839.5, y 1,000 to 1,050, for comparison
     - 32 of 104
     - 36 of 119
     - 71 of 104
     - 29 of 119

The horizontal layers have room to spare. Vertically, Metal4 has 7 to 11
free tracks at the north end, and Metal2 about 37, less what the strip's
cells need for pin access. An ECO that adds or moves a few vertical nets
through the strip's north end fits. One that needs dozens must use Metal2
there. If that room were lost, the flow would first keep cells out of the
strip's north end, where the soft blockage now allows 40% density, to free
Metal2. Widening the strip would cost the outline's ratio, which is a met
target.
