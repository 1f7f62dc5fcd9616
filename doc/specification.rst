Rata-BP specification
=====================

Rata-BP backprojects ramp-filtered parallel-beam projections onto a polar grid
and resamples the grid onto a 512 by 512 slice. The top level ``rata_bp``
computes one detector index and weight each cycle and broadcasts it to 32 view
lanes, held eight at a time by four identical hardened partitions
``bp_partition`` (instances ``u_part0`` to ``u_part3``, west to east). A lane
interpolates its own view at that index and adds the value to a partial sum
that moves one lane per cycle, so that every voxel leaves ``u_part3`` carrying
the sum of 32 views. The top accumulates these sums into a band of four radii
and, once the band has seen all 512 views, resamples the band onto its annulus
of the slice. The ports and registers are in the interface document; this
document gives the arithmetic, the schedule and the implementation.

The sizing parameter ``LANES`` (lanes per partition) is 8. The partition and
its view store are written for 4 as well, with one SRAM pair, but the sweep and
the projection input of the top assume 16 batches of 32 views, so only 8 is
built and verified.

Arithmetic
----------

Everything below is exact integer arithmetic. ``>>`` is an arithmetic shift
right (floor division by a power of two) and ``&`` a bitwise AND on two's
complement values. The reference model in ``model/rata_model.py`` implements
exactly these steps, and the testbench compares the RTL with it bit for bit.

Cosine table
~~~~~~~~~~~~

Software writes ``COS[i]`` for i = 0 to 255. The intended content is
``T[i] = round(65536 cos(2π i / 1024))``, so ``T[0]`` = 65536. Only bits 16:0 of
a word are used. For an angle offset k (0 to 1,023), with ``q = k >> 8`` and
``m = k & 255``, the signed cosine c(k) is:

.. list-table::
   :header-rows: 1

   * - q
     - table address
     - c(k)
   * - 0
     - m
     - T[m]
   * - 1
     - 256 - m
     - -T[256 - m], and 0 when m = 0
   * - 2
     - m
     - -T[m]
   * - 3
     - 256 - m
     - T[256 - m], and 0 when m = 0

Index and weight
~~~~~~~~~~~~~~~~

For a voxel at radius r (0 to 255) and a lane at angle offset k:

.. code-block:: text

   t  = r * c(k) + 16744448          (255.5 * 65536)
   i0 = (t >> 16) & 511              detector index, 9 bits
   w  = (t >> 8) & 255               weight, 8 bits

With the intended table, t lies in [0.5, 510.5] times 65536, so i0 is at most
510. For another table content, channel i0 + 1 is taken modulo 512.

Lane value
~~~~~~~~~~

With x0 the sample at channel i0 and x1 the sample at channel (i0 + 1) mod 512
of the lane's view:

.. code-block:: text

   d  = x1 - x0                      17-bit signed
   p  = x0 * 256 + d * w             24-bit signed, 8 fraction bits
   v  = (p + 1) >> 1                 23-bit signed, 7 fraction bits

v lies in [-2\ :sup:`22`, 2\ :sup:`22` - 128], so the sum of 512 values lies in
[-2\ :sup:`31`, 2\ :sup:`31` - 2\ :sup:`16`] and fits a signed 32-bit word
exactly. No partial sum or band sum can overflow.

Band sums
~~~~~~~~~

View v (0 to 511) lies at angle ``v π / 512`` and grid angle j (0 to 1,023) at
``j 2π / 1024``, so the offset between them is ``k = (j - v) mod 1024``. The
band sum of voxel (r, j) is

.. code-block:: text

   S(r, j) = sum over v = 0 .. 511 of v_lane(x_v, i0(r, k), w(r, k))

in 32-bit two's complement. The order of the additions does not change S.

Resampling
~~~~~~~~~~

For pixel (x, y), ``U = 2x - 511`` and ``V = 2y - 511`` (odd, ``|U|, |V| ≤ 511``) and
``Q = U² + V²``. The pixel belongs to band b when
``(8b - 1)² ≤ Q < (8b + 7)²`` (lower bound 0 for b = 0) and lies outside the
slice's circle when ``Q ≥ 511²``; outside pixels are zero.

Polar coordinates come from a 14-step vectoring CORDIC:

.. code-block:: text

   if U < 0:  X = -U << 6,  Y = -V << 6,  Z = 32768
   else:      X =  U << 6,  Y =  V << 6,  Z = 0
   for i in 0 .. 13:
       if Y >= 0:  X, Y, Z = X + (Y >> i), Y - (X >> i), Z + A[i]
       else:       X, Y, Z = X - (Y >> i), Y + (X >> i), Z - A[i]
   phi   = Z & 65535                 angle in units of 2π / 65536
   rho64 = (X * 19898 + 32768) >> 16 radius in units of 1/64 pixel

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(``round(65536 atan(2^-i) / 2π)``) and 19898 = ``round(65536 / (2 K))``, K being
the gain of 14 steps. Both updates of a step use the X and Y from before the
step.

The radius and angle cells and weights are

.. code-block:: text

   ri = min(max(rho64 >> 6, 4b), 4b + 2)
   fr = rho64 - 64 * ri              signed; -33 .. 97 with this CORDIC
   ji = phi >> 6,  j1 = (ji + 1) & 1023,  fa = phi & 63

and the pixel value is

.. code-block:: text

   A0 = S(ri,   ji) * (64 - fa) + S(ri,   j1) * fa
   A1 = S(ri+1, ji) * (64 - fa) + S(ri+1, j1) * fa
   P  = A0 * (64 - fr) + A1 * fr
   value = saturate_32((P + 2048) >> 12)

Inside [4b, 4b + 3] this is bilinear interpolation. In the half-radius margins
at each edge of a band, ``fr`` runs below 0 or above 64 and the radial weight
extrapolates from the two edge radii, because the band store holds no fifth
radius. The error of this approximation against bilinear interpolation over the
full polar grid is given under `Accuracy`_.

Data flow and schedule
----------------------

Chain
~~~~~

Lane L (0 to 31, west to east; lane l of partition p is L = 8p + l) holds view
``v = 32q + 31 - L`` of batch q. A voxel that enters lane 0 in slot n reaches lane
L in slot n + L. One angle offset counter k, in ``bp_sweep``, advances by one in
every slot, that is in every cycle that is not a write slot. A voxel that enters
in a slot with offset k has grid angle ``j = (k + 32q + 31) mod 1024``; at lane L
it needs offset ``j - v = k + L``, which is the counter's value when it gets
there. One cosine read per cycle therefore serves all 32 lanes.

Every partition receives the index broadcast with the same latency. The
broadcast carries two index and weight pairs, one computed with the radius of
the current even segment and one with the odd, from the same c(k).

Sweep
~~~~~

The loop nest is band (``BAND_FIRST`` to ``BAND_LAST``), batch (16), radius
(4b to 4b+3), angle (1,024 slots). One radius of one batch is a segment;
segments alternate in parity because a batch has four. Between two segments of
a band the sweep leaves three empty slots, during which k keeps advancing. The
four lanes of a pair read one SRAM word per slot, and the gap guarantees that
they never hold voxels of two segments at once. A batch starts only when its
views are loaded; until then the sweep sends empty slots.

Look-ahead tags
~~~~~~~~~~~~~~~

A lane's SRAM read is issued six cycles before its partial sum arrives, so the
tags that steer the read (valid, segment parity, half) travel on their own chain,
seven slots ahead of the partial sum (interface document, partition ports).
The same tags drive each lane's clock gate.

Loads and write slots
~~~~~~~~~~~~~~~~~~~~~

Each partition stages one even-channel and one odd-channel beat. The top holds
each group of eight beats until it is complete, passes it to the four
partitions, and then inserts a write slot: ``idx_hold`` rises, the chain holds
for one cycle, and all 16 view SRAMs write their staged words at address
``{half, channel / 2}``. A group cut short by ``tlast`` never reaches the
partitions. The projection port takes eight beats in nine cycles. The hold reaches the band accumulator eight
cycles later, when ``u_part3``'s partial sum repeats, and freezes its whole
read, add and write pipeline for that cycle. Batch q reads half q mod 2 of every
view SRAM while batch q+1 is written into the other half; a half is loaded only
after the batch that read it has finished.

Band accumulation
~~~~~~~~~~~~~~~~~

The band store is four 512x64 SRAMs. Voxel (r, j) of band b lives in bank
``2 (r mod 2) + (j mod 2)`` at address ``j >> 1``, in bits 31:0 for r = 4b or
4b+1 and 63:32 for 4b+2 or 4b+3. Accumulation is a read, an add and a write of
the whole word for every voxel. The read-to-write distance in slots is odd, so a
read and a write never meet in one bank: within a segment j alternates in
parity, and across a segment change the radius does. The first batch of a band
writes without adding.

Resampling
~~~~~~~~~~

Resampling of band b starts when the band's last voxel has been written. The
resampler walks the annulus row by row with the exact tests on Q, computes
(rho64, phi) with the CORDIC above, reads one word from each bank (one pixel per
cycle), and interpolates. The next band's first batch loads meanwhile, and its
accumulation starts when the resampling has finished.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Item, for one slice
     - Cycles
   * - accumulation, 64 x 16 x 4 x 1,024
     - 4,194,304
   * - empty slots between segments, 3 x 4 x 1,024
     - 12,288
   * - write slots, 256 a batch, less those of each band's first batch
     - 245,760
   * - first-batch loads of bands 1 to 22 that outlast the resampling before them
     - about 24,000
   * - chain and accumulator drain at each band end, about 40
     - 2,560
   * - resampling, one pixel a cycle inside ρ = 255.5
     - 205,012
   * - total
     - about 4.68 million

Band 32 alone, from its first voxel to its last pixel, takes about 72,800
cycles for 512 x 4,096 updates, which is 28.8 updates per cycle. The goal is
28.5. The testbench's ``workload`` run counts from the acceptance of the last
beat of the band's first batch, right after which the first voxel enters the
chain, to the acceptance of the last pixel, and measures 28.77.

Accuracy
--------

The band-edge extrapolation was measured by the reference model
(``python3 model/rata_model.py --accuracy``) on the phantom, against bilinear
interpolation over the full polar grid, relative to the image's range of
1.406e8.

.. list-table::
   :header-rows: 1

   * - Pixels
     - Count
     - Largest error
     - RMS error
   * - in the half-radius margins
     - 50,540
     - 21.7%
     - 1.48%
   * - inside [4b, 4b + 3]
     - 154,472
     - 0
     - 0
   * - all inside ρ = 255.5
     - 205,012
     - 21.7%
     - 0.73%

The largest errors sit on the phantom's sharp outer rim, where extrapolation
across an edge overshoots; 99% of pixels are within 1.8%. The reconstruction
matches the phantom's analytic scale within 0.3%, with an RMS error of 1.6% of
the phantom's range. The slice has 205,012 pixels inside ρ = 255.5 and 57,132
outside.

Clocks, resets and test
-----------------------

``clk`` (8 ns) and ``apb_pclk`` (20 ns) are asynchronous in mode ``func``. Each
APB access crosses into the core by a request and acknowledge handshake through
two-flop synchronisers; the address, data and direction are held stable while
the request is high. Crossing paths are bounded by ``set_max_delay`` of one core
period with ``set_false_path -hold``. Each domain has its own reset
synchroniser, with asynchronous assertion and synchronous release. The core
reset is also synchronised into the APB domain, where it clears the request
register and makes every access that the core has not answered complete with
``pslverr``.

From release 1.6 on, no register takes a signal that a reset it does not share
changes between clock edges, unless a sample taken in the reset's window
cannot matter. A reset synchroniser asserts its output at once, so such a
register would otherwise let its bits resolve apart when a reset lands close
to its clock edge. The APB slave has two reset groups: the request and holding
registers, cleared by the core reset, and the state, response and ready
registers, cleared by the APB reset. Each group reads the other, and each
reset, only through registers that change at clock edges: ``apb_live``,
``core_live`` and ``request_held`` take ``apb_rst_n``, ``core_rst_apb_n`` and
the request one cycle late, and the acknowledge synchroniser has no reset. The
state and ``ready`` take the APB reset from ``apb_live`` at a clock edge, and
``pready`` is ``ready`` gated by the APB reset. The holding registers take an
access at the end of its setup phase, and the request rises one cycle later
only if ``apb_live`` is still high, so that an access that starts right after a
short APB reset is made once. Each of the three single-stage registers has a
whole ``apb_pclk`` cycle to settle before its value is used. The core's
response registers have no reset and load once for each request, so that a
core reset cannot change them while the slave takes them. The cosine table
takes a register access through port registers without a reset, which load in
the first cycle of ``cos_req``, one cycle before the access can be issued, so
that the table's request registers see only values that change at clock edges.
A core reset in the issue cycle therefore leaves the write whole. The band
banks' and view stores' request registers still take signals that the core
reset changes, because their words are run data that every run writes before
it reads.

Every flip-flop but ``table_ready`` is a scan flip-flop. ``table_ready`` takes
``~test_mode`` and gates the cosine table's register access, so that the first
clock edge after test mode cannot pass a scanned ``port_cos`` to the table. A partition has four chains and the top
eight. In mode ``shift`` both clock ports carry the 25 MHz tester clock and are
timed as one clock. ``test_mode`` forces every clock gate open and holds the
resets inactive. No chain ends on a synchroniser's first stage.

From release 1.2 on, ``test_mode`` also holds every SRAM idle: each wrapper
drives the macro's memory enable as ``request_men & ~test_mode``. The request
registers are scanned and hold whatever the chains shift through them, so
without the gate every shift clock and capture pulse could start an access at
random. ``test_mode`` is used rather than ``scan_en`` because it stays at 1
through shift and capture, and because both timing modes hold it by case
analysis, so the gate adds no timed path. ``test_mode`` rises only while
``clk`` is stopped low. To leave test mode, ``scan_en`` falls first, and then
``test_mode`` falls with ``clk`` stopped low and ``rst_n`` low; ``rst_n`` is
released after the clocks restart. The interface document (section "Test")
gives the sequence, the effect of each reset in test mode and the outcome of a
cosine-table access in test mode.

Every SRAM wrapper clocks its macro on the falling edge of ``clk``: address,
data and controls come from rising-edge registers half a cycle earlier, which
leaves about 3 ns of hold margin without buffers. Read data is captured at the
macro's next falling edge, 8 ns after the read, by a register at its pins, and
passed on to a rising-edge register. No multicycle exception covers this path.
A_DLY is tied high, the bit mask is tied to all ones, and the BIST ports are tied
inactive. The memory enable's path, from ``request_men`` through the test-mode
gate to ``A_MEN``, is a half-cycle path like the others, and the flow's timer
reads 1.6 to 2.7 ns of setup slack on it at the slow corner
(``runs/sram_idle.rst``).

Held view reads
---------------

From release 1.4 on, a view SRAM does not read again a word that its macro
already holds. Each view SRAM wrapper has one more request register, loaded
on the rising edge of ``clk`` with the others:

.. code-block:: systemverilog

   request_skip <= men & ~wen & request_men & ~request_wen & (addr == request_addr);
   A_MEN = request_men & ~request_skip & ~test_mode

A read is skipped only when the access in flight is a read request of the same
9-bit address, buffer-half bit included. The kit's model holds ``A_DOUT`` while
``A_MEN`` is low, so a skipped read leaves at the macro's output the word of
the last issued read. That word is the one at ``request_addr``, by induction
over a run of skipped reads: the run starts with an issued read of that
address, and every skip in it repeats the address. A write, an idle cycle or a
new address ends the run, because the condition needs a read request both in
flight and next, so the next read is issued. The capture registers at the
macro's pins then take the same word as an issued read would give, in the same
cycle, and ``dout`` is the same cycle for cycle. The read data path, its
latency and every port are unchanged.

The skip is a parameter of ``bp_sram_512x64``, ``SKIP_HELD_READS``, which is
off by default and set only in ``bp_view_store``. The band banks share the
wrapper but can read one address on several cycles in a row, for example at
the pixels of angle 0 along a row, so they keep every read, and the top's logic
is that of release 1.2.

``request_skip`` has no reset, like the other request registers. In reset
every tag is invalid, so ``men`` is 0 and the first rising edge clears both
``request_men`` and ``request_skip``. This is the exit order of test mode given
above. While ``test_mode`` is 1 the macro stays idle whatever the chains shift
into ``request_skip``, which is a scan flip-flop next to ``request_men`` in its
chain.

Writes always go to the loading half, and reads to the other half, so no read
in ordinary operation meets a write of its own address. The ``~wen`` and
``~request_wen`` terms guard that case, and no testbench run depends on them.

Skip rate
~~~~~~~~~

All lanes use the same angle offset k in a cycle, and k advances by one a
cycle, so the sample index t = r cos(kΔ) + 255.5 moves by r·Δ·\|sin(kΔ)\| a
cycle, 2/π·r·Δ on average: 0.51 samples at band 32 (radius 129.5). An
even-channel SRAM's word address is ceil(floor(t)/2) and an odd-channel SRAM's
floor(floor(t)/2), so each changes once for every two samples that t crosses,
on 25.3% of the read cycles at band 32. Each write slot falls between two reads
of the same pair and forces one more issued read. At band 32 one view SRAM sees
65,536 reads and 3,840 write slots inside compute, so about 16,600 reads follow
a new word and about 2,900 follow a write slot, and about 70% of the reads are
skipped. The testbench's ``workload`` run requests 65,728 reads of each view
SRAM, 192 more than the count above, and the routed netlists issue
19,473 to 19,492 of them: 70.4% are skipped (``make check-read-count``).

On the kit's typical Liberty a read costs 68.9 pJ, a write 80.0 pJ and an idle
cycle 0.35 pJ, so the view SRAMs of a partition fall from 29.0 mW to about
10 mW on the workload, and the block from 261 mW to about 185 mW at 125 MHz.

Size
----

The first synthesis at ``LANES`` = 8, on the approved cell list at the slow
corner, gave the counts below. The plan expected 21,000 cells a partition and
28,000 at the top, about 112,000 in all. ``LANES`` = 8 is the legal value
nearest that figure, so it stays.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Cell area (um2)
     - SRAMs
   * - ``bp_partition``, each of four
     - 11,337
     - 2,478
     - 211,436
     - 4 (600,410 um2)
   * - ``rata_bp``, own logic
     - 22,925
     - 5,043
     - 436,692
     - 5 (649,898 um2)
   * - whole block
     - 68,273
     - 14,955
     - 1,282,436
     - 21

Scan, port buffers, the clock tree and repair add about a quarter: the
partition has 14,223 cells once routed (run r20).

Port budgets
------------

The top's budgets are the specification's. The partition's follow from the
one-cycle hop of the chain between neighbours, with 0.24 ns of uncertainty out
of 8 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the partition
     - Reason
   * - ``psum_out_*``, ``tag_out_*``
     - 5.5 ns output
     - the last lane's register drives the east pin directly (about 2.3 ns)
   * - ``psum_in_*``, ``tag_in_*``
     - 3.5 ns input
     - 2.3 ns in the sending partition and 1.2 ns over the channel, which leaves
       4.3 ns for lane 0's 32-bit add
   * - ``idx_*``, ``ld_*``, ``rst_n``
     - 4.0 ns input
     - launched from top registers about 1.8 mm away and registered at the pins
   * - every port in mode ``shift``
     - 12 ns
     - the tester's budget

Speed grades
------------

The block is offered at 125 MHz and, for SoCs with DDR3-1066 memory, at
133.33 MHz, a quarter of that memory's 533.33 MHz controller clock. Both grades
are signed off on one layout of each level, so they ship from the same masks.

.. list-table::
   :header-rows: 1

   * - Clock
     - 125 MHz grade
     - 133 MHz grade
   * - ``clk``, mode ``func``
     - 8.0 ns
     - 7.5 ns
   * - ``apb_pclk``, mode ``func``, asynchronous
     - 20.0 ns
     - 20.0 ns
   * - both clock ports, mode ``shift``
     - 40.0 ns
     - 40.0 ns

Uncertainty, derates, corners and every other target are the same in both
grades. The external delays keep their values in ns (projection stream 5.2 ns,
pixel stream 3.6 ns, test ports 5.2 ns, APB 8 ns against ``apb_pclk`` and 12 ns
in mode ``shift``), because the neighbouring blocks are the same silicon and
their launch and capture times do not shrink with the period. The block's own
windows therefore lose the whole 0.5 ns, to 2.3 ns at the projection stream and
3.9 ns at the pixel stream. Crossings between the clocks and the paths from the
reset pins are bounded by one core period, 7.5 ns in the faster grade.

Every setup path of mode ``func`` that spans a whole cycle loses 0.5 ns at
7.5 ns, and the half-cycle paths into and out of the falling-edge SRAMs lose
0.25 ns of setup and 0.25 ns of hold. The band bank read sets the floor of the
grade on this layout. It spends 6.77 ns of its cycle in the macro (the kit's
slow-corner clock-to-output of 6.31 to 6.73 ns with the 5% late derate), the
macro is clocked 0.24 ns after its capture registers, and those registers
already stand at the macro's pins. With +0.612 ns at 8 ns (run r32) zero slack
falls at 7.39 ns, which leaves the 133 MHz grade about 0.11 ns, 1.5% of its
period, and only the macro's clock could move it. The view store read in the
partition has the same form and 0.06 ns more. A 6.0 ns grade (DDR3-1333) would
need two-cycle band bank reads and a new accumulate schedule.

The partition's budgets of the 133 MHz grade come from flat timing of the top
at 7.5 ns (``scripts/port_budgets.tcl``, report ``runs/port_budgets_133.txt``).
For each partition pin, the worst flat path through it is split into the time
outside the partition, counted from the partition's mean clock arrival, and
the time inside. A group of pins shares one budget, which must cover the
largest outside time and leave the inside of every pin's worst path its
time, that is at most the smallest outside time plus flat slack. The budget is
the middle of that range at the slow corner, to 0.1 ns, so that the partition
and the rest of the path keep equal shares of the spare time.

.. list-table:: Partition budgets at 7.5 ns
   :header-rows: 1

   * - Ports
     - Largest outside (ns)
     - Smallest allowed (ns)
     - Budget (ns)
     - 125 MHz budget (ns)
   * - ``idx_*``
     - 1.622
     - 5.079
     - 3.4
     - 4.0
   * - ``ld_*``
     - 3.998
     - 4.794
     - 4.4
     - 4.0
   * - ``psum_in_*``, ``tag_in_*``
     - 1.288
     - 3.434
     - 2.4
     - 3.5
   * - ``psum_out_*``, ``tag_out_*`` (output)
     - 3.831
     - 5.821
     - 4.8
     - 5.5
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 3.645
     - 4.355
     - 4.0
     - 4.0

No functional path leaves by ``scan_out``, which goes to the top's scan
outputs, so it keeps 4.0 ns. The load bus has the narrowest range, because
``ld_data`` runs about 2.7 mm from the projection input to ``u_part3`` and
``ld_valid`` enables every staging register inside. The 125 MHz budgets were
estimated before the layout and are kept, so the 1.1 and 1.2 layouts still
rebuild from their own constraints.

Floorplan
---------

.. image:: images/bp_partition.png
   :alt: routed bp_partition
   :align: right

The partition is 849.12 by 1,251.18 um. Its width is one flat SRAM (784.48 um),
a 4.8 um halo, a 50 um side strip and two 4.8 um margins. Its height is four
SRAMs (4 x 191.34 um), two logic rows of 238.14 um and two 3.78 um margins; the
rows are sized so that the placed cells (262,890 um2) fill 63% of them. The
side strip is as narrow as its 186 north pins allow on Metal2 and Metal4 at
the 0.48 um pitch (44.6 um), because the partition's width sets the outline's
ratio. From
the north the SRAMs stand A-even, A-odd, B-even and B-odd. Each even SRAM faces
down and each odd SRAM up, so both macros of a pair face the logic row that
holds the pair's four lanes, and A-odd and B-even stand back to back. The side
strip on the east carries the vertical nets between the rows and the north
pins. The chain enters on the west edge at row A's height and leaves on the
east edge at row B's height. Signals route on Metal1 to Metal5, the supply grid
is on Metal5 over the SRAMs and on TopMetal1, and the supply pins are on
TopMetal1.

The top is 3,576.48 by 1,716.12 um (6.14 mm2, 2.08:1). The four partitions
stand along the south edge 39.84 um apart, each step a whole number of 0.48 um
sites, with plain 25 um margins at the west and east edges, which carry only
the chain nets of the end partitions. The top's own cells fill a 457.38 um
strip along the north edge at 62%, sized from their measured area.
The four band banks stand along the strip's north edge in its eastern part,
pins facing south. The cosine table stands at the west end above ``u_part0``,
next to the register port and the projection input, because a table in the
middle of the strip left too few tracks for the load and band store buses
(run records, top-level congestion). The projection stream's pins are on the
west edge, the pixel stream's on the east edge, and the APB, clock, reset and
test pins on the north edge, none of them on TopMetal1. The top routes signals
up to TopMetal1 and its supply on TopMetal2.

The measured cells fix the outline's area at 63% and 62% utilisation, so the
ratio follows from the width alone. A 2:1 outline of 6.14 mm2 would be
3,504 um wide, which leaves 20 um for each side strip, too little for its
pins. The outline is therefore 4.2% wider than 2:1, within the 5% that the
project's target check allows (run records, outline ratio).

Clocks in the layout
--------------------

Each level builds its own tree with clusters of at most eight sinks, because
the library's fanout limit of 8 applies to clock nets too. In the partition the
16 lane clock gates and the inverted SRAM clocks hang on the tree, and the
registers see 1.23 ns of insertion delay with 0.23 ns of skew at the slow
corner. The top's registers see 2.05 ns with 0.17 ns of skew, and the
partitions' registers end 0.13 to 0.25 ns after them. The APB tree is
lengthened to end with the core tree, because in mode ``shift`` both clock
ports carry one tester clock. Its chain of delay buffers is stopped 0.15 ns
short of the core tree on placement estimates, because routing adds delay to
the chain and takes some from the core tree, and both trees end within
0.01 ns of each other after routing (2.06 and 2.05 ns, run r30). Every stage
estimates and extracts wires with the technology LEF's via resistance, as
sign-off does.

Hold is repaired at the top only on extracted wires, in the ECO stage, with
0.08 ns in hand. The estimates of placement and global routing put the core
tree's registers up to 0.3 ns later than extraction does, and in mode ``shift``
repair on them padded every path between the two trees.

Power grid
----------

Both levels build the same grid up to TopMetal1. Metal1 rails run along the
edges of the cell rows, Metal5 straps over each SRAM cross its upright Metal4
supply pins, and vertical TopMetal1 straps join the rails and the Metal5
straps. The partition's TopMetal1 straps are its supply pins. The top adds
horizontal TopMetal2 straps, which are the block's supply pins. Wherever a
TopMetal2 strap crosses a TopMetal1 strap or partition pin of its own net, a
TopVia2 array joins the two.

.. table:: Supply grid (um, pitch between two straps of one net)

   =========  ===========  ==========  ======  ======  =======================
   Layer      Level        Direction   Width   Pitch   Use
   =========  ===========  ==========  ======  ======  =======================
   Metal1     both         horizontal  0.44    7.56    rails on the row edges
   Metal5     both         horizontal  2.20    12.00   straps over the SRAMs
   TopMetal1  both         vertical    2.20    75.60   partition's supply pins
   TopMetal2  ``rata_bp``  horizontal  4.00    75.60   block's supply pins
   =========  ===========  ==========  ======  ======  =======================

The two nets alternate at half the pitch, so the top has 23 ``VSS`` and 22
``VDD`` straps on TopMetal2, centred from y 17.38 um to 1,680.58 um. From
release 1.5 on they run, with the supply pins that they carry, from the west
edge of the outline to the east edge (x 0 to 3,576.48 um). TopMetal2 is the
kit's top layer and the abstract blocks it over the whole outline, so your grid
can reach the pins only at their ends, and it must feed both ends of every
strap. The integration notes give the current at each end (section "Feeding
the block").

The static drop allowed on each rail is 3% of the supply, shared as 2.0% inside
a partition and 1.0% in the top's own grid, because the drops of the two levels
add. Each level is judged fed as its parent feeds it, a partition at the top's
TopVia2 arrays on its pins and the top at both ends of every strap. On the
release 1.4 layouts fed this way, ``VDD`` at 133 MHz is the worst case of both
levels (run record "Supply feed of release 1.5", sections "Before the ECO" and
"Strap width"). The partition drops 0.117%, as much as with its pins held at
the supply, because the top's crossings feed its TopMetal1 straps every
75.60 um along their length. The top drops 0.856%, and with every strap held
at the supply only 0.133%, so 0.723% lies along the TopMetal2 straps. The
straps are widened only if the top exceeds its share on either rail at either
grade, or both levels together exceed 3%. Neither holds, with 0.973% for both
levels. The drop along the straps falls as one over their width, so the top
would just meet its share at 4.00 x 0.723 / (1.0 - 0.133) = 3.34 um, and the
straps keep 4.00 um.

Release 1.5 moves every feed point up to 4.80 um out to the outline, which
adds 0.004% to 0.006% on each rail and grade and leaves the top 0.14% of its
share. The integration notes give the drop of every rail and grade (section
"IR drop") and the current density with its basis (section "Supply currents
and current density").

Functional ECO
--------------

A change after a release is made on the released layout when it is small
enough, so that the signed-off design is kept and only the change is judged
again. The RTL, the testbench and the flow of the release stay as they are,
and ``make`` still rebuilds the released databases from them. The RTL and
testbench change is a patch in ``eco/``, which ``make eco-rtl`` applies to a
copy under ``build/``. A script on each level's last routed database before
fill makes the change by query, places new cells in free sites with every
existing cell fixed, routes only the touched nets, extracts, and repairs only
what a report then shows. The partition is changed first and its views are
rebuilt one corner per session, and the top is then changed on its own
database with those views. Each changed level has its own sign-off
configuration, which includes the same locked limits, freezes the ports, pins,
pin order, outline, clock tree and placement of the start, bounds the cells
added and the nets rerouted, and plants a fault that its test must catch.

Release 1.2 is the first such change. It adds one ``sg13g2_nor2b_1`` beside the
``A_MEN`` pin of each SRAM (four in each partition, five at the top) and
reroutes 11 nets in the partition and 62 at the top (``runs/sram_idle.rst``).

Release 1.4 (commit a0db9a1) is the second, on the partition alone. ``eco/read_skip.patch``
applies after the 1.2 patch to its own copy (``make skip-rtl``), and
``flow/read_skip.tcl`` adds 18 cells for each view SRAM beside its request
registers: nine XOR gates, three NOR3 gates, a NOR2 of the two write
enables, two NAND3 gates and a NOR2 into the scan flip-flop ``request_skip``,
which is clocked from ``request_men``'s leaf net and stitched just ahead of
``request_men`` in its chain, and one ``sg13g2_nor2b_1`` that takes the skip
out of the 1.2 enable. The stage reroutes 184 nets (``runs/read_skip.rst``).
The top's routed database of release 1.2 is not edited, and its
configurations read the new partition's views.

Release 1.5 (commit e48c57c) is the third, a metal-only grid ECO on the top's
routed database of release 1.4 (that of release 1.2) before fill.
``flow/wide_grid.tcl`` finds the 45 TopMetal2 straps of ``VDD`` and ``VSS`` and
their TopVia2 arrays by query, and draws each strap and its supply pin again
from x 0 to 3,576.48 um, at the same centre and width. It then draws a TopVia2
array again at every crossing with a TopMetal1 shape of the same net, 2,153
arrays with 4,306 cuts as before, of which 657 lie on the top's own TopMetal1
straps and 1,496 on the partitions' pins. The ECO adds no cell and changes no
signal wire, and only ``VDD`` and ``VSS`` are rerouted (run record "Supply feed
of release 1.5", section "Grid ECO"). The partition is that of release 1.4.

Release 1.6 is the fourth, on the top's routed database of release 1.5 before
fill. ``eco/reset_window.patch`` applies after the 1.2 and 1.4 patches
(``make rwin-rtl``). Its changes reach 210 registers, 48 of them new, so the
cells are not added by hand. ``scripts/eco_plan.py`` takes the input cone of
each changed register from the synthesis of the patched RTL, down to registers,
ports and macro pins that the start has, and ``flow/reset_window.tcl`` builds
it beside the register: 511 cells, the 48 registers and 86 ties. Each new
register takes its neighbour's scan enable and chain position, except
``table_ready``, and a new clock leaf from the parent of its neighbour's leaf,
because every leaf of the start already drives eight sinks, the fanout limit.
The 529 cells of the old cones are left in place, driving nothing, so that no
cell of the start moves. Buffers are added where the new cones overload a net,
and the new paths are repaired to the 133 MHz grade's 0.5 ns margin with every
cell of the start untouched (run record "Reset window of release 1.6"). The
partition is that of release 1.4.
