Rata-BP hand-off
================

Rata-BP is handed off as two hard blocks in IHP SG13G2. ``rata_bp`` is the
block that the SoC places, and it contains four instances of the partition
``bp_partition`` (``u_part0`` to ``u_part3``). Each level has a folder of its
own with its layout, netlist, abstract, timing models, parasitics and
constraints. You need only the ``rata_bp`` folder to place and time the block
as a macro. The ``bp_partition`` folder serves flat timing of the top and
checks inside the partition.

This package holds release 1.6.1, whose documents correct those of release 1.6
and whose layouts, netlists and timing views are those of release 1.6, built
by the scripts of commit 1024ac5. They serve both speed grades, 125 MHz and
133 MHz. Only the constraints differ between the grades. The partition is that
of release 1.4. The top is the routed top of release 1.5, whose supply pins
run to the west and east edges of the outline, after a functional ECO that
keeps each reset's registers clear of the other reset's edges. Its GDS merges
the 1.4 partition.

The integration notes (``integration.rst``) and the interface document
(``interface.rst``) come with this README. The integration notes give the
block's outline, pins, supply feed, drop, clocks, port budgets and resets, and
the interface document gives its ports, registers and stream formats.

Contents
--------

``make handoff`` in the project's repository writes this package to
``build/handoff/``, and builds whatever is out of date first. It copies the
three documents under a first line that names their source. The table names
the make target that writes each file, and the database it comes from:
``build/bp_partition_read_skip`` for the partition and
``build/rata_bp_reset_window`` for the top. ``LEVEL`` stands for
``bp_partition`` or ``rata_bp``.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - File
     - Contents
     - Make target
   * - ``LEVEL/LEVEL.gds``
     - final layout with the kit's cells and SRAMs merged in, and at the top
       the partition's layout as well
     - ``skip-part``, ``rwin-top``
   * - ``LEVEL/LEVEL.v``
     - final netlist without fill cells, in which the top instantiates
       ``bp_partition`` as a module it does not define
     - ``skip-part``, ``rwin-top``
   * - ``LEVEL/LEVEL.lef``
     - abstract, with every layer that the level uses blocked over its
       outline, and the supply pins
     - ``skip-part``, ``rwin-top``
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at each corner, each written in a session with that
       corner alone
     - ``skip-part``, ``rwin-top``
   * - ``LEVEL/LEVEL_slow_rc.spef``, ``LEVEL_typ_rc.spef``,
       ``LEVEL_fast_rc.spef``
     - extracted parasitics of each corner
     - ``skip-part``, ``rwin-top``
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - stand-alone constraints of the functional and the scan shift mode,
       125 MHz grade
     - ``handoff``
   * - ``LEVEL/LEVEL_133.func.sdc``, ``LEVEL/LEVEL_133.shift.sdc``
     - the same for the 133 MHz grade
     - ``handoff``
   * - ``scripts/setup_kit.py``
     - writes the restricted cell views from the approved cell list
     - ``handoff``
   * - ``scripts/check_cells.py``
     - rejects any instance outside the approved cell list
     - ``handoff``
   * - ``README.rst``, ``integration.rst``, ``interface.rst``
     - this document, the integration notes and the interface document
     - ``handoff``

Supply pins
-----------

The block's supply pins are its 23 ``VSS`` and 22 ``VDD`` straps on
TopMetal2, 4.00 um wide, which run along x from the west edge of the outline
to the east edge (x 0 to 3,576.48 um). The abstract blocks TopMetal2 over the
whole outline, so your grid can reach them only at their ends. You must feed
both ends of every strap, each with a TopMetal2 strap of your own at least
4.00 um wide, centred on the pin and abutted to its end at the outline.

The drop and current figures of the block assume this feed. The strap
centres, the current at each end, the drop of each level and the current
density with its basis are given in "Integration notes", sections "Power",
"Feeding the block", "IR drop" and "Supply currents and current density".

Corners
-------

The timing models and parasitics follow the kit's three corners. The cell
Liberty files are in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/`` and
the SRAM Liberty files in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell Liberty
     - SRAM Liberty
     - Capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``RM_IHPSG13_1P_*_slow_1p08V_125C.lib``
     - 1.12 times nominal
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - ``RM_IHPSG13_1P_*_typ_1p20V_25C.lib``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``RM_IHPSG13_1P_*_fast_1p32V_m55C.lib``
     - 0.88 times nominal

The three SPEF files of a level are copies of one extraction of the routed
layout with the nominal rules of the OpenROAD flow's IHP SG13G2 platform and
the technology LEF's via resistance, as the sign-off extracts it. Release 1.0
took the platform's via resistance, a tenth of the LEF's, and its files put
the top's core clock tree about 0.17 ns early. Each copy multiplies every
capacitance, to ground and coupling alike, and the total of every net by the
factor of its corner, and keeps the resistances. The
factors give the maximum RC at the slow corner and the minimum RC at the fast
one. Setup is signed off at the slow corner and hold at the fast one.

``bp_partition`` holds the SRAM ``RM_IHPSG13_1P_512x64_c2_bm_bist``.
``rata_bp`` holds that SRAM and ``RM_IHPSG13_1P_256x32_c2_bm_bist``, and its
netlist needs the partition's model ``bp_partition/bp_partition_CORNER.lib``.

Constraints
-----------

Each SDC is the project's working constraint file of that mode, comments
included, with one change. The working files pick the reference of the port
budgets as they are read, with the sign-off command's procedure
``at_mean_arrival``, which finds the register clock pin nearest the mean clock
arrival of the built tree. In the hand-off files that pin is written out as
``-reference_pin``, picked with the slow, typical and fast parasitics loaded
together, so the files read nothing outside the package. The first line of
each file names its source.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Test controls
   * - ``func``, 125 MHz grade
     - ``clk`` at 8.0 ns, and at the top ``apb_pclk`` at 20.0 ns
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``func``, 133 MHz grade
     - ``clk`` at 7.5 ns, and at the top ``apb_pclk`` at 20.0 ns
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``shift``, both grades
     - one 40 ns tester clock ``clk``, at the top on both clock ports
     - ``scan_en`` and ``test_mode`` held at 1

The external delays of the top are the same in ns in both grades, and so are
the partition's in mode ``shift``. The partition's functional budgets of the
133 MHz grade are derived from flat timing at 7.5 ns and differ from the
125 MHz ones ("Integration notes", section "Port budgets"). The two shift files
of a level are written from one working file and are identical.

Every input is driven by the kit cell ``sg13g2_buf_4`` through
``set_driving_cell``, so you must read the cell Liberty of the corner before
either SDC. The files leave the clocks ideal, and you must propagate them
after reading, because the port budgets assume the built tree. The reference
pins are names in the package's netlists, and a netlist changed by an ECO must
keep them. The files are Tcl like the working ones, with each reference held
in a variable and expanded by ``{*}``, so they need a timer that runs Tcl 8.5
or later.

For example, these commands time the top at the slow corner in OpenSTA, run
from the package's folder:

.. code-block:: tcl

   set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
   set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty bp_partition/bp_partition_slow.lib
   read_verilog rata_bp/rata_bp.v
   link_design rata_bp
   read_sdc rata_bp/rata_bp.func.sdc
   set_propagated_clock [all_clocks]
   read_spef rata_bp/rata_bp_slow_rc.spef
   report_checks -path_delay max

To time the top flat, read ``bp_partition/bp_partition.v`` as well and leave
out the partition's model, then read the partition's SPEF once for each
instance with ``read_spef -path u_partN``.

Approved cells
--------------

Both levels use only the cells of the foundry's yield-approved list, and you
can hold the SoC's netlist to the same list. ``setup_kit.py`` writes
restricted copies of the kit's cell Liberty and LEF that hold only those
cells, and ``check_cells.py`` rejects every instance of a netlist that is
neither an approved cell nor a macro named with ``--macro``.
Both need only Python 3. Run them from the package's folder, and write the
restricted views outside it:

.. code-block:: sh

   python3 scripts/setup_kit.py --kit $PDK_ROOT/ihp-sg13g2 --out ../kit_views
   python3 scripts/check_cells.py ../soc_top.v --top soc_top \
       --lib ../kit_views/sg13g2_stdcell_slow_1p08V_125C.lib \
       --macro rata_bp --macro MACRO

Name every hard block and macro of the SoC with its own ``--macro``. The
check prints each offending instance with its cell and exits with status 1.
It reads one file, so a netlist spread over several files must be joined
first. Run on the package's own top netlist, the check passes and ends with
the line below:

.. code-block:: sh

   python3 scripts/check_cells.py rata_bp/rata_bp.v --top rata_bp \
       --lib ../kit_views/sg13g2_stdcell_slow_1p08V_125C.lib \
       --macro RM_IHPSG13_1P_512x64_c2_bm_bist \
       --macro RM_IHPSG13_1P_256x32_c2_bm_bist --macro bp_partition

.. code-block:: text

   check_cells: PASS, 31513 instances under rata_bp in rata_bp/rata_bp.v

Checks
------

The layouts and views of this package passed these checks in the sign-off runs
of release 1.6 at commit 1024ac5. As in releases 1.3 to 1.5, the 133 MHz
grade's sign-off runs are open on testbench items alone. The commands run in
the project's repository, and the files that they name are not in this
package.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Check
     - Command
     - Result
   * - Sign-off, whole runs at both levels, 125 MHz
     - ``signoff run signoff/bp_partition_reset_window.toml``,
       ``signoff run signoff/rata_bp_reset_window.toml``
     - SIGNOFF PASS at both levels, each fed as its parent feeds it
   * - Sign-off, whole runs at both levels, 133 MHz
     - ``signoff run signoff/bp_partition_reset_window_133.toml``,
       ``signoff run signoff/rata_bp_reset_window_133.toml``
     - SIGNOFF OPEN at both levels, with every timing, power, drop, layout,
       frozen and design rule check passing
   * - Hand-off package
     - ``make check-handoff``
     - every file present and none unlisted, the three documents equal to
       their sources, each SDC of both grades read alone without error or
       unresolved object, worst slacks within 10 ps of the working
       constraints, and every clock-to-output, setup and hold arc of each
       view within 30 ps of the routed layout
   * - Approved cells
     - ``make check-cells``
     - no instance outside the approved list in the synthesized and final
       netlists of both levels
   * - Equivalence
     - ``make equiv-bp_partition_read_skip equiv-rata_bp_reset_window``
     - the partition's final netlist proved EQUIVALENT to the RTL of release
       1.4, and the top's to the RTL of release 1.6, after the partition's 1.2
       netlist and the top's 1.5 netlist were first found NOT-EQUIVALENT
   * - Reset window
     - ``make check-reset-window``
     - with each reset 5 ps before the clock edge that takes an access, no
       register that the reset does not clear sees its input change
   * - SRAM retention
     - ``make check-retention``
     - every word of the 21 SRAMs kept through a scan test

``make check-handoff`` reads each hand-off SDC in a fresh session with the
package's netlist and scaled SPEF and the kit's Liberty, at the slow and the
fast corner. It compares the worst setup slack at the slow corner and the
worst hold slack at the fast corner with those of the working constraints on
the same data. It also runs the two scripts from inside the package on both
netlists.

It then compares each timing view with the routed layout that it models.
The clock-to-output time of every output and the setup and hold requirement
of every input, for ``clk`` and, at the top, ``apb_pclk``, are timed once on
an instance of the view and once on the layout, extracted afresh with the
technology LEF's via resistance. Every arc must agree within 0.030 ns at
every corner, so the clock insertion that the views carry is the one that
sign-off sees.
