===================================
Designed clock tree of the top (T1)
===================================

The stock tree of R1 put about 14.9 ns of insertion on the macro clock pins. The
top's tree is now built in the clock stage from the floorplan: the 24 macro
clock pins are taken off the tree builder's list, the tree is built on the clock
alone (without the mode constraints, which would take the wrappers' clock gates
out of it), and the macro pins are then hung on taps placed at each stack, with
targets that meet the lanes' own latency from their timing views.

Measured by the project's clock check on the routed databases of 23:50 (lane)
and 23:54 (top), flat across both levels with extracted parasitics:

::

    u_lane0    4380    4.621    4.828    2.694  PASS
    clk0         12    4.816    5.404        -  PASS
    clk1         12    4.811    5.395        -  PASS
    skew 0.746 ns (limit 0.7) from u_lane0/u_resolve.g_datapath[1].stage3_product[1][4]$_DFF_P_/CLK to u_stack3.u_mem_slot1.u_sram.u_macro/clk0  FAIL

==========================  ==========  ==========  ==========
Figure (ss)                  R1          T1          Limit
==========================  ==========  ==========  ==========
insertion to macro pins      14.9        5.40        6.8
insertion inside a lane      2.35        2.69        3.0
skew                         n/a         0.746       0.7
SRAM read slack (worst)      n/a         0.607       0.48
capture offset (worst)       n/a         0.094       0.2
top setup WNS (router)       -3.76       -1.23       0
==========================  ==========  ==========  ==========

At ff the clock check passes with 0.227 ns of skew. What is still open, each
listed with its figure in the pending items: 46 ps of skew at ss, setup and hold
at the top after the antenna repair, five antenna gates, the slew at the macro
address pins (0.18 to 0.21 ns against the macro's 0.04 ns, since each pin
inverter drives about 0.1 pF of wire), and flat timing in every mode. The SRAM
figures rest on the macro's typical view and are estimates.
