Design review
=============

The plan was checked against concrete cases before any RTL was written. Each
row gives a case that fails on the unreviewed plan, how serious it is, what the
design does about it, and the test or run that shows the fix. The first eight
rows come from the review of the architecture plan, the next four from a second
reading of the plan and the requirements, rows E1 to E3 from the review of
the change of release 1.2, which holds every SRAM idle in test mode, and rows
G1 to G3 from the review of the 133 MHz speed grade of release 1.3, and rows
H1 to H3 from the review of the held-read skip of release 1.4, commit a0db9a1 (H3 is an
observation with no failing case), rows J1 to J3 from the review of the
supply feed of release 1.5 (J2 is answered with no change), and rows K1 to
K3 from a reading of the hand-off package of release 1.5 as the SoC receives
it, and rows L1 to L4 from the review of the resets of release 1.6 at a clock
edge (L4 is answered with no change to the design).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a change from radius 100 to 101 at offset 0, one cycle after the first
       new voxel enters, lanes 0 and 1 want odd address 178 and lanes 2 and 3
       want 177 from the same single-port SRAM. About 48 lane updates go wrong at
       each of the 4,096 segment changes of a slice.
     - high
     - Three empty slots between segments while the angle offset keeps
       advancing, so the four lanes of a pair never hold two segments
       (specification, Sweep).
     - testbench runs ``changes`` and ``workload``, every pixel against the model
   * - R2
     - Read-steering tags carried with the partial sum arrive five cycles after
       the lane had to issue its read, so lane 8 reads the previous batch's half
       for the first voxels of a batch, and P0 has no upstream at all.
     - high
     - A separate three-bit tag chain (valid, segment parity, half) runs seven
       slots ahead of the partial sum, fed early by the top; the lane clock
       gates use it (interface, Partition ports).
     - ``changes``, ``workload``, ``band0``, ``band63``; mutants on the tag chain
   * - R3
     - Voxels leave P3 in cycles 100, 102, 103 and 104 with a write slot in 101.
       Following the valid bit adds voxel 10 twice; treating 101 as an empty slot
       puts a read and a write in one bank in cycles 102 and 103.
     - high
     - The hold reaches the band accumulator eight cycles after ``idx_hold`` and
       freezes its whole read-add-write pipeline for that cycle. The
       read-to-write distance is odd in slots.
     - every run with write slots; RTL assertions in the band accumulator that no
       bank is read and written in one cycle and that no frozen cycle carries a
       voxel
   * - R4
     - Software writes D to A. The core's first synchroniser stage takes the
       request, then ``apb_presetn`` clears the address and data registers, and
       the core writes 0 to address 0.
     - high
     - Holding registers outside the APB reset, request cleared only by the
       acknowledge or the core reset, and no new access until the request and the
       synchronised acknowledge are both low.
     - ``apb_reset`` and ``core_reset``
   * - R5
     - With 8 fraction bits a 16-bit sample is 24 bits, and 512 views of -32,768
       sum to -2\ :sup:`32`, which wraps to 0.
     - medium
     - Each lane rounds its value to 7 fraction bits before the chain add, so 512
       full-scale values fit a signed 32-bit word exactly.
     - ``pos_full`` and ``neg_full``; the model's self-test
   * - R6
     - Hold at the SRAM inputs at the slow corner (A_DIN 0.99 ns, A_ADDR 0.85 ns
       against 0.32 ns of clock to output) would take about six buffers a bit,
       3.2% of a partition's cell area.
     - medium
     - Every SRAM wrapper clocks its macro on the falling edge, which leaves
       about 3 ns of hold margin.
     - hold at the slow and fast corners; the hold-buffer area script
   * - R7
     - Upright SRAMs leave 47 um logic columns with 196 tracks on Metal2 and
       Metal4 against at least 218 nets a pair needs every cycle.
     - high
     - The SRAMs lie flat in pairs facing a logic row that holds the pair's four
       lanes, with a 76 um side strip for the vertical nets.
     - partition placement and global route without overflow; the floorplan check
       script
   * - R8
     - A 360 um top strip on a 3,620 um die leaves 0.653 mm2 after its SRAMs, so
       0.56 mm2 of cells is 86%, not the 62% the plan claimed.
     - high
     - The strip is sized from the top's measured cell area, about 420 um, and
       utilisation counts only placeable area.
     - the utilisation script at each level's placement
   * - S1
     - Read data of an SRAM clocked at the falling edge and captured at the next
       rising edge 1.5 cycles later is taken 4 ns after the next read has been
       clocked, so at the fast corner the register takes the next word. A
       two-cycle exception would hide this.
     - high
     - Every wrapper captures read data at the macro's next falling edge in a
       register at its pins and passes it to a rising-edge register. No
       multicycle exception covers the path.
     - sign-off setup and hold at both corners without exceptions; gate-level
       simulation of the bench
   * - S2
     - A write that raises the request as ``rst_n`` asserts completes with
       ``pslverr``, but the request stays high and the core performs the write
       after its reset ends. A request flop that powers up high writes random
       data.
     - high
     - The request register is cleared asynchronously by the core reset
       synchronised into the APB domain, never by ``apb_presetn``, and an access
       pending at that moment completes with ``pslverr``.
     - ``core_reset``; four-state simulation from an unknown start
   * - S3
     - After an APB reset the acknowledge synchroniser can still read low while
       the old request is high, so a new access overwrites the holding registers
       and is completed by the old acknowledge.
     - high
     - A new access is accepted only when the request and the synchronised
       acknowledge are both low, and the acknowledge synchroniser is not reset by
       ``apb_presetn``.
     - ``apb_reset``, with the reset swept over every phase of a handshake
   * - S4
     - A cosine-table read over APB during a slice takes the single-port table in
       a cycle in which the sweep reads it, so one index broadcast is wrong or
       the APB read returns the sweep's word.
     - high
     - A table access while ``BUSY`` is 1 completes with ``pslverr`` and never
       reaches the table.
     - ``regs``, with one table read and one table write during a run
   * - E1
     - The last unload ends with ``scan_en`` at 1, and ``test_mode`` falls with
       ``clk`` stopped low and ``rst_n`` low. The request registers have no
       reset and keep the last pattern, so once the clocks restart each rising
       edge shifts the chain into ``request_men`` and ``request_wen``, and each
       falling edge can write leftover data at a leftover address, the cosine
       table included, until ``scan_en`` falls.
     - high
     - ``scan_en`` falls first, then ``test_mode`` falls with ``clk`` stopped
       low and ``rst_n`` low (interface document, Test). Gating ``A_MEN`` with
       the core reset instead would use up the half-cycle path to the macro
       with the reset's input budget.
     - ``make check-retention``, which leaves test mode in this order on the
       netlists of both releases; ``core_reset`` of the 1.2 testbench
   * - E2
     - A thirteenth testbench run fails the design check. Streaming in test
       mode needs a started reconstruction, during which a cosine write is
       refused, so a planted fault would pass. Every run rewrites the view and
       band SRAMs that it reads, so their gates would go unseen.
     - medium
     - The check joins the ``core_reset`` run, writes a second table in test
       mode without starting a reconstruction, and then reconstructs one band
       whose pixels depend on the table. The view and band SRAMs are covered
       at netlist level.
     - ``core_reset``; the planted fault ``cosine_gate_removed`` of both
       release 1.2 configurations, under which that run fails;
       ``make check-retention``
   * - E3
     - With ``A_MEN`` held low the macro's output keeps its last read, which is
       0 in RTL simulation and all ones or random in netlist simulation from
       other start states, so a cosine read in test mode has no stated value.
     - low
     - The interface document states both outcomes: a write completes with
       OKAY and has no effect, a read completes with OKAY and undefined data.
       The change gates the memory enables only, so no read path changes.
     - the interface document's table (section Test); ``core_reset`` checks
       the write's lack of effect and reads nothing in test mode
   * - G1
     - The top's band bank read spends 6.77 ns in the macro, and the macro is
       clocked 0.24 ns after its capture registers, which already stand at its
       pins. With +0.612 ns at 8 ns (run r32) zero slack falls at 7.39 ns, so
       a 7.2 ns grade fails the read by 0.19 ns, and resizing or buffering
       cannot help on a frozen clock tree.
     - medium
     - The specification gives 7.39 ns as the floor of this layout and about
       0.11 ns (1.5% of the period) as the margin that limits the 133 MHz
       grade. A failing band bank read goes to a new implementation, not to an
       ECO.
     - sign-off's slack of ``rata_bp_133``, with the band bank read among the
       five worst paths in the run record of release 1.3
   * - G2
     - A timing ECO of ten cells in the partition adder would be judged by
       ``bp_partition_sram_idle``, whose files name the 1.2 layout, whose
       frozen table starts from 1.1 and whose goals allow five cells added,
       while the top's 1.2 configuration reads the 1.2 partition's views.
     - medium
     - An ECO makes release 1.3 at both grades, with a 125 MHz and a 133 MHz
       ECO configuration at each level. The 1.2 configurations stay with the
       1.2 layout. No ECO was needed, because sign-off found no failing path
       at 7.5 ns.
     - whole sign-off runs of ``bp_partition_133`` and ``rata_bp_133`` on the
       1.2 layouts, and of both 1.2 configurations, in the release's clean
       build
   * - G3
     - The partition's worst path reads +0.495 ns in the flow's timer and
       +0.655 ns in sign-off at 8 ns, so at 7.5 ns the flow would see
       -0.005 ns and resize an adder that sign-off passes with +0.155 ns.
     - low
     - An ECO takes its path list from ``signoff run --only slack`` of the
       133 MHz configuration and repairs nothing else.
     - the run record of release 1.3, which lists sign-off's failing paths at
       7.5 ns before any ECO: there were none
   * - H1
     - ``bp_view_store`` and ``bp_band_acc`` both instantiate
       ``bp_sram_512x64``. A skip added to the wrapper as it stands would
       reach the four band banks, whose addresses repeat in resampling (the
       pixels (128, 0) to (131, 0) of band 32 all read address 0), so the
       top's logic would change and its equivalence with r32 would fail.
     - medium
     - The skip is the wrapper parameter ``SKIP_HELD_READS``, off by default
       and set only in ``bp_view_store``. The top builds as in release 1.2,
       and its routed database is not edited.
     - the project's proof of the top's netlist of r32 against the 1.4 RTL
       (``make equiv-rata_bp_read_skip``, EQUIVALENT), and the top's final
       DEF equal to r32's (``make check-start``)
   * - H2
     - An estimate of the skip rate from the word changes alone (75%) leaves
       out the reads that write slots force. At band 32 each of the 3,840
       write slots inside compute falls between two reads of the same pair and
       forces about 2,900 more reads, so about 70% of the reads are skipped,
       and power goals set from 75% would fail on a correct design.
     - low
     - The specification derives about 70%, and the power goals (34 and
       36 mW a partition, 200 and 212 mW the block) are set from it with
       margin.
     - ``make check-read-count`` (70.4% skipped on the routed netlists at both
       grades), and sign-off's workload power in the goals of the four
       release 1.4 configurations
   * - H3
     - Writes always go to the loading half, so no run of the testbench
       depends on the ``~wen`` and ``~request_wen`` terms of the skip
       condition, and mutants of those terms would survive.
     - observation
     - The specification says so. Only the equivalence proofs cover the two
       terms.
     - the project's proof of the routed partition against the 1.4 RTL with
       ``test_mode`` free (``make equiv-bp_partition_read_skip``) and
       sign-off's ``equiv`` and ``rtl`` checks of both 1.4 partition
       configurations
   * - J1
     - The top's TopMetal2 straps, which are the block's supply pins, stop
       4.80 um inside the west edge and 3.78 or 4.80 um inside the east edge,
       and the abstract blocks TopMetal2 over the whole outline. An SoC strap
       would have to cross that obstruction to reach a pin end, so the SoC's
       router cannot connect the block. Feed points at the old ends would
       pass the block's own runs and hide this until integration.
     - high
     - The grid ECO of release 1.5 (``flow/wide_grid.tcl``) draws every strap
       and its pin from the west edge of the outline to the east edge, at its
       centre and pitch. The top's feed points lie on the outline, and
       ``scripts/grid_sources.py --outline`` refuses a strap end that does
       not.
     - the hand-off LEF (supply pins from x 0 to 3,576.48 um,
       ``make check-handoff``), sign-off of ``rata_bp_wide_grid`` and its
       133 MHz twin fed at the outline, ``make grid-sources``, whose bad
       input is the 1.4 top, and the feed table in ``doc/integration.rst``
   * - J2
     - Sign-off's drop check does not judge current density, and a cut
       layer's LEF limit might be read per square micron, which would give
       Via1 about 0.014 mA a cut.
     - answered
     - No change. The project's check judges every segment and via of the
       configurations it names, reading the cut layers' limits per via, as
       the kit's process specification (section "Maximum Current Densities")
       gives them. It judges the four release 1.5 configurations, strap ends
       included.
     - ``make check-grid-current`` on the four release 1.5 configurations in
       the clean run (``runs/grid_feed.rst``)
   * - J3
     - The sheet estimate of the drop along the straps took ``VDD`` as one
       strap every 75.6 um. It has 22 over 1,716 um, one every 78.0 um, so
       its sheet conducts 3.54 S, not 3.65 S, and the estimate is about 3%
       low.
     - low
     - Each net is estimated on its own strap count, and the rule for
       widening is applied to sign-off's measured drop of ``VDD`` at
       133 MHz, not to the estimate. The measured drop fed at the strap ends
       (0.856%) is inside the top's 1.0% share, so the straps keep their
       width of 4.00 um.
     - ``make grid-before`` (release 1.4 fed at its strap ends at both
       grades, ``scripts/grid_feed.py``) and the 133 MHz sign-off of
       ``rata_bp_wide_grid_133``
   * - K1
     - The package's README still describes release 1.4. It names the 1.4
       databases and targets and says nothing of the supply pins that now
       run to the outline or of the feed that they need.
     - medium
     - ``doc/handoff.rst`` describes release 1.5: the commit of its layouts,
       the database and make target behind each file, and the supply pins
       with their feed.
     - ``make check-handoff``, which holds the package's README to
       ``doc/handoff.rst`` and every file and section that it names to the
       package
   * - K2
     - An integrator who receives only ``build/handoff/`` gets the new supply
       pins in the LEF but not the rule to feed both ends of every strap, the
       current at each end, the port budgets, the insertion delays or the
       resets.
     - high
     - The package carries the integration notes and the interface document
       as copies of ``doc/integration.rst`` and ``doc/interface.rst``, each
       under a line that names its source.
     - ``make check-handoff``, whose bad input is a copy of the package
       without ``integration.rst``
   * - K3
     - The integration notes give the worst current density ratios with no
       rating, although the block's slow corner is 125 C and the kit rates
       its limits at 105 C.
     - medium
     - The notes give the rating (11 years at 105 C), the headroom of the
       worst ratio and its cause, the feed at the strap ends.
     - "Integration notes", section "Supply currents and current density"
   * - L1
     - ``apb_presetn`` falls 50 ps before the ``apb_pclk`` edge that ends the
       setup phase of a ``BANDS`` write. ``launch`` falls with the slave's
       state while the request and holding registers, which the APB reset does
       not clear, take it, so the core can make an access mixed from two.
     - high
     - The state and ``ready`` take the APB reset one cycle late, at a clock
       edge, and the request rises one cycle after the setup phase only if no
       APB reset came first.
     - ``make check-reset-window``, APB reset cases
   * - L2
     - ``rst_n`` falls 50 ps before the same edge. The slave's state, ``pready``
       and ``pslverr`` read the core reset and the request as data and resolve
       apart, so the lost write can complete OKAY and ``pready`` can be
       metastable at the SoC's master.
     - high
     - The APB side reads the core reset, the request and the acknowledge only
       through registers that change at clock edges, and the response
       registers have no reset.
     - ``make check-reset-window``, core reset case
   * - L3
     - ``rst_n`` falls 50 ps before the edge that ends a ``COS[17]`` write's issue
       cycle. The table's request registers take a mixed enable, address and
       data, and the macro writes a mixed word at a mixed entry.
     - high
     - The table takes a register access through port registers without a
       reset, loaded one cycle before the access can issue.
     - ``make check-reset-window``, table case
   * - L4
     - A core reset in a run meets a band bank or view store write at its
       request registers' edge.
     - low
     - None. Each run writes every word of these SRAMs before it reads it, so
       a changed word is never used. The interface document says that their
       words can change.
     - reading of ``bp_band_acc`` and ``bp_view_store``, not simulated
