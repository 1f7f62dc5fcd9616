Closure of release 1.1
======================

Both levels were built and signed off from a fresh clone with an empty build
folder at commit b01f665, in one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` that took 2,199 s (37 minutes) on this machine, a 15-core machine
with 48 GB. It laid out the partition as run r29 and the top as run r30, ran
the sign-off command on each level, every project check and
``make flow-vs-signoff``. Both final DEF files have the same checksums as
those of run r26 (``wire_rc.rst``), so the layout figures of that record hold
for these runs. ``make release THREADS=8`` then ran on the same build.

Sign-off verdicts
-----------------

Every check of both runs gave PASS, or N/A for a check with nothing to judge.
The renewed ``runs/signoff.csv`` replaces the figures of release 1.0. The
verdict lines of ``make signoff`` and of ``make release``:

.. code-block:: text

   SIGNOFF PASS bp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rata_bp: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rata_bp: 31 passed; not applicable: frozen, rebuilt, faults

``make release`` took 756 s. Its design rule runs leave out the kit's extra
rules, as sign-off does for a release of over 10,000 cells, while the runs of
``make signoff`` ran them (372 s for the partition and 1,484 s for the top).
Neither checked metal density. Both runs read the SRAMs, and the top reads
the partitions, as black boxes in the design rule check.

Project checks
--------------

Each check first rejects its bad input, and each rejection was printed. The
summary lines, in the order run (the two four-state lines are the RTL and the
synthesized netlists, and the two hold lines the partition and the top):

.. code-block:: text

   check-model        0 failure(s)
   check-model        0 file(s) differ
   check-cells        check-cells: PASS
   check-scan         scan_shift_sim: PASS: 4 chains of bp_partition shift as traced
   check-scan         scan_shift_sim: PASS: 8 chains of rata_bp shift as traced
   check-four-state   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   check-four-state   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   check-flat-timing  flat_timing: PASS: every crossing path has non-negative setup and hold slack
   check-hold         hold_buffers: PASS: hold buffers take 0.223% of the cell area, limit 2%
   check-hold         hold_buffers: PASS: hold buffers take 0.928% of the cell area, limit 2%
   check-targets      check_targets: PASS outline/ratio: 3576.5 x 1716.1 um is 2.084:1 (target 2:1 within 5%)
   check-targets      check_targets: PASS ir/rata_bp: 0.151% (at most 1%), drop/VDD 0.15058 %, drop/VSS 0.12192 %
   check-targets      check_targets: PASS insertion/rata_bp/clk/func_slow: 2.048 ns mean, 1.952 to 2.118 ns (mean at most 2.67 ns)
   check-handoff      check_handoff: PASS, 8 sessions with each kind of SDC, within 0.01 ns of the working one, and 6 views within 0.03 ns of the layout
   check-handoff      check-handoff: PASS

The hand-off check's views lines, one for each level and corner:

.. code-block:: text

   views bp_partition slow: 1018 arcs, worst 0.0131 ns at ld_data[105] setup fall, within 0.03 ns, 0 layout arcs without a Liberty arc
   views bp_partition typ: 1018 arcs, worst 0.0131 ns at ld_data[109] setup rise, within 0.03 ns, 0 layout arcs without a Liberty arc
   views bp_partition fast: 1018 arcs, worst 0.0131 ns at ld_data[116] setup rise, within 0.03 ns, 0 layout arcs without a Liberty arc
   views rata_bp slow: 1138 arcs, worst 0.0132 ns at s_axis_proj_tdata[79] setup rise, within 0.03 ns, 34 layout arcs without a Liberty arc
   views rata_bp typ: 1138 arcs, worst 0.0132 ns at s_axis_proj_tdata[79] setup fall, within 0.03 ns, 34 layout arcs without a Liberty arc
   views rata_bp fast: 1138 arcs, worst 0.0130 ns at s_axis_proj_tdata[79] setup fall, within 0.03 ns, 34 layout arcs without a Liberty arc

The 34 layout arcs of the top without a Liberty arc lie on ``scan_in`` and on
the hold of the resets, which the timing model does not write. Before the package, the check rejected a view of the top written with
the platform's via resistance, worst 0.1206 ns at ``m_axis_pix_tdata[10]``
and 823 arcs beyond 0.03 ns.

The same check was run by hand on release 1.0's package and layouts
(runs r23 and r24), and failed at every level and corner:

.. code-block:: text

   views bp_partition slow: 1018 arcs, worst 0.1775 ns at ld_data[66] setup rise, 755 beyond 0.03 ns
   views bp_partition typ: 1018 arcs, worst 0.1401 ns at ld_data[66] setup rise, 737 beyond 0.03 ns
   views bp_partition fast: 1018 arcs, worst 0.1135 ns at ld_data[66] setup rise, 708 beyond 0.03 ns
   views rata_bp slow: 1138 arcs, worst 0.2208 ns at s_axis_proj_tready output max rise, 825 beyond 0.03 ns
   views rata_bp typ: 1138 arcs, worst 1.0247 ns at scan_out[4] output max rise, 825 beyond 0.03 ns
   views rata_bp fast: 1138 arcs, worst 1.6613 ns at scan_out[4] output max rise, 825 beyond 0.03 ns

On the first package of run r26 it also failed, at the top's typical and
fast views alone (1.0934 and 1.6950 ns at ``scan_out[2]``, 32 arcs each),
which had been written with the partition's slow view. Commit d24d0d9
corrected that, and the views above come from the corrected flow.

Flat timing across the partitions (``build/rata_bp/reports/flat_timing.txt``)
gives the worst chain hop between partitions +2.760 ns of setup
(``u_part2`` to ``u_part3`` at the slow corner) and +0.385 ns of hold
(``u_part1`` to ``u_part2`` at the fast corner), and every crossing path at
least +1.333 ns of setup and +0.156 ns of hold.

Flow against sign-off
---------------------

``make flow-vs-signoff`` wrote these tables. The flow's columns are its own
figures step on its own extraction, the middle one the flow's timer on
sign-off's extraction, and the last the extraction's share of the gap. Gaps
marked * exceed 0.030 ns. Their causes are read from the paths in
``wire_rc.rst``, section "Flow against sign-off".

bp_partition, run r29:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flow
     - Flow's timer, sign-off's wires
     - Sign-off
     - Gap
     - Of it, extraction
   * - func setup, slow
     - +0.495
     - +0.532
     - +0.654
     - -0.159 *
     - -0.037
   * - func setup, fast
     - +1.859
     - +1.861
     - +1.923
     - -0.063 *
     - -0.002
   * - func hold, slow
     - +0.266
     - +0.261
     - +0.298
     - -0.032 *
     - +0.005
   * - func hold, fast
     - +0.077
     - +0.076
     - +0.095
     - -0.018
     - +0.002
   * - shift setup, slow
     - +18.191
     - +18.161
     - +18.200
     - -0.009
     - +0.030
   * - shift setup, fast
     - +19.168
     - +19.159
     - +19.185
     - -0.016
     - +0.009
   * - shift hold, slow
     - +0.266
     - +0.261
     - +0.298
     - -0.032 *
     - +0.005
   * - shift hold, fast
     - +0.077
     - +0.076
     - +0.095
     - -0.018
     - +0.002
   * - ``clk`` insertion, slow
     - +1.226
     - +1.217
     - +1.218
     - +0.008
     - +0.009
   * - ``clk`` insertion, fast
     - +0.515
     - +0.513
     - +0.513
     - +0.002
     - +0.002

rata_bp, run r30:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flow
     - Flow's timer, sign-off's wires
     - Sign-off
     - Gap
     - Of it, extraction
   * - func setup, slow
     - +0.601
     - +0.599
     - +0.612
     - -0.011
     - +0.003
   * - func setup, fast
     - +1.757
     - +1.761
     - +1.799
     - -0.043 *
     - -0.004
   * - func hold, slow
     - +0.357
     - +0.354
     - +0.388
     - -0.031 *
     - +0.002
   * - func hold, fast
     - +0.103
     - +0.103
     - +0.126
     - -0.023
     - +0.001
   * - shift setup, slow
     - +17.495
     - +17.503
     - +17.567
     - -0.072 *
     - -0.008
   * - shift setup, fast
     - +18.821
     - +18.822
     - +18.866
     - -0.046 *
     - -0.002
   * - shift hold, slow
     - +0.350
     - +0.358
     - +0.388
     - -0.038 *
     - -0.008
   * - shift hold, fast
     - +0.106
     - +0.104
     - +0.141
     - -0.034 *
     - +0.003
   * - ``apb_pclk`` insertion, slow
     - +2.057
     - +2.038
     - +2.038
     - +0.019
     - +0.019
   * - ``apb_pclk`` insertion, fast
     - +0.884
     - +0.878
     - +0.879
     - +0.005
     - +0.006
   * - ``clk`` insertion, slow
     - +2.048
     - +2.045
     - +2.045
     - +0.003
     - +0.003
   * - ``clk`` insertion, fast
     - +0.925
     - +0.924
     - +0.925
     - +0.000
     - +0.001

Every slack gap has the flow below sign-off, and the extraction's share is
at most 37 ps. The mean insertion delays agree within 0.019 ns.

Further checks on the release build
-----------------------------------

On the same build, ``make check-cells CHECK_STAGES="synth final"`` passed on
the synthesized and final netlists of both levels, and ``make
equiv-bp_partition equiv-rata_bp EQUIV_STAGE=final`` proved each level's
final netlist equal to its RTL (``Verdict: EQUIVALENT (exit 0)`` for both,
with ``scan_en`` held at 0), in 23 s together.
