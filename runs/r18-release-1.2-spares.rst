r18: release 1.2 spares on the working build
=============================================

The spare stage ran on the working build of commit 5ef21e6 and later
(build/ held r17's clean build of 1.0 and 1.1, whose databases the stage
reads), and the sign-off command ran whole on both 1.2 levels, one after
the other, with ``--record``, from 20:30 to 23:17 UTC. The project's own checks of all
three releases ran beside the top's run, with the scripts of the commits
that made them take spares. This is a development run: it is not the one
``make signoff RECORD=1`` from a clean checkout that signs the release
off. The verdict lines::

    SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tme_top-1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

Plan and stage
--------------

flow/spares/plan.py planned 47 matcher clusters (36 for reach, 11 near
the lists, compare, resolve and completion logic) and 50 top clusters (41
for reach, 9 near the send engine, dispatcher and collector). The first
stage run stopped when the legalizer moved 104 matcher spares and 125 top
spares off their sites: those lay inside placement regions (the matcher's
south strip, the top's bus columns), which keep non-members out, and one
top cluster straddled a region's edge. Spares inside a region now join its
group, and the plan keeps spares off region edges. The second run placed
every spare on its planned site with no start cell moved, routed the 188
and 200 tie nets with no overflow, and the detailed router cleared its
first 213 markers in the matcher to none. The flow's own timing did not
move at either level (matcher +6.5 ps setup and +14.3 ps hold at the
flow's corners, top +64.4 and +10.3 ps).

.. table:: 1.1 against 1.2 (sign-off, r17 and r18)

   ==========================================  ======================  ======================
   figure                                      1.1                     1.2
   ==========================================  ======================  ======================
   matcher setup and hold slack                +14.2, +13.4 ps         +14.2, +13.3 ps
   top setup and hold slack                    +50.1, +9.2 ps          +53.3, +9.2 ps
   matcher cells added, removed, resized,      \-                      1,222, 0, 0, 0
   moved
   top cells added, removed, resized, moved    87, 61, \-, 0           1,300, 0, 0, 0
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
   all_levels_cells                            330,438                  330,438
   flat timing, setup SS and hold FF           +6.5, +7.8 ps           +6.5, +10.3 ps
   ==========================================  ======================  ======================

The matcher's leakage rose by 0.8 uW with its 1,222 spares, at sign-off's
typical corner, and the top's own by 0.9 uW. The top's worst setup slack
moved from +50.1 to +53.3 ps. The 1.2 top is timed on the 1.2 matcher's
views and on its own new extraction, and this run did not trace which of
the two moved it. all_levels_cells counts logic cells, which the sign-off
command takes from each level's synthesized netlist, so the spares are not
in it; they are counted by cells_added and by the spare check.

Frozen and goals
----------------

In both runs the frozen check kept ports, pins, pin order, outline, clock
tree and placement, and its clock tree item took the spare flops, and only
them, as new sinks::

    PASS  frozen       7 of 7 items passed, 395 s
            note: clock_tree: frozen.except allows 94 changes
    PASS  goals        8 of 8 items passed, 0 s

and at the top::

    PASS  frozen       7 of 7 items passed, 561 s
            note: clock_tree: frozen.except allows 100 changes
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s

equiv and rtl compared the final netlists, spares included, with the
1.0 matcher's and the 1.1 top's synthesized netlists and RTL and passed;
the spare flops needed no entry, and no check needed a pending row.

Congestion
----------

``make trial-route-spares`` routed the 1.0 and the 1.2 matcher from scratch
at the stage's adjustment of 0.25. 1.0: no overflow; 1.2: two gcell edges
over by one track (17 of 16 and 12 of 11) at x 75.8 to 76.4 um, y 45.0 to
46.2 um, the south channel's mouth beside cluster ``c03``. A plan with a
5 um margin round the soft blockages, run through the stage in a scratch
folder, also overflowed two edges (one at the mouth, one at x 124.3 um,
y 112.9 um), so the 2 um margin was kept.

Own checks
----------

The project's own checks of all three releases then ran one after the
other on the same build, 39 steps with their self-tests, all passed. The
steps of 1.2: audit (0 cells outside the list at both levels, spares
included), floorplan targets on both final DEFs (94 and 100 spare flops
listed, the matcher's utilization 52.1%), the spare check of both levels
and its self-test (17 planted faults), the scan and floorplan spare
self-tests, the pictures' self-test (7 faults), scan shift through every
chain of both 1.2 levels (8,895 and 9,828 chained flops, 94 and 100
spares on none), flat timing with the 1.2 matchers (setup +6.5, hold
+10.3 ps, and the model against flat within its 8 ps bound at every
matcher pin) and its new self-test, and the hand-off constraints and read-back of both 1.2
folders. The four-state and checker runs of 1.1 cover 1.2's RTL, which is
the same patched copy. The steps of 1.0 and 1.1 passed as in r17, and
their hand-off manifests are byte-equal to r17's.

CI
--

.ci/run on a clean clone of commit 50d86e8, with an empty HOME and alone
on the machine, passed 18 of 18 steps in 1,101 s. The top's function
checks on the released function (configuration tme_top_1_2: bench 16 of
16, mutants with 1.1's survivors 10, 14 and 17, coverage) took 1,098 s of
it; the 1.0 top's function lane is no longer run.

What went unchecked
-------------------

* The release is not signed off: this run reused r17's 1.0 and 1.1
  databases and ran each 1.2 step by hand or by its make target, not as
  one ``make signoff`` from a clean checkout.
* DRC ran on a fifth of each die's windows: 65 of the matcher's 323 and
  648 of 3,240 of the top's. A second draw of the matcher's windows (``--only drc --seed 2``)
  also passed, so 65 more windows at most were checked there.
* The from-scratch route of the 1.2 matcher overflows as above.
* The pictures' marks were checked by eye only.
