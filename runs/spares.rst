=======================================================================
Release 1.3: the base from RTL with the tile drops and spare cells
=======================================================================

Release 1.3 builds both levels from RTL again, as release 1.1 did. The tile
drop counts of release 1.2 are now part of the RTL (``lpa_tile_drops`` under
``lpa_regs``), and both levels carry spare cell clusters for later fixes in
metal (``flow/common/spares.tcl``, specification section Spare cells). Outline,
pin plans, grid, macro and lane placement are as delivered. Every layout run
used the router at four threads, and runs of the same commit gave the same
DEFs byte for byte (the CI run of c032c29 and T27). Flow figures are the flow's
own at its last stage, with the same extraction as sign-off; sign-off figures
come from ``signoff run`` on the final layouts.

The base without spares (L10, T23)
==================================

The first runs took the RTL with the tile drop unit and no spares, to split
what the new unit does to the top from what the spares do. The lane's RTL did
not change, and L10 rebuilt release 1.1's lane exactly (flow setup +0.070 ns,
hold +0.050 ns, as in L8). The top synthesized to 12,377 cells against release
1.1's 11,909 and reached +0.130 ns setup and +0.050 ns hold with no router DRC
or antenna fault. Its tree balanced to 5.771 ns at ss on the tree stage's
estimates.

Placing the spares (L11, T24 to T27)
=====================================

The clusters are made after global placement, on a regular grid of bins over
the core: one in every bin that holds at least a fifth of the mean bin's logic,
and the rest in the bins with the most cells of the units likeliest to change.

=====  =====  ===========================================  ==================================================
Run    Level  Placement rule                               Result
=====  =====  ===========================================  ==================================================
L11    lane   centre of the bin's logic, 2 x 5 bins        60.2% utilization; sign-off passed every check but
                                                           the record (setup +0.402 ns, hold +0.064 ns)
T24    top    centre of the bin's logic, 6 x 3 bins        global route overflow, 2 tracks on 2 edges at
                                                           (1,230, 85 to 110) um; 7 clusters in channels
T25    top    logic cell nearest that centre               routed, setup +0.470 ns, hold +0.040 ns; 4
                                                           clusters in channels between a stack and its lane
T27    top    as T25, without logic within 20 um of a      routed, setup +0.520 ns, hold +0.050 ns; no
              channel or left on a lane or macro           cluster in a channel
=====  =====  ===========================================  ==================================================

A 16 x 8 grid gave 53 bins with logic at the top, more than the 18 clusters,
and stopped the stage. With 6 x 3 bins the centre of a bin's logic often lay
on a macro, because the bin's logic sat in the channels above and below it.
Legalization then moved the cluster's 16 cells to the nearest free sites, which
were in the 40 um channels between a stack and its lane, and T24's global route
overflowed in the south band beside one of them. Taking the nearest logic cell
instead (T25) still took cells that global placement had left on a macro. The
floorplan check, extended for the spares, found each of these (``FAIL spare
channels``). T27 leaves out logic within 20 um of a channel between hard blocks
and logic on a lane or macro, and every cluster lies within about 35 x 16 um.

=======================  ==========  ==========================================
Spares (T27, L13)        Clusters    Regions and clock
=======================  ==========  ==========================================
lane                     16          north third 4, middle 7, south 5, ``clk``
top                      20          north band 6 on ``clk`` and 2 on ``hclk``,
                                     south band 8, one in each stack column
=======================  ==========  ==========================================

Each cluster has 16 cells, 133.9 um2 at the lane (2,142 um2 for 16) and the
same at the top (2,679 um2 for 20). Repair resized one top spare flop
(``spare06_flop_reset`` to ``sdfrtp_2``), since the flops are not dont_touch;
the floorplan check lists it as a note. The reset flops hang on the nearest
branch of their domain's reset tree: ``rst_n`` in the lane, the core reset's
tree for the top's ``clk`` clusters and the fabric reset synchronizer's net for
the two ``hclk`` clusters.

Closure (L13, T27, TS10)
========================

L13 and T27 are the flow of c032c29. The sign-off runs on them, L13 and TS10,
passed every check but the record, which still held release 1.1's figures, and
at the top the lane's verdict that the same record failed. The record now
holds these runs' figures.

=====================================  ==========  ==========  ==========  ======
Figure                                 L8 / TS9    L13 / TS10  Change      Made by
                                       (1.1)       (1.3)
=====================================  ==========  ==========  ==========  ======
lane setup at ss (ns)                  +0.501      +0.369      -0.132      sign-off
lane hold (ns)                         +0.054      +0.008      -0.046      sign-off
top setup at ss (ns)                   +0.092      +0.523      +0.431      sign-off
top hold at ff (ns)                    +0.039      +0.052      +0.013      sign-off
flat ``func`` setup at ss (ns)         +0.230      +0.552      +0.322      flat check
flat ``func`` hold at ff (ns)          +0.039      +0.025      -0.014      flat check
``clk`` skew at ss (ns)                0.634       0.695       +0.061      clock check
``clk`` insertion at ss (ns)           6.272       6.445       +0.173      clock check
power of one lane at tt (mW)           10.15       10.89       +0.74       sign-off
power of the block at tt (mW)          185.8       189.7       +3.9        sign-off
lane utilization                       59.7%       60.4%       +0.7        floorplan
                                                                           check
cells as placed, block                 92,034      93,482      +1,448      census
=====================================  ==========  ==========  ==========  ======

Figures that got worse, and why:

- The lane's hold is now +0.008 ns, on the shift path from the port
  ``scan_in[14]`` to the first flop of chain 14 at ff, behind one hold buffer.
  The flow repairs hold to a 0.05 ns margin on its own view of the port and
  reads +0.050 ns there, while sign-off drives the port through the specified
  ``buf_4``; where the two views part on this path was not traced. L11, with
  the first placement rule, read +0.064 ns. In the top each lane's ``scan_in``
  is driven through a lockup latch, and the flat hold in shift at ff is
  +0.025 ns.
- The skew at ss is 0.695 ns against the 0.7 ns limit. The latest sink is the
  ``clk1`` pin of ``u_stack3.u_mem_surf`` (6.445 ns), whose tap already has
  the smallest middle cells (``clkbuf_1``), and the earliest lane 1's resolve
  flops. The flow's own clock report at the last stage gave 0.932 ns of raw
  spread on T23, the top without spares, and 0.544 ns on T27, so the spares
  did not widen it; the tree's result varies from build to build by about as
  much (0.507 to 0.618 ns on three builds of release 1.0). Why the macro taps
  came out later than in release 1.1 was not measured.
- The lane's power rose by 0.74 mW, most of it in its clock (4.08 mW against
  3.79 mW in L11): the 32 spare flops are on ungated leaves and
  take every edge. The block's 3.9 mW is the four lanes' share and the top's
  40 spare flops and the new unit, which were not split further.
- The flat hold at ff is +0.025 ns, on ``u_sequencer.g_store[4]`` in ``func``
  and ``mbist``, a path that the spares do not touch.

The setup slacks improved at the top. The new unit's read path is synthesized
with the rest instead of ORed onto routed wires, and the worst flat ``func``
setup path is now inside lane 2's resolve datapath (+0.552 ns), where release
1.2.1's was the drop counters' carry chain (+0.058 ns).

Cells
=====

``scripts/cell_census.py`` on the final DEFs of T27 and L13 counts 93,482
cells as placed for the block (top and four lanes), 92,138 without the 1,344
spares. The router's antenna repair left one gate load at the top,
``antload1``, a ``buf_1`` whose output is open; the census files it with the
repair buffers.

=====================  =========  =========  ===========
Class (T27 + 4 x L13)  Release    Release    Release
                       1.1        1.2.1      1.3
=====================  =========  =========  ===========
clock tree             4,001                 4,307
hold buffers           877                   690
repair buffers         8,601                 8,773
diodes                 2,871                 2,329
spares                 0          0          1,344
total                  92,034     92,604     93,482
=====================  =========  =========  ===========

What was not run
================

- The spares were not used in a trial fix, so no metal-only change has yet
  been made with them.
- The cause of the later macro taps at the top, and so of the higher skew, was
  not measured.
