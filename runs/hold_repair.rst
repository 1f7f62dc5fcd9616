Hold repair at the top
======================

After run r13 the top's hold buffers took 2.14% of its cell area. Timing the
routed layout one corner at a time, as sign-off does, showed that most of them
were not needed. The 25 APB read data outputs carried 8 to 14 buffers each and
still had 0.94 ns of hold slack at the fast corner, and the cosine table's data
registers had 0.79 ns. Only the projection data registers and the APB request
registers were near zero.

Two faults in the flow caused this. First, the constraints were read before
any wires were known. The port budgets count from the register nearest the
mean clock arrival, picked as the constraints are read, and that pick moved
once wires were added. Run r15 read the constraints again after each stage's
estimate or extraction. The pick then matched sign-off's, but the buffer count
rose, which ruled this out as the main cause.

Second, the wire estimates misjudge the two clock trees by different amounts.
At global route the same output path read as follows at the fast corner in
mode ``shift``, where both clock ports carry one tester clock:

.. code-block:: text

   0.090    1.713 ^ clkbuf_leaf_493_clk/X (sg13g2_buf_2)
   0.000    1.713 ^ u_resample.u_walk...value_out[3]$_DFF_P_/CLK
   ...
           -0.169   slack (VIOLATED)

Extraction puts the same core tree's registers at about 1.1 ns, while the APB
tree, a chain of delay buffers ahead of a small tree, comes out almost the same
in both. Hold repair on estimates therefore padded every path between the two
trees. Run r16 repaired hold only in the ECO stage, on extracted wires, with
0.05 ns in hand. The routed design before that repair missed hold by only
0.047 ns.

Run r16 left the APB tree's mean insertion delay at 2.672 ns, over the 2.67 ns
bar, because routing adds about 0.16 ns to its chain of 22 buffers and 0.04 ns
to the core tree. Run r17 stops the chain 0.15 ns short of the core tree on
placement estimates, and both trees then end within 0.05 ns of each other.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Share of cell area
     - Setup, hold after ECO (ns)
   * - r13
     - repair after the tree and at global route
     - 1,736
     - 2.14%
     - +0.345, +0.080
   * - r15
     - constraints read again on each stage's wires
     - 1,827
     - 2.29%
     - +0.310, +0.087
   * - r16
     - hold repaired on extracted wires only
     - 659
     - 0.82%
     - +0.402, +0.098
   * - r17
     - APB delay chain stopped 0.15 ns short
     - 530
     - 0.67%
     - +0.283, +0.070

A whole sign-off run on r17 was not valid, because the top's run started
before the partition's had written its report, so the checks that read the
partition's report could not run. Its electrical check found two slews just
over their limits, ``u_part1/test_mode`` at 2.500 ns against 2.478 ns and
``rebuffer3016/A`` at 2.509 ns against 2.507 ns, where the flow's own
extraction had them inside. From run r20 on, the repairs of slew and load keep
20% in hand.

The whole sign-off run on r20 then failed on one item:

.. code-block:: text

   fail output_hold/shift/fast_1p32V_m40C: -0.011506 ns (at least 0), u_apb_regs.u_slave.apb_prdata[5]$_DFF_PP0_/Q to apb_prdata[5]; 20 of 109 endpoints miss, by 0.1121 ns in all

The ECO had read the same path at +0.07 ns. With both corners loaded, the
port budgets count from the register nearest the mean arrival at both corners
at once, while sign-off times each corner in a session of its own and picks
the register nearest the mean at that corner. A session of the fast corner
alone read +0.027 ns on the flow's extraction, and sign-off's own extraction
took another 0.04 ns. Run r21 defines the fast scenes first, reads the
constraints there, and adds the slow scenes after. A trial with 0.05 ns in
hand left 0.63% of hold buffers, one with 0.08 ns left 1.03%, and the top kept
0.08 ns. Sign-off's timing check alone then passed on r21 with +0.033 ns of
hold and +0.624 ns of setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Share of cell area
     - Setup, hold after ECO (ns)
   * - r20
     - new floorplan, 20% slew and load margins
     - 772
     - 0.95%
     - +0.494, +0.070
   * - r21
     - reference picked at the fast corner, 0.08 ns in hand
     - 804
     - 1.03%
     - +0.494, +0.096

The figures in this record come from the flow's reports (``7_eco.log`` and
``8_final_figures.txt``) unless they are quoted from sign-off.
