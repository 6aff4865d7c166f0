================================
Estoril-LPA design specification
================================

Estoril-LPA accumulates light points for one display channel of the image
generator. It works on tiles of 32x32 pixels with 8 samples per pixel. For every
pixel it keeps the surface fragment and at most two merged light fragments, and
when a tile drains it resolves each pixel to 16-bit linear RGB.

The block is built in sky130 with the sky130_fd_sc_hd cells and runs at 104 MHz
(9.615 ns). Four copies of one hardened partition, ``lpa_lane``, each own one
pixel of every 2x2 quad, so the four lanes work on one quad together. Each lane
has three ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (256x32, one read/write
port and one read port) at the top level, one for the surface and one for each
light slot. The top level, ``lpa_top``, holds the fragment distributor, the tile
sequencer, the AHB-Lite registers, the memory BIST controller and the twelve SRAM
wrappers. Ports, registers and ordering rules are given in the Estoril-LPA
interface specification.

Levels and units
================

The design has two levels. ``lpa_top`` is the block, and ``lpa_lane`` is hardened
once and placed as ``u_lane0`` to ``u_lane3``, with lanes 1 and 3 mirrored.

The three macros of lane n sit in ``u_stackn`` (``lpa_mem_stack``), which holds
``u_mem_surf``, ``u_mem_slot0`` and ``u_mem_slot1``. Each of these is an
``lpa_mem_wrap`` around ``u_sram`` (``lpa_sram``), which holds ``u_macro``. Lane
2's slot 0 macro is therefore ``u_stack2.u_mem_slot0.u_sram.u_macro``.

======================  ========================================================
Top unit                Job
======================  ========================================================
``lpa_distributor``     takes up to two fragments a beat, writes each into its
                        lane queue, and writes a tile-end marker into all four
``lpa_tile_sequencer``  runs the phases, feeds surface quads to the lanes,
                        collects drained quads in the output queue and drives
                        the pixel port
``lpa_ahb_slave``       AHB-Lite slave on ``hclk``, with ``lpa_reg_bridge``
                        (one request/acknowledge handshake per access into the
                        ``clk`` domain) and ``lpa_regs``
``lpa_tile_drops``      in ``lpa_regs``, counts the drops of each lane in the
                        tile in progress and keeps the counts and number of
                        the last tile whose drain has started (new in release
                        1.2)
``lpa_mbist``           March C- controller for all twelve macros at once
``lpa_mem_wrap``        BIST input muxes, BIST compare and fail flag, scan shadow
                        register, macro wrapper
cell wrappers           ``lpa_clock_gate``, ``lpa_clock_mux``, ``lpa_sync``,
                        ``lpa_reset_sync``
======================  ========================================================

==================  ============================================================
Lane unit           Job
==================  ============================================================
``lpa_hazard``      in-flight pixel check, issue control, newest-copy select
``lpa_occlude``     clears the samples that a nearer surface covers
``lpa_merge``       merges into the two slots and signals a drop
``lpa_resolve``     palette copy, ``RESOLVE_CHANNELS`` channel datapaths,
                    saturation
``lpa_lane_ctrl``   lane queue, phase control, drain and clear addresses,
                    surface writes
==================  ============================================================

Clocks, modes and resets
========================

The main clock ``clk`` (9.615 ns) enters on the north edge and the AHB clock
``hclk`` (20 ns, asynchronous to ``clk``) on the east edge, with ``test_clk``
(40 ns, shift at 25 MHz). ``clk`` and ``test_clk`` meet in ``u_clk_mux``, whose
output ``clk_core`` clocks the lanes, all 24 macro clock pins and every top flop
outside the AHB slave. ``hclk`` and ``test_clk`` meet in ``u_hclk_mux``, whose
output ``hclk_core`` clocks the AHB slave and the ``hclk`` half of the bridge.
``test_mode`` selects ``test_clk`` in both. The lane has one clock port, ``clk``.

Every mode is timed at ss_100C_1v60 and ff_n40C_1v95 with 5% OCV, and with 0.3 ns
setup and 0.05 ns hold uncertainty on every clock. ``test_mode`` and ``scan_en``
are static within a mode.

===========  ==========  ===================  ==================================
Mode         Levels      Clocks               Case analysis
===========  ==========  ===================  ==================================
``func``     top, lane   ``clk``, ``hclk``    ``test_mode`` 0, ``scan_en`` 0,
                                              BIST select 0
``shift``    top, lane   ``test_clk``         ``test_mode`` 1, ``scan_en`` 1
``mbist``    top         ``clk``, ``hclk``    ``test_mode`` 0, ``scan_en`` 0,
                                              BIST select free
``capture``  top         ``test_clk``         ``test_mode`` 1, ``scan_en`` 0
===========  ==========  ===================  ==================================

``mbist`` leaves the BIST select free, so the arcs from the select through the
wrapper muxes to the macro pins are timed there. The select rises one cycle before
the first BIST operation, which gives those arcs a full cycle.

In a scan capture cycle ``test_clk`` clocks both the ``clk`` and the ``hclk``
trees, which are far from balanced unless the layout balances them (about 0.45 ns
against at least 1.6 ns at ff). The ``capture`` mode is therefore timed at every
corner, and every path that crosses between the two trees must meet hold in it.
The lockup latches protect only the shift path. We fix the crossing paths in two
steps. The ``hclk`` tree is delayed at its root to the mean arrival of the ``clk``
tree, which leaves only the spread of the two trees, and the layout flow repairs
hold on the remaining paths with ``test_clk`` on both trees. The bridge's crossing
paths carry a bound of one ``clk`` period in functional modes, so the added delay
costs nothing there. The lane needs no capture mode, because it has one tree.

Clock gating
------------

A register that loads only in some cycles is clocked through ``lpa_clock_gate``,
which wraps the latch-based gate cell ``sky130_fd_sc_hd__sdlclkp_4``. Its test
enable is tied to ``scan_en``, so every gated flop shifts in scan. The latch
follows the enable while the clock is low, and the gate is clocked ahead of the
flops behind it, so an enable must settle before the rising edge at the gate,
which comes earlier than at the flops by the gate's own branch. Most enables come
from flops, through a few gates, and have nearly a cycle. The ones that come from
a port are tighter, because the port budget has taken its part of the cycle
first. At the top the surface data gates (``surf_valid``, 4.8 ns outside) are the
tightest, then
the fragment gates (``frag_valid``, 4.3 ns) and the sequencer's store and pixel
register gates (``pix_ready``, 3.8 ns). In the lane, ``frag_write`` and
``pal_write`` come from the north-edge pins with 6.0 ns outside. Sign-off times
every gate's enable against its own clock pin.

The sequencer's wide registers span the die, because each lane's slice sits
above or below that lane. With one gate for a whole store entry, the branch
behind the gate reached 192 flops over 3 mm and came about 1.1 ns after every
other branch of the top, and the tree then delayed everything else to match. So
each of them has one gate for each lane's slice, all with the same enable.

The tile drop counts (new in release 1.2) keep their branches small in the same
way. Each of their nine 16-bit registers (a running and a held count for each
lane, and the tile number) has a gate of its own, and the nine branches are
alike.

=====  ==============================================  ===============================
Level  Gated register                                  Enable
=====  ==============================================  ===============================
top    ``u_regs`` palette word, one per class and      a write to that word
       word
top    ``u_regs`` drop counter of each lane            a drop of that lane, or
                                                       DROP_CLEAR
top    ``u_regs.u_tile_drops`` running count of each   a drop of that lane below
       lane (new in release 1.2)                       0xFFFF, or a drain start
top    ``u_regs.u_tile_drops`` held count of each      a drain start
       lane (new in release 1.2)
top    ``u_regs.u_tile_drops`` tile number (new in     a drain start
       release 1.2)
top    wrapper shadow register                         ``test_mode``
top    wrapper BIST capture                            the BIST select
top    ``u_distributor`` held fragment k               fragment k taken at the port
top    ``u_distributor`` lane n ``entry0``             lane n written
top    ``u_distributor`` lane n ``entry1``             lane n written with both
                                                       fragments
top    ``u_sequencer`` store entry e, one gate for     the output queue writes entry e
       each lane's 48 bits
top    ``u_sequencer`` ``pix_data``, one gate for      the pixel register loads, from
       each lane's 48 bits                             the store or from the lanes
top    ``u_sequencer`` ``lane_surf_data``, one gate    a surface beat taken
       for each lane's 32 bits
lane   ``u_resolve`` palette copy, one per class and   a palette write to that class
       channel                                         and channel
lane   ``u_resolve`` palette write address and colour  ``pal_write``
lane   ``u_resolve`` stage 1 count and intensity       any pass valid (a drain item at C)
lane   ``u_resolve`` stage 2 weight                    the pass valid one cycle later
lane   ``u_resolve`` datapath stage 1 (colour,         the pass valid, where the pass
       channel)                                        uses that datapath
lane   ``u_resolve`` datapath stages 2 to 4 (colour,   the valid of the stage before
       product, sum and carries, channel)
lane   ``u_resolve`` pixel channel c                   a result for channel c
lane   ``u_ctrl`` queue entry                          a write to that entry
lane   ``u_ctrl`` ``entry0_q`` and ``entry1_q``        ``frag_write[0]`` and
                                                       ``frag_write[1]``
lane   ``u_ctrl`` ``head_entry``                       a head load
lane   ``u_hazard`` ``i_fields``                       a fragment issue
lane   ``u_hazard`` ``r_fields`` and ``c_fields``      a fragment in I and in R
lane   ``u_hazard`` ``read_capture``                   a valid item in R
lane   ``u_hazard`` ``slot_data``                      a valid item in M2
lane   ``u_hazard`` last writes 0 and 1 (quad and      a write in W, and a valid last
       slots)                                          write 0
lane   ``u_merge`` M1 operands (slots, class,          a fragment at C
       intensity, mask, hidden)
lane   ``u_merge`` M2 operands (weaknesses, slot       a fragment in M1
       words, hits, free flags, merge fields)
=====  ==============================================  ===============================

A gated register holds its value while its enable is low, and nothing reads it in
those cycles. The fragment fields, merge operands and read capture therefore keep
the values of the last fragment or item, the slot words of the lane's
``mem_write_data`` keep the last write's data between writes, and the lane's
``frag_entry0``, ``frag_entry1`` and ``surf_data`` inputs keep the last entry or
beat written. At both levels ``pix_data`` holds the last pixel while ``pix_valid``
is low. Clear and drain items write zeros, so the merge operands are loaded only
for fragments.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are
asserted asynchronously and released through ``lpa_reset_sync`` (``u_rst_sync``
on ``clk_core``, ``u_hrst_sync`` on ``hclk_core``), two clock edges after the pin.
The main reset is then retimed once more by ``lpa_reset_stage`` flops:
``u_rst_core`` drives the control logic (``rst_core_n``) and ``u_rst_lane0`` to
``u_rst_lane3`` each drive one lane and its stack. All five release on the same
edge, so the whole ``clk`` domain leaves reset three edges after ``rst_n`` rises.
The extra stage was added after the RTL freeze because one synchronizer output
reaching all four lanes across 3.3 mm in one cycle was the top's worst setup path
(19 ps of slack at ss in run TS1). With the retiming flops the long wire ends at
one flop, and each lane's own reset tree gets a whole cycle from a flop near its
pin. In ``test_mode`` the synchronizers and the retiming stages are
bypassed, so the pins reach the flops directly.

Each half of the register bridge is reset by both resets, the other domain's
through an ``lpa_sync``. The held address and write data have no reset. After a
reset of either domain every access gets ERROR until both halves are idle again,
so a reset can never replay a write or perform a half-written one.

When ``rst_n`` is asserted alone, every ``clk`` flop is reset. Tiles in progress
are lost, the lane queues and pipelines empty, the palette (with its lane copies)
and the drop counters read 0, and all BIST state is cleared. The SRAMs keep their
contents, and the sequencer runs INIT after release to clear both slots.
``frag_ready`` and ``surf_ready`` stay low through the reset and INIT, and
``pix_valid`` is low. The AHB slave keeps running and answers ERROR.

When ``hresetn`` is asserted alone, the AHB slave and the ``hclk`` half of the
bridge are reset. The slave's front end (its state and response flops) is reset
by the pin itself and not through ``u_hrst_sync``. AHB-Lite releases HRESETn on
an HCLK edge and no transfer can be under way at that moment, so these flops keep
their reset value across the release, and a transfer in the very first cycle after
it is answered with ERROR instead of being lost while the synchronizer still holds
the rest of the domain. Tile traffic goes on, and the palette, counters and BIST state
keep their values. An access that was in flight is either performed once, before
the ``clk`` half sees the reset, or not at all.

``rst_n`` must be asserted for at least 10 ``clk`` cycles (96 ns). That spans at
least four ``hclk`` edges, so the ``hclk`` half's synchronizer sees the reset at
two edges in a row even if its first sample goes metastable. ``hresetn`` must be
asserted for at least 5 ``hclk`` cycles (100 ns), which gives the ``clk`` half's
synchronizer at least ten edges, for the same reason. In ``test_mode`` both clocks are ``test_clk``,
and ``rst_n`` must then last at least 10 ``test_clk`` cycles, because the two
halves of the register bridge still see each other's reset through clocked
synchronizers. Within its own domain each
reset acts at once, since the flops are reset asynchronously.

Data formats
============

================================  ====  ========================================
Item                              Bits  Fields, most significant first
================================  ====  ========================================
light fragment (``frag_data``)      64  2'b0, pixel[9:0] = {y[4:0], x[4:0]},
                                        mask[7:0], depth[23:0], class[3:0],
                                        intensity[15:0]
lane queue entry                    60  quad[7:0], mask[7:0], depth[23:0],
                                        class[3:0], intensity[15:0]
surface (``surf_data`` slice)       32  mask[7:0], depth[23:0]
stored light slot                   32  mask[7:0], class[3:0], intensity[19:0],
                                        all zeros when free
pixel (``pix_data`` slice)          48  blue[15:0], green[15:0], red[15:0]
================================  ====  ========================================

A pixel's lane is {y[0], x[0]}, so lane 0 takes even x and even y, lane 1 odd x
and even y, lane 2 even x and odd y, and lane 3 odd x and odd y. The quad index
{y[4:1], x[4:1]} is the SRAM address. For example pixel (x 13, y 6) goes to lane
1 at quad 0x36. A smaller depth is nearer, and an equal depth does not occlude.

Operation
=========

Phases
------

====  ========  ================================================================
Code  Phase     What happens
====  ========  ================================================================
0     INIT      both slots of all 256 words are written to zero (256 cycles or
                more)
1     SURFACE   a surface loads with no tile to drain, ``surf_ready`` high
2     FRAGMENT  light fragments are taken, ``surf_ready`` low
3     DRAIN     the tile drains while the next surface loads, ``surf_ready``
                high until 256 beats are taken
4     BIST      the March C- test runs on all twelve macros
====  ========  ================================================================

After a reset we run INIT and then SURFACE. SURFACE moves to FRAGMENT once 256
beats have been taken. FRAGMENT ends when the ``frag_last`` beat has been taken
and all four lanes report ``tile_done``, and then all lanes start the drain
together. DRAIN ends when the tile's ``pix_last`` has transferred, and moves to
FRAGMENT if the next surface is complete, otherwise to SURFACE.

A tile is open from its first accepted surface beat until its ``pix_last``
transfers. During a drain the next tile opens with its first surface beat, so two
tiles can be open at once.

A BIST start (CTRL.BIST_START or a rising edge on ``bist_start``) sets
BIST_PENDING. While it is pending the sequencer takes no surface beat that would
open a new tile, but an open tile runs to its ``pix_last``. The start is taken
once no tile is open and the queues and pipelines are empty (STATUS.IDLE). The
phase then goes to BIST, INIT and SURFACE. The rule exists because a surface
accepted before ``pix_last`` already belongs to the next tile, and the test would
overwrite it.

Occlusion
---------

Each sample bit i of the fragment mask is cleared where surface mask bit i is set
and the surface depth is smaller than the fragment depth. A fragment whose mask is
empty after occlusion is discarded. No slot changes and no drop is counted, and
this includes a fragment that arrives with an empty mask.

We discard these because merging them would add the intensity of a light that
covers no sample to a visible light of the same class, and brighten it. As a side
effect every stored slot has a non-zero mask, so a free slot (a word of all zeros)
is never ambiguous.

Merge
-----

A fragment that still covers a sample is merged as follows, with its 16-bit
intensity zero-extended to 20 bits:

1. If a slot holds the same class, the mask is ORed into it and the intensity is
   added, saturating at 0xFFFFF. Slot 0 is checked first, and the two slots never
   hold one class.
2. Otherwise the fragment takes a free slot, slot 0 first.
3. Otherwise we compare weakness, which is intensity x popcount(mask). The weaker
   slot is picked (slot 0 when they are equal). If the new fragment's weakness is
   at most that slot's, the new fragment is dropped, else it replaces the slot.
   Either way the lane's ``drop`` pulse fires once.

For example, let slot 0 hold class 2 at intensity 0x300 over four samples
(weakness 0xC00) and slot 1 class 9 at 0x100 over eight (0x800). A class-4
fragment of intensity 0x200 over four samples (0x800) ties with slot 1 and is
dropped. Over five samples (0xA00) it would replace slot 1.

Resolve
-------

For each channel c (0 red, 1 green, 2 blue)::

   out_c = min(65535, floor(sum over slots of pal_c[class] * intensity * popcount(mask) / 2^19))

A free slot contributes 0. Each product has 16 + 20 + 4 bits, so the sum of two
needs 41 bits before the shift. A slot of intensity 0x10000 over all eight samples
gives back exactly its palette colour.

As a worked example, take palette class 3 = (red 0xFFFF, green 0x8000, blue 0)
and class 5 = (0, 0x4000, 0xFFFF), with these slots:

====  =====  ==============  =========  ==============  =============
Slot  Class  Mask (samples)  Intensity  Red term        Green term
====  =====  ==============  =========  ==============  =============
0     3      0x0F (4)        0x0C000    12,884,705,280  6,442,450,944
1     5      0x3C (4)        0x20000    0               8,589,934,592
====  =====  ==============  =========  ==============  =============

Red is floor(12,884,705,280 / 524,288) = floor(24,575.6) = 24,575. Green is
15,032,385,536 / 524,288 = 28,672. Blue is 0xFFFF x 0x20000 x 4 / 2^19 = 65,535,
right at the clamp. Had slot 1 held 0x40000, blue would be 131,070 before the
clamp.

Tile drop counts (new in release 1.2)
-------------------------------------

``lpa_regs`` counts the drops of the lanes in two ways. DROPS0..3 count all drops
since the last DROP_CLEAR, and ``u_tile_drops`` (``lpa_tile_drops``) keeps the
drops of single tiles for TILE_DROPS0..3. Both count the registered copy of the
``drop`` pulses and see each drop in the same cycle.

A drain start is the ``lane_drain_start`` flop of the sequencer, which is high in
the first cycle of DRAIN. All registers of the unit load at the edge that ends
that cycle, and the counts and the number therefore always belong to one tile.

=============  ======  ==========================================================
Register       Flops   Behaviour
=============  ======  ==========================================================
running count  4 x 16  steps on each drop of its lane, stays at 0xFFFF once it
                       gets there, and goes to 0 at a drain start
held count     4 x 16  takes the running count of its lane at a drain start
tile number    16      steps at each drain start and wraps from 0xFFFF to 0
=============  ======  ==========================================================

The tile number counts the drain starts since the release of ``rst_n``, and the
first tile drained is number 1. Only ``rst_n`` clears the registers, which read 0
until the first drain. DROP_CLEAR, ``hresetn``, BIST and INIT leave them as they
are.

TILE_DROPSn reads the tile number in bits 31:16 and the held count of lane n in
bits 15:0. For example, when lane 2 dropped five fragments of the seventh tile
drained since the reset, TILE_DROPS2 reads 0x00070005 from the drain start of
that tile to the next one. The read data of the unit is 0 outside word addresses
0x008 to 0x00B and is ORed onto the output of the register read multiplexer,
which reads 0 at those addresses. Release 1.2 so added the function to release
1.1's routed read path without changing the multiplexer; from release 1.3 the
whole read path is synthesized from this RTL.

Lane pipeline
=============

=====  =====  ==================================================================
Stage  Cycle  Work
=====  =====  ==================================================================
I      0      issue, the read address leaves a lane flop
R      1      the macros capture the address at the rising edge and give data
              after the falling edge
C      2      the lane captures the 96 read bits and replaces stale slot data
              with the newest in-flight copy
M1     3      occlusion, class match, slot choice
M2     4      saturating add, weakness, drop decision, write data into a flop
W      5      the macros capture the write at the edge that ends this cycle
=====  =====  ==================================================================

The loop from the read address at the macro (the edge starting cycle 1) to the
write of the same word (the edge ending cycle 5) takes five cycles, within the
statement of work's nine.

In-flight check
---------------

Take fragment A issued in cycle 0 and fragment B to the same pixel issued d cycles
later. B reads the macro at the edge starting cycle d+1, and A's write lands at
the edge starting cycle 6. B therefore misses A's write whenever d is 5 or less,
and the in-flight check compares each issue with the previous five (the issues in
R, C, M1, M2 and W).

=========  =====================================================================
d          Where B gets A's result
=========  =====================================================================
1          nowhere yet, since A is still in M2 when B would enter M1. B waits
           one cycle and becomes d = 2.
2          from A's M2 flop, straight into B's M1
3          from A's W stage, at B's C stage
4          from the last-writes register, at B's C stage
5          from the last-writes register. A's write and B's read meet on one
           word at one edge, so the lane holds ``csb1`` of that macro high.
6 or more  from the SRAM, since A's write has landed
=========  =====================================================================

The last-writes register holds the writes of the two most recent edges, which is
what d = 4 and 5 need. Two fragments of one beat to one pixel reach the queue
together, so the second waits a cycle. The merge order is always the arrival
order.

A lane reports ``tile_done`` once its tile-end marker has issued and every write
ahead of it has landed. Only then can a drain read a word without racing a
fragment write.

Lane queue and frag_room
------------------------

A beat accepted in cycle a is written into the lane queue at the end of cycle a+3,
after the distributor's input and steering registers and the lane's own input
register. The lane's count at the end of cycle c sets ``frag_room`` in cycle c+1,
and the distributor's ``frag_ready`` flop follows in c+2. Beats accepted in cycles
c-2 to c+2 are therefore missing from the count that let them in. That is five
beats, and since both fragments of a beat can go to one lane, up to 10 entries.

``frag_room`` is high while at least 12 entries are free, so the 10 late entries
still leave 2 spare and the queue never overflows. The queue is 24 deep, 12 above
the threshold, which is more than the round trip plus eight (18) that keeps the
port ready at two fragments a cycle. The lane's smoke runs with hot quads filled
the queue to 22 of 24 entries, which is the bound above.

Drain and the output queue
--------------------------

A drain reads both slots of quads 0 to 255 in order, writes them back as zero and
resolves the pixel. It never reads the surface SRAM, and surface writes happen only
in the SURFACE and DRAIN phases, when no fragment issues. A surface word is
therefore never read and written at one edge, and the lane applies the same-word
rule only to the two slot macros.

``drain_hold`` leaves a sequencer flop and is registered again at the lane input.
A drain read issues in cycle c (the cycle in which the lane decides to issue, its
address leaving the lane at c+1) only if ``drain_hold`` was low in c-1, so a stop
takes s = 2 cycles to act. The first read can issue two cycles after
``drain_start``. The lane raises ``pix_valid`` exactly ``DRAIN_LATENCY`` cycles
after the read issued. This is a named constant in ``lpa_pkg``,
7 + ceil(3 / ``RESOLVE_CHANNELS``), so 8 at three channels and 10 at one. Reads
follow one another every cycle at three channels, every two cycles at two and
every three at one. The sequencer does not copy that pacing: it counts a credit
for every cycle in which ``drain_hold`` was low and takes it back when no quad
arrives ``DRAIN_LATENCY`` cycles later.

The sequencer spends a credit for every read that it lets issue, mirroring the
lanes' pacing, and gets it back when the quad leaves on the pixel port. A read
issued in cycle c lands in the output queue at the end of c + ``DRAIN_LATENCY``
and leaves at the earliest in the next cycle. The freed credit lowers
``drain_hold`` one cycle later, and a new read issues one cycle after that. One
credit is thus busy for ``DRAIN_LATENCY`` + 1 + s cycles, and to issue every
cycle with ``pix_ready`` high the output queue holds ``DRAIN_LATENCY`` + 1 + s =
8 + 1 + 2 = 11 entries. With ``pix_ready`` low the credits run out and nothing is
lost.

Drops ahead of the drain start (new in release 1.2)
---------------------------------------------------

A drop that reached the running count in the cycle of a drain start would be
cleared with it and lost. Each drop of a tile reaches the running count at least
two cycles before the copy, which rules this out. The table follows the last
fragment of a tile, issued in cycle 0 as in the lane pipeline table, in the case
where that fragment is dropped.

=====  ==================================================================
Cycle  Event
=====  ==================================================================
0      the fragment is in I
4      M2 decides the drop
5      the lane's ``drop`` flop is high, and the write lands at the edge
       that ends the cycle. ``pipe_busy`` (I to W) is high for the last
       time.
6      the ``drop`` flop of ``lpa_regs`` is high, and the running count
       takes the drop at the edge that ends the cycle. With ``pipe_busy``
       low, the lane sets ``tile_done`` at the same edge.
7      ``tile_done`` is high, and once all four lanes have it the
       sequencer sets ``lane_drain_start``
8      ``lane_drain_start`` is high, and the counts are copied at the
       edge that ends the cycle
=====  ==================================================================

A lane raises ``tile_done`` only when its tile-end marker has reached the queue
head, behind all fragments of the tile, and its pipeline is empty. The sequencer
registers the drain start from the ``tile_done`` flops of all four lanes. Cycle 8
is therefore the earliest drain start, and a later marker or a slower lane only
delays it. The fragments of the next tile are taken only in its own FRAGMENT
phase, after the ``pix_last`` of this tile, and clear and drain items do not
drop. No drop can therefore fall in the cycle of the copy. ``lpa_tile_drops``
asserts this in simulation from the first reset on, and the testbench runs check
it at each drain.

Resolve channels
----------------

``RESOLVE_CHANNELS`` in ``lpa_pkg`` sets how many colour channels a lane resolves
at once (1 to 3, planned 3). It is a package constant because a hardened block is
placed without parameter overrides. At 3 a lane resolves a pixel a cycle. At 1 it
takes three cycles a pixel and a drain takes 768 cycles, and with about 4,000
cells a channel the block shrinks by about a third.

Memories, BIST and scan
=======================

Reads use port 1 and writes port 0, and port 0's read data feeds only the BIST.
On the functional paths the wrapper adds only muxes. The macro limits the slew on
``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, so each of these 240 pins is
driven by an inv_16 at the pin, behind an inverting mux. A pin that still misses
is listed under ``[[timing.macro_pin]]`` with its measured slew.

``lpa_mbist`` runs March C- through port 0 of all twelve macros at once. Port 1
reads the word that port 0 wrote in the cycle before, so both ports see every
word with both values. Commands reach the wrappers through one register stage per
lane column, and the test runs with two data backgrounds, solid and checkerboard.
March C- takes 10 operations per word, so one background costs 10 x 256 = 2,560
cycles and two cost 5,120. With the select cycle, the broadcast stage and the last
compares we estimate about 5,200 cycles, against 8,000 allowed. Each wrapper keeps
a sticky fail flag, cleared when a run starts.

The design has full scan with mux-D flops, and every clock gate's test enable is
tied to ``scan_en``. There are 16 chains, and each passes through the top and
through all four lanes (lane pins ``scan_in[k]`` and ``scan_out[k]``), with
lengths within 10% of each other. We split every level's flops into sixteen equal
segments, so the chains match by construction. In shift ``test_clk`` drives the
``hclk`` tree (about 0.45 ns at ff) and the ``clk`` tree (at least 1.6 ns at ff).
Chain k runs from ``scan_in[k]`` through 6 or 7 ``hclk`` flops, a run of top
``clk`` flops, lanes 0 to 3 in turn and a second run of top flops to
``scan_out[k]``. Each lane holds 275 or 276 flops of every chain, and the top
sizes its own runs to make up the lanes' differences, so every chain has 1,453
or 1,454 flops (scan check on T30 and L14). A lockup latch (open while its launching clock is low) sits at
every hop between clock trees: from the ``hclk`` flops to the ``clk`` flops, in
front of lane 0, and at the end of each lane's part of the chain. The lane's own
tree adds about 1.1 ns (ff) to 3.1 ns (ss) behind its clock pin, far more than the
hold margin, so the lane boundaries count as hops between trees. The lockups add
no shift cycle.

In ``test_mode`` both read ports of every macro are replaced by a 32-bit shadow
scan register in the wrapper. It captures the XOR of the macro's inputs, which
makes the inputs observable and the outputs controllable without a stage on the
functional path.

Floorplan
=========

The lanes stand as columns beside their stacks, so data flows from north to
south.

============  ====================  ============================================
Region        Size (um)             Contents
============  ====================  ============================================
die           3,339.14 x 1,648.32   5.50 mm2, within the 7 mm2 limit
north band    full width x 160      distributor, sequencer input side,
                                    registers, BIST controller at the east end,
                                    read channel of the top macros
macro stack   480 x 1,377.3         three macros with 92.4 um channels between
                                    them
lane          264.96 x 1,379.04     one partition, 40 um from its stack
south band    full width x 110      output queue, pixel port registers, write
                                    channel of the bottom macros
============  ====================  ============================================

The stack is three 397.5 um macros and two 92.4 um channels, a pitch of 489.9 um.
That puts every macro's top edge 0.8 um above a multiple of the 6.9 um routing
grid, where the router reaches the pins, and the channels are a little wider than
the 90 um first planned. With the bands the height is 1,648.32 um. From west to
east the columns are a 40 um edge channel, stack 0, 40, lane 0, 29.44, lane 1, 40,
stack 1, a 60 um middle channel, stack 2, 40, lane 2, 29.44, lane 3, 40, stack 3
and a 40 um edge channel, 3,339.14 um in all. The plain channels between lanes 0
and 1 and between lanes 2 and 3 are 29.44 um, within the 30 um limit.

Both outlines are the ones delivered at RTL freeze. The lane's was sized at 60% of
its synthesized cells with every flop counted as its scan twin, a core of 259.44 x
1,373.60 um and a die of 264.96 x 1,379.04 um (0.365 mm2). Utilization is the
area of the standard cells, without fill and decap cells, over the area of the
rows, measured on the routed lane, and the target is 60% within 1.5 points. Taps,
the clock tree, repair buffers and antenna diodes add 13.7% (L14) to the
synthesized cells, and the spare cells 0.6 points, so the routed lane fills 68.7%
of its rows (floorplan check on L14). That misses the target, and the miss stays
listed as open. The lane routes on met1 to met4 at that figure with no DRC
marker. The lane's height matches the stack, so that each macro's signals can
enter at the height of its channels. The first
estimate of about 340 um of width assumed 21,000 cells; synthesis gave about
15,400 before buffering and scan (run S1 in the run record).

At R0 the macro has ``dout1``, ``clk1`` and ``addr1[0]`` on its north edge,
``addr1[3:1]`` and ``csb1`` on its east edge, and ``addr1[7:4]``, ``din0``,
``dout0``, ``wmask0``, ``addr0[0]`` and ``clk0`` on its south edge. The rest of
``addr0``, ``csb0`` and ``web0`` are on the west edge. Each macro therefore needs
a channel above it for read data, one below it for write data, and room to the
west. Stacks west of their lane (0 and 2) are placed R0 and stacks east of their
lane (1 and 3) MY, so port 1's side faces the partition. Lanes 1 and 3 are
mirrored about the vertical axis, so every lane's memory edge faces its own stack.
The north band carries the top macro's read channel, the south band the bottom
macro's write channel, and the edge and middle channels the port 0 address pins
of the stacks beside them.

The RTL was frozen at commit 89f9a48. Four changes followed, each for its own
reason: the reset retiming stage described under Resets (release 1.0), for the
timing reason given there; the clock gates described under Clock gating
(release 1.1), for registers that clocked without loading; and the tile drop
counts (release 1.2), for the registers TILE_DROPS0..3 that the interface
specification adds (section Tile drop counts). Release 1.2 added the tile drop
counts as a change to the routed layout of release 1.1, with their registers,
clock gates and logic and OR gates on the read data, and left the logic of
release 1.1 in place. From release 1.3 the same RTL is part of the base:
``lpa_tile_drops`` is synthesized, gated, scanned and laid out with the rest of
the top, and no stage of the flow treats it apart. Release 1.3.1 adds
STATUS.DROPPED (interface specification, section Drop flag), so that software
polling STATUS learns of a drop without reading the four counters across the
bridge. It is one register and a few gates in ``lpa_regs``. Release 1.3.1 made
them from spare cells of release 1.3's routed top by a change in met1 to met3
alone (the run record of that ECO). Release 1.4 is a new base with
the flag in its RTL, laid out at the outlines above and with the lane's pins in
the places delivered at RTL freeze.
Each level's pins are placed from a committed pin plan, so the pin order does not
follow the netlist. The integration notes give both levels' die and core and
every pin in its order along the edges. Later RTL changes need a reason from a
report or a failing test.

Top-level pins are on the north, south and east edges, as the interface
specification lists them. The lane's pins are on its north edge (fragments,
surface, phase control, palette, clock, reset, scan), its memory edge (each
macro's signals at the height of that macro's channels) and its south edge
(pixel, drop).

Lanes route on met1 to met4 and the top on met1 to met5. The top grid has met4
straps running north-south outside the macros and met5 straps running east-west
over everything. Each lane has met1 rails and met4 straps, which are its supply
pins and meet the top's met5 straps. Power enters at the strap ends on the die
edges, where the chip's core ring joins them, and the drop is judged with those
points as sources. Static IR drop stays within 3% per rail. A lane's drop adds to
the top's, so we give the top 2% (36 mV at 1.80 V) and each lane 1% (18 mV). The
macros are uncharacterized and count as 6 mW each (72 mW for twelve), an estimate.

Spare cells
===========

From release 1.3 both levels carry spare cells, so that a fault found after
tape-out can be fixed by an ECO in metal alone: the RTL change is a patch, as
the requirements' ECO rules ask, and its gates are spares already placed,
rewired by new wires and vias with no base layer changed. They serve no
function of the present design.

Spares come in clusters. Every cluster has the same mix of 16 cells, chosen
from the cells that the synthesized levels use most:

==============================  =====  ======================================
Cell                            Count  Use in a fix
==============================  =====  ======================================
``conb_1``                      1      tie cell, its low output on every
                                       spare input of the cluster
``inv_1``                       2      inversion, or a delay in a hold fix
``nand2_1``, ``nor2_1``         2, 2   any small function
``and2_1``, ``or2_1``           1, 1   enables and flags
``xor2_1``                      1      compares and parity
``mux2_1``                      1      selects and bypasses
``a21oi_1``, ``o21ai_1``        1, 1   gating of a term
``buf_4``                       1      a long or heavy net
``sdfxtp_1``                    1      register without reset, the commonest
                                       at both levels
``sdfrtp_1``                    1      register with asynchronous reset, as
                                       the control registers use
==============================  =====  ======================================

A cluster takes about 134 um2, so 16 clusters in a lane and 20 at the top are
about 1% of each level's cell area and add about half a point to the lane's
utilization. The clusters stand on a regular grid over each level where the
placer has put the logic, and the grid gives more of them to the logic that a
fix is likeliest to touch: the merge and resolve pipeline in the lane, and the
distributor, sequencer, output store, registers and bridge at the top. None
stands in a plain channel between partitions. Two of the top's clusters stand
beside the AHB-Lite slave and the fabric half of the register bridge, and
their flops are clocked by ``hclk``, so that a fix in the fabric domain needs
no new crossing.

The gates' inputs are tied low and their outputs are open. The spare flops are
ordinary scan flops on ungated leaves of their clock tree, with their data
input tied low, the reset flop's reset on its domain's reset net, and both in
the scan chains. A fix that needs a register therefore rewires only its data
input and output, and scan tests every spare flop as it tests the rest.

A metal-only fix stays within one level's pins. Every lane output is in use and
the lane's pins are as delivered, so a new signal between a lane and the top
needs a new base. The cell count is reported with and without the spares.

Clock plan
==========

One root feeds everything. The ``clk`` pin on the north edge goes through
``u_clk_mux`` into a tree along the north band and down each column to the lane's
clock pin and to the macro clock pins. ``clk0`` and ``clk1`` lie at opposite
corners of a macro, so the tree reaches 24 macro pins.

=====================================================  =========================
Rule                                                   Limit
=====================================================  =========================
insertion from ``clk`` to every flop and macro pin     at most 6.8 ns
insertion inside a lane                                at most 3.3 ns, leaving
                                                       3.5 ns for the top
skew over all flops and macro clock pins               at most 0.7 ns
every flop that captures a macro's ``dout1``           at most 0.2 ns after that
                                                       macro's ``clk1``
every BIST flop that captures a macro's ``dout0``      at most 0.2 ns after that
                                                       macro's ``clk0``
=====================================================  =========================

The lane's share was 3.0 ns up to release 1.0. In release 1.1 clock gates cover
nearly all of the lane's registers (4,205 of 4,381, against 2,232 before), and the
tree builder balances every branch to the gated ones, which carry the gate cell on
top of their buffers. That puts the lane's registers about 0.2 ns later, so the
lane now has 3.3 ns. The top's 3.5 ns covers its way from ``clk`` to the lane pins,
about 2.5 ns at ss. The top's own flops and the macro pins are bounded by the
6.8 ns limit, the skew limit and the capture rules below, not by a share, since
the top balances them to the lanes' registers. The lanes' later registers move
that common arrival by about 0.2 ns, and with it the clock reference that every
port budget counts from, so the integration notes give the new figure.

The last two rules hold per port at each corner. The macro holds its read data
only briefly after the next rising edge and its Liberty has no arc for that, so
the timer would report several ns of hold slack that is not there. A capture flop
clocked early costs only setup, which the read budget below allows for.

Timing budgets
==============

The top port budgets (fragment 4.3 ns, surface 4.8 ns, pixel 3.8 ns and AHB-Lite
10 ns, each way, and the ready of a port the same as its data) count from the mean
clock arrival at the port registers, because the neighbours are clocked at a
matched insertion. The interface specification gives each port's figure.

Each mode has its own constraint file, ``constraints/lpa_top.<mode>.sdc``.
Sign-off also reads two files that only make sense with the layout. The first,
for ``func`` and ``mbist``, bounds the hop of each scan chain from its ``hclk``
lockup latch into the ``clk`` tree like the register bridge's crossings, and
leaves the hops between lanes untimed. Those hops have only half a cycle,
because each lane's chains end on a lockup latch, and a lane never reads its
``scan_in`` pins with ``scan_en`` at 0, as the lane's equivalence proof with the
pins left free shows. Shift and capture time both kinds on ``test_clk``. The
second file sets a slew limit of 1.5 ns for the whole top in every mode, which
the SRAM address and mask pins are held to, since no driver brings them within
the macro's own 0.04 ns at ss. The layout flow reads one more file,
``lpa_top.flow.sdc``, which times every mode at once so that repair sees them
all.

SRAM timing
-----------

The macro has a typical Liberty only. The constraints derate its arcs by the
cells' slow-to-typical delay ratio (about 1.95) late at ss and by the
fast-to-typical ratio early at ff, and every SRAM timing figure here is an
estimate on that basis. Functional SRAM paths keep 5% of the period (0.48 ns) as
setup slack in ``func``, with the BIST logic in place.

A read has half a cycle, because the macro gives data after the falling edge of
``clk1`` and the lane captures it at the next rising edge.

==========================================================  ========
Read path at ss (estimate)                                  ns
==========================================================  ========
falling edge of ``clk1`` to the capture edge                4.81
``dout1`` delay, 0.34 to 0.48 typical, derated              up to 0.94
setup uncertainty                                           0.30
slack target                                                0.48
left for the bypass mux, wire, setup and clock offset       3.09
==========================================================  ========

Writes and read addresses have a full cycle. After uncertainty, the slack target
and the derated macro setup (0.103 ns typical, about 0.20 ns at ss) they have
about 8.6 ns.

Lane port budgets
-----------------

The lane registers every input before use and drives every output from a flop, so
each path across its boundary runs from a flop on one side to a flop on the
other. We split each path by where its top end sits. North-edge signals come from
or go to flops in the north band, up to about 1.3 mm away for the distributor and
sequencer and about 3 mm for the palette broadcast to lane 0. Memory signals cross
the 40 um channel and run through a wrapper to pins at most about 1 mm away around
the macro. The top's share covers its clock-to-output, that wire and up to 0.7 ns
of skew. The lane's share covers its pin-to-flop wire, which stays short because
its port flops sit near their edge, and for ``frag_write`` and ``pal_write`` the
lead of the gate that they enable over its flops.

The table gives the delay outside the lane (its ``-max`` input and output delays)
from the mean clock arrival. The minimum is 0 everywhere but on the read data, so
each side fixes its own hold. The read data's minimum is 0.2 ns, because every
capture flop is clocked at most 0.2 ns after its macro's ``clk1``; with 0 the hold
repair would put delay cells on this half-cycle path. For the two memory groups the outside figure includes the 0.48 ns
target, so zero slack in the lane's own run keeps the target when timed flat. The
lane keeps 9.615 ns less 0.3 ns of uncertainty less the outside figure (40 ns in
shift).

==============  ============================================  ========  ========
Group           Lane ports                                    Outside   Lane
                                                              (ns)      (ns)
==============  ============================================  ========  ========
north inputs    ``frag_*``, ``surf_*``, ``init_start``,       6.0       3.3
                ``drain_start``, ``drain_hold``, ``pal_*``,
                ``rst_n``
north outputs   ``frag_room``, ``tile_done``, ``busy``        6.0       3.3
south outputs   ``pix_valid``, ``pix_data``, ``drop``         6.0       3.3
memory outputs  ``mem_read_addr``, ``mem_read_enable``,       6.0       3.3
                ``mem_surf_addr``, ``mem_slot_addr``,
                ``mem_write_enable``, ``mem_write_data``
read data       ``mem_read_data``                             7.0       2.3
scan (shift)    ``scan_in``, ``scan_out``                     10.0      29.7
==============  ============================================  ========  ========

For the read data the top's 6.5 ns (before the target) is the half cycle (4.81),
the derated access (0.94) and 0.75 ns for the bypass mux and up to 400 um from the
``dout1`` pins to the lane edge. Of the lane's 2.3 ns, about 0.6 ns is buffer,
wire and setup, and the rest absorbs a capture flop clocked up to 0.7 ns before
``clk1``. For the memory outputs the top needs about 2.4 ns of its 5.5 ns (mux,
inv_16, 1 mm of wire, derated setup and skew). On the north inputs the worst case
is the palette broadcast at about 3.9 ns with skew, within 6.0 ns.

Throughput figures
==================

The testbench's workload run offers two fragments every cycle to uniformly random
pixels and prints ``FIGURE fragments_per_kcycle N`` (fragments accepted times 1000
over the cycles of FRAGMENT phase), which must be 2000. Other traffic can be
taken more slowly, because a lane takes at most one fragment a cycle and a pixel
one every two cycles. Random pixels of a single quad, row or column fall short of
two a cycle, and so do long runs of fragments to one lane. The phase is counted as the
fragment port sees it, from the first cycle of the tile with ``frag_ready`` high to
the cycle that transfers the ``frag_last`` beat, both counted. Around that window
the sequencer spends one cycle raising ``frag_ready`` and, after the last beat,
waits for every lane's ``tile_done`` (about 13 cycles with the lane pipeline
full). Those cycles belong to the handover between phases, and with them counted
no finite tile could reach 2000. It also prints
``FIGURE drain_cycles N``, from the first to the last quad transfer of a tile,
both counted, with ``pix_ready`` high. This must be 256 at ``RESOLVE_CHANNELS`` =
3. The BIST run prints ``FIGURE mbist_cycles N``, which must be at most 8,000. The
testbench sees only the pins, so it counts from the fall of ``bist_done`` as the
run starts, or from the request (the ``bist_start`` edge or the CTRL write) for
the first run after a reset, to its rise at the end. That includes the synchronizer and the one-cycle settle
before the BIST select rises, and leaves out the INIT that follows.
