Layout checks
=============

The sign-off command does not measure every target of the specification.
Short scripts in ``scripts/`` measure the rest on the layout and in simulation, and
``make signoff`` runs them after the flow. Each one prints its progress, ends
with one line ``NAME PASS`` or ``NAME FAIL`` followed by its figures, and
exits non-zero on a miss. A missing file, a line that it cannot read, a
missing section or a crash also ends in ``FAIL``, never in a pass or a zero.

================= ============================ ======================================== ==================================== =====================
Script            Reads                        Checks                                   Limit                                Specification
================= ============================ ======================================== ==================================== =====================
conformance.py    routed DEF, technology,      clock nets above the leaf buffers on     no violation of any rule             Manufacturability
                  cell and macro LEFs          M6 and M7, padding, reserved M7 tracks                                        rules
clock_report.tcl  routed DEF, SPEF of each     insertion delay, skew at the registers,  as the clock tree section            Clock tree
                  corner, SDC, Liberty         macro advance and its spread, clock
                                               tree slew, at SS and FF in func and
                                               shift
outline.py        DEF, cell and macro LEFs     die and core size, core aspect ratio,    aspect 1.6 within 2%, utilization    Floorplan
                                               utilization, die size against the fixed  at most 70% routed, die as fixed
                                               outline
pin_edges.py      DEF, technology LEF,         edge, layer and position of every port   as the pin table, clock and reset    Floorplan
                  netlist                                                               pins within 25 um of the middle of
                                                                                        the south edge
vt_mix.py         netlist or DEF               share of SLVT cells, count of each Vt    SLVT at most 35% of the cells        Clocks and modes
================= ============================ ======================================== ==================================== =====================

Running the checks
------------------

The Python scripts take their inputs as options. The kit files are those
that ``flow/settings.tcl`` lists.

.. code-block:: sh

   K=$FLOW_HOME/platforms/asap7
   F=build/rbm/flow
   LEFS="--lef $K/lef/asap7_tech_1x_201209.lef --lef $K/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $K/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $K/lef/fakeram_256x128.lef \
     --lef $K/lef/fakeram7_64x28.lef --lef $K/lef/fakeregfile_128x64.lef"
   python3 scripts/conformance.py --def $F/6_final.def $LEFS
   python3 scripts/outline.py --def $F/6_final.def $LEFS --die-width W --die-height H
   python3 scripts/pin_edges.py --def $F/6_final.def --tech-lef $K/lef/asap7_tech_1x_201209.lef \
     --netlist $F/6_final.v
   python3 scripts/vt_mix.py --netlist $F/6_final.v

OpenROAD passes no arguments to a script, so the clock report takes its
inputs from the environment. It starts one OpenROAD session for each corner
and mode, as sign-off does, because the SDC picks its mode when it is read.

.. code-block:: sh

   CLOCK_DEF=$F/6_final.def CLOCK_SPEF_SS=$F/6_final.spef CLOCK_SPEF_FF=$F/6_final.spef \
     openroad -exit -no_init scripts/clock_report.tcl

================= ===================================================================
Variable          Meaning
================= ===================================================================
CLOCK_DEF         the layout, required
CLOCK_SPEF_SS     parasitics at SS; without it, they are estimated from placement
CLOCK_SPEF_FF     parasitics at FF, likewise
CLOCK_SDC         constraints, ``constraints/rbm.sdc`` by default
CLOCK_CORNERS     ``ss ff`` by default
CLOCK_MODES       ``func shift`` by default
CLOCK_PORTS       ``clk pclk`` by default
CLOCK_VTS         cell views read, ``L SL`` by default
CLOCK_THREADS     threads of each session, 4 by default
================= ===================================================================

A session without a SPEF says so in its output (``parasitics estimated from
placement``), so you can run the report on ``4_cts.def`` before routing. Its
figures are then estimates. A SPEF that leaves a net of the clock tree
unannotated stops the session, and a corner or mode that does not run makes
the whole report fail.

Conformance report
------------------

The report prints one count for each rule in a short table. It fails if any
count is above zero, or if a clock net above the leaf buffers has no wires.
Give ``--placed`` to check a DEF without wires, in which case only the
padding is checked and the other two rules are reported as not checked.

Clock nets are traced from ``clk`` and ``pclk`` through buffers, inverters
and clock gates. A leaf net drives the clock pin of a register, latch, clock
gate or macro. Every other clock net may have wires and vias on M6 and M7
only. A wire, patch or via that touches M1 to M5 is accepted as pin access
when it lies entirely within 1.0 um of a pin of its own net. A shape on M8 or
M9, or a via to them, is always a violation.

Padding is checked within each row. A padded cell (five or more non-supply
pins, a scan flop or a clock gate) must have one free site of 0.054 um on each
side, with no body of another cell or macro in it. Fill and decap cells are
not counted as occupying the padding, because they are put into the gaps
after routing and carry no signal pins. Tap cells do count.

A reserved M7 track is every fourth track of the M7 grid in the DEF, from the
first (x = 0.016 + 0.256 k um). A wire or via shape of a signal or clock net on
M7 is counted when it overlaps the track's wire width (0.032 um). Supply
shapes are not counted here.

Clock report
------------

For each clock the report lists the clock pins that the tree reaches and
compares them with the registers that the timer clocks, so that a register
missed by the trace stops the report. A traced clock pin at which the timer
finds no arrival in the mode is a miss, and the figures are then taken over
the pins that it reaches. Arrivals are those of the rising edge
with the SDC's derates. The insertion delay is the earliest early arrival and
the latest late arrival over the registers, including the registers behind
clock gates. Skew and macro advance use the mean of the early and late
arrival at each pin, which removes the derate. The macro advance of a macro
clock pin is the mean register arrival of ``clk`` minus the arrival at that
pin, and its spread is taken over every macro clock pin (the table macros
have two).

The limits are those of the specification's clock tree section, and they
stand at the top of the script.

In ``shift`` the report leaves ``scan_en`` free, because with the clock
gates' SE held at 1 the timer passes no clock edge through them; the tree's
delays do not depend on it. If the SDC sets
``set_max_transition -clock_path``, the report reads the slew at every pin of
the tree (port, buffers and inverters, clock gates, register and macro clock
pins) and fails on any pin over the limit. It reads the limit back from the
constraints as the timer holds them, so any form of the command is found.
Without such a limit it prints the largest slew for information.

Outline and pin edges
---------------------

The core is the bounding box of the rows. Utilization is the area of every
standard cell, taps included and fill and decap left out, plus the macro
area, over the core area. The die is compared with ``--die-width`` and
``--die-height`` when you give them, to the DEF's resolution.

The pin check takes the expected ports from the top module of the netlist,
so a port missing from the DEF is a failure. Every port must touch its edge
of the die with all its shapes on its layer. ``clk`` and ``pclk`` must keep
the M7 spacing (0.032 um) from the wire width of every reserved track.
Supply pins are not checked here.

Threshold voltage mix
---------------------

Cells are sorted by the suffix of their name (``_ASAP7_75t_L`` for LVT,
``_ASAP7_75t_SL`` for SLVT). Fill, decap and tap cells are left out of the
share. A master that is neither a kit cell nor a macro stops the check.

Self-tests
----------

``scripts/tests/bad_inputs.py`` shows that each check fails on a bad input.
It copies a real input into a scratch folder, edits it and runs the check,
and it passes only when the check fails for the reason that the edit made.

============== ===============================================================
Check          Bad input
============== ===============================================================
conformance    a padded cell moved against its west neighbour, a clock wire
               above the leaf buffers moved from M6 or M7 to M3, and a signal
               wire added on a reserved M7 track; each count must rise above
               that of the real DEF
outline        the top quarter of the rows removed, and a die width 1 um
               wider than the DEF's given as the fixed one
pin_edges      ``seg_tvalid`` moved to the east edge, ``clk`` centred on a
               reserved track and ``apb_psel`` removed
vt_mix         every LVT cell of the netlist renamed to SLVT
clock_report   a 1 ps clock path slew limit added to a copy of the SDC, and
               a SPEF that does not exist
============== ===============================================================

.. code-block:: sh

   python3 scripts/tests/bad_inputs.py --work build/rbm/bad_inputs --def $F/6_final.def \
     --netlist $F/6_final.v --spef-ss $F/6_final_ss.spef

With ``--placed`` and a placed DEF, the conformance case moves a cell only.
The clock report case runs one session at SS in ``func``.

Route check and hand-off views
------------------------------

``scripts/check_route.py`` reads the final stage's summary
(``6_final.rpt``) and fails on negative setup or hold slack at SS or FF, on
router markers and on gcell edges left over capacity by the last global
route, unless ``signoff/pending`` lists the matching item. Slack and
router markers are the sign-off's own items and go under the design's name
(``rbm:slack:setup/func/SS``, ``rbm:routing:router_violations``). The global
router's overflow is no item of the sign-off, whose routing check judges the
routed wires and asks for any row under which nothing fails to be removed,
so it goes under the flow's name, which the sign-off leaves to the project
(``flow:global_route:overflow``). A figure missing from the summary or a line
that it cannot read also fails. ``scripts/tests/route_checks.py`` shows it
failing on an unlisted slack miss, unlisted markers, unlisted overflow,
overflow listed only under the sign-off's routing check, a missing figure
and an unparsed line, and passing when each miss is listed.

``scripts/overflow_by_column.py`` is no check but the analysis behind the
overflow item: it bins a congestion report of the global router by
direction, by area (south row, spine, north row) and by distance to the
grid's M9 columns, read from the routed DEF. The same test script shows it
failing on a report line that it cannot read, on an entry without a box and
on a DEF without M9 lines. ``make probe-rail-stacks`` uses it to compare
global routes of the tree stage's database with fewer rail via stacks in
each column (``flow/probe_rail_stacks.tcl``, not a stage of the flow).

``scripts/check_views.py`` (``make check-views``) reads every hand-off view
back with the open tools and compares the timing models' port figures with
the block's own report on the same ports. It fails on a missing or
unreadable view, a pin off its edge or layer, a closed reserved M7 track or
a model figure more than 20 ps more pessimistic, or 3 ps more optimistic,
than the block's. It was seen to fail on a truncated LEF and on the
layout tool's own abstract, which closes the reserved tracks
(``runs/handoff.rst``).

Placement check
---------------

``scripts/check_placement.tcl`` (``make check-placement``, in CI) holds the
placed design to the floorplan: the outline and utilization, the macros'
orientation, abutment and channels, the link macro column, the table row in
the north-west corner (one row, flush with the north and west core edges,
clear of the north payload row's keep-out and out of the spine), the
keep-outs, the pins and the chains. With the table row moved, it was run on
route-10's placement, whose tables stand in the spine, and failed with
eight misses, among them::

   check_placement: FAIL the table row is not at the north core edge
   check_placement: FAIL the table row does not start at the west core edge
   check_placement: FAIL u_front.u_tracker.u_context_table.u_sram reaches below the north payload row into the spine

Four-state check
----------------

``scripts/fourstate.py`` (``make fourstate``) runs each of the bench's
twelve runs in the four-state simulator with every register and memory word
unknown at the start, as a chip's gate-level simulation sees them. It takes
the design from ``--design-dir`` (the repository by default), and with
``--netlist`` runs the same
runs on a gate-level netlist with the kit's cell models. It lists the
registers from the RTL, finds those with a reset value by holding the reset
synchronizers' outputs asserted and folding constants, and binds a
generated monitor to the bench. A run fails when:

- the bench reports an error or no verdict, or an assertion fires after the
  first reset has acted (assertions before it are listed, not counted);
- an output that the interface specification defines is unknown (Resets,
  Defined values after reset), from the fourth ``clk`` or third ``pclk``
  edge after the reset pin is released;
- a control register, that is a register with a reset value, is unknown at
  any edge of that window.

Data registers, which have no reset value, are counted each time one goes
from known to unknown, and listed in the record, but not judged. The fields
of the drain's link reads in flight and its island beat count are judged
as data registers too, since their own valid flag qualifies them. Payload
registers are named by a pattern list at the top of the script, each with
its reason. ``build/rbm/fourstate/record.txt`` lists the first hit of every
register in time order, from which each case in the design review's
Four-state cleanliness section was traced.

``make check-fourstate`` sees the check fail on five bad inputs: an unknown
run name, a missing macro model, an unparsed line in the register list, a
renamed register, and a copy of the APB unit whose ``pslverr_q`` loads an
unknown value. ``make fourstate-rbm`` runs the check on the RTL and on the
routed netlist, in CI and among the own checks of ``make signoff``. On
release 1.0's RTL it fails ten of the twelve runs (``runs/eco1.rst``).

Scan check
----------

``scripts/check_scan.tcl`` (``make check-scan``) reads the final DEF and
fails when a clocked cell other than a clock gate is not a scan flop, unless
it belongs to a reset synchronizer, when a chain does not run from its
``scan_in`` port to its ``scan_out`` port through scan inputs and repeaters,
when a scan flop is on no chain or on two, when a chain mixes clock domains,
when a domain's chains differ by more than the balance that
``flow/settings.tcl`` allows, and when a scan enable does not come from
``scan_en``. The placement check applies the same rules
(``scripts/scan_chains.tcl``) to the placed design. It runs in CI and among
the own checks. ``make check-scripts`` sees it fail on a copy of the final
DEF in which one scan flop is replaced by a plain flop without its scan
pins.

The first ECO
-------------

Release 1.1 was a functional ECO on release 1.0's routed database. Its
patch (``eco/``), stage (``flow/eco_patch.tcl``, ``scripts/eco_*.py``),
make include (``tools/eco.mk``), sign-off configuration
(``signoff/rbm_eco1.toml``) and checks stay in the tree outside the build and
CI. They run at commit 40334c6, where ``rtl/`` holds release 1.0's RTL and
the top Makefile includes them.

Egress study
------------

``scripts/egress_study.py`` (``make egress``) is an analysis, not a pass or
fail check of the goal. It runs the bench's workload with many seeds
(``EGRESS_SEEDS``, 96 by default) on the RTL, from zeros as the sign-off's bench simulator starts, so
that seed 1 repeats the sign-off's figures. A copy of the bench gets
``scripts/egress_probe.sv`` appended, which counts the drain's issue slots
in the measurement window by cause (a beat, a payload read that met a
write, no job, and the waits of the link reader, capture and replay
buffer) and, for each blocked in-order read, how the written page was
taken. ``--change FILE:OLD:NEW`` runs a copy of the RTL with one text
change, and ``--patch FILE`` a copy with a unified diff applied, for trying a
design change before it is written. The study writes
``egress.csv`` and prints the mean, spread and the seeds under the goal.
It stops with a failure when a run does not pass or prints no figure or
probe line. ``make check-egress`` shows it failing with no design, with a
change that matches nothing and with a drain that never advances.
