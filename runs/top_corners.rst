Top-level timing at the sign-off corners
========================================

Run r08 routed the top cleanly (+0.22 ns setup, +0.09 ns hold, 0 markers) but
the sign-off command's timing and antenna checks disagreed with the flow.

Antenna: sign-off flagged ``u_part3/psum_in_valid`` at a ratio of 276.8 against
the limit of 200. The router's own check counted the partition abstract's gate
area only from Metal5 up. Every partition input now has its own diode inside
the partition, which the abstract states, and both checks report 0.

RC corners: the flow extracted nominal parasitics, while sign-off scales the
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
flow read +0.35 ns where sign-off read -0.29 ns. The flow's routed timing, the
clock reports and the partition's views now use the same scaling.

Run r09 tried holding each partition's load registers in a placement box
beside its pins. Synthesis shares logic between the copies, that logic landed
in the middle of the strip, and the path looped back, so sign-off failed by
-0.29 ns and the crossing check failed. The boxes were dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slow (ns)
     - Hold fast, func (ns)
     - Hold fast, shift (ns)
     - Markers
   * - r08
     - +0.22
     - +0.09
     - +0.03
     - 0
   * - r10, top
     - +0.147
     - +0.071
     - +0.020
     - 0
   * - r11, partition
     - +0.379
     - +0.087
     - +0.087
     - 0

The sign-off command's layout and timing groups on r10 and r11 passed every
item they ran, with setup +0.351 ns and hold +0.118 ns at the top, and setup
+0.527 ns and hold +0.103 ns in the partition. The top's power and IR checks
need the partition's own whole run first. Shift-mode hold at the top has only
20 ps of margin in the flow.
