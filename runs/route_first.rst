==============================
First route, both levels (R1)
==============================

The same netlists went on through the stock clock tree and routing to see where
the layout would break.

The lane routed with no DRC or antenna violation and +0.27 ns of setup slack.
Its tree has 2.35 ns of insertion, within the 3.0 ns allowed inside a lane, but
1.6 ns of skew against 0.7. The tree builder spends skew on timing unless it is
bounded, and it was not.

The top failed on two counts:

- The stock tree put about 14.9 ns of insertion on the SRAM clock pins, against
  a limit of 6.8 ns. It builds one long chain of clkbuf_8 cells from the clock
  mux out to the twelve macros and the stacks' registers (``clkbuf_2_0_0`` to
  ``clkbuf_11_0_0`` in series, 0.2 ns each). WNS was -1.61 ns after the tree and
  -3.76 ns after routing, worst on the SRAM read into the lanes.
- Global routing overflowed 521 tracks, mostly vertical in the 40 um channels
  between lanes 0 and 2 and their stacks near the memory pins, and horizontal in
  the north and south bands (``surf_data`` and ``pix_data`` fan-out), even with
  the placement density lowered to 0.45.

::

    violation type: Horizontal congestion
      srcs: ... net:surf_data[101] net:surf_data[97] net:u_sequencer.lane_surf_data\[116\]
      comment: capacity:29 usage:36 congestion:7

The fix is a designed top tree (trunks down the columns, the macro clock pins
taken off the tree builder's list and hung on the register tree after it), the
lane tree with a skew bound, and a lane abstract taken after the lane's tree so
that the top balances to its real latency. The congestion at the channel mouths
is next, from the congestion map and the pin layout along the memory edge.
