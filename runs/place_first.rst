============================
First placement, both levels
============================

Run P1 placed both levels at full size on the planned floorplan, from the S1
netlists, with every flop swapped for its scan twin and the clock gates in.

.. image:: pictures/lpa_top_place.png
   :width: 100%

The top follows the plan's columns with two changes of size. The lane sized at
60% utilization of its synthesized cells plus scan comes to 264.96 x 1379.04 um
instead of about 340 x 1,372, so the die is 3339.14 x 1648.32 um (5.50 mm2)
instead of about 3,640 x 1,645. The macro pitch is 489.9 um, which leaves
channels of 92.4 um and puts every macro's top edge 0.80 um above a multiple of
6.9 um, where the router finds its tracks. The plain channel between the lanes of
a pair is 29.44 um, within the 30 um limit.

=====  ==========================  ===========  =====  =====
Level  Die (um)                    Utilization  WNS    TNS
=====  ==========================  ===========  =====  =====
lane   264.96 x 1379.04            63.5%        +0.64  0.00
top    3339.14 x 1648.32           n/a          +1.29  0.00
=====  ==========================  ===========  =====  =====

The 240 16x inverters at the macro pins are set dont_touch. Without that, repair
had shrunk them to inv_4 and moved them away from their pins. The project's
floorplan check passed on both levels and failed, as it should, on a copy of the
top with one macro of stack 0 mirrored.

Not run at this stage: scan stitching (chains are not checked yet), clock trees,
hold. The slack is with ideal clocks.
