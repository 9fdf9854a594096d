Integrating Parrotlet-RBM
=========================

The block is hardened once and placed twice on the chip, one copy per port.
Each copy is a rectangle of 347.598 x 217.890 um with its signal pins on
three edges and its supply pins on M9. This page tells you what the chip must
provide around it. The registers and the streams are specified in the
interface specification (Parrotlet-RBM interface).

Unless a figure names another run, it comes from the views of run
``rel12-4``, the layout of release 1.2 on the RTL of commit 63ad62e (run
record Release 1.2). The views were built by ``make views`` and read back
by ``make check-views``. The power and IR figures and the sign-off's hold
come from the whole sign-off of ``rel12-4``.

The views were built at commit ee6b0b0, and their read-back ended with
``CHECK_VIEWS FAIL`` and one miss. At SS, the session that wrote the models
gives a worst setup slack of +2.4 ps away from the output ports, while
OpenSTA gives -0.3 ps at ``u_front.u_status.sts_data[44]``. That path starts
at ``sts_ready``, whose input delay in ``rbm_func.sdc`` counts from the clock
pin of ``u_drain.residue_data[508]``, and ``report_checks`` reproduces it
from the views' netlist, ``rbm_ss.spef`` and ``rbm_func.sdc``. The sign-off,
with the block's own constraints, gives +2.4 ps on the same path.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/rbm/views``, and ``make check-views`` reads every one of them back
with the open tools and ends with ``CHECK_VIEWS PASS`` or ``CHECK_VIEWS
FAIL``. The first two lines of each text view name the script, the database
and the commit that made it, and ``MANIFEST`` holds the checksum of every
file.

===================== ================================================================
File                  Content
===================== ================================================================
``rbm.gds``           merged layout, a copy of the one that ``make gds`` writes
``rbm.lef``           abstract: size, pins, supply pins and obstructions
``rbm_ss.lib``,       timing models at SS, TT and FF, functional mode, one corner
``rbm_tt.lib``,       per session
``rbm_ff.lib``
``rbm.v``             routed netlist without fill and tap cells, for timing
``rbm_physical.v``    routed netlist with fill and tap cells
``rbm_lvs.v``         routed netlist with every instance and its VDD and VSS pins,
                      for the chip's LVS
``rbm.spef``          parasitics, linked as ``rbm_ss.spef``, ``rbm_tt.spef`` and
                      ``rbm_ff.spef``
``rbm_func.sdc``,     the block's constraints by mode, with every port delay written
``rbm_shift.sdc``     as a number from a named register clock pin
``rbm_model.sdc``     ``rbm_func.sdc`` without the driving cells, which the models were
                      written from
===================== ================================================================

ASAP7 has one set of extraction rules, so one extraction serves all three
corners and the three SPEF names are one file.

Pins
----

Every signal pin sits on the block's edge. The pins on M4 and M5 are
0.024 um wide and reach 0.084 um into the block, four tracks apart. The two
clock pins are 0.032 um wide on M7 and reach from 0.25 um below the south
edge to 0.25 um above it, so leave that strip free under the block's south
edge.

============================== ====== ===== ===== ==================================
Ports                          Edge   Layer Pins  Span along the edge (um)
============================== ====== ===== ===== ==================================
``sts_*``                      west   M4    66    y 29.676 to 42.156
``seg_*``                      west   M4    579   y 59.244 to 170.220
``dma_*``                      east   M4    627   y 60.780 to 180.972
``scan_*``, ``test_mode``      south  M5    34    x 6.252 to 128.556
``apb_*``                      south  M5    81    x 2.028 to 173.676
``presetn``, ``rst_n``         south  M5    2     x 174.636 and 175.020
``clk``, ``pclk``              south  M7    2     x 173.776 and 174.288
============================== ====== ===== ===== ==================================

The inputs ``apb_pwdata[31:10]`` and ``seg_tuser[63:58]`` reach no cell, so
the models give them no arc. ``seg_tuser[63:58]`` are reserved and must be
zero on the first beat of a segment (interface specification, Segment
sideband). ``apb_pwdata[31:10]`` may carry any value.

Routing over the block
----------------------

M1 to M6 are blocked over the whole block. On M7, every fourth track of the
kit's M7 grid is kept free for chip nets that cross the block, which is
tracks x = 0.016 + 0.256 k um for k = 0 to 1357. The abstract leaves each of
them open for 0.048 um on either side of its centre line, which is a
minimum-width M7 wire and its spacing, over the full height of the block.
Everything else on M7 is blocked.

M8 carries no strap, but the via stacks from the rails to the M9 supply
lines land on it under every supply column. Those landings run the whole
height of the block, so no horizontal M8 track crosses it. M9 holds the
supply lines and nothing else.

Power
-----

The supply pins are the block's M9 lines: 174 lines of 0.144 um on a
0.256 um pitch, 90 of VDD and 84 of VSS, in columns between
x = 8.26 um and x = 341.21 um. Each line runs from y = 1.04 um to y = 216.85 um and is a
pin along its whole length, so your grid can join it anywhere. Each line is
centred between two reserved M7 tracks, so its via stacks stay off them.

================================== ======================= =============================
Figure                             Value                   Source
================================== ======================= =============================
power, workload activity           342.2 mW per copy,      whole sign-off of ``rel12-4``
                                   684.4 mW for both
static IR drop inside the block    VDD 1.84%, VSS 1.90%    whole sign-off of ``rel12-4``
limit for the block's own drop     2% per rail             targets
================================== ======================= =============================

The drop was computed with every M9 line fed along its whole length, and with
4 mW for each 256x128 payload macro, 2.5 mW for each table macro and 1 mW
for each link macro. The chip's own drop to the M9 lines adds to the block's,
so the chip's share of the supply budget must leave the block its 2%.

Clocks and port timing
----------------------

``clk`` (1.45 GHz) and ``pclk`` (100 MHz) enter at the south edge, near the
centre, on M7. They are asynchronous to each other, and the block works at
any ratio of the two. ``pclk`` may stop between APB accesses (interface
specification, Ports). The port budgets count
from the mean clock arrival at the block's registers, so the chip's tree
must reach each ``clk`` pin that much earlier than the registers on the
other side of the ports. The timing models place every check and
clock-to-output arc at the clock pin, so a chip that times with them sees
this latency without further settings.

=============================================== ============ ============
Clock latency inside the block (ps)             SS           FF
=============================================== ============ ============
``clk``, mean arrival at the registers          358.2        237.2
``clk``, earliest to latest clock tree path     221.8, 377.5 149.1, 252.3
``pclk``, mean arrival at the registers         117.5        72.3
``pclk``, earliest to latest clock tree path    84.9, 88.7   57.5, 59.5
=============================================== ============ ============

The mean arrivals are those that the functional SDC reads, midway between
the early and late derated paths, with the SDC's driving cell at the clock
port; OpenSTA gave them from the views' netlist, SPEF and ``rbm_func.sdc``,
one corner a session. The clock tree paths are the models' nominal values
for an ideal edge at the pin (the first entry of each table), without the
driving cell, which is why the ``pclk`` mean lies above its latest path. The
earliest ``clk`` path ends at the SRAM clock pins, which are clocked ahead
of the registers on purpose.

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
10 fF. The table below gives, for each interface, the worst of the ports
that ``make check-views`` compares (18 ports, listed in the hand-off
record), from the models, with an ideal edge at the inputs and 10 fF on the
outputs. A setup
or hold figure is the time that data must be stable before or after the
edge at the ``clk`` or ``pclk`` pin, and is negative when data may arrive
after it.

==================== ========================= ========================
Ports                SS (ps)                   FF (ps)
==================== ========================= ========================
``seg_*`` inputs     setup 14.4, hold 259.5    setup -26.0, hold 188.3
``sts_ready``        setup 22.7, hold 202.4    setup -33.9, hold 165.8
``dma_tready``       setup -72.4, hold 278.5   setup -69.3, hold 194.5
``apb_*`` inputs     setup 296.6, hold 30.6    setup 157.6, hold 23.0
``seg_tready``       clock-to-out 524.9 to     clock-to-out 322.8 to
                     672.6                     423.4
``sts_*`` outputs    clock-to-out 428.6 to     clock-to-out 272.6 to
                     607.3                     387.6
``dma_*`` outputs    clock-to-out 457.8 to     clock-to-out 286.5 to
                     636.9                     403.5
``apb_*`` outputs    clock-to-out 209.3 to     clock-to-out 126.0 to
                     322.5                     199.1
==================== ========================= ========================

Note these points when you read the models:

- The setup and hold arcs already hold the block's on-chip variation (5% on
  cells and nets, 10% on the SRAMs). The clock-to-output and clock tree arcs
  are nominal. Apply your cell derate to the block's instance as to any
  cell, and no check derate. With that, the models matched the block's own
  timing at the ports within 1 ps on every clock-to-output arc and within
  7 ps on the input arcs but the hold of ``seg_tuser[0]`` (14.4 ps at SS,
  8.4 ps at FF) and of ``sts_ready`` (8.3 ps at FF). Wherever they differ
  by more than 0.1 ps the model is on the pessimistic side, where the layout
  tool's timer and OpenSTA give some cells different delays. Clock
  uncertainty is not in the models.
- The SS model gives ``clk`` a minimum period of 687.2 ps, the 689.6 ps
  period less the worst setup slack of 2.4 ps in the session that wrote it,
  and ``pclk`` one of 441.6 ps.
- ``rst_n`` and ``presetn`` have a setup arc only. Each feeds only the first
  stage of its synchronizer, and the block bounds that path to one period of
  its clock.
- Hold inside the block is met with +6.5 ps to spare at FF in the flow's
  own timing of ``rel12-4`` (+6.5 ps in its sign-off). No flat timing
  of the block inside a chip netlist was run here; a chip that times the
  block flat, with its own SPEF and a different clock arrival at the
  ``clk`` pin, should check hold inside the block again, since that margin
  is small.

``rbm_func.sdc`` and ``rbm_shift.sdc`` are the block's own constraints, for
timing the block alone from its netlist and SPEF. Their port delays refer to
a register clock pin inside the block by name, as the mean arrival above,
and their driving cells name no library, so they read at any corner.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer inside the block, so you can drive them from any source. Run
both clocks during a reset, and hold each reset for its minimum length.

============ ======================================= =========================
Reset        Minimum length                          Resets
============ ======================================= =========================
``rst_n``    64 ``clk`` cycles and 4 ``pclk`` cycles contexts, islands, pages,
                                                     queues and counters
``presetn``  4 ``pclk`` cycles and 8 ``clk`` cycles  the APB side
============ ======================================= =========================

From the second rising edge of its clock after a reset pin changes, the
block holds that domain's handshake outputs low (``seg_tready``,
``sts_valid`` and ``dma_tvalid`` for ``rst_n``, ``apb_pready`` for
``presetn``), so no transfer completes while the logic behind a port is in
reset. Each reset may be applied alone, and the other domain keeps running.
An APB access to a core register while the core is in reset completes with
``apb_pslverr`` and reads zero. Bit 0 of ``STATUS`` tells you when the core
is out of reset. The exact cycles are in the interface specification,
section Resets.

After each core reset the block writes zeros to every word of its table and
link memories before the core leaves reset. This takes 129 ``clk`` cycles,
and ``seg_tready`` can first rise 131 cycles after the synchronizer releases
the core reset. Poll ``STATUS`` rather than counting cycles. In exchange, a
chip's gate-level simulation that starts with every flop and memory word
unknown sees no unknown at a defined output once the resets have acted (the
four-state check passes on release 1.2's RTL and routed netlist).

Test
----

Tie ``test_mode`` low in functional use. In shift, ``scan_en`` and
``test_mode`` are high and both clocks run at 200 MHz, with 2 ns of input
and output delay on the scan ports, as ``rbm_shift.sdc`` states. The block
has 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold ``clk``
flops and chain 15 holds the ``pclk`` flops, so no chain crosses a clock
domain. The scan flops' outputs are inverting, so a chain inverts an odd or
even number of times according to its length. The scan shift simulation
prints the expected pattern of each chain. In ``test_mode`` the reset
synchronizers are bypassed and the reset pins act directly.

Estimates
---------

The SRAM views are typical only, so every figure that includes an SRAM path
carries a 10% derate in place of real SS and FF views and is an estimate.
That covers the timing models, the clock latency to the SRAM clock pins, the
power and the IR drop, which uses the SRAM powers listed above rather than
their views.

Sizing
------

The bank count ``NUM_BANKS`` is a parameter of ``rbm`` from 5 to 8. The
hardened block is built at 5 banks (320 pages, 80 KB of pool). Each bank adds
16 KB of pool and four payload macros and one link macro.
