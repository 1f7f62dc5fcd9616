Sign-off of the top level
=========================

The first whole run of the sign-off command on ``rata_bp`` (layout r13, commit
6bfd9cc) passed 27 checks and failed four:

- ``equiv`` and ``rtl``: the top's chain segments drive the partitions' scan
  inputs in the layout, while the RTL wires them to the top's scan ports. With
  ``scan_en`` held at 0 they reach only deselected scan data pins, so the
  configuration now holds ``u_part*/scan_in`` at 0 as well.
- ``levels``: the partition's passing run predated the cosine-table fix in the
  top's RTL, which the partition's testbench compiles. The partition was run
  again on the frozen RTL and passed.
- ``record``: the top had no row in ``runs/signoff.csv`` yet.

The second whole run, on the same layout with the RTL frozen at 6bfd9cc and
the configuration of 806317a, gave SIGNOFF PASS
and was run with ``--record``. ``rtl`` rests 109 resampler points on 20,000
random cycles, and DRC reads the partition and the kit's SRAMs as black boxes.
The design is still not signed off, because two of the project's own target
checks fail: the top's hold buffers take 2.14% of its cell area, and the
outline is 2.29:1 (``signoff/pending``). The verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 13 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  crossings    7 of 7 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  corners      12 of 12 items passed, 115 s
   PASS  slack        42 of 42 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  macros       15 of 15 items passed, 163 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  clocks       13 of 13 items passed, 186 s
   PASS  exceptions   3 of 3 items passed, 186 s
   PASS  sdc          23 of 23 items passed, 186 s
   PASS  gatesim      24 of 24 items passed, 314 s
   PASS  power        4 of 4 items passed, 437 s
   PASS  routing      6 of 6 items passed, 490 s
   PASS  ir           2 of 2 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 581 s
   PASS  lvs          12 of 12 items passed, 678 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_updates_per_cycle=28.77 synth_cells=24158 die_area_um2=6.2195e+06 core_area_um2=1.6363e+06 cell_area_um2=6.175e+05 wire_length_um=2.9822e+06 power_mw=261.5 period_ns=8 setup_slack_ns=0.43098 hold_slack_ns=0.046721 timed_endpoints=25635 exceptions=12 excepted_endpoints=346 max_delays_ns=8
   SIGNOFF PASS rata_bp: 30 passed; not applicable: frozen, rebuilt, faults, record
