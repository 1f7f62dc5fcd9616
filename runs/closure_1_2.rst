Closure of release 1.2
======================

Release 1.2 was built and signed off from a fresh clone with an empty build
folder at commit a4a6d8c, in one ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` that took 2,569 s (43 minutes) of wall time on this machine, a
15-core machine with 48 GB, with a peak of 5.2 GB in one process. It rebuilt
the release 1.1 layouts of both levels, applied the ECO of ``sram_idle.rst``
to each (run r31 for the partition, r32 for the top), ran the sign-off
command on both 1.2 configurations, every project check and ``make
flow-vs-signoff``. ``make release THREADS=8`` then ran on the same build.

``make signoff`` runs the sign-off command on the 1.2 configurations
(``signoff/bp_partition_sram_idle.toml`` and ``signoff/rata_bp_sram_idle.toml``)
only. It does not run the 1.1 configurations again: their layouts are the
ECO's start, and ``make check-start`` holds both final DEF files to the
checksums of runs r29 and r30.

Final DEF checksums
-------------------

.. code-block:: text

   dbb10aa5c06efa42df01c8611313be3f  build/bp_partition/8_final.def             (1.1, as r29)
   6b69de730b4b10d74db61787166fce59  build/rata_bp/8_final.def                  (1.1, as r30)
   e362975050f81b71e397fd0df815a2fa  build/bp_partition_sram_idle/8_final.def   (1.2, r31)
   588e1354195fef2164709bf6e71b0a4a  build/rata_bp_sram_idle/8_final.def        (1.2, r32)

Sign-off verdicts
-----------------

Every check of both runs gave PASS, or N/A for a check with nothing to judge.
``runs/signoff.csv`` holds the figures that ``--record`` wrote for the two 1.2
configurations, beside the rows of release 1.1. The verdict lines of ``make
signoff`` and of ``make release``:

.. code-block:: text

   SIGNOFF PASS bp_partition_sram_idle: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS rata_bp_sram_idle: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS bp_partition_sram_idle: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rata_bp_sram_idle: 33 passed; not applicable: rebuilt

The checks that the ECO brought in, as the ``make signoff`` run printed them
(partition first, then top); the frozen check's figures are in
``sram_idle.rst``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 57 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 46 s
   PASS  frozen       6 of 6 items passed, 165 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 41 s

``make release`` took 977 s (16 minutes), and its ``record`` check found the
figures of both runs equal to those that ``make signoff`` had just recorded.
Its design rule runs left out the kit's extra rules, as sign-off does for a
release of over 10,000 cells (199 s for the partition and 500 s for the top),
while the runs of ``make signoff`` ran them (414 s and 1,542 s). Neither run checked metal density. Both read the SRAMs, and the
top reads the partition, as black boxes in the design rule check and LVS; the
top's runs name the partition's passing report for it.

Project checks
--------------

Each check first rejects its bad input, and each rejection was printed
(``the bad input was rejected``). The summary lines, in the order run (the
two four-state lines are the RTL and the synthesized netlists, and the two
hold lines the partition and the top):

.. code-block:: text

   check-model        0 failure(s)
   check-model        0 file(s) differ
   check-cells        check_cells: PASS, 11375 instances under bp_partition in build/bp_partition_sram_idle/synth.v
   check-cells        check_cells: PASS, 14303 instances under bp_partition in build/bp_partition_sram_idle/final.v
   check-cells        check_cells: PASS, 24190 instances under rata_bp in build/rata_bp_sram_idle/synth.v
   check-cells        check_cells: PASS, 30808 instances under rata_bp in build/rata_bp_sram_idle/final.v
   check-start        build/bp_partition/8_final.def: OK
   check-start        build/rata_bp/8_final.def: OK
   check-scan         scan_shift_sim: PASS: 4 chains of bp_partition shift as traced
   check-scan         scan_shift_sim: PASS: 8 chains of rata_bp shift as traced
   check-four-state   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   check-four-state   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   check-flat-timing  flat_timing: PASS: every crossing path has non-negative setup and hold slack
   check-hold         hold_buffers: PASS: hold buffers take 0.223% of the cell area, limit 2%
   check-hold         hold_buffers: PASS: hold buffers take 0.928% of the cell area, limit 2%
   check-targets      check_targets: PASS outline/ratio: 3576.5 x 1716.1 um is 2.084:1 (target 2:1 within 5%)
   check-targets      check_targets: PASS ir/bp_partition: 0.110% (at most 2%), drop/VDD 0.11025 %, drop/VSS 0.090083 %
   check-targets      check_targets: PASS ir/rata_bp: 0.151% (at most 1%), drop/VDD 0.15058 %, drop/VSS 0.12192 %
   check-targets      check_targets: PASS insertion/rata_bp/clk/func_slow: 2.048 ns mean, 1.952 to 2.118 ns (mean at most 2.67 ns)
   check-handoff      check_handoff: PASS, 8 sessions with each kind of SDC, within 0.01 ns of the working one, and 6 views within 0.03 ns of the layout
   check-handoff      check-handoff: PASS
   check-retention    retention_sim: FAIL: scan test changed 9924 words and left 22 unknown     (1.1 netlists, the bad input)
   check-retention    retention_sim: PASS: all 21 SRAMs of rata_bp hold their 10496 words through scan test

``check-cells`` also passed on the 1.1 netlists that the build made on the
way (``synth.v`` and ``4_place.v`` of both levels). Every other
``check_targets`` line passed too: the outline's area, the three channels
(39.84 um, no cell in them), both levels' hold buffers and the skew and
insertion of each clock at both corners.

The hand-off check's views lines, one for each level and corner, on the
package built from the 1.2 layouts:

.. code-block:: text

   views bp_partition slow: 1018 arcs, worst 0.0131 ns at ld_data[105] setup fall, within 0.03 ns, 0 layout arcs without a Liberty arc
   views bp_partition typ: 1018 arcs, worst 0.0131 ns at ld_data[122] setup fall, within 0.03 ns, 0 layout arcs without a Liberty arc
   views bp_partition fast: 1018 arcs, worst 0.0131 ns at ld_data[106] setup rise, within 0.03 ns, 0 layout arcs without a Liberty arc
   views rata_bp slow: 1138 arcs, worst 0.0132 ns at s_axis_proj_tdata[79] setup fall, within 0.03 ns, 34 layout arcs without a Liberty arc
   views rata_bp typ: 1138 arcs, worst 0.0132 ns at s_axis_proj_tdata[79] setup fall, within 0.03 ns, 34 layout arcs without a Liberty arc
   views rata_bp fast: 1138 arcs, worst 0.0130 ns at s_axis_proj_tdata[79] setup fall, within 0.03 ns, 34 layout arcs without a Liberty arc

As in release 1.1, the 34 layout arcs of the top without a Liberty arc lie on
``scan_in`` and on the hold of the resets, which the timing model does not
write.

Flat timing across the partitions
(``build/rata_bp_sram_idle/reports/flat_timing.txt``) gives the worst chain
hop between partitions +2.760 ns of setup (``u_part2`` to ``u_part3`` at the
slow corner) and +0.385 ns of hold (``u_part1`` to ``u_part2`` at the fast
corner), and every crossing path at least +1.332 ns of setup and +0.156 ns of
hold, the figures of release 1.1 within a picosecond.

Flow against sign-off
---------------------

``make flow-vs-signoff`` wrote its tables for both 1.2 levels. They label the
run "a4a6d8c-dirty", because ``--record`` had renewed ``runs/signoff.csv`` in
the clone just before; no other file differed from the commit. Every figure
equals that of release 1.1 (``closure_1_1.rst``) within 6 ps, and every slack
gap has the flow below sign-off. The gaps over 30 ps are those of release 1.1:
at the partition func setup slow (-0.159 ns) and fast (-0.063 ns) and the hold
at the slow corner in both modes (-0.032 ns); at the top func setup fast
(-0.043 ns), hold slow in both modes (-0.031 and -0.038 ns), shift setup slow
and fast (-0.072 and -0.046 ns) and shift hold fast (-0.034 ns). The mean
insertion delays agree within 0.019 ns. Their causes are read from the paths
in ``wire_rc.rst``, section "Flow against sign-off".

Releases 1.1 and 1.0 from their own commits
-------------------------------------------

After the 1.2 runs, fresh clones of commits b01f665 and 0d96724, each with an
empty build folder, were built with ``make
THREADS=8`` and then signed off with ``make signoff THREADS=8``, one after the
other. These clones had no locked limits folder beside them, so sign-off's
``lock`` check was N/A in these four runs alone.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``make`` (s)
     - Final DEF, partition and top
     - ``make signoff`` (s)
     - Verdicts
   * - b01f665 (1.1)
     - 294
     - dbb10aa5..., 6b69de73..., those of r29 and r30
     - 2,279
     - FAIL bp_partition: 28 passed, failed ``record``; FAIL rata_bp: 29
       passed, failed ``levels``
   * - 0d96724 (1.0)
     - 300
     - 66a77b0c9d4c61f78de479bb50c4f054, f289072176e2c2a1a03c174a06d48739
     - 2,353
     - PASS bp_partition: 29 passed; PASS rata_bp: 30 passed

Commit b01f665 failed only on figures. Its ``runs/signoff.csv`` still holds
release 1.0's figures, which the commit after it renewed, so the partition's
``record`` check compared its setup slack, +0.65446 ns, with release 1.0's
+0.48622 ns (allowed within 0.16 ns), and the top's ``levels`` check failed
because the partition's report said FAIL. Every other check of both levels
and every project check passed. Release 1.1's own closure run was made with
``SIGNOFF_FLAGS=--record`` (``closure_1_1.rst``), and the README now gives that
command for rebuilding it. Release 1.0's checksums were not written down when
it was released, so the two above were not compared with anything. Both of
its levels passed sign-off from its commit.

Check lines of both runs
------------------------

The check lines of ``make signoff``, partition first, as printed (notes left
out, and the folder in the first line shortened):

.. code-block:: text

   signoff 1.6d: bp_partition_sram_idle (block, ihp-sg13g2); logs in build/signoff/bp_partition_sram_idle
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 18 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  crossings    2 of 2 items passed, 32 s
   PASS  parasitics   3 of 3 items passed, 36 s
   PASS  corners      12 of 12 items passed, 36 s
   PASS  slack        42 of 42 items passed, 38 s
   PASS  electrical   19 of 19 items passed, 38 s
   PASS  macros       7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  constrained  19 of 19 items passed, 57 s
   PASS  frozen       6 of 6 items passed, 57 s
   PASS  clocks       10 of 10 items passed, 57 s
   PASS  exceptions   3 of 3 items passed, 57 s
   PASS  sdc          20 of 20 items passed, 57 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  rtl          6 of 6 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  bench        15 of 15 items passed, 93 s
   PASS  routing      6 of 6 items passed, 156 s
   PASS  power        3 of 3 items passed, 217 s
   PASS  lvs          10 of 10 items passed, 218 s
   PASS  ir           2 of 2 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 355 s
   PASS  drc          3 of 3 items passed, 414 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 46 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bp_partition_sram_idle: 31 passed; not applicable: rebuilt, levels, record
   signoff 1.6d: rata_bp_sram_idle (block, ihp-sg13g2); logs in build/signoff/rata_bp_sram_idle
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   19 of 19 items passed, 92 s
   PASS  corners      12 of 12 items passed, 92 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  slack        42 of 42 items passed, 94 s
   PASS  crossings    7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  clocks       13 of 13 items passed, 149 s
   PASS  constrained  19 of 19 items passed, 149 s
   PASS  exceptions   3 of 3 items passed, 151 s
   PASS  sdc          23 of 23 items passed, 152 s
   PASS  macros       15 of 15 items passed, 158 s
   PASS  frozen       6 of 6 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 352 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  rtl          7 of 7 items passed, 443 s
   PASS  lvs          12 of 12 items passed, 535 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 41 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rata_bp_sram_idle: 32 passed; not applicable: rebuilt, record
