r22: release 1.3.1 on the working build
=======================================

Run r22 is the development of release 1.3.1 on a working build copied
from r21's, which holds releases 1.0 to 1.3 as that clean checkout built
them. It ran the 1.3.1 stage, partial sign-off runs of
``tme_top-1_3_1``, its function checks and the project's own checks of
1.3.1, and the start of a whole run, between 18:35 and 20:16 UTC.

The stage
---------

``make final-eco-1-3-1`` ran the patch of flow/tme_top/patch_1_3_1.tcl on
the routed 1.3 top in 4 minutes. Its log::

    eco: 1.3, signed-off wires: the patch's endpoints at worst 9472.0 ps setup (SS), 64.9 ps hold (FF)
    eco: 2 spares rewired, 7 connections, 7 patch nets
    eco: 41347 nets held as special wiring, 817924 shapes
    eco: 7 patch nets to route on M2-M4
    eco: detailed route: 42164 entries, 0 of them on patch nets
    splice: 710 lines of GROUPS list the same members in another order; the start's lines are kept
    splice: 41384 other nets equal to the start's, 7 patch nets spliced into build/tme_top_1_3_1/6_final.def.new, 0 left with a single pin and no wiring: none
    eco: 0 router violations in the final design
    eco: 1.3.1, flow wires: the patch's endpoints at worst 9569.2 ps setup (SS), 64.5 ps hold (FF)

The splice first stopped, because the 1.3 DEF was written from a database
read back from a DEF, and such a DEF lists each group's members in
another order. The splice now compares groups as sets and keeps the
start's lines; release 1.3's splice gives the same output as before.

Sign-off runs
-------------

Three partial runs of ``signoff run signoff/tme_top_1_3_1.toml --only``
on three jobs:

* lock, design, bench, mutants, coverage: all passed (lines 914 of 914,
  branches 352 of 352, mutants 90% and control 100%, the survivors 10, 14
  and 17 of earlier releases).
* equiv, rtl, frozen, goals: equiv and rtl passed, and frozen failed on
  its M1 item alone, counting the 7 new VIA12s of the patch nets as M1
  changes (the pending row was written after this run). The patch's goals
  passed (0 cells added, removed, resized or moved, 7 nets rerouted
  against 7); the limits' goals on bench figures and die area had no
  figures in a partial run.
* parasitics, electrical, slack, corners, constrained, clocks, exceptions,
  sdc: all passed, with setup +53.9 ps and hold +9.2 ps, as in 1.3.

The patch's endpoint on sign-off's parasitics, by
metal_eco_signoff_timing.tcl on the 1.3 top's from r21 and the 1.3.1 top's
from the third run: setup +9,470.5 and +9,583.7 ps at SS, hold +62.8 and
+62.6 ps at FF.

A whole run of ``tme_top-1_3_1`` on eight jobs then passed lock, size,
structure, equiv, design, rtl, bench, placement, coverage, gatesim and
crossings, with frozen open on its pending row, and was stopped after 16
minutes so that the clean-checkout run of the same commit could start.

Own checks
----------

On a copy of this build every own check of 1.3.1 that does not read the
whole run passed: the bench tests and their self-test, four-state,
checkers (12 runs), audit (0 cells outside the list, SLVT 4.90%),
floorplan targets, the spare check (43 used, 1,057 free) and its 14
planted cases, the mask list against 1.3 (V1 to V6 and M2 to M7 changed,
M1 equal), scan shift through all chains, flat timing (setup +6.5, hold
+10.3 ps; the model within -7.3 to +7.4 ps of flat), the hand-off
constraints and read-back, the hand-off folder and the picture.

What went unchecked
-------------------

* The whole run was stopped, so power, grid, IR, DRC, routing, macros,
  LVS and the record were not judged here; the clean-checkout run judges
  them.
* The patch-window report needs a whole run's DRC output and did not run.
