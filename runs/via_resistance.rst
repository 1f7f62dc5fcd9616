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
Run r25 therefore gave every stage the LEF's via resistance, in the database
and in the wire estimates, with the extraction of run r22 and the chain's gap
unchanged (``via_resistance_stages.patch`` on commit 8a07abd). Both levels were
laid out again from synthesis. Sign-off's slack check alone
(``signoff run --only slack``) was run on both, and no other check.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Hold buffers
     - Flow setup, hold (ns)
     - Sign-off setup, hold (ns)
   * - partition
     - r23 (released)
     - 55, 0.15%
     - +0.322, +0.099
     - +0.486, +0.120
   * - partition
     - r25
     - 96, 0.26%
     - +0.308, +0.083
     - +0.498, +0.105
   * - top
     - r24 (released)
     - 804, 1.03%
     - +0.494, +0.096
     - +0.624, +0.033
   * - top
     - r25
     - 1,207, 1.50%
     - +0.238, +0.105
     - +0.326, +0.130

With the LEF's vias in every stage, the flow's hold at the top lies within
0.03 ns of sign-off's, against 0.16 ns before, and sign-off's hold margin at
the top rises from +0.033 to +0.130 ns. The top's setup margin falls from
+0.624 to +0.326 ns, and its hold buffers rise to 1.50% of the cell area. The
core tree's mean insertion delay is 2.357 ns at the slow corner, under its
2.67 ns bar. This is the first change for a next version. It was not made for
release 1.0, whose layout was already signed off, and run r25 has had no
whole sign-off run.

The layout of release 1.0 keeps the platform's values, and its sign-off margins
are given in the closure record (``closure.rst``).

Commit d6724b7 took over the change of ``via_resistance_stages.patch`` as
plain ``set_layer_rc`` lines in ``flow/wire_rc.tcl``, which every stage reads,
and corrected the routing layers' estimates with it (``wire_rc.rst``). Both
patches stay here as the record of runs r22 and r25.
