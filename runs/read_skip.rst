View reads skipped when the word is held: the ECO of release 1.4
================================================================

Each view SRAM is read on every cycle in which its pair has work, but its word
changes on only about a quarter of those cycles. Release 1.4 holds back a read
whose word the macro already holds: each view SRAM wrapper gains the register
``request_skip`` and drives ``A_MEN = request_men & ~request_skip &
~test_mode`` (specification, section "Held view reads"). The change is a
functional ECO on the routed 1.2 partition. The top's routed database of
release 1.2 is not edited, and its configurations read the new partition's
views and GDS.

The RTL and testbench change is ``eco/read_skip.patch``, which ``make
skip-rtl`` applies after ``eco/sram_idle.patch`` to a copy in
``build/read_skip``. The skip is a parameter of ``bp_sram_512x64``, off by
default and set only in ``bp_view_store``, so the band banks and the cosine
table build as in release 1.2. The layouts are built in
``build/bp_partition_read_skip`` and ``build/rata_bp_read_skip``. The
figures below come from the sign-off runs of the clean build of release 1.4
(``runs/closure_1_4.rst``).

The ECO stage
-------------

``flow/read_skip.tcl`` runs on the partition's ``7_sram_idle.odb`` of release
1.2, the last routed database before fill, and writes it out as
``start.def`` for sign-off's frozen check. For each macro of the view SRAM
master it takes the 1.2 enable gate that drives ``A_MEN`` and the registers
behind ``A_MEN``, ``A_WEN`` and ``A_ADDR``, through repair buffers where there
are any, and checks that they are the wrapper's ``request_*`` registers. The
stage then adds, for each view SRAM:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
     - Placed at
   * - 9 x ``sg13g2_xor2_1``
     - ``addr[i] ^ request_addr[i]``, from the D and Q nets of each address
       register
     - the address register
   * - 3 x ``sg13g2_nor3_1``, ``sg13g2_nand3_1``
     - address equal
     - the mean of the request registers
   * - ``sg13g2_nor2_1``, ``sg13g2_nand3_1``
     - ``~wen & ~request_wen``, with ``men`` and ``request_men``
     - the mean of the request registers
   * - ``sg13g2_nor2_1``
     - next value of ``request_skip``
     - the mean of the request registers
   * - ``sg13g2_sdfrbpq_1``
     - ``request_skip``, with the clock, scan enable and reset tie of
       ``request_men``, just ahead of it in its scan chain
     - ``request_men``
   * - ``sg13g2_nor2b_1``
     - ``A_MEN`` = the 1.2 enable and not ``request_skip``
     - the 1.2 enable gate

The cells are legalised with every cell of the start locked, which moved none
of them, and only the touched nets lose their wires and are routed again,
incrementally. The stage then extracts, times both modes at both corners and
checks slew, capacitance and fanout, and it exits with an error on any miss.
There was nothing to repair: 0 router violations, 0 antenna violations, 0
slew, capacitance or fanout violations, and no slack below zero. The stage
takes about five minutes on eight threads. The fill, GDS, figures and view
stages then run unchanged on the result.

Each new register takes the leaf clock net of its wrapper's ``request_men``,
so the clock tree keeps its cells and places and gains four sinks, which the
configurations list under ``frozen.except``. The partition's chains grow by
one flip-flop each where a view SRAM's ``request_men`` stands, and the scan
shift simulation passes through every chain with the new lengths.

Nets rerouted and the frozen check
----------------------------------

The stage added 72 cells and rerouted 184 nets: the 172 touched ones (the new
nets, the address, enable and request nets of the four wrappers, their four
leaf clocks, scan enables and reset ties) and 12 neighbours whose wires the
router moved, among them one clock trunk and one more leaf net. Sign-off's
frozen check counts the same:

.. code-block:: text

   bp_partition_read_skip  PASS  frozen  7 of 7 items passed
       ports, pins, pin_order, outline, clock_tree, placement: 0 changes
       note: clock_tree: frozen.except allows 4 changes
   figures: cells_added=72 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=184
   rata_bp_read_skip       PASS  frozen  7 of 7 items passed
       ports, netlist, pins, pin_order, outline, clock_tree, placement: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The partition's configurations bound the cells added to 72 to 76 and the nets
rerouted to 200. The top's bound both to 0. Its start is r32's routed
database before fill, written out by ``flow/start_def.tcl``, because sign-off
refuses a start that equals the final layout, and r32's final layout is the
top's own.

Timing
------

``scripts/compare_slack.py`` reads sign-off's worst slack of each mode, corner
and check of the 1.2 layouts (release 1.3's build) against 1.4's. No figure
moved by more than 10 ps at either grade or level:

.. code-block:: text

   level      grade  side   mode   corner             1.3       1.4    change
   partition  125    setup  func   slow_1p08V_125C   0.6547    0.6546  -0.0001
   partition  125    setup  func   typ_1p20V_25C     1.7290    1.7293  +0.0003
   partition  125    hold   func   fast_1p32V_m40C   0.0951    0.0951  -0.0000
   partition  133    setup  func   slow_1p08V_125C   0.1731    0.1718  -0.0013
   partition  133    setup  func   typ_1p20V_25C     1.3828    1.3734  -0.0094
   partition  133    hold   func   fast_1p32V_m40C   0.0951    0.0951  -0.0000
   top        125    setup  func   slow_1p08V_125C   0.6124    0.6124  +0.0000
   top        125    hold   func   fast_1p32V_m40C   0.1265    0.1265  +0.0000
   top        133    setup  func   slow_1p08V_125C   0.1124    0.1124  +0.0000
   top        133    hold   func   fast_1p32V_m40C   0.1265    0.1265  +0.0000
   compare_slack: 0 items moved by more than 0.01 ns   (each of the four pairs)

Mode ``shift`` moved by 0.1 ps at most. The largest move, -9.4 ps at the
typical corner at 7.5 ns, is on the partition's load input (``ld_valid`` to
``u_store.odd_stage[65]``). Its budget counts from the register nearest the
partition's mean clock arrival, and the four new clock sinks moved that mean
enough to change the reference from ``g_lane[3].u_lane.value[21]`` to
``g_lane[3].u_lane.low_product[18]`` (sign-off's ``effective.sdc``). The top
moved by less than 0.05 ps, because its layout and the partition's clock and
port views are unchanged to that precision.

``scripts/eco_paths.py`` reads sign-off's endpoint slack of the new paths from
each partition run. The full-cycle path into ``request_skip`` starts at a
lane's tag register (``tag_select``), which picks the pair's index through the
address multiplexer, and runs through the compare. The half-cycle path into
``A_MEN`` starts at ``request_men`` or ``request_skip``. Mode ``shift`` holds
``test_mode`` at 1, so ``A_MEN`` is a constant there and has no check.

.. list-table::
   :header-rows: 1

   * - Path, worst of four
     - Setup, slow, 8 ns (ns)
     - Setup, slow, 7.5 ns (ns)
     - Hold, fast (ns)
   * - into ``request_skip`` (D)
     - +1.030
     - +0.530
     - +0.262
   * - into ``A_MEN``
     - +2.283
     - +2.033
     - +3.928 at 8 ns, +3.678 at 7.5 ns

Neither path limits a grade. The partition's worst path is still the view
store read behind its chain input budget (+0.6546 ns at 8 ns, +0.1718 ns at
7.5 ns), and the top's the band bank read.

Power
-----

Sign-off's workload power at the typical corner (``workload`` run of the
testbench, band 32):

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Total, 1.3 (mW)
     - Total, 1.4 (mW)
     - SRAM macros, 1.3 / 1.4 (mW)
     - Clock, 1.3 / 1.4 (mW)
     - Logic, 1.3 / 1.4 (mW)
   * - partition, 125 MHz
     - 49.78
     - 30.82
     - 29.04 / 10.02
     - 4.46 / 4.46
     - 16.28 / 16.34
   * - partition, 133 MHz
     - 52.60
     - 32.58
     - 30.64 / 10.56
     - 4.73 / 4.73
     - 17.23 / 17.29
   * - block, 125 MHz
     - 261.12
     - 185.28
     - 134.40 / 58.32
     - 26.60 / 26.62
     - 100.12 / 100.34
   * - block, 133 MHz
     - 276.19
     - 196.10
     - 141.81 / 61.47
     - 28.27 / 28.29
     - 106.11 / 106.34

Logic is the sequential and combinational power of the standard cells, with
leakage (under 0.01 mW a level). The block's rows count each partition with
its own run and the top's own cells and SRAMs (62.00 mW at 125 MHz and
65.78 mW at 133 MHz, unchanged). The partition's logic rose by 0.06 mW with
the 72 new cells. The static drop of the partition is unchanged (0.110% and
0.117% of ``VDD``), because its worst point is a leaf clock buffer among the
lanes, and the top's own grid fell from 0.151% to 0.125% at 125 MHz and from
0.159% to 0.132% at 133 MHz.

The share of reads skipped comes from ``make check-read-count``, which runs the
workload on the routed netlists of both levels and counts, at each falling
edge of ``clk``, the reads that each view SRAM's request registers ask for
and those that reach its pins. The 1.2 netlists are its bad input and skip
none. On the 1.4 netlists each view SRAM issues 19,473 to 19,492 of its 65,728
reads at 8 ns (311,697 of 1,051,648 in all, 70.4% skipped) and 311,071 in all
at 7.5 ns (70.4%).

Equivalence and tests
---------------------

The project's proof of the ECO partition netlist against the 1.4 RTL, with
``test_mode`` free and ``scan_en`` at 0, gives EQUIVALENT. The same job on the
1.2 partition netlist must first give NOT-EQUIVALENT, and does. The checker
stops at its first difference, ``u_store.g_pair[0].u_even.u_macro.A_MEN``,
and its diagnosis names one of the four enables
(``u_store.g_pair[1].u_even.u_macro.A_MEN``) with the 1.2 enable gate as the
suspect. It does not list all four, so that the 1.2 netlist differs at exactly
the four view SRAM enables and nowhere else is not shown by the checker.
A later proof that cuts the four enables in both designs shows it
(``runs/grid_current.rst``, section "The four view SRAM enables"). The
top's proof of r32's netlist against the 1.4 RTL gives EQUIVALENT, and the
top's final DEF is r32's byte for byte (``make check-start``).

The locked testbench passes all twelve runs at 8 ns in sign-off and in the
project's simulator at 7.5 ns. Its pixels are those of release 1.2, so
skipping changes no result. Three planted faults each fail the bench in both
partition and top configurations: the compare without the buffer-half bit
(``skip_compare_without_half``), the condition without ``request_men``
(``skip_without_request_men``), and the cosine table's gate of release 1.2
(``cosine_gate_removed``). Writes always go to the loading half, so no run
depends on the ``~wen`` and ``~request_wen`` terms; only the equivalence proofs
cover them.

What was not checked
--------------------

- The 133 MHz configurations are open on sign-off's simulator, which loses the
  falling edge of ``clk`` at 992,377.5 ns in ``core_reset`` at 7.5 ns, as in
  release 1.3. ``scripts/clock_edge_probe.py`` shows it again on the 1.4 RTL.
- Coverage and mutants were not run at 7.5 ns.
- The checker does not show that the 1.2 netlist differs only at the four
  enables.
- Electromigration, dynamic IR drop, crosstalk and metal density remain
  unchecked, as does capture with ``test_mode`` at 1.
