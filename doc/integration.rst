=============================
Estoril-LPA integration notes
=============================

Estoril-LPA is delivered as one hard block, ``lpa_top``, built in sky130 with the
sky130_fd_sc_hd cells for a main clock of 104 MHz. It holds the lane partition
``lpa_lane`` four times and twelve ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros.
The chip sees only ``lpa_top``. The lane's views are delivered as well, because
the block's timing and static drop are judged flat across both levels.

These notes describe release 1.2.1, which is release 1.1 with the tile drop
registers added to the routed top, as in release 1.2, and the ECO's nets routed
with release 1.1's wires held (section Releases 1.2 and 1.2.1). Its figures are
given there; the rest of these notes are release 1.1's, which release 1.2.1
keeps unless that section says otherwise.

In release 1.1 both levels passed their whole sign-off run,
the lane in run L8 and the top in run TS9, and the project's checks across both
levels pass on those runs' netlists and parasitics. The release run R2, one
``make signoff`` from a clean clone of release 1.1's commit, passed the same
way and gave the same figures. Each figure names the run that made it. A
figure of an earlier run (L6, TS2, TS1) is given only where the later runs did not
measure it. Release 1.1 changed the clocking of the registers (clock gating),
the clock reference of the port budgets, the hand-off constraints and the top's
timing models, as the sections below give; the outlines, pins and budgets in
ns are those of release 1.0.

Releases 1.2 and 1.2.1
======================

Release 1.2 adds four read-only registers to the AHB-Lite map. The interface
specification gives them in full, in sections Register map, Tile drop counts and
Requests that meet.

==============  ============  ======  ==============================================
Offset          Name          Access  Content
==============  ============  ======  ==============================================
0x020 + 4n      TILE_DROPS    R       bits 15:0 lane n's drops in the last tile
                0..3                  whose drain has started (saturating at
                                      0xFFFF), bits 31:16 that tile's number
==============  ============  ======  ==============================================

Software reads TILE_DROPS0..3 after a tile's ``pix_last`` and then TILE_DROPS0
again, and takes the four counts where all five reads carry the same number. No
port, pin, clock, memory, pipeline stage or lane changed, and the outline, pin
plan, grid, supply feed points and port budgets are release 1.1's.

The registers were added to release 1.1's routed top as an ECO, so the top's
views are new and the lane's are release 1.1's. Release 1.2.1 has the same
function and ports as release 1.2; only the ECO's routing and the repair around
it differ, and with them the cells added and the figures below. What changed in
release 1.2.1's top views against release 1.1's:

- The netlist gains 570 cells (440 of the new unit ``u_regs.u_tile_drops``, 32
  OR gates on the register read data, 30 tap and clock buffers, 66 repair
  buffers and two antenna buffers; release 1.2 had 596). No cell of release 1.1
  moved, was resized or removed, and the GDS and LEF keep its outline and pins.
- 651 nets have new wiring: 570 new, 67 whose pins changed, and 14 of release
  1.1 that the ECO released to the router (four of them the trim delay nets of
  the drop counters' clock gates). Every other net keeps release 1.1's wires.
- The 144 new flops are scan flops, nine in each chain, so every chain is nine
  flops longer: 1,443 or 1,444 flops with the lanes' (1,434 or 1,435 before).
  The order of the chains' pins is unchanged.
- The timing models and constraints are written again from the ECO'd top. The
  mean arrival of ``clk`` at ss moved from 5.767 to 5.788 ns (sign-off, ES6 and
  ES10), and so did the reference pin of each port budget.

====================================================  ===========  ===========  =============  ==========
Figure                                                Release 1.1  Release 1.2  Release 1.2.1  Made by
====================================================  ===========  ===========  =============  ==========
top setup, every mode at ss (ns)                      +0.092       +0.083       +0.061         sign-off,
                                                                                               TS9 / ES6 /
                                                                                               ES10
top hold, every mode at ff (ns)                       +0.039       +0.037       +0.038         sign-off
flat ``func`` setup at ss, hold at ff (ns)            +0.230,      +0.224,      +0.058,        flat check
                                                      +0.039       +0.037       +0.043
``clk`` insertion at ss, earliest to latest (ns)      5.607 to     5.614 to     5.613 to       clock
                                                      6.272        6.294        6.291          check
``clk`` skew at ss, tt, ff (ns)                       0.634,       0.647,       0.646,         clock
                                                      0.353,       0.360,       0.356,         check
                                                      0.217        0.220        0.219
mean arrival of ``clk`` at ss, tt, ff (ns)            5.767,       5.788,       5.788,         sign-off
                                                      3.148,       3.159,       3.159,
                                                      2.050        2.056        2.056
power on the workload at tt (mW)                      185.8        186.2        186.3          sign-off
static drop at the top, ``VPWR``                      0.63%        0.63%        0.63%          sign-off
====================================================  ===========  ===========  =============  ==========

``make handoff`` on a release 1.2.1 build delivers the ECO'd top's views (from
``build/lpa_top_eco/`` and its sign-off run ``build/signoff/lpa_top_eco``) with
the lane's of release 1.1. The file names are those of release 1.1.

Hand-off
========

``make handoff`` gathers the views of the last signed-off layout of each level
into ``build/handoff/`` and rebuilds nothing. In the table ``<corner>`` stands for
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
setup, ``func`` at ss           +0.501 (L8)      +0.092 (TS9)     +0.230 (TS9)
hold, every mode and corner     +0.054 at ff     +0.039 at ff     +0.039 at ff
                                (L8)             (TS9)            (TS9)
==============================  ===============  ===============  ========================

The level figures are sign-off's, one mode and corner at a time. The flat figures
come from the project's flat timing check on the sign-off runs' netlists and
parasitics.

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

The die and the core (the extent of the rows) of each level:

============  ================================  ======================================  ===========
Level         Die (um)                          Core (um)                               Run
============  ================================  ======================================  ===========
``lpa_top``   (0, 0) to (3,478.98, 1,648.32)    (2.76, 2.72) to (3,476.22, 1,645.60)    T22
``lpa_lane``  (0, 0) to (299.92, 1,379.04)      (2.76, 2.72) to (297.16, 1,376.32)      L8
============  ================================  ======================================  ===========

The lane is sized for 60% utilization as routed. Its synthesized cells with
their scan twins (213,260 um2) grow by 13.5% through taps, the clock tree, repair
and antenna diodes, as they did in run L4, and at 60% on the stack-high core of
1,373.60 um that gives a core 294.40 um wide. The lane of L4 was sized at 60% of
its synthesized cells without that growth, 264.96 um wide, and its routed cells
filled 67.9% of the rows. The routed lane of L6 fills 60.0%. With four lanes
34.96 um wider the top grew to 3,478.98 x 1,648.32 um (5.73 mm2, within the 7 mm2
allowed).

Release 1.1 keeps both outlines and both pin plans. Clock gating removed few
cells from the lane (its routed cell area went from 235,971 to 234,877 um2), and
the routed lane of L8 fills 59.7% of its rows, within the 1.5 points that the
floorplan check allows, so the outline was not derived again.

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
the neighbours must match, is later than in release 1.0 by the figures below.

``hclk`` is asynchronous to ``clk``, and every functional path between the two
domains passes the register bridge's synchronizers. The ``hclk`` tree is delayed
at its root to about the mean arrival of the ``clk`` tree, because in scan capture
``test_clk`` drives both trees and the paths between them must meet hold. Since
release 1.1 its pad is matched on ``test_clk`` as well as on the two functional
clocks, and in ``func`` the mean arrival of ``hclk`` is 0.29 ns after that of
``clk`` at ss (TS9). ``test_clk`` replaces both
clocks in shift and capture, and is driven at its port by a clock buffer.

=================================================  ===========  ===========  ===========  ==================
Figure (ns)                                        ss           tt           ff           Made by
=================================================  ===========  ===========  ===========  ==================
mean arrival of ``clk`` at the top's registers     5.767        3.148        2.050        sign-off, TS9
(``func``), the reference of the port budgets
mean arrival of ``hclk`` (``func``)                6.061        3.288        2.183        sign-off, TS9
mean arrival of ``test_clk`` (``shift``)           6.796        3.723        2.421        sign-off, TS9
``clk`` port registers, farthest from the mean     0.226        0.141        0.094        sign-off, TS1
``hclk`` port registers, farthest from the mean    0.087        0.055        0.035        sign-off, TS1
``clk`` insertion over every flop and macro        5.607 to     3.063 to     2.018 to     clock tree check,
clock pin, earliest to latest                      6.272        3.433        2.246        TS9
``clk`` insertion inside a lane, at most           3.047        1.682        1.123        clock tree check,
                                                                                          TS9
``clk`` skew over both levels                      0.634        0.353        0.217        clock tree check,
                                                                                          TS9
mean arrival of the lane's ``clk`` from its pin    2.788        1.544        1.033        sign-off, L8
=================================================  ===========  ===========  ===========  ==================

In release 1.0 (TS2) the mean arrival of ``clk`` at the top's registers was
4.900 ns at ss, 2.684 at tt and 1.746 at ff, so a neighbour clocked to those
figures must move its port registers by the difference.

The clock tree check runs flat across both levels at ss, tt and ff on sign-off's
parasitics. Its insertion is the late arrival, its skew the spread of arrivals
midway between early and late. Sign-off's mean arrival is also taken midway
between early and late, over the top's own registers, with each lane and macro
left out as a block. At ss (TS9) the skew runs from ``u_lane1/u_resolve.g_datapath[1].stage3_valid$_DFF_PN0_/CLK`` to ``u_stack0.u_mem_slot0.u_sram.u_macro/clk0``.

In ``shift`` ``test_clk`` drives both trees through their muxes. The clock tree
check reports them there without a limit. The main tree holds every flop of
both levels and the 24 macro clock pins (22,865 sinks, with the scan shadow
registers), and the fabric tree the 100 ``hclk`` flops. A sink is counted to the
tree whose mux takes its clock away when that mux's arcs are disabled. The
offset is the fabric tree's mean arrival less the main tree's, with the range
over any pair of sinks in parentheses.

=====================================  ==================  ==================  ==================
Figure (ns), ``shift``, TS9            ss                  tt                  ff
=====================================  ==================  ==================  ==================
main tree insertion                    6.691 to 7.428      3.671 to 4.084      2.408 to 2.644
main tree skew                         0.702               0.394               0.225
fabric tree insertion                  6.965 to 6.987      3.787 to 3.802      2.506 to 2.516
fabric tree skew                       0.021               0.014               0.010
offset of the fabric tree              -0.055 (-0.441 to   -0.067 (-0.283 to   -0.019 (-0.132 to
                                       +0.283)             +0.125)             +0.103)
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
feed points of the top     746 (372 ``VPWR``, 374 ``VGND``), at the    TS9
                           strap ends on the die edges
drop at the top            ``VPWR`` 0.63% (11.4 mV), ``VGND``          TS9
                           0.55% (10.0 mV)
drop in the lane, fed at   ``VPWR`` 0.018% (0.33 mV)                   L8
its supply pins
power of the block         185.8 mW on the workload run at tt, of      TS9
                           which 40.6 mW in the four lanes, 120.2 mW
                           in the twelve macros (48.2 mW from the
                           macros' Liberty and 72 mW added) and
                           25.0 mW in the top's own cells; 255.7 mW
                           in release 1.0 (TS2)
power of one lane          10.15 mW (24.00 mW in release 1.0)          L8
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
0 to 11        1,434    338        1,096        6        T14
12             1,434    342        1,092        6        T14
13 to 15       1,433    341        1,092        6        T14
=============  =======  =========  ===========  =======  ====

The figures come from the scan check on the final layouts of T14 and L6, and the
scan shift simulation shifted a pattern through every chain of those layouts. A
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
started by a rising edge on ``bist_start``, which is synchronized inside and may
change at any time, or by writing 1 to CTRL.BIST_START over AHB-Lite. A start is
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
lost. The testbench measured 5,344 ``clk`` cycles for a run, from the fall of
``bist_done`` (or the ``bist_start`` edge) to its rise, against 8,000 allowed (the
bench of TS2; 5,343 in B1, before the reset retiming stage). The INIT that follows is not counted.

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
  SRAM path check holds them to 0.05 ns at ss and 0.04 ns at ff. In TS9 the worst
  was 0.049 ns at ss (0.049 ns in TS2, 0.026 ns at ff, 0.032 ns at tt in TS1).
- Macro power, and with it the power and static drop figures, are estimates.
- No item of the sign-off configuration is pending. The thinnest margins are the
  insertion at ss (6.272 ns against 6.8 ns), the flat hold at ff (+0.039 ns) and
  the flat skew at ss (0.634 ns against 0.7 ns), all in TS9. The flow now extracts
  routed layouts as sign-off does, and its figures equal sign-off's.
- The testbench never runs ``test_mode`` and never toggles ``test_clk``. Shift is
  simulated on the final layouts, capture is only timed.

RTL freeze
==========

The RTL was frozen at commit 89f9a48. One change followed, commit ddd8c95, which
adds the reset retiming flops ``u_rst_core`` and ``u_rst_lane0`` to
``u_rst_lane3`` for the reason given in the design specification, section Resets.
It makes the ``clk`` domain leave reset one edge later than before. Any further
change needs a reason from a report or a failing test, and is made as an
ECO once the layout has been handed off.

The pin order is fixed with the freeze. The lane's outline was re-derived after
it for 60% utilization as routed, and the top's follows from the lanes, the
stacks and the channels between them (see Outline). Since every pin place is
given from the length of its edge, the order did not change with the outline.

Pin order
=========

The tables that follow give every signal pin of each level in order along its
edge, north and south edges from west to east, east and west edges from south to
north, with the lane seen at R0. ``make pin-order`` writes them from the pin plan
that is committed with each level's floorplan script, and the floorplan places
every pin from that plan, so a new netlist cannot move a pin. The pins of a row
take equal shares of its span, each pin at the middle of its share and on the
nearest routing track. A span is measured along the edge from its west or south
end, where ``edge`` is the length of the edge, ``macro`` the SRAM macro's height
and ``pitch`` the stack pitch, as the design specification gives them in section
Floorplan. Because every place follows from the edge length, the order stays
fixed when an outline changes. The block's surface and pixel slices stand
straight above and below their lanes' own pins, bit for bit. Lanes 1 and 3 are
placed mirrored, so their memory edge, the order of their north and south pins
and the block's slices above and below them run the other way.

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
