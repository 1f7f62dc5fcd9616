Integration notes
=================

Rata-BP is delivered as one hard macro, ``rata_bp``. It contains four copies
of the hardened partition ``bp_partition`` along its south edge and five SRAMs
of its own in a strip along its north edge. You place it as one block and see
only its own pins. Ports, registers and stream formats are given in the
interface document.

The figures on this page are those of release 1.5 (commit e48c57c), and each
table names its run. The partition is release 1.2's run r31 with the
functional ECO of release 1.4, and the top is release 1.2's run r32 with the
metal-only grid ECO of release 1.5. Neither ECO moves a signal pin, a placed
cell or a clock tree, so the outline, signal pins and insertion delays are
given from r31 and r32. Timing, drop, power and current come from the sign-off runs
``bp_partition_wide_grid`` and ``rata_bp_wide_grid``, and from their ``_133``
runs for the 133 MHz grade, in the clean run at e48c57c.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Run
   * - ``rata_bp``
     - 3,576.48
     - 1,716.12
     - 6.14
     - r32
   * - ``bp_partition``, for reference
     - 849.12
     - 1,251.18
     - 1.06
     - r31

Coordinates are in um from the south-west corner of ``rata_bp``, and spans are
measured between pin centres. Every signal pin is a shape 0.20 um wide and
0.72 um deep on the outline. The south edge has no pins.

.. list-table:: Pin groups of ``rata_bp`` (r32)
   :header-rows: 1
   :widths: 40 10 8 24 18

   * - Pins
     - Edge
     - Count
     - Layers (pins)
     - Span (um)
   * - ``s_axis_proj_*``
     - west
     - 131
     - Metal3 (105), Metal5 (26)
     - y 1,264.62 to 1,456.14
   * - ``m_axis_pix_*``
     - east
     - 67
     - Metal3 (64), Metal5 (3)
     - y 1,313.34 to 1,470.42
   * - ``apb_*``, ``clk``, ``apb_pclk``, ``rst_n``, ``apb_presetn``,
       ``scan_en``, ``test_mode``
     - north
     - 87
     - Metal2 (48), Metal4 (39)
     - x 5.28 to 390.24
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - north
     - 4
     - Metal2
     - x 869.76 to 874.56
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - north
     - 4
     - Metal2
     - x 1,758.72 to 1,763.52
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - north
     - 4
     - Metal2
     - x 2,647.68 to 2,652.48
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - north
     - 4
     - Metal2
     - x 3,536.64 to 3,541.44
   * - ``VDD``, ``VSS``
     - across the core
     - 2
     - TopMetal2
     - see `Power`_

Each scan group stands above the side strip of ``u_part0`` to ``u_part3``, next
to that partition's own chain ends. The clock, reset and test pins lie inside
the north group as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - x (um)
   * - ``clk``
     - Metal2
     - 126.72
   * - ``apb_pclk``
     - Metal2
     - 249.60
   * - ``apb_presetn``
     - Metal2
     - 314.40
   * - ``rst_n``
     - Metal4
     - 321.12
   * - ``test_mode``
     - Metal2
     - 341.76
   * - ``scan_en``
     - Metal4
     - 390.24

The block was timed with an ``sg13g2_buf_4`` driving every input and 20 fF on
every output. The LEF states the gate area and the metal behind each input pin.
Only 51 of the 192 inputs have an antenna diode inside the block (43 bits of
``s_axis_proj_tdata`` and all eight ``scan_in`` pins), so your router must
protect long nets into the others.

For reference, each partition has its chain inputs on the west edge, its chain
outputs on the east edge and its other 186 pins on the north edge above its
side strip, on the same layers as the top. Its supply pins are vertical
TopMetal1 straps, 2.20 um wide at a 75.60 um pitch.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

You cannot route over ``rata_bp`` on any layer. Its abstract is written with
every occupied layer blocked to the outline, and it blocks Metal1 to TopMetal2
over the whole block. The block itself uses Metal2 to TopMetal1 for signals
and TopMetal2 for the supply.

The block assumes no halo outside its outline. Its cells keep 4.80 um from the
west and east edges and 3.78 um from the north and south edges, but its wires
come closer. A Metal4 wire is centred 0.48 um inside the east edge, and signal
wires on Metal2 to Metal4 come within 3.36 um of the north edge. The
obstruction up to the outline, with your router's normal spacing to it, keeps
your wires clear of them, so no halo is needed for the block's sake. Leave
routing room in front of the west and east pin groups instead, because 131 and
67 pins leave the block within about 190 um and 160 um of edge.

Power
-----

The supply pins are the block's TopMetal2 straps. They run horizontally from
the west edge of the outline to the east edge and alternate, one every
37.80 um, so that each net has a pitch of 75.60 um.

.. list-table:: Supply straps of ``rata_bp`` (release 1.5)
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - First centre (um)
     - Last centre (um)
     - Straps
     - x extent (um)
   * - ``VSS``
     - TopMetal2
     - 4.00
     - 75.60
     - y 17.38
     - y 1,680.58
     - 23
     - 0 to 3,576.48
   * - ``VDD``
     - TopMetal2
     - 4.00
     - 75.60
     - y 55.18
     - y 1,642.78
     - 22
     - 0 to 3,576.48

The first centre is the core's lower edge (3.78 um) plus the grid's 13.60 um
offset. Under the straps the top has vertical TopMetal1 straps 2.20 um wide at
the same pitch, Metal5 straps over its SRAMs and Metal1 rails in its rows. Each
partition brings its supply up to its TopMetal1 straps, and the top's
TopMetal2 straps drop TopVia2 arrays onto them where a strap of the same net
crosses.

Feeding the block
~~~~~~~~~~~~~~~~~

TopMetal2 is the top routing layer and the abstract blocks it over the whole
block, so your grid can reach the straps only at their ends, which lie on the
west and east edges of the outline. You must feed both ends of every strap:
abut one of your own TopMetal2 straps, at least 4.00 um wide and centred on
the block's strap, against each end at the outline, so that it overlaps the
pin end without entering the block. Up to release 1.4 the straps stopped
4.80 um inside the west edge and 3.78 or 4.80 um inside the east edge, where
your router could not reach them.

Fed that way, each strap takes its whole current through its two ends. The
largest end current is 7.25 mA at 125 MHz and 7.66 mA at 133 MHz (``VSS``,
y 622.18 um), 0.12 of the TopMetal2 limit of 16 mA per um of width, and the
ends of each net carry 154.40 mA at 125 MHz and 163.42 mA at 133 MHz in all.
The table gives each end. It is written by ``scripts/strap_end_table.py``
from the current density check's figures of the clean run at e48c57c.

.. csv-table:: Current at each strap end, mA
   :header: "Strap centre y (um)", "Net", "West, 125 MHz", "East, 125 MHz", "West, 133 MHz", "East, 133 MHz"
   :widths: 18 8 14 14 14 14

   "17.38", ``VSS``, 1.65, 3.01, 1.75, 3.18
   "55.18", ``VDD``, 2.04, 2.01, 2.15, 2.12
   "92.98", ``VSS``, 1.70, 3.64, 1.79, 3.85
   "130.78", ``VDD``, 2.09, 2.07, 2.21, 2.19
   "168.58", ``VSS``, 1.79, 3.27, 1.89, 3.46
   "206.38", ``VDD``, 2.22, 2.20, 2.35, 2.32
   "244.18", ``VSS``, 1.96, 1.95, 2.07, 2.06
   "281.98", ``VDD``, 2.44, 2.42, 2.58, 2.56
   "319.78", ``VSS``, 2.24, 2.05, 2.36, 2.16
   "357.58", ``VDD``, 2.79, 2.79, 2.95, 2.95
   "395.38", ``VSS``, 2.70, 2.26, 2.85, 2.39
   "433.18", ``VDD``, 3.36, 3.39, 3.56, 3.58
   "470.98", ``VSS``, 3.48, 3.25, 3.68, 3.44
   "508.78", ``VDD``, 4.31, 4.40, 4.56, 4.65
   "546.58", ``VSS``, 4.84, 4.17, 5.11, 4.41
   "584.38", ``VDD``, 5.92, 6.13, 6.26, 6.48
   "622.18", ``VSS``, 7.25, 5.98, 7.66, 6.33
   "659.98", ``VDD``, 6.33, 6.57, 6.70, 6.95
   "697.78", ``VSS``, 5.21, 4.44, 5.51, 4.69
   "735.58", ``VDD``, 4.56, 4.66, 4.83, 4.93
   "773.38", ``VSS``, 3.70, 3.43, 3.91, 3.62
   "811.18", ``VDD``, 3.53, 3.55, 3.73, 3.76
   "848.98", ``VSS``, 2.83, 2.35, 2.99, 2.48
   "886.78", ``VDD``, 2.91, 2.90, 3.08, 3.06
   "924.58", ``VSS``, 2.32, 2.12, 2.46, 2.24
   "962.38", ``VDD``, 2.53, 2.50, 2.68, 2.64
   "1,000.18", ``VSS``, 2.03, 2.03, 2.14, 2.15
   "1,037.98", ``VDD``, 2.31, 2.26, 2.44, 2.39
   "1,075.78", ``VSS``, 1.86, 3.29, 1.97, 3.48
   "1,113.58", ``VDD``, 2.18, 2.12, 2.30, 2.24
   "1,151.38", ``VSS``, 1.79, 4.06, 1.89, 4.29
   "1,189.18", ``VDD``, 2.12, 2.06, 2.24, 2.18
   "1,226.98", ``VSS``, 1.80, 3.44, 1.91, 3.64
   "1,264.78", ``VDD``, 4.37, 3.36, 4.64, 3.56
   "1,302.58", ``VSS``, 4.44, 3.60, 4.71, 3.82
   "1,340.38", ``VDD``, 4.54, 3.53, 4.81, 3.75
   "1,378.18", ``VSS``, 4.44, 3.83, 4.71, 4.06
   "1,415.98", ``VDD``, 4.24, 3.87, 4.49, 4.11
   "1,453.78", ``VSS``, 4.35, 4.05, 4.61, 4.29
   "1,491.58", ``VDD``, 4.08, 4.41, 4.32, 4.68
   "1,529.38", ``VSS``, 4.23, 4.39, 4.48, 4.65
   "1,567.18", ``VDD``, 3.99, 5.09, 4.23, 5.40
   "1,604.98", ``VSS``, 4.08, 4.61, 4.33, 4.89
   "1,642.78", ``VDD``, 3.95, 5.30, 4.19, 5.62
   "1,680.58", ``VSS``, 3.98, 4.53, 4.22, 4.80

IR drop
~~~~~~~

The block's static drop budget is 3% of the supply on each rail, 2% inside a
partition and 1% in the top's own grid. Sign-off measures each level at the
workload's average power at the typical corner (1.20 V, 25 C), fed as its
parent feeds it: the top at both ends of every strap on the outline, and each
partition at the centre of every TopVia2 array that the top drops on its
TopMetal1 straps (176 points on ``VDD`` and 198 on ``VSS``, the same for all
four partitions). At the top each partition draws the power of its own run.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD`` drop
     - ``VSS`` drop
     - Share left
     - Run
   * - ``bp_partition``
     - 2%
     - 0.110% (1.32 mV)
     - 0.092% (1.11 mV)
     - 1.89%
     - ``bp_partition_wide_grid``
   * - ``rata_bp``, own grid
     - 1%
     - 0.815% (9.78 mV)
     - 0.788% (9.46 mV)
     - 0.18%
     - ``rata_bp_wide_grid``
   * - whole block
     - 3%
     - 0.925% at most
     - 0.880% at most
     - 2.07%
     -
   * - ``bp_partition``, 133 MHz
     - 2%
     - 0.117% (1.40 mV)
     - 0.098% (1.17 mV)
     - 1.88%
     - ``bp_partition_wide_grid_133``
   * - ``rata_bp``, own grid, 133 MHz
     - 1%
     - 0.862% (10.3 mV)
     - 0.836% (10.0 mV)
     - 0.14%
     - ``rata_bp_wide_grid_133``
   * - whole block, 133 MHz
     - 3%
     - 0.979% at most
     - 0.934% at most
     - 2.02%
     -

The top's worst drop lies at the node where the solve takes ``u_part1``'s
current (1,353.4, 629.4 um), in the middle of the straps' length, and most of
it lies along the straps. With every strap held at the supply, as the
configurations up to release 1.4 judged it, the top's own grid dropped only
0.125% (0.133% at 133 MHz). The partition's figures are the same as with its
TopMetal1 straps held at the supply, because its straps carry little current
between the top's crossings.

The figures assume that your grid holds both ends of every strap at the
supply. Fed from its west ends alone, the block of release 1.4 dropped 2.88%
on ``VDD`` in the top's grid at 125 MHz (3.05% at 133 MHz), far over the top's
share; no limit applies to that case, and it is given only so that you can
judge a one-sided feed (run record "Supply feed of release 1.5", section
"Before the ECO"). Any drop in your own grid up
to the block's edge adds to these figures.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - SRAM macros (mW)
     - Clock (mW)
     - Leakage (mW)
     - Run
   * - ``bp_partition``, each
     - 30.82
     - 10.02
     - 4.46
     - 0.005
     - ``bp_partition_wide_grid``
   * - ``rata_bp``, own cells and SRAMs
     - 62.00
     - 18.24
     - 8.78
     - 0.009
     - ``rata_bp_wide_grid``
   * - ``rata_bp``, whole block
     - 185.28
     - 58.32
     - 26.62
     - 0.03
     - both of the above
   * - ``bp_partition``, each, 133 MHz
     - 32.58
     - 10.56
     - 4.73
     - 0.005
     - ``bp_partition_wide_grid_133``
   * - ``rata_bp``, own cells and SRAMs, 133 MHz
     - 65.78
     - 19.25
     - 9.36
     - 0.009
     - ``rata_bp_wide_grid_133``
   * - ``rata_bp``, whole block, 133 MHz
     - 196.10
     - 61.47
     - 28.29
     - 0.03
     - both of the above

Release 1.5 draws exactly the power of release 1.4 (commit a0db9a1). From
release 1.4 on each view SRAM holds back a read whose word its macro already
holds, and 70.4% of the view reads are
skipped on the workload (specification, section "Held view reads"). Release
1.3 drew 49.78 mW a partition and 261.12 mW in all at 125 MHz, and 52.60 and
276.19 mW at 133 MHz, with 29.04 and 30.64 mW in a partition's view SRAMs.
Logic and clock power did not change by more than 0.05 mW a partition.

The workload is the testbench's ``workload`` run at the typical corner with
``clk`` at 8 ns, or at 7.5 ns for the 133 MHz grade, whose power is 5.8%
higher for the same energy (runs/closure_1_3.rst). It loads the cosine table and then reconstructs band 32 of a
slice at full rate, every pixel against the reference model, over 644 us. A
whole slice repeats this band after band, so the figure is the block's average
power while it reconstructs. The activity comes from a simulation without cell
delays, so glitch power is left out.

Supply currents and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from sign-off's solve of each level fed as its parent
feeds it (run record "Supply feed of release 1.5", section "Current
density"). ``VDD`` and ``VSS`` carry the same current.

.. list-table:: Average current on the workload, each supply net
   :header-rows: 1

   * - Level
     - 125 MHz
     - 133 MHz
     - Run
   * - ``bp_partition``, each
     - 25.68 mA
     - 27.15 mA
     - ``bp_partition_wide_grid``, ``_133``
   * - ``rata_bp``, top's own cells and SRAMs
     - 51.67 mA
     - 54.82 mA
     - ``rata_bp_wide_grid``, ``_133``
   * - ``rata_bp``, whole block
     - 154.40 mA
     - 163.42 mA
     - ``rata_bp_wide_grid``, ``_133``

Scaled to the fast corner's 1.32 V, where the current at a fixed clock rises
about in proportion, the block draws about 170 mA (180 mA at 133 MHz).

.. list-table:: Worst current density against the kit's limits (ratio)
   :header-rows: 1

   * - Level
     - 125 MHz
     - 133 MHz
     - Scaled to 1.32 V, 133 MHz
     - Where
   * - ``bp_partition``
     - 0.233
     - 0.247
     - 0.271
     - Metal1, a cell's supply finger beside the east strap
   * - ``rata_bp``
     - 0.639
     - 0.678
     - 0.746
     - Metal1, a cell's supply finger in the north strip
   * - ``rata_bp``, TopMetal2 strap ends
     - 0.113
     - 0.120
     - 0.132
     - ``VSS`` strap at y 622.18 um
   * - partition TopMetal1 straps between the top's crossings
     - 0.005
     - 0.005
     - 0.006
     - ``VSS``

The worst ratio comes from the feed at the strap ends. The voltage then
differs along each strap, so the top's Metal1 rails and cell fingers in the
north strip carry part of the current along x between its TopMetal1 straps.
With every strap held at the supply, as releases up to 1.4 were judged, the
worst Metal1 ratio of the top was 0.234.

The limits are the kit's average current densities of each layer and via,
which its process specification rates for 11 years at 105 C (section "Maximum
Current Densities"). The worst ratio, 0.746, leaves 1.34 times the current
before the rating is used up. Under the usual current exponent of 2 that is a
factor of 1.8 in life. The kit gives no activation energy, and for 0.6 to
0.9 eV, which is an assumption, that factor lets the block run about 8 to
12 C above 105 C for the same 11 years. The block's slow timing corner is
125 C. If your product keeps the block near 125 C for much of its life, the
limits must be derated for that profile and the grid judged again. These
figures include neither your grid's own current nor dynamic drop.

Clocks
------

``clk`` must be the SoC's 125 MHz clock, a quarter of the 500 MHz DDR3-1000
clock, or in the 133 MHz grade the 133.33 MHz quarter of the 533.33 MHz
DDR3-1066 clock, and ``apb_pclk`` the 50 MHz peripheral clock in both. The two are treated as
asynchronous. Every crossing between them is inside the block, through
two-flop synchronisers, so no timing relation between the clocks is needed
outside.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the delay from each clock pin to its sinks on the flow's own
extraction, midway between early and late arrival with the 5% derates. Slow is
1.08 V and 125 C with maximum RC, fast is 1.32 V and -40 C with minimum RC.
The SRAMs are clocked on the falling edge, and their delay counts from that
edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 20 20 8

   * - Clock
     - Sinks
     - Slow (ns)
     - Fast (ns)
     - Run
   * - ``clk``
     - 5,442 registers of the top
     - 2.048 (1.952 to 2.118)
     - 0.925 (0.865 to 0.982)
     - r32
   * - ``clk``
     - clock pins of ``u_part0`` to ``u_part3``
     - 0.951 to 1.068
     - 0.447 to 0.555
     - r32
   * - ``clk``
     - 2,482 registers of a partition, from its own clock pin
     - 1.226 (1.089 to 1.317)
     - 0.515 (0.446 to 0.579)
     - r31
   * - ``clk``
     - 5 SRAM clock pins of the top
     - 1.952 to 2.069
     - 0.865 to 0.943
     - r32
   * - ``clk``
     - 4 SRAM clock pins of a partition, from its own clock pin
     - 1.113 to 1.174
     - 0.452 to 0.506
     - r31
   * - ``apb_pclk``
     - 86 registers
     - 2.057 (2.055 to 2.059)
     - 0.884 (0.881 to 0.886)
     - r32

A partition's registers therefore see 2.18 to 2.29 ns from the top's ``clk``
pin at the slow corner, 0.13 to 0.25 ns after the top's own registers.

Sign-off extracts the layout again with the same rules and the technology
LEF's via resistance, which the flow has used in every stage since release
1.1. Its mean arrivals agree with the flow's within 0.02 ns:

.. list-table:: Mean arrival at the registers, sign-off extraction
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow (ns)
     - Fast (ns)
     - Run
   * - ``clk``
     - registers of the top
     - 2.045
     - 0.925
     - r32
   * - ``apb_pclk``
     - registers of the top
     - 2.038
     - 0.879
     - r32
   * - ``clk``
     - registers of a partition, from its own clock pin
     - 1.218
     - 0.513
     - r31

Balance your tree against each clock pin as a sink with the insertion delay of
the top's registers, 2.05 ns slow and 0.93 ns fast for ``clk``, and 2.04 to
2.06 ns slow and 0.88 ns fast for ``apb_pclk``. The Liberty views state these
delays on both clock pins as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and ``make check-handoff`` holds every
clock-to-output, setup and hold arc of each view within 0.03 ns of the routed
layout extracted as sign-off does (13 ps at most on runs r31 and r32).
Release 1.0's views put the core tree about 0.17 ns early, and its top views
at the typical and fast corners carried the partition's slow timing on
``scan_out``. Take the views of release 1.5.

Port budgets
~~~~~~~~~~~~

The budgets are the same in ns in both speed grades, because they are the
time taken by your side of each port, which does not shrink with the period.
The block's own windows therefore lose 0.5 ns at 133 MHz, to 2.3 ns at the
projection stream and 3.9 ns at the pixel stream, and the bound on the resets
and on the crossings inside the block is one core period, 7.5 ns.

Each budget is the time that your logic and wires may use outside the block.
It counts from the clock edge at a reference register inside the block, not
from the clock pin. Each timing run picks as reference the register that stays
nearest the mean arrival of the built tree over its corners, so the budget
counts from about the mean arrivals above. A flip-flop of yours that is clocked
at the same time as the block's registers can therefore spend the whole budget
on its clock-to-output delay and the wire to the pin. Minimum delays are 0 ns
in every case, so hold is met when your flip-flops see the same clock arrival
as the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget (ns)
   * - ``s_axis_proj_tdata``, ``tvalid``, ``tlast``
     - in
     - ``clk``
     - 5.2
   * - ``s_axis_proj_tready``
     - out
     - ``clk``
     - 5.2
   * - ``m_axis_pix_tready``
     - in
     - ``clk``
     - 3.6
   * - ``m_axis_pix_tdata``, ``tvalid``, ``tlast``
     - out
     - ``clk``
     - 3.6
   * - ``apb_paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - ``apb_pclk``
     - 8.0
   * - ``apb_prdata``, ``pready``, ``pslverr``
     - out
     - ``apb_pclk``
     - 8.0
   * - ``rst_n``, ``apb_presetn``
     - in
     - none
     - 8.0 (7.5 at 133 MHz) from the pin to the synchroniser, clock latency
       ignored
   * - every port in scan shift
     - both
     - tester clock, 40 ns
     - 12.0

Margin of each grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Grade
     - Worst setup, ``rata_bp``
     - Worst setup, ``bp_partition``
     - Worst hold
     - Run
   * - 125 MHz
     - +0.612 ns, band bank read
     - +0.655 ns, lane-0 adder behind the chain budget
     - +0.095 ns partition, +0.126 ns top
     - ``bp_partition_wide_grid``, ``rata_bp_wide_grid``
   * - 133 MHz
     - +0.112 ns, band bank read
     - +0.172 ns, view store read
     - +0.095 ns partition, +0.126 ns top
     - ``bp_partition_wide_grid_133``, ``rata_bp_wide_grid_133``

The band bank read limits the 133 MHz grade. It spends 6.77 ns in the macro,
and the macro is clocked 0.24 ns after the registers at its pins, so this
layout reaches zero slack at 7.39 ns and has about 0.11 ns, 1.5% of the
period, at 133 MHz. Your clock must therefore keep its period, with jitter,
inside the 240 ps of setup uncertainty that both grades assume. A faster grade
is not offered from this layout.

Scan shift
~~~~~~~~~~

In scan shift both ``clk`` and ``apb_pclk`` must carry the same 25 MHz tester
clock, which the block times as one clock with no skew between the two pins.
The APB tree is delayed at its root by a chain of buffers, and on sign-off's
extraction the two trees end within 0.05 ns of each other (2.038 and 2.045 ns
slow, 0.879 and 0.925 ns fast). The smallest hold slack of run r32 in
shift, +0.141 ns at the fast corner, is on an input of the projection stream.
Timed on sign-off's fast extraction of r32, the paths from the APB tree into
the core tree keep +0.191 ns of hold and those from the core tree into the
APB tree +0.181 ns (measured with the flow's timer, which reads hold 20 to
35 ps lower than sign-off). A tester clock that reaches one pin earlier than
the other takes one of these margins one for one. Drive both pins from one
point, so that they differ by no more than about 0.15 ns.

Resets and bring-up
-------------------

``rst_n`` and ``apb_presetn`` are active low. Each may be asserted
asynchronously and released at any time, and each is released inside the
block by a two-stage synchroniser on its own clock, so the clock must run for
the release to take effect. ``rst_n`` is also synchronised into the APB domain.
``test_mode`` holds both resets inactive, so it must be 0 whenever a reset is
meant to act, and it holds the memory enable of every SRAM low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Event
     - Core (``clk`` domain)
     - APB slave
     - SRAMs, cosine table included
   * - ``rst_n`` alone
     - any run is abandoned, a beat or pixel in flight is lost, registers take
       their reset values (``BANDS`` is 0x3F00 again)
     - an access waiting for the core, or started before the release has
       reached the APB domain, completes with ``pslverr`` and has no effect;
       one that the core had already answered can complete without
       ``pslverr`` within three cycles, with the effect it had before the reset
     - cosine table kept, with any ``COS`` write that had reached it; band
       banks and view stores hold run data, which can change
   * - ``apb_presetn`` alone
     - not disturbed, a running slice goes on, and an access already passed
       to the core completes there
     - the access in progress is abandoned and its response lost
     - kept
   * - power-up
     - unknown until ``rst_n`` has acted
     - unknown until ``apb_presetn`` has acted
     - undefined
   * - scan test
     - holds scan data
     - holds scan data
     - kept, when test mode is left as in `Test`_

After power-up and after every scan test, bring the block up in this order:

#. Hold ``test_mode`` and ``scan_en`` at 0, assert both resets and start both
   clocks.
#. Release both resets, in either order.
#. Read ``ID`` until it returns 0x5242_0008 without ``pslverr``, which shows
   that the core's release has reached the APB domain.
#. After power-up, write the whole cosine table, ``COS[0]`` to ``COS[255]`` at
   0x400 to 0x7FC, with the values of the specification (section "Cosine
   table"). Written back to back, each write takes ten or eleven ``apb_pclk``
   cycles, 51 to 57 us for the table at 50 MHz. After a scan test the table is still loaded.
#. Write ``BANDS`` if the run is not a whole slice, and write 1 to
   ``CTRL.START``.

The table is not touched by either reset or by a scan test that leaves test
mode as in `Test`_, so it needs loading again only after a power cycle. The
view and band SRAMs keep their contents through an APB reset and a scan test,
and a core reset during a run can change words of them, but every run rewrites
what it reads. Release 1.1 and earlier let scan shift and capture write every SRAM, so
with those releases the table must be loaded again after every scan test.

Projection producer
-------------------

The filter block must deliver each batch in the corner-turned, channel-major
order of the interface document (section "Projection stream"), not row by row.
Beat n of a batch carries one channel of the eight views of partition n mod 4.
A row-major stream would need a masked write for every sample and would stall
the chain about three times as long as it computes. The producer sends the
whole sinogram once for every band of a run, 64 times for a full slice.

The block takes the stream into a register at its west edge with no logic in
front of it, and drives ``tready`` from a register. This is why the 5.2 ns
budget of the projection stream is left to the producer.

Pixel consumer
--------------

Pixels leave in band order, not row order, each with its coordinates, and every
pixel of the slice leaves exactly once. A consumer that writes the slice to
memory uses the coordinates as the address. ``tlast`` marks the last pixel of
the run. The block may be stalled by ``tready`` at any time, and a long stall
stops the computation once the band store is needed again.

Register port
-------------

A register access takes six or seven ``apb_pclk`` cycles, and a cosine-table
access nine, because each crosses into the core domain. A ``COS`` access that
is refused because a run is in progress takes as long as a register access. An
access that starts right after the one before can take up to two cycles more,
and one after a single idle cycle up to one more, while the handshake returns
to zero. Accesses made while the core is in reset complete with ``pslverr``.
The cosine table cannot be read or written while a run is in progress.

Test
----

Every flip-flop of the block but one is a scan flip-flop, 15,498 in all, on
eight chains. ``u_index_gen.table_ready`` is kept off the chains so that it is
low in the first cycle after test mode. Top chain k runs from ``scan_in[k]``
through a segment of the top's own flip-flops and then through two chains of
partition ``u_part`` k/2, its chains 0 and 1 for even k and 2 and 3 for odd k,
to ``scan_out[k]``. There is no compression. The lengths below were traced and
shifted by the project's scan shift check on the netlist of release 1.6. Chain
0 is the longest because the 47 scanned registers of release 1.6 went into it,
each just ahead of its neighbour.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Top segment
     - Partition chains
     - Falling edge
     - Shift cycles
   * - 0
     - 1,981
     - 738
     - ``u_part0`` 0, 1 (1,243)
     - 174
     - 1,978
   * - 1
     - 1,929
     - 690
     - ``u_part0`` 2, 3 (1,239)
     - 151
     - 1,926
   * - 2
     - 1,934
     - 691
     - ``u_part1`` 0, 1 (1,243)
     - 173
     - 1,931
   * - 3
     - 1,929
     - 690
     - ``u_part1`` 2, 3 (1,239)
     - 142
     - 1,926
   * - 4
     - 1,933
     - 690
     - ``u_part2`` 0, 1 (1,243)
     - 189
     - 1,930
   * - 5
     - 1,930
     - 691
     - ``u_part2`` 2, 3 (1,239)
     - 159
     - 1,927
   * - 6
     - 1,933
     - 690
     - ``u_part3`` 0, 1 (1,243)
     - 175
     - 1,930
   * - 7
     - 1,929
     - 690
     - ``u_part3`` 2, 3 (1,239)
     - 149
     - 1,926

The partition's chains hold 620, 623, 620 and 619 flip-flops. The falling-edge
flip-flops are the registers that capture SRAM read data at the macro pins,
256 in each partition and 288 in the top. Each chain segment starts with one
rising-edge flip-flop of the core clock, then takes all its falling-edge
flip-flops, then the rising-edge ones. Every change of edge is therefore a
half-cycle transfer of 20 ns, and no lockup latches are used. Each of the three
falling-edge groups in a chain saves one shift cycle, so the longest chain
needs 1,978 cycles to load. The 89 flip-flops of the APB clock tree all lie in
chain 0, and no chain ends on the first stage of a synchroniser.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` and ``apb_pclk``
   * - function
     - 0
     - 0
     - 125 MHz and 50 MHz
   * - shift
     - 1
     - 1
     - one 25 MHz tester clock
   * - capture
     - 1
     - 0
     - one pulse of the tester clock

``test_mode`` opens every clock gate, holds both resets inactive and holds
the memory enable of every SRAM low, so neither shift nor capture can start an
SRAM access. In function ``scan_out`` is undefined. Both timing modes hold ``scan_en`` and
``test_mode`` constant, so their own paths to the flip-flops and clock gates
were not timed. Change them with the tester clock stopped, or a whole 40 ns
period before the next rising edge. The shift mode times the flip-flops' data
inputs as well as their scan inputs at 40 ns, which covers a capture pulse of
the tester clock. Capture at the functional clocks was not timed with
``test_mode`` at 1. The scan shift check drives ``scan_in`` 5 ns after the
rising edge and strobes ``scan_out`` 5 ns before it.

The test controller must enter and leave test mode in this order, so that the
SRAMs keep their contents through a scan test. The order of leaving matters
because the request registers in front of the SRAMs have no reset and hold the
last pattern.

#. Stop ``clk`` and ``apb_pclk`` low, then raise ``test_mode``. Keep
   ``scan_en`` at 0 until ``test_mode`` is 1.
#. Run the scan test: loads with ``scan_en`` at 1 and capture pulses with
   ``scan_en`` at 0, on the tester clock.
#. After the last unload, lower ``scan_en`` first.
#. With both clocks stopped low, assert ``rst_n`` and ``apb_presetn``.
#. Lower ``test_mode`` while ``clk`` is still stopped low and ``rst_n`` is
   low.
#. Restart both clocks at their functional periods, and release ``rst_n`` and
   ``apb_presetn`` after at least one ``clk`` cycle.

The first rising edge of ``clk`` in reset loads every request register from
reset-cleared sources, and the first falling edge, which clocks the SRAMs,
finds every memory enable low. If ``test_mode`` falls while ``scan_en`` is
still 1, the restarted clocks shift the chains through the request registers
and can write leftover data at leftover addresses, the cosine table included.
``make check-retention`` runs this sequence on the final netlists with four
random loads and compares all 10,496 words of the 21 SRAMs (none changed on
release 1.2, 9,924 changed on release 1.1). While ``test_mode`` is 1, a
``COS`` write completes with OKAY and no effect, and a ``COS`` read completes
with OKAY and undefined data (interface document, section "Test").

The block does not provide the following:

- Test patterns. No ATPG was run, and there is no fault coverage figure.
- Memory test. The SRAMs are the ``_bist`` variants of the kit's macros, but
  the SRAM wrappers tie every BIST pin inactive (``A_BIST_EN``,
  ``A_BIST_CLK`` and the BIST address, data and controls at 0), and there is
  no BIST controller. The cosine table can be written and read over APB, and
  the view and band SRAMs are reached only through a reconstruction.
- A test of the SRAMs through the scan chains. With ``test_mode`` at 1 the
  SRAMs neither read nor write, so the chains see nothing of their arrays,
  and the paths from the request registers into the macros are not tested by
  scan patterns.

What was not checked
--------------------

The sign-off of the 125 MHz grade passed at both levels, but it leaves these
items open.

- The 133 MHz grade is not signed off. Every timing, power, drop and layout
  check of its sign-off runs passes, but sign-off's simulator loses one clock
  edge in the testbench's ``core_reset`` run at 7.5 ns, so its bench, gate
  simulation, coverage, mutant and planted fault checks are open at both
  levels. The project's simulator passes that run at 7.5 ns on the RTL and on
  both netlists. This holds for release 1.3 and again for release 1.4
  (runs/closure_1_3.rst, runs/closure_1_4.rst).
- No testbench run depends on the ``~wen`` and ``~request_wen`` terms of the
  view SRAMs' skip condition (release 1.4), because writes always go to the
  loading half. Only the equivalence proofs cover them.

- Electromigration of signal and clock nets. The supply grid's current
  density was judged at the workload's average current against the LEF's
  average DC limits (see `Supply currents and current density`_), but the
  kit's LEF gives no RMS or peak limit, and no run judged signal or clock
  nets. The current at 1.32 V is scaled from the 1.20 V solve, not solved.
- Dynamic IR drop. Only the static drop at the workload's average power was
  measured, with each level's pins held ideal (see `IR drop`_).
- Crosstalk and signal integrity. Timing reads the extracted coupling
  capacitance as capacitance to ground, and no crosstalk delay or noise
  analysis was run.
- Metal density. No metal fill was inserted, and the design rule runs did not
  check density. Fill over the block and its density check are left to the
  SoC.
- Design rules inside the macros and across their edges. The top's design rule
  run (r32) reads each partition and the kit's SRAMs as black boxes, and each
  partition's run (r31) reads its four SRAMs the same way. The SRAMs were
  therefore checked by no run, and neither were the top's shapes against the
  partitions' own shapes near their edges. The delivered GDS contains the
  partitions and the SRAMs in full.
- Antenna across the partition boundary. The antenna check is
  ``check_antennas`` on the routed wires of each level, and it passed at both.
  At the top it sees of a partition only what the partition's abstract states,
  so the metal on both sides of a partition pin is not added up, which is a
  known gap of OpenROAD abstracts. Every partition input has a diode inside,
  which bounds the exposure.
- Layout versus schematic inside the macros. The top's run reads the
  partitions and the SRAMs as black boxes and compares them at their edges.
  Each partition passed its own comparison (r31) with its SRAMs as black boxes,
  so the inside of the kit's SRAMs was not compared.
- Timing across the partition boundary. The sign-off times the top with the
  partition's Liberty views. The project's flat timing check, which times the
  paths between the top and the partitions on both netlists and extractions,
  passed on this layout with at least 1.33 ns of setup and 0.16 ns of hold
  slack (run r32), and at 7.5 ns with at least 0.83 ns of setup and the same
  hold.
