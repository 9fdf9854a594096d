First full pass
===============

These runs took the full design from placement through the clock tree,
global and detailed routing, the final views and GDS, at 8 threads for the
stages after placement. Figures are the flow's own reports (``4_cts.rpt``,
the global router's log, ``6_final.rpt``), setup at SS and hold at SS and FF
with the SDC's derates. The final figures come from the flow's own
extraction, which has to step over the router's shorts, so they are
estimates while markers remain.

======= ============ ================================= ========= ========== ========= ============ ========
Run     RTL          Layout change                     CTS WNS   GR over    Markers   Final setup  Hold
                                                       (ps)      capacity   left      SS (ps)      SS / FF
======= ============ ================================= ========= ========== ========= ============ ========
route-1 2c99935      first clock tree and route        -151.6    18% of die 44,005    not reached  --
route-2 read chain   channels 12.96 um, west band 60%  -103.1    19%        40,374    no extraction --
route-3 d17d4bf      channels 9.07 um, west band 72%   -30.5     8%         35,147    -63.2        -36.9 / -24.0
route-4 d17d4bf      trunks pinned to M6 and M7,       -35.7     7%         30,010    -80.7        -53.7 / -35.9
                     two-line channel columns
route-5 d17d4bf      link macros out of the spine      -5.5      2.6% (1)   10,996    -35.4        -46.2 / -26.3
                     (commit ef924c7)
route-6 d17d4bf      route-5 with port buffers and     -39.6     --         16,861    stopped      --
                     hold and slew margins                                  (2)
======= ============ ================================= ========= ========== ========= ============ ========

(1) From the same placement in trial e6 below. (2) Still falling slowly
after seven passes; the run was stopped and its changes taken back.

Clock tree
----------

The first tree put the macros 105 ps ahead of the registers at SS, as the
specification asks, and the drain's link walk then missed by 150 ps into the
link macros' address pins, since the bank granted a read and presented the
address to the macro in one cycle. The bank now registers the link macro's
inputs and returns the entry straight from the macro, still two cycles after
the grant, and the CTS stage went from -103 ps to -30 ps. The clock report
on route-5 passes at SS in both modes::

  ss func: clk insertion 331.8 to 421.7 ps, mean 370.3 ps, skew 36.1 ps over 24692 registers
  ss func: clk macro advance 87.8 ps (u_front.u_tracker.g_table[0].u_table.u_sram/rclk)
           to 104.0 ps (g_bank[4].u_bank.u_link_ram.u_sram/clk), spread 16.2 ps over 35 macro clock pins

Hold repair after the tree added about 10,000 buffers, almost all on scan
links between neighbouring flops, where 20 to 40 ps of skew at FF beats the
flop's clock-to-output.

Routing
-------

The first passes left 30,000 to 44,000 router markers, mostly M6 shorts. Two
causes were found by reading the global router's congestion report by place
and the nets through its worst gcells:

- Five 512-bit read buses ran from the banks to the drain along the spine.
  The banks now share one read chain (commit d17d4bf).
- The link macros stood in the spine at the channel mouths, where the
  channels' wires turn into the spine, and cut its height by a quarter
  there. Moving them to a column at the south edge cut the placer's
  congested gcell edges from 3,438 to 37 and the markers from 30,010 to
  10,996.

Wider channels did not help: at 12.96 um the bands grew too narrow for the
front and the drain, and the global router found 19% to 27% of the die over
capacity against 8% at 9.07 um. Emptying the channels or fencing the banks'
flops into them lost 130 to 190 ps at placement. The trials, each judged at
placement and by a global route with the routing stage's layer adjustments:

===== =============================================== ========== ========== ===========
Trial Change from the placement of commit d17d4bf (3)  Placed WNS Congested  GR over
                                                       (ps)       edges      capacity
===== =============================================== ========== ========== ===========
v2    channels 12.96 um, capped at 50% cells           -186.5     10,019     --
v3    channels 12.96 um                                -42.7      6,940      27% (routed)
v4    channels 12.96 um without rows                   -184.5     10,009     --
v5    channels 12.96 um, bank flops fenced in them     -177.4     10,067     --
e1    channels 9.07 um, west band 60%                  +7.7       3,589      8%
e2    channels 12.96 um, capped at 30% cells           -159.0     10,021     --
e3    e1 at a placement density of 0.5                 -56.0      2,590      8%
e4    e1 with a west band of 72%                       +13.2      2,389      7%
e5    e4 with the link macros at the banks' east edges -47.9      1,324      6%
e6    e4 with the link macros at the south edge        +12.7      37         2.6%
===== =============================================== ========== ========== ===========

(3) v2 to v5 ran on the RTL before the read chain, e1 to e4 on the read
chain before the link registers, e5 and e6 on commit d17d4bf.

The 10,996 markers left on route-5 lie along the west channels and over the
payload macros beside them, and at the channel mouths in the spine. The
router's own diagnosis names the wires over ``g_bank[0].u_bank.g_lane[1]``
and suggests wider channels there or fewer supply via stacks over the
macros. That is the next step, together with port buffers (route-6 placed
them all and lost 50 ps), hold repair with a margin and a slew margin on the
global routes.

Conformance on route-5 finds 238 lower-layer shapes on the clock nets above
the leaf buffers (2,578 on route-2, before those nets were pinned to M6 and
M7 for the router), no padding fault and nothing on the reserved M7 tracks.

Sign-off of route-5
-------------------

The whole sign-off ran on route-5's layout in both modes and at SS, TT and FF
and ended in SIGNOFF FAIL: 22 checks passed (among them equivalence, the
gate-level bench, coverage, mutants, crossings, placement, grid, power,
clocks, sdc and exceptions), ir, drc, lvs, electrical and record failed, and
routing and slack were open on their pending rows. The excerpt is in
``signoff_route5.txt``::

  fail setup/func/SS: -0.12068 ns (at least 0), ... job0_len[0] ...; 1672 of 52786 endpoints miss
  fail hold/func/FF: -0.001904 ns (at least 0), ... record[188] .../SI; 1 of 52779 endpoints miss
  fail drop/VDD: 2.3817 % (at most 2), 16.7 mV at clkbuf_5_8_0_clk (261.522, 20.79)
  fail drop/VSS: 2.9563 % (at most 2), 20.7 mV at clkbuf_5_8_0_clk (261.522, 20.52)
  fail shorts: 694 shorts
  power_mw=341.13

Setup and hold met at TT and at the other mode's corners, except hold at FF
in shift, which misses by the same 1.9 ps at the same scan input. The run took
about 1 h 45 min, of which the constraint audit took an hour, and it was made
without ``--record``.

The spine and the rows
----------------------

``route-10`` ended its last global route with 10,777 gcell edges over
capacity and left 12,146 router markers. Binning its congestion report by
area and reading the nets through the worst gcells gave three causes:

================================== ============= ======== =========
Area (horizontal edges over)       route-10      route-13 route-14
================================== ============= ======== =========
Spine                              4,279         1,748    1,927
Over the payload rows              5,509         2,218    1,375
Die margin north and south         171           69       0
All directions, whole die          10,777        4,484    3,588
Router markers after routing       12,146        1,029    266
Router markers after repair stage  12,146        848      0
================================== ============= ======== =========

- The read registers of every bank stood near the drain. Bank 0's 512, for
  macros at x 66 to 151 um, had a mean x of 187 um, and bank 4's (macros
  at 151 to 236 um) of 257 um, so the macros' read nets ran the spine.
- The write registers sat beside their macro pins, and the same bit of
  two banks sat at the same height in two channels. The repair buffer that
  fed both stood in one of them, and the bit crossed the macros between
  them on M6 (``net20236``: a buffer at (173, 52) um feeding bank 3's bit
  at (89, 14) and bank 4's at (174, 14)).
- The table macros filled 33.6 of the spine's 47.7 um at its west end, where
  all that leaves the west band and the mouths of the two westmost channels
  had two slots of 7 um.

``route-13`` moved the tables to the north-west corner of the west band
and held both kinds of payload register to their pair's channel during
global placement. Setup at SS after the repair stage went to +18.6 ps and
the markers to 848, but 2,073 write bus nets still carried 87 mm of M6 over
the payload macros, and the router's own diagnosis named wires over the
bank 2 macros. ``route-14`` holds the write registers to a 17 by 10 um
region in the spine at each channel mouth instead, and its repair stage
ends with no router marker::

   eco: before: setup ss 11.4 ps, ff 139.1 ps, hold ss 1.5 ps, ff -3.8 ps
   eco: after: setup ss 11.4 ps, ff 138.6 ps, hold ss 20.5 ps, ff 7.0 ps
   router_markers 0
   global_route_overflow_edges 3588

The global router still ends over capacity on 3,588 edges (1,927 in the
spine, 1,375 over the rows), so the routing stage still runs with
congestion allowed and the item stays in the pending list. The clock report
passed on ``route-13`` at SS and FF in both modes with 23.9 ps of skew at
SS (44.8 ps on route-10).

The grid's columns
------------------

``scripts/overflow_by_column.py`` bins a congestion report of the global
router by area and by distance to the grid's M9 columns (within 0.6 um of a
column's outer lines counts as on it). On ``route-17``'s last global route::

  overflow_by_column: 28 M9 columns, 4470 gcell edges over capacity
  direction   area       where         edges  excess  mean cap
  Horizontal  north row  away              3       3       7.0
  Horizontal  north row  on a column     386     386       4.5
  Horizontal  south row  away              6       6       7.7
  Horizontal  south row  on a column     709     709       3.4
  Horizontal  spine      away            301     340      20.3
  Horizontal  spine      on a column    2715    7893      16.2
  routed horizontal wires across the spine at x = 200 um: M2 628, M4 596, M6 562, 1786 in all

3,810 of the 4,120 horizontal edges over capacity lie on a column, and every
one of the ten columns across the spine between the rows carries some
(from 19 edges at the channel column at 87.2 um to 498 at the nine lines at
192.4 to 194.7 um). The global router's own summary says that each edge
over its adjusted capacity still has free tracks. The cause is the rails'
via stacks: each rail that crosses a column's line of its net gets a stack
from M2 to M9, whose M4 and M6 pads take about two M4 and one or two M6
tracks, so that a gcell row of 0.57 um on a column keeps about 16 of the 24
horizontal tracks that the layer adjustments leave elsewhere in the spine.
The routed wires across the spine are about 21 a gcell row, so each column is
a wall about five tracks short in every row.

The probe ``make probe-rail-stacks`` global-routes route-17's tree database
with all stacks, and with the stacks of each rail kept on only two or one of
its net's lines in each column (four threads, so the first column differs
from the routing stage's eight-thread figures):

=============================== ============ ============ ============
Lines of a net stacked on each  all          2            1
rail in a column
=============================== ============ ============ ============
Rail via boxes removed          0            130,263      193,508
Edges over adjusted capacity    7,658        6,120        6,487
(router's summary)
Entries in the report           4,532        3,742        4,039
Spine, horizontal, on a column  2,730 edges  2,351 edges  2,351 edges
                                8,136 tracks 5,958 tracks 5,953 tracks
=============================== ============ ============ ============

Fewer stacked lines narrow each wall but leave it, since every rail still
needs a stack in every column: the gcell that holds it loses the same
tracks. The spine passes a column without overflow only with at most about
16 wires a gcell row (some 1,400 across the spine against 1,786), or with
no column across it, which the drop rules out (the plan's power grid
section: a rail 42.5 um between feeds would drop about 6%). The probe's
thinner stacks were not taken into the flow. The plan's channel and spine
budget now counts the columns; the overflow stays open as the flow's own
pending item.

The same walls took two clock trunk nets off M6 and M7 on ``route-17``:
``clknet_1_0_0_clk`` dropped to M5, M4 and M3 to pass the column at
192.4 um. The tree builder gives its upper nets double spacing, which leaves
such a wire about one legal M6 track a row between the stacks' pads.
``route-18`` (commit f715599) routes the 72 clock nets above the leaf buffers
that had it at the plain width and spacing, from route-17's tree database:

========================================== ============ ============
Figure                                     route-17     route-18
========================================== ============ ============
Conformance, clock layers                  28           0
Setup at SS after the repair stage (ps)    +2.9         +3.6
Hold at FF after the repair stage (ps)     +7.5         +6.8
Router markers after the repair stage      0            0
Edges over capacity, last global route     4,470        3,969
of them horizontal on a column             3,810        3,618
Routed wires across the spine at 200 um    1,786        1,745
Clock insertion at SS, func (ps)           315.6-387.8  328.4-403.2
Macro advance spread at SS, func (ps)      10.6         15.1
Clock report, SS and FF in both modes      PASS         PASS
========================================== ============ ============

The final stage's wiring check found one loop on ``clknet_leaf_59_clk`` on
M1 at (294.5, 78.1) um in route-18, which the router does not count as a
violation; route-17 had none.
