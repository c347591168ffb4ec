r15: one make signoff from a clean checkout
===========================================

``make signoff RECORD=1 THREADS=8`` ran on a clean clone of commit 712b0fb,
with build/ empty, from 01:19 to 04:03 UTC. It built both levels from
the RTL to GDS and their hand-off views, ran the sign-off command on the
matcher and then on the top, and ran the project's own checks beside the
two runs. Its verdict lines::

    tme_matcher: SIGNOFF PASS tme_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    tme_top: SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    19 passed, 0 failed

Both whole runs wrote their figures to runs/signoff.csv (``--record``),
which is why ``record`` is not applicable in them. The layout holds the
planned scan enable trees (r13), the top's thinner strip stacks and port
buffers at their pins (r14), and views written without driving cells
(r12). Two earlier starts of the same run, on commits 58d8e4c and 2f2df00, were
stopped before the top's sign-off. The first had the top's shift mode with
a free ``scan_en`` (r13), which the top's early check in CI failed on its
crossing bound. The second bound ``scan_en`` from its pin, and a separate
slack run of the same final top missed that bound by 0.35 ns, because it
counted the clock tree's reference latency. Commit 894b425 returned the
top's shift mode to case analysis on ``scan_en``, as in r11.

.. table:: Figures of r15

   ======================================  ======================  ======================
   figure                                  tme_matcher             tme_top
   ======================================  ======================  ======================
   setup slack, SS                         +14.2 ps                +50.1 ps
   hold slack, FF                          +13.4 ps                +9.2 ps
   static IR drop                          0.152%                  1.45% VDD, 1.35% VSS
   DRC markers beyond a stock block's      0                       0
   power                                   27.95 mW                231.8 mW
   clock latency, skew, port skew          372, 24.6, 16.3 ps      859, 50.4, 27.3 ps
   utilization                             51.6%                   \-
   die area                                31,433 um2              319,885 um2
   cell area                               6,701.6 um2             6,223.7 um2 (own cells)
   ======================================  ======================  ======================

.. table:: The project's own checks in r15

   ==============================  ==========================================================
   check                           result
   ==============================  ==========================================================
   global route, both levels       no overflow
   flow report, slew and load      no miss at either level
   flat timing                     setup +6.5 ps at SS, hold +10.3 ps at FF, both modes PASS
   model against flat timing       -7.2 to +7.4 ps over 2,776 pins, bound 8 ps, PASS
   die clock spread, SS            77.0 ps (matchers among themselves 24.5 ps)
   scan shift                      2 and 20 chains, PASS, and its self-test
   four-state                      PASS at both levels, and its self-test
   bound checkers                  every run of both benches, 75 and 677 checkers, and self-test
   cell-list audit                 0 outside the list, SLVT 0.41% (matcher), 4.22% (top)
   floorplan targets               PASS at both levels, and its self-test
   hand-off SDC against the flow   0.0000 ps at every endpoint, and its self-test
   views read-back                 PASS, and its self-test
   ==============================  ==========================================================

The flat worst setup path lies inside the matchers (+6.5 ps, the matcher's
own flow figure on the flow's extraction), against +14.2 ps in the
matcher's sign-off on its own extraction, as r12 explains.

The matcher's utilization rose to 51.6% with the scan enable tree. At the
specification's 52% its 6,701.6 um2 of placed cells and 8,427 um2 of SRAM
would need a core of 29,095 um2, against the 29,513 um2 it has.

The run took 164 minutes: 24 for the views, 33 for the matcher's whole run
and 107 for the top's, with the own checks beside them.

What went unchecked
-------------------

* The top's DRC ran on 648 of its 3,240 windows, as sign-off draws them;
  222,331 markers in 12 rules that stock blocks break too were not judged.
* Sign-off does not time the top's scan enable tree, since the top's shift
  mode holds ``scan_en`` at 1. The placement stage's own check passed both
  trees against 1,000 ps and 160 ps at SS.
* The bound checkers ran in the project's own runs, not in sign-off's
  bench, gatesim or mutant runs, and top mutants 10, 14 and 17 and matcher
  18, 95 and 106 remain survivors in sign-off's count.
* The top's clock skew rose from 41 ps (r11) to 50.4 ps, within its limit.

