=========================================================================
Release 1.4: the outline and lane pins delivered at RTL freeze
=========================================================================

The requirements fix the outline at RTL freeze and deliver the partition's pin
order with it. The freeze delivered a lane of 264.96 x 1,379.04 um with the
pins that the pin placer gave it, and a block of 3,339.14 x 1,648.32 um.
Releases 1.0 to 1.3.1 had a lane 299.92 um wide, sized for 60% utilization as
routed, a block 3,478.98 um wide and pin plans of their own at both levels.
Release 1.4 lays out both levels again at the delivered outlines, with the
lane's pins in their delivered places, and takes release 1.3.1's RTL,
testbench and model patches into ``rtl/``, ``tb/`` and ``model/``, so that
STATUS.DROPPED is the register ``u_regs.dropped``. The locked limits now hold
both outlines to 0.01 um. Every layout run used the router at four threads.

The delivered pins
==================

The freeze's table gives each run of pins by its first and last place. To have
every place, the lane's floorplan stage of the freeze commit (de6aa3a) was run
again on its own synthesis. Its DEF has every pin at the place that the
delivered table gives, the 354 pins of the north and south edges and the read
address from the pin placer and the 146 memory channel pins from the spread
rule. The lane's pin plan now gives the north and south pins and the read
address as rows from a place, each pin on the next track, taken from that DEF,
and keeps the spread rule of the memory channels, which is the freeze's. The
plan's floorplan (L14) puts every one of the 500 pins at the freeze DEF's place
along its edge, on the same layer and with the same width. Only the pin
shapes' depth differs, 0.490 um against the placer's 0.485 um.

The block's pins were not delivered at the freeze. In the first top (T28) they
stood straight across from each lane's pins, as before, and so took the lane's
order, for example ``surf_data`` 0, 11, 12, 14 above lane 0. Release 1.3.1 had
every slice in bit order, so from T29 each surface and pixel slice is spread in
bit order over the extent of its lane's own pins of that slice.

The lane (L14)
==============

================================  =============  =============
Lane, sign-off                    L13 (1.3)      L14 (1.4)
================================  =============  =============
die (um)                          299.92 x       264.96 x
                                  1,379.04       1,379.04
utilization as routed             60.4%          68.7%
setup at ss (ns)                  +0.369         +0.424
hold at ff (ns)                   +0.008         +0.045
power on the workload at tt (mW)  10.89          10.83
static drop                       0.031%         0.020%
cells as placed                   17,968         17,871
router DRC markers                0              0
================================  =============  =============

The lane routed on met1 to met4 with no DRC marker and passed every sign-off
check. Its first sign-off run failed only the record of release 1.3's die and
core area (``fail die_area_um2: 3.6539e+05, recorded as 4.136e+05``), and the
run with ``--record`` wrote L14's figures. The lane was rebuilt byte for byte
in T29's make call, after a change to the pin placement script that it does not
use.

The lane's routed cells fill 68.7% of its rows, 68.1% without the spares,
against 60% within 1.5 points. The floorplan check failed on it
(``FAIL lane utilization: 68.7% (target 60 +- 1.5)``). The miss is now listed
in ``signoff/pending``, and the check reports it as ``PENDING lane
utilization`` with ``1 listed miss open``. The cell census of L14 gives the cause:

==========================  ======  =============
Class, L14                  Cells   Area (um2)
==========================  ======  =============
logic                       10,809  95,737
flops                       4,397   120,177
clock tree                  521     9,867
repair buffers              1,180   8,245
port and pin buffers        497     2,360
spares                      256     2,142
diodes and hold buffers     211     588
==========================  ======  =============

The logic and flops alone fill 60.6% of the 356,367 um2 of rows, and the 4,563
tap cells 1.6 points more, so no layout of this logic fits the delivered
outline at 60%. The outline was sized at 60% of the synthesized cells alone.
The one lever that the requirements leave, fewer resolve channels, takes about
4,000 cells from a lane but makes a drain 512 cycles long against the 256
required. No attempt was made to shrink the logic.

The top (T28 to T30)
=====================

T28 placed the block's slices straight across from the lanes. Its sign-off run
TS11 passed every check but two: ``levels``, because the lane's first run had
failed its record, and ``record``, on release 1.3's die, core and wire length
and its count of excepted endpoints (797 against 777).
Its setup was +0.409 ns at ss and its hold +0.034 ns at ff.

T29, with the slices in bit order, failed sign-off's electrical check in TS12::

    fail slew/func/ss_100C_1v60: 40 pins over; worst rebuffer1031/Y 1.608 ns (at most 1.498), antenna_diode_27/DIODE 1.608 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer1031/Y 226.6 fF (at most 209.7)

The net of ``rebuffer1031`` (an ``inv_2``) has one load, a slew buffer that the
antenna stage's last repair put in. The check after that repair found the
buffer's input over the antenna limit (a ratio of 7,523 against 4,169), and the
stage's last round gave it 30 diodes. With the 9 of the earlier rounds they put
227 fF on the inverter. The first round already puts a ``buf_16`` beside a gate
in place of a stack of more than four diodes on a net with one load, because a
stack loads the net and a buffer's large input takes the long wire. The last
round now does the same (``flow/lpa_top/antenna.tcl``), and T30 is the top
laid out with it.

==============================================  ==========  ===========  ===========
Top, sign-off and the project's checks          TS10 (1.3)  TS11 (T28)   TS13 (T30)
==============================================  ==========  ===========  ===========
die (um)                                        3,478.98 x  3,339.14 x   3,339.14 x
                                                1,648.32    1,648.32     1,648.32
setup at ss, every mode (ns)                    +0.523      +0.409       +0.291
hold at ff, every mode (ns)                     +0.052      +0.034       +0.047
flat ``func`` setup at ss, hold at ff (ns)      +0.552,     +0.468,      +0.457,
                                                +0.025      +0.047       +0.041
flat hold at ff, every mode (ns)                +0.025      +0.034       +0.019
``clk`` skew at ss (ns)                         0.695       0.632        0.601
``clk`` insertion at ss, latest (ns)            6.445       6.608        6.460
power on the workload at tt (mW)                189.7       190.6        191.7
static drop, ``VPWR``                           0.65%       0.66%        0.66%
==============================================  ==========  ===========  ===========

TS13 gave SIGNOFF PASS for the top, with the lane's L14 run beside it, and the
project's checks on the same netlists and parasitics passed: flat timing, the
clock tree at ss, tt and ff, the SRAM paths (read slack 0.584 ns at ss at
``u_stack2.u_mem_surf``, an estimate on the typical-only macro view, and
captures at most 0.067 ns after their macro clock), the floorplan check with
the utilization miss listed, the scan check and the shift simulation through
all 16 chains of 1,453 or 1,454 flops, the four-state reset check, and the BIST
run with its fault test. The narrower top shortened the clock tree's spans: the
skew fell from 0.695 ns to 0.601 ns, and the latest sink is now a sequencer
flop at 6.460 ns, with the latest macro clock pin at 6.413 ns.

The worst setup path at the top is the pixel port's ``pix_ready`` to a clock
gate of the sequencer's store, +0.291 ns within the port's budget. TS11 read
+0.409 ns on T28, with the slices straight across; what cost the 0.118 ns with the
slices in bit order was not traced. The flow's last stage read +0.12 ns where
sign-off reads +0.291 ns, and that difference was not traced either.
The flat hold at ff fell to +0.019 ns, on the path to ``ahb_resp`` in
``shift``.

Not run: no layout was tried at another outline or with other pin places, and
no attempt was made to reach 60% utilization. The hand-off views and the
release bars come from the release run.
