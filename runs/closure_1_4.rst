Closure of release 1.4
======================

Release 1.4 holds back a view SRAM read whose word the macro already holds,
as a functional ECO on the routed 1.2 partition (``runs/read_skip.rst``). The
top's routed layout of release 1.2 (r32) is signed off unchanged with the new
partition. Each grade has a configuration at each level:
``bp_partition_read_skip`` and ``rata_bp_read_skip`` at 125 MHz, and the same
names with ``_133`` at 133 MHz, each with its grade's locked limits.

Clean run
---------

From a fresh clone of commit a0db9a1 with an empty ``build/`` and the lock
folder beside it, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in
6,187 s (1 h 43 min) of wall time on this machine and exited with 0. CI ran
beside it on the same machine for the first 31 minutes. It rebuilt the 1.1
layouts, applied the 1.2 and 1.4 ECOs, ran the four configurations whole,
passed every project check and ran the clock edge probe. The final DEF files
of releases 1.1 and 1.2 equal those of r29 to r32, and the 1.4 top's is r32's:

.. code-block:: text

   dbb10aa5c06efa42df01c8611313be3f  build/bp_partition/8_final.def
   6b69de730b4b10d74db61787166fce59  build/rata_bp/8_final.def
   e362975050f81b71e397fd0df815a2fa  build/bp_partition_sram_idle/8_final.def
   588e1354195fef2164709bf6e71b0a4a  build/rata_bp_sram_idle/8_final.def
   41ca6cfcf38c64a3c1e16c03a5ea4bd3  build/bp_partition_read_skip/8_final.def
   588e1354195fef2164709bf6e71b0a4a  build/rata_bp_read_skip/8_final.def

The 1.4 partition's DEF is the same as in the working build that the
configurations were first run on. ``--record`` added 54 rows for the four
configurations to ``runs/signoff.csv``, which the commit after the release
holds.

Verdicts:

.. code-block:: text

   SIGNOFF PASS bp_partition_read_skip: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS rata_bp_read_skip: 32 passed; not applicable: rebuilt, record
   SIGNOFF OPEN bp_partition_read_skip_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: rebuilt, levels, record
   SIGNOFF OPEN rata_bp_read_skip_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels, faults; not applicable: rebuilt, record

Every open item of the 133 MHz configurations is a 'tool:' row of
``signoff/pending`` (section "The testbench at 7.5 ns" below). Their other
checks all passed, frozen, power, ir and goals among them. The goals of both
grades passed: cells added and nets rerouted (72 and 184 in the partition, 0
and 0 at the top), power (30.82 and 32.58 mW a partition, 185.28 and
196.10 mW the block) and the locked goals. The two skip faults failed the
bench in all four configurations. The cosine table's fault failed it at
125 MHz and is a 'tool:' row at 133 MHz.

Project checks, each after its bad input was rejected (``make checks``):

.. code-block:: text

   check-cells: PASS
   build/bp_partition/8_final.def: OK
   build/rata_bp/8_final.def: OK
   build/bp_partition_sram_idle/8_final.def: OK
   build/rata_bp_sram_idle/8_final.def: OK
   build/rata_bp_read_skip/8_final.def: OK
   scan_shift_sim: PASS: 4 chains of bp_partition shift as traced
   scan_shift_sim: PASS: 8 chains of rata_bp shift as traced
   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   flat_timing: PASS: every crossing path has non-negative setup and hold slack, see build/rata_bp_read_skip/reports/flat_timing.txt
   hold_buffers: PASS: hold buffers take 0.222% of the cell area, limit 2%
   hold_buffers: PASS: hold buffers take 0.928% of the cell area, limit 2%
   check_targets: 21 passed, 0 failed
   check_handoff: PASS, 16 sessions with each kind of SDC, within 0.01 ns of the working one, and 6 views within 0.03 ns of the layout
   retention_sim: PASS: all 21 SRAMs of rata_bp hold their 10496 words through scan test
   bench_runs: PASS: 12 runs at 7.5 ns
   bench_runs: PASS: 1 runs at 7.5 ns
   bench_runs: PASS: 1 runs at 7.5 ns
   flat_timing: PASS: every crossing path has non-negative setup and hold slack, see build/rata_bp_read_skip/reports/flat_timing_133.txt
   port_budgets: PASS: budgets written to build/rata_bp_read_skip/reports/port_budgets_133.txt
   check_budgets: PASS: 5 budgets of constraints/bp_partition_133.func.sdc follow build/rata_bp_read_skip/reports/port_budgets_133.txt
   check_targets: 21 passed, 0 failed
   read_count: PASS: every view SRAM skips at least 65.0 % of its reads
   read_count: PASS: every view SRAM skips at least 65.0 % of its reads
   clock_edge_probe: PASS: every run was judged

The first ``check_targets`` line is the 125 MHz grade's, the second the
133 MHz grade's. The three ``bench_runs`` lines are the RTL and the
synthesized and final netlists at 7.5 ns, after the cosine table's fault and
the compare without the half bit each failed ``core_reset``. The two
``read_count`` lines are the 1.4 netlists at 8 and 7.5 ns, after the 1.2
netlists failed with 0% skipped. The derived budgets at 7.5 ns equal
``runs/port_budgets_133_read_skip.txt``. ``make flow-vs-signoff`` then wrote
its tables for the 1.4 layouts.

The project's equivalence proofs ran in CI at the same commit: the 1.2
partition netlist was found NOT-EQUIVALENT to the 1.4 RTL, and the 1.4
partition netlist and r32's top netlist were proved EQUIVALENT to it, with
``test_mode`` free.

``make release THREADS=8`` then ran the four configurations with the release
bars on the same build in 2,539 s (42 minutes). It exited with an error,
because the release bars allow nothing open and the 133 MHz configurations
hold the 'tool:' items. ``record`` passed in all four runs.

.. code-block:: text

   SIGNOFF PASS bp_partition_read_skip: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rata_bp_read_skip: 33 passed; not applicable: rebuilt
   SIGNOFF FAIL bp_partition_read_skip_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: rebuilt, levels
   SIGNOFF FAIL rata_bp_read_skip_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels, faults; not applicable: rebuilt

The 125 MHz grade of release 1.4 is therefore signed off at this commit, and
the 133 MHz grade is not.

CI (``.ci/run``) passed from a fresh clone at a0db9a1 with an empty ``HOME``
in 1,858 s (31 minutes), beside the clean sign-off run, with the same six DEF
checksums.

Power and drop
--------------

Sign-off's workload power at the typical corner, by level, grade and kind.
Logic is the sequential and combinational power of the standard cells.

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Total, 1.3 / 1.4 (mW)
     - SRAM macros (mW)
     - Clock (mW)
     - Logic (mW)
   * - partition, 125 MHz
     - 49.78 / 30.82
     - 29.04 / 10.02
     - 4.46 / 4.46
     - 16.28 / 16.34
   * - partition, 133 MHz
     - 52.60 / 32.58
     - 30.64 / 10.56
     - 4.73 / 4.73
     - 17.23 / 17.29
   * - block, 125 MHz
     - 261.12 / 185.28
     - 134.40 / 58.32
     - 26.60 / 26.62
     - 100.12 / 100.34
   * - block, 133 MHz
     - 276.19 / 196.10
     - 141.81 / 61.47
     - 28.27 / 28.29
     - 106.11 / 106.34

The goals are 34 and 36 mW a partition and 200 and 212 mW for the block. The
read count on the routed netlists gives 311,697 of 1,051,648 view reads issued
at 8 ns and 311,071 at 7.5 ns, 70.4% skipped at both grades, against 70.3%
estimated. The static drops, with their shares:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - 125 MHz, ``VDD`` / ``VSS``
     - 133 MHz, ``VDD`` / ``VSS``
   * - partition
     - 2%
     - 0.110% / 0.090% (unchanged)
     - 0.117% / 0.095% (unchanged)
   * - top's own grid
     - 1%
     - 0.125% / 0.122% (1.3: 0.151% / 0.122%)
     - 0.132% / 0.129% (1.3: 0.159% / 0.129%)

Timing
------

No worst slack of any mode, corner or check moved by more than 10 ps against
release 1.3 at either grade or level (``scripts/compare_slack.py``, full
tables and the one change near 10 ps explained in ``runs/read_skip.rst``).
The new full-cycle path into ``request_skip`` has +1.030 ns of setup at 8 ns
and +0.530 ns at 7.5 ns, and +0.262 ns of hold. The half-cycle path into
``A_MEN`` has +2.283 and +2.033 ns of setup and +3.928 and +3.678 ns of hold
(``scripts/eco_paths.py`` on the sign-off runs). The worst paths are those of
release 1.3: the partition's view store read at +0.655 and +0.172 ns and the
top's band bank read at +0.612 and +0.112 ns.

The testbench at 7.5 ns
-----------------------

Sign-off's simulator fails ``core_reset`` at 7.5 ns on the 1.4 RTL exactly as
on the 1.2 RTL, with the same first error at 1,322,156.2 ns. Before the items
were listed, ``make clock-edge-probe`` rebuilt the bench with sign-off's
options and a probe bound into it. Its report on the clean build:

.. code-block:: text

   992373.750 ns  @(clk) woke, clk 1
   992377.625 ns  sampled clk 1 at 992377.125 ns and 0 at 992377.625 ns, 0 wake-ups between
   992381.250 ns  @(clk) woke, clk 1
   LOST at 992377.625 ns: wake-up: clk changed from 1 to 0 after 992377.125 ns and no process woke
   LOST at 992381.250 ns: falling edge: posedge clk woke at 992373.750 ns and now, no negedge between
   LOST at 992381.250 ns: write u_part0.g_pair[0].u_even address 471, staged at the rising edge of 992373.750 ns
   view store writes over the run: 145328, lost 16

At 7.6 ns in the same build, and at 7.5 ns in the project's simulator, no
edge and no write is lost and ``core_reset`` passes. A simulator that skips
an event on a variable that changed is wrong, and the bench and RTL are locked,
so the items stand in ``signoff/pending`` as 'tool:' rows for both 1.4
configurations of the grade, as they did in release 1.3.

What was not checked
--------------------

- The 133 MHz configurations are not signed off until sign-off's simulator
  runs ``core_reset`` at 7.5 ns. Coverage and mutants were not run at 7.5 ns.
- No testbench run depends on the ``~wen`` and ``~request_wen`` terms of the
  skip condition. Only the equivalence proofs cover them.
- The equivalence checker stops at the first difference of the 1.2 partition
  netlist, so it does not show that the netlist differs from the 1.4 RTL at
  exactly the four view SRAM enables. (Shown after the release, at commit
  2a777ad, by a proof that cuts the four enables: ``runs/grid_current.rst``.)
- Capture at the functional clocks with ``test_mode`` at 1 is still not timed.
- Electromigration, dynamic IR drop, crosstalk and metal density remain
  unchecked at both grades. (The supply grid's current density was judged
  after the release, at commit 2a777ad: ``runs/grid_current.rst``.)
