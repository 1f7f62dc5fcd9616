Integration notes
=================

Rata-BP is delivered as one hard macro, ``rata_bp``, which contains four copies
of the hardened partition ``bp_partition``. You place it as one block and see
only its own pins.

Clocks
------

``clk`` must be the SoC's 125 MHz clock, a quarter of the 500 MHz DDR3-1000
clock, and ``apb_pclk`` the 50 MHz peripheral clock. The two are treated as
asynchronous. Every crossing between them is inside the block, through two-flop
synchronisers, so no timing relation between the clocks is needed outside. In
scan shift both ports must carry the same 25 MHz tester clock.

Resets
------

``rst_n`` and ``apb_presetn`` may be asserted asynchronously and released at
any time; each is synchronised inside the block. A reset of one domain alone is
safe, and what it does is given under "Resets" in the interface document. The
SRAMs keep their contents across a reset, so the cosine table survives a core
reset but not a power cycle. After power-up you must write the whole table
before the first run.

Projection producer
-------------------

The filter block must deliver each batch in the corner-turned, channel-major
order of the interface document (section "Projection stream"), not row by row.
Beat n of a batch carries one channel of the eight views of partition n mod 4.
A row-major stream would need a masked write for every sample and would stall
the chain about three times as long as it computes. The producer sends the
whole sinogram once for every band of a run, 64 times for a full slice.

The block takes the stream into a register at its west edge without any logic
in front of it, and drives ``tready`` from a register. The producer's
launching flops and ``tready`` capture may therefore use 5.2 ns of the 8 ns
period, as the specification's budget states.

Pixel consumer
--------------

Pixels leave in band order, not row order, each with its coordinates, and every
pixel of the slice leaves exactly once. A consumer that writes the slice to
memory uses the coordinates as the address. ``tlast`` marks the last pixel of
the run. The block may be stalled by ``tready`` at any time; a long stall stops
the computation once the band store is needed again.

Register port
-------------

A register access takes five or six ``apb_pclk`` cycles, and a cosine-table
access seven or eight, because each crosses into the core domain. Accesses made while the core is in
reset complete with ``pslverr``. The cosine table cannot be read or written
while a run is in progress.

Physical view
-------------

The projection stream's pins are on the west edge, the pixel stream's on the
east edge, and the APB, clock, reset and test pins on the north edge. Signals
use Metal1 to TopMetal1, and the supply grid is on TopMetal2, which you connect
to from above. The block's static IR drop, measured from its TopMetal2 supply,
is held within 3% per rail, shared as 1% in the top level's grid and 2% inside
each partition.
