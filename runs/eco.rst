================================================================
Releases 1.2 and 1.2.1: the tile drop counts as an ECO (E1-E27)
================================================================

Release 1.2 adds TILE_DROPS0..3 to release 1.1's routed top. The RTL change is
``eco/rtl.patch``, which adds ``lpa_tile_drops`` to ``lpa_regs``. The ECO stage,
``flow/eco/tiles.tcl``, starts from release 1.1's final top database (the
antenna stage of the build that ``make signoff`` makes, equal to R2's) and saves
its own database, ``build/lpa_top_eco/pnr/tiles.odb``. Release 1.1's RTL,
testbench, scripts and databases stay as they are. Every layout run used the
router at four threads. Release 1.2.1 keeps release 1.2's function, patches and
tests and changes only how the stage routes: every detailed route holds
release 1.1's unchanged wires (section Release 1.2.1: release 1.1's wires held).

The patch
=========

``eco/rtl.patch`` is 190 lines: the new unit (105 lines), 26 changed lines in
``lpa_regs`` and one in ``lpa_top``. Synthesized alone, with the constraints in
``constraints/lpa_tile_drops.sdc``, the unit is 440 cells: 144 ``dfrtp_1``,
9 ``sdlclkp_4`` and 287 logic cells. The whole patched top synthesizes to 12,438
cells against release 1.1's 11,925 (513 more, the new unit and the logic that
synthesis rebuilt around the read path), which sign-off's equivalence and RTL
checks take as the reference of the ECO'd top.

What the stage does
===================

1. It locks every cell of release 1.1 but the fill, removes the fill, and
   keeps the locks until the end. Before repair every start cell is made
   dont_touch, so that repair can add buffers but resize, move or remove
   nothing, and from the first route on so is every net of release 1.1 whose
   pins the stage does not change.
2. Each net of release 1.1 that the unit reads (four drop pulses, the drain
   start, ten address bits, the core reset at its test-mode multiplexer and
   ``scan_en``) gets a ``buf_2`` beside its driver, which takes the new loads.
3. The unit's cells are created under ``u_regs.u_tile_drops``, each gate with a
   ``clkbuf_16`` behind it as in release 1.1's gated branches, and each lane's
   gates behind one clock buffer.
4. Each of the 32 read data bits gets an ``or2_1`` at the pin of the bridge's
   ``a22o`` that takes the old multiplexer's output. The old multiplexer is
   left as it was (review finding ER-3).
5. The new flops become scan flops, and each of the 16 chains takes a run of
   nine after its top flop nearest to them that shifts into another top flop,
   so that the chains grow from 1,434 or 1,435 to 1,443 or 1,444 flops.
6. The new cells start in the emptiest 120 x 120 um window within 600 um of the
   bridge's read data flops, at (3,380, 1,580) um, where release 1.1's cells fill
   2.0% of the rows. Twenty rounds move each new cell to the mean place of its
   neighbours, and the legalizer puts it on a free site.
7. Global and detailed routing of the changed nets (from release 1.2.1 on, with
   release 1.1's other wires held as special wires), timing on OpenRCX
   parasitics, and the size and source of each lane's clock buffer chosen to
   bring that lane's new flops nearest the mean arrival of the top's flops at
   ss, with none outside their span.
8. Repair: slew and load with 10% in hand, setup to 0.05 ns, hold to the routed
   stage's 0.05 ns at ff on ends that miss it, legalization of the new cells and
   routing of their nets. Slew and load once more on the extracted wires.
9. The antenna check with the views that sign-off reads, then diodes, or a
   ``buf_16`` beside a gate that would need more than four, and slew and load
   repaired again, in up to two rounds. From release 1.2.1 on this is one
   closure loop of up to five rounds, which also checks slew, load, setup and
   hold on each route's extracted wires and mends what fails.
10. Fill, and a check that every start cell has its place, orientation and
    master. The stage fails on any difference.

Targets
=======

The targets are goals on the frozen figures in ``signoff/lpa_top_eco.toml``.
The frozen check counts no fill, tap or diode cell. ``cells_added`` is the
patch's size with an allowance for what the stage must add around it, derived
from its structure:

=====================================================  ======
Part                                                    Cells
=====================================================  ======
the unit, synthesized alone                            440
OR gates on the read data, one a bit                   32
tap buffers, one a net of release 1.1 that it reads    17
clock buffers, one a lane and one a gate               13
hold buffers, one for each new flop, read data bit     192
and chain hop (144 + 32 + 16)
slew and setup buffers, one per 300 um on the 17 read  80
nets and 16 scan hops (about 24 mm in all)
**cells added, at most**                               **774**
=====================================================  ======

The allowance was written after E10 and E12 had added 676 and 719 cells. Cells
removed, moved and resized are held at none. ``nets_rerouted`` is held to the
nets that the stage must route: one driven by each added cell but the diodes
(592 in E17) and the 68 nets of release 1.1 whose pins it changes (17 read nets,
4 clock nets, 32 read data inputs and 16 chain hops, less one tap that shares a
net), 660 in all.

Attempts
========

E1 to E8 placed a unit synthesized in a scratch folder with the top's clock
constraints alone (434 cells). From E9 on the stage ran through make on the
unit synthesized as committed. Flow figures are the stage's own, on OpenRCX
parasitics at ss (setup) and ff (hold).

====  ============================================================  ==============================================
Run   Change                                                        Result
====  ============================================================  ==============================================
E1    new cells started at the drop counters' gates, about 2,870    281 cells legalized up to 230 um away; 1,052
      um east on the north edge                                     tracks of global overflow near (2,856.6,
                                                                    1,504.2) um; the detailed router left 14,946
                                                                    violations after 4 rounds. Stopped.
E2    the emptiest window within 600 um of the read data            routed with 0 violations; the new gates hung
      flops, (3,380, 1,580) um                                      on the counters' delay lines, whose long new
                                                                    wires moved the latest top flop from 6.150 to
                                                                    6.265 ns at ss
E3    one clock buffer a lane on its delay line, sized to the       the new flops within the span; the stage's
      mean; repair added                                            own start-cell check found 39 start cells
                                                                    resized by repair (hold buffers, setup)
E4    start cells dont_touch during repair                          setup -2.40 ns after repair, which could no
                                                                    longer resize
E5    tap buffers beside the drivers of the read nets               -2.76 ns: each count's carry and all-ones
                                                                    term was a ripple of 14 gates into its gate
                                                                    enable, whose cells lay spread over the
                                                                    window (started on a grid in name order)
E6    start places by the twenty rounds of neighbours' means        one start cell (a counter's clock gate) moved
                                                                    2.3 um: repair legalizes what it touches, and
                                                                    the locks were held only around the
                                                                    stage's own legalization
E7    locks held through repair                                     -0.72 ns, the same ripple into the gate
                                                                    enable, which leads its flops by the gate's
                                                                    delay
E8    the unit synthesized with 4 ns of setup uncertainty           -0.10 ns from a new flop to ``scan_out[12]``,
      (``constraints/lpa_tile_drops.sdc``), 440 cells               whose chain took the run after its last flop;
                                                                    84 diodes on one scan input at the end of a
                                                                    2 mm hop
E9    runs only between two top flops; a ``buf_16`` for a           +0.06 / +0.05 ns, 676 cells added; sign-off
      gate that needs more than four diodes                         (ES1) stopped on a tap buffer and its net of
                                                                    the same name, which the netlist can't hold
E10   output nets of the new buffers named apart                    the same layout; ES2 failed clocks (the 144
                                                                    new flops at 356 ps of clock slew at tt
                                                                    against 150), electrical (one scan input at
                                                                    1.549 ns against 1.5 at ss) and the record
                                                                    (no row yet)
E11   a ``clkbuf_16`` behind each new gate, slew and load with      the antenna buffer stopped on a start cell's
      10% in hand, and a second repair on extracted wires           scan input under dont_touch (RSZ-3017)
E12   the start cell released for that one buffer                   +0.08 / +0.05 ns, 730 cells; ES3 SIGNOFF
                                                                    PASS, but the project's clock tree check gave
                                                                    0.660 ns of skew at ss against release 1.1's
                                                                    0.634 ns
E13   each lane's clock buffer stands beside the driver of the      +0.08 / +0.05 ns; ES4 SIGNOFF PASS with setup
      net it takes                                                  +0.081 ns, hold +0.051 ns, skew 0.655 ns, but
                                                                    2,159 nets rerouted
E14   every unchanged net of release 1.1 dont_touch from the        1,720 nets rerouted; no hold buffer was
      first route on                                                needed on the new nets
E15   their wires fixed as well                                     the detailed router found no access to 114 new
                                                                    pins (DRT-0073). Stopped.
E16   their names given to the detailed router as the nets that     the same layout as E14
      give way last
E17   E14, with slew and load repaired again after each round of    ES5 had failed on one new net (1.569 ns, 50.5
      antenna cells                                                 fF at ss, after a diode); see below
E18   every unchanged net of release 1.1 held as a special net in   the router stopped after two iterations with
      a route session of its own; the new cells that held wires     1,120 violations, most between new nets on
      shut in moved to open sites first                             met1 and met2 in the window. Its log went with
                                                                    its machine, and its cause was not found
E19   the relocation searches every row segment at a height (rows   the first route left 11 violations in three
      are cut at the macros), and the router is called again while  knots (more nets than tracks) after two calls.
      its count falls                                               Stopped
E20   the new cells under a knot move off it; a knot with no new    the first route closed at its second try, but
      cell under it has the held nets in it released                the splice found that the router's antenna
                                                                    cure had added two diodes and two repeaters.
                                                                    Stopped
E21   the router's antenna cure left out; only the held nets on a   53 gates over an antenna limit after repair,
      knot's layers within a pitch of it released (3 nets, where    one still after the two rounds. Stopped
      E20 released 10, two of them clock nets)
E22   the router cures antennas with bridges alone                  the stage ran through: 644 nets rerouted,
                                                                    three antenna buffers, but setup -0.75 ns at
                                                                    ss on the tile number's carry chain
E23   setup repaired on the extracted wires of each route until     +0.04 / +0.04 ns, 645 nets; ES9 passed every
      met, up to three rounds                                       check but electrical, on the net that an
                                                                    antenna buffer lengthened (427 fF, 1.81 ns at
                                                                    ss)
E24   one closure loop: antennas, slew, load, setup and hold        setup -0.66, -0.78, -0.51, -0.05 and -0.19 ns
      checked on each route's extracted wires, up to five rounds    after its rounds: each route took back what
                                                                    the repair before it gained. Stopped
E25   the nets under 1.0 ns of setup slack routed first             a buffer moved to and fro between two knots
                                                                    9.66 um apart until the tries ran out. Stopped
E26   a cell stays off every knot of the pass, not only the last,   the router found no way into a slew buffer's
      and the route gets up to six tries                            output at a site that the model of pin access
                                                                    had passed (DRT-0073). Stopped
E27   a cell whose pin the router finds no way into moves to        closed at the fourth closure round: +0.06 /
      another open site                                             +0.04 ns, no antenna, slew or load miss, 570
                                                                    cells added and 651 nets with new wiring (570
                                                                    new, 67 with changed pins, 14 released)
====  ============================================================  ==============================================

In E12 the latest sink of the clock tree check was a distributor flop at 6.312
ns, 0.040 ns later than release 1.1's latest. The lanes' clock buffers took leaf
nets of the north tap above the drop counters, and stood about 70 um from the
leaf buffers. Moving them beside the leaf buffers (E13) took back 0.005 ns of
skew. A flat timing of that flop's clock path on both releases' sign-off views
shows where the rest comes from: the nets of the clock trunks hold 7 to 8 fF
more in the ECO'd top (``clktrunk_root`` 0.387 to 0.394 pF, ``clktrunk_east``
0.241 to 0.249 pF), with the same loads, from the new wires beside them, and
every sink comes 0.01 to 0.05 ns later.

Nets rerouted
=============

In release 1.2 the target was missed. The router routes only
the nets whose pins changed, but to make room for them the detailed router also
moves the wires of other nets ("sound wires already in the design are loaded,
not routed anew, but may be moved to make way"). A comparison of the nets of
release 1.1's final DEF with E14's finds 587 new nets, 67 nets with changed
pins, and 1,090 nets with the same pins whose wires differ, most by a jog or a
moved segment where a new wire crosses. Three attempts to hold them:

====  ==============================================  ======================
Run   Attempt                                          Nets rerouted
====  ==============================================  ======================
E13   none                                             2,159 (ES4)
E14   dont_touch on every unchanged net                1,720
E15   fixed wires on every unchanged net               no route: 114 pins shut
                                                       in
E16   E14, and those nets as the ones to give way      as E14
      last
E27   those nets held as special wires in a route      651 (ES10), the target
      session of their own (release 1.2.1)             met
====  ==============================================  ======================

Of release 1.2's, the best, E14's stage (E17 with the repair after the antenna
cells), gives 1,722 in ES6. Release 1.2.1 meets the target: see the next
section.

Release 1.2.1: release 1.1's wires held
=======================================

The method
----------

Each detailed route of the stage (``route_changed_nets`` in
``flow/eco/tiles.tcl``) writes the patched design as DEF and routes it in a
session of its own (``flow/eco/held_route.tcl``), read from that DEF. There
every signal net of release 1.1 whose pins the stage did not change is made a
special net, its wires special wires (21,126 to 21,139 nets, about 489,000
shapes), which the router keeps as they are and routes round. Only the new
nets, the nets whose pins the stage changed and the held nets released to the
router (below) are routed, the nets under 1.0 ns of setup slack first. The
router cures antennas with metal bridges alone; its diodes and repeaters would
be cells that the patched design has not. ``flow/eco/splice.py`` takes the
routed nets' wiring into the patched DEF, and the database takes it back
(``flow/eco/wiring.tcl``); the stage fails unless the database then writes the
spliced DEF byte for byte. The splice is judged by sign-off's DRC, LVS, antenna
and frozen checks, and by nothing written here. Each pass's files stay in
``build/lpa_top_eco/pnr/held/``, which is not emptied when the stage runs again,
so files of passes that a later run does not make can stand beside its own; the
stage reads only those of its own passes.

Pins shut in
------------

A held wire is an obstacle, so a new cell whose pin lies under one has no way
in. ``flow/eco/pin_access.tcl`` models the way in (an mcon and a metal1 landing
on one of the row's inner tracks, clear of held metal1) and moves each new cell
whose pins it finds shut in to the nearest free site within 60 um and 12 rows
where they are open. No held net had to be released for a shut pin. In E27:

===================  ===========  ====  ========  ========
Step                 Cells moved  Pins  Farthest  Released
===================  ===========  ====  ========  ========
placement            155          149   70.14 um  none
repair               23           30    11.84 um  none
closure round 0      8            8     19.04 um  none
closure round 1      5            7     9.62 um   none
closure round 2      2            1     15.14 um  none
===================  ===========  ====  ========  ========

The model is not exact: twice the router found no way into a pin at a site
that the model had passed (DRT-0073; ``load_slew9701`` after repair and
``load_slew9726`` in closure round 1), and each cell moved again, 9.54 and
5.98 um. The stage's report is ``build/lpa_top_eco/pnr/reports/tiles_access.rpt``.

Knots
-----

Where a route left violations, they lay in knots of routed nets, more nets
than tracks, and the route was run again after each knot was cleared. The new
cells under a knot moved to the nearest open site clear of every knot of the
pass: ``u_regs.tile_read_or[13]``, ``[23]`` and ``[24]`` (5.44, 2.72 and 7.78 um)
in the first route, ``tile_clock_buffer_2`` (1.84 um) and ``load_slew9701``
(three times) in the route after repair. A knot with no new cell under it had
the held nets with wire on its layers within a pitch of it released, 14 nets
at seven knots:

- one at each of four knots on li1 at the drop counters' clock gates, the
  trim delay nets ``u_regs_g_drops_N__u_count_gate_u_cell_trim_delay*``, whose
  pins the new lane clock buffers share;
- three at a met2 knot by ``u_regs.g_palette[13].rg_value[7]`` (``_03429_``,
  ``net949``, ``net4660``);
- two and five at met2 and met3 knots among the distributor's lane 2 entry
  flops, by a slew buffer of the repair (``u_distributor.g_lane_entry[2]``
  ``entry0_q[47]``, ``[48]`` and ``[58]``, ``net1558``, ``net1674``,
  ``net1839``, ``net1840``).

Four of the released nets are clock nets of the drop counters' gates. One net
was released for each knot only at the four li1 knots; at the other three, every
held net on the knot's layers within a pitch of it was.

Nets rerouted by class
----------------------

``flow/eco/rerouted.py`` compares each net of release 1.1's final DEF with the
ECO'd top's (``build/lpa_top_eco/pnr/reports/tiles_rerouted.rpt``); sign-off's
own count is the goal's figure.

=====================================  =====
Class (E27)                            Nets
=====================================  =====
new nets                               570
nets of release 1.1 with changed pins  67
held nets released to the router       14
other nets whose wiring changed        0
**wiring differs, in all**             **651**
sign-off's count of nets rerouted      651 (ES10)
=====================================  =====

Clock trunks
------------

The trunks are held like every other net, and one track on either side of
each trunk segment on met3 to met5 is blocked in each route (664 boxes), so no
new wire runs beside a trunk on its own layer. New wires still cross the
trunks on the layers above and below. The trunk nets' capacitance at ss, from
the stage's extraction, which gives the same 0.3748 pF for ``clktrunk_root``
as sign-off's parasitics of ES10:

=====================  ===========  =============  =======
Net                    Release 1.1  Release 1.2.1  Change
=====================  ===========  =============  =======
``clktrunk_root_out``  0.3716 pF    0.3748 pF      +3.2 fF
``clktrunk_east_out``  0.2167 pF    0.2195 pF      +2.8 fF
``clktrunk_column3``   0.3782 pF    0.3794 pF      +1.2 fF
``clktrunk_column2``   0.4980 pF    0.4984 pF      +0.4 fF
other trunks           unchanged    unchanged      0
=====================  ===========  =============  =======

In release 1.2 the same two nets gained 7 and 8 fF (E12, by flat timing on the
sign-off views, which counts the pins too, so only the changes compare).

Checks of the project's own flow seen to fail once
--------------------------------------------------

The held route's count of violations failed E19 (11 left); the splice's check of
the net sets failed E20 (the router's own antenna cells); the check that the
held route adds no cell stopped a copy of the session with the router's own
antenna cure left on, run on E27's last closure route (2 cells added).
``held_knots`` was run on two bad reports in a scratch session and stopped on
each (a layer that the technology has not, and a violation without a box). The
database's write was compared with the spliced DEF after taking back all routed
nets but one whose wiring had changed (``tile_tap_addr_0_out``, on E22's last
route): the two differed, as they must.

Result
======

E17 adds 596 cells (sign-off's count, diodes aside, is 593), none of release
1.1's cells moves, changes or goes, and 1,722 nets are rerouted. By class:

===============  =====
Class            Cells
===============  =====
the unit         440
read term (OR)   32
tap buffers      17
clock buffers    13
repair buffers   90
antenna buffer   1
antenna diodes   3
===============  =====

No hold buffer was needed: with release 1.1's nets held, the new ends met the
0.05 ns margin at ff after routing.

Release 1.2.1's stage (E27) adds 570 cells, all counted by sign-off (no diode
was needed): the unit's 440, 32 OR gates, 17 tap buffers, 13 clock buffers, 66
repair buffers and 2 antenna buffers. Again no hold buffer was needed.

=========================================  ==============  ===============  ===============
Figure                                      Release 1.1     Release 1.2      Release 1.2.1
                                            (R2)            (ES6 on E17)     (ES10 on E27)
=========================================  ==============  ===============  ===============
top setup slack, every mode, ss             +0.092 ns       +0.083 ns        +0.061 ns
top hold slack, every mode, ff              +0.039 ns       +0.037 ns        +0.038 ns
flat func setup at ss, hold at ff           +0.230 /        +0.224 /         +0.058 /
                                            +0.039 ns       +0.037 ns        +0.043 ns
clock skew at ss, tt, ff (ns)               0.634, 0.353,   0.647, 0.360,    0.646, 0.356,
                                            0.217           0.220            0.219
latest clock sink at ss                     6.272 ns        6.294 ns         6.291 ns
mean arrival of ``clk`` at ss               5.767 ns        5.788 ns         5.788 ns
power on the workload at tt                 185.8 mW        186.2 mW         186.3 mW
top cells as placed (sign-off)              21,390          21,986           21,960
cells added (sign-off)                      -               593              570
nets rerouted (sign-off)                    -               1,722            651
top cell area                               274,441 um2     282,018 um2      282,009 um2
wire length                                 2.439 m         2.547 m          2.555 m
static IR drop at the top                   0.63%           0.63%            0.63%
DRC, LVS and antenna (sign-off)             pass            pass             pass
scan chains                                 1,434-1,435     1,443-1,444      1,443-1,444
=========================================  ==============  ===============  ===============

In release 1.2.1 the worst flat ``func`` setup path at ss is new: the carry
chain into lane 3's running count gate enable (+0.058 ns), whose nets the held
wires lengthen; in 1.2 it was release 1.1's path into the sequencer's store.
The skew at ss is 0.646 ns, hardly better than release 1.2's 0.647, although
the trunks' new load fell to about 3 fF. The latest sink is now a drop counter
flop of release 1.1 (``u_regs.g_drops[2].count_low[0]``, 6.291 ns), whose clock
comes through the delay line on which lane 2's new clock buffer stands (E13) and
whose trim delay net was released; how much each of these adds was not
measured. The hold slack of +0.038 ns is release 1.1's own path.

The ECO'd top's sign-off run ES6 passes every check but gatesim and the goal on
nets rerouted, which is open. Gatesim runs every bench run on the synthesized
and the final netlist from three random starts and from all ones. In ES6 two
runs failed where a check expected the copy of one tile and read the next
tile's, whose drain had started before the read under the other starts' stalls.
The check now takes a later copy too, judged against the model like any other
(a gatesim-only run, ES7). ES7 still fails ``tile_drops`` on the final netlist
from random starts 2 and 3 and from all ones, and on the synthesized netlist
from all ones: the two sweeps that move the copy across back-to-back reads
never put it among the reads (0 of 64 tiles), and the short-after-long case
never before them. The same runs on the RTL, with the simulator's random start
2 and the same seeds, put it among the reads in 64 of 64 tiles. Every read in
those gate-level runs still matched a copy of the model, so no wrong value was
read. The RTL from the simulator's all-ones start failed the same way, which
put the cause in the testbench: from a start with ``pix_valid`` high, its pixel
sink counted a tile before the first reset, which the reset did not take back,
so it counted every later copy one tile late. It now counts only after the first
reset, and a gate-level run with the bench (ES8) passes all 24 items. The project's checks on ES6 pass: flat timing at
ss and ff in every mode, the clock tree at ss, tt and ff and in shift, the SRAM
paths at ss and ff, the floorplan check, the scan check and the shift
simulation through all 16 chains.
