r20: release 1.3 on the working build
=====================================

Run r20 is the development run of release 1.3, on the working build that
holds releases 1.0 to 1.2 as r18 left them. ``make final-eco-1-3`` ran the
ECO stage of commit a6625f0 on the routed 1.2 top, ``make gds-eco-1-3``
and ``make views`` wrote its GDS and hand-off, and ``signoff run
signoff/tme_top_1_3.toml -j 8`` ran whole from 07:01 to 09:07 UTC
(7,630 s), beside the project's own checks of 1.3. The 1.2 matcher's
sign-off report that the top's levels check reads is r18's. The run's
verdict line::

    SIGNOFF FAIL tme_top-1_3 (not signed off): 28 passed; failed: electrical, record; open: frozen; not applicable: antenna, rebuilt, faults

Three checks did not pass.

* electrical: 7 pins over the slew limit at SS, all on one net, the QN
  net of length bit 15 (``port_data_q[110]``), at 333 ps against 320. The
  patch had sent that bit 33 um to ``c18``, and an ``SDFHx1`` QN output
  drives little. The fix is in the next section.
* frozen: open on its pending row. The layer item counts each VIA12 that
  a rerouted patch net adds or drops as a change of M1 (97 of them), since
  the via has an M1 enclosure. The mask list, which compares M1 by merged
  geometry, found M1's mask equal (below). Every other item passed: ports,
  pins, pin order, outline, clock tree, placement, base layers, and V7,
  M8, V8 and M9.
* record: runs/signoff.csv has no row for ``tme_top-1_3`` yet. The row is
  written by the clean-checkout run with ``--record``.

The slew fix (commit fc56745)
-----------------------------

``c18`` now takes only the five bits whose QN nets already drive a buffer
(bits 1, 2, 3, 5 and 13), tapped at the buffers, and the other 27 bits go
to ``c06`` and ``c13``, within 25 um of their flops. Two more M4 keep-outs
stand where the stage's final check then found patch wires at held wires'
line ends. The stage and the checks that the fix touches ran again on the
working build (r20-fix, 09:08 to 09:40 UTC): the stage, GDS and views,
a partial sign-off run of equiv, rtl, frozen, parasitics, electrical,
slack and corners (1,536 s), and the project's own checks of 1.3 that
read the layout (spare check and map, audit, floorplan, mask list, scan
shift, flat timing, hand-off constraints, read-back and the pictures). All
of them passed, and frozen is open on its tool row alone (100 VIA12
changes). Its verdict line::

    SIGNOFF PARTIAL tme_top-1_3 (not signed off): 6 passed; open: frozen; not run: lock, design, bench, ...

.. table:: Worst slew on the length's QN nets at SS, in ps

   ====================================  =====================  =====================
   design                                flow's extraction      sign-off's parasitics
   ====================================  =====================  =====================
   r20 (bit 15 at ``c18``)               360.3 (bit 15)         333.3 (bit 15)
   after the fix                         292.7                  282.8
   ====================================  =====================  =====================

1.2 against 1.3
---------------

.. table:: Release 1.2 (r19) against release 1.3 (r20, and r20-fix where it differs)

   ==========================================  ======================  ==============================
   figure                                      1.2                     1.3
   ==========================================  ======================  ==============================
   top setup and hold slack                    +53.3, +9.2 ps          +54.0, +9.2 ps (r20), +53.9,
                                                                       +9.2 ps (r20-fix)
   cells added, removed, resized, moved        1,300, 0, 0, 0          0, 0, 0, 0
   nets routed again (bound)                   279 (400)               103 (103) in r20, 102 (102)
                                                                       after the fix
   classify registers, setup and hold, flow    +154.8, +22.2 ps        +58.9, +22.3 ps
   classify registers, sign-off parasitics     +183.3, +17.8 ps        +91.6, +17.9 ps
   static IR drop, top                         1.45%                   1.46%
   power, top (workload)                       231.8 mW                231.9 mW
   cells outside the list                      0                       0
   SLVT share, top                             4.90%                   4.90%
   spares used, free                           0, 1,100                41, 1,059
   masks changed                               every layer (respin)    V1 to V6, M2 to M7
   all_levels_cells                            330,438                 330,479
   flat timing, setup SS and hold FF           +6.5, +10.3 ps          +6.5, +10.3 ps
   model against flat, every matcher pin       -7.3 to +7.4 ps         -7.3 to +7.5 ps (r20), -7.3
                                                                       to +7.4 ps (r20-fix)
   DRC markers beyond a stock block's          0 (sampled)             0 (sampled)
   ==========================================  ======================  ==============================

all_levels_cells grows by the 41 used spares, which now count as logic.
The SLVT share does not change, since every spare, used or not, was
already in the netlist.

The classify registers' figures, the nets and the masks are those of the
fixed patch. The own checks of r20 itself (on the design of a6625f0) passed
too: four-state and checker runs, the zero-length and REVISION tests with
their self-test, the spare check with its self-test (16 planted faults),
the mask list with its self-test, scan shift, flat timing, and the hand-off
constraints and read-back.

Mutants and coverage of the 1.3 function, from r20's bench runs: lines
912 of 912, branches 351 of 351, mutants 27 of 30 (90%), control logic
20 of 20. The draw is 1.2's, with the same three survivors (top 10, 14 and
17), and no mutant lands on the new logic.

DRC windows of the patch
------------------------

The die is cut into 72 by 45 windows of 9.9 by 10.0 um, and the deck ran
on 648 of them, the same 648 as in the 1.2 runs (the draw follows the die
and the seed, not the design). ``make patch-windows`` found the fixed
patch's wiring in 56 windows, 48 of them checked. The 8 not checked are
listed in the README's known limits.

Trace of the top's setup slack from 1.1 to 1.2
----------------------------------------------

The top's setup slack moved from +50.1 ps (1.1) to +53.3 ps (1.2). Two
partial runs of the slack check traced it: the 1.1 top gave +50.1 ps
again, and the 1.2 top timed on the 1.0 matcher's views in place of
1.2's gave +53.3 ps, as with its own. So the matcher's views do not move
it. The worst path, from ``cpl_ready`` to
``u_collector.g_bus[5].occupancy_q[4]``, has the same cells and delays in
both releases; its launch moved 3.3 ps earlier. Port budgets count from
the mean clock arrival at the port registers, and the spare stage's route
of 1.2 moved clock wiring, so that mean arrival, and with it every port
path's launch, moved. The cause is the 1.2 top's own extraction.

What went unchecked
-------------------

* The fix was not signed off whole: r20-fix ran no DRC, IR, power, LVS,
  routing, crossings, goals or function checks on it. The fix changes
  wiring only, and the function is r20's. Its whole sign-off, with
  ``--record``, is the clean-checkout run that closes the release.
* The 1.3 spare check's self-test ran on r20's design, not again on the
  fix.
* DRC ran on 648 of 3,240 windows; 8 windows with patch wiring were not
  among them.
* equiv and rtl compare with ``scan_en`` at 0.
* The mask list compares GDS layers, not colour masks, and ties no change
  to a net.
