=============================
Joist-TME integration notes
=============================

Joist-TME reaches the chip as one hard macro, ``tme_top``. Inside it are
eight hardened ``tme_matcher`` partitions in two rows of four, a south strip
with the port registers, dispatcher, collector and status, and a north strip
with the clock entry and the ring node. The block carries its supply mesh
up to M9, its clock trees and its scan chains, so the chip sees a box with
pins on three edges, supply straps on top and nothing to route inside.
Both levels are closed on ASAP7 under the restricted cell list, with the
core clock ``clk`` at 875 MHz (1,142.8 ps) and the ring clock ``ring_clk``
at 100 MHz.

The figures come from the recorded runs, and each names its run. Most
come from r15, a whole sign-off run from a clean checkout of commit
712b0fb, which built both levels, their views and hand-off folders, and
ran the project's own checks and the sign-off command on each level. The
matcher's sign-off and every one of the project's checks passed in r15.
The top's whole run passed as well (SIGNOFF PASS, 29 checks).
r12 to r14 give the figures on the timing models, the
scan enable trees, the top's grid and the GDS. The
ports, formats and rules behind these notes are in the interface
specification (Joist-TME interfaces), and the sizes and budgets are derived
in the specification (Joist-TME specification).


Outline and layers
==================

Both levels have their origin at the lower left corner of the die, (0, 0).
The matchers sit in the top unrotated (orientation N), and the pin map
below is for ``tme_top`` placed the same way. The core starts one row
(0.27 um) inside the die on every side. In the matcher the rows end at y = 175.5 um,
and a routing channel without cells runs above them over the SRAM columns,
so its core is the rows' extent.

.. table:: Outlines (r09 and r11)

   ===============  ==================  ==================  ============  =====
   level            die (um)            core (um)           core origin   run
   ===============  ==================  ==================  ============  =====
   ``tme_top``      712.422 x 449.01    711.882 x 448.47    (0.27, 0.27)  r11
   ``tme_matcher``  168.966 x 186.03    168.426 x 175.23    (0.27, 0.27)  r09
   ===============  ==================  ==================  ============  =====

r15 built both levels to the same outlines.

.. table:: Layers

   ===============  ======================  ===============================  ==================  ===========
   level            signals                 supply                           blocked in the LEF  left free
   ===============  ======================  ===============================  ==================  ===========
   ``tme_top``      M1 (cell pins), M2 to   M1 and M2 rails, M5 straps in    M1 to M9 over the   V9 and Pad
                    M7, pins on M5 (four    the strips and channels, M8      whole outline
                    on M4, west edge)       and M9 mesh, pins on M9
   ``tme_matcher``  M1 (cell pins), M2 to   M1 and M2 rails, M5 straps,      M1 to M5 over the   M6 to M9
                    M5, pins on M5          which are the supply pins        whole outline
   ===============  ======================  ===============================  ==================  ===========

Over the matchers the top uses what they leave free. The buses of the
north-row matchers run on M6 and M7 over the south row, and the M8 and M9
mesh covers the whole die. Nothing of M1 to M9 is left for chip routing over
``tme_top``, and the chip reaches the supply from V9 and the bump layer.

The signal pins sit on the M5 track grid (0.048 um) and the west-edge pins
on the M4 grid (0.048 um). We place the matchers in the top with their
origins on multiples of 0.048 um for that reason, and the chip should place
``tme_top`` the same way.

.. table:: Matcher origins in the top (r15, tme_top 6_final.def)

   ================  ====================  ================  ====================
   south row         origin (um)           north row         origin (um)
   ================  ====================  ================  ====================
   ``u_matcher_0``   (0.288, 50.496)       ``u_matcher_4``   (0.288, 248.688)
   ``u_matcher_1``   (181.248, 50.496)     ``u_matcher_5``   (181.248, 248.688)
   ``u_matcher_2``   (362.208, 50.496)     ``u_matcher_6``   (362.208, 248.688)
   ``u_matcher_3``   (543.168, 50.496)     ``u_matcher_7``   (543.168, 248.688)
   ================  ====================  ================  ====================

The channels between the columns are 11.994 um wide and hold only
repeaters.


Pins
====

All signal pins of the top are 0.024 x 0.084 um shapes on M5 at the south
and north edges, and 0.084 x 0.024 um on M4 at the west edge. The east edge
has none. Positions below are pin centres along the edge, in um from the
die origin, read from the final DEF of r15. Against the build of commit
54e22fa only the ports of the top's own chains 16 to 19 moved. The
direction and meaning of every port are in Joist-TME interfaces, section
Top ports.

The four wide interfaces take the south edge in the interface
specification's order, each group contiguous and in the transport engine's
bit order, which runs from west to east as valid, ready, then data from bit
0 to bit 127. So ``nh_data[0]`` is the westmost data pin of its group and
``cpl_data[127]`` the eastmost pin of the die. The four scan ports of each
south-row matcher sit straight below the matcher's own scan pins, at the
west end of its column, and so separate the groups.

.. table:: ``tme_top`` pins, west to east on the south and north edges, south to north on the west edge

   =====  =====  ===================  =======  ==========================================================
   edge   layer  centres (um)         pitch    ports in order
   =====  =====  ===================  =======  ==========================================================
   south  M5     2.460 to 3.612       0.384    ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``,
                                               ``scan_out[1]`` (matcher 0)
   south  M5     7.644 to 174.828     1.296    ``nh_valid``, ``nh_ready``, ``nh_data[0]`` to ``[127]``
   south  M5     183.420 to 184.572   0.384    ``scan_in[2]``, ``scan_in[3]``, ``scan_out[2]``,
                                               ``scan_out[3]`` (matcher 1)
   south  M5     188.604 to 355.788   1.296    ``sh_valid``, ``sh_ready``, ``sh_data[0]`` to ``[127]``
   south  M5     362.364              \-       ``scan_en``
   south  M5     364.380 to 365.532   0.384    ``scan_in[4]``, ``scan_in[5]``, ``scan_out[4]``,
                                               ``scan_out[5]`` (matcher 2)
   south  M5     368.796, 369.180     0.384    ``scan_in[17]``, ``scan_out[16]``
   south  M5     369.564 to 536.748   1.296    ``hp_valid``, ``hp_ready``, ``hp_data[0]`` to ``[127]``
   south  M5     537.132, 537.516     0.384    ``scan_out[17]``, ``scan_in[18]``
   south  M5     545.340 to 546.492   0.384    ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]``,
                                               ``scan_out[7]`` (matcher 3)
   south  M5     550.140              \-       ``scan_out[18]``
   south  M5     550.524 to 705.324   1.200    ``cpl_valid``, ``cpl_ready``, ``cpl_data[0]`` to ``[127]``
   north  M5     183.420 to 184.572   0.384    ``scan_in[10]``, ``scan_in[11]``, ``scan_out[10]``,
                                               ``scan_out[11]`` (matcher 5)
   north  M5     308.892, 315.852     \-       ``scan_out[19]``, ``scan_in[19]``
   north  M5     316.236 to 351.516   1.008    ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                                               ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
                                               ``ring_out_data[0]`` to ``[15]``
   north  M5     351.900              \-       ``scan_in[16]``
   north  M5     356.220, 360.204     3.984    ``clk``, ``rst_n``
   north  M5     364.380 to 365.532   0.384    ``scan_in[12]``, ``scan_in[13]``, ``scan_out[12]``,
                                               ``scan_out[13]`` (matcher 6)
   north  M5     545.340 to 546.492   0.384    ``scan_in[14]``, ``scan_in[15]``, ``scan_out[14]``,
                                               ``scan_out[15]`` (matcher 7)
   west   M4     242.076 to 243.084   0.336    ``scan_out[9]``, ``scan_out[8]``, ``scan_in[9]``,
                                               ``scan_in[8]`` (matcher 4)
   =====  =====  ===================  =======  ==========================================================

The die's centre line is at x = 356.211 um, so ``clk`` enters just east of
it with ``rst_n`` beside it, and the ring ports stand between 40 and 4 um
west of it.
Matcher 4 has no channel to its west, and its scan ports stand on the west
edge in the row channel beside its pins. The ports of the top's own chains
(16 to 19) were moved by placement to the free spot nearest each chain's
first and last flop, which is why chain 16 enters on the north edge and
leaves on the south.

The supply pins are the M9 straps themselves. ``VDD`` and ``VSS`` each have
114 vertical straps, 1.8 um wide, running from y = 0.261 to 448.749 um
(r15).
The ``VDD`` straps are centred at x = 5.07 + 6.25k um and the ``VSS`` straps
at x = 2.27 + 6.25k um, for k = 0 to 113.

The matcher's 423 signal pins are on its south edge on M5, west to east in
the order of the interface specification's matcher port table, at a pitch of
0.384 um. Its supply pins are its M5 straps, 32 for each rail, 0.12 um wide,
from y = 0.261 (``VDD``) or 0.247 um (``VSS``) to 185.769 um, with ``VDD``
at x = 0.762 + 5.4k um and ``VSS`` at x = 0.570 + 5.4k um (r15).

.. table:: ``tme_matcher`` pins on the south edge (r15, tme_matcher 6_final.def)

   ===========================================================  ===================
   ports                                                        centres (um)
   ===========================================================  ===================
   ``clk``, ``rst``, ``scan_en``                                1.020 to 1.788
   ``scan_in[0]``, ``[1]``, ``scan_out[0]``, ``[1]``            2.172 to 3.324
   ``hdr_valid``, ``hdr_data[0]`` to ``[127]``, ``hdr_credit``  3.708 to 53.244
   ``post_valid``, ``post_data``, ``post_credit``               53.628 to 103.164
   ``cpl_valid``, ``cpl_data``, ``cpl_credit``                  103.548 to 153.084
   ``cfg_inject_prq``, ``cfg_inject_umq``                       153.468 to 153.852
   ``evt_overflow``, ``evt_parity``                             154.236 to 154.620
   ``occ_prq[0]`` to ``[10]``, ``occ_umq[0]`` to ``[10]``       155.004 to 163.068
   ===========================================================  ===================


Power
=====

Supply connection
-----------------

The chip feeds the block from bumps straight onto the top's M9 straps. The
top's grid carries the current down through M8 to the M5 straps of the
strips and channels, the M1 and M2 rails of the top's rows, and onto each
matcher's M5 straps. The via stacks from M8 onto the matchers' straps have
seven rows of cuts, which the matchers' IR drop needs. Those from M5 to M8
in the strips and channels have three, so that each blocks fewer of the
M6 tracks along its M8 strap, where the strip's long buses run (r14).

.. table:: Supply grid of the top (r11 layout)

   =====  ===========  ============  =======================================  ===============================
   layer  direction    width (um)    pitch for each rail (um)                 connects to
   =====  ===========  ============  =======================================  ===============================
   M9     vertical     1.8           6.25, VDD and VSS 2.8 apart              bumps, M8
   M8     horizontal   1.2           6.193, 1.0 um between VDD and VSS        M9, M5 straps, matcher M5 pins
   M5     vertical     0.12          5.4 (strips and channels)                M8, M2 rails
   M2     horizontal   0.018         every row                                M5, M1
   M1     horizontal   0.018         every row                                cells
   =====  ===========  ============  =======================================  ===============================

The M8 pitch is a 32nd of the distance between the two matcher rows' centres,
so that a VDD and a VSS strap lie 1.1 um either side of each centre row.
Sign-off's drop analysis feeds each matcher's whole current into that row.

The bumps are on a 50 um pitch for each rail with 16 um pads. Sign-off's
analysis of the top takes each bump as feed points every 4 um along each M9
strap of its rail under its pad. The chip's bump map must put its pads on
these positions, or on a denser array, for the drop figures below to hold.

.. table:: Bumps assumed by the drop analysis (r11, feed points as committed)

   =====  =============  ====================================  ===========  ============
   rail   bumps          pad centres (um)                      straps       feed points
                                                               under a pad
   =====  =============  ====================================  ===========  ============
   VDD    14 x 9 = 126   x = 13.07 + 50i, y = 25.261 + 50j     3            1,890
   VSS    14 x 8 = 112   x = 35.27 + 50i, y = 50.261 + 50j     2 or 3       1,560
   =====  =============  ====================================  ===========  ============

Power and current
-----------------

Power is sign-off's figure for the final netlist with its extracted wires,
at the TT corner (0.7 V, 25 C) and 875 MHz. It includes the specification's
full-load SRAM power above the kit Liberty's access energy (1.5 mW for each
``fakeram_256x64`` and 2.5 mW for each ``fakeram_256x128``, 17 mW for each
matcher). The matcher's activity comes from the first run of its own
testbench (``+test=basic``), since its configuration names no workload, and the top counts
every matcher at that figure. The top's own cells run the top testbench's
workload. Currents are the power divided by 0.7 V.

.. table:: Power and current at TT

   ==============================  ==========  ============  ======================
   part                            power (mW)  current (mA)  run
   ==============================  ==========  ============  ======================
   one matcher                     27.95       39.9          r15
   eight matchers                  223.6       319.5         r15
   top's own cells                 8.2         11.7          r15 (231.8 less 223.6)
   ``tme_top``                     231.8       331.1         r15
   ==============================  ==========  ============  ======================

Power at SS and FF, and the matcher's logic under the top's workload, were
not measured. The SRAM share is already at full load, so the remaining
11 mW of a matcher is the part that a busier workload can raise.

IR drop
-------

The limit is 2.5% of the supply for each rail, and the drops of the two
levels add, so it is shared between them.

.. table:: Static IR drop at TT against the shares

   ====================  =======  ===================================  ===================================  ===========
   level                 share    VDD                                  VSS                                  run
   ====================  =======  ===================================  ===================================  ===========
   ``tme_matcher``       0.7%     0.14% (1.00 mV)                      0.152% (1.06 mV)                     r15
   ``tme_top``           1.8%     1.455% (10.2 mV)                     1.35% (9.47 mV)                      r15
   both levels           2.5%     1.60%                                1.50%                                r15
   ====================  =======  ===================================  ===================================  ===========

Sign-off's report records one drop figure for the matcher, that of the
worse rail, and its analysis logs give each rail (r15). The top's figures
are measured with three rows of cuts in the strips' stacks (r14).

The top's figure is a bound rather than a map, because the analysis puts a
matcher's whole current into one row of its straps, and the worst points are
those rows. The analysis takes every feed point as an ideal supply, so the
drop in the bumps and the package is the chip's and is not in these
figures.


Clocks
======

``clk`` enters at the middle of the north edge. Its tree runs down the
centre channel and branches along the row channel to the north-row matchers
and along the south strip to the south-row matchers and the top's logic.
Each matcher's ``clk`` pin is on its south edge beside its signal pins, and
the top's tree is balanced against the insertion delay that the matcher's
timing view states, so that the bus registers at both ends see the same
edge. ``ring_clk`` enters west of the centre and stays in the north strip
with the ring node. Both trees are built from LVT buffers with the skew
bounded to 30 ps.

.. table:: Clock tree figures at SS

   ===================================  ===============  ===============  ==========
   figure                               ``tme_top``      ``tme_matcher``  run
   ===================================  ===============  ===============  ==========
   latency of the level's registers     859 ps           371.7 ps         r15
   skew of the level's registers        50.4 ps          24.6 ps          r15
   skew of the port registers           27.3 ps          16.3 ps          r15
   clock slew                           36.8 ps          26.4 ps          r15
   ===================================  ===============  ===============  ==========

The flat timing of the whole die puts the latency of every register at
779.8 to 856.8 ps at SS, a spread of 77.0 ps, with at most 24.5 ps within
one matcher (r15). In r11 and r12 the spread was 88.4 ps. Sign-off's skew
of the top, 50.4 ps (r15), counts only the top's own registers, which flat
timing spreads over 48.2 ps in r15 and 40.0 ps in r12. The rest of the
spread lies between the matcher rows and the top.

.. table:: Mean register clock arrival at SS in flat timing, against the top's mean of 842.0 ps (r15)

   ================  ========  ==============  ================  ========  ==============
   south row         mean      before the top  north row         mean      before the top
   ================  ========  ==============  ================  ========  ==============
   ``u_matcher_0``   822.1 ps  19.9 ps         ``u_matcher_4``   789.7 ps  52.3 ps
   ``u_matcher_1``   824.5 ps  17.5 ps         ``u_matcher_5``   797.1 ps  44.9 ps
   ``u_matcher_2``   836.4 ps  5.6 ps          ``u_matcher_6``   808.5 ps  33.5 ps
   ``u_matcher_3``   815.9 ps  26.1 ps         ``u_matcher_7``   820.1 ps  21.9 ps
   ================  ========  ==============  ================  ========  ==============

On the r11 layout the north row was 54 to 66 ps before the top's mean and
the south row 4 to 16 ps before, although the clock stage had balanced
every matcher to 8 to 18 ps below the mean on estimated wires (r12).

Every boundary path between the top and a matcher sees this offset. A bus
into a north-row matcher loses it for setup, and a bus out of one loses it
for hold. The matchers' 550 ps budgets assume one edge at both ends and do
not cover it, but the top's sign-off does, because the matcher's model
counts from its ``clk`` pin. On the r11 layout the worst bus, into
``u_matcher_6``, arrived 738 ps after the mean clock edge of that matcher's
registers and met by 55.7 ps only because the matcher's side takes 249 ps
of the 562.8 ps left to it (r12). That path was not traced on the r15
layout.

For the chip the offset stays inside the block. The port budgets count from the top's own port registers, so the chip's paths do
not see it. It does mean that the buses into the north row keep their
margin only because the matcher's side uses less than its budget, and that
a matcher rebuilt to use its whole input budget would fail at the top.

The timing views state the insertion delay as a table over the slew at the
clock pin. The values below are for a rising edge with 20 ps of slew.

.. table:: Insertion delay in the Liberty views, min to max (r15, views written from 6_final)

   ======================  ==================  ==================  ==================
   clock pin               SS                  TT                  FF
   ======================  ==================  ==================  ==================
   ``tme_top/clk``         757.8 to 855.6 ps   567.0 to 632.1 ps   455.3 to 510.5 ps
   ``tme_top/ring_clk``    64.2 to 73.9 ps     49.5 to 58.2 ps     40.7 to 49.0 ps
   ``tme_matcher/clk``     330.2 to 369.2 ps   247.5 to 273.0 ps   198.9 to 219.9 ps
   ======================  ==================  ==================  ==================

The skew of the routed top at FF was not recorded by sign-off. The clock
stage's own estimate on placement wires is 25.9 ps over the top's 9,651
``clk`` registers (r15, tme_top 4_cts log).

What the chip must balance to
-----------------------------

Every port budget counts from the mean clock arrival at the block's port
registers. The chip's tree should therefore take ``tme_top/clk`` as a sink
with the insertion delay of the view (``max_clock_tree_path``), so that the
transport engine's and the host queue block's registers get their edge at
the same time as the block's port registers. Sign-off measured a port skew
of 27.3 ps around that mean (r15), against its limit of 30 ps. Any skew on the chip's side between its own
registers and that arrival comes out of the budgets below. ``ring_clk`` is
balanced the same way against the ring ports, but its 4 ns budgets leave
ample room.

Crossings
---------

``clk`` and ``ring_clk`` are asynchronous, and the chip must not relate
them. The only crossings are the request and acknowledge levels of the two
ring handshakes, the ``config_request`` level and the core's running flag,
each through ``tme_sync`` (two plain flops), with the data of each handshake
held until the far side has taken it. The two reset inputs pass through
``tme_reset_sync`` in their own domains. Each crossing and each reset input
is bounded by ``set_max_delay -ignore_clock_latency`` to one core period
(1,142.8 ps), with no hold check, and the chip's constraints must keep these
exceptions. Sign-off's crossing check passed all 7 items (r11, and again in
r15's top run).

In mode ``shift`` both clocks run at 100 MHz (10 ns), still unrelated,
and the crossings and resets keep their bound. At the top ``scan_en`` is
held at 1 in that mode (see Port budgets below).


Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous
at the pins. Each edge passes a two-flop synchronizer in its own domain, so
the chip may assert and release them at any time, alone or together, with
no timing relation to a clock, apart from the power-up order given below.
The minimum length is counted with the clock running. The latency from the
pin to the reset itself is three ``clk`` edges for the core and two
``ring_clk`` edges for the ring, and it does not count towards the length.

.. table:: Reset lengths

   ================  ======================================  =========================================
   reset             minimum, clock running                  what sets it
   ================  ======================================  =========================================
   ``rst_n``         48 ``clk`` cycles (54.9 ns)             the ring node must see the core in reset
                                                             through its synchronizer, on more than
                                                             four ``ring_clk`` periods
   ``ring_rst_n``    8 ``ring_clk`` cycles (80 ns)           four cycles to clear the node and flush
                                                             its synchronizers, with the same again as
                                                             margin
   ================  ======================================  =========================================

.. table:: Behaviour at the ports during and after a reset

   ==========================  ========================================================================
   event                       behaviour
   ==========================  ========================================================================
   ``rst_n`` falls             a transfer at ``nh`` or ``hp`` may complete up to the third ``clk`` edge
                               and is then discarded with everything in flight. ``nh_ready`` and
                               ``hp_ready`` are low from the third edge. A send header or completion
                               may still transfer at the fourth edge, and ``sh_valid`` and
                               ``cpl_valid`` are low from then on
   core in reset               lists, FIFOs, buffers, credits, counters and armed injections are
                               cleared and the core's threshold is 0x0000_1000. The ring keeps running
                               with its register values, but does not acknowledge core-side writes or
                               ``STAT_*`` reads, so the ring master retries them. ``STAT_*`` keep the
                               last snapshot, and a pending snapshot is dropped
   ``rst_n`` rises             ``nh_ready`` and ``hp_ready`` stay low until the ring node has sent the
                               current threshold and it has landed, within 16 ``ring_clk`` cycles of
                               the later of the ``rst_n`` and ``ring_rst_n`` rises. The first
                               transfer is handled as in an empty design, and the first send uses
                               the threshold that the ring holds
   ``ring_rst_n`` falls        from the third ``ring_clk`` edge ``ring_out_valid`` is low and every
                               frame in flight is lost
   ring in reset               the core keeps matching and accepting traffic with the threshold it
                               holds
   ``ring_rst_n`` rises        the node drops beats until it has seen one cycle with
                               ``ring_in_valid`` low. Its registers hold their reset values,
                               ``STAT_*`` read 0 until a snapshot lands, and the core receives the threshold 0x0000_1000 within 8 ``ring_clk`` cycles.
                               A core-side write is not acknowledged until that message has finished
                               (about 10 ``ring_clk`` cycles) and must be retried
   both together               as a core reset with the ring's reset values. ``nh_ready`` and
                               ``hp_ready`` rise only after both resets have ended and the
                               configuration has landed, within the bound given for the ``rst_n``
                               rise
   ==========================  ========================================================================

Note that the core's ready outputs wait for the ring. After a core reset
``nh_ready`` and ``hp_ready`` rise only once the ring node has answered, so
``ring_clk`` must run and ``ring_rst_n`` must be released for traffic to
start. At power-up ``ring_clk`` runs for at least four cycles with
``ring_rst_n`` low before ``rst_n`` is released. The ring's side of the
core-bound handshake keeps its power-up state until the ring reset has acted,
and a core released before then can load that state as a message and open
its ports with a random threshold and armed injections. The full rules, with
every edge, are in Joist-TME interfaces, section Resets.


Timing
======

Corners and derates
-------------------

.. table:: Corners

   ======  ===============  ================================================
   corner  supply, temp.    used for
   ======  ===============  ================================================
   SS      0.63 V, 100 C    setup and hold, both levels closed here
   FF      0.77 V, 0 C      hold, and setup
   TT      0.70 V, 25 C     power and IR drop
   ======  ===============  ================================================

Both modes carry a setup uncertainty of 30 ps and a hold uncertainty of 8 ps
on every clock, and an on-chip variation of 5% (early 0.95, late 1.05) on
cell and net delays. The SRAMs have a typical timing view only, so their
cell delays are derated by 10% (0.90 and 1.10) at every corner instead.
Inputs are driven by ``BUFx2_ASAP7_75t_R``. Outputs are loaded with 4 fF,
and ``hp_ready``, ``cpl_valid`` and ``cpl_data`` with 10 fF for the host
queue block. Sign-off's slew limit on the nets is 0.32 ns. The timing views
are written from the functional constraints without any
``set_driving_cell`` (r12).

Port budgets
------------

A budget is the external input or output delay, counted from the mean clock
arrival at the port registers. An input budget is the latest arrival at the
pin after the edge. An output budget is the time that the chip may take from
the pin to its capturing register, setup included.
Every input goes straight into a flop and every output, the readys included,
comes straight from one, so the block spends its share inside. The minimum
external delay is 0 everywhere.

.. table:: ``tme_top`` port budgets by mode

   ==================================  =================  ===============  ===============
   ports                               beyond the port    ``func``         ``shift``
   ==================================  =================  ===============  ===============
   ``nh_*``, ``sh_*``                  transport engine   460 ps, ``clk``  4 ns, ``clk``
   ``hp_*``, ``cpl_*``                 host queue block   570 ps, ``clk``  4 ns, ``clk``
   ``ring_in_*``, ``ring_out_*``       register ring      4 ns,            4 ns,
                                                          ``ring_clk``     ``ring_clk``
   chains 0 to 18                      scan               570 ps, ``clk``  4 ns, ``clk``
   chain 19                            scan               570 ps,          4 ns,
                                                          ``ring_clk``     ``ring_clk``
   ``scan_en``                         scan               held at 0        held at 1
   ``rst_n``, ``ring_rst_n``           asynchronous       1,142.8 ps       1,142.8 ps
   ==================================  =================  ===============  ===============

``clk`` has a period of 1,142.8 ps in ``func`` and 10 ns in ``shift``, and
``ring_clk`` 10 ns in both. A chain's budget applies to its ``scan_in``
and ``scan_out`` ports. The reset inputs are bounded to one core period
from the pin to the first synchronizer stage, inside the block.

At the top ``scan_en`` is held by case analysis, at 0 in ``func`` and at 1
in ``shift`` as in r11, so sign-off does not time the top's scan enable
tree. Left free, its arrival into the ring node's flops on ``ring_clk``
falls under the crossing bound of one core period, and sign-off's limits
allow no longer bound. Both ways of timing it failed the top's sign-off
(Joist-TME specification, section Scan enable distribution).

Inside the top each matcher's ports have 550 ps in ``func`` and 4 ns in
``shift``, which the specification derives from the bus registers of the
south strip and the longest wire to a north-row corner matcher. In the
matcher timed alone ``scan_en`` is held at 0 in ``func``. In ``shift`` it is
left free there and timed as an input with the 4 ns budget, so that every
flop's scan and functional inputs are timed at 100 MHz.

Results
-------

.. table:: Worst slack

   ======================================  ================  =================  =====
   analysis                                setup             hold               run
   ======================================  ================  =================  =====
   ``tme_matcher`` sign-off, both modes    +14.2 ps (SS)     +13.4 ps (FF)      r15
   ``tme_top`` sign-off, both modes        +50.1 ps (SS)     +9.2 ps (FF)       r15
   whole die flat, ``func`` at SS          +6.5 ps           +29.8 ps           r15
   whole die flat, ``func`` at FF          +281.4 ps         +10.3 ps           r15
   whole die flat, ``shift`` at SS         +182.1 ps         +29.8 ps           r15
   whole die flat, ``shift`` at FF         +584.2 ps         +10.3 ps           r15
   ======================================  ================  =================  =====

Sign-off times the top on the matcher's Liberty view, so the paths inside a
matcher and the pairing of the two levels' budgets are covered only by the
flat timing, which links the top with eight matcher netlists and their
extracted wires. The flat figure lies below the top's for reasons of
scope. In r12 all ten worst flat setup paths ended inside the matchers,
which the top's timing never sees. In r15 the worst flat setup path again
lies inside a matcher, at the +6.5 ps that the matcher's own flow report
reads, while the matcher's sign-off, which extracts the wires afresh, reads
+14.2 ps. The worst slack of each port group was not recorded apart.

Flat timing also compares the matcher's model with flat timing at every
matcher pin, at SS and FF, for setup and hold, with both views on the same
extraction. On the flow's parasitics the model reads within 8 ps of flat
timing at every pin, -7.2 to +7.4 ps at the 2,776 timed pins (r15, and
-6.7 to +6.3 ps in r12), and the check fails beyond that. On sign-off's parasitics the model is up to 26.4 ps optimistic for
hold, at pins with at least 74.7 ps of hold slack at FF (r12), because its
arcs are written from the flow's extraction. Sign-off's extraction of the
matcher exists only after the matcher's whole run, and the top is built
before it, so the model stays on the flow's. The flat timing bounds the
model's optimism at 8 ps on the flow's parasitics only.

Estimates
---------

* Every path through an SRAM rests on the kit's typical-only SRAM view with
  the 10% derate above, at SS and FF alike. That covers all SRAM address,
  data and clock-gate paths inside the matchers, and every figure built on
  them.
* The SPEF of each level comes from the router's extraction with the
  platform's one rule set, read for both corners, and the Liberty views are
  written from it. Sign-off times at its own maximum and minimum RC.
* The Liberty views are boundary models of one corner each, written from
  the flow's extraction. The flat timing is the reference for paths that
  cross into a matcher.
* Power rests on the specification's SRAM figures, not on a characterized
  SRAM.


Test
====

Every flop is a scan flop, the synchronizer stages included, and the chains
are kept to one clock domain each. They are stitched in layout by location,
so they exist only in the layout's netlists, not in the RTL. No chain ends on a synchronizer's
first stage. The scan flops have only a QN output and each stage inverts,
so a chain inverts its data when the count of its inversions is odd, as the
table states. Matcher m (0 to 7) owns chains 2m and 2m + 1, whose ports are
placed beside it as the pin table shows.

.. table:: Scan chains (r15, traced from the final netlists)

   ==========  ==========================  ============  ==========  =========  =====
   chain       ports                       domain        length      inverting  run
   ==========  ==========================  ============  ==========  =========  =====
   2m          matcher m's chain 0         ``clk``       4,447       yes        r15
   2m + 1      matcher m's chain 1         ``clk``       4,448       no         r15
   16          in north, out south         ``clk``       3,217       yes        r15
   17, 18      south edge                  ``clk``       3,217 each  yes        r15
   19          north edge                  ``ring_clk``  177         yes        r15
   ==========  ==========================  ============  ==========  =========  =====

A matcher holds 8,895 scan flops and the top's own logic 9,828 (9,651 on
``clk`` and 177 on ``ring_clk``), 80,988 in all. Shift runs at 100 MHz on
both clocks, so a load of the longest chain takes 4,448 cycles, 44.5 us.
At the top mode ``shift`` holds ``scan_en`` at 1 and times the shift
itself. In the matcher it leaves ``scan_en`` free, so that every flop's
scan and functional inputs are timed at 100 MHz, and with them the change
of ``scan_en`` into and out of capture.

Scan enable
-----------

``scan_en`` is one input, held at 0 in function, that drives every scan
flop's SE pin and the test enable of every clock gate. Each clock gate
(``tme_clock_gate``, an RVT or LVT ``ICG`` cell, 67 in each matcher and 76
at the top in the final netlists of r15) takes ``scan_en`` on its SE pin,
so every gate is open in shift and each SRAM clock runs.

At each level ``scan_en`` reaches its sinks through a planned tree, which
the placement stage builds on free sites once the cells are legal
(Joist-TME specification, section Scan enable distribution). The sinks are
sorted by region, grouped by location into leaves of at most 24 sinks
within 30 um, and joined twelve at a time up to one head a region. A trunk
from the pin drives the heads, with a repeater every 100 um. At the top
the tree ends at the eight matchers' ``scan_en`` pins, where each matcher's
own tree begins. The trees' cells and nets are dont_touch, so later repair
leaves them as built.

.. table:: ``scan_en`` trees on the final databases, extracted wires (r13)

   ===============  ======  ================  ===============  ===========  ======  =====
   level            corner  insertion, worst  insertion, best  slew, worst  fanout  depth
   ===============  ======  ================  ===============  ===========  ======  =====
   ``tme_matcher``  SS      442 ps            194 ps           134 ps       24      4-7
   ``tme_matcher``  FF      265 ps            117 ps           111 ps       24      4-7
   ``tme_top``      SS      492 ps            225 ps           263 ps       24      5-8
   ``tme_top``      FF      305 ps            133 ps           213 ps       24      5-8
   ===============  ======  ================  ===============  ===========  ======  =====

The largest fanout is that of the leaves, and depth counts cells from the
pin. The top's insertion ends at the matchers' pins, so the path from the
top's pin to a flop in a matcher takes less than 492 + 442 = 934 ps at SS.
At the top the clock stage moves some clock gates after the tree is built,
and 50 sinks end with 160 to 263 ps of slew at SS, over the tree's own
bound of 160 ps and under the library's 320 ps (r13).

The placement stage of each level measures every sink of its tree and
stops if one misses 1,000 ps of insertion or 160 ps of slew at SS, so the
two trees in series are held to 2,000 ps. In the matcher's ``shift`` mode
``scan_en`` must settle at every sink within 10,000 - 4,000 - 30 =
5,970 ps, less the SE setup time. There its paths had +5,290 ps of setup
at SS and +86 ps of hold at FF in the flow's timing of the final database,
and the matcher's sign-off read +5,510 ps of setup (r13). In r15 the
matcher's sign-off read a worst setup slack of +5,289.9 ps in that mode at
SS and a worst hold slack of +13.4 ps at FF. At the top the tree is timed
only by the placement stage's check, since sign-off holds ``scan_en`` at 1.

Checks
------

The scan shift check (r15) traced every chain of both final netlists from
``scan_out`` back to ``scan_in`` and shifted zeros, a marker and two
patterns through all 20 chains at once, from an unknown state. Every scan
flop was on a chain (8,895 in the matcher, 9,828 in the top's own logic),
and every chain shifted without an error. Since the layouts hold the
planned trees, ``scan_en`` reaches every scan flop through them. That
simulation has no delays. Shift timing
is covered by sign-off's ``shift`` mode. The flat timing's ``shift``
session holds the scan flops' SE pins at 1 itself, so it times the shift
paths but not the ``scan_en`` trees.

No capture mode of its own and no at-speed mode is constrained, and no
test pattern set or fault coverage is on record.


Register ring
=============

The ring is 16 bits wide on ``ring_clk``. A frame is exactly two
consecutive beats with ``ring_in_valid`` high, the header and then the data,
and frames are separated by at least one idle cycle. The node registers
every beat and forwards it one ``ring_clk`` cycle later, so it adds one
cycle of ring latency.

.. table:: Header beat

   =======  =========================================
   bits     field
   =======  =========================================
   [15]     1 write, 0 read
   [14]     acknowledge, set by the node that takes it
   [13:8]   node id, 0x01 for Joist-TME
   [7:0]    register address
   =======  =========================================

The ring master resends a frame that comes back with the acknowledge at 0,
and a frame that has not come back within 64 ``ring_clk`` cycles of its
header beat. A resend leaves the same state for every register except
``INJECT``, where it can arm a second injection. The registers, the rules
for when the node takes a frame, and the core-bound handshake are in
Joist-TME interfaces, section Register ring.


Cell list and audit
===================

Both levels use a restricted copy of the kit's Liberty and LEF, without
every xp33 drive strength, the 333-family AO, OA, AOI and OAI gates, and the
SLVT flops, latches and clock gates. It holds 471 cells at each corner
(r15). Synthesis, placement, the clock tree, repair and
sign-off all use it, and flops and clock gates are RVT or LVT.

The audit reads each final netlist, clock tree and hold buffers included,
and the top's audit leaves the matchers to their own. Its report is
``LEVEL.audit.txt`` in the hand-off folder.

.. table:: Cell-list audit of the final netlists (r15)

   ===============  ================  ================  ============================  ==========
   level            standard cells    outside the list  SLVT share                    limit
   ===============  ================  ================  ============================  ==========
   ``tme_matcher``  48,183            0                 0.41% (196 cells)             35%
   ``tme_top``      39,402            0                 4.22% (1,661 cells)           35%
   ===============  ================  ================  ============================  ==========


Views
=====

``make views`` collects each level's views from its final database in
build/handoff/LEVEL, with a checksum manifest. The chip needs the
``tme_top`` folder. The ``tme_matcher`` folder serves flat timing, where the
matcher's netlist and SPEF are linked into each of the eight instances, and
the top's read-back and chain trace, which take the matcher from it.

.. table:: Files of build/handoff/LEVEL

   ===============================  ==================================================================
   file                             content and how it is made
   ===============================  ==================================================================
   ``LEVEL.gds``                    streamed from the final DEF with the kit's cell layouts. The top
                                    takes each matcher from the matcher's own GDS. The kit's SRAMs
                                    have no layout and stay empty cells. It is written without
                                    timestamps, and two streams of one DEF gave equal files (r14)
   ``LEVEL.lef``                    abstract of the final database, every occupied layer blocked over
                                    the whole outline, pins and supply straps as in the layout
   ``LEVEL_CORNER.lib``             timing models for SS, TT and FF, written from the final database
                                    and its SPEF, one corner a session, from the functional
                                    constraints without any ``set_driving_cell`` (r12)
   ``LEVEL.v``                      the final netlist with the scan flops and chains, the clock
                                    trees, the ``scan_en`` tree, repair and hold buffers. It also
                                    holds the fillers and taps, which are physical only and are
                                    dropped before timing
   ``LEVEL.spef``                   the router's extraction of the final layout
   ``LEVEL.func.sdc``,              the constraints of each mode resolved on the final database at
   ``LEVEL.shift.sdc``              SS and FF, in a session of their own. Every port delay counts
                                    from the clock pin of one register of the built tree, which the
                                    file's header names with the mean tree arrival at SS and FF. The
                                    files read without the sign-off command
   ``LEVEL.audit.txt``              the cell-list audit of the final netlist, which must end in
                                    AUDIT PASS. The top's audit leaves the matchers to their own
   ``LEVEL.scan_chains.txt``        each chain traced from the final netlist, with its length, the
                                    flops it takes in each matcher, its inversion and its clock, and
                                    the count of scan flops on no chain
   ``LEVEL.scan_chains.plusargs``   each chain's length and inversion as plusargs of the scan shift
                                    bench
   ``manifest.txt``                 SHA-256 of every other file in the folder, written only when the
                                    audit and the chain trace have passed
   ===============================  ==================================================================

The project's own constraints (constraints/LEVEL.MODE.sdc) are not in the
folder. They take the mean clock arrival from a procedure of the sign-off
command (``at_mean_arrival``), so they read only where that command is
installed. The folder's SDC is what the timer writes after that procedure
has run on the final database, and the session that writes it stops if a
line still needs the procedure.

Two checks judge the folder, each with a self-test. All four passed in
r15.

.. table:: Checks of the hand-off

   ======================================  ======================================================================
   check                                   what it does
   ======================================  ======================================================================
   ``make check-handoff-sdc``              times every endpoint of each level and mode on the final database,
                                           setup at SS and hold at FF, once with the flow's constraints and once
                                           with the hand-off SDC in a session that cannot see the sign-off
                                           installation. The two must time the same endpoints, and every
                                           endpoint's slack must agree within 0.1 ps
   ``make check-handoff-sdc-selftest``     the check must fail on a copy of the top's functional SDC with one
                                           output delay 20 ps longer and name that port, and a hand-off session
                                           that can see the sign-off installation must stop
   ``make check-views-readback``           checks each folder against its manifest, loads every LEF and Liberty
                                           view (the top's with the matcher's) and compares their pins, times
                                           tests/cases/tme_top_wrapper.v on the top's Liberty views at SS, TT and
                                           FF, and links each netlist, fillers and taps left out, to the
                                           restricted library and the matcher's views. It also requires the audit
                                           to have passed and every scan flop to be on a chain
   ``make check-views-readback-selftest``  three damaged copies must each fail the read-back for their own
                                           reason: the matcher's SS Liberty view with its cell renamed, read with
                                           the matcher's views and with the top's netlist, and the top's LEF cut
                                           in half
   ======================================  ======================================================================

.. table:: Hand-off SDC against the flow's constraints (r15)

   ===============  =====  ================  ===============  =========  ========================
   level            mode   worst setup, SS   worst hold, FF   endpoints  largest difference
   ===============  =====  ================  ===============  =========  ========================
   ``tme_matcher``  func   +6.5 ps           +14.3 ps         18,872     0.0000 ps
   ``tme_matcher``  shift  +5,290.2 ps       +14.3 ps         27,834     0.0000 ps
   ``tme_top``      func   +58.5 ps          +10.3 ps         21,689     0.0000 ps
   ``tme_top``      shift  +155.6 ps         +10.3 ps         21,689     0.0000 ps
   ===============  =====  ================  ===============  =========  ========================

These are the flow's own timing of the final databases, not sign-off's,
which extracts the wires afresh. The endpoint count is that of setup, and
the top's hold check times 21,566 endpoints. The read-back found 423 signal pins in the
matcher's LEF and each of its Liberty views, 599 in the top's, and linked
both netlists with no cell left unresolved (r15).

The tools that run each step are listed in the tools notes
(tools/README.rst).


Release 1.1
===========

Release 1.1 is the top of release 1.0 after one functional ECO, and the
chip takes it in place of 1.0 without any change to its floorplan, wiring
or timing budgets. A send is now rendezvous when its length is at least
the threshold, where 1.0 sent it by rendezvous only above the threshold
(doc/interface.rst, send header).

What the chip sees
------------------

The module is still ``tme_top``, with the same ports, pins, outline and
supply connections. The ECO started from 1.0's routed database and kept
every start cell in place, so the pin shapes, their layers and their order
on each edge are those of 1.0. That includes the top's own scan ports of
chains 16 to 19, which the placement stage of 1.0 placed beside their
chains: sign-off's frozen check compares ports, pins, pin order, outline,
clock tree and placement against 1.0 and found no change in any of them.

.. table:: Files of build/handoff/tme_top_1_1 against 1.0's

   ================================  ===========  ================================================
   file                              against 1.0  why
   ================================  ===========  ================================================
   ``tme_top.gds``                   changed      87 new gates, 61 removed, 263 nets routed again
   ``tme_top.lef``                   equal        the abstract sees only pins and blockages
   ``tme_top_SS.lib``, TT, FF        changed      the port arcs follow the new extraction
   ``tme_top.v``, ``tme_top.spef``   changed      the new cone
   ``tme_top.func.sdc``, shift       equal        the clock tree is 1.0's, so the resolved port
                                                  delays are too
   ``tme_top.scan_chains.*``         equal        no register was added, removed or restitched
   ``tme_top.audit.txt``             changed      the netlist's path and the SLVT count
   ================================  ===========  ================================================

The matcher is unchanged. Its folder is the one of 1.0, and the 1.1
manifest lists the matcher files that 1.1 was built on with their hashes;
``make views`` stops if any of them differs from the matcher's own
manifest.

Register programming
--------------------

``THRESH_LO`` and ``THRESH_HI`` hold the same bits at the same addresses,
with the same reset value of 0x0000_1000, but the value now means the
smallest rendezvous length. Software written for 1.0 that programmed the
largest eager length N must program N + 1 to keep its behaviour (and can't
express "everything eager", which 1.0 gave with 0xFFFF_FFFF, except for a
send of exactly 0xFFFF_FFFF bytes). Software that wants every message sent
by rendezvous programs 0.


Release 1.2
===========

Release 1.2 holds the function of release 1.1 and adds spare cells at both
levels, so that a later fix can be made in metal alone. The chip takes it
in place of 1.1 with no change to its floorplan, wiring or timing budgets.
It was signed off by run r19, one ``make signoff RECORD=1`` from a clean
checkout of commit ecc4952 (SIGNOFF PASS on ``tme_matcher-1_2`` and
``tme_top-1_2``), whose hand-off folders are byte-equal to the files
described here.

What the chip sees
------------------

The module is still ``tme_top``, with the same ports, pins, outline and
supply connections, and each matcher is still ``tme_matcher`` with the LEF
of 1.0, byte for byte. The abstract shows pins and blockages only, and the
spares sit in free sites under blockages that were already there. The
spare stage started from the routed 1.0 matcher and the routed 1.1 top
and moved no start cell; sign-off's frozen check compares ports, pins, pin
order, outline, clock tree and placement against those starts and found
no change but the spare flops, which it counts as new clock sinks.

.. table:: Files of build/handoff/tme_matcher_1_2 against 1.0's

   ==================================  ===========  ================================================
   file                                against 1.0  why
   ==================================  ===========  ================================================
   ``tme_matcher.gds``                 changed      1,222 spares and ties, 188 tie nets routed
   ``tme_matcher.lef``                 equal        the abstract sees only pins and blockages
   ``tme_matcher_SS.lib``, TT, FF      changed      the cell area (+119.9 um2), and tables whose
                                                    index points follow the new extraction
   ``tme_matcher.v``, ``.spef``        changed      the spares, their ties and tie nets
   ``tme_matcher.func.sdc``, shift     equal        the clock tree is 1.0's
   ``tme_matcher.scan_chains.*``       plusargs     the 94 spare flops are listed as on no chain,
                                       equal        the chains are 1.0's
   ``tme_matcher.audit.txt``           changed      the spares in the counts
   ``tme_matcher.spare_map.csv``       new          every spare's name, master, threshold voltage,
                                                    cluster and place
   ==================================  ===========  ================================================

.. table:: Files of build/handoff/tme_top_1_2 against 1.1's

   ================================  ===========  ================================================
   file                              against 1.1  why
   ================================  ===========  ================================================
   ``tme_top.gds``                   changed      1,300 spares and ties, and the 1.2 matchers
   ``tme_top.lef``                   equal        the abstract sees only pins and blockages
   ``tme_top_SS.lib``, TT, FF        changed      the cell area, and the port arcs follow the new
                                                  extraction and the 1.2 matcher's views
   ``tme_top.v``, ``tme_top.spef``   changed      the spares, their ties and tie nets
   ``tme_top.func.sdc``, shift       equal        the clock tree is 1.1's
   ``tme_top.scan_chains.*``         plusargs     the 100 spare flops are listed as on no chain,
                                     equal        the chains are 1.1's
   ``tme_top.audit.txt``             changed      the spares in the counts
   ``tme_top.spare_map.csv``         new          the top's spares, as for the matcher
   ================================  ===========  ================================================

Between 1.0 and 1.2 the matcher's Liberty tables moved by at most 2.3 ps at
SS, where every index point stayed. At FF one table (``cpl_data[63]``,
falling arc from ``clk``) moved 16.5 ps in one column because its third
load index point moved, not because a delay changed. The 1.2 manifest of
the top lists the 1.2 matcher files it was built on with their hashes, as
1.1's does for 1.0's.

Spare maps
----------

Each 1.2 folder holds ``<level>.spare_map.csv``, written by the spare
stage. A row gives the spare's instance name, master, threshold voltage,
cluster and lower-left corner in um in the level's own coordinates; a
matcher's spares lie at those places inside each of its eight instances.
Every spare's inputs are tied low through a ``TIELOx1`` of its cluster and
its outputs are open, so the spares draw leakage only (the matcher's
leakage rose by 0.8 uW at sign-off's typical corner, runs r18 and r19). The
specification's release 1.2 section gives the cluster mix and the rules
for a metal-only ECO: which layers may change, and how a spare flop is
brought onto the clock tree and into a scan chain.


Release 1.3
===========

Release 1.3 is a metal-only ECO on the spares of release 1.2's top. It
makes a zero-length send eager at any threshold and adds the read-only
``REVISION`` register. The chip takes it in place of 1.2 with no change to
its floorplan, pins, base masks or timing budgets, and the matchers are
1.2's.

What the chip sees
------------------

The module is still ``tme_top``, with the same ports, pins, pin order,
outline and supply connections, and each matcher is still 1.2's
``tme_matcher``: the 1.3 manifest lists the 1.2 matcher files that the top
was built on with their hashes, and ``make views`` stops if any of them
differs from the 1.2 matcher's own manifest. No cell was added, removed,
resized or moved, and nothing was refilled, so every cell keeps its site
and the clock tree and scan chains are 1.2's.

Only wiring masks change. A mask set for 1.3 reuses 1.2's masks of the
base layers (wells, implants, fin, gate, active, local interconnect, V0),
of M1, and of V7, M8, V8 and M9, and remakes these twelve:

   V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

The patch's new wiring lies on M2 to M4 with V1 to V3. The nets that it
routes again lose their old wiring, which reached up to M7 on some of
them, so M5 to M7 and V4 to V6 change too, by removal only. The mask list
(``make check-mask-list``) compares the 1.3 GDS with 1.2's layer by layer
by merged geometry, and found exactly these twelve changed. M1 holds new
and removed V1 vias' enclosures, which lie on the cells' pins, so its
shapes differ while its mask is equal.

.. table:: Files of build/handoff/tme_top_1_3 against 1.2's

   ================================  ===========  ================================================
   file                              against 1.2  why
   ================================  ===========  ================================================
   ``tme_top.gds``                   changed      the twelve wiring masks above
   ``tme_top.lef``                   reordered    the same 601 pins with the same shapes, the
                                                  supply pins first, since the 1.3 database was
                                                  read back from the DEF
   ``tme_top_SS.lib``, TT, FF        changed      the port arcs follow the new extraction
   ``tme_top.v``, ``tme_top.spef``   changed      41 spares rewired, 102 nets
   ``tme_top.func.sdc``, shift       equal        but for the comment's mean tree arrival, which
                                                  moved by 0.1 to 0.3 ps; the clock tree is 1.2's
   ``tme_top.scan_chains.*``         equal        no flop was added or restitched
   ``tme_top.audit.txt``             changed      the netlist's path
   ``tme_top.spare_map.csv``         changed      each spare's use, and each used spare's
                                                  function and nets
   ``tme_top.mask_list.txt``         new          the mask list against 1.2, layer by layer
   ================================  ===========  ================================================

What the host sees
------------------

Two rules change (interface specification, Send header and Registers):

* A send is rendezvous when its length is at least the threshold and not
  0. A zero-length send is eager at every threshold. Releases 1.1 and 1.2
  sent a zero-length send by rendezvous at threshold 0, so software that
  programs threshold 0 to send everything by rendezvous now gets every send
  that carries data by rendezvous and every zero-length send eager, which
  needs no handshake. Nothing else about the threshold changes.
* ``REVISION`` at ring address 0x05 reads 0x0103. Releases up to 1.2 read
  0 there, so driver software can tell a 1.3 engine from an earlier one by
  reading 0x05. A write to it is ignored and starts no core-bound message.

Spare map
---------

``tme_top.spare_map.csv`` of 1.3 gives each spare as 1.2's does, and marks
each spare that the patch used with its function and nets. The spares left
free, and their reach, are in the specification's release 1.3 section.


Release 1.3.1
=============

Release 1.3.1 is a second metal-only ECO, on the spares of release 1.3's
top. It mends one defect of 1.3 and adds no function: a core reset now
drops a core-bound message that the ring node took and the core had not
landed, where 1.3 landed it once the reset ended. The chip takes it in
place of 1.3 with no change to its floorplan, pins, base masks or timing
budgets, and the matchers are 1.2's.

What the chip sees
------------------

The module, ports, pins, pin order, outline, supply connections, clock
tree, scan chains and matchers are those of 1.3 (and of 1.2). Two spares
of ``c47`` are rewired and seven nets are routed again, and no cell is
added, removed, resized or moved. A mask set for 1.3.1 reuses 1.3's masks
of the base layers, M1, V7, M8, V8 and M9, and remakes the same twelve
wiring masks as 1.3 did (V1 to V6 and M2 to M7): the new wiring lies on M2
to M4, and the rerouted nets' old wiring leaves M5 to M7 (``make
check-mask-list-1-3-1``, against the 1.3 GDS).

.. table:: Files of build/handoff/tme_top_1_3_1 against 1.3's

   ================================  ===========  ================================================
   file                              against 1.3  why
   ================================  ===========  ================================================
   ``tme_top.gds``                   changed      the twelve wiring masks above
   ``tme_top.lef``                   equal
   ``tme_top_SS.lib``, TT, FF        changed      the port arcs follow the new extraction
   ``tme_top.v``, ``tme_top.spef``   changed      2 spares rewired, 7 nets
   ``tme_top.func.sdc``, shift       equal
   ``tme_top.scan_chains.*``         equal        no flop was added or restitched
   ``tme_top.audit.txt``             changed      the netlist's path
   ``tme_top.spare_map.csv``         changed      the two ``c47`` NAND2s' use and nets
   ``tme_top.mask_list.txt``         changed      the mask list against 1.3
   ================================  ===========  ================================================

What the host sees
------------------

The registers and rules are 1.3's, and ``REVISION`` still reads 0x0103, so
software cannot tell 1.3.1 from 1.3 by it. One case changes. A
core-side write (``THRESH_LO``, ``THRESH_HI``, ``INJECT`` or ``SNAPSHOT``)
that the ring acknowledged in the last ring cycles before the node saw a
core reset, and that the core had not landed, is dropped with the core's
state. An ``INJECT`` so acknowledged arms nothing, and a ``SNAPSHOT``
reports nothing, so ``STAT_*`` keep the last snapshot that landed. A
threshold so written stays in ``THRESH_LO`` and ``THRESH_HI`` and reaches
the core with the configuration after the reset. Software that resets the
core re-issues an injection or a snapshot it still wants once the readies
have risen.


Known limits
============

These are the project's known limits, as the project overview lists them
(Joist-TME, section Known limits). They are what sign-off does not judge
here, or judges in part, and the weaknesses found so far.

* The IR drop at the top is a bound. Sign-off's analysis feeds each
  matcher's whole current into the centre row of its M5 straps. The top's
  grid is laid out for that, with M8 straps either side of each centre row
  (Joist-TME specification, section Power and IR drop). The real current
  of a matcher spreads over its straps, so the figure at the matchers is a
  bound rather than a map of the drop.
* DRC at the top ran on 648 of the die's 3,240 windows, as sign-off draws
  them for a design of this size. Another seed draws others. The matcher's
  ran on 65 of its 323 windows in runs r17, r18 and r19.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* Mutant survivors are matcher 18, 95 and 106 and top 10, 14 and 17 in
  sign-off's mutant runs. Matcher 95 is proved equal to the RTL under every
  reachable state (checks/proofs/mutant_proofs.sh). For 18 and 106 the
  proof was still undecided after 900 s each, and they stay argued, not
  proved. The bound checkers catch top 10, 14 and 17 in the project's own
  runs (``make check-checkers-selftest``), but sign-off's bench can't list
  them, since its design check counts a ``bind`` as the bench reaching
  inside the design.
* The internal assertions live in bound checkers (tb/checkers), which run
  in the project's RTL runs of both benches and in the four-state runs,
  not in sign-off's bench, gate-level simulation or mutant runs.
* The top's bench runs take about 44 s together, over sign-off's 40 s aim.
  This is a note, not a failure.
* The matcher's timing model is written from the layout flow's extraction.
  Against flat timing on sign-off's parasitics it is up to 26.4 ps
  optimistic for hold, at pins with at least 74.7 ps of hold slack (r12).
  Flat timing bounds the model's optimism at 8 ps on the flow's parasitics
  only.
* At the top, the clock stage moves some clock gates after the scan enable
  tree is built, and 50 of its sinks end with 160 to 263 ps of slew at SS,
  over the tree's own 160 ps bound and under the library's 320 ps (r13).
* At the top, mode ``shift`` still holds ``scan_en`` at 1, so sign-off
  does not time the top's scan enable tree. Left free, its arrival on
  ``ring_clk`` falls under the one-period crossing bound, which no longer
  bound may replace. The tree is timed at the top only by the placement
  stage's own check of every sink against 1,000 ps and 160 ps at SS. The
  matcher's shift mode times it as a 4 ns input.
* The matcher's global route is at its limit. Trial placements that
  changed the functional placement overflowed by one or two edges (r13).
  The flow is repeatable at its pinned thread counts.
* The hand-off SDC is written by the timer, which drops the comments of
  the exceptions.
* Flat timing of the whole die is the project's own script. Sign-off times
  the top on the matcher's Liberty view.
* All levels hold about 330,500 cells (sign-off's all_levels_cells)
  against about 190,000 in the description, and each level's size check
  passes.

Two more points follow from the kit. The SRAMs are empty cells in the GDS,
so the chip must merge a layout of the memories before tape-out checks. The
kit has no antenna rules, so no antenna rule was checked on either level.
