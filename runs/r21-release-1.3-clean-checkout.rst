r21: release 1.3 from one clean checkout
========================================

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of commit
e14e374 (design of fc56745), with build/ empty and HOME an empty folder,
on a machine that held no earlier build, from 17:53 to 20:07 UTC (8,023 s,
134 minutes). It built release 1.0 from the RTL to GDS, ran the ECO of
release 1.1, the spare stage of release 1.2 and the metal-only ECO of
release 1.3, wrote all six hand-offs, ran the sign-off command on the 1.2
matcher and then on the 1.3 top, and ran the project's own checks of all
four releases beside them. Its verdict lines::

    tme_matcher_1_2: SIGNOFF PASS tme_matcher-1_2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    tme_top_1_3: SIGNOFF OPEN tme_top-1_3 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record
    failed steps: signoff-top-1-3
    58 passed, 1 failed

The top's run passed every check but frozen, which is open on its pending
row alone: the layer item counts the 100 VIA12s of the patch's nets as
changes of M1 (signoff/pending, ``tme_top-1_3:frozen:layer/M1``). The
mask list, which stands in for it, found M1's mask equal. Only SIGNOFF
PASS passes the script's step, so that step failed; every other step
passed, the 1.3 steps among them (its bench tests and self-test, the
four-state, checker, audit and floorplan runs, the spare check and its
self-test, the mask list and its self-test, scan shift, flat timing, the
hand-off constraints and read-back, the patch's timing on sign-off's
parasitics and the report of its DRC windows).

The lock check was not applicable in both whole runs: the clone stood
where no lock lay beside it, so the command had nothing to compare. With
the lock placed beside the clone afterwards, ``signoff run ... --only
lock`` passed for both configurations (1 of 1 item each).

The run wrote the top's 25 figures to runs/signoff.csv (``--record``),
which now holds a ``tme_top-1_3`` row. The matcher's row is r19's.

Figures
-------

Every figure of the 1.3 top repeats run r20 and its fix r20-fix, which
ran on the working build of an earlier machine:

.. table:: Release 1.3 in r21

   ==========================================  ===========================
   figure                                      r21
   ==========================================  ===========================
   setup and hold slack, top                   +53.9, +9.2 ps
   setup and hold slack, matcher 1.2           +14.2, +13.3 ps
   cells added, removed, resized, moved        0, 0, 0, 0
   nets_rerouted (bound)                       102 (102)
   classify registers' setup, sign-off         +91.6 ps (1.2: +183.3)
   classify registers' hold, sign-off          +17.9 ps (1.2: +17.8)
   static IR drop, VDD and VSS                 1.455%, 1.353%
   power (workload, TT)                        231.9 mW
   all_levels_cells                            330,479
   DRC markers beyond a stock block's          0 (648 of 3,240 windows)
   patch windows, checked of those with wire   48 of 56
   ==========================================  ===========================

The hand-off manifests of releases 1.0, 1.1 and 1.2 (tme_matcher,
tme_top, tme_top_1_1, tme_matcher_1_2, tme_top_1_2) are byte-equal to
those that r15, r17 and r19 wrote, so every GDS, DEF-derived file,
netlist, SPEF and Liberty of the earlier releases repeated on this
machine. When the stage's scripts were made release-neutral afterwards
(commit 6dde6db), the 1.3 stage run again on a copy of this build gave
byte-equal patched, routed and final DEFs, netlist, SPEF and patch-net
list.

Steps
-----

``make views`` took 2,166 s, the matcher's sign-off 1,148 s and the top's
3,713 s, against 6,476 s for 1.2's top in r19 and 7,630 s for 1.3's in
r20. The own checks ran beside the two sign-offs, and the patch's timing
on sign-off's parasitics (963 s, with a parasitics run of the 1.2 top)
and the window report followed the top's run.

What went unchecked
-------------------

* The lock in the whole runs (above); it passed in its own runs.
* DRC ran on 648 of the top's 3,240 windows. 8 of the 56 windows that
  hold patch wiring were not among them: 32_1, 33_2, 35_1, 35_31, 35_41,
  35_43, 36_0 and 36_1.
* frozen's M1 item, open on its tool row; the mask list stands in.
* Release 1.3 carries the core-reset defect that release 1.3.1 mends
  (doc/plan.rst, release 1.3.1): its bench, which this run passed, did not
  yet test it.
