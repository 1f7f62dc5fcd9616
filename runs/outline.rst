Outline ratio
=============

Up to run r17 the outline was 3,773.76 by 1,648.08 um, 2.29:1. The measured
cells fix the area at 63% and 62% utilisation, about 6.2 mm2, so a 2:1 outline
of that area is about 3.52 mm wide. The width is four partitions, three 40 um
channels and two end margins. Each partition was one flat SRAM (784.48 um), its
halo and core margins, and a 76.8 um side strip, and each end margin was 70 um.

The side strip carries the north pins and the vertical nets between the logic
rows. The partition has 186 north pins, which need at least 44.6 um of edge on
Metal2 and Metal4 at the 0.48 um pitch. The end margins carry only the 36 chain
nets between the strip and the end partitions. Two layouts were built in a
separate work tree, each through the ECO stage at both levels, with the logic
rows and the top's strip resized so that the utilisation stayed at the targets.

.. list-table::
   :header-rows: 1

   * - Run
     - Side strip, end margins (um)
     - Partition (um)
     - Outline (um)
     - Ratio, area
     - Result
   * - r17
     - 76.8, 70
     - 876.00 x 1,205.82
     - 3,773.76 x 1,648.08
     - 2.29:1, 6.22 mm2
     - routed clean
   * - r18
     - 60, 40
     - 859.20 x 1,236.06
     - 3,646.56 x 1,693.44
     - 2.15:1, 6.18 mm2
     - routed clean, partition setup +0.145 ns
   * - r19
     - 50, 25
     - 849.12 x 1,251.18
     - 3,576.48 x 1,716.12
     - 2.08:1, 6.14 mm2
     - routed clean, partition setup +0.320 ns

Run r19 is within the 5% that the target check allows, and its settings were
taken over in commit 34ad692, with the repair margins of the hold repair
record, as run r20. Global routing of the partition now reads its tightest
area at the north end of the side strip, next to the pins:

.. code-block:: text

   [INFO GRT-9011] Tightest area (763.2, 1180.8) (792.0, 1209.6) um: 123% of what detailed routing can fill; 0.5% of the die is above 100%.
   [INFO GRT-9010] 1141 gcell edges exceed the adjusted capacity by 3332 tracks; all have free tracks.

Detailed routing closed it without violations in 8 s, but the strip has
little room left. A narrower strip would not hold the north pins, so the ratio
cannot come much closer to 2:1 with the plan's pin sides. The figures of r18
and r19 come from the flow's reports. Neither run went through sign-off.
