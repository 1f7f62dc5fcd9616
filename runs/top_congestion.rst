Top-level congestion
====================

Run r04 was the top's first global route. It failed with 19,653 tracks of
overflow and 580 gcell edges short, almost all horizontal, between x = 1.2 and
2.6 mm. The router reported 1,519 nets crossing a cut that had 1,422 tracks.

The congestion map and a count of the nets across vertical cuts showed the
cause. The band banks take 191 um of the 420 um strip along its north edge,
and the cosine table stood below bank 2 and took another 119 um, which left
about 106 um of strip where Metal3 was usable. 777 nets had to cross there: 279
of the load bus, 147 of the band store, 107 of the resampler, 59 of the table,
37 of the index broadcast and 148 others. The table's data goes west, to the
register port and the index generator, so it had no reason to stand in the
middle.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks / edges short)
     - Detailed route
   * - r04
     - plan's floorplan
     - 19,653 / 580
     - not run
   * - r05
     - table moved into the bank row
     - 11,467 / 0
     - not run
   * - r06
     - table at the west end above ``u_part0``, no pins on TopMetal1
     - 11,826 / 0
     - 0 markers
   * - r07
     - Metal3 derated to 70% of its tracks at the top only
     - 715 / 0
     - 0 markers

Pins on TopMetal1 had caused spacing faults against the supply straps
(``apb_pwdata[4]`` against a VDD strap), so no pin uses that layer now. A
strip of 420 um was the lowest with no short edge. The netlist then grew by
32,000 um2, so the strip is 434.70 um to stay at 62%.

With the table moved the cuts at x = 1.4, 2.0 and 2.6 mm carry 626, 623 and 725
nets. The load bus is 199 to 274 of them, two 139-net copies for ``u_part2``
and ``u_part3``. A shared 128-bit load bus in the RTL would cut that to about
140 at every cut; it was not needed to route.
