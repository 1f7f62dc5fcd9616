Via resistance in the flow's extraction
=======================================

Sign-off read the top's worst hold slack as +0.033 ns, in mode ``shift`` at
the fast corner, on a path from an APB register into a core register. The
flow's own timing read the same path on the same layout as +0.193 ns. Timing
the flow's netlist with sign-off's extraction gave +0.000 ns, so the gap lies
in the extraction and not in the constraints.

The layout platform's RC settings, which every stage sources for its wire
estimates, set the cut layers to a tenth of the technology LEF's resistance
(2 ohm a cut on Via1 to Via4 against 20, 0.4 and 0.22 ohm on TopVia1 and
TopVia2 against 4.0 and 2.2). The flow's extraction then reads those values
from the database, while sign-off puts the LEF's values back before it
extracts. The trunk nets of the core clock tree carry many vias:

.. code-block:: text

   net                 flow C (pF)   flow R (ohm)   sign-off C (pF)   sign-off R (ohm)
   clknet_0_clk        0.130         615            0.130             1,086
   clknet_1_0_0_clk    0.131         546            0.131               907
   clknet_5_0_0_clk    0.067         282            0.067               625

With the LEF's values, the core tree's registers arrive about 0.17 ns later at
both corners, and the APB tree, a buffer chain with short nets, is almost
unchanged. Because both clock ports carry one tester clock in mode ``shift``,
every path from the APB tree into the core tree loses that much hold margin.

Run r22 put the LEF's via resistance into the extraction of the ECO, the
final views and the figures, and left the earlier stages as they were. It ran
at commit 0d96724 with ``via_resistance.patch`` applied, which is kept beside
this record and was not merged. Before
repair, the ECO read shift hold at -0.294 ns, against -0.028 ns in run r21.

.. list-table::
   :header-rows: 1

   * - Run
     - Extraction
     - ECO cells
     - Hold buffers
     - Top setup, hold (ns)
     - ``clk`` insertion, slow (ns)
   * - r21
     - platform's vias
     - 826
     - 804, 1.03% of cell area
     - +0.494, +0.096
     - 2.178
   * - r22
     - LEF's vias from the ECO on
     - 1,439
     - 1,412, 1.82% of cell area
     - +0.188, +0.082
     - 2.687

The figures are the flow's own, from each run's figures step. The ECO
rerouted the clock trunks around its new buffers, and the core tree's mean
insertion delay rose over the 2.67 ns bar of the target check. The hold
buffers came close to their 2% bar. Run r22 was not kept and was not signed
off.

The APB tree's delay chain is sized at the clock tree stage on wire estimates,
and it ends 0.17 ns early only once the vias are extracted as sign-off does.
The first change is therefore to give every stage the LEF's via resistance,
so that the chain is sized against the core tree that sign-off sees, and to
size the chain's gap again. That change moves the whole layout from placement
on and was not made for this release. The signed-off layout keeps the
platform's values, and its sign-off margins are given in the closure record
(``closure.rst``).
