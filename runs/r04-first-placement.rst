r04: first placement at both levels
===================================

The matcher was placed from its synthesized netlist with scan flops swapped
in and both chains stitched by location, then written as an abstract and
timing views. The top was synthesized against those views and placed with
eight matchers. Timing is at SS with ideal clocks, 5% derates and 30 ps of
setup uncertainty.

.. table::

   ===========  ====================  ===========  =========  ===================
   level        die (um)              utilization  WNS / TNS  worst path
   ===========  ====================  ===========  =========  ===================
   tme_matcher  166.48 x 181.71       50.3%        +62.3 /    ``u_umq`` search
                                                   0 ps       range to key SRAM
                                                              address
   tme_top      702.49 x 440.37       80.4%        -619.3 /   ``u_matcher_4``
                (1.60:1)              (blocks)     -4,674 ps  ``scan_out`` to
                                                              ``scan_out[8]``
   ===========  ====================  ===========  =========  ===================

Every failing path at the top ran to or from a scan port in functional
mode, where the specification holds the scan ports to the host-side budget
of 570 ps. All the scan ports sat at the east end of the south edge, so the
chains of the north-row matchers and the top chain of the west third crossed
400 to 650 um to reach them. No functional path failed, and the worst was
the collector's credit register at +44.8 ps.

The fix was to place each matcher's scan ports on the die edge nearest its
scan pins, and the top's own chain ports near their chains' ends (r05).
