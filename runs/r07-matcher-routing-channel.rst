r07: matcher routing channel, first clean route
===============================================

The matcher floorplan was changed at the cause found in r06. The SRAM
columns now stop 10.18 um below the core's top edge, and the rows there are
removed, so a channel with no cells, taps or M1/M2 rails runs above all four
columns. Its width comes from the 370 nets that must cross between the list
channels, over the M2 and M4 track pitches at the route's 25% capacity
reduction.

Stacked SRAMs get a gap of ten M4 tracks with every lower edge on the M4
grid, which removes the six spacing faults of r06, and the joints of the two
inner columns line up into a 2.4 um passage. A vertical gap between the
inner columns would not help, because the SRAMs block M1 to M4 over their
whole area and M5 already passes over them. 324 cells whose inputs or
outputs reach both lists within a few gates are held in the south strip by a
placement region, and the clock tree's sink clusters are limited to 33 um,
just under the width of the inner columns, so no leaf net spans both
channels.

.. table::

   =============================  ====================  ====================
   figure                         r05 and r06           r07
   =============================  ====================  ====================
   die (um)                       163.51 x 181.71       168.97 x 186.03
   utilization                    50.4%                 50.4%
   placed WNS at SS               +73.6 ps              +65.8 ps
   after the tree, setup / hold   +46.1 / +10.0 ps      +32.9 / +10.0 ps
   overflowing gcell edges        126                   0
   global-route WNS at SS         -2,586 ps             -150.4 ps
   router violations              not routed            0
   routed setup WNS SS / FF       \-                    -13.8 / +339 ps
   routed hold WNS SS / FF        \-                    -6.2 / -13.2 ps
   =============================  ====================  ====================

The routed figures come from extracted parasitics in the flow, with no
repair after routing yet. The worst setup path is ``u_prq.search_next_hit``
with the UMQ key-SRAM address pins close behind. The worst hold paths are
the reset at SS and a scan input at FF. Those are left for a post-route
repair and an ECO stage. The matcher's outline grew, so the top was placed
again on it (r08).
