Runs
====

Each row is a layout run that decided something, failed ones included. Setup
slack is at the slow corner (1.08 V, 125 C, maximum RC) and hold at the fast
corner (1.32 V, -40 C, minimum RC), with 5% derates and the specification's
uncertainty, in mode ``func`` unless the row says otherwise. Placement rows use
ideal clocks and estimated wires. Overflow counts tracks above the router's
derated capacity, then gcell edges that are short of real tracks. Commit is
the one holding the scripts and RTL that the run used; rows marked (tree) ran
on the working tree just before that commit.

.. list-table::
   :header-rows: 1
   :widths: 7 11 10 12 8 6 8 12 6 12 8

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - partition
     - 6b4b1a4
     - placement
     - +0.528
     - 0
     - n/a
     - n/a
     - n/a
     - 263,487
     - `first placement <first_placement.rst>`_
   * - r02
     - top
     - 6b4b1a4 (tree)
     - placement
     - +0.160
     - 0
     - n/a
     - n/a
     - n/a
     - 551,042
     - `first placement <first_placement.rst>`_
   * - r03
     - partition
     - c2cd268
     - GDS
     - +0.401
     - 0
     - +0.084
     - n/a / 0
     - 0
     - 270,269
     - `partition route <partition_route.rst>`_
   * - r04
     - top
     - c2cd268
     - global route
     - failed
     -
     -
     - 19,653 / 580
     - n/a
     - n/a
     - `top congestion <top_congestion.rst>`_
   * - r05
     - top
     - 73bbf5c (tree)
     - global route
     - -0.65
     -
     -
     - 11,467 / 0
     - n/a
     - n/a
     - `top congestion <top_congestion.rst>`_
   * - r06
     - top
     - 73bbf5c (tree)
     - detailed route
     -
     -
     -
     - 11,826 / 0
     - 0
     - n/a
     - `top congestion <top_congestion.rst>`_
   * - r07
     - top
     - 73bbf5c (tree)
     - detailed route
     -
     -
     -
     - 715 / 0
     - 0
     - n/a
     - `top congestion <top_congestion.rst>`_
   * - r08
     - top
     - 73bbf5c (tree)
     - GDS
     - +0.22
     - 0
     - +0.09
     - 126 / 0
     - 0
     - about 609,000
     - `top timing corners <top_corners.rst>`_
   * - r09
     - top
     - 73bbf5c (tree)
     - GDS
     - -0.29 (sign-off)
     -
     -
     -
     - 0
     - n/a
     - `top timing corners <top_corners.rst>`_
   * - r10
     - top
     - 73bbf5c
     - GDS
     - +0.147
     - 0
     - +0.071
     - 514 / 0
     - 0
     - 608,833
     - `top timing corners <top_corners.rst>`_
   * - r11
     - partition
     - 73bbf5c
     - GDS
     - +0.379
     - 0
     - +0.087
     - 0 / 0
     - 0
     - 271,291
     - `top timing corners <top_corners.rst>`_
   * - r12
     - top
     - 9244340
     - GDS
     - +0.096
     - 0
     - +0.098
     - 663 / 0
     - 0
     - 610,437
     - `channel width <channel_width.rst>`_
   * - r13
     - top
     - 6bfd9cc
     - GDS
     - +0.345
     - 0
     - +0.080
     - n/a
     - 0
     - 617,497
     - `hold buffers <hold_buffers.rst>`_
   * - r14
     - top
     - 6bfd9cc (tree)
     - GDS
     - +0.315
     - 0
     - +0.061
     - n/a
     - 0
     - 620,213
     - `hold buffers <hold_buffers.rst>`_
   * - r15
     - top
     - bedd505 (tree)
     - GDS
     - +0.310
     - 0
     - +0.087
     - n/a
     - 0
     - 610,205
     - `hold repair <hold_repair.rst>`_
   * - r16
     - top
     - bedd505 (tree)
     - GDS
     - +0.402
     - 0
     - +0.098
     - n/a
     - 0
     - 602,312
     - `hold repair <hold_repair.rst>`_
   * - r17
     - top
     - bedd505
     - GDS
     - +0.283
     - 0
     - +0.070
     - n/a
     - 0
     - 600,870
     - `hold repair <hold_repair.rst>`_
   * - r18
     - partition
     - 34ad692 (tree)
     - GDS
     - +0.145
     - 0
     - +0.095
     - 1,058 / 0
     - 0
     - n/a
     - `outline ratio <outline.rst>`_
   * - r18
     - top
     - 34ad692 (tree)
     - GDS
     - +0.497
     - 0
     - +0.069
     - 269 / 0
     - 0
     - 599,115
     - `outline ratio <outline.rst>`_
   * - r19
     - partition
     - 34ad692 (tree)
     - GDS
     - +0.320
     - 0
     - +0.090
     - 3,291 / 0
     - 0
     - 271,006
     - `outline ratio <outline.rst>`_
   * - r19
     - top
     - 34ad692 (tree)
     - GDS
     - +0.247
     - 0
     - +0.071
     - 125 / 0
     - 0
     - 597,516
     - `outline ratio <outline.rst>`_
   * - r20
     - partition
     - 34ad692
     - GDS
     - +0.322
     - 0
     - +0.099
     - 3,332 / 0
     - 0
     - 270,926
     - `outline ratio <outline.rst>`_
   * - r20
     - top
     - 34ad692
     - GDS
     - +0.494
     - 0
     - +0.070
     - 156 / 0
     - 0
     - 599,051
     - `outline ratio <outline.rst>`_
   * - r21
     - top
     - 11f9421
     - GDS
     - +0.494
     - 0
     - +0.096
     - 156 / 0
     - 0
     - 599,516
     - `hold repair <hold_repair.rst>`_
   * - r22
     - top
     - 0d96724 with ``via_resistance.patch``
     - GDS
     - +0.188
     - 0
     - +0.082
     - 178 / 0
     - 0
     - 610,575
     - `via resistance <via_resistance.rst>`_
   * - r23
     - partition
     - 0d96724
     - GDS
     - +0.322
     - 0
     - +0.099
     - 3,354 / 0
     - 0
     - 270,926
     - `closure <closure.rst>`_
   * - r24
     - top
     - 0d96724
     - GDS
     - +0.494
     - 0
     - +0.096
     - 178 / 0
     - 0
     - 599,516
     - `closure <closure.rst>`_
   * - r25
     - partition
     - 8a07abd with ``via_resistance_stages.patch``
     - GDS
     - +0.308
     - 0
     - +0.083
     - 3,511 / 0
     - 0
     - 271,258
     - `via resistance <via_resistance.rst>`_
   * - r25
     - top
     - 8a07abd with ``via_resistance_stages.patch``
     - GDS
     - +0.238
     - 0
     - +0.105
     - 146 / 0
     - 0
     - 601,557
     - `via resistance <via_resistance.rst>`_
   * - r26
     - partition
     - d6724b7 (tree)
     - GDS
     - +0.495
     - 0
     - +0.077
     - 4,346 / 0
     - 0
     - 271,071
     - `wire parasitics <wire_rc.rst>`_
   * - r26
     - top
     - d6724b7 (tree)
     - GDS
     - +0.601
     - 0
     - +0.104
     - 239 / 0
     - 0
     - 604,193
     - `wire parasitics <wire_rc.rst>`_
   * - r27
     - partition
     - d6724b7 without the routing layers' lines
     - GDS
     - +0.308
     - 0
     - +0.083
     - 3,473 / 0
     - 0
     - 271,258
     - `wire parasitics <wire_rc.rst>`_
   * - r27
     - top
     - d6724b7 without the routing layers' lines
     - GDS
     - +0.238
     - 0
     - +0.105
     - 144 / 0
     - 0
     - 601,557
     - `wire parasitics <wire_rc.rst>`_
   * - r28
     - both
     - 46242d6 with a clock wire estimate
     - GDS
     - as r26
     - 0
     - as r26
     - as r26
     - 0
     - as r26
     - `wire parasitics <wire_rc.rst>`_
   * - r29
     - partition
     - b01f665
     - GDS
     - +0.495
     - 0
     - +0.077
     - 4,346 / 0
     - 0
     - 271,071
     - `closure of release 1.1 <closure_1_1.rst>`_
   * - r30
     - top
     - b01f665
     - GDS
     - +0.601
     - 0
     - +0.104
     - 239 / 0
     - 0
     - 604,193
     - `closure of release 1.1 <closure_1_1.rst>`_
   * - r31
     - partition
     - a4a6d8c
     - ECO on r29, GDS
     - +0.495
     - 0
     - +0.077
     - n/a
     - 0
     - 271,108
     - `SRAMs idle in test mode <sram_idle.rst>`_, `closure of release 1.2 <closure_1_2.rst>`_
   * - r32
     - top
     - a4a6d8c
     - ECO on r30, GDS
     - +0.601
     - 0
     - +0.104
     - n/a
     - 0
     - 604,239
     - `SRAMs idle in test mode <sram_idle.rst>`_, `closure of release 1.2 <closure_1_2.rst>`_
   * - 1.4 partition
     - partition
     - a0db9a1
     - ECO on r31, GDS
     - +0.496
     - 0
     - +0.077
     - n/a
     - 0
     - 272,160
     - `view reads skipped when the word is held <read_skip.rst>`_,
       `closure of release 1.4 <closure_1_4.rst>`_
   * - 1.5 top
     - top
     - 105e0ed
     - grid ECO on r32, GDS
     - +0.601
     - 0
     - +0.104
     - n/a
     - 0
     - 604,239
     - `supply feed of release 1.5 <grid_feed.rst>`_
   * - 1.6 top
     - top
     - 1024ac5
     - functional ECO on the 1.5 top, GDS
     - +0.560
     - 0
     - +0.048
     - n/a
     - 0
     - 613,708
     - `reset window of release 1.6 <reset_window.rst>`_

Release 1.3 made no layout run. It signs off r31 and r32 at a second speed
grade, with ``clk`` at 7.5 ns, in the sign-off runs ``bp_partition_133`` and
``rata_bp_133`` (`closure of release 1.3 <closure_1_3.rst>`_). Sign-off's
worst setup there is +0.173 ns in the partition and +0.112 ns at the top, and
hold is unchanged. The partition budgets of that grade are derived in
``port_budgets_133.txt``, written by ``scripts/port_budgets.tcl``.

Release 1.4 made one layout run, the 1.4 partition in
``build/bp_partition_read_skip``. It is a functional ECO on r31's routed
database before fill, in which each view SRAM holds back a read of the word
that its macro already holds. The ECO adds 72 cells and reroutes 184 nets, and
moves no cell of r31. The top's folder ``build/rata_bp_read_skip`` takes r32 as
it stands, final DEF byte for byte, and merges it with the new partition's
GDS. The record of the ECO is `view reads skipped when the word is held
<read_skip.rst>`_. Both grades are signed off in ``bp_partition_read_skip``,
``rata_bp_read_skip`` and their ``_133`` configurations (`closure of release
1.4 <closure_1_4.rst>`_). The partition budgets of the 133 MHz grade are
derived again on these layouts in ``port_budgets_133_read_skip.txt``, with the
same budgets as ``port_budgets_133.txt`` and every figure within 14 ps.

The power grid's current density was judged after release 1.4, with no
layout run: ``make check-grid-current`` reads the supply current files of the
four 1.4 sign-off runs and the layouts' supply wires and vias, against the
technology LEF's limits. No segment is over its limit (worst 0.249 at
133 MHz), so no layout changed (`power-grid current density of release 1.4
<grid_current.rst>`_).

Release 1.5 made one layout run, the 1.5 top in ``build/rata_bp_wide_grid``.
It is a metal-only ECO on r32's routed database before fill, which draws the
top's TopMetal2 supply straps and their pins from edge to edge of the outline
and their TopVia2 arrays again at every crossing. It adds no cell and
touches no signal net, so its flow figures equal r32's. Before it, the 1.4
layouts were measured fed as their parents feed them, in runs of power and
ir alone. Both grades are signed off in ``bp_partition_wide_grid``,
``rata_bp_wide_grid`` and their ``_133`` configurations, each level fed as its
parent feeds it (`supply feed of release 1.5 <grid_feed.rst>`_).

Release 1.5.1 made no layout run. A clean ``make signoff`` at c30664c
rebuilt every layout of release 1.5 with the same final DEF files, and the
hand-off package that it writes holds the same layout, netlist, view and
constraint files, each GDS apart from its dates (`hand-off package of release
1.5.1 <handoff_package.rst>`_). ``.ci/run`` at e5731d1 passed in 1,523 s
with no other run on the machine.

Release 1.6 made one layout run, the 1.6 top in ``build/rata_bp_reset_window``.
It is a functional ECO on the 1.5 top's routed database before fill, which
rebuilds the input cones of the 210 registers that the patch changes from the
patched RTL's synthesis, adds 705 cells, leaves 529 cells of the old cones
driving nothing and moves no cell of the start. Its WNS and hold are the
stage's own timer's. Both grades are signed off in ``bp_partition_reset_window``,
``rata_bp_reset_window`` and their ``_133`` configurations (`reset window of
release 1.6 <reset_window.rst>`_).
