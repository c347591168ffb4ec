r06: matcher, first routing attempt
===================================

The routing stage started from the r05 clock-tree database. Global routing
on M2 to M5 with the platform's usual 25% capacity reduction left 126 gcell
edges over their adjusted capacity, by 129 tracks in all (M2 63, M4 61, M5
4, M3 1), so the stage stopped before detailed routing as it must.

All the overflow lies along the die's north edge, at x 64 to 98 um, with
the hottest gcell at 131%. The two inner SRAM columns touch and form a wall
33 um wide (x 65.0 to 98.5) and 126 um tall, with only 0.27 um left above it.
370 nets have pins in both list channels above the south strip: clock leaf
nets clustered across the wall, header and post fields that go to both
lists, and the tail-lane logic. Their only crossings are the margin above the
SRAMs or a detour through the south strip, so timing estimated on the global
routes fell to -2,586 ps at SS and -1,407 ps at FF (setup), from +46.1 ps
after the clock tree. One net, drawn straight across the wall at placement,
is 471 um long after global routing.

.. table::

   ========================  ====================  ======================
   figure                    after the tree (r05)  after global routing
   ========================  ====================  ======================
   setup WNS at SS           +46.1 ps              -2,586.0 ps
   setup WNS at FF           +330.8 ps             -1,406.9 ps
   hold WNS at FF            +10.0 ps              -1.8 ps
   overflowing gcell edges   \-                    126
   wire length               \-                    677,000 um
   ========================  ====================  ======================

A run made before the overflow check was correct went on into detailed
routing, which fell from 8,894 violations to 6 and stayed there. Those six
are M4 spacing faults at SRAM pin edges where two stacked SRAMs meet, which
also points at the floorplan. That run's figures are not used.

The cause is the floorplan. The inner columns need a routing channel between
them or above them, and the logic that serves both lists belongs in the south
strip. That is the next change to the matcher floorplan.
