First placement of both levels
==============================

Runs r01 and r02 placed the full-size netlists for the first time, with scan
flip-flops, clock gates, the power grid and port buffers in, at the slow corner
with ideal clocks.

.. code-block:: text

   bp_partition  func worst slack +0.528 ns  shift +18.2 ns  TNS 0
   rata_bp       func worst slack +0.160 ns  shift +17.8 ns  TNS 0
   check_floorplan: ok   utilisation 63.6% of 414373 um2 lies within 59% to 65%

The partition's worst path was ``psum_in_data`` into lane 0's 32-bit add, which
is the hop budget at work. The top's worst path was a band bank's read data
into its capture register, where repair had put two buffers between the
macro's pin and the register.

The partition came out 876.00 by 1,205.82 um rather than the planned 860 by
1,420, because it holds 13,573 cells instead of the 21,000 the plan assumed.
Its width is the SRAM (784.48 um), the halo, the 76.8 um side strip and the
margins; its height is four SRAMs and two logic rows of 215.46 um sized for
63%. The top then measured 3,773.76 by 1,632.96 um, 2.31 to 1, at 62.1%.

.. list-table::
   :header-rows: 1

   * - Level
     - Size (um)
     - Cells
     - Cell area (um2)
     - Utilisation
   * - partition
     - 876.00 x 1,205.82
     - 13,573
     - 263,487
     - 63.6%
   * - top
     - 3,773.76 x 1,632.96
     - 28,048
     - 551,042
     - 62.1%

Nothing was left unchecked at this stage except routing, which came next.
