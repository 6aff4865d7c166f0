=====================================================================
Power and cell recovery, and the hand-off's open points (release 1.1)
=====================================================================

Release 1.0 (run R1) drew 255.7 mW on the workload at tt and placed 102,634
cells, 10,572 of them diodes and 1,004 hold buffers. This record covers the runs
that took the block to release 1.1: clock gating in the RTL, the antenna and
hold repairs, the flow's extraction, the trim of the macro taps, the test clock's
route, and the hand-off views. Every layout run used the router at four threads.
Sign-off figures come from ``signoff run`` on the final layouts, flat figures
from the project's checks on the sign-off runs' netlists and parasitics, and
flow figures from the flow's own reports.

Where the power went
====================

``scripts/power_breakdown.py`` sums the instance power tables of both levels'
sign-off runs by level, unit and cell class. On R1 it gives 183.73 mW in the
tables, and sign-off's 255.73 mW adds the specification's 6 mW for each of the
twelve macros (72.00 mW). ::

    python3 scripts/power_breakdown.py --top build/signoff/lpa_top/power/instances.tsv \
        --partition lpa_lane=build/signoff/lpa_lane/power/instances.tsv

=====================  =========  =========  ============================
Class (R1, mW)         Top        One lane   Block (top + 4 lanes)
=====================  =========  =========  ============================
SRAM macros (Liberty)  48.16                 48.16
flops                  15.49      11.56      61.75
clock tree             14.70      6.00       38.71
logic                  3.70       4.37       21.19
repair buffers         4.72       1.39       10.27
port and pin buffers   0.67       0.44       2.43
clock gates            0.17       0.21       1.00
hold buffers           0.12       0.02       0.22
=====================  =========  =========  ============================

A flop whose clock is not gated drew about 5 uW whether or not it loaded, and
a gated one about 0.2 uW. In a lane 2,148 of 4,380 flops had no gate, among
them the resolve datapath (825 flops, 4.41 mW), the hazard unit's read capture
and fields and the merge operands. At the top the sequencer's store of ten
192-bit entries (1,920 flops behind enable muxes, 7.94 mW) and the
distributor's lane entries (480 flops, 2.88 mW) clocked every cycle. The
macros' Liberty charges each clock edge the same whether or not the port is
selected, so deselecting a port in idle cycles saves nothing in this analysis,
and the macros' clocks were left ungated.

Clock gating
============

Every register group of that list was put behind ``lpa_clock_gate``, each gate
opened exactly in the cycles in which its register loads (a pipeline stage by
the valid of the data that it takes, a store entry by its write). The units,
pipeline depths, memories and clocks are unchanged. A lane now has 102 gates
(72 before) with 4,205 of its 4,381 flops behind one, and the top 82 gates (60)
with 4,906 of 5,421. The specification's clock-gating table lists each gated
register and its enable, and the interface specification what the gated
registers hold while their data is not valid.

All ten testbench runs, the BIST fault run and the four-state reset check
passed unchanged on the locked testbench, and synthesis of both levels is
equivalent to the RTL. The mutant runs catch 27 of 30 (lane) and 28 of 30 (top)
of all mutants and 19 of 20 control mutants at each level. The top's survivors
are those of release 1.0 (now numbered 7, 8 and 99). The lane's are 1.0's three
(25, 26 and 97) and a new one, 29, in the merge unit's weakness compare
(``lpa_merge.sv``, line 82). It shows only on a near-tie against slot 1, which
the lane's sign-off bench, the workload run alone, never makes. A copy of the
1.0 RTL and one of the gated RTL, each with that mutation, both pass the
workload run and both fail the merge run, so it is a gap of the lane's bench
draw that was there before, not a fault of the gating. The testbench was locked,
so no test was added for it then. Release 1.2 adds the merge run to the lane's
bench, which catches it (run L9, in the testbench record).

The change was reviewed against the requirements by a reviewer who had no part
in it, and its findings are rows GR-1 to GR-5 of the design review.

Lane runs L7 and L8
===================

L7 built the gated lane with the flow of release 1.0. Sign-off passed every check
but the record (10.295 mW against 23.996), with setup +0.488 ns and hold
+0.033 ns. The tree stage's repairs had shrunk 92 of the 102 gates to
``sdlclkp_1`` and ``sdlclkp_2``, and the tree builder then balanced every branch
to the slow gated ones. Three settings were tried on L7's placement, each up to
the tree stage:

=========================================  =========================
Tree stage of the gated lane               Builder latency (ns, ss)
=========================================  =========================
release 1.0 flow                           2.78 to 3.03
gates held at ``sdlclkp_4``                2.61 to 2.81
held, clusters of 32 sinks in 80 um        2.73 to 3.06
held, a buffer every 200 um                3.78 to 3.95
=========================================  =========================

The lane now holds its gates (L8). The gated branches still carry the gate cell
on top of their buffers, so the lane's registers come about 0.2 ns later than in
release 1.0, and the clock plan gives the lane 3.3 ns of the insertion instead
of 3.0 (the 6.8 ns total is unchanged). L8 passed all 29 checks of its sign-off
run once the record held its figures: setup +0.501 ns, hold +0.054 ns, 10.153
mW, IR drop 0.018%, utilization 59.7% of the rows. The lane's cell area went
from 235,971 to 234,877 um2, within the 1.5 points of the outline's target, so
the outline and pin plan stay as delivered at RTL freeze.

Diodes and hold buffers
=======================

The route stage's hold repair padded ends that already met its margin, like the
ECO stage before release 1.0; both route stages now repair only the ends that
miss (the route hook). The lane's route stage took the top's antenna margin of
10 instead of 75. The antenna stage gave a long net that ends on one small gate a
stack of diodes, 21 on average at the top. Where a gate would take more than
four, a ``buf_16`` now stands beside the gate and takes the long wire. Its input
has six to nine times the gate area of a flop's or a small gate's pin, so the
ratio falls under the limit with one cell. Both levels run the stage in checked
rounds. Run on the 1.0 netlists:

=================================  =============  =============
Antenna stage on the 1.0 netlists  Lane           Top
=================================  =============  =============
diodes before                      837            3,074
diodes and buffers after           24 and 46      832 and 83
gates left over a limit            0              0
=================================  =============  =============

In the lane's stage the setup repair of each round also resized some 1,400 cells
that met their margin, so it now runs only where an end falls under it.

Extraction, hold margin and the tap trim
========================================

The flat skew of R1 was 0.686 ns at ss on sign-off's parasitics, and the flow's
extraction read the macro clock pins about 0.18 ns earlier. On a copy of the R1
build (run K1) the flow's SPEF and sign-off's were compared net by net. Rules
file, corner, via resistances, the macro pin shapes, the obstructions and the
read order were each ruled out. The router's own extraction prices met3 and met4
10 to 22% lighter than OpenRCX with the same rules file, and sign-off runs
OpenRCX:

==================================  =========  ===========  ======  ===========
Net (ss)                            C flow     C sign-off   R flow  R sign-off
                                    (pF)       (pF)         (ohm)   (ohm)
==================================  =========  ===========  ======  ===========
``clktrunk_root_out``               0.338      0.386        502     505
``clktrunk_column2_out``            0.396      0.459        774     785
``u_stack2_u_mem_slot1_root`` tap   0.213      0.252        707     713
``u_stack2_u_mem_slot1_clk0`` leaf  0.0021     0.0020       35      37
==================================  =========  ===========  ======  ===========

The flow now extracts routed layouts with OpenRCX in a session of its own
(``extract_routed``), and its SPEF equals sign-off's at ss and ff. In the ECO
stage, before repair, each macro tap whose later pin comes after the latest flop
is trimmed by sizing its root and middle cells. On K1 three taps were trimmed and
no cell added, and the flat skew at ss fell from 0.686 to 0.565 ns (0.163 ns at
ff) with sign-off's setup +0.531 ns and hold +0.109 ns.

With the same extraction as sign-off, the ECO's hold margin of 0.15 ns, which had
covered the router's early clock wires, put 1,789 hold buffers on 1,902 ends of
the top of run T15. The margin is now 0.05 ns, which still covers the typical
corner's test-mode crossings (0.03 ns worse than the fast corner's).

Test clock
==========

``test_clk`` reached ``u_clk_mux`` through a repair buffer on a 1.65 mm signal
wire, which put the main tree 0.29 ns (ff) after the fabric tree in test mode.
The tree stage now makes the port buffer a ``clkbuf_16`` and drives the wire as a
clock net, kept from repair, to a clock buffer beside the mux, whose size (and,
where no size does, a buffer ahead of the earlier mux) brings the two trees'
mean ``test_clk`` arrivals together. On a copy of the R1 build (run X1) the shift
mode's offset went from -0.920 to -0.135 ns at ss and from -0.291 to -0.043 ns at
ff, and the bridge crossings' hold buffers from 84 to 34. X1 alone, without the
tap trim, also moved the main trunk's route and read 0.780 ns of skew at ss. Two
of its commit messages say that the route leaves the signed-off tree as it was,
which that figure shows to be wrong. In T16, built with the tap trim, the skew was
0.579 ns.

Hand-off views
==============

Every port budget sources the sign-off command's SDC library for the mean clock
arrival, and the hand-off constraints copied those lines, so they did not read
without that command. ``make handoff`` now writes plain SDC, one file for each mode
and corner, in which the clock reference of each budget is the register clock
pin that sign-off itself took for that mode and corner (read from its record of
the constraints as read). The read-back fails a hand-off SDC that sources,
reads or names another file, and ``make handoff-selftest`` shows it fail on a
view that still sources the library::

    FAIL build/handoff.selftest/lpa_lane.func.sdc: another file is sourced or named, first at line 54: source /opt/signoff/sdc.tcl (1 in all)

The top now has a timing model for each mode (``func``, ``shift``, ``capture``,
``mbist``) at each corner, each written in a session of its own with that mode's
constraints, and each read back. On R1's build the read-back passed on 62 views
with 0 problems, and on sign-off's ss parasitics the top's port paths with the
plain constraints were within 0.036 ns of those with the library. The shift and
capture models came out alike apart from their names.

The clock tree check now measures tt too, and reports both trees in ``shift``
(insertion, skew, and the offset of the fabric tree from the main tree). On R1 it
gave insertion 2.588 to 2.946 ns at tt and skew 0.342 ns, and in ``shift`` an
offset of -0.920 ns at ss, which the test clock's route below addresses.

Top runs T15 to T17
===================

T15 was the first top built with the gated RTL, the antenna buffers, OpenRCX in
the ECO stage and the 0.15 ns hold margin, and carried 2,327 hold buffers. T16
added the test clock's route and the 0.05 ns margin, and was signed off as TS3:
30 checks passed, the record alone failed on the new figures (power 186.36 mW,
setup +0.306 ns, hold +0.051 ns, IR drop 0.63%). The project's checks passed on
TS3, but its insertion delay at ss was 6.658 ns against 6.8 ns, 1.25 ns more than
in R1. At the tree stage the branches behind the sequencer's store gates
(``clktap_south_2_gated``, 5.996 ns) and behind its surface gate
(``clktap_north_2_gated``, 5.964 ns) came more than 1 ns after every other
branch (2.96 to 4.91 ns), because each of those gates drove 192 or 128 flops
spread over 3 mm. The tree padded every other branch to them, each lane's feed
by eight ``clkbuf_8``. The store entries, the pixel register and the surface
data now have one gate for each lane's slice (T17).

T17's tree stage put the latest gated branch at 5.670 ns, 0.33 ns earlier than
T16's, and its sign-off run TS4 passed timing (setup +0.227 ns, hold +0.041 ns)
but failed the electrical check: the place stage's repair had taken the buffer
of ``hresetn`` out while it split the port's net, and left the port driving a
flop directly. The nets between the input ports and their buffers are now held
from the place stage on (T18). T18's sign-off run TS5 then failed the electrical
check on one net. The router's own cure of antenna violations in the antenna
stage's last detailed route had put a repeater (``buf_6``) on the net of a stack
address register after the rounds' last slew repair, and with a slew buffer
beside it an ``inv_2`` drove 270 fF with 1.9 ns of slew at ss. A first repair of
slew and load after the rounds, on global-route estimates (commit be1d703), did not
see that load and changed nothing there. The antenna stage of the top now repairs
slew and load once more on OpenRCX's parasitics of the routed stage, which sized
the driver up to ``inv_4`` and buffered one more net (T19). T19's sign-off run TS6
passed the electrical check but failed the antenna check on one net, which that
repair had rerouted after the rounds' last check (``_08249_/A1`` on met5, ratio
3,303 against 2,952), and its record on the count of excepted ends (762 against
786, within 2%). The stage now checks the nets again after that repair and gives a
gate over a limit its diodes (T20), and TS7 is T20's sign-off run.

Results
=======

=====================================  ==================  ==================
Figure                                 Release 1.0 (R1)    Release 1.1 (TS9)
=====================================  ==================  ==================
power, workload at tt                  255.7 mW            185.8 mW
power of one lane                      24.00 mW            10.15 mW
top setup, hold (sign-off)             +0.521, +0.062 ns   +0.092, +0.039 ns
lane setup, hold (sign-off)            +0.412, +0.048 ns   +0.501, +0.054 ns
insertion at ss, inside a lane         5.408, 2.906 ns     6.272, 3.047 ns
skew at ss, tt, ff                     0.686, 0.342,       0.634, 0.353,
                                       0.183 ns            0.217 ns
shift, fabric less main tree at ss     -0.920 ns           -0.055 ns
static drop at the top                 0.90%               0.63%
=====================================  ==================  ==================

The census of the final DEFs, each lane counted four times in the block (R1's
are those of T14 and L6, release 1.1's those of T22 and L8):

====================  ============  ============  ============  ============
Cells as placed       1.0 top       1.0 block     1.1 top       1.1 block
====================  ============  ============  ============  ============
logic                 8,750         52,838        6,429         49,837
flops and latches     5,453         23,037        5,453         23,041
clock tree            802           3,462         1,481         4,001
hold buffers          664           1,004         769           877
repair buffers        4,883         8,919         4,365         8,601
port and pin buffers  814           2,802         814           2,806
diodes                3,816         10,572        2,079         2,871
total                 25,182        102,634       21,390        92,034
====================  ============  ============  ============  ============

The lane went from 1,689 diodes to 198 and from 85 hold buffers to 27. The top's
logic lost the store's 1,920 enable muxes. Its clock tree grew by the gates'
own branches and by the balance buffers that pad the earlier branches to the
latest one. Most of its hold buffers (619 of 769, on 459 ends that missed) now
come from the tree stage's repair on placement estimates, which still pads ends
that meet its margin narrowly. That stage was not changed, and the ECO stage added
145. The repair buffers include the antenna
stage's ``buf_16`` cells (74 at the top, 29 in a lane).

The power after, by class (TS9 and L8)::

    Sign-off power by level, class and unit, workload at the typical corner (mW)
    
    top (its own cells and the SRAMs): 73.19 mW
      class                    cells  internal  switching  leakage    total
      SRAM macros                 12     47.87       0.17    0.114    48.16
      clock tree               1,481      7.26       4.85    0.000    12.11
      flops                    5,453      3.57       0.52    0.000     4.09
      logic                    6,311      0.76       3.28    0.000     4.04
      repair buffers           4,365      0.38       3.26    0.000     3.63
      port and pin buffers       814      0.27       0.33    0.000     0.59
      clock gates                118      0.36       0.02    0.000     0.39
      hold buffers               769      0.14       0.04    0.000     0.18
      fill                   169,063      0.00       0.00    0.000     0.00
      tap                     20,953      0.00       0.00    0.000     0.00
      diodes                   2,079     -0.00       0.00    0.000    -0.00
      unit                      total   largest classes
      u_stackN                  51.02   SRAM macros 48.16, clock tree 1.47, flops 0.79
      (level)                   18.55   clock tree 10.64, logic 3.87, repair buffers 3.63
      u_distributor              1.47   flops 1.41, clock gates 0.06
      u_sequencer                0.87   flops 0.71, clock gates 0.15
      u_reg_bridge               0.45   flops 0.45, logic 0.00
      u_mbist                    0.35   flops 0.35
      u_regs                     0.30   flops 0.19, clock gates 0.11
      u_ahb_slave                0.11   flops 0.11
    
    lpa_lane (one copy of 4): 10.15 mW
      class                    cells  internal  switching  leakage    total
      flops                    4,397      3.56       0.54    0.000     4.09
      clock tree                 630      1.24       1.84    0.000     3.08
      logic                   10,750      0.63       0.96    0.000     1.58
      repair buffers           1,059      0.10       0.55    0.000     0.65
      clock gates                102      0.34       0.07    0.000     0.41
      port and pin buffers       498      0.07       0.26    0.000     0.34
      hold buffers                27      0.00       0.00    0.000     0.00
      fill                    29,890      0.00       0.00    0.000     0.00
      tap                      5,323      0.00       0.00    0.000     0.00
      diodes                     198     -0.00       0.00    0.000    -0.00
      unit                      total   largest classes
      (level)                    5.66   clock tree 3.08, logic 1.58, repair buffers 0.65
      u_hazard                   1.54   flops 1.48, clock gates 0.06
      u_resolve                  1.25   flops 1.02, clock gates 0.23, logic 0.00
      u_ctrl                     0.95   flops 0.86, clock gates 0.09
      u_merge                    0.74   flops 0.72, clock gates 0.02, logic 0.00
    
    block (top + 4 x lpa_lane): 113.80 mW from the instance tables, before the specification's estimate for the SRAMs
      SRAM macros               48.16
      clock tree                24.42
      flops                     20.46
      logic                     10.38
      repair buffers             6.24
      clock gates                2.02
      port and pin buffers       1.94
      hold buffers               0.19
      fill                       0.00
      tap                        0.00
      diodes                    -0.00
    sign-off's power_mw: 185.80 mW, of which 72.00 mW is outside the tables (the specification's estimate for the SRAMs)

On TS7 every project check passed but the SRAM path check at ss. Stack 2's slot
0 capture flops were clocked 0.231 ns (port 0) and 0.233 ns (port 1) after the
macro's clock pins, against the specification's 0.2 ns. The ECO stage's trim moved
only the taps that come after the latest flop, and clock gating had moved the
lanes' capture flops later, so this early tap was left as the tree stage built
it. The trim now also takes a tap whose pin comes more than 0.15 ns ahead of its
capture flops, and the root may take a ``clkbuf_4`` (T21). It moved the taps of
stack 2's slot 0 and stack 1's surface macro about 0.35 ns later, and TS8, T21's
sign-off run, passed all 31 checks, with the SRAM check's worst offset 0.138 ns.
That tap, moved toward the latest flop, then set the latest sink, and the skew at
ss rose from 0.634 to 0.689 ns. A tap that is only early is now sized to come
nearest 0.05 ns past its floor (T22). Stack 2's slot 0 tap then moved 0.25 ns
instead of 0.37 ns, and TS9 passed all 31 checks with every project check: skew
0.634 ns at ss, insertion 6.272 ns, SRAM capture offsets at most 0.136 ns, setup
+0.092 ns and hold +0.039 ns.

What was run and what was not
=============================

- Sign-off of both levels on every layout named above, and the project's checks
  (flat timing, clock tree at ss, tt and ff and in shift, SRAM paths, floorplan,
  scan chains and shift, four-state reset) on TS3, TS7, TS8 and TS9.
- The power breakdown on R1, TS3 and TS9, and the cell census on the final DEFs.
- The release run R2: one ``make signoff`` with the release bars from a clean clone
  of 970f46a, which rebuilt both levels and gave TS9's and L8's figures (``release.rst``).
- The lane's tree settings only up to the tree stage; the antenna stage on the
  1.0 netlists only up to its own check.
- K1 and X1 ran sign-off's parasitics and timing checks only, on copies of R1.
- TS4 to TS6 and T15 were not carried further. No further trim of the tree on extracted
  wires than the macro taps was tried, and the top's gated branches were not
  balanced below the latest one.
