Power-grid current density of release 1.4
=========================================

The block ships in long-life scanners, so its supply grid must keep to the
kit's electromigration limits for the whole of its life. This record judges
the grid's current density at both levels and both speed grades on the 1.4
layouts, as they were released (partition ``41ca6cfc...``, top r32's
``588e1354...``), bounds the seam between the levels, and gives the supply
figures that chip integration needs. No segment is over its limit, so no
layout changed and no release was made.


Release 1.5 judges its own four configurations, each level fed as its parent
feeds it, with the top's strap ends, and replaces the seam bound below with
the partition's own figure (record "Supply feed of release 1.5"). The limits
are those of the kit's process specification (section "Maximum Current
Densities"), rated for 11 years at 105 C, with the via limits per via.

Run
---

All figures come from one clean ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` from a fresh clone with an empty ``build/`` at commit 2a777ad,
which runs ``make check-grid-current`` after the sign-off runs
(section "Clean run" below). The full report is
``build/checks/grid_current.txt``; the tables here are excerpts.

Method
------

Sign-off's ``ir`` check solves each supply net at the workload's average
power at the typical corner (1.20 V, 25 C), with each net fed over its block
pins on their highest layer, and writes the current of every resistor of the
solve to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in amperes. The
workload is the testbench's ``workload`` run, the block's sustained
throughput on band 32 at full rate, every pixel checked, over 644 us at 8 ns
(and at 7.5 ns for the 133 MHz grade). A whole slice repeats it band after
band, so its average current is the long-term average that the kit's limits
speak of. Glitch power is left out of the activity.

``scripts/grid_current.py`` (``make check-grid-current``) reads both files
of the four configurations ``bp_partition_read_skip``,
``rata_bp_read_skip`` and their ``_133`` twins, and the supply wires, pins
and vias of the same layouts, which ``scripts/grid_shapes.tcl`` writes by
query of the database that sign-off solved:

- Limits are each layer's ``DCCURRENTDENSITY AVERAGE`` of the installed
  kit's technology LEF, parsed when the check runs: Metal1 1, Metal2 to
  Metal5 2, TopMetal1 15 and TopMetal2 16 mA per um of width; Via1 to Via4
  0.4, TopVia1 1.4 and TopVia2 10 mA per cut. A layer that carries current
  and has no limit fails the check.
- A wire segment's current is divided by the drawn width of the supply wire
  it lies on: the widest rail, strap, block pin or macro or partition pin of
  its net and layer that holds both ends. A segment inside a cell's supply
  pin takes the narrowest pin shape that holds both ends, and one that runs
  from a rail into a cell pin the narrowest shape at its ends.
- A via's current is divided by the cut count of that via's own definition
  in the layout (2 for the ``via5_6_2200_440`` TopVia1 under a partition
  strap, 5 for the rail stacks below it, 24 for ``via4_5_2810_2200`` on an
  SRAM pin, 2 for ``via6_7_2200_4000`` TopVia2). The solve joins a via's node
  on one layer to a nearby node on the other, so the via is found at either
  end of the row, or at a corner of the box that its ends span.
- Every row must name a layer of the LEF, parse as seven fields and find its
  wire or via; otherwise the check fails. The vias under each level's feed
  pins must carry the level's power over its supply within 1%: they carry
  25.683 mA a net in the partition and 154.399 mA a net in the top at
  125 MHz (27.149 and 163.415 mA at 133 MHz), equal to the figure from the
  power report to 0.01%.
- At a fixed clock the current rises about in proportion to the supply, so
  each ratio is also scaled by 1.32 / 1.20 = 1.10 to the fast corner's
  supply, and a scaled ratio above 1 fails too. No solve was run at 1.32 V.

Results by level, grade, net and layer
--------------------------------------

Every segment and via of both nets is within its limit at both levels and
both grades, with the worst at a quarter of the limit. Metal2 and Metal3
carry no supply wire in this grid, only the cuts of the rail stacks.

.. list-table:: Worst ratio of each configuration
   :header-rows: 1

   * - Configuration
     - Worst ratio at 1.20 V
     - Scaled to 1.32 V
     - Where
   * - ``bp_partition_read_skip``
     - 0.2330
     - 0.2563
     - VSS Metal1, in the supply pin of the repair buffer ``rebuffer1501``
       (0.25 um wide) at 781.77, 419.79 um
   * - ``rata_bp_read_skip``
     - 0.2343
     - 0.2578
     - VSS Metal1, in the supply pin of ``rebuffer3339`` (0.26 um) at
       1889.46, 1500.47 um
   * - ``bp_partition_read_skip_133``
     - 0.2465
     - 0.2711
     - the same place as at 125 MHz
   * - ``rata_bp_read_skip_133``
     - 0.2493
     - 0.2742
     - the same place as at 125 MHz

Per layer, with the number of segments judged in brackets:

.. list-table:: Worst ratio to the limit at 125 MHz (segments judged), at 1.20 V
   :header-rows: 1

   * - Layer
     - Limit
     - partition VDD
     - partition VSS
     - top VDD
     - top VSS
   * - Metal1
     - 1 mA/um
     - 0.1264 (71221)
     - 0.2330 (69165)
     - 0.1899 (156093)
     - 0.2343 (153399)
   * - Via1
     - 0.4 mA/cut
     - 0.0357 (765)
     - 0.0260 (789)
     - 0.0330 (1656)
     - 0.0321 (1725)
   * - Via2
     - 0.4 mA/cut
     - 0.0357 (765)
     - 0.0260 (789)
     - 0.0330 (1656)
     - 0.0321 (1725)
   * - Via3
     - 0.4 mA/cut
     - 0.0357 (765)
     - 0.0260 (789)
     - 0.0330 (1656)
     - 0.0321 (1725)
   * - Metal4
     - 2 mA/um
     - 0.0046 (4164)
     - 0.0048 (4488)
     - 0.0120 (4196)
     - 0.0105 (4712)
   * - Via4
     - 0.4 mA/cut
     - 0.0357 (5117)
     - 0.0260 (5141)
     - 0.0330 (6368)
     - 0.0321 (6437)
   * - Metal5
     - 2 mA/um
     - 0.0042 (4672)
     - 0.0030 (4800)
     - 0.0090 (5110)
     - 0.0079 (5196)
   * - TopVia1
     - 1.4 mA/cut
     - 0.0255 (1405)
     - 0.0186 (1493)
     - 0.0236 (2388)
     - 0.0229 (2447)
   * - TopMetal1
     - 15 mA/um
     - 0.0000 (1554)
     - 0.0000 (1611)
     - 0.0380 (3074)
     - 0.0372 (3290)
   * - TopVia2
     - 10 mA/cut
     - none
     - none
     - 0.0342 (1022)
     - 0.0373 (1131)
   * - TopMetal2
     - 16 mA/um
     - none
     - none
     - 0.0000 (7832)
     - 0.0000 (8188)

.. list-table:: Worst ratio to the limit at 133 MHz (segments judged), at 1.20 V
   :header-rows: 1

   * - Layer
     - Limit
     - partition VDD
     - partition VSS
     - top VDD
     - top VSS
   * - Metal1
     - 1 mA/um
     - 0.1341 (71221)
     - 0.2465 (69165)
     - 0.2015 (156093)
     - 0.2493 (153399)
   * - Via1
     - 0.4 mA/cut
     - 0.0378 (765)
     - 0.0275 (789)
     - 0.0350 (1656)
     - 0.0341 (1725)
   * - Via2
     - 0.4 mA/cut
     - 0.0378 (765)
     - 0.0275 (789)
     - 0.0350 (1656)
     - 0.0341 (1725)
   * - Via3
     - 0.4 mA/cut
     - 0.0378 (765)
     - 0.0275 (789)
     - 0.0350 (1656)
     - 0.0341 (1725)
   * - Metal4
     - 2 mA/um
     - 0.0048 (4164)
     - 0.0051 (4488)
     - 0.0127 (4196)
     - 0.0111 (4712)
   * - Via4
     - 0.4 mA/cut
     - 0.0378 (5117)
     - 0.0275 (5141)
     - 0.0350 (6368)
     - 0.0341 (6437)
   * - Metal5
     - 2 mA/um
     - 0.0045 (4672)
     - 0.0032 (4800)
     - 0.0095 (5110)
     - 0.0084 (5196)
   * - TopVia1
     - 1.4 mA/cut
     - 0.0270 (1405)
     - 0.0196 (1493)
     - 0.0250 (2388)
     - 0.0243 (2447)
   * - TopMetal1
     - 15 mA/um
     - 0.0000 (1554)
     - 0.0000 (1611)
     - 0.0402 (3074)
     - 0.0394 (3290)
   * - TopVia2
     - 10 mA/cut
     - none
     - none
     - 0.0362 (1022)
     - 0.0395 (1131)
   * - TopMetal2
     - 16 mA/um
     - none
     - none
     - 0.0000 (7832)
     - 0.0000 (8188)

The worst rail segment is a 0.44 um VSS rail beside the partition's east
strap, at 0.141 of its limit (0.149 at 133 MHz), carrying 62 uA. The worst
Metal1 figures sit in the narrow supply fingers of cells, because the check
takes the finger's own width there.

Ten worst segments of each configuration (from the report; ratio, net,
layer, current, density, place in um, wire):

.. code-block:: text

   bp_partition_read_skip
    0.2330 VSS Metal1 0.0583 mA 0.233 mA/um  at 781.77, 419.79 cell pin rebuffer1501 0.250 um
    0.1540 VSS Metal1 0.0400 mA 0.154 mA/um  at 782.55, 888.03 cell pin _14280_ 0.260 um
    0.1420 VSS Metal1 0.0369 mA 0.142 mA/um  at 797.07, 427.39 cell pin clkbuf_2_0_0__00265_ 0.260 um
    0.1410 VSS Metal1 0.0620 mA 0.141 mA/um  at 774.00, 419.58 rail 0.440 um
    0.1408 VSS Metal1 0.0619 mA 0.1408 mA/um at 774.65, 419.58 rail 0.440 um
    0.1408 VSS Metal1 0.0619 mA 0.1408 mA/um at 775.61, 419.58 rail 0.440 um
    0.1407 VSS Metal1 0.0619 mA 0.1407 mA/um at 776.57, 419.58 rail 0.440 um
    0.1407 VSS Metal1 0.0619 mA 0.1407 mA/um at 777.29, 419.58 rail 0.440 um
    0.1405 VSS Metal1 0.0618 mA 0.1405 mA/um at 778.01, 419.58 rail 0.440 um
    0.1405 VSS Metal1 0.0618 mA 0.1405 mA/um at 778.97, 419.58 rail 0.440 um

   rata_bp_read_skip
    0.2343 VSS Metal1 0.0609 mA 0.2343 mA/um at 1889.46, 1500.47 cell pin rebuffer3339 0.260 um
    0.2109 VSS Metal1 0.0559 mA 0.2109 mA/um at 1928.03, 1319.52 cell pin _30551_ 0.265 um
    0.2023 VSS Metal1 0.0526 mA 0.2023 mA/um at 1769.88, 1500.81 cell pin u_band_acc.g_bank[1].u_bank.request_din[45] 0.260 um
    0.1953 VSS Metal1 0.0859 mA 0.1953 mA/um at 1831.74, 1500.66 rail 0.440 um
    0.1899 VDD Metal1 0.0494 mA 0.1899 mA/um at 2170.75, 1504.61 cell pin rebuffer1163 0.260 um
    0.1623 VSS Metal1 0.0714 mA 0.1623 mA/um at 1814.94, 1500.66 rail 0.440 um
    0.1623 VSS Metal1 0.0714 mA 0.1623 mA/um at 1815.88, 1500.66 rail 0.440 um
    0.1607 VSS Metal1 0.0418 mA 0.1607 mA/um at 1981.14, 1319.49 cell pin _27896_ 0.260 um
    0.1563 VSS Metal1 0.0688 mA 0.1563 mA/um at 1380.54, 1493.10 rail 0.440 um
    0.1563 VSS Metal1 0.0688 mA 0.1563 mA/um at 1381.48, 1493.10 rail 0.440 um

   bp_partition_read_skip_133
    0.2465 VSS Metal1 0.0616 mA 0.2465 mA/um at 781.77, 419.79 cell pin rebuffer1501 0.250 um
    0.1628 VSS Metal1 0.0423 mA 0.1628 mA/um at 782.55, 888.03 cell pin _14280_ 0.260 um
    0.1506 VSS Metal1 0.0392 mA 0.1506 mA/um at 797.07, 427.39 cell pin clkbuf_2_0_0__00265_ 0.260 um
    0.1491 VSS Metal1 0.0656 mA 0.1491 mA/um at 774.00, 419.58 rail 0.440 um
    0.1489 VSS Metal1 0.0655 mA 0.1489 mA/um at 774.65, 419.58 rail 0.440 um
    0.1489 VSS Metal1 0.0655 mA 0.1489 mA/um at 775.61, 419.58 rail 0.440 um
    0.1488 VSS Metal1 0.0655 mA 0.1488 mA/um at 776.57, 419.58 rail 0.440 um
    0.1488 VSS Metal1 0.0655 mA 0.1488 mA/um at 777.29, 419.58 rail 0.440 um
    0.1486 VSS Metal1 0.0654 mA 0.1486 mA/um at 778.01, 419.58 rail 0.440 um
    0.1486 VSS Metal1 0.0654 mA 0.1486 mA/um at 778.97, 419.58 rail 0.440 um

   rata_bp_read_skip_133
    0.2493 VSS Metal1 0.0648 mA 0.2493 mA/um at 1889.46, 1500.47 cell pin rebuffer3339 0.260 um
    0.2243 VSS Metal1 0.0594 mA 0.2243 mA/um at 1928.03, 1319.52 cell pin _30551_ 0.265 um
    0.2155 VSS Metal1 0.0560 mA 0.2155 mA/um at 1769.88, 1500.81 cell pin u_band_acc.g_bank[1].u_bank.request_din[45] 0.260 um
    0.2074 VSS Metal1 0.0913 mA 0.2074 mA/um at 1831.74, 1500.66 rail 0.440 um
    0.2015 VDD Metal1 0.0524 mA 0.2015 mA/um at 2170.75, 1504.61 cell pin rebuffer1163 0.260 um
    0.1726 VSS Metal1 0.0759 mA 0.1726 mA/um at 1814.94, 1500.66 rail 0.440 um
    0.1726 VSS Metal1 0.0759 mA 0.1726 mA/um at 1815.88, 1500.66 rail 0.440 um
    0.1711 VSS Metal1 0.0445 mA 0.1711 mA/um at 1981.14, 1319.49 cell pin _27896_ 0.260 um
    0.1655 VSS Metal1 0.0728 mA 0.1655 mA/um at 1380.54, 1493.10 rail 0.440 um
    0.1655 VSS Metal1 0.0728 mA 0.1655 mA/um at 1381.48, 1493.10 rail 0.440 um

Vias next to the feed points and at the SRAM pins
-------------------------------------------------

The sign-off notes name the via next to a feed point as the first segment
over its limit on another kit. In this grid the feed points are the
partition's TopMetal1 strap pins and the top's TopMetal2 strap pins, and
the vias next to them are far inside their limits, as are the SRAM pin vias:

.. list-table:: Worst via of each kind (ratio at 1.20 V, 125 MHz / 133 MHz)
   :header-rows: 1

   * - Level
     - Vias
     - VDD
     - VSS
     - Worst place and via
   * - partition
     - TopVia1 under the partition's TopMetal1 pins (1,405 VDD, 1,493 VSS)
     - 0.0255 / 0.0270
     - 0.0186 / 0.0196
     - the stack at the east strap, 812.20, 430.92 um: 71 uA over 2 cuts
       (``via5_6_2200_440_1_2``); the rail stacks below it carry the same
       current over 5 cuts (0.036)
   * - partition
     - Via4 on the view SRAMs' Metal4 supply pins (4,352 a net)
     - 0.0017 / 0.0018
     - 0.0010 / 0.0010
     - 16 uA over 24 cuts (``via4_5_2810_2200_4_6``)
   * - top
     - TopVia2 under the top's TopMetal2 pins (1,022 VDD, 1,131 VSS)
     - 0.0342 / 0.0362
     - 0.0373 / 0.0395
     - onto a partition strap, 848.60, 1151.38 um (VSS): 0.75 mA over 2 cuts
       (``via6_7_2200_4000_2_1``)
   * - top
     - of these, TopVia2 onto the partitions' TopMetal1 pins (704 VDD, 792 VSS)
     - 0.0342 / 0.0362
     - 0.0373 / 0.0395
     - the same via
   * - top
     - Via4 on the band bank and cosine table SRAMs' Metal4 pins (4,712 a net)
     - 0.0029 / 0.0031
     - 0.0020 / 0.0022
     - 28 uA over 24 cuts

The seam between the levels
---------------------------

The partition's solve holds each of its TopMetal1 strap pins at the supply
over its whole length, so it sees no current along the straps (under
1e-10 of the limit). The top's solve reads the partition pins as wires, but
takes each partition's current at one node of each strap, near its middle
(y about 630 um), so it shows each strap's whole share flowing along it to
that node: at most 1.25 mA on a VDD strap of ``u_part2``, 0.038 of the limit
(0.040 at 133 MHz).

The bound from the layout takes, for each strap of each of the four
partition instances, the current that the partition's solve hangs on the
strap (the sum of the TopVia1 vias under it, 1.5 to 2.6 mA a strap), the
top's TopVia2 crossings on it (16 a VDD strap and 17 a VSS strap, 75.60 um
apart, with 24 to 63 um beyond the last) and the strap's 2.20 um width. At
any point of a span between two crossings the strap carries at most the load
hung on that span, and beyond the last crossing at most the load of the end
span. The largest span load, 0.359 mA on the VSS strap at x 803.54 um of
``u_part0`` (and of each instance, since the four are placed alike), gives
0.0109 of the limit (0.0115 at 133 MHz, 0.0126 scaled to 1.32 V). Even a
strap's whole share over its width gives only 0.078 (0.082). A current that
runs along a partition strap from one crossing to another, between two
TopMetal2 straps at different voltages, is in the top's solve, whose figure
above already holds it; adding the span bound to that figure gives 0.049
(0.052 at 133 MHz), still far inside the limit.

The top's TopMetal2 straps are fed along their whole length in the top's
solve, so they too show no current along them. Each strap's current is
given to integration instead (``doc/integration.rst``, section "Supply
currents and current density"): at most 30.0 mA (VDD) and 32.2 mA (VSS) at
125 MHz, and 31.8 and 34.1 mA at 133 MHz, on the straps nearest the node
where the solve takes the partitions' current. With each partition's load
placed as its own solve places it, no strap takes more than about 11.7 mA
(12.4 mA at 133 MHz).
Fed from one end alone, the worst strap would carry 0.50 of its limit at its
feed (0.53 at 133 MHz, 0.59 scaled to 1.32 V).

Bad inputs
----------

``make check-grid-current`` first runs the check on two small inputs in
``tests/cases`` (written by ``scripts/grid_current_cases.py``, ``tests/cases/README.rst``)
against the 1.4 partition's layout, and each must fail with its own message:

.. code-block:: text

   grid_current: FAIL: bp_partition_read_skip: worst ratio 1.5000 (1.6500 at 1.32 V) is above 1
   grid_current: FAIL: tests/cases/grid_current_broken/ir/VSS.current.csv:22: line not understood: Metal1,6.7200,253.2600,Metal1,10.5600

The first holds a VDD rail segment raised to 0.66 mA, 1.5 times what its
0.44 um rail may carry; the second has one line cut short. CI runs the same
two inputs on its own layout run of the partition
(``make check-grid-current-cases``).

The four view SRAM enables
--------------------------

The equivalence checker has no key that leaves a compare point out, so the
proof cuts the enables instead: ``scripts/equiv_netlist.py --cut-pin``
drives the ``A_MEN`` pin of each view SRAM from a new input of the partition,
in the reference (the 1.4 RTL) and in the 1.2 partition netlist alike. The
proof thus leaves out what drives the four enables and compares everything
else. ``make equiv-bp_partition_read_skip`` now runs four proofs, with
``test_mode`` free and ``scan_en`` at 0:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cut
     - Must give
     - Gave
   * - 1.2 partition
     - none
     - NOT-EQUIVALENT
     - NOT-EQUIVALENT, first at ``u_store.g_pair[0].u_even.u_macro.A_MEN``
   * - 1.2 partition
     - three enables (the bad input)
     - NOT-EQUIVALENT at the fourth
     - NOT-EQUIVALENT, at ``u_store.g_pair[1].u_odd.u_macro.A_MEN``
   * - 1.2 partition
     - all four
     - EQUIVALENT
     - EQUIVALENT
   * - 1.4 partition
     - none
     - EQUIVALENT
     - EQUIVALENT

So release 1.4 changes the 1.2 partition at the four view SRAM enables and
nowhere else. The synthesis stages that guide the checker have no cut
inputs, so the two cut proofs run without their guidance; both still end in a
verdict, and only exit status 0 counts as EQUIVALENT. CI runs the four proofs (section "Clean run"); they took 12 s
together when first run, on a build of the same layouts.

Clean run
---------

From a fresh clone at commit 2a777ad with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran in 4,993 s on this machine (15
cores) and exited 0:

- The final DEF files of releases 1.1, 1.2 and 1.4 are byte-equal to their
  records: ``dbb10aa5...`` and ``6b69de73...`` (r29, r30), ``e3629750...``
  and ``588e1354...`` (r31, r32), the 1.4 partition ``41ca6cfc...`` and the
  1.4 top r32's ``588e1354...``. ``runs/signoff.csv`` came out unchanged.
- SIGNOFF PASS ``bp_partition_read_skip`` (31 passed) and
  ``rata_bp_read_skip`` (32 passed). SIGNOFF OPEN on both ``_133``
  configurations (26 passed each), open only on the 'tool:' rows of
  ``signoff/pending``: those items ran again in this run and still fail,
  because sign-off's simulator again loses the falling edge of ``clk`` at
  992,377.5 ns in ``core_reset`` at 7.5 ns (``make clock-edge-probe``).
- Every project check rejected its bad input first and then passed, and
  ``make check-grid-current`` ran after the four sign-off runs: both bad
  inputs failed with the messages above, and the layouts passed with the
  figures of this record. The report is identical, figure for figure, to the
  one that the same check gave on an earlier clean build of the same
  layouts.

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at 2a777ad
in 1,349 s. It ran the four proofs of the partition above, with the verdicts
in the table, and the current density check's two bad inputs on its own
layout run of the partition.

What stays unchecked
--------------------

- Electromigration of signal and clock nets. The kit's LEF gives only an
  average DC limit, which fits supply current; signal nets carry
  bidirectional pulses, for which it gives no RMS or peak limit.
- Dynamic IR drop: the solve is static, at the workload's average power.
- The current at 1.32 V is scaled from the 1.20 V solve, not solved; a
  solve at the fast corner's supply was not run. Should current rise with
  the square of the supply rather than in proportion, the worst ratio
  would be 0.30, and the one-end strap figure 0.64.
- Crosstalk, and metal density, which the SoC's fill sets.
- The SoC's own grid, and the block fed at the ends of its straps rather
  than along them (``doc/integration.rst``).
