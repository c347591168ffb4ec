r19: release 1.2 signed off from one clean checkout
====================================================

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of commit
ecc4952, with build/ empty and HOME an empty folder, from 23:59 to 03:12
UTC (11,549 s, 192 minutes). It built release 1.0 from the RTL to GDS, ran
the ECO of release 1.1 on the routed 1.0 top and the spare stage of
release 1.2 on the routed 1.0 matcher and the routed 1.1 top, wrote all
five hand-offs, ran the sign-off command on the 1.2 matcher and then on
the 1.2 top, and ran the project's own checks of all three releases beside
them. Its verdict lines::

    tme_matcher_1_2: SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    tme_top_1_2: SIGNOFF PASS tme_top-1_2: 30 passed; not applicable: antenna, rebuilt, faults, record
    42 passed, 0 failed

The two whole runs wrote their figures to runs/signoff.csv
(``--record``), and the file came out byte-equal to the one that r18
recorded on the working build: every figure repeated. The hand-off
manifests of all five folders (tme_matcher, tme_top, tme_top_1_1,
tme_matcher_1_2, tme_top_1_2) are byte-equal to those of the working
build, and the first three to r17's, so the GDS, DEF, netlists, SPEF and
Liberty of every release repeated too.

Steps and their lengths
-----------------------

``make views`` took 3,158 s, the matcher's sign-off 1,915 s and the
top's 6,476 s (its DRC step alone ran to 6,455 s); the own checks ran
beside the two sign-offs and all ended before the top's run did.

.. table:: 1.1 against 1.2 (sign-off; 1.1 from r17, 1.2 from r19)

   ==========================================  ======================  ======================
   figure                                      1.1                     1.2
   ==========================================  ======================  ======================
   matcher setup and hold slack                +14.2, +13.4 ps         +14.2, +13.3 ps
   top setup and hold slack                    +50.1, +9.2 ps          +53.3, +9.2 ps
   matcher cells added, removed, resized,      \-                      1,222, 0, 0, 0
   moved
   top cells added, removed, resized, moved    87, 61, 0, 0            1,300, 0, 0, 0
   nets routed again, matcher and top          \-, 263                 319 (of 376), 279 (of 400)
   static IR drop, matcher                     0.152%                  0.152%
   static IR drop, top, VDD and VSS            1.45%, 1.35%            1.45%, 1.35%
   power, matcher (workload)                   27.955 mW               27.956 mW
   leakage, matcher (TT)                       1.3010 mW               1.3018 mW
   power, top (workload)                       231.8 mW                231.8 mW
   cells outside the list                      0                       0, both levels
   SLVT share, matcher and top                 0.41%, 4.43%            0.87%, 4.90%
   spare area share, matcher and top           \-                      1.76%, 2.01%
   worst spare reach, matcher and top          \-                      25.0 um, 51.5 um
   matcher utilization                         51.6%                   52.1%
   all_levels_cells                            330,438                 330,438
   flat timing, setup SS and hold FF           +6.5, +7.8 ps           +6.5, +10.3 ps
   model against flat, every matcher pin       -7.2 to +7.4 ps         -7.3 to +7.4 ps
   DRC markers beyond a stock block's          0                       0 (sampled windows)
   ==========================================  ======================  ======================

The 1.2 column repeats r18's, figure for figure (the model comparison was
not in r18's table). The power figures count
the spares' leakage: the matcher's leakage at sign-off's typical corner
rose by 0.8 uW with its 1,222 spares and ties. all_levels_cells counts
the synthesized netlists' logic cells, so spares are not in it; cells_added
and the spare check count them. The top's setup slack moved from +50.1 to
+53.3 ps between 1.1 and 1.2; its timing uses the 1.2 matcher's views and
the top's new extraction, and which of the two moved it was not traced.

Frozen and goals
----------------

The frozen check kept ports, pins, pin order, outline, clock tree and
placement against the 1.0 matcher and the 1.1 top, and its clock-tree item
took the spare flops, and only them, as new sinks::

    PASS  frozen       7 of 7 items passed, 621 s
            note: clock_tree: frozen.except allows 94 changes
    PASS  goals        8 of 8 items passed, 0 s

and at the top::

    PASS  frozen       7 of 7 items passed, 373 s
            note: clock_tree: frozen.except allows 100 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s

equiv and rtl compared each final netlist, spares included, with the 1.0
matcher's and the 1.1 top's synthesized netlists and RTL, with scan_en at
0 and the scan outputs left out, as in every earlier release, and passed.
signoff/pending stayed empty.

Own checks
----------

All 39 own-check steps passed, each with its self-test where it has one:
1.0's (four-state, checkers, audit, floorplan targets, scan shift, flat
timing, hand-off constraints, read-back), 1.1's (the ECO bench, four-state,
checkers, audit, floorplan, scan shift, flat timing, hand-off constraints
and read-back) and 1.2's (audit, floorplan targets with 94 and 100 spare
flops, the spare check of both levels and its 17 planted faults, the scan
and floorplan spare self-tests, the pictures' self-test, scan shift through
every chain, flat timing and its self-test, hand-off constraints and
read-back of both 1.2 folders).

After the run, the spare check's self-test gained an 18th planted case,
``hole`` (commit 1dabe22): the two clusters within 40 um of the matcher's
lower-left logic cell are taken out and the highest-numbered clusters
renamed into their numbers, so that the count, numbering and share still
pass. ``make check-spares-selftest`` from that commit, on r19's build,
caught all 18, the new one by reach alone::

    hole: caught: spares: MISS reach: clkbuf_0_clk is 56.3 um from the nearest complete cluster, over 30.0

What went unchecked
-------------------

* DRC ran on a fifth of each die's windows: 65 of the matcher's 323 and
  648 of the top's 3,240, the same draw as in r18. A second draw of the
  matcher's (seed 2) passed in r18.
* A global route of the 1.2 matcher from scratch overflows two gcell edges
  by one track (r18, ``make trial-route-spares``); this run did not repeat
  that trial.
* equiv and rtl compare with scan_en at 0; the spare flops' scan pins are
  tied, and scan shift through every chain is the project's own check.
* The pictures were not redrawn here; those in runs/ are r18's, and their
  marks were checked by eye.
* CI was not run in this session beside the sign-off; its last trial alone
  on the machine is the one the README names.
