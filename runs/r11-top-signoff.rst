r11: the top's grid rebuilt around the matchers, and its whole sign-off run
===========================================================================

After r10 the top's remaining miss in trials was its IR drop. Sign-off's
analysis feeds each matcher's whole current into the centre row of its M5
straps. In a ``--only ir`` trial on the r10 follow-up layout the drop read
3.11% at the north-row matchers and 2.74% at the south row, against 0.84%
at the top's own cells. The matchers' centre rows lay 2.5 to 10 um from the
nearest stack along 0.12 um straps, and each stack had four rows of cuts.

Changes (flow/tme_top/pdn.tcl, flow/tme_top/bumps.py):

- M8 straps of 1.2 um, 1.0 um apart, at a pitch per rail of 6.193 um, a
  32nd of the distance between the two matcher rows' centres, so that a
  VDD and a VSS strap lie 1.1 um either side of each centre row. The grid
  script checks that and stops otherwise. With the straps moved 0.3 um it
  stopped ("no VDD M8 strap centred 1.10 um from the matcher row at
  143.511 um (nearest 0.300 um off)").
- Seven rows of cuts in every M5 to M8 stack. Its M6 landing is 0.52 um,
  under M6's 0.64 um limit. Four windows of the grid (two matcher centre
  rows, a channel, the south strip) run through the PDK's deck showed no
  M6.W.2 and no V7.M7.EN.1 away from the windows' cut edges.
- M9 straps of 1.8 um with one of each rail every 6.25 um, and each bump
  fed along every strap of its rail under its 16 um pad (1,890 points on
  VDD, 1,560 on VSS).

The top was rebuilt from its grid on (about 6 minutes on 4 threads): 0
router violations, setup +51.7 ps and hold +11.0 ps in the flow. The ECO
stage left one port buffer 2% over its library's slew limit
(``port_buffer_cpl_data_104``), which sign-off's 0.32 ns limit passes.

The whole run (``signoff run signoff/tme_top.toml -j 8 --record``, 73
minutes, on commit 17dcd77's layout) ended::

    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  crossings    7 of 7 items passed, 496 s
    PASS  electrical   13 of 13 items passed, 2603 s
    PASS  slack        36 of 36 items passed, 2604 s
    PASS  ir           2 of 2 items passed, 3949 s
            pass drop/VDD: 1.4556 % (at most 1.8), 10.2 mV at u_matcher_3 (627.63, 143.511)
            pass drop/VSS: 1.3539 % (at most 1.8), 9.48 mV at u_matcher_4 (84.558, 341.696)
    PASS  drc          3 of 3 items passed, 4372 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Figures of the whole run

   ===========================  ==================================================
   figure                       value
   ===========================  ==================================================
   die                          712.422 x 449.01 um
   core                         711.882 x 448.47 um
   placed cells                 41,306
   power                        232.0 mW, of which 223.7 mW in the matchers
   setup at SS, hold at FF      +51.8 ps, +9.6 ps
   clock latency and skew, SS   849 ps, 41 ps
   port skew                    24 ps
   clock slew                   33 ps
   wire                         1,051,380 um
   DRC markers                  0 beyond the 13 rules that stock blocks break too
   ===========================  ==================================================

With the matcher's own 0.152% (r09) the two levels' drops stay inside 2.5%.

Flat timing (``make flat-timing``) on this layout::

    func SS  setup_wns=8.1   hold_wns=27.5
    func FF  setup_wns=273.2 hold_wns=9.1
    shift SS setup_wns=202.2 hold_wns=27.5
    shift FF setup_wns=592.7 hold_wns=9.1
    flat timing: PASS

Clock latency over every register of the die is 759 to 847 ps at SS, a
spread of 88.4 ps, and 26.4 ps at most within one matcher.

``make check-scan`` first failed on the placed netlists. Placement's repair
had put a CKINVDCx20 on a matcher chain, and the trace took only INV cells
as inverters. With CKINVDC taken as an inverter, both levels' chains pass on
the placed and on the final netlists (chains 0 to 15 of 4,447 and 4,448
flops in the matchers, 16 to 18 of 3,217 and 19 of 177), and the self-test
still catches every planted fault. ``make check-audit`` passed (0 cells
outside the list, SLVT 1.86% in the matcher and 4.57% at the top), as did
the four-state check and the floorplan targets of both levels.

A build from a clean checkout first gave a different top netlist. The top's
synthesis chose between the matcher's view and a black box when make
started, so in one ``make views`` from nothing the top was synthesized
against a black box. The view is now a prerequisite, and a clone at ab67bd3
then rebuilt the top's netlist, grid, routed DEF, netlist and SPEF byte for
byte equal to this run's.

From a clean checkout of fe70cda, ``make signoff THREADS=8`` (129 minutes)
rebuilt both levels, with the top's synthesized netlist, routed DEF and
SPEF byte for byte those of this run, and ran every step: ``make views``,
the matcher's whole run (SIGNOFF PASS, 28 checks), the top's whole run,
scan shift, four-state, flat timing, audit and floorplan targets with their
self-tests. 11 of 12 steps passed. The top's run passed its other 29 checks
with this run's figures and failed ``record`` ("runs/signoff.csv has no row
for tme_top"), since this run's record was committed after that checkout.
