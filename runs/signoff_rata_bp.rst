Sign-off of the top level
=========================

A whole run of the sign-off command on ``rata_bp`` gave SIGNOFF PASS on layout
r21 (commit 11f9421, RTL frozen at 6bfd9cc), after the partition's run on the
same commit had passed. It was run with ``--record``, which wrote
``runs/signoff.csv``. Setup slack is +0.624 ns, hold slack +0.033 ns, the
static drop 0.151% of the supply and the power 262.0 mW on the workload run.

The run before it, on layout r20, failed one item, the hold of the APB read
data outputs in mode ``shift`` at the fast corner (-0.012 ns, record
``hold_repair.rst``). A run on r17 was not valid, because it started before
the partition's run had written its report. The verdict lines of the passing
run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  corners      12 of 12 items passed, 72 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  slack        42 of 42 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  macros       15 of 15 items passed, 110 s
   PASS  clocks       13 of 13 items passed, 128 s
   PASS  constrained  19 of 19 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 128 s
   PASS  sdc          23 of 23 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  power        4 of 4 items passed, 348 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  ir           2 of 2 items passed, 416 s
   PASS  rtl          7 of 7 items passed, 436 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  lvs          12 of 12 items passed, 544 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rata_bp: 30 passed; not applicable: frozen, rebuilt, faults, record

``rtl`` rests 109 resampler points on random cycles, and DRC reads the
partition and the kit's SRAMs as black boxes. The partition is timed by its
Liberty views, and flat timing across the hierarchy is the project's own check
(``make check-flat-timing``), which passed on the same layout.
