SRAMs idle in test mode: the ECO of release 1.2
================================================

Release 1.1 drives each SRAM macro's ``A_MEN`` and ``A_WEN`` straight from
scan flip-flops, so every shift clock and capture pulse of a scan test can
start an access at whatever the chains hold. The cosine table is lost after a
scan test, and all 21 macros draw access current on every shift clock.
Release 1.2 gates the memory enable in both SRAM wrappers,
``A_MEN = request_men & ~test_mode``, as a functional ECO on the routed 1.1
layouts of both levels. ``test_mode`` is already a port of both levels and
reaches every lane's clock gate, so no port, pin, chain or clock changes, and
both timing modes hold it by case analysis, so the gate adds no timed path.

The RTL, testbench and flow of release 1.1 are unchanged, and the clean build
of commit a4a6d8c rebuilt both 1.1 layouts with the final DEF checksums of runs
r29 and r30 (``make check-start``, ``runs/start_1_1.md5``). The RTL and
testbench change is ``eco/sram_idle.patch``, which ``make eco-rtl`` applies to
a copy in ``build/sram_idle``. Run r31 is the partition's ECO and r32 the
top's, both built and signed off in that build.

The ECO stage
-------------

``flow/sram_idle.tcl`` runs on each level's ``7_eco.odb``, the last routed
database before fill, and writes it out as ``start.def`` for sign-off's frozen
check. It finds every macro whose master is an ``RM_IHPSG13_1P`` SRAM and the
net on its ``A_MEN`` pin, traces ``test_mode`` from its port through the
buffers and inverters of its tree, and takes for each macro the branch with a
pin nearest to ``A_MEN``. The gate is an ``sg13g2_nor2b_1`` on a branch of
true polarity (``Y = ~A & B_N``, with ``A`` on ``test_mode`` and ``B_N`` on
the request), and would be an ``sg13g2_and2_1`` on an inverted branch. It is
placed at the macro edge that holds the pin, and legalised with every cell of
the start locked, which moved none of them. Only the touched nets lose their
wires and are routed again, incrementally. The stage then extracts the wires,
times both modes at both corners and checks slew, capacitance and fanout, and
it would repair only what those reports show. Both levels showed nothing to
repair. The fill, GDS, figures and view stages of release 1.1 then run
unchanged on the result.

The partition changes first and its views are written again, one corner a
session. The partition's LEF is byte-identical to release 1.1's, and the top
changes on its own 1.1 database with the new Liberty views.

Cells added
-----------

From ``reports/sram_idle_gates.txt`` of each level. The distance is from the
pin to the gate's origin.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Gate at (um)
     - From the pin (um)
     - ``test_mode`` branch
   * - partition
     - ``u_store.g_pair[0].u_even``
     - 404.16, 1039.50
     - 27.03
     - ``net1342``
   * - partition
     - ``u_store.g_pair[0].u_odd``
     - 390.72, 824.04
     - 9.35
     - ``net1342``
   * - partition
     - ``u_store.g_pair[1].u_even``
     - 375.84, 419.58
     - 29.81
     - ``net1340``
   * - partition
     - ``u_store.g_pair[1].u_odd``
     - 384.96, 200.34
     - 12.23
     - ``net1339``
   * - top
     - ``u_band_acc.g_bank[0].u_bank``
     - 789.60, 1508.22
     - 19.95
     - ``net3036``
   * - top
     - ``u_band_acc.g_bank[1].u_bank``
     - 1575.36, 1508.22
     - 14.03
     - ``net3036``
   * - top
     - ``u_band_acc.g_bank[2].u_bank``
     - 2369.76, 1508.22
     - 14.03
     - ``net3037``
   * - top
     - ``u_band_acc.g_bank[3].u_bank``
     - 3163.68, 1508.22
     - 14.03
     - ``net3038``
   * - top
     - ``u_index_gen.u_table``
     - 241.44, 1387.26
     - 13.15
     - ``net8596``

The gates of the partition's even SRAMs stand 27 to 30 um from the pin, at
the nearest free sites that the legaliser found with every other cell locked.
At the top, the band banks' gates take the branches that also feed the
partitions' ``test_mode`` pins, and the cosine table's a branch of the
register block.

Nets rerouted and the frozen check
----------------------------------

The stage compares every net's wire before and after routing. In the
partition the router rerouted only the 11 touched nets: three branches of
``test_mode``, the four request nets and the four new enable nets. At the top
it rerouted 62, the 14 touched ones (four ``test_mode`` branches, the four band
banks' enable nets, which repair buffers drive, the cosine table's request
net and five new enable nets) and 48 neighbours whose wires it moved to clear
the new ones, most of them on the projection load bus (``u_proj_in.ld_*``)
and the index broadcast (``u_index_gen.idx_*``) beside the cosine table.
Sign-off's frozen check counts the same:

.. code-block:: text

   bp_partition_sram_idle  PASS  frozen  6 of 6 items passed
       pass ports: 0 changes      pass pins: 0 changes      pass pin_order: 0 changes
       pass outline: 0 changes    pass clock_tree: 0 changes    pass placement: 0 changes
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
   rata_bp_sram_idle       PASS  frozen  6 of 6 items passed
   figures: cells_added=5 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=62

Each configuration bounds the cells added to the ECO's own count plus one,
with the count as the lower bound, and the nets rerouted to the count plus
about a tenth (13 and 70). The fill is not counted as cells added.

Timing before and after
-----------------------

``scripts/compare_slack.py`` reads the sign-off slack of run r29 against
r31 and of r30 against r32. No worst slack of any mode, corner or check
moved by more than 10 ps, and none by more than 0.3 ps:

.. code-block:: text

   side   mode   corner              before     after   change
   setup  func   slow_1p08V_125C     0.6545    0.6547  +0.0002
   setup  func   typ_1p20V_25C       1.7290    1.7290  +0.0000
   setup  func   fast_1p32V_m40C     1.9227    1.9227  +0.0000
   setup  shift  slow_1p08V_125C    18.1995   18.1995  -0.0000
   setup  shift  fast_1p32V_m40C    19.1849   19.1849  -0.0000
   hold   func   slow_1p08V_125C     0.2975    0.2973  -0.0002
   hold   func   fast_1p32V_m40C     0.0951    0.0951  +0.0000
   hold   shift  fast_1p32V_m40C     0.0951    0.0951  +0.0000
   compare_slack: 0 items moved by more than 0.01 ns        (partition)

   setup  func   slow_1p08V_125C     0.6124    0.6124  -0.0000
   setup  func   fast_1p32V_m40C     1.7992    1.7992  -0.0000
   setup  shift  slow_1p08V_125C    17.5671   17.5669  -0.0001
   setup  shift  fast_1p32V_m40C    18.8663   18.8662  -0.0001
   hold   func   slow_1p08V_125C     0.3881    0.3881  -0.0000
   hold   func   fast_1p32V_m40C     0.1265    0.1265  +0.0000
   hold   shift  fast_1p32V_m40C     0.1409    0.1409  +0.0000
   compare_slack: 0 items moved by more than 0.01 ns        (top)

The paths that the gate does lengthen are the memory enables' own, from
``request_men`` to ``A_MEN`` half a cycle later, and none of them is near the
worst. The flow's timer on its own extraction, in the ECO stage's log, reads
their setup slack at the slow corner before and after:

.. list-table::
   :header-rows: 1

   * - Level
     - ``A_MEN`` setup, slow, before (ns)
     - After (ns)
   * - partition, four view SRAMs
     - 2.654 to 2.800
     - 2.556 to 2.716
   * - top, band banks
     - 1.714 to 2.280
     - 1.587 to 2.168
   * - top, cosine table
     - 2.563
     - 2.480

Sign-off times fewer endpoints in mode ``shift``: 10,506 in the partition
against 10,810, and 25,288 at the top against 25,635. The difference is
exactly the SRAMs' input pins, 76 for each 512x64 macro (nine address bits,
64 data bits, ``A_MEN``, ``A_WEN`` and ``A_REN``) and 43 for the 256x32 table:
the macros' setup and hold checks apply only with ``A_MEN`` high, and the
case analysis on ``test_mode`` now holds it low in that mode. Nothing became
unconstrained (sign-off ``constrained`` passes), and mode ``func`` times the
same endpoints as before.

Targets against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - 1.1 (r29, r30)
     - 1.2 (r31, r32)
   * - hold buffers, partition and top
     - 0.22%, 0.93%
     - 0.22%, 0.93% (no buffer added)
   * - ``clk`` and ``apb_pclk`` insertion at the top, slow
     - 2.048 ns, 2.057 ns
     - 2.048 ns, 2.057 ns (tree frozen)
   * - utilisation as placed
     - 62.5%, 62.4%
     - 62.5%, 62.4% (36 um2 and 45 um2 of cells added)
   * - channels between partitions
     - 39.84 um
     - 39.84 um (placement frozen)
   * - static IR drop, partition and top
     - 0.110%, 0.151%
     - 0.110%, 0.151%
   * - outline
     - 3,576.48 x 1,716.12 um, 2.08:1
     - unchanged (outline frozen)
   * - power, workload at typical
     - 49.78 mW, 261.11 mW
     - 49.78 mW, 261.12 mW

Equivalence and tests
---------------------

The equivalence checker proves each ECO netlist equal to the patched RTL
(``make equiv-bp_partition_sram_idle equiv-rata_bp_sram_idle``, both
EQUIVALENT, 25 s together). The partition is compared with ``test_mode`` free,
so its proof covers the gates. In release 1.2 the top was compared from reset
with ``test_mode`` at 0, as in release 1.1, so its five gates were compared as
buffers there. Sign-off's ``equiv`` and ``rtl`` hold ``test_mode`` at 0 at
both levels (the ``[[inserted]]`` table).

From release 1.3 on the top is compared with ``test_mode`` free and ``scan_en``
at 0, as the partition is, and the checker still proves the 1.2 netlist
EQUIVALENT (30 s with four threads):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; the run starts from a reset ...

Each target now first runs the same job on the level's released 1.1 netlist,
which lacks the gates, and passes only on the verdict NOT-EQUIVALENT with exit
status 1. The checker then names exactly the gated enables:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   diagnosis: points that differ, with registers paired by name or behaviour
   (5): u_index_gen.u_table.u_macro.A_MEN,
   u_band_acc.g_bank[0].u_bank.u_macro.A_MEN,
   u_band_acc.g_bank[1].u_bank.u_macro.A_MEN,
   u_band_acc.g_bank[2].u_bank.u_macro.A_MEN and 1 more

At the partition it names the four view store enables. The 1.1 netlists are
still proved equal to the 1.1 RTL with ``test_mode`` free
(``make equiv-rata_bp EQUIV_STAGE=final``, EQUIVALENT).

The gates themselves are shown by two tests. ``make check-retention`` fills all
21 SRAMs of the final netlists, shifts four random loads through the eight
chains with capture pulses between them, leaves test mode with ``scan_en``
first and the clocks stopped under reset, and compares all 10,496 words. On
release 1.1's netlists, its bad input, scan test changes 9,924 words and
leaves 22 unknown, and 28,224 macro clock edges see an unknown enable or
address. On release 1.2's netlists no word changes. The testbench's
``core_reset`` run of release 1.2 writes a second cosine table in test mode and
must reconstruct band 32 with the first. Sign-off plants the fault
``cosine_gate_removed`` (``tests/faults/sram_idle_cos_gate.patch``), which
takes the cosine table's gate out of the patched RTL, and that run then fails
from the first pixel beat, at both levels' configurations.

What was not checked
--------------------

- Until release 1.3 the top's equivalence proof left its five gates to the
  tests above, because ``test_mode`` was held at 0 there. Sign-off's own
  ``equiv`` and ``rtl`` checks still hold it at 0 at both levels.
- The paths from the request registers into the macros are not tested by scan
  patterns in test mode, since the macros are idle. There is still no ATPG.
- Capture at the functional clocks with ``test_mode`` at 1 was not timed, as in
  release 1.1.
