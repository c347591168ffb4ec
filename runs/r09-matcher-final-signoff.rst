r09: matcher ECO, GDS and the first whole sign-off runs
========================================================

The routed matcher of r07 missed setup by 13.8 ps at SS and hold by 13.2 ps
at FF, with no repair after routing. We added an ECO stage on the routed
database (``make final-matcher``): fillers out, repair of setup, hold and
limits on extracted wires at SS and FF with a new route after each round,
fillers back, and the router's checker on the whole filled layout. It
writes 6_final, which the GDS stream (``make gds-matcher``) and the views
(``make views-matcher``, one corner a session) read.

The first whole run found three open items beside the rows in the pending
list, which were all still marked as not run:

- structure: 70 unread inputs, the reserved fields of the header and post
  words. They are now listed under ``[[allow]]`` with that reason.
- electrical: three inputs (``cfg_inject_prq``, ``cfg_inject_umq``,
  ``cpl_credit``) met logic with no buffer. The ECO stage now puts a buffer,
  kept from repair, beside every port whose net meets logic directly (256
  ports).
- record: no row in runs/signoff.csv yet.

A first try of the ECO with the scan enable left free, so that repair would
see it, timed ``scan_en`` at 875 MHz and read -1,568 ps on its buffer chain
(17 stages to the list's clock gates). The enable stays held in the ECO, as
in the functional mode, and the scan inputs' hold checks are there in that
mode as well. The chain is slow but meets the shift mode's 10 ns.

.. table::

   ============================  ==============  ==============  ==============
   figure                        r07 routed      first run       second run
   ============================  ==============  ==============  ==============
   setup WNS, flow, SS           -13.8 ps        +9.0 ps         +8.1 ps
   hold WNS, flow, SS and FF     -13.2 ps        +14.5 ps        +14.2 ps
   sign-off setup / hold         \-              +25.6 / +12.9   +24.7 / +12.9
   router violations             0               0               0
   verdict                       \-              FAIL (pending   PASS
                                                 rows, 3 open)
   ============================  ==============  ==============  ==============

The second run (``signoff run signoff/tme_matcher.toml --record``, 4
threads, about 26 minutes) ended::

    PASS  slack        36 of 36 items passed, 419 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  mutants      2 of 2 items passed, 1530 s
    SIGNOFF PASS tme_matcher: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Figures of the second run

   ===========================  ==================================================
   figure                       value
   ===========================  ==================================================
   die                          168.966 x 186.03 um
   core                         168.426 x 175.23 um
   utilization                  51.5%
   placed cells                 48,188
   IR drop                      0.152% (1.06 mV, limit 0.7%)
   power                        27.97 mW
   clock latency and skew, SS   371 ps, 29 ps
   port skew                    20 ps
   clock slew                   27.3 ps
   setup at SS, hold at FF      +24.7 ps, +12.9 ps, in both modes
   wire                         444,736 um on M2 to M5
   DRC markers                  23,187 stock markers of the PDK's deck, none other
   ===========================  ==================================================

The command writes the recorded figures to runs/signoff.csv.

After the matchers' internal assertions were taken out of the RTL (r10),
the whole run was repeated with ``--record`` on the same layout::

    SIGNOFF PASS tme_matcher: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

runs/signoff.csv holds that run's figures.
