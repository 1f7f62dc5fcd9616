Release 1.0
===========

After the ``make signoff`` of the closure record, ``make release`` ran the
sign-off command with ``--release`` on both levels, on the same build of
commit 0d96724 (runs r23 and r24). It took 782 s, and both levels gave SIGNOFF
PASS. The top's ``levels`` check read the partition's release run, and both
``record`` checks compared the figures with ``runs/signoff.csv`` and passed.

The release runs' design rule checks did not run the kit's extra rules, which
the sign-off command leaves out of a release of over 10,000 cells. The
``make signoff`` runs of the same layouts did run them and passed (closure
record). Both runs also note that density was not checked.

.. code-block:: text

   bp_partition
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 8 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  crossings    2 of 2 items passed, 25 s
   PASS  parasitics   3 of 3 items passed, 33 s
   PASS  corners      12 of 12 items passed, 35 s
   PASS  slack        42 of 42 items passed, 35 s
   PASS  electrical   19 of 19 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  macros       7 of 7 items passed, 56 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  clocks       10 of 10 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 88 s
   PASS  exceptions   3 of 3 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  sdc          20 of 20 items passed, 104 s
   PASS  routing      6 of 6 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 142 s
   PASS  power        3 of 3 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 167 s
   PASS  ir           2 of 2 items passed, 176 s
   PASS  lvs          10 of 10 items passed, 196 s
   PASS  drc          3 of 3 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

   rata_bp
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   19 of 19 items passed, 83 s
   PASS  corners      12 of 12 items passed, 84 s
   PASS  slack        42 of 42 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  constrained  19 of 19 items passed, 141 s
   PASS  clocks       13 of 13 items passed, 141 s
   PASS  exceptions   3 of 3 items passed, 142 s
   PASS  sdc          23 of 23 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  macros       15 of 15 items passed, 164 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  routing      6 of 6 items passed, 418 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  rtl          7 of 7 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  lvs          12 of 12 items passed, 544 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rata_bp: 31 passed; not applicable: frozen, rebuilt, faults

At the top, LVS and DRC read the partition and the kit's SRAMs as black boxes,
and the partition's own runs read its SRAMs the same way. The sign-off
equivalence with the RTL rests 109 resampler points on 20,000 random cycles.
The project's own checks, which the release bars do not include, passed in
the ``make signoff`` of the closure record on the same build.
