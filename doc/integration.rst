Integrating Parrotlet-RBM
=========================

The block is hardened once and placed twice on the chip, one copy per port.
Each copy is a rectangle with its pins on three edges and its supply pins on
M9. This page tells you what the chip must provide around it.

Clocks and resets
-----------------

``clk`` (1.45 GHz) and ``pclk`` (100 MHz) enter at the south edge, near the
centre. They are asynchronous to each other. Both clocks must run during a
reset, and each reset must be held for the minimum lengths that the interface
specification gives (64 ``clk`` and 4 ``pclk`` cycles for ``rst_n``, 4 ``pclk``
and 8 ``clk`` cycles for ``presetn``). Both resets are synchronized inside the
block, so you can drive them from any source.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

============== ====== ================ =====================================
Interface      Edge   Budget           Note
============== ====== ================ =====================================
``seg_*``      west   275 ps in, out   connection engine side
``sts_*``      west   275 ps in, out   connection engine side
``dma_*``      east   345 ps in, out   host DMA, across the die
``apb_*``      south  4 ns in, out     on ``pclk``
``scan_*``     south  2 ns in shift    200 MHz shift clock
============== ====== ================ =====================================

Inputs are taken to be driven by ``BUFx2_ASAP7_75t_L`` and outputs to carry
10 fF. Every input goes straight into a flop, and every output comes from a
flop, except the four handshake outputs, which pass one gate that forces them
low in reset.

Test
----

Tie ``test_mode`` low in functional use. In shift, ``scan_en`` is high and
both clocks run at 200 MHz. The block has 16 chains: ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 14 hold ``clk`` flops and chain 15 holds the
``pclk`` flops, so no chain crosses a clock domain. The scan flops' outputs
are inverting, so a chain inverts an odd or even number of times according to
its length; the scan shift simulation prints the expected pattern of each
chain.

Power
-----

The block's supply straps are vertical lines on M9, and they are its supply
pins along their whole length, so the chip grid can join them anywhere. M8 is
left free inside the block.
Signals use M1 to M7 only. Every fourth M7 track, counted from the first track
of the kit's M7 grid, is kept free inside the block for chip nets that cross
it.

Sizing
------

The bank count ``NUM_BANKS`` is a parameter of ``rbm`` from 5 to 8. The
hardened block is built at 5 banks (320 pages, 80 KB of pool). Each bank adds
16 KB of pool and four payload macros and one link macro.
