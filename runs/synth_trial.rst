==============================
Trial synthesis of both levels
==============================

The first synthesis (S1) ran on the full design: four lanes at
``RESOLVE_CHANNELS`` = 3, the top with its twelve macro wrappers, and the lane as a
block at the top. Both netlists were then proved equal to their RTL with scan
held off.

Cell counts
===========

==================  =========  =============================
Level                Cells      Registers
==================  =========  =============================
lane, 3 channels     15,395     4,380
lane, 2 channels     12,955     (RTL copy in the build folder)
lane, 1 channel      10,421     (RTL copy in the build folder)
top, own logic       14,145     5,412
==================  =========  =============================

Four lanes and the top come to 75,725 cells at three channels, 65,965 at two and
55,829 at one. Three channels is the nearest to the planned 104,000 and is kept.
The synthesized count lies 27% below the plan because synthesis leaves buffering
to the layout. Scan, the clock trees, the 240 macro pin drivers and timing repair
come on top, and the placed count is recorded with the placement runs.

The long path
=============

At the top one path missed by far. The 32-bit drop counters were built as a
ripple chain, 20 cells deep::

    Endpoint u_regs.g_drops[1].count[31]$_DFF_PP0_/D, slack -2.7361
    Startpoint u_regs.g_drops[1].count[0]$_DFF_PP0_/CLK, rising edge of clk
       0.8438     0.8438 ^  u_regs.g_drops[1].count[0]$_DFF_PP0_/CLK -> Q (sky130_fd_sc_hd__dfrtp_1)
       ...
              11.6828   arrival at u_regs.g_drops[1].count[31]$_DFF_PP0_/D

Each counter now has two 16-bit halves, and the high half steps on a registered
flag that the low half is all ones. The count stays exact in every cycle, since
the flag is computed from the value before the increment. In S2 the worst top
path is ``pix_ready`` into the output queue's count (-0.41 ns before repair),
which the placement repair closes.

==========  ==========  ==========
Run          Top WNS     Top TNS
==========  ==========  ==========
S1           -3.17       -60.44
S2           -0.41       -68.85
==========  ==========  ==========

The lane's worst S1 path is the saturating add from M2 into the forwarding
register (-0.45 ns before repair). The placement closes it with +0.64 ns.

Not checked here: hold, and any figure after scan insertion. The 1- and 2-channel
counts come from copies of the RTL with the package changed, which were not
committed.
