Partition route and first sign-off
==================================

Run r03 took the placed partition through the clock tree, global and detailed
routing, fill and the GDS merge. The router left no marker and no antenna, and
the timing held:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Hold buffers
     - Skew slow / fast (ns)
   * - clock tree
     - +0.436
     - +0.101
     - 14,034
     - 79
     - 0.124 / 0.110
   * - global route
     - +0.447
     - +0.082
     - 14,109
     - 84
     - 0.229 / 0.139
   * - final
     - +0.401
     - +0.084
     - 14,133
     - 84
     - 0.208 / 0.078

The first whole sign-off run on this layout failed ``electrical``, because
``scan_in[0]`` and ``scan_out[0..3]`` had no port buffer: scan stitching ran
after the port buffers were inserted. The stitching step now puts every chain
end behind a buffer of its own and stops with an error otherwise, which was
seen to fail on a copy that skipped the buffers.

A later whole run on the same flow, before the antenna and RC-corner fixes of
the top-level work, passed every check except ``record``, which needs
``runs/signoff.csv``.
