=================================================
Release 1.3.1: STATUS.DROPPED in metal alone
=================================================

Release 1.3.1 adds STATUS bit 12, DROPPED (interface specification, section Drop
flag), to release 1.3's routed top without a new cell. The register is the reset
flop of a spare cluster and its logic is made of spare gates of three clusters,
rewired in met1 to met3. The runs below are E28 to E35 of the ECO stage
(``flow/eco/``), ES11, the sign-off of the ECO'd top, and the release run R7.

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
through the cluster's BUF_4.

Final edit list
===============

The list of E35, as ``build/lpa_top_eco/pnr/edits.tsv`` gives it. Every input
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
spare09_aoi21_0     A1    spare09_tie_lo               net981 (drop 2)
spare09_aoi21_0     A2    spare09_tie_lo               net981
spare09_aoi21_0     B1    spare09_tie_lo               net981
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

The goal ``nets_rerouted`` of ``signoff/lpa_top_eco.toml`` is 22, counted from the
list above before the route:

- 11 new nets, the outputs of the 11 gates that the list takes up.
- 6 tapped nets, which keep every wire and gain a branch from their driver pin to
  their new pins: the four drop pulses, the inverted clear and the STATUS select.
  Five of them run on met4 over the stacks, so rerouting them within met1 to met3
  was never an option.
- 5 nets rerouted whole: the three clusters' tie nets, which lose 21 pins between
  them, the flop's output net, which gains two, and ``antenna_buffer_net9566``,
  which moves from the load mux's A2 to the OR2's A. None had wiring above met3.

``flow/eco/changes.py`` compares the final DEF with release 1.3's and found
exactly these 22 nets changed, no cell added, removed, moved or given another
master, and changed shapes on mcon, met1, met2, met3, via and via2 alone (75,
278, 296, 44, 278 and 64 shapes added or removed).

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
check with sign-off's views found no gate over a limit. This is the final list.
No spare lies within reach of ``net981``'s repeater, so the branch could not be
split by a buffer, as the plan asks for a long net.

