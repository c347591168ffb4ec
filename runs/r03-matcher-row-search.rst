r03: matcher timing, row search by groups
=========================================

Synthesis at SS of the matcher as first written missed 875 MHz by 225 ps
(estimate, worst path -224.9 ps; ideal-clock report -691.9 ps worst and
-1,187,510 ps total). The worst paths ran from the walk and search state
(``walk_active``, ``find_stop``, ``ring_tail``) through the search for the
next occupied row into the SRAM address pins, the SRAM clock-gate enables and
the valid bits.

The search was rewritten to work per group of 16 rows. Only the start and
stop groups get row masks, and the first occupied row of every group is found
while the first group is being chosen. The search range (start, stop, wrap)
is now computed one cycle ahead into flops. The SRAM clock gates open on a
wanted read rather than on the search result, at the cost of some read power,
and the valid-bit updates take their row and lanes from flops with the late
decisions only enabling them.

.. table::

   ==========================  ==================  ==================
   figure                      before              after
   ==========================  ==================  ==================
   estimate at 1,142.8 ps      -224.9 ps           +0.9 ps (met)
   ideal-clock worst / total   -691.9 / -1.19e6    -293.2 / -9.3e4
   cells / flops               39,994 / 8,850      39,690 / 8,895
   area (um2)                  13,499.8            13,520.3
   ==========================  ==================  ==================

Synthesis spends slack above the clock on smaller cells, so its estimate
reads about 0 once met. The same synthesis at 1,082.8 ps and at 1,022.8 ps
also met, so the margin is at least 120 ps. The remaining ideal-clock misses
are unbuffered high-fanout nets (one NAND driving ten SRAM clock-gate
enables), which placement buffers. Latency and rates are unchanged. Three
faults found on the way were fixed in the same change (see the RTL history).
