r23: release 1.3.1 from one clean checkout
==========================================

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of commit
5fb83ba, with build/ empty and HOME an empty folder, from 20:17 to 22:38
UTC (8,449 s, 141 minutes). It built release 1.0 from the RTL to GDS, ran
the ECO of release 1.1, the spare stage of release 1.2 and the metal-only
ECOs of releases 1.3 and 1.3.1, wrote all seven hand-offs, ran the
sign-off command on the 1.2 matcher and then on the 1.3.1 top, and ran
the project's own checks of releases 1.0, 1.1, 1.2 and 1.3.1 beside them.
Its verdict lines::

    tme_matcher_1_2: SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    tme_top_1_3_1: SIGNOFF OPEN tme_top-1_3_1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    failed steps: signoff-top-1-3-1
    57 passed, 1 failed

The top's run passed every check but frozen, which is open on its pending
row alone (``tme_top-1_3_1:frozen:layer/M1``): the layer item counts the 7
new VIA12s of the patch's nets as changes of M1. The mask list, which
stands in for it, found M1's mask equal. Only SIGNOFF PASS passes the
script's step, so that step failed; every other step passed, among them
all the 1.3.1 steps: the core-reset tests and their self-test on 1.3's
RTL, four-state, checkers, audit, floorplan, the spare check and its 14
planted cases, the mask list, scan shift, flat timing, the hand-off
constraints and read-back, the patch's timing on sign-off's parasitics and
the report of its DRC windows. The lock was compared in both runs and
passed. The run wrote the top's 25 figures to runs/signoff.csv
(``--record``), which now holds a ``tme_top-1_3_1`` row.

1.3 against 1.3.1
-----------------

.. table:: Release 1.3 (r21) against release 1.3.1 (r23)

   ==========================================  ======================  ======================
   figure                                      1.3                     1.3.1
   ==========================================  ======================  ======================
   setup and hold slack, top                   +53.9, +9.2 ps          +53.9, +9.2 ps
   setup and hold slack, matcher 1.2           +14.2, +13.3 ps         +14.2, +13.3 ps
   cells added, removed, resized, moved        0, 0, 0, 0              0, 0, 0, 0
   nets_rerouted (bound)                       102 (102)               7 (7)
   spares used, free                           41, 1,059               43, 1,057
   request's D, setup and hold (sign-off)      +9,470.5, +62.8 ps      +9,583.7, +62.6 ps
   static IR drop, VDD and VSS                 1.455%, 1.353%          1.455%, 1.353%
   power (workload, TT)                        231.9 mW                231.9 mW
   all_levels_cells                            330,479                 330,467
   SLVT share, top                             4.90%                   4.90%
   masks changed against the start             V1-V6, M2-M7            V1-V6, M2-M7
   DRC markers beyond a stock block's          0                       0
   flat timing, setup SS and hold FF           +6.5, +10.3 ps          +6.5, +10.3 ps
   ==========================================  ======================  ======================

all_levels_cells counts the synthesized netlists, and ``files.synth`` of
1.3.1 is the synthesis of the 1.3.1 RTL, 12 cells smaller than 1.3's; the
layout has exactly 1.3's cells. The mask list compares each release with
its own start, so both rows name twelve masks, and 1.3.1's are remade
against 1.3's.

The hand-off manifests of releases 1.0 to 1.2 are byte-equal to r21's
and to those of r15, r17 and r19; 1.3's differs from r21's only in the
mask list's last line, which gives its own run time. The 1.3.1 stage's
DEF, netlist, SPEF, GDS and synthesis are byte-equal to those of the
development run r22.

DRC windows of the patch
------------------------

The 1.3.1 patch's wiring lies in 19 of the top's 3,240 DRC windows, and
the run's draw of 648 checked 13 of them (``make patch-windows-1-3-1``).
The 6 not checked are 35_41, 35_43, 35_44, 36_32, 36_37 and 36_43 (column
and row of the 9.9 by 10.0 um grid from the die's lower left corner),
along the rerouted ring reset net and at ``c47``.

Steps
-----

``make views`` took 2,214 s, the matcher's sign-off 1,143 s and the top's
4,057 s (r21's took 3,713 s beside the 1.3 checks). The patch's timing on
sign-off's parasitics took 1,005 s, with a parasitics run of the 1.3 top,
and the window report 23 s.

What went unchecked
-------------------

* DRC ran on 648 of the top's 3,240 windows, 13 of the patch's 19 among
  them.
* frozen's M1 item, open on its tool row; the mask list stands in.
* Release 1.3's own checks are not in this run; they passed in r21.
