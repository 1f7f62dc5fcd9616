Release notes
=============

Version 1.0
-----------

Version 1.0 of Rata-BP is the polar-grid backprojector ``rata_bp`` with its
four hardened partitions ``bp_partition``, laid out and signed off on IHP
SG13G2 with the foundry's yield-approved cell list at 125 MHz. It is built
from commit 0d96724, with the RTL frozen at commit 6bfd9cc. The block is
3,576.48 by 1,716.12 um and holds 87,518 placed cells and 21 SRAMs. It
reconstructs band 32 of a slice at 28.77 updates a cycle and draws 262 mW on
that workload at the typical corner.

``make handoff`` writes the package that an SoC takes: for each level the GDS,
LEF, Liberty at the slow, typical and fast corners, the final netlist, the
extraction scaled to each corner and stand-alone constraints of modes ``func``
and ``shift``, with the set-up script and the cell-list check. The package and
its checks are described in the hand-off document, and what the SoC must
provide is in the integration notes.

Sign-off
~~~~~~~~

From a fresh clone with an empty build folder, one ``make signoff`` built both
levels to GDS as runs r23 (partition) and r24 (top). The sign-off command gave
SIGNOFF PASS on a whole run at each level, and every project check passed:
flat timing across the partitions, scan shift of all eight chains, unknown
values after reset, hold buffer area, the physical targets, the cell list and
the hand-off package. ``signoff run --release`` then gave SIGNOFF PASS at both
levels on the same build. The verdicts and check lines are kept in the run
records, in "Closure" and "Release".

Known limitations
~~~~~~~~~~~~~~~~~

- ``LANES`` = 4 is not supported at the top. Only ``LANES`` = 8 is built and
  signed off.
- The flow's extraction takes the vias at a tenth of the technology LEF's
  resistance. Sign-off extracts with the LEF's values and puts the top's core
  clock tree about 0.17 ns later, so the hand-off SPEF and Liberty views are
  that much early on the core tree. The top's hold margin in mode ``shift`` is
  +0.033 ns at the fast corner on sign-off's extraction, on paths from the APB
  tree into the core tree, and the SoC must drive both clock pins from one
  point in scan shift.
- The outline is 2.08:1, which the project's target check accepts as 2:1
  within 5%. A closer ratio needs a side strip too narrow for the partition's
  north pins.
- Shift can write the SRAMs at random, because their enables are not gated by
  ``test_mode``. Load the cosine table again after every scan test.
- No test patterns and no memory test are provided. The SRAMs' BIST pins are
  tied inactive.
- Not checked by any run: electromigration, dynamic IR drop, crosstalk, metal
  density and fill, the design rules inside the kit's SRAMs, and the static
  drop of the top's straps fed only from their ends.
- The surviving mutants of the testbench are answered by argument, not proof,
  and sign-off's comparison of the final netlist with the RTL rests 109
  resampler points on 20,000 random cycles.
