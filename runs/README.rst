Runs
====

One row per run that decided something; each has a short record beside this
file. Timing is at SS with 5% derates and 30 ps of setup uncertainty; hold
at FF. Synthesis figures are synthesis' own estimate with ideal clocks.
Only the matcher has been routed (r07); the DRC column is the router's own
count, since the kit's deck and the full sign-off have not been run.

.. table::

   ====  ===========  ===========================  =========  =======  ======  ========  =====  ==========================
   run   level        stage reached                WNS (ps)   TNS      hold    overflow  DRC    area
   ====  ===========  ===========================  =========  =======  ======  ========  =====  ==========================
   r01   tme_matcher  synthesis                    -1,587     \-       \-      \-        \-     56,165 cells
   r01   tme_top      synthesis                    +0.2       \-       \-      \-        \-     25,824 cells
   r02   tme_matcher  synthesis                    met        \-       \-      \-        \-     40,321 cells, 13,520 um2
   r02   tme_top      synthesis                    met        \-       \-      \-        \-     19,029 cells
   r03   tme_matcher  synthesis, LANES = 4         +0.9       \-       \-      \-        \-     39,690 cells, 13,520 um2
   r03   tme_matcher  synthesis, LANES = 2         met        \-       \-      \-        \-     40,541 cells, 13,278 um2
   r04   tme_matcher  placement                    +62.3      0        \-      \-        \-     166.48 x 181.71 um, 50.3%
   r04   tme_top      placement                    -619.3     -4,674   \-      \-        \-     702.49 x 440.37 um
   r05   tme_matcher  placement                    +73.6      0        \-      \-        \-     163.51 x 181.71 um, 50.4%
   r05   tme_matcher  clock tree and repair        +46.1      0        +10.0   \-        \-     47,062 cells
   r05   tme_top      placement                    +109.8     0        \-      \-        \-     690.61 x 440.37 um
   r06   tme_matcher  global route, stopped        -2,586     \-       -1.8    126       \-     677,000 um of wire
   r07   tme_matcher  placement                    +65.8      0        \-      \-        \-     168.97 x 186.03 um, 50.4%
   r07   tme_matcher  detailed route               -13.8      -126     -6.2    0         0      \-
   r08   tme_top      placement                    +69.7      0        \-      \-        \-     712.42 x 449.01 um
   ====  ===========  ===========================  =========  =======  ======  ========  =====  ==========================

The pictures tme_matcher_place.png and tme_top_place.png are of the r07 and
r08 placements.
