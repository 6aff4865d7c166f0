===========================================
Closing the top's layout (T2 to T10, T11)
===========================================

.. figure:: pictures/lpa_top_route.png
   :width: 100%

   The top as released in 1.1 (run R2), not as routed in these runs.

The starting point was the top as routed at 00:50 by the flow of commit
017c613, whose whole sign-off run (01:32) failed slack, electrical, equiv, rtl,
structure, crossings, lvs, levels and record. All runs below used the router at
four threads, the top netlist of run S2 and the lane's abstract of run L4. Flat
figures come from the project's checks (flat timing, clock tree, SRAM paths) on
extracted parasitics, sign-off figures from ``signoff run --only
timing,electrical`` on each run's final DEF.

Causes and fixes
================

Shift hold on the bridge's crossings (-0.70 ns at ss)
  The flow timed ``func`` alone, so the paths from the ``hclk`` tree into the
  ``clk`` tree never had hold repair with ``test_clk`` on both trees. The flow now
  reads one SDC (``constraints/lpa_top.flow.sdc``) with ``clk``, ``hclk`` and
  ``test_clk`` together and ``test_mode``, ``scan_en`` and the BIST select free,
  so every mode is repaired at once. In T4 two more causes showed. A slew repair
  after hold repair put a buffer on the ``test_clk`` wire to the clock mux, 0.25
  ns later on the main tree in test mode, and the flow's own extraction reads the
  long clock wires about 0.1 ns earlier than sign-off's. Slew and load are now
  repaired before setup and hold, and the ECO stage repairs hold to 0.15 ns on
  extracted parasitics of each corner.

SRAM address and mask pins (0.18 to 0.21 ns at ss)
  Each pin had its own 16x inverter beside it, but the inverter's input came
  from one gate that fed the three macros of a stack over about 1 mm (0.99 ns
  at the inverter's input). A buffer beside each inverter now gives it a sharp
  input. The pins reach 0.044 to 0.049 ns at ss, and 0.034 and 0.028 ns at worst
  at tt and ff, within the macro's 0.04 ns. No cell does better at ss, so the
  240 pins are listed under ``[[timing.macro_pin]]`` with these figures.

Scan hops in ``func`` and ``mbist``
  The hop from each ``hclk`` lockup latch into the ``clk`` tree was timed as a
  synchronous crossing (-4.56 ns) and now carries the bridge's bound. The hop
  from one lane into the next has half a period, since each lane's chains end on
  a lockup latch that opens on the low phase. Even with no wire the margin was
  -0.27 to +1.4 ns, so no placement closes it. A lane never reads ``scan_in``
  with ``scan_en`` at 0 (the lane's equivalence proof leaves the pins free), and
  these paths are false in the main-clock modes. Shift and capture time them.

Port buffer on ``test_clk``
  Once ``test_clk`` was a clock in the flow's SDC, the port buffering skipped it,
  and sign-off's port buffer check failed (T3). A clock buffer now drives the
  port.

Diodes and slew
  The antenna repair can put dozens of diodes on one long net. In T7, 86 diode
  pins had 1.65 ns of slew, and in T6 one macro output was 0.07 fF over its load
  limit. Each diode round is now followed by slew, load and setup repair before
  the router runs again, and the stage repeats up to three rounds with the check
  that reads the sign-off views.

Results
=======

============================================  ==================  ==================
Figure                                        Start (00:50)       T10 (05:04)
============================================  ==================  ==================
sign-off setup, func at ss                    -4.56 ns            +0.512 ns
sign-off hold, worst mode and corner          -0.70 ns (shift)    +0.067 ns
SRAM pin slew at ss, tt, ff                   0.213, 0.122,       0.049, 0.034,
                                              0.082 ns            0.028 ns
flat setup, func at ss                        -1.008 ns           +0.431 ns
flat skew at ss / ff                          0.746 / 0.23 ns     0.681 / 0.229 ns
insertion, most / inside a lane               5.40 / 2.69 ns      5.18 / 2.70 ns
SRAM read slack / capture offset (flat, ss)   0.607 / 0.094 ns    0.588 / 0.045 ns
global route overflow                         0                   0
router DRC (route, eco, antenna)              0                   0
antenna gates by the sign-off views           5                   0
============================================  ==================  ==================

Two clean runs from the floorplan (T4) gave the same DEF at every stage, the
route stage gave the same result at two threads as at four, and ``make
final-top`` at 05:36 gave the same DEFs as T10.

T11: the build that a clean checkout makes
==========================================

A CI rehearsal from a clean clone then gave another top DEF than T10. The top's
synthesis read the lane's slow view only if it already existed. The working
build had synthesized the top at 23:44 against an older lane view, and a clean
build synthesizes it before the lane is laid out, without any. Synthesis now
takes the routed lane's view as an input and stops without it, so both builds
give one netlist.

On that netlist the route stage's second global route, after hold repair, came
out one track over the met1 reserve on one gcell edge at the north-east corner
of stack 2's top macro, where its read data turn towards lane 2 (the router
reported free tracks left). The route is now redone once with half the met1
reserve when that happens. A retry first failed on its own report, which held
the markers of the earlier route (GRT-1279). The flow now removes the old
markers ahead of every global route. T11 (``make final-top``, 06:14 to 06:28)
then routed with no overflow, no router DRC in any stage and no antenna gate.
Its whole sign-off is run TS1.

Weaknesses
==========

- The skew margin is thin. The same tree design gave 0.658, 0.679, 0.725,
  0.668, 0.695 and 0.681 ns at ss across T3 to T10. The leaf trees agree within
  73 ps. The spread comes from the padding of the taps, which stops within about
  0.15 ns of its target, and from the routing of the east spine. T7 missed the
  0.7 ns limit.
- T10's global route has no overflow, but two gcell edges are exactly full (at
  the south-west corner of stack 2's bottom macro, and in the north band over
  lane 3), so a different input can still overflow by a track.
- The ECO stage adds about 1,200 hold buffers, and the antenna stage about 2,300
  diodes.
- The flow's own clock report reads the top flops 0.1 to 0.2 ns earlier than the
  flat check, because the router's estimate of the clock trunks depends on how
  many corners a session holds. The flat check is the one that counts.
