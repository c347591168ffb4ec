r17: release 1.1 signed off with release 1.0 from one clean checkout
====================================================================

``make signoff RECORD=1 THREADS=8 TOP_THREADS=6`` ran on a clean clone of
commit a60035a, with build/ empty, from 07:52 to 12:17 UTC. It built release
1.0 from the RTL to GDS, ran the ECO of release 1.1 on the routed 1.0 top,
wrote all three hand-offs, ran the sign-off command on the matcher and
then on both tops side by side (six jobs each), and ran the project's own
checks beside them, on 1.0 and on 1.1. Its verdict lines::

    tme_matcher: SIGNOFF PASS tme_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    tme_top: SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tme_top_1_1: SIGNOFF PASS tme_top-1_1: 30 passed; not applicable: antenna, rebuilt, faults, record
    31 passed, 0 failed

The three whole runs wrote their figures to runs/signoff.csv
(``--record``). The 1.0 databases of this run are byte-equal to those of
r15, and the ECO's to those of the trial that r16 kept: the SHA-256 of
build/tme_top/6_final.def, build/tme_top_1_1/1_synth.v, 6_final.def,
6_final.spef and 6_final.gds matched, and so did the 1.1 hand-off
manifest.

.. table:: Figures of the ECO, 1.0 against 1.1 (sign-off, r17)

   ======================================  ======================  ======================
   figure                                  1.0 top                 1.1 top
   ======================================  ======================  ======================
   setup slack, SS                         +50.1 ps                +50.1 ps
   hold slack, FF                          +9.2 ps                 +9.2 ps
   static IR drop, VDD and VSS             1.45%, 1.35%            1.45%, 1.35%
   power                                   231.8 mW                   231.8 mW
   DRC markers beyond a stock block's      0                   0
   cells added, removed, resized, moved    \-                      87, 61, 0, 0
   nets routed again                       \-                      263
   synthesized cells                       18,988                  18,947
   flat timing, setup SS and hold FF       +6.5, +10.3 ps          +6.5, +7.8 ps
   model against flat, every matcher pin   -7.2 to +7.4 ps         -7.2 to +7.4 ps
   ======================================  ======================  ======================

The ECO's goals passed at their bounds (cells_added 87 of 87, cells_removed
61 of 61, cells_moved 0, nets_rerouted 263 of 320), the frozen check found
no change to ports, pins, pin order, outline, clock tree or placement
beyond the 61 excepted cells, and equiv and rtl proved every register and
output of the final netlist equal to the resynthesized netlist and the
patched RTL. The worst setup and hold paths of the top are not in the new
cone, so the top's slack did not move. At the five changed registers the
flow's extraction gave +154.8 ps of setup and +22.2 ps of hold.

Flat hold fell from +10.3 to +7.8 ps, at the ``sh_data`` outputs, which
the ECO did not touch. Their budget counts from the register nearest the
die's mean clock arrival. The new wires changed the coupling of 77 clock
nets by up to 0.3 fF, which moved arrivals by fractions of a picosecond
and made another register (in ``u_matcher_3``) the nearest, with a smaller
common clock path. Sign-off's own output hold at FF, timed on the top's
views, is +43.1 ps in both releases.

The function checks of 1.1 ran on the patched copy: 16 of 16 bench items
with the threshold edge test, mutants 27 of 30 with 1.0's survivors 10, 14
and 17, and every line and branch covered. The threshold edge test also
ran on its own and failed on the 1.0 RTL, as its self-test requires.

Not checked: the DRC deck ran on a sample of windows, as in r15, and LVS
is a trace. No antenna rules exist for the kit. The 1.1 four-state,
checker and scan runs cover the top only. A CI trial of commit a60035a
(``.ci/run`` in a clean clone with an empty environment) passed 19 of 19
steps in 1,683 s while this run loaded the machine, over the 20 minutes
that CI aims at, mostly in the two tops' function runs (1,635 and 1,678 s
at five jobs each).
