Runs
====

One row per run that decided something; each has a short record beside this
file. Timing is at SS with 5% derates and 30 ps of setup uncertainty; hold
at FF. Synthesis figures are synthesis' own estimate with ideal clocks.
The DRC column is the router's own count up to r08; from r09 on it is the
sign-off command's count of markers beyond a stock block's.
runs/signoff.csv is the sign-off command's record of the last recorded
whole run of each configuration (the 1.0 levels and the 1.1 top from r17,
the 1.2 levels from r19, which wrote the same figures as r18, the 1.3
top from r21 and the 1.3.1 top from r23); the command writes it with
``--record``.

.. table::

   ====  =============  ===========================  =========  =======  ======  ========  =====  ==========================
   run   level          stage reached                WNS (ps)   TNS      hold    overflow  DRC    area
   ====  =============  ===========================  =========  =======  ======  ========  =====  ==========================
   r01   tme_matcher    synthesis                    -1,587     \-       \-      \-        \-     56,165 cells
   r01   tme_top        synthesis                    +0.2       \-       \-      \-        \-     25,824 cells
   r02   tme_matcher    synthesis                    met        \-       \-      \-        \-     40,321 cells, 13,520 um2
   r02   tme_top        synthesis                    met        \-       \-      \-        \-     19,029 cells
   r03   tme_matcher    synthesis, LANES = 4         +0.9       \-       \-      \-        \-     39,690 cells, 13,520 um2
   r03   tme_matcher    synthesis, LANES = 2         met        \-       \-      \-        \-     40,541 cells, 13,278 um2
   r04   tme_matcher    placement                    +62.3      0        \-      \-        \-     166.48 x 181.71 um, 50.3%
   r04   tme_top        placement                    -619.3     -4,674   \-      \-        \-     702.49 x 440.37 um
   r05   tme_matcher    placement                    +73.6      0        \-      \-        \-     163.51 x 181.71 um, 50.4%
   r05   tme_matcher    clock tree and repair        +46.1      0        +10.0   \-        \-     47,062 cells
   r05   tme_top        placement                    +109.8     0        \-      \-        \-     690.61 x 440.37 um
   r06   tme_matcher    global route, stopped        -2,586     \-       -1.8    126       \-     677,000 um of wire
   r07   tme_matcher    placement                    +65.8      0        \-      \-        \-     168.97 x 186.03 um, 50.4%
   r07   tme_matcher    detailed route               -13.8      -126     -6.2    0         0      \-
   r08   tme_top        placement                    +69.7      0        \-      \-        \-     712.42 x 449.01 um
   r09   tme_matcher    ECO, GDS, whole sign-off     +24.7      0        +12.9   0         0      51.5%, SIGNOFF PASS
   r10   tme_top        ECO, GDS, whole sign-off     +23.6      0        +5.8    0         1,598  5.12% IR, SIGNOFF FAIL
   r10   tme_top        rebuilt, flat timing         +8.1       0        +3.9    0         \-     flat timing PASS
   r11   tme_top        new grid, whole sign-off     +51.8      0        +9.6    0         0      1.46% IR, SIGNOFF PASS
   r11   tme_top        flat timing                  +8.1       0        +9.1    0         \-     flat timing PASS
   r12   both           model against flat timing    +8.1       0        +9.1    \-        \-     model within 8 ps of flat
   r13   tme_matcher    scan enable tree, sign-off    +14.2      0        +13.4   0         \-     slack, electrical PASS
   r13   tme_top        scan enable tree, final       +64.4      0        +10.3   0         0      flow report
   r14   tme_top        strip stacks, final (trial)   +9.5       0        +11.7   0         0      flow report
   r15   tme_matcher    clean checkout, sign-off      +14.2      0        +13.4   0         0      0.152% IR, SIGNOFF PASS
   r15   tme_top        clean checkout, sign-off      +50.1      0        +9.2    0         0      1.45% IR, SIGNOFF PASS
   r15   both           flat timing                   +6.5       0        +10.3   \-        \-     flat timing PASS
   r16   tme_top_1_1    ECO trials on the 1.0 top     +64.4      0        +10.3   0         0      87 added, 61 removed, flow
   r17   tme_top        clean checkout, sign-off      +50.1      0        +9.2    0         0      1.45% IR, SIGNOFF PASS
   r17   tme_top_1_1    ECO, sign-off                 +50.1      0        +9.2    0         0      1.45% IR, SIGNOFF PASS
   r17   both           flat timing, 1.1 top          +6.5       0        +7.8    \-        \-     flat timing PASS
   r18   tme_matcher    spares, sign-off (working)    +14.2      0        +13.3   0         0      1,222 added, SIGNOFF PASS
   r18   tme_top        spares, sign-off (working)    +53.3      0        +9.2    0         0      1,300 added, SIGNOFF PASS
   r18   both           flat timing, 1.2 levels       +6.5       0        +10.3   \-        \-     flat timing PASS
   r19   tme_matcher    clean checkout, sign-off      +14.2      0        +13.3   0         0      1,222 added, SIGNOFF PASS
   r19   tme_top        clean checkout, sign-off      +53.3      0        +9.2    0         0      1,300 added, SIGNOFF PASS
   r19   both           flat timing, 1.2 levels       +6.5       0        +10.3   \-        \-     flat timing PASS
   r20   tme_top_1_3    metal ECO, sign-off (work)   +54.0      0        +9.2    0         0      0 added, SIGNOFF FAIL
   r20   both           flat timing, 1.3 top          +6.5       0        +10.3   \-        \-     flat timing PASS
   r20f  tme_top_1_3    slew fix, partial sign-off    +53.9      0        +9.2    0         \-     102 nets, electrical PASS
   r21   tme_matcher    clean checkout, sign-off      +14.2      0        +13.3   0         0      1.2 matcher, SIGNOFF PASS
   r21   tme_top_1_3    clean checkout, sign-off      +53.9      0        +9.2    0         0      102 nets, SIGNOFF OPEN (tool)
   r21   both           flat timing, 1.3 top          +6.5       0        +10.3   \-        \-     flat timing PASS
   r22   tme_top_1_3_1  metal ECO, partial sign-off  +53.9      0        +9.2    0         \-     7 nets, frozen OPEN (tool)
   r22   both           flat timing, 1.3.1 top        +6.5       0        +10.3   \-        \-     flat timing PASS
   r23   tme_matcher    clean checkout, sign-off      +14.2      0        +13.3   0         0      1.2 matcher, SIGNOFF PASS
   r23   tme_top_1_3_1  clean checkout, sign-off      +53.9      0        +9.2    0         0      7 nets, SIGNOFF OPEN (tool)
   r23   both           flat timing, 1.3.1 top        +6.5       0        +10.3   \-        \-     flat timing PASS
   ====  =============  ===========================  =========  =======  ======  ========  =====  ==========================

The pictures tme_matcher_place.png, tme_top_place.png,
tme_matcher_final.png and tme_top_final.png are of the placed and routed
levels of r15, with the top's M8 and M9 mesh left out of the routed
picture (``make pictures``). tme_matcher_spares.png and tme_top_spares.png
mark every spare of the 1.2 levels of r18, each cluster boxed and named,
and tme_top_1_1_cone.png marks the 87 cells that release 1.1's ECO added,
in a close-up of the 1.1 top (``make pictures-marked``).
tme_top_1_3_send.png and tme_top_1_3_ring.png are close-ups of the 1.3
patch's two regions on the r20-fix build, with the used spares marked and
the patch's nets highlighted (``make pictures-eco-1-3``), and
tme_top_1_3_1_ring.png does the same for release 1.3.1's two spares and
seven nets on the r22 build (``make pictures-eco-1-3-1``). Run r20-fix
(r20f in the table) is the fix of r20's slew failure, checked by partial
sign-off runs and the project's own checks.
