Release notes
=============

Version 1.6.1
-------------

Version 1.6.1, at commit 898a0b9, changes the interface document, the
integration notes and the specification alone. They now give the time of a ``COS`` access that is
refused during a run, say that an access which the core had already answered
when ``rst_n`` is asserted can complete without ``pslverr``, hold the promise
that an access reaches the core whole or not at all to an APB master that
changes its outputs only at ``apb_pclk`` edges, and say that a core reset
during a run can change words of the view and band SRAMs
(``runs/reset_window.rst``, section "Access times"). The RTL, layouts,
netlists, views and constraints are those of version 1.6, so every figure of
version 1.6 stands. ``.ci/run`` passed at 898a0b9 in 38 minutes, with an empty
``HOME``.

Version 1.6
-----------

Version 1.6 keeps every register clear of the edges of a reset that it does
not share, at commit f603ea4, with its layouts built by the scripts of commit
1024ac5. An APB reset or a core reset asserted just before a clock edge could
make the core perform an access mixed from two, complete a lost write with
OKAY, or write a mixed word into the cosine table. ``eco/reset_window.patch``
mends the APB slave, the core's response registers and the table's request
path (specification, section "Clocks, resets and test"), and
``make check-reset-window`` shows each case failing on release 1.5 and
passing on release 1.6. The change is a functional ECO on the routed top of
release 1.5, which rebuilds the input cones of 210 registers from the
patched RTL's synthesis and adds 705 cells (``runs/reset_window.rst``). The
partition is that of release 1.4. A register access takes one more
``apb_pclk`` cycle than before and a ``COS`` access two more, and the
interface document now gives the access times of close accesses, of the
first access after a reset and of accesses that meet a core reset, together
with the cases of ``PROGRESS``, ``STATUS.BUSY`` and framing that it left open.

Both partition configurations give SIGNOFF PASS, at 133 MHz as well. Both
top configurations pass every item but the ``rtl`` check, which stands
pending on the tool, so the top is SIGNOFF OPEN at both grades.

Version 1.5.1
-------------

Version 1.5.1 changes documents and the hand-off package's file list alone,
at commit e5731d1. The package's README describes release 1.5, with its
supply pins and their feed, and the package now carries the integration
notes and the interface document. ``make check-handoff`` holds each document
to its source and rejects a package without its integration notes, and
``make check-package-digest`` holds its other files to those of version 1.5. The
integration notes give the rating and headroom of the current density
figures, the specification derives the power grid, and script openings are
cut to their titles. The layouts, netlists, views and constraints equal those
of version 1.5 file for file (``runs/handoff_package.rst``), so every figure
of version 1.5 stands. ``.ci/run`` passed at e5731d1 in 1,523 s.

Version 1.5
-----------

Version 1.5 makes the block's supply pins reachable. They are the top's
TopMetal2 straps, which now run from the west edge of the outline to the
east edge, so that the SoC's straps can abut them without entering the
block's obstruction. It is built from commit e48c57c. The change is a
metal-only ECO on the routed top of release 1.4 (r32's). The partition, the
RTL and every cell, wire and via below TopVia2 are unchanged, and both grades
still ship from one set of masks. The 133 MHz configurations are open on
sign-off's simulator, as in releases 1.3 and 1.4.

Each level is now signed off fed as its parent feeds it: the top at both ends
of every strap, and each partition at the centre of every TopVia2 array that
the top drops on its TopMetal1 straps. Fed this way, the top's own grid drops
0.815% of the supply at 125 MHz and 0.862% at 133 MHz, against its 1.0% share.
Release 1.4 held every strap at the supply and gave 0.125% and 0.133%.

From a fresh clone with an empty ``build/``, one ``make signoff
SIGNOFF_FLAGS=--record`` at commit 105e0ed rebuilt the 1.1 and 1.2 layouts
and the 1.4 partition byte for byte (final DEF files equal to those of r29 to
r32, and ``41ca6cfc...``), applied the grid ECO (top ``bb28131d...``), and
gave SIGNOFF PASS on ``bp_partition_wide_grid`` (31 passed) and
``rata_bp_wide_grid`` (32 passed) and SIGNOFF OPEN on both ``_133``
configurations, open on the 'tool:' rows alone, in 113 minutes. Every project
check passed but the bad inputs of the current density check, which read the
1.4 partition's sign-off database before ``make grid-before`` made it, so that
run failed. Commit e48c57c takes them on the partition layout of the release
under check. ``make release`` on the build of 105e0ed gave SIGNOFF PASS on
both 125 MHz configurations (32 and 33 passed, record included) and SIGNOFF
FAIL on both 133 MHz ones on the tool items, in 39 minutes. The same clean
run at e48c57c made the same layouts and figures, passed every project check
and exited 0 in 125 minutes. ``.ci/run`` passed at 105e0ed in 1,858 s and at
191bfbb in 2,130 s (``runs/grid_feed.rst``).

What changed
~~~~~~~~~~~~

- ``flow/wide_grid.tcl`` (``make grid-top``) removes the top's 45 TopMetal2
  straps and 2,153 TopVia2 arrays, draws every strap again at its centre from
  x 0 to 3,576.48 um, 4.00 um wide, with its pin, and draws a full TopVia2
  array at every crossing with a TopMetal1 shape of the same net. Every
  object is found by query. No cell is added and no signal net is touched,
  and the final netlist equals release 1.4's byte for byte.
- The straps keep their width. Measured on the 1.4 layouts fed at their strap
  ends, the top stays within its share on both rails at both grades (0.856%
  on ``VDD`` at 133 MHz), and the two levels together within 3%, so the
  plan's rule for widening them does not apply. The top would meet its share
  from a width of 3.34 um (``runs/grid_feed.rst``).
- ``scripts/grid_sources.py`` (``make grid-sources``) writes sign-off's feed
  points of both levels from the layouts by query. The four configurations
  ``bp_partition_wide_grid``, ``rata_bp_wide_grid`` and their ``_133`` twins
  include them with the grade's locked limits. The partition's
  configurations judge the 1.4 partition as it stands, with these feed
  points.
- The top's ``[frozen]`` table starts from the 1.4 top's final DEF and keeps
  ports, netlist, signal pins, pin order, outline, clock tree, placement,
  base layers, and Metal1 to TopMetal1 with Via1 to TopVia1. Its goals allow
  no cell added and two nets rerouted, the supply nets.
- ``make signoff`` and ``make release`` judge release 1.5. ``make
  signoff-1.4`` and ``release-1.4`` judge release 1.4 as before.

New checks and records
~~~~~~~~~~~~~~~~~~~~~~

- ``make grid-before`` measures release 1.4's layouts fed as their parents
  feed them, and the top fed from its west ends alone, as information
  (2.88% on ``VDD`` at 125 MHz, 3.05% at 133 MHz). ``scripts/grid_feed.py``
  applies the rule for widening to the figures and fails on a missing run.
- ``make check-grid-current`` judges the four release 1.5 configurations,
  with each strap end's current. The top's worst ratio rises to 0.639
  (0.678 at 133 MHz, 0.746 at 1.32 V), in Metal1 cell fingers that now carry
  current along x between the top's TopMetal1 straps.
- ``make strap-coupling`` bounds the capacitance of the partition's Metal5
  signals to the straps above them and times the block flat at 7.5 ns with
  each net loaded by its bound. The worst setup inside the partitions stays
  at +0.165 ns.
- ``make check-docs`` renders every ``.rst`` with docutils and fails on any
  warning or error. CI runs it first.
- ``make check-start`` also holds the 1.5 top's netlist to release 1.4's.

Not changed
~~~~~~~~~~~

Every sign-off slack item of the top reads the same as in release 1.4 at both
grades, the 133 MHz band bank read included (+0.1124 ns), and so do power
(185.28 and 196.10 mW), the partition budgets and the hand-off timing views.
The hand-off LEF carries the new supply pin shapes.

Known limitations
~~~~~~~~~~~~~~~~~

- The 133 MHz grade is SIGNOFF OPEN on sign-off's simulator, which loses one
  falling edge of ``clk`` in the testbench's ``core_reset`` run at 7.5 ns.
  The 'tool:' rows of release 1.4 stand for the two ``wide_grid_133``
  configurations.
- The drop figures assume that the SoC holds both ends of every strap at the
  supply. The SoC's own grid is not part of them.
- The partitions are extracted without the straps above them. With the
  bound added, the worst setup inside them stays +0.165 ns at 7.5 ns, but it
  was timed with the load at each net's driver only.

Version 1.4
-----------

Version 1.4 cuts the block's power on the workload by 29%. Each view SRAM
holds back a read whose word its macro already holds, so 70.4% of the view
reads are skipped, and the sixteen view SRAMs fall from 116.2 to 40.1 mW at
125 MHz. It is built from commit a0db9a1. The change is a functional
ECO on the routed 1.2 partition. The top's routed layout of release 1.2 is
signed off as it stands with the new partition, so both grades still ship
from one set of masks. The 133 MHz configurations are open on sign-off's
simulator, as in release 1.3.

From a fresh clone with an empty ``build/``, one ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the 1.1 layouts and the 1.2 ECO byte for byte
(final DEF files equal to those of r29 to r32), applied the 1.4 ECO, gave
SIGNOFF PASS on whole runs of ``signoff/bp_partition_read_skip.toml`` and
``signoff/rata_bp_read_skip.toml`` and passed every project check in 103
minutes. ``make release`` then gave SIGNOFF PASS on both with the release bars
on the same build, in 42 minutes for all four configurations (record "Closure
of release 1.4"). At the same commit ``.ci/run`` ran the project's equivalence
proofs of the 1.4 netlists and passed from a fresh clone with an empty
``build/`` and an empty ``HOME`` in 1,858 s (31 minutes), beside the clean
sign-off run. It gave the final DEF files of releases 1.1 and 1.2 byte for
byte equal to those of r29 to r32, and the 1.4 partition's equal to the one
behind the sign-off figures (``41ca6cfc...``).

What changed
~~~~~~~~~~~~

- Each view SRAM wrapper has the scan flip-flop ``request_skip`` and drives
  ``A_MEN = request_men & ~request_skip & ~test_mode``. A read is skipped
  when the access in flight reads the same address, buffer half included,
  and the capture registers at the macro's pins take the word it still
  holds. ``dout`` is the same cycle for cycle, and no port, pin or latency
  changes (specification, section "Held view reads").
- The skip is the wrapper parameter ``SKIP_HELD_READS``, set only in the view
  store, so the band banks and the cosine table keep every read and the top's
  logic and layout are those of release 1.2.
- The RTL change is ``eco/read_skip.patch``, which ``make skip-rtl`` applies
  after the 1.2 patch to a copy in ``build/read_skip``.
- The ECO (``flow/read_skip.tcl``, ``make skip-part``) adds 18 cells for each
  view SRAM, 72 in each partition, beside the request registers, with every
  placed cell of 1.2 locked, and reroutes only the touched nets, 184 of them.
  Each new flip-flop takes the leaf clock of its view SRAM's ``request_men``
  and stands just ahead of it in the scan chain, so each partition's chains
  hold four more flip-flops. ``make skip-top`` merges the routed top of
  release 1.2, unchanged, with the new partition in ``build/rata_bp_read_skip``.
- New checks: ``make check-read-count`` counts the reads that each view SRAM
  is asked for and those that reach its pins on the workload, on the 1.2
  netlists (its bad input) and on the 1.4 netlists at both grades, and fails
  below 65% skipped (``runs/read_skip.rst``). ``make clock-edge-probe`` shows
  the clock edges of ``core_reset`` at 7.5 ns in sign-off's simulator, at
  7.6 ns, and in the project's simulator, after a 133 MHz sign-off run. Three
  planted faults must fail the testbench in every configuration of the
  release.
- ``make signoff`` and ``make release`` judge the four configurations of
  release 1.4. ``make signoff-1.3`` and ``make release-1.3`` judge the 1.2
  layouts at both grades as release 1.3 did, with that release's checks, on
  the same build.

Before and after
~~~~~~~~~~~~~~~~

Sign-off at the typical corner on the testbench's ``workload`` run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 125 MHz
     - 1.4 at 125 MHz
     - 1.3 at 133 MHz
     - 1.4 at 133 MHz
   * - sign-off verdict, partition and top
     - PASS, PASS
     - PASS, PASS
     - OPEN, OPEN ('tool:' rows)
     - OPEN, OPEN (the same rows)
   * - power, partition (mW)
     - 49.78
     - 30.82
     - 52.60
     - 32.58
   * - view SRAMs of a partition (mW)
     - 29.04
     - 10.02
     - 30.64
     - 10.56
   * - power, whole block (mW)
     - 261.12
     - 185.28
     - 276.19
     - 196.10
   * - view reads skipped
     - 0
     - 70.4%
     - 0
     - 70.4%
   * - static drop, partition and top's grid (``VDD``)
     - 0.110%, 0.151%
     - 0.110%, 0.125%
     - 0.117%, 0.159%
     - 0.117%, 0.132%
   * - worst setup, partition and top (ns)
     - +0.655, +0.612
     - +0.655, +0.612
     - +0.173, +0.112
     - +0.172, +0.112
   * - worst hold, partition and top (ns)
     - +0.095, +0.126
     - +0.095, +0.126
     - +0.095, +0.126
     - +0.095, +0.126

No worst slack of any mode, corner or check moved by more than 10 ps. The new
path into ``request_skip`` has +1.030 ns of setup at 8 ns and +0.530 ns at
7.5 ns, and the enable's half-cycle path +2.283 and +2.033 ns. The band bank
read still limits the 133 MHz grade, with about 0.11 ns of setup or 1.5% of
the period, so this layout has no faster grade. Only the macros' clock could
move it.

Open in this release
~~~~~~~~~~~~~~~~~~~~

The 133 MHz grade stays open on the same items as in release 1.3. In the
clean run ``signoff/bp_partition_read_skip_133.toml`` and
``signoff/rata_bp_read_skip_133.toml`` passed every timing, power, drop,
layout, equivalence, design rule and frozen check. Sign-off's simulator loses
the falling edge of ``clk`` at 992,377.5 ns in the ``core_reset`` run at
7.5 ns, on the 1.4 RTL as well (``make clock-edge-probe``), so the write slot
of address 471 is lost in all sixteen view SRAMs and 20 pixels of band 32
differ. The bench, gate simulation, coverage, mutant and cosine-table fault
items therefore fail. They stand in ``signoff/pending`` as 'tool:' rows, the
verdict is SIGNOFF OPEN, and ``make release`` fails on both 133 MHz
configurations. The project's simulator passes all twelve runs at 7.5 ns on
the 1.4 RTL and ``core_reset`` on both netlists, after the planted faults fail
it (``make check-bench-grade``). Coverage and mutants were not run at 7.5 ns.
They pass at 8 ns on the same RTL and testbench.

No testbench run depends on the ``~wen`` and ``~request_wen`` terms of the
skip condition, because writes always go to the loading half. Only the
equivalence proofs cover them.

After the release
~~~~~~~~~~~~~~~~~

The commits after a0db9a1 add checks and records and change no design file.
``make check-grid-current`` checks the power grid's current density of the
four 1.4 configurations at the workload's average current against the
technology LEF's ``DCCURRENTDENSITY AVERAGE`` limit of each layer, with the
seam bound and the strap currents, after their sign-off runs. Its two bad
inputs alone are ``make check-grid-current-cases``. In one clean ``make
signoff SIGNOFF_FLAGS=--record`` at commit 2a777ad the worst segment of the
1.4 layouts as released was at 0.234 of its limit at 125 MHz and 0.249 at
133 MHz (0.274 scaled to the fast corner's 1.32 V), so no layout changed
(record "Power-grid current density of release 1.4"). The current at 1.32 V is
scaled from the 1.20 V solve rather than solved, and the block was not solved
fed at the ends of its TopMetal2 straps. Electromigration of signal and clock
nets was not checked, because the LEF gives no RMS or peak limit.

The equivalence checker cannot leave a compare point out. The proof that the
1.2 partition differs from the 1.4 RTL only at the four view SRAM enables
therefore cuts those pins in both designs (same record, section "The four view
SRAM enables"). ``.ci/run`` passed at commit 2a777ad in 1,349 s (23 minutes),
with that proof and the bad inputs of the current density check.

Version 1.3
-----------

Version 1.3 offers Rata-BP in a second speed grade, 133.33 MHz, a quarter of
the DDR3-1066 controller clock, on the layouts of version 1.2. No layout, RTL
or testbench changed, so both grades ship from the same masks and one set of
hand-off views. It is built from commit 7495f8b. One ``make signoff`` from a
fresh clone rebuilt the 1.1 layouts and the 1.2 ECO byte for byte, gave
SIGNOFF PASS on both 125 MHz configurations and passed every project check,
and ``make release`` gave SIGNOFF PASS on them again (record "Closure of
release 1.3"). The 133 MHz configurations are open, as described below.

What changed
~~~~~~~~~~~~

- Each level has a 133 MHz sign-off configuration (``bp_partition_133``,
  ``rata_bp_133``) on the build files of release 1.2, with its design
  description at 7.5 ns (``designs/LEVEL_133.json``), the locked 133 MHz
  limits and functional constraints of its own
  (``constraints/LEVEL_133.func.sdc``). The top keeps every external
  delay in ns and bounds crossings and resets by 7.5 ns. Mode ``shift`` is
  unchanged.
- The partition's budgets of the new grade come from flat timing of the top at
  7.5 ns: for each port group, the middle of the range between the largest
  time outside the partition and the smallest that its inside paths allow.
  The derivation is ``scripts/port_budgets.tcl`` and its result
  ``runs/port_budgets_133.txt``. The 125 MHz budgets stay as they were.
- The hand-off package adds ``LEVEL_133.func.sdc`` and ``LEVEL_133.shift.sdc``.
- The project's equivalence proof of the top leaves ``test_mode`` free, so it
  covers the five SRAM enable gates, and each proof of release 1.2 must first
  find the 1.1 netlist different at exactly those enables.
- New checks: ``make check-grade`` (flat timing at 7.5 ns, the budgets and the
  grade's power and drop targets) and ``make check-bench-grade`` (the
  testbench at 7.5 ns in the project's simulator).

Each grade
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 125 MHz
     - 133 MHz
   * - sign-off verdict, partition and top
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF OPEN, SIGNOFF OPEN (testbench items, 'tool:' rows)
   * - worst setup, partition (ns)
     - +0.655, lane-0 adder
     - +0.173, view store read
   * - worst setup, top (ns)
     - +0.612, band bank read
     - +0.112, band bank read
   * - worst hold, partition and top (ns)
     - +0.095, +0.126
     - +0.095, +0.126
   * - worst chain hop, flat (ns)
     - +2.760
     - +2.260
   * - partition budgets, chain in and out, index, loads, reset (ns)
     - 3.5, 5.5, 4.0, 4.0, 4.0
     - 2.4, 4.8, 3.4, 4.4, 4.0
   * - power, partition and whole block (mW)
     - 49.78, 261.12
     - 52.60, 276.19
   * - static drop, partition and top's grid (``VDD``)
     - 0.110%, 0.151%
     - 0.117%, 0.159%

The band bank read limits the 133 MHz grade with about 0.11 ns. Its macro
takes 6.77 ns of the cycle and is clocked 0.24 ns after the registers at its
pins, so this layout reaches zero slack at 7.39 ns, and no ECO can move it on a
frozen clock tree.

To rebuild release 1.3, check out its commit 7495f8b in a fresh clone and run
``make signoff SIGNOFF_FLAGS=--record`` and then ``make release`` with an
empty ``build/``.

Open in this release
~~~~~~~~~~~~~~~~~~~~

Sign-off's simulator loses one falling edge of ``clk`` at 992,377.5 ns in the
testbench's ``core_reset`` run at 7.5 ns: the clock variable changes, and no
process that waits on it wakes. One view store write is skipped and 20 pixels
of band 32 differ, on the RTL and on both netlists, and the planted fault can
no longer turn that run from pass to fail. These items are listed in
``signoff/pending`` as 'tool:' rows at both levels, so the 133 MHz grade is
SIGNOFF OPEN and fails the release bars. The project's simulator runs the same
bench at 7.5 ns: all twelve runs pass on the RTL, ``core_reset`` passes on both
netlists of both levels, and the planted fault fails it. Coverage and mutants
were not run at 7.5 ns.

Version 1.2
-----------

Version 1.2 holds every SRAM of Rata-BP idle in test mode, so a scan test no
longer writes the SRAMs at random and the cosine table survives it. Each SRAM
wrapper now drives the macro's memory enable as ``request_men & ~test_mode``.
The change was made as a functional ECO on the routed layouts of release 1.1:
one ``sg13g2_nor2b_1`` beside the ``A_MEN`` pin of each of the 21 SRAMs, four
in each partition and five at the top, with no port, pin, chain or clock
changed and every placed cell of 1.1 left where it was. It is built from
commit a4a6d8c, where one ``make signoff`` from a fresh clone rebuilt the 1.1
layouts (both final DEF files equal to those of runs r29 and r30), applied the
ECO at both levels and gave SIGNOFF PASS on the sign-off configurations of the
change with every project check passing, and ``make release`` then gave
SIGNOFF PASS on them on the same build (runs r31 and r32, record "Closure of
release 1.2").

What changed
~~~~~~~~~~~~

- The SRAMs are idle while ``test_mode`` is 1. Neither shift nor capture can
  start an access, so the SRAMs keep their contents through a scan test and
  draw no access current on the shift clocks. The test controller must leave
  test mode with ``scan_en`` first, then ``test_mode`` with ``clk`` stopped
  low under ``rst_n``, as the interface document (section "Test") and the
  integration notes give. The cosine table no longer needs loading after a
  scan test. Release 1.1 drove the enables straight from scan flip-flops.
- While ``test_mode`` is 1, a ``COS`` write completes with OKAY and has no
  effect, and a ``COS`` read completes with OKAY and undefined data. Both are
  now specified.
- The RTL, testbench and flow of release 1.1 are unchanged and still rebuild
  the 1.1 layouts. The RTL and testbench change is ``eco/sram_idle.patch``,
  which ``make eco-rtl`` applies to a copy in ``build/sram_idle``.
  ``flow/sram_idle.tcl`` (``make eco-part eco-top``) finds each SRAM's
  ``A_MEN`` pin by query and places the gate beside it on each level's routed
  1.1 database before fill, with every placed cell of 1.1 locked, and routes
  only the touched nets (``runs/sram_idle.rst``). Sign-off's frozen check
  holds ports, pins, pin order, outline, clock tree and placement to the 1.1
  start, and no slack moved by more than 0.3 ps.
- New checks: ``make check-retention`` fills all 21 SRAMs of the final
  netlists, runs a scan test through the eight chains and compares every word
  (release 1.1's netlists, its bad input, lose 9,924 of 10,496 words), and
  ``make check-start`` holds the rebuilt 1.1 layouts to their signed-off
  checksums. The testbench's ``core_reset`` run writes a second cosine table
  in test mode and must still reconstruct band 32 with the first, and it
  fails under the planted fault that removes the table's gate.
- The 1.2 layouts are built in ``build/bp_partition_sram_idle`` and
  ``build/rata_bp_sram_idle``, and the hand-off package, the project's checks
  and the pictures read them.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r29, r30)
     - 1.2 (r31, r32)
   * - SRAM words changed by a scan test (``make check-retention``)
     - 9,924 of 10,496
     - 0
   * - setup, sign-off, partition and top (ns)
     - +0.654, +0.612
     - +0.655, +0.612
   * - hold, sign-off, partition and top (ns)
     - +0.095, +0.126
     - +0.095, +0.126
   * - cells added, nets rerouted, partition and top
     - none
     - 4 and 11, 5 and 62
   * - placed cells
     - 87,974
     - 87,995
   * - hold buffers, partition and top (share of cell area)
     - 0.22%, 0.93%
     - 0.22%, 0.93%
   * - ``clk`` and ``apb_pclk`` mean insertion at the top, slow (ns)
     - 2.048, 2.057
     - 2.048, 2.057
   * - power on the workload, partition and top (mW)
     - 49.78, 261.11
     - 49.78, 261.12
   * - static IR drop, partition and top
     - 0.11%, 0.15%
     - 0.11%, 0.15%
   * - timed endpoints in mode ``shift``, partition and top
     - 10,810, 25,635
     - 10,506, 25,288

In mode ``shift`` sign-off no longer times the SRAMs' input pins, because
their setup and hold checks apply only with ``A_MEN`` high and the case
analysis on ``test_mode`` now holds it low. The outline, floorplan, pins,
clock trees and utilisation are those of 1.1.

To rebuild release 1.2, check out its commit a4a6d8c in a fresh clone and run
``make signoff SIGNOFF_FLAGS=--record`` and then ``make release`` with an
empty ``build/``. The flag is needed because that commit's
``runs/signoff.csv`` has no rows for the 1.2 configurations yet. The record
"Closure of release 1.2" also gives the rebuilds of releases 1.1 and 1.0 from
their own commits on this machine.

Known limitations
~~~~~~~~~~~~~~~~~

- ``LANES`` = 4 is not supported at the top. Only ``LANES`` = 8 is built and
  signed off.
- The flow's own timer reads slack 10 to 160 ps below sign-off's, and its
  extraction gives 3.5% more total wire capacitance than sign-off's, which
  the views check does not see.
- The outline is 2.08:1, which the project's target check accepts as 2:1
  within 5%.
- No test patterns and no memory test are provided. The SRAMs' BIST pins are
  tied inactive, and with the SRAMs idle in test mode the paths from the
  request registers into the macros are not tested by scan.
- The top's equivalence proof holds ``test_mode`` at 0, so it compares the
  top's five gates as buffers; the retention check and the testbench show
  them. Only the cosine table's gate is seen by the RTL testbench.
- Not checked by any run: electromigration, dynamic IR drop, crosstalk, metal
  density and fill, the design rules inside the kit's SRAMs, and the static
  drop of the top's straps fed only from their ends.
- The surviving mutants of the testbench are answered by argument, not proof,
  and sign-off's comparison of the final netlist with the RTL rests 109
  resampler points on 20,000 random cycles.

Version 1.1
-----------

Version 1.1 lays out both levels of Rata-BP again from synthesis with wire
parasitics that match sign-off's, and hands off timing views that match the
routed layout. The RTL is unchanged (frozen at commit 6bfd9cc). It is built
from commit b01f665, where one ``make signoff`` from a fresh clone gave
SIGNOFF PASS at both levels and passed every project check, and ``make
release`` then gave SIGNOFF PASS at both levels with the release bars on the
same build (runs r29 and r30, records "Closure of release 1.1" and "Wire
parasitics in the flow").

What changed
~~~~~~~~~~~~

- The flow's wire parasitics. Release 1.0's flow took the vias at a tenth of
  the technology LEF's resistance, from the layout platform's RC settings,
  while sign-off extracts with the LEF's values. Its extraction, its repairs
  and the hand-off views therefore put the top's core clock tree about
  0.17 ns early, and the flow read the top's hold in mode ``shift`` 0.16 ns
  more kindly than sign-off. Every stage now sets each cut layer to the LEF's
  resistance and each routing layer's estimate to the extraction rules'
  resistance and to a capacitance fitted to sign-off's extraction
  (``flow/wire_rc.tcl``). The platform's layer values had taken part of the
  vias into the layers, so correcting the vias alone built a deeper core tree
  and cost 0.30 ns of setup at the top (trial r25). Both corrections
  together keep the 1.0 margins and close the gap.
- The top's timing views at the typical and fast corners. Release 1.0 wrote
  them with the partition's slow view, so the ``scan_out`` arcs, which pass
  through the partitions, were up to 1.5 ns late at the fast corner, which
  would hide hold misses in the SoC's scan chain. Each corner's view now reads
  the partition's view of the same corner.
- ``make check-handoff`` compares every clock-to-output, setup and hold arc
  of each level's view at each corner with the routed layout, extracted
  afresh with the LEF's vias, and fails beyond 30 ps. Release 1.0's package
  fails it at every level and corner, by 0.11 to 0.22 ns and by 1.0 to
  1.7 ns on ``scan_out`` at the top.
- ``make flow-vs-signoff``, run by ``make signoff``, tabulates the flow's
  slack and insertion delays against sign-off's for both levels.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r23, r24)
     - 1.1 (r29, r30)
   * - setup, sign-off, partition and top (ns)
     - +0.486, +0.624
     - +0.654, +0.612
   * - hold, sign-off, partition and top (ns)
     - +0.120, +0.033
     - +0.095, +0.126
   * - top hold in mode ``shift``, flow and sign-off (ns)
     - +0.193, +0.033
     - +0.106, +0.141
   * - ``clk`` mean insertion at the top, slow, flow and sign-off (ns)
     - 2.178, 2.342
     - 2.048, 2.045
   * - ``apb_pclk`` mean insertion, slow, flow and sign-off (ns)
     - 2.174, 2.168
     - 2.057, 2.038
   * - hold buffers, partition and top (share of cell area)
     - 0.15%, 1.03%
     - 0.22%, 0.93%
   * - placed cells
     - 87,518
     - 87,974
   * - worst view arc against the routed layout (ns)
     - 0.22, and 1.7 on ``scan_out``
     - 0.013
   * - power on the workload, top (mW)
     - 262.0
     - 261.1
   * - static IR drop, partition and top
     - 0.12%, 0.15%
     - 0.11%, 0.15%

The outline, floorplan, channels, utilisation and pin sides are those of
1.0. The top's pins on the west, east and north edges have moved along
their edges, because pin placement follows the placed netlist, and 51 of its
192 inputs now have an antenna diode inside (integration notes, section
"Outline and pins").

To rebuild release 1.1, check out its commit b01f665 in a fresh clone and run
``make signoff SIGNOFF_FLAGS=--record`` with an empty ``build/``, as its
closure run did. That commit's ``runs/signoff.csv`` still holds release 1.0's
figures, so a run without the flag fails sign-off's ``record`` check on the
partition (setup slack +0.654 ns against +0.486 ns recorded) and with it the
top's ``levels`` check.

Known limitations
~~~~~~~~~~~~~~~~~

- ``LANES`` = 4 is not supported at the top. Only ``LANES`` = 8 is built and
  signed off.
- The flow's own timer reads slack 10 to 160 ps below sign-off's, because it
  loads each net with the larger of a pin's rise and fall capacitance, and
  because the two timers may pick different reference registers for a port
  budget. Its extraction gives 3.5% more total wire capacitance than
  sign-off's. The views check extracts with the flow's extractor, so it does
  not see that difference.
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
records, in "Closure" and "Release 1.0".

To rebuild release 1.0, check out its commit 0d96724 in a fresh clone and run
a plain ``make signoff`` with an empty ``build/``.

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
