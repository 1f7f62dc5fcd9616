Channel width
=============

The project's target script measured the channel between ``u_part0`` and
``u_part1`` at 40.32 um on run r11, against the specification's 40 um at most.
The floorplan script placed each partition at ``70 + n x (876 + 40)`` um from
the core edge and rounded each position up to the 0.48 um site grid, so one
gap grew by 0.32 um and the other two shrank to 39.84 um.

The partitions now step by a whole number of sites no longer than a partition
and its gap (915.84 um), so every channel is 39.84 um. Run r12 rebuilt the top
from its floorplan:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - setup, slow (ns)
     - +0.147
     - +0.096
   * - hold, fast, func (ns)
     - +0.071
     - +0.098
   * - hold, fast, shift (ns)
     - +0.020
     - +0.067
   * - overflow (tracks / edges short)
     - 514 / 0
     - 663 / 0
   * - router markers
     - 0
     - 0
   * - hold buffers, share of cell area
     - 1.933%
     - 1.884%
   * - mean clock insertion, slow (ns)
     - 2.194
     - 2.514

The mean insertion delay of ``clk`` rose by 0.32 ns. The project's bar for it
is a third of the period (2.67 ns), because the top's tree must end level with
the partitions' own 1.4 ns.
