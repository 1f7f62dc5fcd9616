Sign-off of the partition
=========================

A whole run of the sign-off command on ``bp_partition`` gave SIGNOFF PASS on
layout r20 (floorplan of commit 34ad692, flow of commit 11f9421, RTL frozen at
6bfd9cc; the partition's layout is the same under both commits). It was run
with ``--record``, which wrote ``runs/signoff.csv``. Setup slack is +0.486 ns,
hold slack +0.120 ns and the static drop 0.124% of the supply. The earlier
passing run, on the 876.00 by 1,205.82 um floorplan, is in the history of this
file. The verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  macros       7 of 7 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  corners      12 of 12 items passed, 74 s
   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        42 of 42 items passed, 92 s
   PASS  crossings    2 of 2 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  rtl          6 of 6 items passed, 148 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  clocks       10 of 10 items passed, 163 s
   PASS  constrained  19 of 19 items passed, 163 s
   PASS  sdc          20 of 20 items passed, 179 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  power        3 of 3 items passed, 264 s
   PASS  ir           2 of 2 items passed, 303 s
   PASS  lvs          10 of 10 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  drc          3 of 3 items passed, 527 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

DRC reads the kit's SRAMs as black boxes. The mutant survivors and the
reasons given for them are in ``tb/README.rst``.
