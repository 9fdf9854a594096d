Hand-off views
==============

Rel12-4
-------

``make views`` and ``make check-views`` ran on release 1.2's layout
(``rel12-4``) in the build folder of its sign-off, at commit ee6b0b0, from
which every view names itself. The check ended with one miss
(13:14 to 13:18 UTC)::

   check_views: rbm.lef:  627 pins on M4 at the east edge
   check_views: rbm.lef:  117 pins on M5 at the south edge
   check_views: rbm.lef:    2 pins on M7 at the south edge
   check_views: rbm.lef:  645 pins on M4 at the west edge
   check_views: rbm.lef: VDD has 90 shapes on M9
   check_views: rbm.lef: VSS has 84 shapes on M9
   check_views: rbm.lef: M7 open on 1358 of 1358 reserved tracks, 130.336 um of the width open; obstructions on M1 (1), M2 (1), M3 (1), M4 (1), M5 (1), M6 (1), M7 (1358), M8 (130)
   check_views: rbm_ss.lib: 1484 Reg Clk to Q, 615 hold, 2 max clock tree path, 2 min clock tree path, 2 period, 617 setup, 2 width
   check_views: 72 port figures compared, largest difference 14.4 ps; the model may be 20 ps more pessimistic and 3 ps more optimistic than the block
   check_views: worst setup slack at the other ends: 2.4 ps at u_front.u_tracker.s3_end_pick[5][1]$_DFFE_PP_/D in the model session, -0.3 ps at u_front.u_status.sts_data[44]$_DFFE_PP_/D here
   check_views: miss: worst setup slack at SS away from the output ports is -0.3 ps here and 2.4 ps in the session that wrote the model
   CHECK_VIEWS FAIL misses=1

The path that OpenSTA finds starts at ``sts_ready``, whose input delay in
the views' ``rbm_func.sdc`` counts from the clock pin of
``u_drain.residue_data[508]`` (383.2 ps of late arrival at SS). The
sign-off, with ``constraints/rbm.sdc``, gives +2.4 ps on the same path, and
the session that wrote the models finds its worst path elsewhere. The gap
of 2.7 ps between the two readings of the views' input delay was not
traced. A first build of these views, made while commits were landing,
mixed two commits and had the same timing miss.

Route-18
--------

The views were built again by ``make views`` and read back by
``make check-views`` in a clean checkout of commit f91f014, on the build of
that commit's CI dry run, which rebuilt route-18's layout from an empty
build folder with the same DEF. Every view names commit f91f014, and the
check printed the same figures as below, line for line on the LEF, the
Liberty arcs, the 72 port figures and the three slacks: CHECK_VIEWS PASS
misses=0 (06:20 to 06:23 UTC).

The first build of route-18's views:

``make views`` and ``make check-views`` ran in a clean checkout of commit
2f79ce7 whose build folder held the layout of run ``route-18`` (the CI run
of commit f715599; later commits changed no input of it). Every view names
commit 2f79ce7 and the check passed with no miss::

   check_views: rbm.lef: 627 pins on M4 at the east edge
   check_views: rbm.lef: 117 pins on M5 at the south edge
   check_views: rbm.lef: 2 pins on M7 at the south edge
   check_views: rbm.lef: 645 pins on M4 at the west edge
   check_views: rbm.lef: VDD has 90 shapes on M9
   check_views: rbm.lef: VSS has 84 shapes on M9
   check_views: rbm.lef: M7 open on 1358 of 1358 reserved tracks, 130.336 um of the width open; obstructions on M1 (1), M2 (1), M3 (1), M4 (1), M5 (1), M6 (1), M7 (1358), M8 (130)
   check_views: rbm_ss.lib: 1484 Reg Clk to Q, 615 hold, 2 max clock tree path, 2 min clock tree path, 2 period, 617 setup, 2 width
   check_views: 72 port figures compared, largest difference 11.7 ps; the model may be 20 ps more pessimistic and 3 ps more optimistic than the block
   check_views: netlist, SPEF and rbm_func.sdc at SS: worst setup slack 3.9 ps, hold 21.4 ps
   check_views: the session that wrote rbm_ss.lib found 3.6 ps
   check_views: netlist, SPEF and rbm_shift.sdc at SS: worst setup slack 227.4 ps, hold 21.4 ps
   CHECK_VIEWS PASS misses=0

The ports compared are ``seg_tvalid``, ``seg_tlast``, ``seg_tdata[0]``,
``seg_tdata[511]``, ``seg_tuser[0]``, ``sts_ready``, ``dma_tready``,
``apb_psel`` and ``apb_pwdata[0]`` (setup and hold), and ``seg_tready``,
``sts_valid``, ``sts_data[0]``, ``dma_tvalid``, ``dma_tdata[0]``,
``dma_tdata[511]``, ``dma_tkeep[63]``, ``apb_prdata[0]`` and ``apb_pready``
(clock-to-output, earliest and latest), at SS and FF. Every clock-to-output
figure agreed within 0.6 ps; the largest differences were the hold of
``sts_ready`` (11.7 ps at SS, 8.7 ps at FF) and the setup of ``seg_tvalid``
and ``seg_tlast`` (5.5 ps at SS), each with the model the more pessimistic.
The SS model's minimum period of ``clk`` is 686.0 ps. The session that wrote
the FF model found hold at FF -0.4 ps, against +6.8 ps in the block's own
constraints: the model's constraints have no driving cells, so its inputs
switch with an ideal edge. The clock latency and port figures of the
integration notes were taken from these views (the mean clock arrivals from
an OpenSTA session a corner on the netlist, SPEF and ``rbm_func.sdc``).

One weakness was found on the way: the port delays count from the register
nearest the mean clock arrival among the corners and parasitics loaded when
the constraints are read, so the register, and the slack, depend on the
order of reading. On route-18 at SS in the layout tool, the worst setup
slack was +3.4 ps with the SS corner alone and the constraints read before
the SPEF, -1.1 ps with the SS corner alone and the SPEF read first (at
``dma_tvalid``, counted from ``u_front.u_intake.lw0_data[16]`` in place of
``u_drain.skid_data[0]``), and +3.6 ps with SS and FF loaded and the SPEF
read first, as the views' session reads them. The views write the chosen
pins into ``rbm_func.sdc`` and ``rbm_model.sdc``, so the hand-off
constraints and the models agree with each other; the final stage reads the
constraints before the SPEF, so its choice may differ from the sign-off's.

Route-17
--------

``make views`` and ``make check-views`` ran again on the layout of run
``route-17`` (the flow of commit 8435686, in a working tree whose layout the
CI run of the landing reproduced figure for figure). Every view was built
and read back, but the check failed on one miss::

   check_views: netlist, SPEF and rbm_func.sdc at SS: worst setup slack 3.3 ps, hold 22.5 ps
   check_views: miss: worst setup slack at SS is 3.3 ps here and -4.6 ps in the session that wrote the model
   CHECK_VIEWS FAIL misses=1

The session that writes the timing models reads the constraints without
their driving cells, and on this layout its worst setup path differs from
the block's by 7.9 ps, more than the check allows. On route-10 the two
agreed within 0.5 ps, when the worst paths were inside the tracker. The
path behind the -4.6 ps was not traced, so the models of route-17 are not
handed off, and the views in the integration notes stay route-10's.

Route-10
--------

``make views`` and ``make check-views`` ran on the layout of run
``route-10``, in the CI folder of a clean clone of commit ``d2f7ef3`` (the
layout is that of commit ``7009b79``; later commits changed no input of it).
The check passed with no miss (``CHECK_VIEWS PASS misses=0``).

=========================================== ===========================================
Read-back                                   Result
=========================================== ===========================================
LEF into the router with the kit's LEF      347.598 x 217.890 um, 1,391 pins (645 M4
                                            west, 627 M4 east, 117 M5 and 2 M7
                                            south), VDD and VSS on M9 only, all 1,358
                                            reserved M7 tracks open
Liberty at SS, TT and FF into the timer     617 setup, 615 hold and 1,484
                                            clock-to-output arcs in each
Netlist, SPEF and SDC timed at SS           func: setup -50.0 ps, hold 20.1 ps;
                                            shift: setup 120.6 ps (the block's own
                                            report: -50.5 ps in func)
Netlists with fill and taps, and for LVS    924,529 instances, VDD and VSS reach every
                                            one in the LVS netlist
Port timing, model against the block        72 figures at 18 ports, SS and FF; at
                                            most 14.6 ps apart (``sts_ready`` hold at
                                            SS, the model more pessimistic)
=========================================== ===========================================

The timing model sessions read hold at SS as -16.2 ps and at FF as -5.7 ps
on input ports, since their constraints have no driving cells and the
inputs switch with ideal edges; the block with its own constraints meets
hold at both corners. The SS model gives the block's minimum period, which
is longer than the clock's until setup closes.

The rest of this record describes how the views were first made and read
back, on run ``route-5``.

The first hand-off views were made by ``make views`` from run ``route-5``,
the routed layout of commit a532a00 (its flow is that of commit ef924c7),
and read back by ``make check-views``. The layout is not signed off, so
every figure below will be redone on the final layout. The views were made
from a kept copy of that run's build folder. The view scripts ran in a
working tree with uncommitted changes, on later commits than a532a00, as the
first lines of each view state, but the layout is route-5's.

Running make on a copied build folder
-------------------------------------

A dry run (``make -n views RBM_BUILD=<copy>``) wanted to run synthesis and
every layout stage again. The stage stamps hold the paths of their inputs,
which name the build folder, and the working tree held uncommitted changes
to the layout scripts. The views were therefore made with the final
database marked as up to date::

  make views RBM_BUILD=<copy> -o <copy>/flow/6_final.odb

A dry run of that command listed only the GDS merge and the view sessions.
The GDS was merged again because ``scripts/merge_gds.py`` is newer in the
checkout than the kept GDS.

============================= ===================== ===========================
Step                          Time                  Result
============================= ===================== ===========================
``make views`` with the merge 54 s                  15 files and ``MANIFEST``
``make views``                41 s                  15 files and ``MANIFEST``
``make views`` again          under 1 s             nothing to do
``make check-views``          99 to 153 s           ``CHECK_VIEWS PASS misses=0``
============================= ===================== ===========================

How each view is made
---------------------

=============================== ===================================================
View                            Made by
=============================== ===================================================
``rbm.gds``                     a copy of the GDS of ``make gds``
``rbm.lef``                     the layout tool's abstract for the pins and M8 shapes,
                                with obstructions of the flow's own (below)
``rbm_ss.lib`` and the others   ``write_timing_model``, one session a corner, from
                                ``rbm_model.sdc`` and the routed SPEF
``rbm.v``, ``rbm_physical.v``,  ``write_verilog`` without fill and tap cells, with
``rbm_lvs.v``                   them, and with ``-include_pwr_gnd``
``rbm.spef``                    the final stage's SPEF, with three corner names
``rbm_func.sdc``,               ``write_sdc`` after reading the SDC of each mode at
``rbm_shift.sdc``               SS and FF with the SPEF, driving cells without
                                their library
``rbm_model.sdc``               ``rbm_func.sdc`` without its 649 driving cells
=============================== ===================================================

The abstract
------------

The layout tool's abstract closes the reserved M7 tracks in both of its
forms. By default it grows every shape until neighbours merge, and the
reserved tracks' own obstructions then merge with the wires beside them into
four rectangles that cover M7. With ``-bloat_occupied_layers`` it blocks the
whole die on every layer, M8 and M9 included. ``flow/views.tcl`` keeps the
tool's pins and its M8 shapes, blocks M1 to M6 over the die, and blocks M7
between the reserved tracks, each gap being the track's obstruction in the
database widened by the M7 spacing. The read-back held the tool's default
abstract to the same rules::

  check_views: rbm.lef: M7 open on 0 of 1358 reserved tracks, 0.110 um of the width open; ...
  check_views: miss: rbm.lef: 1358 of 1358 reserved M7 tracks are blocked, the first at x 0.016 um
  CHECK_VIEWS FAIL misses=10

======================================= ================== ===================
Abstract                                Tool's default     ``rbm.lef``
======================================= ================== ===================
reserved M7 tracks open                 0 of 1358          1358 of 1358
width of M7 left open                   0.110 um           130.336 um
M1 to M6 blocked over the die           no (shapes only)   yes
M8 and M9 obstruction shapes            142 and 55         142 and 0
======================================= ================== ===================

All 55 of the layout tool's M9 shapes lie within the supply pins, so none is
kept as an obstruction. The M8 shapes are the via stacks under the supply
columns, and they run the full height of the block.

The timing models
-----------------

The models carry the SDC's derates on their setup and hold arcs but not on
their clock-to-output or clock tree arcs. A model written without the
derates showed it:

=============================================== ============= ================
SS figure                                       with derates  without derates
=============================================== ============= ================
``seg_tvalid`` setup at the ``clk`` pin         -49.8 ps      -79.7 ps
``dma_tvalid`` clock-to-output, first entry     489.27 ps     489.27 ps
``clk`` latest clock tree path, rise            388.47 ps     388.47 ps
=============================================== ============= ================

The derates were kept, so a chip that applies its usual 5% cell derate to
the block's instance times the ports as the block does. The read-back
confirms this: it times the models with the same derates as the block, and
the two agree on every clock-to-output arc within 1.7 ps. The SS model
gives ``clk`` a minimum period of 814.0 ps, which is the period plus the
block's own 124.4 ps setup miss. The TT and FF models give 625.0 ps and
566.5 ps.

Read-back
---------

``scripts/check_views.py`` reads the LEF into OpenROAD with the kit's
technology LEF, and the models, netlists, SPEF and SDC into OpenSTA, in eight
sessions of which four run at once. It compares the views with the routed
DEF, and a model with the block at 18 ports. For each port, both are timed
with the clock at the pin, 0 ps of port delay and the model's constraints,
and each slack is turned back into the port figure.

::

  check_views: rbm.lef: macro of 347.598 x 217.890 um
  check_views: rbm.lef: M7 open on 1358 of 1358 reserved tracks, 130.336 um of the width open; obstructions on M1 (1), M2 (1), M3 (1), M4 (1), M5 (1), M6 (1), M7 (1358), M8 (142)
  check_views: rbm_ss.lib: 1484 Reg Clk to Q, 615 hold, 2 max clock tree path, 2 min clock tree path, 2 period, 617 setup, 2 width
  check_views: 72 port figures compared, largest difference 13.6 ps; the model may be 20 ps more pessimistic and 3 ps more optimistic than the block
  check_views: netlist, SPEF and rbm_func.sdc at SS: worst setup slack -124.3 ps, hold 5.2 ps
  check_views: the session that wrote rbm_ss.lib found -124.4 ps
  check_views: netlist, SPEF and rbm_shift.sdc at SS: worst setup slack 79.0 ps, hold 6.0 ps
  check_views: rbm_lvs.v: VDD and VSS are ports and reach every instance
  check_views: rbm.gds: top cell rbm of 347.598 x 218.140 um, 1 top cells
  CHECK_VIEWS PASS misses=0

A selection of the port figures, with the model first and the block's own
timing of the routed netlist and SPEF second:

============== ================ ============= ============= ============= =============
Port           Figure           SS model (ps) SS block (ps) FF model (ps) FF block (ps)
============== ================ ============= ============= ============= =============
``seg_tvalid`` setup            -49.8         -49.7         -41.5         -41.4
``seg_tvalid`` hold             292.0         291.9         181.3         181.2
``sts_ready``  hold             262.1         248.5         168.7         162.1
``dma_tready`` setup            -101.4        -101.6        -55.5         -55.5
``apb_psel``   setup            257.1         250.7         139.4         137.6
``seg_tready`` clock-to-out max 678.9         679.3         412.1         412.2
``dma_tdata``  clock-to-out min 454.6         454.7         269.2         269.2
(bit 0)
============== ================ ============= ============= ============= =============

Where the two differ by more than 2 ps, the model is the more pessimistic.
On the hold path of ``sts_ready`` the layout tool's timer gives an
``AO32x1_ASAP7_75t_L`` 20.1 ps and OpenSTA 35.1 ps, from the same SPEF, and
the model's hold figure is 13.6 ps larger for it. The cell's arcs depend on
the state of its other inputs, which is the likely cause. The check lets a
model be up to 20 ps more pessimistic than the block and 3 ps more
optimistic.

The check was seen to fail on a truncated abstract, its first 150,000 of
290,003 bytes, in a copy of the views folder::

  check_views: miss: rbm.lef differs from its MANIFEST checksum
  check_views: miss: lef: the session failed ([ERROR ODB-0292] LEF data from .../bad/views/rbm.lef is discarded due to errors), see its log
  CHECK_VIEWS FAIL misses=2

The check also failed once on a real fault. Two commits landed between two
``make views`` runs, and only the views whose scripts had changed were made
again, so the set named two commits::

  check_views: miss: the views come from several commits: 12eadb6 (rbm.lef, rbm.v, rbm_physical.v, rbm_lvs.v, rbm.spef); 20851b0 (rbm_func.sdc, rbm_shift.sdc, rbm_model.sdc, rbm_ss.lib, rbm_tt.lib, rbm_ff.lib)
  CHECK_VIEWS FAIL misses=1

Every view now depends on a stamp of the commit and of whether the tree
holds changes, so a new commit makes the whole set again.

Slack on the routed SPEF
------------------------

The sessions that read the written SPEF find setup at SS 89 ps worse than
the final stage's own report, and close to the sign-off's. The final stage
timed its own extraction in the same session, which left the timer with pin
loads only, while the SPEF that it wrote holds the wires. Hold at FF depends
on how many corners a session holds.

============================================= ============ =============
Session                                       Setup SS     Hold FF
============================================= ============ =============
final stage's own report (``6_final.rpt``)    -35.4 ps     -26.3 ps
views, SS and FF loaded (``rbm_func.sdc``)    -124.4 ps    -0.8 ps
views, one corner a session (the models)      -124.4 ps    -3.7 ps
read-back in OpenSTA                          -124.3 ps    --
whole sign-off of ``route-5``                 -120.7 ps    -1.9 ps
============================================= ============ =============

Release 1.1 views
-----------------

``make views FLOW_DIR=build/eco1/flow VIEWS_DIR=build/eco1/views`` first
built every view from the ECO's final database of run ``eco1-h`` (working
tree of commit cea14f8), and ``make check-views`` with the same settings
found one miss::

  check_views: netlist, SPEF and rbm_func.sdc at SS: worst setup slack 2.5 ps, hold 22.0 ps
  check_views: miss: worst setup slack at SS is 2.5 ps here and -1.9 ps in the session that wrote the model
  CHECK_VIEWS FAIL misses=1

Those views were not rebuilt for ``eco1-i``, whose database replaced
eco1-h's, and setting ``FLOW_DIR`` also moves the stages that the ECO starts
from: once the ECO stage's inputs changed, that command ran release 1.0's
flow into the ECO's folder. ``make views-eco1`` and ``make
check-views-eco1`` now give the ECO's database, GDS and views folder
instead.

The miss is a difference between the two timers, not in the layout. The
model session's worst path ends at ``dma_tvalid``, whose output delay
counts from a reference pin (``g_bank[1].u_bank.prd_rdata[118]``). The
layout tool takes the reference pin's early clock arrival and adds the
common clock path's credit; OpenSTA, which the sign-off and the read-back
run, takes the late arrival. Timed at SS alone with the same database,
SPEF and ``rbm_func.sdc``:

====================================== ============== ==============
Stage                                  Layout tool    OpenSTA
====================================== ============== ==============
Launch clock at the synchronizer       385.4 ps       385.4 ps
Data arrival at ``dma_tvalid``         674.2 ps       674.6 ps
Clock at the reference pin             337.5 ps early 388.1 ps late
Common path credit                     10.4 ps        0
Slack                                  -1.7 ps        +38.1 ps
====================================== ============== ==============

The cells, loads and parasitics along the path agree (one slew differs by
2 ps), inputs counted from the same reference pin agree (+4.5 ps on
``dma_tready`` in both), and away from the output ports the worst endpoint
is ``pending_if_moved[3]`` in both (+2.6 and +3.0 ps). Release 1.0 has the
same gap at ``dma_tvalid`` (+7.7 against +39.1 ps), but there the path was
not the worst. In release 1.1 the reference pin shares less clock path with
the synchronizer, so the credit fell from 19.3 to 10.4 ps and the path
became the layout tool's worst. The sign-off itself reads ``dma_tvalid`` at
+33.7 ps.

The model session now also prints its worst setup slack split between the
output ports and the other ends (``flow/views_timing.tcl``, after the model
is written, so the model is unchanged), and the read-back prints the same
split from OpenSTA. ``check_views.py`` holds the other ends within 1 ps, and
at the output ports lets the layout tool be more pessimistic but not more
optimistic by over 1 ps. It was seen to fail on three edited session logs:
the other ends 2 ps apart, an output figure too optimistic, and the split
line missing.

On ``eco1-i`` (the ECO stage rebuilt in the working tree of commit 4777de9
gave a final DEF identical to eco1-i's, byte for byte), ``make views-eco1``
and ``make check-views-eco1``:

  check_views: worst setup slack at the other ends: 2.6 ps at u_front.u_intake.pending_if_moved[3]$_DFF_P_/D in the model session, 3.0 ps at u_front.u_intake.pending_if_moved[3]$_DFF_P_/D here
  check_views: worst setup slack at the output ports: -1.7 ps at dma_tvalid in the model session, 38.1 ps at dma_tvalid here
  CHECK_VIEWS PASS misses=0

The LEF holds 1,391 pins on their edges and layers and 1,358 of 1,358
reserved M7 tracks open, the netlist 113,978 instances without fill and
taps, and the 72 port figures agree within 11.7 ps, the model the more
pessimistic. On route-18 the same commit gives CHECK_VIEWS PASS with no
miss (other ends 3.6 and 3.9 ps, output ports 7.7 and 39.1 ps). The release
1.1 views are therefore read back clean; release 1.1 itself is not signed
off (the workload's egress goal).

What is not checked
-------------------

- The M8 obstruction is the layout tool's own, grown from the via stacks. It
  was not compared shape by shape with the DEF.
- The abstract was not used by a router at a chip level, and the clock pins
  reach 0.25 um below the south edge as the floorplan placed them.
- The GDS was read for its top cell and size only. The LVS netlist was
  counted and its supplies checked, but no LVS was run with it, and the
  netlist with fill and tap cells was only counted.
- Only 18 ports were compared with the block, at SS and FF. The TT model was
  read and its arcs listed but not compared. No model exists for the shift
  mode.
- Every figure that includes an SRAM path rests on the typical-only SRAM
  views with a 10% derate and is an estimate.
