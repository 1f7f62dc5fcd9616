Sign-off of the partition
=========================

A whole run of the sign-off command on ``bp_partition`` gave SIGNOFF PASS with
the RTL frozen at 6bfd9cc and the layout that commit 73bbf5c first built (the
rebuild from later commits is byte for byte the same). It was run with
``--record``, which wrote ``runs/signoff.csv``. An earlier run at 73bbf5c had
also passed, but the top level's check of its levels needs a run on the RTL as
it now stands. The verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 5 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  grid         7 of 7 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 29 s
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  corners      12 of 12 items passed, 81 s
   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        42 of 42 items passed, 82 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  macros       7 of 7 items passed, 82 s
   PASS  bench        15 of 15 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  clocks       10 of 10 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 164 s
   PASS  constrained  19 of 19 items passed, 164 s
   PASS  sdc          20 of 20 items passed, 178 s
   PASS  rtl          6 of 6 items passed, 190 s
   PASS  routing      6 of 6 items passed, 193 s
   PASS  power        3 of 3 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 219 s
   PASS  ir           2 of 2 items passed, 234 s
   PASS  lvs          10 of 10 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 305 s
   PASS  drc          3 of 3 items passed, 481 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_updates_per_cycle=28.77 synth_cells=11333 die_area_um2=1.0563e+06 core_area_um2=1.0382e+06 cell_area_um2=2.7129e+05 wire_length_um=7.8593e+05 power_mw=49.769 period_ns=8 setup_slack_ns=0.52668 hold_slack_ns=0.10258 timed_endpoints=10810 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS bp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
