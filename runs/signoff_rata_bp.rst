Sign-off of the top level
=========================

The first whole run of the sign-off command on ``rata_bp`` (layout r13, commit
6bfd9cc) passed 27 checks and failed four:

- ``equiv`` and ``rtl``: the top's chain segments drive the partitions' scan
  inputs in the layout, while the RTL wires them to the top's scan ports. With
  ``scan_en`` held at 0 they reach only deselected scan data pins, so the
  configuration now holds ``u_part*/scan_in`` at 0 as well. Runs of both checks
  alone then passed; ``rtl`` rests 109 resampler points on 20,000 random cycles.
- ``levels``: the partition's passing run predates the cosine-table fix in the
  top's RTL, which the partition's testbench compiles.
- ``record``: the top had no row in ``runs/signoff.csv`` yet.

DRC took 2,072 s, with the partition and the kit's SRAMs read as black boxes.
The verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 16 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  bench        16 of 16 items passed, 119 s
   PASS  crossings    7 of 7 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  corners      12 of 12 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  macros       15 of 15 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  clocks       13 of 13 items passed, 231 s
   PASS  constrained  19 of 19 items passed, 231 s
   PASS  exceptions   3 of 3 items passed, 231 s
   PASS  sdc          23 of 23 items passed, 232 s
   FAIL  equiv        5 of 6 items passed, 352 s
   PASS  gatesim      24 of 24 items passed, 537 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  routing      6 of 6 items passed, 639 s
   FAIL  rtl          4 of 6 items passed, 659 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  lvs          12 of 12 items passed, 826 s
   PASS  drc          3 of 3 items passed, 2072 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_updates_per_cycle=28.77 synth_cells=24158 die_area_um2=6.2195e+06 core_area_um2=1.6363e+06 cell_area_um2=6.175e+05 wire_length_um=2.9822e+06 power_mw=261.5 period_ns=8 setup_slack_ns=0.43098 hold_slack_ns=0.046721 timed_endpoints=25635 exceptions=12 excepted_endpoints=346 max_delays_ns=8
   SIGNOFF FAIL rata_bp (not signed off): 27 passed; failed: equiv, rtl, levels, record; not applicable: frozen, rebuilt, faults
