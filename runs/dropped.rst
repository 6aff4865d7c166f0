=================================================
Release 1.3.1: STATUS.DROPPED in metal alone
=================================================

Release 1.3.1 adds STATUS bit 12, DROPPED (interface specification, section Drop
flag), to release 1.3's routed top without a new cell. The register is the reset
flop of a spare cluster and its logic is made of spare gates of three clusters,
rewired in met1 to met3. The runs below are E28 to E36 of the ECO stage
(``flow/eco/``), ES11 and ES12, the sign-offs of the ECO'd top, and the release
run R7.

Start
=====

The stage checks the rebuilt base against release 1.3's release run R6 before it
reads anything: the SHA-256 of the final DEF and GDS of both levels are
committed in ``eco/release_1.3.sha256``. In this session's build all four
matched (``95adeba6d54b`` top DEF, ``c18b5d103cf0`` top GDS, ``c82efa4cc70b``
lane DEF, ``d8152204a95b`` lane GDS). ``make eco-base-selftest`` moves one spare
flop by 10 mm in a copy of the top's DEF and sees the check stop::

    base: build/lpa_top/pnr/final.def is 035b5eb28377, release 1.3 has 95adeba6d54b

Taps and spares
===============

``plan.py`` finds every net by query. The drop pulses are the outputs of the
registers ``u_regs.drop[0..3]``, followed through their repeaters to the last
net of true polarity, which runs north to the counters. The clear pulse and the
STATUS select have no names in the netlist, so the script simulates the gates
around the bridge's registers (``reg_addr``, ``reg_write``, ``reg_access``,
``reg_wdata``) on 48 rounds of 64 random vectors, with the address drawn to hit
the decoded word half the time, and keeps the nets equal to the decode or its
complement. It took ``_02303_`` (an OR2 giving the complement of the clear) and
``net6047`` (the buffered STATUS select that gates the phase, idle and BIST bits)
as those nearest the register. The read data register's load mux
(``_10579_``, an A22O) takes its data on A2, the one input that is neither the
register's own output nor a copy of ``reg_access``. The proof of the patched
netlist settles whether the choice is right. It was proved equal to the patched
RTL for every edit list below (``equiv-route-top-eco`` on ``patched.def``, under
10 s each).

The clusters are those on ``clk`` nearest the drop taps (spare09), the decode
(spare11, whose reset flop becomes the register) and the read data register
(spare14). A new net that spans more than 300 um between clusters is driven
through the cluster's BUF_4. The drop tap whose repeater stands more than 300 um
from spare09 is split by the BUF_4 of the cluster nearest that repeater
(spare08), see E36.

Final edit list
===============

The list of E36, as ``build/lpa_top_eco/pnr/edits.tsv`` gives it, 35 pin moves on 13 spares. Every input
pin that leaves a tie net is listed with its cluster's tie net as the old net. A
dash is an open output.

==================  ====  ===========================  ===========================
Cell                Pin   Old net                      New net
==================  ====  ===========================  ===========================
spare09_nor2_1      A     spare09_tie_lo               net5508 (drop 1)
spare09_nor2_1      B     spare09_tie_lo               net8503 (drop 0)
spare09_nor2_1      Y     \-                           eco_drops_pair_n
spare09_inv_1       A     spare09_tie_lo               net985 (drop 3)
spare09_inv_1       Y     \-                           eco_drops_third_n
spare08_buf_0       A     spare08_tie_lo               net981 (drop 2)
spare08_buf_0       X     \-                           eco_drop_far_buffered
spare09_aoi21_0     A1    spare09_tie_lo               eco_drop_far_buffered
spare09_aoi21_0     A2    spare09_tie_lo               eco_drop_far_buffered
spare09_aoi21_0     B1    spare09_tie_lo               eco_drop_far_buffered
spare09_aoi21_0     Y     \-                           eco_drops_far_n
spare09_and2_0      A     spare09_tie_lo               eco_drops_third_n
spare09_and2_0      B     spare09_tie_lo               eco_drops_far_n
spare09_and2_0      X     \-                           eco_drops_other_n
spare09_nand2_0     A     spare09_tie_lo               eco_drops_pair_n
spare09_nand2_0     B     spare09_tie_lo               eco_drops_other_n
spare09_nand2_0     Y     \-                           eco_drop_any
spare09_buf_0       A     spare09_tie_lo               eco_drop_any
spare09_buf_0       X     \-                           eco_drop_any_buffered
spare11_oai21_0     A1    spare11_tie_lo               scan_spare11_flop_reset_q
spare11_oai21_0     A2    spare11_tie_lo               eco_drop_any_buffered
spare11_oai21_0     B1    spare11_tie_lo               _02303_ (not clear)
spare11_oai21_0     Y     \-                           eco_dropped_next_n
spare11_inv_0       A     spare11_tie_lo               eco_dropped_next_n
spare11_inv_0       Y     \-                           eco_dropped_next
spare11_flop_reset  D     spare11_tie_lo               eco_dropped_next
spare11_and2_0      A     spare11_tie_lo               scan_spare11_flop_reset_q
spare11_and2_0      B     spare11_tie_lo               net6047 (STATUS select)
spare11_and2_0      X     \-                           eco_dropped_read
spare11_buf_0       A     spare11_tie_lo               eco_dropped_read
spare11_buf_0       X     \-                           eco_dropped_read_buffered
spare14_or2_0       A     spare14_tie_lo               antenna_buffer_net9566
spare14_or2_0       B     spare14_tie_lo               eco_dropped_read_buffered
spare14_or2_0       X     \-                           eco_read_data_12
_10579_             A2    antenna_buffer_net9566       eco_read_data_12
==================  ====  ===========================  ===========================

The flop's output net keeps its scan load (the next flop's SCD) and gains the
two gates that read the flag. Its clock pin stays on its ungated leaf of
``clk`` and its reset pin on the core reset tree, so only D and Q changed.

Nets rerouted
=============

The goal ``nets_rerouted`` of ``signoff/lpa_top_eco.toml`` is 24, counted from the
list above before the route:

- 12 new nets, the outputs of the 12 gates that the list takes up.
- 6 tapped nets, which keep every wire and gain a branch from their driver pin to
  their new pins: the four drop pulses, the inverted clear and the STATUS select.
  Five of them run on met4 over the stacks, so rerouting them within met1 to met3
  was never an option.
- 6 nets rerouted whole: the four clusters' tie nets, which lose 22 pins between
  them, the flop's output net, which gains two, and ``antenna_buffer_net9566``,
  which moves from the load mux's A2 to the OR2's A. None had wiring above met3.

``flow/eco/changes.py`` compares the final DEF with release 1.3's. On E36 it
found exactly these 24 nets changed, no cell added, removed, moved or given
another master, and changed shapes on mcon, met1, met2, met3, via and via2 alone
(80, 305, 305, 58, 279 and 72 shapes added or removed).

Runs
====

E28 to E35 are held routes of the changed nets on release 1.3's top, each from
the patched DEF of its edit list. The first ones ran with eight threads by hand,
E35 through make with four.

E28: the clock keep-out at one spacing, and no count of violations but the
report's. The route of the changed nets came down to one short, between the
input B and the output Y of ``spare09_nor2_0``. The second call of the router
then reported 1,029 violations, nearly all between held wires and the keep-out:
the tree's wires have a rule of double spacing, and the keep-out stood one
spacing away. The keep-out moved to two spacings from a clock wire and a pitch
and a spacing from any other held wire, and stays 3 um away from the cells of
the routed pins. The script now counts only violations that touch a routed
net, leaving out those between a tapped net's held via and its branch on the
driver pin that they share, which are one net once spliced.

E29 and E30: the same short at ``spare09_nor2_0`` with its inputs swapped and
then with the two NOR2s swapped. Each time it sat under the NOR2 at the same
place: a column of held met2 wires (``net1631``, ``u_mbist.running``) over the
cell leaves its three pins no way out. That cell was dropped from the list.

E31: the second pair of pulses through an OR2 and an inverter. The route closed,
but the router's antenna cure added two diodes and two load gates on
``net981``, so the script stopped on a changed cell count. ``net981``'s
repeater stands at (2282, 1227) um, beyond the stacks, and its branch went round
them on met1 to met3, some 1.5 mm. From E32 the held route cures antennas with
bridges alone (a hook of the router, ``tools/pnr_held_route.tcl``).

E32: routed clean with no cell added. The antenna check with sign-off's views
failed one gate::

    spare09_or2_0 A 12244.89 3134.60

E33 and E34: branches from the load pin of each tapped net nearest its spares,
A21O inputs such as ``_09772_/A2`` and ``_09794_/A2`` in E33, and for
``net981`` alone ``_09712_/B1`` (an O41AI) in E34. The router found no access
point to them (DRT-0073), since the held via already on a small input pin
leaves no second way in. Branches start at the driver pin again.

E35: ``net981`` enters through the cluster's AOI21 with all three inputs on it,
an inverter whose gate area (0.7425 um2) is six times an OR2 input's (0.126
um2). The route closed in its first call, no cell was added, and the antenna
check with sign-off's views found no gate over a limit. The branch was left
whole, since the nearest cluster to ``net981``'s repeater, spare08, stands some
370 um from it.

ES11, sign-off of E35's top, passed 28 checks and failed four::

    FAIL  frozen       11 of 12 items passed, 362 s
            fail layer/li1: 22 changes: _02303_ (L1M1_PR new at 2789.67 1554.31), ...
    FAIL  electrical   29 of 37 items passed, 439 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst spare09_aoi21_0/A2 1.693 ns (at most 1.5), ...
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer980/Y 515.4 fF (at most 501.7)
    FAIL  levels       0 of 1 items passed, 0 s
            fail lpa_lane: build/signoff/lpa_lane/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lpa_top_eco: run once with --record, and commit it

The slew and load misses are the unbuffered 1.5 mm branch of ``net981``: its
repeater (an INV_6) drives the old net and the branch, and the AOI21 sees the
slow edge at its three inputs. The frozen check files each new mcon via
(L1M1_PR) on a cell pin under li1. Every pin that a change in metal reaches needs
such a via, and its li1 landing lies on the cell's own li1 pin. The project's
mask comparison (``flow/eco/mask_diff.py``) merged each layer of both GDS files
and found only mcon, met1, via, met2, via2 and met3 different, li1 and every
base layer the same, so ``[frozen]`` excepts the changed nets with that reason.
The lane's run on this machine was L13, which failed only its record of
release 1.1's figures, and the release run signs off the lane first. The record
rows were then added from ES11's figures.

E36: ``net981``'s branch now ends at spare08's BUF_4, whose output carries the
pulse on to the AOI21 (``eco_drop_far_buffered``). The list has 35 pin moves on
13 spares and 24 changed nets. The route closed in its first call, no cell was
added, the antenna check with sign-off's views found no gate over a limit, and
the mask comparison found only the six allowed layers changed. This is the
final list.

===========  ======  ===============  ==============
GDS layer    Mask    Pieces changed   Area (um2)
===========  ======  ===============  ==============
67/44        mcon    42               1.115
68/20        met1    175              257.008
68/44        via     267              5.991
69/20        met2    179              250.253
69/44        via2    72               2.880
70/20        met3    36               343.935
every other  \-      0                0
===========  ======  ===============  ==============


ES12, sign-off of E36's top, passed 30 checks, with frozen, goals, electrical,
antenna, routing, DRC and LVS among them, and failed only ``levels``, on the
lane's run L13 of this machine, which had failed its record of release 1.1's
figures. The goals, as the run gave them::

    goals cells_added 0 (at most 0)
    goals cells_removed 0 (at most 0)
    goals cells_moved 0 (at most 0)
    goals cells_resized 0 (at most 0)
    goals nets_rerouted 24 (at most 24)
    frozen layer/li1 0 changes
    frozen listed 0 frozen.except names that match no change

Tests
=====

The testbench change (``eco/tb.patch``) was written from the interface
specification without the RTL patch. The sign-off command takes at most 12 bench
runs and the design file already had 12, so the new cases went into existing
runs. The bench keeps its own model of DROPS0..3, the lowest and highest value
that each count can have, and a bus monitor judges every STATUS read of every
run against it (DROPPED must be 1 or 0 wherever the model settles it).

=============================================  ===================================
Case                                           Run
=============================================  ===================================
a drop of each lane in turn, with DROPS        ``ahb``
a DROP_CLEAR against a drop in the same cycle  ``ahb``, 12 tiles, 6 cleared and 6
                                               counted
``rst_n`` alone in mid-traffic, flag set, a    ``reset_main``, ``reset_both``
STATUS read in the first cycle after it
``hresetn`` alone, flag set                    ``reset_bus``
BIST run and INIT, flag set                    ``bist``
the next tile dropping before STATUS is read   ``tile_drops``, 8 pairs of tiles
after ``pix_last`` (MF-1)
every STATUS read under load                   ``workload``, ``stalls``,
                                               ``tile_drops_saturate``
=============================================  ===================================

Release 1.3's RTL failed 10 of the 12 runs. Thirteen wrong variants of
``lpa_regs``, each failed by at least one run, covered a flag set by a drop in
the clear cycle, cleared or set by ``hresetn``, not reset or reset to 1 by
``rst_n``, cleared by BIST, INIT, a drain start or nothing, blind to lane 3, set
by writes to read-only words, and two faults of the counters and the slave. On
the patched design the sign-off command's bench, coverage and mutants passed
(ES12): lines 99.3%, branches 99.1%, mutants 28 of 30 and 19 of 20. The
surviving mutants are release 1.3's: each removes the reset of a flop
(``reg_access``, ``end_pending``, ``lane_surf_write``) that is loaded every
cycle from registers that are themselves in reset, so no legal reset shows it.
A flag that lags the counters by one ``clk`` cycle would pass, since two AHB-Lite
reads cannot sample the same ``clk`` cycle.

Before and after
================

Release 1.3's figures are TS10's and its checks', release 1.3.1's ES12's and
its checks' (``make checks-eco eco-paths``, run on ES12's netlists and
parasitics).

=============================================  ==============  ==============
Figure                                         Release 1.3     Release 1.3.1
=============================================  ==============  ==============
setup, every mode at ss (ns)                   +0.523          +0.526
hold, every mode at ff (ns)                    +0.052          +0.052
hold in ``shift`` at ss (ns)                   +0.310          +0.305
flat ``func`` setup at ss, hold at ff (ns)     +0.552, +0.025  +0.552, +0.025
into ``spare11_flop_reset/D``, setup at ss     none            +2.446, +0.369
and hold at ff (ns)
``spare11_flop_reset`` to                      none            +5.808, +0.743
``u_reg_bridge.read_data[12]``, setup at ss
and hold at ff (ns)
``clk`` earliest and latest sink at ss (ns)    5.716, 6.445    5.717, 6.448
``clk`` skew at ss, tt, ff (ns)                0.695, 0.368,   0.696, 0.368,
                                               0.230           0.230
power at tt on the workload (mW)               189.7           189.6
static drop, ``VPWR`` (percent)                0.646           0.646
SRAM read slack at ss (ns)                     0.684           0.685
cells added, removed, moved, resized           \-              0, 0, 0, 0
nets changed                                   \-              24
=============================================  ==============  ==============

Setup and hold by mode and corner, TS10 (release 1.3, as R6 gave them) and ES12
(release 1.3.1), in ns:

=============  ==============  ==================  ==================
Mode           Corner          Setup 1.3, 1.3.1    Hold 1.3, 1.3.1
=============  ==============  ==================  ==================
``func``       ss_100C_1v60    +0.523, +0.526      +0.358, +0.358
``func``       tt_025C_1v80    +2.324, +2.325      +0.106, +0.106
``func``       ff_n40C_1v95    +3.079, +3.080      +0.052, +0.052
``mbist``      ss_100C_1v60    +0.523, +0.526      +0.358, +0.358
``mbist``      tt_025C_1v80    +2.324, +2.325      +0.106, +0.106
``mbist``      ff_n40C_1v95    +3.079, +3.080      +0.052, +0.052
``shift``      ss_100C_1v60    +13.236, +13.237    +0.310, +0.305
``shift``      tt_025C_1v80    +16.227, +16.227    +0.106, +0.106
``shift``      ff_n40C_1v95    +17.452, +17.453    +0.052, +0.052
``capture``    ss_100C_1v60    +13.236, +13.237    +0.310, +0.305
``capture``    tt_025C_1v80    +16.227, +16.227    +0.106, +0.106
``capture``    ff_n40C_1v95    +17.452, +17.453    +0.052, +0.052
=============  ==============  ==================  ==================

The worst setup path (lane 3's scan output into a palette register's scan
input) and the worst hold path are release 1.3's. The new paths have ample
margin: the setup into the flag starts at ``u_regs.drop[2]`` in the south band
and crosses the die through spare08's buffer. The clock tree did not change, but
every sink's arrival moved by 1 to 3 ps in the new extraction, and the latest
sink (``u_stack3.u_mem_surf``'s ``clk1``) by 3 ps, so the skew at ss rose from
0.695 to 0.696 ns. The keep-out beside the clock wires on met2 and met3 held the
new wires off those tracks except within 3 um of their pins' cells.

Each of the ECO's own checks was seen to fail on a bad input:

- ``make eco-base-selftest``: a start DEF with one spare flop moved stops the
  stage (see Start).
- ``make floorplan-spares-eco-selftest``: the first spare gate input of the edit
  list put back on its tie net gives
  ``FAIL spare gate inputs: spare09_nor2_1 A of a used spare on spare09_tie_lo``.
- ``make eco-masks-selftest``: release 1.3's GDS with one 2 x 2 um met4 box
  added gives ``71/20  CHANGED  1 pieces  4.000 um2``.
- The new-path check, on an edit list without the register's row, gives
  ``FAIL the edit list names no spare register or no read data pin``.

Not checked
===========

- The held route kept the changed nets off the tracks beside clock wires only on
  met2 and met3 and away from their pins, and the coupling that remains was
  judged by the clock check's arrivals, not measured net by net.
- The tapped nets' branches join their old wiring at the driver's pin. LVS and the
  sign-off's routing check pass on that, and the mask comparison shows no
  li1 change, but no check looks at the pin's current density with two vias on it.
- Two of the ECO's self-tests (the spare and mask ones) plant one fault each, and
  the new-path check's self-test only a missing register.
