Reset window of release 1.6
===========================

Each reset synchroniser asserts its output at once, at any phase of its clock.
In release 1.5 three groups of registers sampled signals that a reset they do
not share changes between clock edges, so a reset edge close to their clock
edge could let each bit resolve on its own or go metastable:

- the APB slave's request and holding registers, cleared by the core reset
  alone, loaded by ``launch``, which reads the slave's state and ``pready``,
  cleared at once by the APB reset. An APB reset just before the end of a
  write's setup phase could send the core an access mixed from two;
- the slave's state and response, cleared by the APB reset alone, which read
  ``core_rst_apb_n``, the request and the acknowledge synchroniser, all
  cleared at once by the core reset. A core reset just before the edge could
  complete a lost write with OKAY;
- the cosine table's request registers, which have no reset, and whose
  enables, address and data were steered by ``cos_issue`` and the APB holding
  registers, all cleared at once by the core reset. A core reset in a ``COS``
  write's issue cycle could write a mixed word at a mixed entry.

Zero-delay simulation never shows this, because every register samples the
values from before the edge.

Mend
----

``eco/reset_window.patch`` (specification, section "Clocks, resets and test"):

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``bp_apb_slave``
     - The state and ``ready`` take the APB reset from ``apb_live`` at a clock
       edge, and ``pready`` is ``ready`` gated by the APB reset. The APB side
       reads the core reset and the request through ``core_live`` and
       ``request_held``, and the acknowledge synchroniser has no reset. The
       holding registers take an access at the end of its setup phase, and the
       request rises in a new state ``SLAVE_LAUNCH`` one cycle later, only if
       ``apb_live`` is high.
   * - ``bp_core_regs``
     - ``response_data`` and ``response_error`` have no reset, load once for each
       request, and are held by ``response_held`` until the request falls.
   * - ``bp_index_gen``
     - The table takes a register access through ``port_cos``, ``port_write``,
       ``port_addr`` and ``port_data``, which have no reset and load in the
       first cycle of ``cos_req``. ``cos_issue`` waits for ``cos_req_held``, so
       the port registers never load in the issue cycle. ``table_ready``, off
       the scan chains, keeps a scanned ``port_cos`` from the table in the first
       cycle after test mode.

A first version synchronised the slave's state to the APB reset and launched
the request at the end of the setup phase, as before. The testbench's APB reset
sweep then failed 20 times: after a reset pulse of a few ns the slave completed
the abandoned access's handshake into the next access (``BANDS`` and ``COS``
reads returned zero), and an access that started right after the pulse could be
launched before the slave noticed the reset and again after it. Gating
``pready`` with the APB reset and raising the request one cycle after the
setup phase mended both. A version with a two-stage ``core_live`` failed the
``core_reset`` run, whose write in the first ``apb_pclk`` cycle of test mode
then met ``pslverr``, so ``core_live`` has a single stage like ``apb_live`` and
``request_held``. Each has a whole ``apb_pclk`` cycle to settle before it is
used.

The band banks' and view stores' request registers still sample signals that
the core reset changes. Their words are run data: the view store is loaded
before it is read, and each half word of a band bank is written without its
old value on its band's first segment (``bp_band_acc``, stage 3). This was
read in the RTL, not simulated.

Test
----

``tb/reset_window_tb.sv`` runs each case twice from the same state and clock
phase, with the reset 5 ps before and 5 ps after the edge that takes the access,
and compares the registers that the reset does not clear right after that
edge. ``make check-reset-window`` runs it on the RTL of release 1.5 (the copy
with the patch taken out again), which must fail, and on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5: registers that differ
     - Release 1.6
   * - APB reset in the setup phase of a ``BANDS``, ``CTRL`` and ``COS[200]``
       write
     - ``request``, ``request_address``, ``request_write``, ``request_data`` in
       each
     - all agree
   * - core reset in the setup phase of a ``BANDS`` write
     - ``state`` (1 and 2), ``apb_pready`` (1 and 0), ``apb_pslverr`` (1 and 0)
     - all agree
   * - core reset at the table's capturing edge of a ``COS[17]`` write
     - ``request_men``, ``request_wen`` (0 and 1), ``request_addr`` (00 and 11),
       ``request_din``
     - all agree

Release 1.5 gives 19 errors. In each run the documented outcome holds as well:
``BANDS`` reads its old or new value, the refused write completes with
``pslverr`` and has no effect, and every table entry but ``COS[17]`` keeps its
word. The test does not place a reset one cycle earlier, at ``port_cos``.

Access times
------------

A sweep of 300 clock phases (clk 8 ns, ``apb_pclk`` 20.017 ns) in the project's
simulator, ``apb_pclk`` cycles with the setup phase:

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.5
     - Release 1.6
   * - register, two or more idle cycles before
     - 5 to 6
     - 6 to 7
   * - register, one idle cycle before
     - 6 to 7
     - 6 to 8
   * - register, right after the one before
     - 7 to 8
     - 7 to 9
   * - ``COS`` read or write
     - 7
     - 9
   * - ``COS`` write right after the one before
     - 8 to 9
     - 10 to 11
   * - whole table, back to back
     - 41.2 us
     - 51.5 us
   * - first register access after an APB reset inside one
     - up to 13
     - up to 14
   * - first ``COS`` access after an APB reset inside one
     - up to 15
     - up to 19
   * - access waiting at a core reset, from its assertion
     - 2 to 3
     - 3 to 4
   * - access started in a core reset
     - 2
     - 2

The request's extra cycle and the table's two ``clk`` cycles add one or two
``apb_pclk`` cycles to an access. The sweep is not exhaustive: a phase it
missed can add a cycle.

A second sweep of release 1.6 in the project's simulator (clk 8 ns,
``apb_pclk`` 20.017 ns) measured two cases that the table above leaves out:

- 300 ``COS`` reads and writes at random entries while ``BUSY`` is 1, with one
  to three idle cycles before each, all completed with ``pslverr`` in 6 or 7
  cycles, as 300 ``ID`` reads did in the same conditions. The register block
  refuses them without reaching the table (``bp_core_regs``).
- An ``ID`` read and a ``COS[5]`` write with ``rst_n`` asserted at 400 offsets
  from 0 to 140 ns after the setup phase began. 159 reads and 59 writes that
  the core had already answered completed without ``pslverr``, 1 to 3 rising
  edges after the assertion, the reads returning 0x5242_0008 and the writes
  staying in the table. The others completed with ``pslverr`` 3 or 4 edges after
  the assertion; 125 of those writes had reached the table and stayed in it.

The bench of this sweep is not in the repository. It counts cycles from the
assertion as the rising edges after it up to and including the completing edge.

The ECO stage
-------------

``flow/reset_window.tcl`` runs on the top's ``7_wide_grid.odb`` of release 1.5
and writes it out as ``start.def``. ``scripts/eco_plan.py`` lists the 210
registers whose inputs the patch changes, 48 of them new, and takes each input
cone from the synthesis of the patched RTL down to registers, ports and macro
pins that the start has. The stage then:

- builds the 511 cone cells at their registers, and the 48 registers beside a
  neighbour, each ahead of it in its scan chain, ``table_ready`` off the
  chains;
- ties 86 reset pins high, of registers that lose their reset;
- clocks the new registers from eight new leaves, each a copy of its
  neighbour's leaf buffer on the same parent, because every leaf of the start
  drives eight sinks;
- leaves the 529 cells of the old cones in place, driving nothing, so that no
  cell of the start moves;
- adds 20 buffers where the new cones load a net beyond its limits, routes the
  touched nets, and repairs the new paths to 0.5 ns of setup, the 133 MHz
  grade's margin, with every cell of the start marked untouchable. That pass
  changes 45 cells and routes 72 nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the stage
   * - cells
     - 30,799
     - 31,504
   * - nets rerouted (stage's count, sign-off's)
     - 
     - 1,174, 1,331
   * - router violations, antenna violations
     - 
     - 0, 0
   * - setup, slow, func (stage's timer)
     - +0.560 ns
     - +0.560 ns
   * - hold, fast, func (stage's timer)
     - +0.068 ns
     - +0.048 ns

Before the repair pass the new cones reached +0.235 ns, on the status decode
into ``response_data``, where synthesis had sized for its own wire estimate.

Sign-off
--------

Whole runs at commit 93635f4, with the layouts of commit 1024ac5 (final top DEF
md5 4e40c58f). Drops are of VDD, each level fed as its parent feeds it:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Power
     - Drop
   * - ``bp_partition_reset_window``
     - SIGNOFF PASS, 32 passed
     - +0.655 ns
     - +0.095 ns
     - 30.48 mW
     - 0.109%
   * - ``bp_partition_reset_window_133``
     - SIGNOFF PASS, 32 passed
     - +0.172 ns
     - +0.095 ns
     - 32.30 mW
     - 0.116%
   * - ``rata_bp_reset_window``
     - SIGNOFF OPEN, 32 passed, open on ``rtl``
     - +0.612 ns
     - +0.071 ns
     - 183.87 mW
     - 0.806%
   * - ``rata_bp_reset_window_133``
     - SIGNOFF OPEN, 32 passed, open on ``rtl``
     - +0.112 ns
     - +0.071 ns
     - 195.04 mW
     - 0.855%

The top's hold falls from +0.126 ns in release 1.5 to +0.071 ns, on paths
that the ECO added. Its setup at both grades is the band bank read of release
1.5. At 133 MHz the bench's simulator passes every run for the first time: the
access times moved the events around the clock edge that it used to lose at
992,377.5 ns.

The first whole top runs failed on the ECO's names and placement status,
which commit 1024ac5 mends: new registers carried bare brackets, which the
netlist and the extraction read as bus bits (power, ir and parasitics failed),
and the repair pass left the partitions PLACED instead of LOCKED (placement
failed on padding). The partition runs failed once on the planted fault that
takes out the cosine table's test-mode gate, which release 1.6's
``table_ready`` already covers. That fault now takes out both gates.

Sign-off's ``rtl`` check reads the reset of ``u_apb_reset.second_stage`` as
differing from the RTL:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 604 s
           error registers: 117 of 5567 registers' next states are undecided, with differences elsewhere
           fail resets: 1 of 5567 registers' resets and sets differ from the RTL: u_apb_reset.second_stage

That register, its reset net and the RTL of its synchroniser are those of
release 1.5, whose ``rtl`` check passed. With ``u_apb_reset.*`` set apart in a
trial run, the check reports that the register has no partner in its reading
of the RTL. The equivalence checker proves the routed top EQUIVALENT to the
patched RTL from reset, after the 1.5 top was found NOT-EQUIVALENT to it
(``make equiv-rata_bp_reset_window``), and sign-off's ``equiv`` passes, so the
two ``rtl`` items stand in ``signoff/pending`` with a reason that starts with
``tool:``.
A second run of the ``rtl`` check alone (``--only rtl``) on the same build
with the same sign-off version, at commit 11f67cc, gave the same two items.

Project checks
--------------

On the same build: ``make check-scan`` (15,498 scan flip-flops on eight
chains, ``table_ready`` listed off them), ``check-four-state``,
``check-retention``, ``check-cells``, ``check-flat-timing`` (worst chain hop
+2.760 ns), ``check-hold`` (hold buffers 0.913% of the top's cell area),
``check-start``, ``check-targets``, ``check-grade`` (flat timing at 7.5 ns,
budgets, bench at 7.5 ns), ``check-read-count`` (70.4%), ``check-handoff``
(every view arc within 0.0132 ns), ``check-grid-current`` (worst 0.627 of the
limit at the top, 0.666 at 133 MHz), ``flow-vs-signoff``,
``check-reset-window`` and ``equiv-rata_bp_reset_window`` on the final netlist
passed, each after rejecting its bad input. ``check-grade`` first stopped on
the budget derivation, whose figures move by up to 1 ps against release 1.4's;
``runs/port_budgets_133_reset_window.txt`` is the derivation of these layouts.
``make clock-edge-probe`` was not run.

Open
----

- The band banks' and view stores' request registers are left as they were.
- The test places each reset at one edge of each case. It does not sweep the
  reset across the edge at gate level with the kit's timing checks.
- ``apb_live``, ``core_live`` and ``request_held`` are single-stage, with one
  ``apb_pclk`` cycle to settle.
- An APB master whose ``PSEL`` is cleared at once by ``apb_presetn`` still
  changes the slave's inputs inside the window; the block assumes that the
  master's outputs change at ``apb_pclk`` edges.
