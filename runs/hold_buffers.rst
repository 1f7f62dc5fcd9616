Hold buffers at the top
=======================

Run r13 rebuilt the top after the cosine table's input registers were made to
take APB data only with an issued access (a fault that the sign-off crossing
check found). Timing held, but the hold buffers rose above the
specification's 2% of cell area:

.. code-block:: text

   hold_buffers: 1736 hold buffers, 13200 um2
   hold_buffers: FAIL: hold buffers take 2.138% of the cell area, limit 2%

Following each hold buffer chain to its end shows where they sit: 103 of the
128 projection data registers, 50 pixel data outputs, 32 APB read data
outputs, and about 90 APB crossing registers that mode ``shift`` times as one
clock. The stream ports have a minimum input delay of 0 against the mean clock
arrival, and the top's tree is 2.5 ns deep so that it ends level with the
partitions' own 1.4 ns. With 5% derates the early and late arrivals of that
tree differ by about 0.25 ns, so every stream bit needs about 0.3 ns of hold,
four or five buffers.

Run r14 repaired hold after the tree with 0.05 ns in hand instead of 0.1 ns.
Routing then needed more repair, not less, and the share rose to 2.79%, so the
margin went back to 0.1 ns, which rebuilt r13 exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Share of cell area
   * - r10
     - 1,871
     - 1.933% (older RTL)
   * - r12
     - 1,533
     - 1.884% (older RTL)
   * - r13
     - 1,736
     - 2.138%
   * - r14
     - 2,207
     - 2.786%

The diagnosis above holds for the projection data registers only. The miss
stood in ``signoff/pending`` until runs r15 to r17 found the main cause in the
flow rather than in the ports: hold was repaired on wire estimates that
put the core clock tree later than extraction does (record ``hold_repair.rst``).
