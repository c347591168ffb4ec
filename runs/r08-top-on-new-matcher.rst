r08: top placed on the r07 matcher
==================================

The matcher's outline grew to 168.97 x 186.03 um with the routing channel of
r07, so its abstract and timing views were written again from its placement,
the top was synthesized against them and placed again with the pin plan of
r05. Timing at SS with ideal clocks:

.. table::

   ==================  ====================  ====================
   figure              r05                   r08
   ==================  ====================  ====================
   die (um)            690.61 x 440.37       712.42 x 449.01
   outline ratio       1.57:1                1.59:1
   WNS / TNS at SS     +109.8 / 0 ps         +69.7 / 0 ps
   floorplan targets   all met               all met
   ==================  ====================  ====================

The top's clock tree, routing and the matcher's views from its routed
database are still to come.
