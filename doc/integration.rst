=============================
Estoril-LPA integration notes
=============================

Estoril-LPA is delivered as one hard block, ``lpa_top``, built in sky130 with the
sky130_fd_sc_hd cells for a main clock of 104 MHz. It holds the lane partition
``lpa_lane`` four times and twelve ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros.
The chip sees only ``lpa_top``. The lane's views are delivered as well, because
the block's timing and static drop are judged flat across both levels.

These notes describe release 1.4, a base built from RTL at both levels with the
outlines delivered at RTL freeze and the lane's pins in the places delivered
then (sections Outline, RTL freeze and Pin order). Its RTL holds STATUS.DROPPED,
which release 1.3.1 added to release 1.3's routed top in metal alone, and both
levels carry spare cells, so that a fault found after tape-out can be fixed in
metal alone (section Spare cells). The earlier releases build from their own
commits, 1.0 from 07e3ed9, 1.1 from 970f46a, 1.2 from 0e614dd, 1.2.1 from
01bc1f6, 1.3 from 055e3c5 and 1.3.1 from 15f4884. The ECO stages of releases
1.2, 1.2.1 and 1.3.1 run only from their own commits.

The lane was laid out and signed off in run L14, and the top was laid out in run
T30 and signed off in run TS13. Each figure names the run that made it. A figure
of an earlier run is given only for comparison. The port budgets in ns are those
of release 1.0.

Release 1.4
===========

Release 1.4 has the function and registers of release 1.3.1. STATUS.DROPPED
(interface specification, STATUS table and section Drop flag) is now the
register ``u_regs.dropped`` of the RTL, synthesized, scanned and laid out with
the rest of ``lpa_regs``, where release 1.3.1 made it from the spare flop
``spare11_flop_reset`` and spare gates. Every spare cell of both levels is
unused again. Against release 1.3.1 the block has changed as follows:

- The block is 3,339.14 x 1,648.32 um and the lane 264.96 x 1,379.04 um, the
  outlines delivered at RTL freeze. Releases 1.0 to 1.3.1 had a block of
  3,478.98 x 1,648.32 um and a lane of 299.92 x 1,379.04 um. The stacks, bands
  and channels are as before. Stack 0 and lane 0 stand where they stood, and
  every column east of them stands 34.96 um further west for each lane west of
  it, up to 139.84 um for stack 3.
- The lane's pins stand in the places delivered at RTL freeze. The block's pins
  keep the order of release 1.3.1 on every edge, each surface and pixel slice in
  bit order over its lane's own pins, and their places follow the narrower
  outline.
- The lane's routed cells fill 68.7% of its rows against the target of 60%
  (floorplan check on L14), a miss that stays open (section Outline).
- Every view of both levels is new: netlists, parasitics, timing models,
  constraints, GDS and LEF.

The table gives release 1.4's figures beside release 1.3.1's. The lane of
release 1.3.1 is release 1.3's (L13).

================================================  =============  ============  ============
Figure                                            Release 1.3.1  Release 1.4   Made by
                                                  (ES12, L13)    (TS13, L14)
================================================  =============  ============  ============
top setup, every mode at ss (ns)                  +0.526         +0.291        sign-off
top hold, every mode at ff (ns)                   +0.052         +0.047        sign-off
lane setup at ss (ns)                             +0.369         +0.424        sign-off
lane hold at ff (ns)                              +0.008         +0.045        sign-off
flat ``func`` setup at ss, hold at ff (ns)        +0.552,        +0.457,       flat check
                                                  +0.025         +0.041
``clk`` insertion at ss, earliest to latest (ns)  5.717 to       5.828 to      clock check
                                                  6.448          6.460
``clk`` skew at ss, tt, ff (ns)                   0.696,         0.601,        clock check
                                                  0.368,         0.322,
                                                  0.230          0.192
power of the block on the workload at tt (mW)     189.6          191.7         sign-off
power of one lane on the workload at tt (mW)      10.89          10.83         sign-off
static drop at the top, ``VPWR``                  0.646%         0.656%        sign-off
lane utilization as routed                        60.4%          68.7%         floorplan
                                                                               check
cells of the block as placed, with and without    93,482,        93,963,       cell census
the spares                                        92,138         92,619
================================================  =============  ============  ============

The thinnest margins are given under Limits of the checks.

Hand-off
========

``make handoff`` gathers the views of the last signed-off layout of each level
into ``build/handoff/`` and rebuilds nothing. It takes the top's views from
``build/lpa_top`` and its sign-off run ``build/signoff/lpa_top``, and the lane's
from ``build/lpa_lane`` and ``build/signoff/lpa_lane``. The file names are those
of the earlier releases. The hand-offs of releases 1.2.1 and 1.3.1 took the top's
views from their ECO stage (``build/lpa_top_eco``) instead. In the table ``<corner>`` stands for
``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

===============  ==========================================  ==========================================
View             ``lpa_top``                                 ``lpa_lane``
===============  ==========================================  ==========================================
layout           ``lpa_top.gds``, with the lanes and the     ``lpa_lane.gds``
                 macros merged
abstract         ``lpa_top.lef``                             ``lpa_lane.lef``
timing model     ``lpa_top_<mode>_<corner>.lib`` with        ``lpa_lane_<corner>.lib`` with
                 ``lpa_top_<mode>_<corner>.sdc``             ``lpa_lane_<corner>.sdc``
netlist          ``lpa_top.v``, and ``lpa_top.pg.v`` with    ``lpa_lane.v``, ``lpa_lane.pg.v``
                 supply pins
parasitics       ``lpa_top.<corner>.spef``                   ``lpa_lane.<corner>.spef``
constraints      ``lpa_top.<mode>.<corner>.sdc``             ``lpa_lane.func.<corner>.sdc``,
                                                             ``lpa_lane.shift.<corner>.sdc``
IR drop          ``lpa_top.ir.VPWR.rpt``,                    the same for ``lpa_lane``
                 ``lpa_top.ir.VGND.rpt``, and the node
                 voltages of each rail as ``.voltage.csv``
power            ``lpa_top.power.tsv``, per instance         ``lpa_lane.power.tsv``
sign-off         ``lpa_top.signoff.json``                    ``lpa_lane.signoff.json``
flat timing      ``flat_timing.<mode>.<corner>.rpt`` for
                 both levels together, at ss and ff
record           ``readback.txt``, ``manifest.csv``
===============  ==========================================  ==========================================

Here ``<mode>`` is one of the top's modes ``func``, ``shift``, ``capture`` and
``mbist``.

The GDS files are the ones that sign-off judged. The lane's abstract and timing
models come from its last routed database with the router's estimate of its
wires, timed in ``func``. The top's are written by the hand-off itself from the
top's last database with sign-off's parasitics, one model for each mode and
corner, each in a session of its own. ``func`` and ``mbist`` are timed on ``clk``
and ``hclk``, and ``shift`` and ``capture`` on ``test_clk``, which then drives both
trees. Every model is timed with its mode's constraints less
``set_driving_cell``, whose delay would otherwise count into every arc, and the
file beside it holds exactly those constraints. The ``shift`` and ``capture``
models came out equal apart from their library names. The netlists and
parasitics are those that the sign-off runs exported and extracted. The reports
are copied from the sign-off runs, and the flat timing reports from the
project's own checks on the sign-off runs' views.

Every constraint file is plain SDC and reads without any other file. It holds
one mode at one corner: the committed constraints with the project's own
sourced files written in line, and for the top's ``func`` and ``mbist`` the scan
hop bounds and the top's slew limit after them, for ``shift`` and ``capture`` the
slew limit, which is the set of files that sign-off reads for each mode. Each
port budget counts from ``-reference_pin``, the clock pin of the register that
sign-off took as nearest the mean arrival of that clock for that mode and
corner, read from sign-off's own record of the constraints. The pin differs
between modes and corners, which is why there is a file for each corner. Two
settings head every file, ``clock_tree_built``, which turns on propagated clocks,
and for the top ``SIGNOFF_ROLE``, which picks the corner's side of the SRAM
derate (see Limits of the checks).

Every view is read back once, and a warning or error of the reading tool fails
that view:

============  ==============================  ======================================================
View          Read by                         Passes when
============  ==============================  ======================================================
GDS           KLayout's reader                there is one top cell of the level's name, and in the
                                              top the lane and SRAM cells hold their own shapes
LEF           the router, with the kit's      the macro is a BLOCK with an outline and obstructions,
              technology LEF                  every signal pin has a shape and matches a netlist port
                                              and its direction, and ``VPWR`` and ``VGND`` lie only
                                              on the supply layers given under Power
netlist       the router                      every instance links (the top against the hand-off's
                                              lane views and the SRAM views), and the ``.pg.v``
                                              netlist has both supply nets
SPEF          the router, on a newly          every driven net that has a load is annotated
              linked netlist
SDC           the router, on a newly          the file neither sources nor names another file, reads
              linked netlist                  with propagated clocks and defines its clocks
Liberty       the static timer                one instance in a wrapper has as many pins as the
                                              netlist has port bits, every clock pin gets a clock,
                                              and setup and hold paths run through it
============  ==============================  ======================================================

``make handoff-selftest`` reads back the lane's ``func`` constraints as release 1.0
delivered them, which still source the sign-off command's SDC library, and
passes only when that file fails and the plain file of the same mode reads.

``manifest.csv`` gives each file's size, SHA-256, the commit and whether the tree
was clean, what made the file and from which source, whether that source is the
one sign-off judged, whether the inputs of the level's layout stages still match
the present sources, and the read-back result. The target fails on a view that
did not read back, on a file with no origin, on a source that differs from what
sign-off judged, and on stale stage inputs unless ``HANDOFF_ALLOW_STALE=1`` is
given. The hand-off is made on the build of a whole ``make signoff``.

==============================  ===============  ===============  ========================
Worst slack (ns)                ``lpa_lane``     ``lpa_top``      both levels flat
==============================  ===============  ===============  ========================
setup, ``func`` at ss           +0.424 (L14)     +0.291 (TS13)    +0.457 (TS13)
hold, every mode and corner     +0.045 at ff     +0.047 at ff     +0.019 at ff
                                (L14)            (TS13)           (TS13)
==============================  ===============  ===============  ========================

The level figures are sign-off's, one mode and corner at a time. The flat figures
come from the project's flat timing check on the sign-off runs' netlists and
parasitics, the top of TS13 with the lanes of L14. The lane's setup figure is the
recovery check of its ``rst_n`` pin, and its worst setup between registers is
+0.468 ns. Its hold figure is the path from the pin ``frag_entry0[16]`` to its
queue register at ff, timed against the lane's own port budgets. The top's
setup figure is the path from the pin ``pix_ready`` to a clock gate of the
sequencer's store, within the pixel port's budget, and its hold figure a path
inside the sequencer's output stage. The flat hold figure is the path to the
pin ``ahb_resp`` in ``shift`` at ff, and the flat ``func`` hold at ff is +0.041 ns.

Outline
=======

``lpa_top`` is a rectangle that routes on met1 to met5. Its pins lie on three
edges, signal pins on met2 on the north and south edges and on met3 on the east
edge. The west edge has no pins.

=====  =========================================================================
Edge   Pins
=====  =========================================================================
north  ``clk``, ``rst_n``, ``frag_*``, ``surf_*``
south  ``pix_*``
east   ``hclk``, ``hresetn``, ``ahb_*``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``, ``bist_start``, ``bist_done``,
       ``bist_fail``
=====  =========================================================================

The fragment and surface sources and the main clock are expected north of the
block, the frame blender south of it, and the AHB-Lite fabric and the tester east
of it. Inside, the lanes stand as columns beside their macro stacks, as the design
specification derives in section Floorplan. Lanes 1 and 3 are placed mirrored
about the vertical axis, so that every lane's memory edge faces its own stack.

``lpa_lane`` routes on met1 to met4, and its height matches the macro stack. At R0
its pins lie on the north edge (fragments, surface writes, phase control,
palette, clock, reset, scan), on the west edge, which is the memory edge (each
macro's signals at the height of that macro's channel), and on the south edge
(pixels, drop pulse, the bottom macro's write data). The top macro's read data
leave by the north edge.

The die and the core (the extent of the rows) of each level, as delivered at RTL
freeze:

============  ================================  ======================================
Level         Die (um)                          Core (um)
============  ================================  ======================================
``lpa_top``   (0, 0) to (3,339.14, 1,648.32)    (2.76, 2.72) to (3,336.38, 1,645.60)
``lpa_lane``  (0, 0) to (264.96, 1,379.04)      (2.76, 2.72) to (262.20, 1,376.32)
============  ================================  ======================================

The lane was sized at 60% of its synthesized cells with their scan twins. Taps,
the clock tree, repair buffers and antenna diodes add 13.7% to those
cells (L14), and the spare cells 0.6 points, so the routed lane fills 68.7% of its
rows, 68.1% without the spares (floorplan check on L14), against the target of
60% within 1.5 points. The miss is listed as open. The lane routes on met1 to
met4 with no DRC marker and meets timing at that figure (L14).

Clocks
======

``clk`` (9.615 ns, 104 MHz) enters on the north edge and ``hclk`` (20 ns, 50 MHz)
and ``test_clk`` (40 ns, 25 MHz) on the east edge. Each tree starts at a clock mux.
``u_clk_mux`` selects ``clk`` or ``test_clk`` for ``clk_core``, which clocks the
four lanes, all 24 macro clock pins and every top flop outside the AHB-Lite
slave. ``u_hclk_mux`` selects ``hclk`` or ``test_clk`` for ``hclk_core``, which
clocks the slave and the ``hclk`` half of the register bridge. ``test_mode``
drives both selects. The muxes are plain ``mux2_4`` cells without glitch
protection, so a change of ``test_mode`` while the clocks run can clip a pulse on
both trees. ``test_mode`` is static within every mode. The lane has one clock
port, ``clk``, fed from ``clk_core``.

The port budgets below count from the mean clock arrival at the block's
registers, so the rasterizer and the frame blender must clock their own port
registers at that arrival, and the AHB-Lite master at the mean arrival of
``hclk``. The design specification, section Clock plan, limits the insertion from
``clk`` to every flop and macro clock pin to 6.8 ns, 3.3 ns of it inside a lane
(3.0 ns up to release 1.0), and the skew to 0.7 ns. In release 1.1 clock gates
cover nearly every register, and the mean arrival at the top's registers, which
the neighbours must match, is later than in release 1.0. Each base since has
moved it a little, as the figures below the table give.

``hclk`` is asynchronous to ``clk``, and every functional path between the two
domains passes the register bridge's synchronizers. The ``hclk`` tree is delayed
at its root to about the mean arrival of the ``clk`` tree, because in scan capture
``test_clk`` drives both trees and the paths between them must meet hold. Since
release 1.1 its pad is matched on ``test_clk`` as well as on the two functional
clocks, and in ``func`` the mean arrival of ``hclk`` is 0.03 ns before that of
``clk`` at ss (TS13). ``test_clk`` replaces both
clocks in shift and capture, and is driven at its port by a clock buffer.

=================================================  ===========  ===========  ===========  ==================
Figure (ns)                                        ss           tt           ff           Made by
=================================================  ===========  ===========  ===========  ==================
mean arrival of ``clk`` at the top's registers     5.937        3.219        2.095        sign-off, TS13
(``func``), the reference of the port budgets
mean arrival of ``hclk`` (``func``)                5.908        3.210        2.136        sign-off, TS13
mean arrival of ``test_clk`` (``shift``)           7.017        3.824        2.484        sign-off, TS13
``clk`` port registers, farthest from the mean     0.211        0.146        0.104        sign-off, TS13
``hclk`` port registers, farthest from the mean    0.095        0.061        0.039        sign-off, TS13
``clk`` insertion over every flop and macro        5.828 to     3.196 to     2.107 to     clock tree check,
clock pin, earliest to latest                      6.460        3.534        2.309        TS13
``clk`` insertion inside a lane, at most           3.067        1.685        1.129        clock tree check,
                                                                                          TS13
``clk`` skew over both levels                      0.601        0.322        0.192        clock tree check,
                                                                                          TS13
mean arrival of the lane's ``clk`` from its pin    2.896        1.597        1.067        sign-off, L14
=================================================  ===========  ===========  ===========  ==================

The mean arrival of ``clk`` at the top's registers in earlier releases:

=======  ====  ==========  ==========  ==========
Release  Run   ss (ns)     tt (ns)     ff (ns)
=======  ====  ==========  ==========  ==========
1.0      TS2   4.900       2.684       1.746
1.1      TS9   5.767       3.148       2.050
1.2.1    ES10  5.788       3.159       2.056
1.3      TS10  5.935       3.235       2.106
=======  ====  ==========  ==========  ==========

A neighbour clocked to the figures of an earlier release must move its port
registers by the difference.

The clock tree check runs flat across both levels at ss, tt and ff on sign-off's
parasitics, those of TS13 for the top and of L14 for the lanes. Its insertion is
the late arrival, its skew the spread of arrivals midway between early and late.
It times ``clk`` in ``mbist``, where the 384 scan shadow registers have no clock,
so they count only in ``shift``. Sign-off's mean arrival is also taken midway
between early and late, over the top's own registers, with each lane and macro
left out as a block. At ss (TS13) the skew of 0.601 ns runs from
``u_lane0/u_merge.drop$_DFF_PN0_/CLK`` to
``u_sequencer.g_store[5].entry_data[116]$_DFF_P_/CLK``, which is also the latest
sink (6.460 ns). The latest macro clock pin is at 6.413 ns.

In ``shift`` ``test_clk`` drives both trees through their muxes. The clock tree
check reports them there without a limit. The main tree holds every flop of
both levels and the 24 macro clock pins (23,178 sinks, with the scan shadow
registers), and the fabric tree the 104 ``hclk`` flops, four of them spares. A
sink is counted to the tree whose mux takes its clock away when that mux's arcs
are disabled. The offset is the fabric tree's mean arrival less the main tree's,
with the range over any pair of sinks in parentheses.

=====================================  ==================  ==================  ==================
Figure (ns), ``shift``, TS13           ss                  tt                  ff
=====================================  ==================  ==================  ==================
main tree insertion                    6.983 to 7.614      3.843 to 4.180      2.520 to 2.722
main tree skew                         0.601               0.322               0.192
fabric tree insertion                  6.857 to 6.865      3.728 to 3.733      2.466 to 2.470
fabric tree skew                       0.008               0.005               0.004
offset of the fabric tree              -0.355 (-0.721 to   -0.217 (-0.431 to   -0.117 (-0.244 to
                                       -0.112)             -0.104)             -0.048)
=====================================  ==================  ==================  ==================

In release 1.0 the fabric tree ran 0.920 ns ahead of the main tree in ``shift``
at ss (0.291 ns at ff), because ``test_clk`` reached the main mux through a
repair buffer on a signal wire. It is now routed to that mux as a clock and the
two trees are matched on ``test_clk`` as well. Sign-off times the paths between
the two trees in ``shift`` and ``capture``.

Port budgets
============

A budget is the delay outside the block, each way, counted from the mean arrival
of the port's clock. For an input it is the latest arrival of the data at the pin
after that edge, and for an output the time the outside needs before the next
one. Every minimum is 0. The drive is a ``sky130_fd_sc_hd__buf_4`` on every input
and the load 20 fF on every output. The figures are those of
``constraints/lpa_top/ports.sdc`` and ``constraints/lpa_top/scan_ports.sdc``.

================  ==============================================  ============  ========  ===============
Interface         Ports                                           Clock         Max (ns)  Modes
================  ==============================================  ============  ========  ===============
fragment          ``frag_valid``, ``frag_data``, ``frag_keep``,   ``clk``       4.3       ``func``,
                  ``frag_last`` in, ``frag_ready`` out                                    ``mbist``
surface           ``surf_valid``, ``surf_data`` in,               ``clk``       4.8       ``func``,
                  ``surf_ready`` out                                                      ``mbist``
pixel             ``pix_ready`` in, ``pix_valid``, ``pix_data``,  ``clk``       3.8       ``func``,
                  ``pix_last`` out                                                        ``mbist``
AHB-Lite          every ``ahb_*`` pin                             ``hclk``      10.0      ``func``,
                                                                                          ``mbist``
scan outputs      ``scan_out``, which nothing samples outside     ``clk``       4.0       ``func``,
                  shift                                                                   ``mbist``
tester            every input of ``frag_*``, ``surf_*``,          ``test_clk``  10.0      ``shift``,
                  ``pix_*``, ``ahb_*`` and ``scan_in``, and                               ``capture``
                  every output
================  ==============================================  ============  ========  ===============

In shift and capture the tester drives and strobes every data pin at 25 MHz and
keeps a quarter of the period outside each way. The other pins have no budget:

=================================  =============================================
Pins                               Constraint
=================================  =============================================
``rst_n``, ``bist_start``          at most one ``clk`` period to the synchronizer,
                                   no hold check (one ``test_clk`` period for
                                   ``bist_start`` in shift and capture)
``hresetn``                        at most one ``hclk`` period, no hold check
``scan_in`` outside shift          at most one ``clk`` period, no hold check
``bist_done``, ``bist_fail``       at most one ``clk`` period from their flops,
                                   since the tester reads these levels long after
                                   a run ends
``test_mode``, ``scan_en``         static, set by case analysis in every mode
=================================  =============================================

The committed port files take the reference from ``at_mean_arrival``, a
procedure of the sign-off command's SDC library, which the flow and sign-off
read. Once the clock tree is built it returns ``-clock clk -reference_pin P``,
where P is the clock pin of the register that stays nearest the mean arrival,
and before the tree it returns ``-clock clk`` alone. The hand-off constraints
name P itself for each mode and corner (see Hand-off), so they need no file of
the sign-off command. The lane's constraints use the same procedure, and its
mean arrival is the last row of the table under Clocks.

The lane's own port budgets, which split each path across its boundary between
the top and the lane, are derived in the design specification, section Lane port
budgets.

Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both may be
asserted asynchronously, and within its own domain each reset acts at once.

=============================  ===============================================
Reset                          Shortest assertion
=============================  ===============================================
``rst_n``                      10 ``clk`` cycles (96 ns)
``hresetn``                    5 ``hclk`` cycles (100 ns)
``rst_n`` with ``test_mode``   10 ``test_clk`` cycles (400 ns)
=============================  ===============================================

These lengths let each half of the register bridge see the other domain's reset
at two edges in a row, through a clocked synchronizer, even when its first sample
goes metastable. In ``test_mode`` both halves run on ``test_clk``, so the count
is in ``test_clk`` cycles.

The release of ``rst_n`` passes ``u_rst_sync`` on ``clk_core``, two edges, and then
the retiming flops ``u_rst_core`` (the control logic) and ``u_rst_lane0`` to
``u_rst_lane3`` (one lane and its stack each), which all release on the next edge.
The whole ``clk`` domain therefore leaves reset three ``clk`` edges after
``rst_n`` rises. The sequencer then runs INIT, which clears both light slots of
every word, and ``surf_ready`` rises only after it. The exact count of edges to
the first surface beat is given in the interface specification, section Start
after a reset. ``hresetn`` is released through ``u_hrst_sync`` on ``hclk_core``,
two ``hclk`` edges after the pin. The slave's state and response flops take the
pin itself, so that a transfer in the first cycle after the release is answered
with ERROR instead of being lost.

A reset of one domain alone works as follows:

- With ``rst_n`` alone every ``clk`` flop is reset. Tiles in progress are lost,
  the lane queues and pipelines empty, the palette and the drop counters read 0
  and the BIST state is cleared. The SRAMs keep their contents, and INIT runs
  after the release. ``frag_ready`` and ``surf_ready`` stay low through the reset
  and INIT, and ``pix_valid`` is low. The sources then start again with a new
  tile's surface, and the sink drops any partial tile. The AHB-Lite slave keeps
  running and answers ERROR.
- With ``hresetn`` alone the slave and the ``hclk`` half of the bridge are reset.
  Tile traffic goes on, the palette, counters and BIST state keep their values,
  and no INIT runs. An access that was in flight is performed once or not at all.

After either reset every access gets ERROR until both halves of the bridge are
idle, as the interface specification gives in section AHB accesses around resets.

In ``test_mode`` the synchronizers and the retiming flops are bypassed, so both
pins reach their flops directly. The tester must hold ``rst_n`` and ``hresetn``
high through shift and capture, which is how those modes are timed.

Power
=====

============  ===============  ==============  ===========================================
Level         Supply pins      Layers          Grid
============  ===============  ==============  ===========================================
``lpa_top``   ``VPWR``,        met4 and met5   met4 straps north to south outside the
              ``VGND``                         macros and lanes (27.6 um pitch), met5
                                               straps east to west over the whole block
                                               (27.2 um pitch), all running to the die
                                               edges
``lpa_lane``  ``VPWR``,        met4            met4 straps over the whole height (55.2 um
              ``VGND``                         pitch), crossed by the top's met5 straps
============  ===============  ==============  ===========================================

The chip's core ring must join the top's straps where they end on the die edges.
The met4 straps end on the north and south edges and the met5 straps on the east
and west edges. The sign-off IR analysis fed the grid at those ends only, as
listed in ``signoff/lpa_top.sources.toml``, which ``scripts/power_sources.py``
writes from the top's final DEF. A ring that joins fewer of them will see more
drop than the figures below.

Static drop may take 3% of each rail. A lane's drop adds to the top's, so the top
has 2% (36 mV at 1.80 V) and each lane 1% (18 mV).

=========================  ==========================================  ==========
Figure                     Value                                       Run
=========================  ==========================================  ==========
feed points of the top     726 (362 ``VPWR``, 364 ``VGND``), at the    TS13
                           strap ends on the die edges
drop at the top            ``VPWR`` 0.66% (11.8 mV), ``VGND``          TS13
                           0.59% (10.6 mV)
drop in the lane, fed at   ``VPWR`` 0.020% (0.36 mV), ``VGND``         L14
its supply pins            0.010% (0.18 mV)
power of the block         191.7 mW on the workload run at tt, of      TS13
                           which 43.3 mW in the four lanes, 120.2 mW
                           in the twelve macros (48.2 mW from the
                           macros' Liberty and 72 mW added) and
                           28.3 mW in the top's own cells. The block
                           took 189.6 mW in release 1.3.1 (ES12),
                           185.8 mW in release 1.1 (TS9) and
                           255.7 mW in release 1.0 (TS2).
power of one lane          10.83 mW, against 10.89 mW in release 1.3   L14
                           (L13), 10.15 mW in release 1.1 (L8) and
                           24.00 mW in release 1.0
=========================  ==========================================  ==========

The macros are uncharacterized, so sign-off adds an estimate of 6 mW to what each
macro's typical Liberty gives on the workload, and counts the sum in the power and
drop figures. The activity comes from a simulation without cell delays, which
leaves glitch power out.

Scan
====

Every flop is a mux-D scan flop, and every clock gate's test enable is tied to
``scan_en``. There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]`` on the east
edge. In shift ``test_mode`` and ``scan_en`` are 1 and ``test_clk`` clocks both
trees. Chain k runs through 6 or 7 ``hclk`` flops, a run of top ``clk`` flops,
lanes 0 to 3 in turn (lane pins ``scan_in[k]`` and ``scan_out[k]``) and a second
run of top flops.

=============  =======  =========  ===========  =======  ====
Chains         Flops    At the     In the four  Lockup   Run
                        top        lanes        latches
=============  =======  =========  ===========  =======  ====
0 to 9         1,454    350        1,104        6        T30
10 to 12       1,453    349        1,104        6        T30
13 to 15       1,453    353        1,100        6        T30
=============  =======  =========  ===========  =======  ====

The figures come from the scan check on the final layouts of T30 and L14, and the
scan shift simulation shifted a pattern through every chain of those layouts.
Each lane holds 4,413 scan flops, 276 in each of chains 0 to 12 and 275 in each
of chains 13 to 15, and the top 5,606, the spare flops of both levels included. A
lockup latch (``scan_lockup_*``), open while its launching clock is low, sits at
every hop between clock trees: from the ``hclk`` flops to the ``clk`` flops, in
front of lane 0 and at the end of each lane's part of the chain. The latches add
no shift cycle.

For capture ``scan_en`` falls with ``test_mode`` still 1, and every flop takes its
functional input for one ``test_clk`` cycle. In ``test_mode`` both read ports of
every macro are replaced by a 32-bit shadow register in the wrapper, which
captures the XOR of the macro's inputs. The ``capture`` mode is timed at every
corner, including the paths between the two trees, which the lockup latches do
not cover.

Memory BIST
===========

The BIST runs March C- through port 0 of all twelve macros at once, with port 1
reading back each word, over a solid and a checkerboard background. A run is
started by a rising edge on ``bist_start``, which is synchronized inside and has
the shortest high and low times that the interface specification gives under BIST
starts, or by writing 1 to CTRL.BIST_START over AHB-Lite. A start is
taken when no tile is open and the queues and pipelines are empty. Until then it
stays pending and the block takes no surface beat that would open a new tile. A
start during ``rst_n`` is lost.

=================  ======  ============================================================
Register           Offset  Fields for the BIST
=================  ======  ============================================================
CTRL               0x000   bit 0 BIST_START, write 1 to request a run
STATUS             0x004   bit 8 BIST_PENDING, 9 BIST_RUNNING, 10 BIST_DONE,
                           11 BIST_FAIL
BIST_RESULT        0x008   bit 3n+m set when macro m of lane n failed (m 0 surface,
                           1 slot 0, 2 slot 1)
=================  ======  ============================================================

``bist_done`` and ``bist_fail`` are levels that follow STATUS.BIST_DONE and
STATUS.BIST_FAIL. BIST_DONE, BIST_FAIL and BIST_RESULT clear when a run starts.
After a run the block goes through INIT to SURFACE, so the macros' contents are
lost. A run takes 5,127 ``clk`` cycles from the fall of ``bist_done`` to its
rise, against 8,000 allowed. The testbench counts a run that starts after a
reset from the request instead, and a CTRL write made during INIT gives 5,344
cycles, which include the rest of that INIT. The testbench's figure,
``mbist_cycles``, is the longest of its ten runs, 5,344 (the bench run of TS13,
which prints the length of every run). The INIT that follows a run is not
counted.

Spare cells
===========

Both levels carry clusters of spare cells, so that a fault found after tape-out
can be fixed by a change to metal and vias alone. The design specification,
section Spare cells, gives their reason and mix. The spares serve no function of
the present design, and cell counts are given with and without them.

Every cluster holds the same 16 cells, named after the cluster's number ``NN``:

============================  ============  =====
Instances                     Cell          Count
============================  ============  =====
``spareNN_tie``               ``conb_1``    1
``spareNN_inv_0``, ``_1``     ``inv_1``     2
``spareNN_nand2_0``, ``_1``   ``nand2_1``   2
``spareNN_nor2_0``, ``_1``    ``nor2_1``    2
``spareNN_and2_0``            ``and2_1``    1
``spareNN_or2_0``             ``or2_1``     1
``spareNN_xor2_0``            ``xor2_1``    1
``spareNN_mux2_0``            ``mux2_1``    1
``spareNN_aoi21_0``           ``a21oi_1``   1
``spareNN_oai21_0``           ``o21ai_1``   1
``spareNN_buf_0``             ``buf_4``     1
``spareNN_flop``              ``sdfxtp_1``  1
``spareNN_flop_reset``        ``sdfrtp_1``  1
============================  ============  =====

The tie cell drives the cluster's tie net ``spareNN_tie_lo`` from ``LO``, and its
``HI`` output is open. Every gate input and the ``D`` pin of both flops are on
the tie net, and every gate output is open. The gates, the tie cell and the tie
net are dont_touch, so repair and the tree builder left them as they were made.
The flops are ordinary scan flops on ungated leaves of their clock tree, with
``SCE`` on ``scan_en`` and ``SCD`` and ``Q`` in a scan chain, and the reset flop
has ``RESET_B`` on a branch of its domain's reset tree. The flops are not
dont_touch, so repair may resize them, though in T30 and L14 every spare flop
kept its master.

A cluster takes about 134 um2, so the spares take 2,142 um2 in each lane and
2,678 um2 at the top (floorplan check on L14 and T30).

Places
------

The clusters stand where the placer put the logic, with more of them near the
logic that a fix is likeliest to touch: the merge and resolve pipeline in the
lane, and the distributor, sequencer, registers and bridge at the top. No
cluster stands in a channel under 100 um wide between two hard blocks side by
side.

============  ==================================  ========  ========  ========================
Level         Region                              Clock     Clusters  Reset of the reset flop
============  ==================================  ========  ========  ========================
``lpa_lane``  north third of the core             ``clk``   5         ``rst_n``
``lpa_lane``  middle third                        ``clk``   6         ``rst_n``
``lpa_lane``  south third                         ``clk``   5         ``rst_n``
``lpa_top``   north band                          ``clk``   7         tree of ``u_rst_core``
``lpa_top``   north band, beside the AHB-Lite     ``hclk``  2         ``u_hrst_sync``
              slave and the bridge's fabric half
``lpa_top``   south band                          ``clk``   7         tree of ``u_rst_core``
``lpa_top``   column of a stack, one in each      ``clk``   4         tree of ``u_rst_core``
============  ==================================  ========  ========  ========================

The lane's clusters are ``spare00`` to ``spare15`` and the top's ``spare00`` to
``spare19``, of which ``spare18`` and ``spare19`` are the ``hclk`` clusters. The
floorplan check (``make floorplan-check``) lists every cluster of a level's final
DEF with its region, clock, centre and extent in the level's own coordinates and
the net that resets its reset flop, for example::

    NOTE spare18: north band, hclk, 16 cells around 3126.2 1608.9 um over 32.7 x 10.9 um, reset from _07868_ (_14259_ X, mux2_1)

Here ``_07868_`` is the output of ``u_hrst_sync`` after its ``test_mode`` bypass.

Taking up a spare
-----------------

A fix takes a cluster near the logic that it changes and in that logic's clock
domain, and it changes only wires and vias:

- Each input of a spare gate that the fix uses is cut from the tie net and
  joined to the net that the fix needs. The tie cell's ``HI`` output can give
  an input a high level.
- The gate's output is joined to the pin of the load that the fix changes, and
  that pin is cut from its old net.
- For a flop only ``D`` and ``Q`` are rewired. ``D`` is cut from the tie net and
  joined to the new data, and ``Q`` is joined to the new loads while it keeps
  driving the next flop of its chain. ``CLK``, ``RESET_B``, ``SCE`` and ``SCD``
  stay as they are, so the new register is clocked, reset and scanned like its
  neighbours.

The only nets cut are the tie net at the pins taken and the old net at each
changed load. No cell is added, moved, resized or removed, so the tie cell and
every unused spare stay where they are. For example, to gate a load's input
with a new term, a fix takes ``spareNN_and2_0``, cuts ``A`` and ``B`` from
``spareNN_tie_lo``, joins ``A`` to the load's old net and ``B`` to the term,
joins ``X`` to the load's pin, and cuts that pin from the old net.

A metal-only fix stays within one level's pins. Every lane output is in use and
the lane's pins are as delivered, so a new signal between a lane and the top
needs a new base. A fix in the lane changes the lane's layout, and with it all
four lanes of the block. A fix in the ``hclk`` domain, in the AHB-Lite slave or
the bridge's fabric half, takes one of the two ``hclk`` clusters. Their flops are
on the ``hclk`` tree and in the ``hclk`` part of chains 6 and 9, so the fix needs
no new crossing between the clock domains and no new lockup latch.

Limits of the checks
====================

- The SRAM macro has a typical Liberty only. The constraints derate its arcs late
  by 2.01 at ss and early by 0.62 at ff, which is the ratio of a flop's
  clock-to-output between the cells' ss or ff library and the tt one (1.91 and
  0.65) with the 5% OCV. The other side of each corner, and both sides at tt, get
  10%. Every SRAM timing figure is therefore an estimate. The macro's view has no arc for its read data
  going invalid after the next edge, so every capture flop is held to at most
  0.2 ns after its macro's clock by the project's SRAM path check.
- The macro limits the slew at its ``addr0``, ``addr1`` and ``wmask0`` pins to
  0.04 ns, the end of its characterized table, and no driver meets that at ss. The
  240 pins are listed in the sign-off configuration with their measured slew, and
  sign-off holds them, like every other pin, to the kit's 1.5 ns. The project's
  SRAM path check holds them to 0.05 ns at ss and 0.04 ns at ff. On the views of
  TS13 the worst was 0.048 ns at ss and 0.026 ns at ff in that check, and
  0.032 ns at tt in sign-off.
- Macro power, and with it the power and static drop figures, are estimates.
- No item of the sign-off configuration is pending. One project target is
  missed and listed: the lane's utilization, 68.7% against 60% (section
  Outline). The thinnest margins are the flat hold at ff (+0.019 ns in
  ``shift``, TS13), the top's hold (+0.047 ns, TS13) and the lane's (+0.045 ns,
  L14), the insertion at ss (6.460 ns against 6.8 ns, clock tree check on TS13)
  and the skew at ss (0.601 ns against 0.7 ns, the same check).
- The flow extracts routed layouts as sign-off does, but its last stage reads
  less setup slack than sign-off: +0.12 ns at the top against +0.291 ns (T30,
  TS13) and +0.28 ns in the lane against +0.424 ns (L14). Hold agrees within
  0.01 ns. The cause of the setup difference has not been traced.
- The testbench never runs ``test_mode`` and never toggles ``test_clk``. Shift is
  simulated on the final layouts, capture is only timed.
- Release 1.3.1 made its change from 13 spare cells of release 1.3's top in
  metal alone. The spares of release 1.4's layouts have not been used in a
  trial fix.

RTL freeze
==========

The RTL was frozen at commit 89f9a48. Four changes followed, each for the reason
that the design specification gives in the section named:

=======  ===============================================  ==============
Release  Change                                           Section
=======  ===============================================  ==============
1.0      reset retiming flops ``u_rst_core`` and          Resets
         ``u_rst_lane0`` to ``u_rst_lane3`` (commit
         ddd8c95), so the ``clk`` domain leaves reset
         one edge later than before
1.1      clock gates on nearly every register             Clock gating
1.2      tile drop counts, an ECO on release 1.1's        Tile drop
         routed top, and part of the RTL from release     counts
         1.3 (commit 30bfda7)
1.3.1    STATUS.DROPPED, an ECO on release 1.3's routed   Drop flag (of
         top, and part of the RTL from release 1.4        the interface
                                                          specification)
=======  ===============================================  ==============

Any further change needs a reason from a report or a failing test. Once a base
has been handed off, a change is made as a metal-only ECO with the spare cells
where it can be (see Spare cells), and otherwise needs a new base.

Both outlines and the lane's pins are those delivered at the freeze, in release
1.4 as at the freeze itself. The lane's pins were placed then by the pin placer,
and its pin plan now gives each of them the place that it had then, so the
lane's pin order and coordinates are the delivered ones. Releases 1.0 to 1.3.1
had wider outlines and other pin places. The block's pins were not delivered at
the freeze.

Pin order
=========

The tables that follow give every signal pin of each level in order along its
edge, north and south edges from west to east, east and west edges from south to
north, with the lane seen at R0. ``make pin-order`` writes them from the pin plan
that is committed with each level's floorplan script, and the floorplan places
every pin from that plan, so a new netlist cannot move a pin. A row given from a
place puts its first pin on the routing track at that place and each next pin on
the next track. The pins of a span take equal shares of it, each pin at the
middle of its share and on the nearest routing track. A span is measured along
the edge from its west or south end, where ``edge`` is the length of the edge,
``macro`` the SRAM macro's height and ``pitch`` the stack pitch, as the design
specification gives them in section Floorplan. The lane's north and south pins
and its read address are given from places, the pins of its memory channels by
spans. Each of the block's surface and pixel slices is spread in bit order over
the extent of its lane's own pins of that slice. Lanes 1 and 3 are placed
mirrored, so their memory edge, the order of their north and south pins and the
block's slices above and below them run the other way.

The floorplan check holds the layout to the plans. It reads each plan and fails
on any pin that stands on another edge or layer or more than 0.01 um from its
planned place, and on any pin that the plan or the layout lacks. At the top it
also requires every pin of the four lanes to stand on the block's own tracks.

Partition pins
--------------

.. include:: lane_pins.rst

Block pins
----------

.. include:: top_pins.rst
