=========================
Estoril-LPA design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in it
and were given only the statement of work and the plan. They worked concrete
cases through it step by step, recomputed its budgets and reported only faults
that they could show, each with its failing case, and the plan was fixed for every
finding below.

The DR rows come from that review. The SR rows come from a second review of the
same kind, of the decisions taken after it. The CR rows come from a reading of
the signed-off layouts of runs L4 and TS1 and their records, before the block was
closed. The GR rows come from a review of the change of release 1.1 (clock gating
of nearly every register and the lane's share of the clock insertion) by a
reviewer who had no part in it and was given the statement of work, the plan
before and after, and the RTL's changes. It found no functional fault in the
enables, which it traced cycle by cycle through the merge loop, clear and drain
items, every resolve width, the queues, the store, reset, MBIST and INIT. The
ER rows come from a review of release 1.2's change, the tile drop registers added
to the routed top as an ECO, by a reviewer who had no part in it and was given
the statement of work, the plan's section on the change, and the interface
specification and RTL of release 1.1 for its claims. The SP rows come from a
review of the plan for release 1.3, the next base with spare cells, by a
reviewer who had no part in it and read the statement of work, the whole plan
and the project's RTL, flow and checks for its claims. It recomputed the
cluster area from the kit's LEF and found no failing case in the outlines or
the chain balance. The MF rows come from a review of the plan for
release 1.3.1, STATUS.DROPPED made from spare cells in metal alone, by a
reviewer who had no part in it and read the statement of work and the whole
plan, and worked cases through the register's function, the resets and modes,
the frozen base and the budgets. The FO rows come from a review of release 1.4,
the base at the outlines and lane pins delivered at RTL freeze with
STATUS.DROPPED in its RTL, by a reviewer who had no part in it. The reviewer read
the statement of work, the plan, the project's RTL, flow and checks, and the
first layouts of the new base (L14 and the top's first run), and recomputed the
lane's utilization, the read data wires from each macro to its lane's pins, the
channels and the pins on each edge. It found no fault in the lane's layout or
in the top's routing, timing or power, and named
the clock skew at the narrower top as a risk to measure, which the clock tree
check on TS13 did (0.601 ns at ss). From release 1.3 the ER rows' function is part of the base;
ER-2 and ER-3 concerned the ECO stage of releases 1.2 and 1.2.1, which builds
from their commits. A row marked open is listed among the pending items.

=====  ==============================================  ========  ==========================================  ==============================
ID     Failing case                                    Severity  Fix, or reason for none                     Covered by
=====  ==============================================  ========  ==========================================  ==============================
DR-1   The tile end went straight to the sequencer.    high      A tile-end marker goes through every lane   testbench run test=tileend
       With fragments for quad 0 still queued, the               queue. A lane is done when its marker has
       drain freed quad 0 and the fragments were then            issued and its last write has landed, and
       written into the freed slots against the next             all four lanes drain together once all are
       surface, losing light in about one tile in                done.
       eight.
DR-2   Discarding fully occluded fragments broke the   medium    Occlusion only clears mask bits and every   testbench run test=occlude
       merge rules. A hidden class-2 fragment added              fragment went through the merge. SR-3 has
       nothing to a class-2 slot, and a hidden                   since reversed this for fragments with an
       class-7 fragment against two full slots was               empty mask, so drops are now counted only
       not counted as a drop.                                    for fragments that still cover a sample.
DR-3   An output queue of L entries (L the drain       medium    The drain issues against credits, and the   testbench runs test=workload
       latency, say 5) overflows by two quads when               output queue holds DRAIN_LATENCY + 1 + s    (drain_cycles 256) and
       pix_ready falls and the stop takes a cycle.               entries, 11 with s = 2.                     test=stalls
       Issuing against L credits slows the drain to
       308 cycles.
DR-4   Lane queues of 8 entries, with occupancy seen   medium    The lane queue is 24 deep and frag_room     testbench run test=workload
       a cycle late, block about 5% of beats at                  needs 12 free entries, derived from the     (fragments_per_kcycle 2000)
       uniform traffic, about 1.90 fragments a cycle.            ready loop.
DR-5   The macro has pins on its north, south and      high      Stacks are R0 west of their lane and MY     the floorplan check of
       west edges, and the first floorplan had                   east of it, with 90 um channels between     orientation and channels, and
       channels only between macros. The clock also              macros, 40 um edge and 60 um middle         the first global route's
       reaches 24 macro pins, not 12.                            channels, and a die of about 3,640 x 1,645  congestion map (runs P1 and R1)
                                                                 um. Insertion and skew cover all 24 pins.
DR-6   A mux2_4 at a 6.9 fF macro pin gives 0.065 to   medium    An inv_16 drives each pin, behind an        sign-off electrical check at
       0.093 ns at ss against the 0.04 ns limit, so              inverting mux. A pin that still misses is   the top, and the SRAM path
       all 240 addr0, addr1 and wmask0 pins fail.                listed with its measured slew.              script's slew report: 0.044 to 0.049 ns at ss, within 0.04 ns at tt and ff, all 240 listed (run TS1)
DR-7   Output delays counted from the clk pin, with    medium    Port budgets count from the mean clock      early sign-off run, and the
       port registers clocked at 6.1 ns, make                    arrival at the port registers in every      sign-off sdc and slack checks
       pix_data miss by 1.74 ns and surf_ready by                constraint file.                            in func and mbist, which pass (run TS1)
       2.74 ns.
DR-8   rst_n alone after a write left the hclk half's  high      Each bridge half is reset by both resets,   testbench runs test=reset_main, test=reset_bus and test=reset_both
       request toggle set, so the write (a BIST                  the held address and data have no reset,
       start, say) was performed again. With a level             accesses get ERROR until both halves are
       handshake, hresetn alone could write a zero or            idle, and each reset has a minimum length.
       changing value to a changing address.
DR-9   A BIST start during a drain at quad 100         medium    A start is taken only at idle and stays     testbench run test=bist
       overwrote quads 100 to 255 and the partial                pending otherwise, tightened by SR-1.
       surface. pix_last never came, and the surface
       source's next beats were taken as a new
       surface.
DR-10  func fixed the BIST select at 0 and mbist at    medium    mbist leaves the select free, and the       sign-off run in mode mbist,
       1, so its arcs through about 55 muxes a                   select rises one cycle before the first     and testbench run test=bist
       wrapper were never timed. A late select loses             operation.                                  (mbist_cycles, every macro
       the first write and a good macro fails.                                                               passing)
DR-11  The macro has a typical Liberty only, and ss    high      The macro arcs are derated late at ss and   the SRAM path script on the
       cells are about 1.95 times slower, so the read            early at ff, SRAM figures are marked as     routed top, flat across both
       looks about 0.46 ns better than it is. No arc             estimates, and read capture flops are       levels: read slack 0.800 ns, offsets at most 0.062 ns (run TS1)
       covers dout1 going invalid, so a capture flop             clocked at most 0.2 ns after clk1.
       clocked 0.7 ns late at ff captures bad data
       with hold reported clean.
DR-12  Fragments to one pixel at issue distance 5 put  medium    The lane holds csb1 high in that cycle.     testbench assertion on the
       a port 0 write and a port 1 read of one word                                                          macro pins, and testbench run
       at one edge, which the macro leaves undefined.                                                        test=merge (distances 1 to 10)
DR-13  In shift the hclk tree (about 0.45 ns at ff)    medium    Each chain keeps its hclk flops together,   sign-off slack check in mode
       and the clk tree (at least 1.6 ns) are far                with a lockup latch at the hop between the  shift at ff, and the scan
       apart, and a hop from an hclk flop to a clk               trees.                                      shift simulation through every
       flop misses hold by about 0.9 ns.                                                                     chain, which passes; shift slack passes at the lane (L4) and the top (TS1)
SR-1   A BIST start taken after pix_last could         high      A tile is open from its first accepted      testbench run test=bist
       destroy the next tile's surface, whose beats              surface beat until its pix_last, and a
       were accepted before pix_last.                            start is taken only when no tile is open.
SR-2   A scan capture cycle clocks both unbalanced     medium    A capture mode is added and timed at every  sign-off slack check in mode
       trees, and no mode timed it.                              corner. The hclk tree is delayed to the     capture, which passes, and flat
                                                                 clk tree's mean, and the flow repairs hold  capture hold +0.063 ns at ff
                                                                 with test_clk on both trees.                (run TS1)
SR-3   A completely hidden light brightened a visible  medium    A fragment whose mask is empty after        testbench run test=occlude
       light of the same class, because its intensity            occlusion is discarded, which supersedes
       was merged.                                               DR-2's rule for that case.
SR-4   The read-data hold rule named only clk1, so     medium    The rule applies per port at each corner:   the SRAM path script at ss and ff: worst offset 0.062 ns (run TS1)
       the port 0 captures for BIST were unprotected.            port 0 capture flops within 0.2 ns after
                                                                 clk0, port 1 within 0.2 ns after clk1.
CR-1   The tree that gave 0.704 ns of skew at ss in    high      The gates behind a tap are balanced one by  the project's clock tree check
       TS1 gave 0.658 to 0.725 ns across builds, so              one, and the last delay buffer of each      on the sign-off run's
       it landed on either side of the 0.7 ns limit.             branch is sized to its gap.                 parasitics: 0.686 ns at ss
       The gates of one tap drive trees whose                                                                (TS2), 0.507 to 0.618 ns on
       arrivals spread by 0.6 ns.                                                                            three builds
CR-2   One reset synchronizer output reached the       medium    A retiming flop for the control logic and   sign-off slack in every mode
       control logic and all four lanes across 3.3 mm            for each lane and its stack, all released   (TS2), and testbench runs
       in one cycle: +19 ps at ss, and -0.010 ns in              on the same edge, so the domain leaves      test=reset_main, reset_bus and
       the flow's own timing.                                    reset one edge later.                       reset_both at the minimum
                                                                                                             lengths
CR-3   The routed lane filled 67.9% of its rows        medium    Utilization is defined on the routed lane   floorplan check on the lane's
       against 60%, and the check allowed 6 points.              and held to 1.5 points, and the outline is  final DEF: 60.0% (L6), and a
                                                                 sized with the growth measured in L4.       FAIL at 67.9% on L4's
CR-4   The pins of both levels came from the pin       medium    Committed pin plans, placed by query and    floorplan check (pin plan) and
       placer, so the delivered order moved with the             compared pin by pin.                        its self-test on a moved pin
       netlist.
CR-5   Two mutants changed only INIT's length, which   medium    The interface specification gives the       testbench reset runs and make
       no document fixed, and three lost resets had              count (270 edges), and the testbench        init-bad; the mutant record
       only an argument for surviving.                           checks it after every release.              (run B3)
CR-6   The size was given only as synthesized cells.   low       Cells are counted as placed from the        scripts/cell_census.py on the
                                                                 routed DEFs, by class.                      final DEFs (T13, L6)
CR-7   The top carried 1,738 hold buffers and 6,897    low       Hold repair in the ECO stage pads only the  census of T13: 664 hold
       diodes, most of them on ends and nets that                ends that miss its margin, and the route    buffers and 3,816 diodes
       needed none.                                              stage's diodes use a ratio margin of 10,
                                                                 not 75.
GR-1   The lanes' later registers move the top's       medium    The plan states that the common arrival,    the project's clock tree check
       balanced arrival, and with it the clock                   and with it the reference of every port     on run TS9; the integration
       reference of every port budget, by about                  budget, moves, and the integration notes    notes' clock figures
       0.2 ns, and the notes still gave 1.0's figure.            give the new figures by corner.
GR-2   The top's 3.5 ns share cannot hold its macro    low       The top's share is defined from ``clk`` to  the clock tree check (6.8 ns
       taps, which follow the lanes' registers                   the lane pins; top flops and macro pins     and the lane share) on TS9
       (about 5.47 ns).                                          are bounded by 6.8 ns, the skew limit and
                                                                 the capture rules.
GR-3   At one or two resolve channels the lane's       low       The interface specification says that each  none: the locked testbench runs
       ``pix_data`` mixes two pixels while not                   channel holds its last result, which at     at three channels
       valid, which the interface specification                  three channels is the last pixel.
       denied.
GR-4   The tightest gate enables come from ports       low       The specification names them (the surface   sign-off's slack check, which
       after their budgets, with the gate clocked                gates first) and the lane's share covers    times every gate's enable, in
       ahead of its flops, and the plan named the                the gate's lead for ``frag_write`` and      every mode and corner (TS9, L8)
       wrong ones.                                               ``pal_write``.
GR-5   The scan section gave the lane's tree as        low       The figure is now 1.1 to 3.1 ns.            the clock tree check on TS9
       1 to 2.5 ns.
ER-1   Tile N+1's surface is in before tile N's        high      A 16-bit tile number, stepped at every      testbench run test=tile_drops
       ``pix_last`` (cycle P), and its only fragment             drain start and cleared by ``rst_n``, is    of the patched bench: a short
       beat is a ``frag_last`` with ``frag_keep`` 00.            copied with the counts and read in bits     tile right after a long one,
       The drain starts at P+12, about 115 ns after              31:16 of each TILE_DROPS register.          the four registers read across
       ``pix_last``, while one AHB-Lite read takes at                                                        the copy, each pair checked
       least 100 ns, so four reads could mix tiles N                                                         against the model
       and N+1 with nothing to tell which.
ER-2   Release 1.1 meets hold by +0.039 ns at ff       medium    The ECO stage repairs hold to the routed    the sign-off run of the ECO'd
       after 769 hold buffers. Some 144 new flops on             stage's margin at ff, and slew, load and    top, with the frozen figures
       short paths and their chain hops add ends of              antennas on the changed nets, and the       beside their targets
       the same kind, and the rerouted nets fall                 cells-added target allows for that
       under the slew and antenna rules, so an ECO               repair.
       that only places and routes fails, and so does
       a target of the patch's size alone.
ER-3   The new registers reach the bus only through    low       The old multiplexer stays, and a decoded    the frozen check of the ECO
       the bridge's read data, whose fan-in cone is              TILE_DROPS term is ORed into the read       configuration, with cells
       the whole read multiplexer. Copying that cone             data, which the old multiplexer already     removed at none
       leaves the old multiplexer without loads, and             holds at 0 for 0x020 to 0x02C.
       removing it fails the frozen placement check.
ER-4   The plan's list of checks to run again left     low       Both run on the ECO'd top with the others.  ``make signoff`` of the release
       out the four-state reset check, with some 144
       more reset flops, and the floorplan check of
       the placed top.
SP-1   The commonest register at both levels has no    medium    Each cluster has one flop without reset     the floorplan check's spare
       reset, so every spare flop would have been                (sdfxtp_1) and one with an asynchronous     figures by type and reset
       one. A fix that adds a valid bit beside flops             reset (sdfrtp_1) on its domain's reset      (release run R6)
       reset by rst_n could only clear it through its            net.
       data input at the next edge, against the
       asynchronous reset, and its equivalence check
       against the patched RTL would fail.
SP-2   No spare flop served hclk. A register added in  medium    Two of the top's clusters stand beside the  the scan check and shift
       the AHB-Lite slave or the bridge's fabric half            AHB-Lite slave and the bridge's fabric      simulation through every
       would make an unlisted crossing on the main               half, with their flops on the hclk tree     chain, and the floorplan
       tree, or break the chains' lockup rule on the             and in the hclk pieces of the chains.       check's spare figures by clock
       fabric tree.                                                                                          (R6)
SP-3   Every lane output is in use and the lane's      low       None in release 1.3, because the pin order  none; a documented limit
       pins are as delivered, so a fix that needs a              was delivered at RTL freeze. The
       new signal between a lane and the top cannot              specification and the integration notes
       be made in metal.                                         say that a metal-only fix stays within one
                                                                 level's pins.
SP-4   The held-route session, pin access model and    low       The whole ECO stage leaves the main branch  CI and make signoff on the
       splice are called only by the ECO stage on                and builds from the release 1.2.1 commit.   main branch (R6), which no
       release 1.1's database, so they would be dead             The next metal-only change brings the held  longer name the ECO stage
       on the main branch, and the pin access model              route back in a form that never moves a
       moves placed cells, which a metal-only change             placed cell.
       may not do.
SP-5   The requirements ask that every cell serve the  low       The specification gives the spares' reason  the floorplan check's spare
       function, and about 1,300 spare cells would               (fixes in metal under the ECO rules),       figures and the README's cell
       serve none with no reason given.                          count and mix, and cells are counted with   row
                                                                 and without them.
MF-1   Tile k drains with no drop and the next tile's  high      DROPPED is a summary of every drop since    the patched bench's tile_drops
       FRAGMENT phase starts at once. Under overload             the last clear or reset, with no tile       run: eight pairs of a clean
       its first drop lands a few cycles later, so a             attribution, and the interface              and a dropping tile, the flag
       STATUS read after tile k's pix_last reads                 specification says that the drops of one    and TILE_DROPS read after each
       DROPPED at 1 and would blame tile k. Clearing             tile are read from TILE_DROPS0..3.          pix_last against the bench's
       the flag at every tile would erase tile k+1's                                                         model (ES11)
       early drops from the flag and from DROPS.
MF-2   make rebuilds release 1.3's top and lane, and   high      The SHA-256 of release 1.3's final DEF and  the ECO stage of the release
       the frozen check starts from that rebuild. A              GDS at both levels, from its release run    run (R7), and
       placement, fill or spare that came out                    R6, are committed under eco/, and the ECO   eco-base-selftest, where a
       differently would still pass, and met1 to met3            stage stops on any difference before it     start DEF with one coordinate
       masks made from it would not fit release 1.3's            starts.                                     changed stops it
       base layers.
MF-3   Hold at ff and slew on the new nets are known   medium    The edit list, with a buffer on each new    the goals of the ECO's
       only after routing. A spare buffer taken up               net longer than 300 um, is final before     sign-off run (ES11): cells
       then cuts a net, adds one and changes a tie               the nets are counted and routed. The goal   added 0, nets rerouted 22 of
       net, none of them in a count taken before, so             of 22 nets is derived from it in the run    22
       the nets-rerouted goal fails on the ECO's own             record.
       repair.
MF-4   Around u_regs the new wires may only use met1   medium    Spares are taken in the clusters nearest    the antenna check of the ECO'd
       to met3, so a long new net into a drive-1                 their taps and each long new net is         top, with sign-off's views and
       spare input can break the antenna rule with no            buffered. One tap's repeater stands beyond  in sign-off (E32 failed at
       higher layer and no diode to cure it.                     the stacks with no spare near it, so its    12,245 against 3,134.6, E35
                                                                 branch goes round them and enters through   and ES11 pass)
                                                                 an AOI21 with all three inputs on it, six
                                                                 times an OR2 input's gate area.
MF-5   The new wires pass clock leaves near u_regs     medium    The changed nets keep one track clear of    the clock tree check at ss, tt
       and start beside the used flop's clock pin.               the clock wires on met2 and met3 except     and ff on the ECO'd top beside
       About 5 fF on a leaf adds about 5 ps, the                 within 3 um of a routed pin's cell, and     TS10's (ES11)
       whole skew margin of release 1.3 at ss, with              the clock check's latest and earliest
       the frozen tree leaving no repair.                        sinks are compared with release 1.3's.
FO-1   The pin table writer could not read the lane's  medium    The writer reads rows given from a place,   make pin-order, and the
       rows given from a place, so the delivered                 and make pin-order writes both tables       floorplan check, which reads
       table kept release 1.3's order                            again from the plans.                       the same plans (L14, T30)
       (``mem_read_data[31:0]`` in a block from 5 to
       50 um), where the routed lane has those bits
       from 17.71 to 49.91 um, out of bit order and
       with 23 other pins among them.
FO-2   Block pins straight across the lane's pins      medium    Each surface and pixel slice of the block   the floorplan check's pin plan
       take the lane's order, so ``surf_data`` above             is spread in bit order over the extent of   item on T30
       lane 0 ran 0, 11, 12, 14 and so on, where                 its lane's pins of that slice.
       release 1.3.1 delivered every slice in bit
       order.
FO-3   The integration notes still named               medium    The notes and the README describe release   the documents of release 1.4
       ``spare11_flop_reset`` as the flag's register,            1.4, where the flag's register is
       which in the new base is an unused spare with             ``u_regs.dropped``.
       ``D`` tied low, and gave release 1.3.1's
       outline and figures.
FO-4   At the delivered outline the routed lane fills  medium    None within the delivered outline. Two      floorplan check on L14, a
       68.7% of its rows against 60% within 1.5                  resolve channels would remove about 4,000   listed miss (open)
       points, so the base misses a target.                      cells a lane, but a drain would take 512
                                                                 cycles against 256. The miss is listed and
                                                                 the README says so.
FO-5   Release 1.3.1's ECO scripts and patches stay    low       None: they stay in the tree, outside the    the README, which names
       on the main branch with no make target, and               build and CI, and run from release 1.3.1's  15f4884; CI names none of them
       its RTL patch no longer applies to the new                commit.
       RTL.
=====  ==============================================  ========  ==========================================  ==============================
