=====================================================================
Closing the block (L5, L6, T12 to T14, and sign-off runs L6 and TS2)
=====================================================================

.. figure:: pictures/lpa_top_route.png
   :width: 100%

   The top as released in 1.1 (run R2), not as routed in these runs.

Runs L4 and TS1 passed their whole sign-off runs, but the block was not closed:
the clock tree missed its skew limit by 4 ps, the top's worst setup path had
19 ps, the routed lane filled 67.9% of its rows against 60%, and the pin order
of both levels came from the pin placer. This record covers the work from that
state to the layout of runs L6 (lane) and T14 (top), signed off as L6 and TS2.
T14 is T13 with the clock gates' trim buffers renamed (their names carried
escape characters that the sign-off extraction's SPEF could not parse), and
gave the same timing and cell counts.
Every run used the router at four threads. Flow figures come from the flow's own
reports, flat figures from the project's checks, and sign-off figures from
``signoff run`` on the final layouts.

Skew
====

In TS1 the spread of the main clock's arrivals at ss was 0.704 ns, from
``u_regs.g_palette[9].b_value[9]`` to stack 0's surface macro ``clk1``. Timing the
tree branch by branch on TS1's extracted wires showed where it came from. The
earliest sinks sat behind clock gates. The gates of one tap drive trees of 16 to
64 flops of their own, and only the tap's mean had been balanced, so the 16 flops
of each palette entry's blue gate arrived at 4.34 to 4.49 ns while the 32 of its
red and green gate arrived at 4.66 to 4.96 ns, from the same tap. On top of that,
each branch's padding stopped within about 0.15 ns of its target.

::

    GT u_regs.g_palette[9].u_b_gate.u_cell     16 gateCLK 3.733 mean 4.343
    GT u_regs.g_palette[9].u_rg_gate.u_cell    32 gateCLK 3.723 mean 4.787

The tree is now balanced in two rounds on global-route wires. The taps and lanes
go to the latest branch first, a gated tap by its latest gate. After a new global
route every clock gate and every branch still early is timed and delayed on its
own. The buffer that passes a branch's gap is tried in every size and the nearest
stays, so a branch ends within about 0.1 ns, and a macro tap that comes late has
its middle cells sized down instead of being left late. Timed at the tree stage on
the TS1 placement, the spread over the top's flops, the macro pins and the lanes'
view paths fell from 0.97 to 0.51 ns.

============================================  ============  ============  ============
Build                                         ss skew (ns)  ff skew (ns)  Parasitics
============================================  ============  ============  ============
TS1, tree of commit 8d1bfa4                   0.704         0.262         sign-off
TS1 netlist and outline, new tree, to ECO     0.547         n/a           flow
T12, 60% lane, new tree                       0.618         0.203         flow
T13, as T12 with the scan stitch fix          0.507         0.144         flow
TS2, sign-off of T14                          0.686         0.183         sign-off
============================================  ============  ============  ============

Three builds with different netlists and outlines came out between 0.51 and 0.62
ns on the flow's extraction. Sign-off's extraction of T14 reads 0.686 ns, which
passes with only 14 ps in hand. The latest sinks on it are macro clock pins
(stack 2's slot 1 ``clk0`` at 5.41 ns), about 0.18 ns later than on the flow's
extraction, and the earliest are lane 0's flops. The margin against a changed
netlist is therefore thin at sign-off. The residual spread comes from the difference between the global-route wires
that the tree is balanced on and the final extracted wires, which no longer
averages out per branch. A trim on extracted wires in the ECO stage would take
that out too, and was not tried.

Reset path
==========

The top's worst setup path ran from ``u_rst_sync.stage2`` into ``u_lane0/rst_n``,
+19 ps at ss in TS1, and the flow's own timing read -0.010 ns on a recovery path
from the same synchronizer. One synchronizer output fed the control logic and all
four lanes across 3.3 mm in one cycle. The synchronized reset is now retimed by
one more flop for the control logic (``u_rst_core``) and one for each lane and
its stack (``u_rst_lane0`` to ``u_rst_lane3``), all released on the same edge
(commit ddd8c95). The ``clk`` domain leaves reset three edges after ``rst_n``
rises instead of two, and INIT ends at the 270th edge after the release, as the
interface specification now states. The testbench's reset runs use the minimum
lengths alone and together and check that count (run B3 in the testbench record).

=======================================  ==============  ==============
Worst setup, ``func`` at ss (ns)         TS1             TS2
=======================================  ==============  ==============
top, sign-off                            +0.019          +0.521
flat across both levels                  +0.209          +0.411
the flow's own figure at the last stage  -0.010          +0.450 (T14)
=======================================  ==============  ==============

Lane utilization
================

Utilization is now defined once, in the specification, as the standard cells
without fill and decap over the row area of the routed lane, and the floorplan
check judges it on the final DEF within 1.5 points. On L4's final DEF it fails::

    FAIL lane utilization: 67.9% (target 60 +- 1.5)

The outline was sized at 60% of the synthesized cells with their scan twins
(213,260 um2), and taps, the tree, repair buffers and diodes added 13.5% (L4:
242,110 um2 without fill and decap). The lane is now sized from that growth.

=====  ==================  ==============  ========================================
Run    Die (um)            Utilization     Note
=====  ==================  ==============  ========================================
L4     264.96 x 1,379.04   67.9%           sized at 60% of the synthesized cells
L5     299.92 x 1,379.04   59.4%           sized with the 13.5% growth
L6     299.92 x 1,379.04   60.0%           L5 with the pin plan
=====  ==================  ==============  ========================================

The wider lane first overflowed one gcell edge beside its memory channel pins by
one track, with free tracks left. Both levels now call one global-route
procedure that clears stale route markers and, only on such an overflow, routes
once more with smaller reserves (met2 in the lane). Its setup repair after global
route keeps 0.05 ns in hand, because the second route and the diodes took L5's
worst path from 0 to -0.01 ns in the flow's estimate (L6: +0.060 ns). The top
follows at 3,478.98 x 1,648.32 um (5.73 mm2). The channels between the lanes of a
pair stay at 29.44 um.

Pin order
=========

Each level's pins are placed from a committed plan (``flow/lpa_lane/pin_plan.txt``
and ``flow/lpa_top/pin_plan.txt``): every port by interface and bit, on its edge,
in the order that the neighbours want. Spans follow from the edge length at run
time, and each pin stands at the middle of its share, on the nearest track. The
top's surface and pixel slices stand straight across the band from their lane's
pins, so lanes 1 and 3, which are mirrored, run their slices the other way. The
floorplan check parses the plan and fails a pin on another edge or layer or more
than 0.01 um from its place. Its self-test moves one pin in a copy of each level's
floorplan::

    FAIL pin clk: north met2 at 154.79 um, plan north met2 at 150.19 um
    FAIL pin surf_data[40]: north met2 at 1090.89 um, plan north met2 at 1091.81 um

The pin tables of the integration notes are written from the plans. All 2,000
lane pins of the top stand on the top's tracks.

Size
====

``scripts/cell_census.py`` counts each level's routed cells by what put them
there, without fill, decap and tap cells. The block counts the top once and the
lane four times.

====================  ==========  ==========  ==========  ===========
Class                 Top (TS1)   Top (T13)   Lane (L6)   Block (T13)
====================  ==========  ==========  ==========  ===========
logic                 8,873       8,750       11,022      52,838
flops and latches     5,448       5,453       4,396       23,037
clock tree            758         802         665         3,462
hold buffers          1,738       664         85          1,004
repair buffers        4,700       4,883       1,009       8,919
port and pin buffers  817         814         497         2,802
diodes                6,897       3,816       1,689       10,572
total                 29,231      25,182      19,363      102,634
====================  ==========  ==========  ==========  ===========

At ``RESOLVE_CHANNELS`` = 3 the block holds 102,634 cells as placed, and the
twelve macros. Nothing was added to reach a size.

Hold buffers and diodes
=======================

The classes are in the census record (``repair_census.rst``). Two causes
dominated the top. The ECO stage's hold repair padded ends that already met its
0.15 ns margin: 1,233 buffers on 864 pins where only 262 ends were under the
margin, most of them on shift paths between flops of different taps. The stage
now pads only the ends that miss it. The route stage's diodes used a ratio margin
of 75, which put 3,511 of its 4,222 diodes on nets that pass the sign-off rules
without one. At 10 the route stage drew 1,094 in T13.

====================================  ==========  ==========
Top                                   TS1         T13
====================================  ==========  ==========
hold buffers, route stage             366         458
hold buffers, ECO stage               1,233       102
hold buffers in all                   1,738       664
diodes, route stage                   4,225       1,094
diodes in all                         6,897       3,816
====================================  ==========  ==========

The route stage's hold repair pads as the ECO stage did and was not changed. The
lane keeps its route-stage margin of 75 (830 router diodes in L4, about 700 of them
not needed by the rules), because the lane was closed before the cause was found.
The antenna stage still stacks diodes on long single-sink nets (21 a net on
average at the top in TS1). A buffer in place of a stack was proposed and not
tried.

Scan stitch
===========

T12 showed a fault in the stitcher. When a synchronizer's first stage went in
front of its second at the head of a chain piece, the stitcher moved the piece's
third flop to the front, and in T12 that flop was the first stage of another
synchronizer::

    FAIL chain 15: u_reg_bridge.u_acknowledge_sync.stage1$_DFF_PP0_ is followed by u_reg_bridge.u_clk_up_sync.stage1$_DFF_PP0_

The flop moved to the front is now the first one that is no synchronizer stage
(T13). The same build put a double buffer in the ``scan_en`` tree, which the
floorplan and scan checks now follow. The lane's layout was rebuilt with the
changed stitcher and came out byte for byte the same as L6.

Sign-off of the closed layout
=============================

L6 passed 28 checks of the lane's whole sign-off run with ``--record`` (the
others do not apply to a partition), and TS2 passed all 30 of the top's, on the
lane of L6::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS lpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks on TS2's netlists and parasitics, flat across both levels:

================================  ==================  ==================
Check                             ss_100C_1v60        ff_n40C_1v95
================================  ==================  ==================
setup, ``func``                   +0.411 ns           +3.259 ns
hold, worst mode                  +0.167 ns (shift)   +0.058 ns (shift)
clock insertion                   5.408 ns            1.894 ns
insertion inside a lane           2.906 ns            1.072 ns
skew                              0.686 ns            0.183 ns
SRAM read slack                   0.969 ns            3.259 ns
SRAM pin slew                     0.049 ns            0.026 ns
latest read capture after clock   0.164 ns            0.085 ns
================================  ==================  ==================

Every figure is within its limit. Two are close: the skew at ss (14 ps under
0.7 ns) and the insertion inside a lane at ss (2.906 ns against 3.0 ns; 2.764 ns
in the narrower lane of L4). A clean clone of commit b0b6614 rebuilt both GDS
files byte for byte. The pending list is empty.

Not checked
===========

The tree was not trimmed on extracted wires. The route stage's hold padding and
the lane's diode margin were left as they were. ``test_clk`` reaches the main
clock mux through a repair buffer on a 1.65 mm signal wire, which makes the main
tree 0.29 ns later than the fabric tree in test mode at ff (census record); a
clock buffer beside the mux was proposed and not tried.
