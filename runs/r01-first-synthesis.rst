r01: first synthesis at full size
=================================

The first complete RTL (eight matchers, LANES = 4) was synthesized at both
levels on the restricted library at SS, with the matcher as a black box at
the top. The figures are synthesis' own: cells as mapped, and its estimate of
the worst slack with ideal clocks and a wire model.

.. table::

   ===========  =========  ================  =================================
   level        cells      estimate at SS    worst path
   ===========  =========  ================  =================================
   tme_matcher  56,165     -1,587 ps         ``compact_active`` to an SRAM
                                             clock-gate enable
   tme_top      25,824     +0.2 ps           host skid count to a dispatcher
                                             credit counter
   ===========  =========  ================  =================================

The matcher came out at two and a half times its estimate of 22,000 cells and
far too slow. Most of the cells sat in the 1,024 valid bits of each list and
their update logic, and the slow paths ran through the search for the next
occupied row, which fed the walk, read and compaction pointers and the SRAM
clock-gate enables in one cycle. The top was larger than planned because the
collector was then built from eight 128-bit FIFOs of six entries on a generic
FIFO with a read multiplexer each.

The top's collector buffers were then rebuilt with one-hot pointers and one
shared select (r02), and the matcher's row search was restructured (r03).
