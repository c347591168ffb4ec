r05: scan ports beside their chains, matcher clock tree
=======================================================

The top's scan ports now sit on the edge nearest each matcher's scan pins.
The ports of the south-row matchers are on the south edge at the x of their
own pins, between the groups of the four wide interfaces, which stay
contiguous and in bit order. Those of north-row matchers 5 to 7 are on the
north edge above their pins. Matcher 4 (north row, west column) has no
channel to its west, and its ports on the north edge missed by 871 ps
because the repeaters detoured about 530 um through the next channel, so
its ports are on the west edge in the row channel beside its pins.

Three further changes were needed at the top. The status counters get a
region in the middle of the south strip (they had been pulled up a channel
and missed by 308 ps), the core reset synchronizer sits beside ``rst_n``,
and delay cells stay out of placement repair (they had built a 16-stage
chain on one completion bus, -119 ps).

Placement at SS, ideal clocks, on the RTL of the compaction fix:

.. table::

   ===========  ====================  ===========  ==========  =========================
   level        die (um)              utilization  WNS / TNS   worst path
   ===========  ====================  ===========  ==========  =========================
   tme_matcher  163.51 x 181.71       50.4%        +73.6 / 0   ``u_umq.find_start[4]``
                                                               to UMQ key SRAM address
   tme_top      690.61 x 440.37       80.4%        +109.8 / 0  ``u_matcher_7`` to
                (1.57:1)              (blocks)                 ``scan_out[15]``
   ===========  ====================  ===========  ==========  =========================

Before the pin change, the same netlists gave -634.7 ps and -4,613 ps TNS
at the top.

The matcher's clock tree uses LVT buffers with the skew bounded at 30 ps and
the clock wires estimated on M5. Insertion delay is 348 to 410 ps at SS and
204 to 244 ps at FF (the tree builder's own figure is 382 to 391 ps, 8.8 ps
of skew). The SRAM clock pins stay on their own gated branches. Taken off
and hung on the register tree after CTS, they were clocked 300 ps after the
registers and needed about 150 more hold buffers. After the tree and repair:

.. table::

   ======  ============  ============  =====================================
   corner  setup WNS     hold WNS      cells added
   ======  ============  ============  =====================================
   SS      +46.1 ps      +32.7 ps      1,017 clock buffers, 1,635 hold
   FF      +330.8 ps     +10.0 ps      buffers (about 860 on scan-in paths)
   ======  ============  ============  =====================================

Placed cell counts (taps left out) are 44,863 in the matcher (47,062 after
the tree) and 35,302 at the top, of which 12,600 are repeaters, 8,200 of
them in the south strip. Both are above the planned sizes of the
specification's limits (44,000 and 28,000), which sign-off's size check
applies to the synthesized netlists (39,005 and 19,029, within their bound
of one and a half times). The top's repeater count is open.
