Rata-BP interface
=================

Rata-BP has one clock for its datapath (``clk``, 125 MHz, or 133.33 MHz in the
133 MHz speed grade), one for its register port (``apb_pclk``, 50 MHz,
asynchronous to ``clk``), and an active-low reset for each. Projections arrive on a 128-bit AXI4-Stream, pixels leave on a 64-bit
AXI4-Stream, and software controls the block through 32-bit APB3 registers.
All stream signals are sampled on the rising edge of ``clk`` and all APB
signals on the rising edge of ``apb_pclk``.

This page states what a user of the block sees. It is written so that a
testbench can be built from it and from the reference model alone.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 8 ns in functional mode (7.5 ns in the 133 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released inside the block
       by a two-stage synchroniser
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 20 ns in functional mode
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, handled like ``rst_n`` in its own domain
   * - ``s_axis_proj_tdata``
     - in
     - 128
     - one projection beat (see `Projection stream`_)
   * - ``s_axis_proj_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_proj_tready``
     - out
     - 1
     - block accepts the beat; driven from a register
   * - ``s_axis_proj_tlast``
     - in
     - 1
     - last beat of a batch
   * - ``m_axis_pix_tdata``
     - out
     - 64
     - one pixel (see `Pixel stream`_)
   * - ``m_axis_pix_tvalid``
     - out
     - 1
     - pixel valid
   * - ``m_axis_pix_tready``
     - in
     - 1
     - consumer accepts the pixel
   * - ``m_axis_pix_tlast``
     - out
     - 1
     - last pixel of a run
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid in the cycle in which ``apb_pready`` completes a read,
       zero in every other cycle
   * - ``apb_pready``
     - out
     - 1
     - completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid with ``apb_pready``, zero in every other cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate open and holds both resets inactive; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Port timing
-----------

The block is signed off in two speed grades on one layout. They differ only
in the period of ``clk``, and every external delay keeps its value in ns,
because the neighbouring blocks are the same silicon whatever the grade. The
block's own window at a port is the period less the external delay, so it
shrinks by the whole 0.5 ns in the faster grade. Each budget counts from the
mean clock arrival of the block's registers, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 18 18

   * - Ports
     - Clock
     - Outside the block
     - Window, 125 MHz (8 ns)
     - Window, 133 MHz (7.5 ns)
   * - ``s_axis_proj_tdata``, ``s_axis_proj_tvalid``, ``s_axis_proj_tlast``
       in, ``s_axis_proj_tready`` out
     - ``clk``
     - 5.2 ns
     - 2.8 ns
     - 2.3 ns
   * - ``m_axis_pix_tready`` in, ``m_axis_pix_tdata``, ``m_axis_pix_tvalid``,
       ``m_axis_pix_tlast`` out
     - ``clk``
     - 3.6 ns
     - 4.4 ns
     - 3.9 ns
   * - APB inputs and outputs
     - ``apb_pclk``
     - 8.0 ns
     - 12.0 ns
     - 12.0 ns
   * - ``scan_en``, ``test_mode`` in functional mode
     - ``clk``
     - 5.2 ns
     - 2.8 ns
     - 2.3 ns
   * - ``rst_n``, ``apb_presetn``
     - none
     - pin to synchroniser at most one core period
     - 8.0 ns
     - 7.5 ns
   * - every port in mode ``shift``
     - 40 ns tester clock
     - 12 ns
     - 28 ns
     - 28 ns

Paths between ``clk`` and ``apb_pclk`` are bounded by one core period, 8.0 ns
or 7.5 ns, and their hold checks are dropped. ``scan_in`` and ``scan_out`` are
timed in mode ``shift`` only.

Operation
---------

A run reconstructs the bands ``BAND_FIRST`` to ``BAND_LAST`` of one slice.
You load the cosine table, write ``BANDS``, and write 1 to ``CTRL.START``. The
block then raises ``s_axis_proj_tready`` whenever it can take a beat, and you
stream the whole sinogram once for every band of the run, 16 batches a band.
Pixels leave on the pixel stream as soon as each band is finished.
``STATUS.BUSY`` falls one ``clk`` cycle after the last pixel of the run has been
accepted.

Sizes at the planned ``LANES`` = 8:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - views, view step
     - 512, π/512
   * - channels per view, sample format
     - 512, 16-bit two's complement
   * - polar grid
     - 256 radii (0 to 255) by 1,024 angles, angle step 2π/1024
   * - bands
     - 64, band b holds radii 4b to 4b+3
   * - batches per band, views per batch
     - 16, 32
   * - beats per batch
     - 2,048
   * - pixels of a slice
     - 512 by 512

Projection stream
-----------------

Batch q (0 to 15) of a band carries views 32q to 32q+31. Beat n of the batch
(0 to 2,047) carries channel ``n / 4`` of the eight views held by partition
``p = n mod 4``. Within the beat, bits ``16l+15:16l`` hold the sample of
view ``32q + 31 - 8p - l`` for l = 0 to 7. This channel-major, corner-turned
order is what the producer must deliver; a row-major sinogram has to be turned
before it reaches the block.

``s_axis_proj_tlast`` is expected on beat 2,047 of every batch and nowhere
else. The block keeps its own beat count and frames on it as follows.

- ``tlast`` on beat 2,047: the batch is complete.
- ``tlast`` on an earlier beat n: ``STATUS.FRAME_ERR`` is set, the batch is
  taken as complete after beat n, and the next beat starts the next batch.
  Channels that the short batch did not deliver keep the stale contents of the
  view store half; beats since the last complete group of eight are dropped.
- no ``tlast`` on beat 2,047: ``STATUS.FRAME_ERR`` is set, the batch is
  complete, and every further beat is accepted and dropped up to and including
  the next beat with ``tlast``. On the last batch of a run nothing is dropped:
  ``tready`` falls, and the next ``START`` frames from beat 0.

After a framing error the block's batch count can be out of step with the
producer's, so that the run ends before the producer's last batch or waits for
beats that never come. Recover with a core reset, and restart the producer at
beat 0 of a batch.

A group of eight beats (two channels for every partition) is written into the
view store in one write slot, and ``tready`` is low for one cycle after every
eighth beat, so the port takes at most eight beats in nine cycles. The block
takes beats of batch q+1 while it
computes batch q, and stops taking them (``tready`` low) while batch q+1 is
loaded and batch q is still being computed. Beats of the first batch of band
b+1 are taken while band b is resampled.

``tready`` is low while ``rst_n`` is asserted, while no run is active, and
once the last batch of the run has been taken.

Pixel stream
------------

.. list-table::
   :header-rows: 1

   * - Bits of ``m_axis_pix_tdata``
     - Meaning
   * - 31:0
     - pixel value, two's complement, in units of 2\ :sup:`-7` sample LSB summed
       over all 512 views (see the specification)
   * - 40:32
     - column x, 0 to 511
   * - 47:41
     - zero
   * - 56:48
     - row y, 0 to 511
   * - 63:57
     - zero

Pixel (x, y) lies at ``X = x - 255.5``, ``Y = y - 255.5`` from the slice centre,
with X along the detector direction of view 0. Every pixel leaves exactly once
per slice. A run with ``BAND_FIRST`` = 0 first emits, while band 0 accumulates,
the pixels with ``X² + Y² ≥ 255.5²`` with value zero, in row-major order (y
ascending, then x ascending). After each band b it emits the pixels of the band's
annulus, ``(4b - 0.5)² ≤ X² + Y² < (4b + 3.5)²`` (the lower bound is 0 for b = 0),
in the same row-major order. ``tlast`` marks the last pixel of ``BAND_LAST``.
``tdata`` and ``tlast`` are zero while ``tvalid`` is low, and the stream obeys the
AXI4-Stream rule that a raised ``tvalid`` and its data hold until ``tready``.
Backpressure stalls the resampler and, once the band store is needed by the next
band, the whole computation. ``tvalid`` is low while ``rst_n`` is asserted.

Registers
---------

Registers sit in the ``clk`` domain and are reached through a request and
acknowledge handshake from the APB slave. A register access takes six or seven
``apb_pclk`` cycles, setup phase included, and a ``COS`` access nine. A ``COS``
access that is refused because a run is in progress takes as long as a register
access. An access that starts right after the one before can take up to two
cycles more, and one after a single idle cycle up to one more, while the
handshake returns to zero. Addresses not listed respond with ``pslverr`` and
have no effect, and reads of them return zero. An access to an unlisted address
takes as long as a register access. Unused bits read zero, and ``PROGRESS`` and
``RUN_CYCLES`` reset to zero. Writes to read-only registers, and a ``CTRL``
write with ``START`` at 0, complete normally and do nothing. ``RUN_CYCLES`` is
cleared by an accepted ``START`` and stops at all ones.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5242_0008: 'RB' in 31:16, ``LANES`` in 7:0
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``START``: 1 starts a run; reads return zero
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - bit 0 ``BUSY`` (RO); bit 1 ``FRAME_ERR``, sticky, write 1 to clear
   * - 0x00C
     - ``BANDS``
     - RW
     - 5:0 ``BAND_FIRST``, 13:8 ``BAND_LAST``; reset 0x3F00 (bands 0 to 63)
   * - 0x010
     - ``PROGRESS``
     - RO
     - 5:0 band being accumulated, 11:8 batch being computed. Once the last
       batch of a band has entered the chain, the next band with batch 0; after
       the last band of a run, ``BAND_LAST`` with batch 0 until the next
       ``START``
   * - 0x014
     - ``RUN_CYCLES``
     - RO
     - ``clk`` cycles from START to the end of the last run; counts while BUSY
   * - 0x400 to 0x7FC
     - ``COS[i]``
     - RW
     - cosine table word i = (address - 0x400) / 4, 32 bits as written

Where requests meet
~~~~~~~~~~~~~~~~~~~

- ``START`` while ``BUSY`` is 1 responds with ``pslverr`` and has no effect.
- A write to ``BANDS`` while ``BUSY`` is 1 responds with ``pslverr`` and has no
  effect. ``BAND_LAST`` below ``BAND_FIRST`` makes ``START`` respond with
  ``pslverr`` and do nothing.
- A read or write of ``COS[i]`` while ``BUSY`` is 1 responds with ``pslverr``
  and never reaches the table, so the sweep's read in that cycle is untouched.
  Reads return zero.
- A write of 1 to ``FRAME_ERR`` in the cycle in which the block sets it leaves
  it set.
- ``RUN_CYCLES`` and ``PROGRESS`` may be read at any time; a read returns the
  value of one ``clk`` cycle.
- Loads never reach a view store half that is still being read: the block
  holds ``tready`` low instead.

Resets
------

``rst_n`` alone resets the whole ``clk`` domain: any run is abandoned, the
registers take their reset values, ``tready`` and ``m_axis_pix_tvalid`` are low,
and a beat or pixel in flight is lost. The cosine table keeps its contents. The
band banks and view stores hold only run data, which every run writes before it
reads, and a core reset during a run can change words of them. After a core
reset you start a new run with the projection stream at beat 0 of the first
batch. An APB access that is waiting for the core when ``rst_n`` is asserted, or
that starts while the core is in reset (including the first ``apb_pclk`` cycle
after ``rst_n`` is released, until the release has reached the APB domain),
completes with ``pslverr``. An access that the core had already answered when
``rst_n`` is asserted can instead complete without ``pslverr``, within three
``apb_pclk`` cycles of the assertion, with the effect that it had before the
reset. An access that completes with ``pslverr`` does so within four
``apb_pclk`` cycles of the reset's assertion, or within two of its setup phase
if it starts in reset, and has no effect, with one exception: a ``COS`` write
that had already reached the table before the reset stays in the table, because
the table is not reset. The request register of the crossing is cleared by
``rst_n``, so no request survives a core reset.

``apb_presetn`` alone resets the APB slave: an access in progress is abandoned
and its response is lost. An access that had already been passed to the core
completes there, and its effect stands. ``apb_presetn`` does not reset the
crossing's request, address and data registers or the acknowledge
synchroniser. After an APB reset the slave accepts a new access only once the
request and the synchronised acknowledge are both low, so that a reset at any
phase of a handshake neither loses nor invents a core access. Until then the
access phase waits with ``pready`` low. An access that starts while
``apb_presetn`` is asserted, or before its release has taken effect, waits with
``pready`` low until the slave leaves its reset, and is then served as if it
started then. The first access after an APB reset can take up to ten cycles
more than usual, while the slave leaves its reset and the handshake that the
reset cut returns to zero. A running slice is not disturbed by an APB reset.

Either reset may be asserted at any phase of either clock, close to a clock edge
included. An access then reaches the core whole or not at all, and a ``COS``
write that meets a core reset leaves its entry old or new and every other entry
as it was, provided that the APB master changes its outputs only at rising edges
of ``apb_pclk``, also when ``apb_presetn`` is asserted. ``pready`` is low from
the assertion of ``apb_presetn``.

Test
----

In mode ``shift`` both ``clk`` and ``apb_pclk`` carry the same 25 MHz tester
clock, ``test_mode`` and ``scan_en`` are 1, and each of the eight chains shifts
from ``scan_in[k]`` to ``scan_out[k]``. Top chain k passes the top's own
segment k and then chains 2(k mod 2) and 2(k mod 2)+1 of partition ``u_part``
k/2. In functional mode ``scan_en`` and ``test_mode`` must be 0, and
``scan_out`` is undefined.

``test_mode`` is a static test signal. From release 1.2 on it holds the memory
enable of all 21 SRAMs low, so neither shift nor capture can start an access,
and every SRAM keeps its contents through a scan test. The request registers
in front of each SRAM are still scanned. They have no reset and hold the last
pattern when test mode ends, so you must leave test mode in exactly this
order:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Condition
   * - 1
     - ``scan_en`` falls
     - after the last unload, ``test_mode`` still 1
   * - 2
     - ``clk`` and ``apb_pclk`` stop low, ``rst_n`` and ``apb_presetn`` are
       asserted
     - ``scan_en`` is 0
   * - 3
     - ``test_mode`` falls
     - ``clk`` stopped low, ``rst_n`` low
   * - 4
     - the clocks restart
     - ``test_mode`` is 0
   * - 5
     - ``rst_n`` and ``apb_presetn`` are released
     - at least one ``clk`` cycle after the restart

With ``scan_en`` at 0 and the core in reset, the first rising edge of ``clk``
loads every request register from reset-cleared sources, so the first falling
edge, which clocks the SRAMs, finds every memory enable low. If ``test_mode``
fell with ``scan_en`` still 1, the restarted clocks would shift the chains
through the request registers and could write leftover data to leftover
addresses, the cosine table included. ``apb_presetn`` is asserted in step 2
because the APB slave's registers also hold the last scan pattern. Enter test
mode the other way round: raise ``test_mode`` only while ``clk`` is stopped
low.

From release 1.4 on each view SRAM has one more request register,
``request_skip``, which holds back a read of the word that the macro already
holds (specification, section "Held view reads"). It is a scan flip-flop in
the chain just ahead of ``request_men``, and its content does not matter in
test mode, because ``test_mode`` holds ``A_MEN`` low whatever it holds. The
first rising edge of ``clk`` after the restart, with the core in reset, clears
it with ``request_men``, so the first read after a scan test is issued.

While ``test_mode`` is 1 the three reset synchronisers are bypassed, so both
domains are out of reset whatever ``rst_n`` and ``apb_presetn`` do. Asserting
either reset in test mode changes no register. A reset that is low when
``test_mode`` falls takes effect at that moment, as an asynchronous assertion.

A reconstruction in test mode is not supported. An APB access to the cosine
table in test mode, with ``scan_en`` at 0, completes as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access while ``test_mode`` is 1
     - Outcome
   * - ``COS`` write
     - completes with OKAY and has no effect; the table keeps its contents
   * - ``COS`` read
     - completes with OKAY, and the data is undefined (the macro's output
       holds its last read)

Partition ports
---------------

``bp_partition`` is only used inside ``rata_bp``; this section is the contract
between the two levels. All inputs are captured on the rising edge of ``clk``.
The port budgets of each grade are the time allowed outside the partition,
counted from the partition's mean clock arrival. The 133 MHz budgets are
derived from flat timing of the top at 7.5 ns (specification, Speed grades).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Direction
     - 125 MHz
     - 133 MHz
     - Mode ``shift``
   * - ``idx_*``
     - in
     - 4.0 ns
     - 3.4 ns
     - 12 ns
   * - ``ld_*``
     - in
     - 4.0 ns
     - 4.4 ns
     - 12 ns
   * - ``psum_in_*``, ``tag_in_*``
     - in
     - 3.5 ns
     - 2.4 ns
     - 12 ns
   * - ``psum_out_*``, ``tag_out_*``
     - out
     - 5.5 ns
     - 4.8 ns
     - 12 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 4.0 ns
     - 4.0 ns
     - 12 ns
   * - ``scan_out``
     - out
     - 4.0 ns
     - 4.0 ns
     - 12 ns

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; reset already synchronised (and held inactive in test mode) by the top
   * - ``idx_hold``
     - in
     - 1
     - this cycle is a write slot
   * - ``idx_even_index``, ``idx_odd_index``
     - in
     - 9 each
     - detector index i0 for the even and the odd sweep segment
   * - ``idx_even_weight``, ``idx_odd_weight``
     - in
     - 8 each
     - interpolation weight w for the even and the odd segment
   * - ``ld_data``
     - in
     - 128
     - one projection beat for this partition
   * - ``ld_valid``
     - in
     - 1
     - ``ld_data`` is a beat for this partition
   * - ``ld_channel``
     - in
     - 9
     - its channel
   * - ``ld_half``
     - in
     - 1
     - the view store half it goes to
   * - ``tag_in_valid``, ``tag_in_select``, ``tag_in_half``
     - in
     - 1 each
     - look-ahead tag of the voxel entering lane 0: voxel present, segment parity
       (0 even, 1 odd), view store half
   * - ``tag_out_valid``, ``tag_out_select``, ``tag_out_half``
     - out
     - 1 each
     - the tag leaving the last lane, straight from its register
   * - ``psum_in_data``, ``psum_in_valid``
     - in
     - 32, 1
     - partial sum entering lane 0
   * - ``psum_out_data``, ``psum_out_valid``
     - out
     - 32, 1
     - partial sum leaving the last lane, straight from its register
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's scan chains; ``scan_out`` is tied low in the RTL and
       wired by scan insertion

Cycle contract, for a broadcast presented in cycle M:

- If ``idx_hold`` is 0 in cycle M, every tag register shifts at the end of cycle
  M (lane 0 takes ``tag_in_*``), and the index pairs of cycle M are used with the
  tags that this shift produces. If ``idx_hold`` is 1, the tags hold and
  ``tag_in_*`` of cycle M is ignored.
- The partial-sum register of every lane updates at the end of cycle M+7 if and
  only if ``idx_hold`` was 0 in cycle M. The tag of a voxel therefore enters a
  lane seven slots before its partial sum does, and the top feeds P0's tag seven
  slots ahead of its zero partial sum.
- A lane adds its value when the tag that it holds for the voxel is valid.
  ``psum_out_valid`` follows ``psum_in_valid`` through the lanes, and
  ``psum_out_data`` is undefined while it is low, because an idle lane's clock
  is gated. The top drives P0's ``psum_in_valid``
  with ``tag_in_valid`` delayed by seven cycles and ``psum_in_data`` with zero.
- A beat with ``ld_valid`` in any cycle up to and including cycle M is part of
  the write made by a hold in cycle M. Between two holds the top delivers
  exactly one even-channel and one odd-channel beat of the same channel pair
  and half, or none.
- Within one pair of lanes (lanes 4g to 4g+3), all valid tags in one cycle
  name the same segment and half.

The voxel whose tag entered P0 in cycle M leaves P3 on ``psum_out_*`` in cycle
M+39, plus one cycle for every hold in between.
