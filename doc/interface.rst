===================================
Estoril-LPA interface specification
===================================

Estoril-LPA takes light fragments and surface fragments on two 128-bit valid/ready
ports, returns resolved quads on a 192-bit valid/ready port, and is controlled
over a 32-bit AHB-Lite slave. This document gives what is seen at those ports, at
the register map and at the lane partition's boundary, fully enough for a
testbench. How the design meets it is in the Estoril-LPA design specification.

Top-level ports
===============

All clocked ports are timed on the rising edge. A budget is the delay outside the
block, each way, counted from the mean clock arrival at the port registers, with a
minimum of 0.

================  ===  =====  ==========  =====  =================================
Port              Dir  Width  Clock       Edge   Budget (ns)
================  ===  =====  ==========  =====  =================================
``clk``           in   1      main clock  north  9.615 ns period
``rst_n``         in   1      async       north  one ``clk`` period to the
                                                 synchronizer
``hclk``          in   1      AHB clock   east   20 ns period
``hresetn``       in   1      async       east   one ``hclk`` period to the
                                                 synchronizer
``test_clk``      in   1      test clock  east   40 ns period
``test_mode``     in   1      static      east   case analysis
``scan_en``       in   1      static      east   case analysis
``scan_in``       in   16     test_clk    east   10.0
``scan_out``      out  16     test_clk    east   10.0
``frag_valid``    in   1      clk         north  4.3
``frag_ready``    out  1      clk         north  4.3
``frag_data``     in   128    clk         north  4.3
``frag_keep``     in   2      clk         north  4.3
``frag_last``     in   1      clk         north  4.3
``surf_valid``    in   1      clk         north  4.8
``surf_ready``    out  1      clk         north  4.8
``surf_data``     in   128    clk         north  4.8
``pix_valid``     out  1      clk         south  3.8
``pix_ready``     in   1      clk         south  3.8
``pix_data``      out  192    clk         south  3.8
``pix_last``      out  1      clk         south  3.8
``ahb_sel``       in   1      hclk        east   10.0
``ahb_addr``      in   12     hclk        east   10.0
``ahb_trans``     in   2      hclk        east   10.0
``ahb_write``     in   1      hclk        east   10.0
``ahb_size``      in   3      hclk        east   10.0
``ahb_burst``     in   3      hclk        east   10.0 (ignored)
``ahb_prot``      in   4      hclk        east   10.0 (ignored)
``ahb_wdata``     in   32     hclk        east   10.0
``ahb_ready``     in   1      hclk        east   10.0 (HREADY)
``ahb_readyout``  out  1      hclk        east   10.0 (HREADYOUT)
``ahb_rdata``     out  32     hclk        east   10.0
``ahb_resp``      out  1      hclk        east   10.0 (HRESP, 1 is ERROR)
``bist_start``    in   1      async       east   one ``clk`` period to the
                                                 synchronizer
``bist_done``     out  1      clk, level  east   one ``clk`` period
``bist_fail``     out  1      clk, level  east   one ``clk`` period
================  ===  =====  ==========  =====  =================================

``frag_data`` carries fragment 0 in bits 63:0 and fragment 1 in bits 127:64, and
``frag_keep[i]`` says that fragment i is present. Fragment 0 is older than
fragment 1. ``surf_data`` bits 32i+31:32i hold lane i's surface and ``pix_data``
bits 48i+47:48i lane i's pixel, in the formats of the design specification,
section Data formats. ``bist_done`` and ``bist_fail`` follow STATUS.BIST_DONE and
STATUS.BIST_FAIL.

Transfer rules
--------------

A beat transfers at a rising edge of ``clk`` where valid and ready are both high.
On every port the source must hold valid high, with its data unchanged, from the
cycle it offers a beat until the beat transfers, and must not wait for ready
before raising valid. Ready may rise or fall in any cycle, and every ready and
valid that the block drives comes from a flop.

Data is defined only while its valid is high. While ``pix_valid`` is low the
block holds ``pix_data`` at the last quad it offered (unknown after a reset until
the first), and a sink must not rely on that value.

The fragment port takes beats only in the FRAGMENT phase. A beat may carry zero,
one or two fragments, in any pixel order and any number per pixel. The beat with
``frag_last`` ends the tile's fragments, and ``frag_ready`` stays low from the
next cycle until the following tile's FRAGMENT phase. Bits 63:62 of each fragment
are ignored.

The surface port takes exactly 256 beats per tile, quads 0 to 255 in order, with
no end marker. After a reset the first beat taken is quad 0 of a new tile.

The pixel port gives 256 beats per tile, quads 0 to 255 in order, with
``pix_last`` on quad 255. At ``RESOLVE_CHANNELS`` = 3 and with ``pix_ready``
held high, a tile's 256 beats come on 256 consecutive cycles.

The three streams are independent, and the block orders them. A tile's fragments
are taken only after its whole surface, and its pixels only come after its
``frag_last`` beat. The next tile's surface can be taken while the tile drains.

A reset of the ``clk`` domain abandons every tile in progress. Nothing is taken and
``pix_valid`` is low while the logic behind a port is in reset, during INIT and
during BIST. After a reset the sources start again with a new tile's surface and
fragments, and the sink drops any partial tile. A reset of the ``hclk`` domain
alone does not disturb the three streams.

Start after a reset
-------------------

After ``rst_n`` is released the block runs INIT, and ``surf_ready`` rises at the
270th rising edge of ``clk`` after the release, so the first surface beat can
transfer at the 271st. Edge 1 is the first rising edge at which ``rst_n`` is
high. When the release falls within the setup and hold window of an edge, that
edge may or may not count, and the surface port then opens one edge later. The
count is the same for any reset length from the minimum of 10 cycles on, whether
or not ``hresetn`` is asserted too, and whatever the ports and registers see
during INIT, with one exception. A BIST start made during INIT is taken when INIT
ends, and ``surf_ready`` then stays low until the test and the INIT after it have
finished. A reset of ``hresetn`` alone runs no INIT. The count holds with
``test_mode`` low.

AHB-Lite slave
==============

The slave accepts a transfer when ``ahb_sel`` is high, ``ahb_trans`` is NONSEQ or
SEQ and ``ahb_ready`` is high. IDLE and BUSY get a zero-wait OKAY. Accesses are
32-bit words (``ahb_size`` = 2), and any other size gets ERROR and is not
performed. ``ahb_addr[1:0]`` are ignored.

Every access crosses to the ``clk`` domain and back, and the slave holds
``ahb_readyout`` low meanwhile. The number of wait states is not fixed, so a
testbench must accept any number. An ERROR takes the usual two cycles, the first
with ``ahb_readyout`` low and the second with it high, ``ahb_resp`` high in both.
A read returns the register as it stood in one ``clk`` cycle of the access, so a
32-bit value is never torn.

Register map
------------

Palette, counters and STATUS.DROPPED reset to 0 on ``rst_n``. Other word addresses read 0 and
ignore writes, with an OKAY response. Writes to STATUS, BIST_RESULT, DROPS0..3 and
TILE_DROPS0..3 are ignored, with an OKAY response.

==============  ===========  ======  ===========================================
Offset          Name         Access  Content
==============  ===========  ======  ===========================================
0x000           CTRL         W       bit 0 BIST_START (1 requests a run), bit 1
                                     DROP_CLEAR (1 clears the four drop
                                     counters and STATUS.DROPPED), reads 0
0x004           STATUS       R       phase, BIST state and drop flag,
                                     below
0x008           BIST_RESULT  R       bit 3n+m set when macro m of lane n failed
                                     in the last run (m 0 surface, 1 slot 0,
                                     2 slot 1), cleared when a run starts
0x010 + 4n      DROPS0..3    R       lane n's drop count, 32 bits, saturating,
                                     cleared by ``rst_n`` and DROP_CLEAR
0x020 + 4n      TILE_DROPS   R       bits 15:0 lane n's drops in the last tile
                0..3                 whose drain has started, saturating at
                                     0xFFFF, bits 31:16 that tile's number
                                     (new in release 1.2)
0x100 + 8c      PAL_RG[c]    RW      bits 15:0 red, 31:16 green of class c
                                     (c = 0 to 15)
0x104 + 8c      PAL_B[c]     RW      bits 15:0 blue, bits 31:16 read 0
==============  ===========  ======  ===========================================

=====  ============  ===============================================================
Bits   STATUS field  Meaning
=====  ============  ===============================================================
2:0    PHASE         0 INIT, 1 SURFACE, 2 FRAGMENT, 3 DRAIN, 4 BIST
4      IDLE          no tile open, queues and pipelines empty; 0 in INIT and BIST
8      BIST_PENDING  a start has been requested and not yet taken
9      BIST_RUNNING  the test is running
10     BIST_DONE     the last run finished, cleared when a run starts
11     BIST_FAIL     a macro failed in the last run, cleared when a run starts
12     DROPPED       at least one of DROPS0..3 is not 0 (new in release 1.3.1),
                     below
=====  ============  ===============================================================

Other bits read 0.

Tile drop counts
----------------

TILE_DROPS0..3 are new in release 1.2. DROPS counts every drop since the last
clear, and the next tile's fragments can already be dropping by the time
software reads DROPS after a tile's ``pix_last``. TILE_DROPS give each tile's
drops on their own.

Each lane counts the drops of the tile in progress. When a tile's drain starts,
the four counts and the tile number are copied into TILE_DROPS0..3 together, and
the counts restart from 0 for the next tile. The copy takes effect at the end of
the first ``clk`` cycle in which STATUS.PHASE reads DRAIN, before the tile's first
pixel beat is offered. Every drop of a tile is counted before its drain starts,
so the copy holds all of them. A count stays at 0xFFFF once it gets there, until
the next tile starts from 0.

The tile number is the number of drains started since ``rst_n`` was released:
the first tile drained after a reset is number 1, and the number wraps from
0xFFFF to 0. All four registers carry the same number. ``rst_n`` clears the
counts and the number, so TILE_DROPS0..3 read 0 until the first drain after a
reset. DROP_CLEAR and ``hresetn`` leave them alone, and a BIST run or INIT
between tiles leaves them as they were.

A short tile can start its drain about 12 cycles after the previous tile's
``pix_last``, which is sooner than four AHB-Lite reads take. Software therefore
reads the four registers and then TILE_DROPS0 again. Where all five carry the
same number, the four counts are that tile's. Two copies are at least one drain
apart (256 cycles at three resolve channels), so a second pass of five reads
made right after a first that did not agree always agrees. A number that is more than one
above the last one seen means that tiles were drained in between whose counts
were not read.

Drop flag
---------

STATUS.DROPPED is new in release 1.3.1. It reads 1 exactly when at least one of
DROPS0..3 is not 0, so software can poll STATUS and read the four counters only
once the flag is set. The flag is set at the edge at which a drop is counted in
DROPS, so a STATUS read and a DROPS read in the same ``clk`` cycle always agree.
DROP_CLEAR and ``rst_n`` clear it together with the counters, and a clear wins
over a drop in the same cycle, as it does for the counters. The counters
saturate and never wrap, so the flag stays set until the next clear or reset.
``hresetn``, INIT and a BIST run leave it as they leave the counters.

DROPPED covers every drop since the last clear or reset and says nothing about
which tile dropped. The next tile's fragments can already be dropping when
software reads STATUS after a tile's ``pix_last``, so a flag seen then may come
from either tile. The drops of one tile are read from TILE_DROPS0..3, which are
unchanged.

==============================================  ==================================
Case                                            Outcome
==============================================  ==================================
first drop of any lane after a clear or reset   DROPPED reads 1 from the cycle in
                                                which DROPS reads 1
drop in the cycle a DROP_CLEAR is performed     DROPPED reads 0 afterwards, with
                                                DROPS
STATUS read after a tile's ``pix_last`` while   DROPPED may be 1 from the next
the next tile drops                             tile's drops alone; TILE_DROPS
                                                tell the tiles apart
``rst_n`` alone, or with ``hresetn``            0
``hresetn`` alone, INIT, BIST run               unchanged
==============================================  ==================================

Lane partition ports
====================

``lpa_lane`` is placed four times. Every input is registered inside the lane
before use and every output comes from a lane flop. The budget groups are given
in the design specification, section Lane port budgets.

======================  ===  =====  ======  =======================================
Port                    Dir  Width  Edge    Meaning
======================  ===  =====  ======  =======================================
``clk``                 in   1      north   main clock (``test_clk`` in scan)
``rst_n``               in   1      north   synchronized main reset
``scan_en``             in   1      north   scan shift enable
``scan_in``             in   16     north   one segment of each chain
``scan_out``            out  16     north
``frag_write``          in   2      north   bit k writes ``frag_entry<k>``
``frag_entry0``         in   60     north   queue entry, written before entry 1
``frag_entry1``         in   60     north   queue entry
``frag_end``            in   1      north   tile-end marker, never with
                                            ``frag_write``
``frag_room``           out  1      north   at least 12 of 24 entries free
``surf_write``          in   1      north   write ``surf_data`` at ``surf_addr``
``surf_addr``           in   8      north   quad index
``surf_data``           in   32     north   surface fragment
``init_start``          in   1      north   pulse, clear both slots of all words
``drain_start``         in   1      north   pulse, all four lanes together
``drain_hold``          in   1      north   stops drain reads
``tile_done``           out  1      north   marker issued and all writes landed
``busy``                out  1      north   queue, clear, drain or write pending
``pal_write``           in   1      north   write one palette channel
``pal_addr``            in   6      north   {class[3:0], channel[1:0]}
``pal_data``            in   16     north   channel value
``pix_valid``           out  1      south   one pulse per resolved pixel
``pix_data``            out  48     south   {blue, green, red}
``drop``                out  1      south   one pulse per dropped fragment
``mem_read_addr``       out  8      memory  port 1 address of all three macros
``mem_read_enable``     out  3      memory  bit m reads macro m
``mem_surf_addr``       out  8      memory  port 0 address of the surface macro
``mem_slot_addr``       out  8      memory  port 0 address of both slot macros
``mem_write_enable``    out  3      memory  bit m writes macro m on port 0
``mem_write_data``      out  96     memory  {slot 1, slot 0, surface}
``mem_read_data``       in   96     memory  {slot 1, slot 0, surface}
======================  ===  =====  ======  =======================================

Macro index m is 0 for the surface, 1 for slot 0 and 2 for slot 1.

Lane transfer rules
-------------------

``frag_write[k]`` writes ``frag_entry<k>`` into the lane queue, entry 0 before
entry 1, and ``frag_end`` writes a tile-end marker behind them. ``tile_done`` is
high once the marker has issued and every write before it has landed, and
``drain_start`` clears it. ``init_start`` clears both slots of all 256 words, and
the lane is ``busy`` until it is done.

A drain reads quads 0 to 255 in order. A drain read issues in cycle c only if
``drain_hold`` was low in cycle c-1 and the resolve pacing allows (every cycle at
``RESOLVE_CHANNELS`` = 3, every third cycle at 1). ``pix_valid`` rises exactly
``DRAIN_LATENCY`` cycles after the read issued, once per pixel, and the four lanes
run in lockstep. ``surf_write`` comes only in the SURFACE and DRAIN phases.

``frag_entry<k>``, ``surf_data`` and the words of ``mem_write_data`` carry data
only in a cycle whose write bit is set, and ``pix_data`` only while ``pix_valid``
is high. Their values in other cycles are free. The lane holds ``pix_data`` at
each channel of ``pix_data`` at the last result for that channel (at three resolve
channels that is the last pixel, at one or two channels it may mix two pixels)
and the slot words of ``mem_write_data`` at the last write's data,
and the top holds ``frag_entry<k>`` and ``surf_data`` at the last entry or beat
written.

Read data arrives after the falling edge of the cycle after the address, and the
lane captures it at the next rising edge. The lane holds ``mem_read_enable[m]``
low in any cycle where a write to the same word of macro m is captured at the same
edge.

Requests that meet
==================

Fragments to one pixel
----------------------

Fragments to one pixel are merged one after the other in arrival order, with
fragment 0 of a beat before fragment 1, at every issue distance. The issue
distance d is the number of cycles between the two issues in the lane. With an
empty lane queue, fragments accepted d cycles apart issue d cycles apart, so a
testbench sets d by spacing its beats.

==========  ========================  ==========================================
d           Outcome                   Also seen
==========  ========================  ==========================================
1           sequential merge          the second fragment issues one cycle
                                      later, at d = 2
2, 3, 4     sequential merge
5           sequential merge          no port 1 read of that slot macro in the
                                      cycle of the write
6 to 10     sequential merge
==========  ========================  ==========================================

No macro ever has a port 0 write and a port 1 read of the same word captured at
one edge. A testbench can assert this at the macro pins.

Palette writes
--------------

A palette write that completes before a tile's ``frag_last`` beat is taken is used
by every quad of that tile. A write that completes after a tile's ``frag_last`` beat
is taken, or during its drain, reaches the lanes a few cycles later. A quad resolved in that window may use the old or the new
colour of that class. The four pixels of a quad use the same one, and once a quad
uses the new value every later quad does. A PAL_RG write changes red and green as
two separate channel writes, which may switch at different quads. Software
normally writes the palette between tiles.

AHB accesses around resets
--------------------------

====================  ==========================================================
Access starts         Outcome
====================  ==========================================================
during ``rst_n``      ERROR, also while ``u_rst_sync`` still holds the ``clk``
                      domain in reset
during ``hresetn``    none can start: the slave holds ``ahb_readyout`` high and
                      ``ahb_resp`` 0, and the master is in the same reset
after either reset    ERROR until both bridge halves are idle, from the first
                      cycle after the release on
later                 normal for an access whose address phase is at the 8th
                      rising edge of ``hclk`` after the later release, or later
====================  ==========================================================

An access that is waiting for the ``clk`` domain when a reset asserts either ends
with ERROR or was performed exactly once. No write is ever performed twice or with
a changed address or data.

BIST starts
-----------

A start may come from CTRL.BIST_START or from a rising edge on ``bist_start``.
``bist_start`` must stay high for at least two ``clk`` cycles, and low for at least
two before it rises.

====================  ==========================================================
Start comes           Outcome
====================  ==========================================================
at idle               taken, PHASE 4 and BIST_RUNNING
while a tile is open  BIST_PENDING is set, no surface beat that would open a new
                      tile is taken, and the run starts at idle
during INIT           pending, taken when INIT ends
pending or running    no effect
during ``rst_n``      lost (a register write gets ERROR), as is a rising edge of
                      ``bist_start`` before the 4th ``clk`` edge after the
                      release (counted as in Start after a reset); a
                      ``bist_start`` held high through the release starts no
                      run
====================  ==========================================================

When a run is taken, BIST_PENDING falls and BIST_RUNNING rises in the same cycle,
and BIST_DONE, BIST_FAIL and BIST_RESULT clear. At the end BIST_RUNNING falls,
BIST_DONE is set, and the phase goes to INIT and SURFACE.

Tile drop counts
----------------

Every row is new in release 1.2. N is the tile whose drain starts, and the copy
is the edge at which TILE_DROPS take its counts.

=============================================  ===================================
Case                                           Outcome
=============================================  ===================================
read of TILE_DROPS in the cycle of the copy    either tile N-1's number and count
                                               or tile N's, never a mix
DROP_CLEAR performed in the cycle of the copy  TILE_DROPS take tile N's full
                                               counts, DROPS clear
drop in the cycle a DROP_CLEAR is performed    counted in the tile's TILE_DROPS,
                                               though not in DROPS
write to TILE_DROPS0..3                        ignored, with an OKAY response
drop of a tile's last fragment                 counted in that tile's TILE_DROPS
short tile N+1 right after a long tile N       reads after N's ``pix_last`` may
                                               already return N+1, and the number
                                               tells which
more than 0xFFFF drops of one lane in a tile   0xFFFF for that tile, the next
                                               tile counts from 0
tile with no drops                             count 0, the number still steps
``rst_n`` alone, or with ``hresetn``           counts and number 0, a tile in
                                               progress is not reported
``hresetn`` alone                              unchanged
first tile after ``rst_n``                     reads 0 until its drain starts,
                                               then number 1
BIST run or INIT between tiles N and N+1       tile N's values until N+1's drain
                                               starts, which gets number N+1
=============================================  ===================================

Other cases
-----------

=============================================  ===================================
Case                                           Outcome
=============================================  ===================================
surface beat offered in FRAGMENT               held off by ``surf_ready`` low,
                                               taken in the next DRAIN
fragment beat offered outside FRAGMENT         held off by ``frag_ready`` low
read of DROPS while the lane drops fragments   the count of one ``clk`` cycle
                                               during the access
drop in the cycle a DROP_CLEAR is performed    not counted
DROPS read after a tile's ``pix_last``         includes every drop of that tile
CTRL write with both bits set                  a run is requested and the
                                               counters clear
=============================================  ===================================
