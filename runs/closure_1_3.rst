Closure of release 1.3
======================

Release 1.3 offers the block at a second speed grade, 133.33 MHz (``clk`` at
7.5 ns), on the routed layouts of release 1.2 (runs r31 and r32). Both grades
are judged on the same build files. The 125 MHz grade keeps its
configurations ``bp_partition_sram_idle`` and ``rata_bp_sram_idle``, and the
133 MHz grade has its own, ``bp_partition_133`` and ``rata_bp_133``, with the
locked 133 MHz limits, a design description at 7.5 ns and functional
constraints of its own. Mode ``shift`` reads the same constraints in both.

Clean run
---------

From a fresh clone of commit 7495f8b with an empty ``build/`` and the lock
folder beside it, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in
4,730 s (1 h 19 min) of wall time on this machine and exited with 0. It
rebuilt the 1.1 layouts, applied the 1.2 ECO, ran the four configurations
whole and passed every project check. ``runs/signoff.csv`` came out unchanged
against the commit. The final DEF files equal those of r29 to r32:

.. code-block:: text

   dbb10aa5c06efa42df01c8611313be3f  build/bp_partition/8_final.def
   6b69de730b4b10d74db61787166fce59  build/rata_bp/8_final.def
   e362975050f81b71e397fd0df815a2fa  build/bp_partition_sram_idle/8_final.def
   588e1354195fef2164709bf6e71b0a4a  build/rata_bp_sram_idle/8_final.def

Verdicts:

.. code-block:: text

   SIGNOFF PASS bp_partition_sram_idle: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS rata_bp_sram_idle: 32 passed; not applicable: rebuilt, record
   SIGNOFF OPEN bp_partition_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: rebuilt, levels, record
   SIGNOFF OPEN rata_bp_133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels, faults; not applicable: rebuilt, record

Every open item of the 133 MHz configurations is a 'tool:' row of
``signoff/pending`` (section "The testbench at 7.5 ns" below). Their other
checks all passed: lock, design, size, placement, structure, grid, antenna,
crossings, parasitics, corners, electrical, slack, macros, equiv, rtl,
frozen, constrained, exceptions, clocks, sdc, routing, lvs, power, ir, drc and
goals.

Project checks, each after its bad input was rejected:

.. code-block:: text

   check-cells: PASS
   build/bp_partition/8_final.def: OK
   build/rata_bp/8_final.def: OK
   scan_shift_sim: PASS: 4 chains of bp_partition shift as traced
   scan_shift_sim: PASS: 8 chains of rata_bp shift as traced
   four_state_check: PASS: no control output is unknown after reset, and the registers read back known values
   flat_timing: PASS: every crossing path has non-negative setup and hold slack, see build/rata_bp_sram_idle/reports/flat_timing.txt
   hold_buffers: PASS: hold buffers take 0.223% of the cell area, limit 2%
   hold_buffers: PASS: hold buffers take 0.928% of the cell area, limit 2%
   check_targets: 21 passed, 0 failed
   check_handoff: PASS, 16 sessions with each kind of SDC, within 0.01 ns of the working one, and 6 views within 0.03 ns of the layout
   check-handoff: PASS
   retention_sim: PASS: all 21 SRAMs of rata_bp hold their 10496 words through scan test
   bench_runs: PASS: 12 runs at 7.5 ns
   bench_runs: PASS: 1 runs at 7.5 ns
   bench_runs: PASS: 1 runs at 7.5 ns
   flat_timing: PASS: every crossing path has non-negative setup and hold slack, see build/rata_bp_sram_idle/reports/flat_timing_133.txt
   port_budgets: PASS: budgets written to build/rata_bp_sram_idle/reports/port_budgets_133.txt
   check_budgets: PASS: 5 budgets of constraints/bp_partition_133.func.sdc follow build/rata_bp_sram_idle/reports/port_budgets_133.txt
   check_targets: 21 passed, 0 failed

The first ``check_targets`` line is the 125 MHz grade's, the second the
133 MHz grade's. The three ``bench_runs`` lines are the RTL and the
synthesized and final netlists at 7.5 ns. ``make flow-vs-signoff`` then wrote
its tables for the 1.2 layouts as before.

``make release THREADS=8`` then ran the four configurations with the release
bars on the same build in 1,993 s (33 minutes). It exited with an error,
because the release bars allow nothing open and the 133 MHz configurations
hold the 'tool:' items. ``record`` passed in all four runs.

.. code-block:: text

   SIGNOFF PASS bp_partition_sram_idle: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rata_bp_sram_idle: 33 passed; not applicable: rebuilt
   SIGNOFF FAIL bp_partition_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, faults; not applicable: rebuilt, levels
   SIGNOFF FAIL rata_bp_133 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, levels, faults; not applicable: rebuilt

The 125 MHz grade is therefore signed off on the 1.2 layouts at this commit,
and the 133 MHz grade is not.

CI (``.ci/run``) passed from a fresh clone at 7495f8b with an empty ``HOME``
in 1,447 s (24 minutes), with the same four DEF checksums.


Step 1: the 1.2 layouts at 7.5 ns
---------------------------------

Sign-off's slack reports of both 133 MHz configurations show no failing path
in any mode or at any corner, so no path list was taken for a timing ECO and
step 2 of the plan was not entered. The final DEF files that the grade is
signed off on are those of r31 and r32. The flow's own timer was not used to
judge the grade.

The five worst setup paths of mode ``func`` at the slow corner, as sign-off
reports them (``timing/func/slow_1p08V_125C/setup.rpt``), are these. The
recovery checks of the resets are listed apart.

.. list-table:: ``rata_bp``
   :header-rows: 1

   * - Start
     - End
     - 125 MHz (ns)
     - 133 MHz (ns)
   * - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[44]``
     - +0.6124
     - +0.1124
   * - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[32]``
     - +0.6150
     - +0.1150
   * - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[36]``
     - +0.6154
     - +0.1154
   * - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[38]``
     - +0.6158
     - +0.1158
   * - ``u_band_acc.g_bank[2].u_bank.u_macro``
     - ``u_band_acc.g_bank[2].u_bank.pin_dout[51]``
     - +0.6179
     - +0.1180

.. list-table:: ``bp_partition``
   :header-rows: 1

   * - Start
     - End
     - 125 MHz (ns)
     - 133 MHz (ns)
   * - ``psum_in_data[0]``
     - ``g_lane[0].u_lane.sum_data[30]``
     - +0.6547
     - not among the five (budget 2.4 ns)
   * - ``u_store.g_pair[1].u_even.u_macro``
     - ``u_store.g_pair[1].u_even.pin_dout[4]``
     - +0.6731
     - +0.1731
   * - ``u_store.g_pair[1].u_even.u_macro``
     - ``u_store.g_pair[1].u_even.pin_dout[5]``
     - +0.6731
     - +0.1731
   * - ``u_store.g_pair[1].u_even.u_macro``
     - ``u_store.g_pair[1].u_even.pin_dout[0]``
     - +0.6769
     - +0.1769
   * - ``u_store.g_pair[1].u_even.u_macro``
     - ``u_store.g_pair[1].u_even.pin_dout[56]``
     - +0.6773
     - +0.1773
   * - ``u_store.g_pair[1].u_even.u_macro``
     - ``u_store.g_pair[1].u_even.pin_dout[32]``
     - 0.6775 (sixth)
     - +0.1775

The band bank read limits the grade. It spends 6.77 ns of its cycle in the
macro, and the macro is clocked 0.24 ns after its capture registers, which
stand at its pins. Its +0.1124 ns is 1.5% of the period and equals the plan's
estimate (finding G1), and zero slack would fall at 7.39 ns. The partition's
view store read has the same form and +0.1731 ns. The recovery of the
partitions' ``rst_n`` is +0.3805 ns in the partition and +1.9192 ns at the
top, both 0.5 ns less than at 8 ns.

Before and after
~~~~~~~~~~~~~~~~

Worst setup and hold slack of every mode and corner, from
``scripts/compare_slack.py`` on the report of each configuration (setup
includes output setup, hold includes output hold):

.. code-block:: text

   bp_partition_sram_idle against bp_partition_133
   side   mode   corner              before     after   change
   setup  func   slow_1p08V_125C     0.6547    0.1731  -0.4816
   setup  func   typ_1p20V_25C       1.7290    1.3828  -0.3462
   setup  func   fast_1p32V_m40C     1.9227    1.9298  +0.0070
   setup  shift  slow_1p08V_125C    18.1995   18.1995  +0.0000
   setup  shift  typ_1p20V_25C      18.8410   18.8410  +0.0000
   setup  shift  fast_1p32V_m40C    19.1849   19.1849  +0.0000
   hold   func   slow_1p08V_125C     0.2973    0.2973  +0.0000
   hold   func   typ_1p20V_25C       0.1870    0.1870  +0.0000
   hold   func   fast_1p32V_m40C     0.0951    0.0951  +0.0000
   hold   shift  slow_1p08V_125C     0.2973    0.2973  +0.0000
   hold   shift  typ_1p20V_25C       0.1870    0.1870  +0.0000
   hold   shift  fast_1p32V_m40C     0.0951    0.0951  +0.0000

   rata_bp_sram_idle against rata_bp_133
   side   mode   corner              before     after   change
   setup  func   slow_1p08V_125C     0.6124    0.1124  -0.5000
   setup  func   typ_1p20V_25C       1.4032    0.9032  -0.5000
   setup  func   fast_1p32V_m40C     1.7992    1.2992  -0.5000
   setup  shift  slow_1p08V_125C    17.5669   17.5669  +0.0000
   setup  shift  typ_1p20V_25C      18.3907   18.3907  +0.0000
   setup  shift  fast_1p32V_m40C    18.8662   18.8662  +0.0000
   hold   func   slow_1p08V_125C     0.3881    0.3881  +0.0000
   hold   func   typ_1p20V_25C       0.2241    0.2241  +0.0000
   hold   func   fast_1p32V_m40C     0.1265    0.1265  +0.0000
   hold   shift  slow_1p08V_125C     0.3881    0.3881  +0.0000
   hold   shift  typ_1p20V_25C       0.2537    0.2537  +0.0000
   hold   shift  fast_1p32V_m40C     0.1409    0.1409  +0.0000

At the top every functional setup figure, the output setup of
``s_axis_proj_tready``, the recovery of the resets and the minimum period lose
exactly 0.5 ns, and the pulse width of the falling-edge SRAM capture registers
loses 0.25 ns. Mode ``shift`` runs the 40 ns tester clock in both grades and
does not move.

Three partition figures move by other amounts, because the partition's
budgets changed with the grade (specification, Speed grades), and each is
explained by its paths:

- slow, -0.4816 ns: at 8 ns the worst path was the lane-0 adder behind the
  3.5 ns chain budget (+0.6547 ns). The 133 MHz budget is 2.4 ns, so that path
  gains 1.1 ns less the 0.5 ns and leaves the list. The worst is now the view
  store read, +0.6731 ns at 8 ns and +0.1731 ns at 7.5 ns, exactly 0.5 ns less.
- typical, -0.3462 ns: the 8 ns worst was the output setup of
  ``tag_out_valid`` (+1.729 ns), whose budget falls from 5.5 to 4.8 ns, so it
  gains 0.2 ns. The new worst is ``ld_valid`` into the view store's staging
  registers (+1.3828 ns), whose budget rises from 4.0 to 4.4 ns, so it loses
  0.9 ns.
- fast, +0.0070 ns: ``tag_out_valid`` again gains 0.2 ns (+2.1227 ns), and the
  new worst is ``ld_channel[0]`` into the staging registers (+1.9298 ns), which
  loses 0.9 ns like ``ld_valid``.

No hold figure moves. The half-cycle paths into and out of the falling-edge
SRAMs lose 0.25 ns of hold but keep about 3 ns, so none of them is the worst.

Flat timing across the partition edges
--------------------------------------

``make check-grade`` times the top with every partition netlist and its
extraction at 7.5 ns (``reports/flat_timing_133.txt``), beside the 8 ns report
of ``make check-flat-timing``. Worst of each group over the partitions, mode
``func``:

.. list-table::
   :header-rows: 1

   * - Group
     - Corner
     - Setup 8 ns
     - Setup 7.5 ns
     - Hold 8 ns
     - Hold 7.5 ns
   * - chain ``u_part2`` to ``u_part3`` (worst hop)
     - slow
     - +2.760
     - +2.260
     - +1.168
     - +1.168
   * - chain ``u_part1`` to ``u_part2``
     - fast
     - +5.791
     - +5.291
     - +0.385
     - +0.385
   * - chain ``u_part3`` to the band accumulator
     - slow
     - +3.009
     - +2.509
     - +1.940
     - +1.940
   * - index broadcast
     - slow / fast
     - +3.967
     - +3.467
     - +0.156 (fast)
     - +0.156 (fast)
   * - loads
     - slow / fast
     - +2.697
     - +2.197
     - +0.244 (fast)
     - +0.244 (fast)
   * - reset to the partitions
     - slow
     - +1.332
     - +0.832
     - +1.099 (fast)
     - +1.099 (fast)

Every setup figure loses exactly 0.5 ns and no hold figure moves, at both
corners, because no partition edge carries a half-cycle path. The partition's
budgets of the 133 MHz grade are derived from this timing
(``runs/port_budgets_133.txt``), and ``make check-grade`` holds
``constraints/bp_partition_133.func.sdc`` to them after the 125 MHz
constraints, its bad input, fail on four of five groups.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz
     - 133 MHz
     - Limit
   * - power of one partition, workload at typical (mW)
     - 49.78
     - 52.60
     - none
   * - power of the whole block (mW)
     - 261.12
     - 276.19
     - none
   * - static drop in the partition, ``VDD`` / ``VSS``
     - 0.110% / 0.090%
     - 0.117% / 0.095%
     - 2%
   * - static drop in the top's grid, ``VDD`` / ``VSS``
     - 0.151% / 0.122%
     - 0.159% / 0.129%
     - 1%

Power rises by 5.8%, less than the clock's 6.7%. The workload takes the same
energy within 0.3% (168,592 against 168,109 nJ for the block) but runs
610.4 us against 643.8 us, not 6.25% shorter, because its register accesses
run on the unchanged APB clock.

The testbench at 7.5 ns
-----------------------

Sign-off's bench, gate simulation, coverage and mutants run the locked
testbench in sign-off's simulator (Verilator 5.046). At 7.5 ns eleven of its
twelve runs pass, and ``core_reset`` fails on 20 pixels of band 32 after the
test-mode retention check, on the RTL and on both netlists:

.. code-block:: text

   1322156.2 ns  ERROR pixel beat 2517: expected 0163015102a19ff0 (x 337 y 355
   value 44146672), seen 01630151029e0226 (x 337 y 355 value 43909670)

The same run passes at 7.4, 7.6, 7.7, 7.8, 7.9 and 8.0 ns. A probe beside the
bench showed why. The stream and the load bus carry the same 32,768 beats and
8,192 loads in the same order at 7.5 and 7.6 ns, but one view store write of
address 471 is missing at 7.5 ns. At that point ``clk`` has a rising edge at
992,373.75 ns, no falling edge at 992,377.5 ns and the next rising edge at
992,381.25 ns. Sampled by delays, the bench's clock variable is 1 at
992,377.0 ns and 0 at 992,378.0 ns, yet no process sensitive to it, neither a
``negedge clk`` register of the design nor an ``always @(clk)`` of the probe,
wakes at that change. The macro therefore misses the falling edge that writes
the staged word, and the accumulations of that view use the old data. A
simulator that skips an event on a variable that changed is wrong, and the
bench and RTL are locked for this job, so the items stand in
``signoff/pending`` as 'tool:' rows.

The project's simulator runs the same file list at 7.5 ns
(``make check-bench-grade``, ``scripts/bench_runs.py``). All twelve runs pass
on the 1.2 RTL, ``core_reset`` passes on the synthesized and on the final
netlists of both levels, and with the planted fault ``cosine_gate_removed``
applied ``core_reset`` fails from the first pixel beat, as it must. Coverage
and mutants are not judged at 7.5 ns by either simulator; on the same RTL and
bench they are judged at 8 ns by the 125 MHz configurations.

Checks that do not depend on the grade
--------------------------------------

The hold buffers, utilisation, channels, outline, cell list, scan shift,
four-state, retention and hand-off views checks read the layouts, netlists and
views, which both grades share, so ``make checks`` runs them once on the
layouts of record. ``check-targets`` runs for each grade, because it reads the
grade's power and IR drop from its sign-off runs, and for the 133 MHz grade it
holds the clock insertion to 2.5 ns, a third of the period. The hand-off
check times the package's stand-alone constraints of both grades against the
working ones.

Equivalence with test_mode free
-------------------------------

The top's equivalence proof now leaves ``test_mode`` free, as the partition's
does, and still proves the 1.2 netlist EQUIVALENT. The released 1.1 netlist
must first be found NOT-EQUIVALENT, and the checker names exactly the five
gated enables (``runs/sram_idle.rst``).

What was not checked
--------------------

- The 133 MHz configurations are open in sign-off on the testbench items above
  alone. They are not signed off until sign-off's simulator runs
  ``core_reset`` at 7.5 ns.
- Coverage and mutants were not run at 7.5 ns.
- Capture at the functional clocks with ``test_mode`` at 1 is still not timed.
- Electromigration, dynamic IR drop, crosstalk and metal density remain
  unchecked at both grades.
