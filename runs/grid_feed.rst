Supply feed of release 1.5
==========================

The block's supply pins are the top's TopMetal2 straps, and TopMetal2 is the
kit's highest layer, blocked over the whole outline in the abstract. Up to
release 1.4 the straps stopped 4.80 um inside the west edge and 3.78 or
4.80 um inside the east edge, so an SoC router could not reach them without
entering the obstruction. Sign-off's drop check also held the whole length of
every strap at the supply, and the partition's TopMetal1 straps likewise, so
the drop along the straps was never measured. Release 1.5 measures both
levels fed as their parents feed them, draws the straps to the outline by a
metal-only ECO on the routed top of release 1.4, and signs off the result at
both grades. The partition is not changed.

Run
---

Every figure here comes from the clean ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` runs from fresh clones with an empty ``build/`` at commits
105e0ed and e48c57c, which made the same layouts and figures (section "Clean
runs"). ``make grid-before`` writes the drop table
(``build/checks/grid_feed.rst``), ``make check-grid-current`` the current
density report and ``make strap-coupling`` the coupling bound; the tables
below are excerpts.

Feed points
-----------

``scripts/grid_sources.py`` (``make grid-sources``) writes sign-off's feed
points (``[power] sources``) from the layouts, by query of the flow's
databases, into ``build/grid_sources``:

- top: on TopMetal2 at the west and east end of every strap, 44 points on
  ``VDD`` and 46 on ``VSS``. For release 1.5 every end must lie on the
  outline (``--outline``);
- partition: on TopMetal1 at the centre of every TopVia2 array that the top
  drops on a partition's supply pin, in the partition's coordinates, 176
  points on ``VDD`` and 198 on ``VSS``.

The script finds each partition's crossings on its own and compares them in
the partition's coordinates; all four are equal, which is checked, not
assumed. It also places every point on a TopMetal1 wire of the partition's own
layout, and stops on a crossing without exactly one array, an array off every
crossing, or straps and pins that differ in count or place. Its two bad
inputs fail first on every run: the 1.4 top with ``--outline`` ("VDD strap at
y 55.180 runs from x 4.800 to 3571.680, not from outline to outline") and the
1.5 top with one array on ``u_part2`` taken away.

With the partition fed at the crossings, the partition's own solve carries
the current of its TopMetal1 straps between them. This record therefore uses
that measured figure in place of release 1.4's seam bound.

Before the ECO
--------------

``make grid-before`` runs the 1.4 layouts, unchanged, in runs of power and ir
alone, each with its own folder: as configured, fed as their parents feed
them (``*_fed``), and the top fed from its west ends alone (``*_fed_west``),
as information. These configurations differ from release 1.4's by the feed
points alone.

.. list-table:: Static drop of release 1.4 (% of 1.20 V)
   :header-rows: 1

   * - Level and feed
     - 125 MHz ``VDD``
     - 125 MHz ``VSS``
     - 133 MHz ``VDD``
     - 133 MHz ``VSS``
     - Share
   * - partition, pins held at the supply
     - 0.110
     - 0.090
     - 0.117
     - 0.095
     - 2
   * - partition, fed at the top's crossings
     - 0.110
     - 0.092
     - 0.117
     - 0.098
     - 2
   * - top, straps held at the supply
     - 0.125
     - 0.122
     - 0.133
     - 0.129
     - 1
   * - top, fed at both strap ends
     - 0.810
     - 0.784
     - 0.856
     - 0.832
     - 1
   * - top, fed at the west ends alone
     - 2.881
     - 2.538
     - 3.046
     - 2.690
     - none

The top's worst drop fed at both ends lies where the solve takes ``u_part1``'s
current (1,353.4, 629.4 um), and fed from the west alone, at ``u_part3``
(3,131.3, 629.4 um). The partition's worst stays at the leaf clock buffer
``clkbuf_leaf_3_clk`` (838.3, 430.4 um).

Strap width
-----------

The plan widens the straps if these figures put the top over its 1.0% share
on either rail at either grade, or the two levels together over 3%. The
widest figure is ``VDD`` at 133 MHz: 0.856% at the top and 0.973% for both
levels, so neither condition holds, and the straps keep their width of
4.00 um. The width follows from that figure:

- with every strap held at the supply the top drops 0.133%, so 0.724% lies
  along the straps;
- that part falls as one over the width, so the top meets its share from
  4.00 x 0.724 / (1.0 - 0.133) = 3.34 um;
- at 4.00 um the top keeps 0.14% of its share at 133 MHz.

The plan's sheet estimate (0.94% along the straps at 125 MHz, 1.00% at
133 MHz) is about 0.27% higher than the measured 0.685% and 0.724%. The
top's TopMetal1 straps and Metal1 rails, which the estimate leaves out, carry
part of the current.

The stage keeps the width as a setting (``GRID_STRAP_WIDTH`` in
``flow/finish.mk``), and ``scripts/grid_feed.py`` fails if the rule asks for
wider straps than the layout has.

Grid ECO
--------

``flow/wide_grid.tcl`` (``make grid-top``) works on r32's routed database
before fill (``build/rata_bp_sram_idle/7_sram_idle.odb``), which release 1.4
signed off as its top, and finds every object by query:

- It removes the 45 TopMetal2 straps and the 2,153 TopVia2 arrays of
  ``VDD`` and ``VSS``. It checks that the straps alternate at one pitch
  (37.80 um).
- It draws every strap again at its centre from x 0 to 3,576.48 um, 4.00 um
  wide, and gives each supply pin the same shapes.
- It draws a full TopVia2 array at every crossing of a strap with a TopMetal1
  shape of the same net: 657 on the top's own TopMetal1 straps and 1,496 on
  the partitions' pins. Each array fills the crossing as the grid generator
  drew it, so no array adds metal outside the crossing. There are 2,153
  arrays with 4,306 cuts, the same as before, and no crossing was too small
  for an array.
- It compares every cell, every signal net's wires and every other special
  wire with the start and stops on a difference.

The finishing stage then fills the rows and writes the views as for every
other layout. The router's check and the antenna check found nothing, and
the final netlist is byte-equal to release 1.4's (``make check-start``).

.. list-table:: The stage in sign-off's frozen check (start: the 1.4 top's final DEF)
   :header-rows: 1

   * - Figure
     - 125 MHz
     - 133 MHz
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 2 (``VDD``, ``VSS``)
     - 2 (``VDD``, ``VSS``)
   * - ports, netlist, signal pins, pin order, outline, clock tree, placement,
       base layers
     - 0 changes
     - 0 changes
   * - Metal1 to TopMetal1, Via1 to TopVia1
     - 0 changes
     - 0 changes

The frozen check compares signal pins only, so the supply pins, whose shapes
and edges are the change, need no ``except`` entry (one naming ``VDD`` and
``VSS`` fails as matching nothing).

Slack moved
-----------

Every one of sign-off's 42 slack items of the top (setup, hold, recovery,
removal, output setup and hold, pulse width and minimum period, in both modes
at three corners) reads the same in release 1.5 as in release 1.4 at both
grades, to the report's last digit. The 133 MHz band bank read stays at
+0.1124 ns. The extraction changes the capacitance of 59 nets by at most
0.34%, and the partition budgets derived again on flat
timing at 7.5 ns equal ``runs/port_budgets_133_read_skip.txt``
(``make check-grade``).

After the ECO
-------------

.. list-table:: Static drop of release 1.5, each level fed as its parent feeds it (% of 1.20 V)
   :header-rows: 1

   * - Level
     - 125 MHz ``VDD``
     - 125 MHz ``VSS``
     - 133 MHz ``VDD``
     - 133 MHz ``VSS``
     - Share
   * - ``bp_partition_wide_grid``
     - 0.110
     - 0.092
     - 0.117
     - 0.098
     - 2
   * - ``rata_bp_wide_grid``
     - 0.815
     - 0.788
     - 0.862
     - 0.836
     - 1
   * - both levels
     - 0.925
     - 0.880
     - 0.979
     - 0.934
     - 3

The straps reach 4.80 um further than before, so each end sits a little
farther from the load, and the top's drop rises by 0.005%.

Current density
---------------

``make check-grid-current`` judges the four release 1.5 configurations. For
the top, fed at its strap ends, it takes each end's current over a band of
twice the strap's width at the end, and holds the ends of each net to the
level's current (154.40 mA at 125 MHz, 163.42 mA at 133 MHz, within 0.01%).
Fed this way a level can send current down one strap's vias and up
another's, so the sum of the vias under the pins, which release 1.4 held to
the level's current, is larger here (198 mA on ``VDD``).

.. list-table:: Worst ratio to the kit's limit
   :header-rows: 1

   * - Configuration
     - Worst
     - At 1.32 V
     - Where
     - Strap ends
     - TopMetal1
   * - ``bp_partition_wide_grid``
     - 0.233
     - 0.256
     - Metal1 finger of ``rebuffer1501``
     - none
     - 0.005
   * - ``bp_partition_wide_grid_133``
     - 0.247
     - 0.271
     - the same
     - none
     - 0.005
   * - ``rata_bp_wide_grid``
     - 0.639
     - 0.703
     - Metal1 finger of ``rebuffer2816`` (396.4, 1,511.8)
     - 0.113
     - 0.165
   * - ``rata_bp_wide_grid_133``
     - 0.678
     - 0.746
     - the same
     - 0.120
     - 0.175

Fed at the ends, the voltage along each strap differs, so the top's Metal1
rails and cell fingers in the north strip carry current along x between its
TopMetal1 straps. That raises the top's worst Metal1 ratio from 0.234 with
the straps held at the supply to 0.639. The largest strap end carries
7.25 mA (7.66 mA at 133 MHz) on the ``VSS`` strap at y 622.18 um, 0.12 of
TopMetal2's 16 mA per um. The partition's TopMetal1 straps between the
crossings reach 0.005 of their limit, against release 1.4's bound of 0.011.

The kit's limits are those of its process specification (section "Maximum
Current Densities"), which rates every limit for 11 years at 105 C and gives
the via limits per via (Via1 to Via4 0.4 mA, TopVia1 1.4 mA, TopVia2 10 mA),
as the check reads them. At the block's worst ratio, 0.746 at 133 MHz and
1.32 V, the current may rise by a factor of 1.34 before the rating is used
up. Under the usual current exponent of 2 that is a factor of 1.8 in life. The
section gives no activation energy. For 0.6 to 0.9 eV, an assumption and not
a kit figure, that factor would let the block run about 8 to 12 C hotter than
105 C for the same 11 years. A hotter profile than that needs the limits
derated and the grid judged again.

Partition signals under the straps
----------------------------------

The partition is extracted without the top's metal above it. Its signal
wires stop at Metal5, whose top lies 5.83 um below TopMetal2 (HEIGHT and
THICKNESS of the technology LEF), and run along x, as the straps do.
``scripts/strap_coupling.py`` bounds each net's capacitance to the straps
over it by a round wire that encloses the wire's section, over an endless
plane, with the permittivity that the LEF's TopMetal2 area capacitance gives
(4.07 times that of vacuum). For a 0.20 um wire that is 0.058 fF per um under
a strap. 108 of the partition's nets run under a strap, 13,452 um in all. The
largest bound is 43.5 fF on ``ld_data[71]`` (747.8 um under a strap, 274.5 fF
extracted), and the largest share 47% on ``_09005_`` (17.4 of 36.7 fF).

``make strap-coupling`` adds each bound at the net's driver and times the
block flat at 7.5 ns. Inside the partitions the worst setup stays at
+0.165 ns (the view store read) and the worst hold moves from +0.081 to
+0.082 ns. Across the partition edges the largest loss is 0.132 ns on
``scan -> u_part2`` in mode ``func``, at 4.65 ns of slack, and no edge falls
below its slack without the load by more than that. The straps over the
partitions are the same as in every earlier release, so this coupling is not
new in release 1.5.

Clean runs
----------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone with an
empty ``build/`` at commit 105e0ed ran for 6,798 s:

- The 1.1 and 1.2 final DEF files equal those of r29 to r32 (``dbb10aa5...``,
  ``6b69de73...``, ``e3629750...``, ``588e1354...``), and release 1.4's
  partition and top equal theirs (``41ca6cfc...`` and r32's). The 1.5 top's
  final DEF is ``bb28131d...``.
- SIGNOFF PASS on ``bp_partition_wide_grid`` (31 passed) and
  ``rata_bp_wide_grid`` (32 passed). SIGNOFF OPEN on both ``_133``
  configurations (26 passed each), open on the 'tool:' rows alone.
- In ``make grid-before`` the 1.4 partition gave SIGNOFF PASS (32 passed) and
  its 133 MHz twin SIGNOFF OPEN on the same rows.
- Every project check passed after rejecting its bad input, except
  ``check-grid-current``. Its bad inputs read the 1.4 partition's sign-off
  database, which a release 1.5 run makes only later, in ``grid-before``,
  so the run ended with status 2. Commit e48c57c takes them on the partition
  layout of the release under check.

``make release THREADS=8`` on the same build ran for 2,322 s. It gave SIGNOFF
PASS on ``bp_partition_wide_grid`` (32 passed) and ``rata_bp_wide_grid``
(33 passed, record included), and SIGNOFF FAIL on both ``_133``
configurations on the tool items (bench, coverage, mutants, gatesim, faults
and the top's levels), as in release 1.4.

The same ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
with an empty ``build/`` at commit e48c57c ran for 7,461 s, beside the release
run and CI, and exited 0:

- Every final DEF equals the run at 105e0ed, the 1.5 top's included
  (``bb28131d...``), and ``runs/signoff.csv`` came out unchanged.
- SIGNOFF PASS on ``bp_partition_wide_grid`` (31 passed) and
  ``rata_bp_wide_grid`` (32 passed), and SIGNOFF OPEN on both ``_133``
  configurations on the 'tool:' rows alone. In ``grid-before`` the 1.4
  partition gave PASS and its twin OPEN, as before.
- Every project check passed after rejecting its bad input, the current
  density check included (worst ratios 0.233, 0.639, 0.247 and 0.678).

``make release`` was not run again on this build; the run at 105e0ed made the
same layouts and configurations.

``.ci/run`` passed at 105e0ed in 1,858 s, beside the first clean run, and at
191bfbb, with the documents of this record, in 2,130 s. It builds the
grid ECO and runs the 1.5 top's layout and frozen checks and the partition's
configuration up to design. It does not run the drop of the new
configurations, because the top's power needs the partition's whole sign-off
run, which CI leaves to ``make signoff``.

What failed on the way
----------------------

- A partial sign-off run (``--only power,ir``) of the partition does not give
  its power to the top: the top's runs counted each partition at nothing
  (62.0 mW for the block). ``make grid-before`` therefore runs the 1.4
  partitions whole, and ``scripts/grid_feed.py`` fails on a top whose power
  leaves out its partitions.
- The first reading of the strap ends took a square of the strap's width at
  each end, as the solve places a feed point, and found 152.3 of 154.4 mA on
  ``VSS``. The solve stretches the square to the next node where a TopVia2
  array stands near the east edge (x 3,571.6 um), so the check now reads a
  band of twice the width.
- Listing ``VDD`` and ``VSS`` under ``except`` fails the frozen check, which
  does not compare supply pins (see "Grid ECO").

Not checked
-----------

- The drop and current in the SoC's own grid up to the block's edge, and the
  block fed in any other way than at both ends of every strap.
- Dynamic drop, crosstalk, metal density, and the current at 1.32 V, which is
  scaled from the 1.20 V solve, not solved.
- Electromigration of signal and clock nets: the LEF has only an average DC
  limit.
- The coupling bound's effect on anything but static timing at 7.5 ns, and
  with the load placed anywhere but at each net's driver.
