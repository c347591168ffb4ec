==========================
Joist-TME design review
==========================

The specification was reviewed before design work by working concrete cases
through it. Findings 1 to 12 come from the review of the architecture and
findings 13 to 16 from the second review of the specification. Every fix is
in the specification, and none eases a requirement. Finding 13 replaces the
shared completion pool, and with it the fix of finding 12.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With empty lists, header H1 and post P1 of one key arrive in cycle 0
       and post P2 of the same key in cycle 1. P1 takes H1 in flight and P2,
       which also saw H1 in flight, takes it again, so two completions name
       H1's descriptor and P2 is never posted. Likewise with a full UMQ, H
       overflows and a post of the same cycle still takes it.
     - high
     - A request may take an older one in flight only after missing its
       own whole list, and only if the older one will be stored (missed, not
       taken, append list not full). The one-cycle resolve loop keeps a
       taken bit per request in flight.
     - matcher testbench, run test=collide (three requests at offsets 0 to
       3, append list empty and full); both Murphi models, with each check
       removed as a seeded fault
   * - 2
     - A receive for a rare tag stays in row 0 while 1,023 receives of
       another context are posted and matched behind it. The head never
       moves, the rows run out with a handful of valid entries and the next
       miss overflows. On the way each header walks up to 250 empty rows.
     - high
     - The OR of each row's valid bits lets the head and every walk skip
       empty rows. With no free row and fewer than 1,024 valid entries the
       list compacts in order. Overflow happens only at 1,024 valid entries.
       While such an entry pins the head row, hits taken from the next row
       run at four fifths, a limit that the specification states.
     - matcher testbench, runs test=longlived (no overflow, rate reported
       against four fifths) and test=full (overflow at 1,024, none at
       1,023); top testbench, run test=overflow
   * - 3
     - Headers match receives in order, one per cycle. The header in compare
       while the previous one empties the head row sees the old row, misses
       and walks, so every fourth header costs two cycles. That gives 67% of
       the rate at four lanes and 50% at two.
     - high
     - Every search compares the head and next rows in one cycle, and the
       resolve loop uses the next row's hits when the head row has just
       emptied.
     - top testbench, run test=workload (``hit_rate_pct`` with lists that
       span several rows)
   * - 4
     - Row r is written when the tail moves on to r+1, and the next-row
       prefetch then reads r+1 from the SRAM, which still holds the previous
       lap. A header matches the stale lane 0 and returns an old buffer.
       Parity was checked only on SRAM reads, so an injected error was
       reported or not depending on the list length.
     - high
     - The tail row is always taken from the tail register, and it has no
       SRAM address until it is written (finding 14). Parity is checked on
       every compare source.
     - matcher testbench, runs test=wrap and test=parity (injection at short
       and long lengths gives the same completion); Murphi pipeline model
   * - 5
     - With both resets released together the core accepted a send about
       29 cycles before the threshold's handshake landed and classified it
       against the power-up value. A core reset alone loaded the default
       threshold while the ring register still read back the programmed one.
     - high
     - The core's copies reset to the ring registers' reset values. After a
       core reset the core holds ``config_request`` until the ring has sent
       the current values, and ``nh_ready`` and ``hp_ready`` stay low until
       they land, so the reset need not be long.
     - top testbench, runs test=reset_core, test=reset_ring and
       test=reset_both (a send in the first accepted cycle with a programmed
       threshold, from a random state)
   * - 6
     - The SRAM Liberty charges 1.345 pJ on every clock edge, so an SRAM
       clocked every cycle draws 2.35 mW before its stated full-load power,
       about 24 mW per matcher. At about 1.3 W/mm2 a 50 um bump array with
       one point per bump reads about 2.2% at the top, above a 1.5% share,
       while the matcher's own drop is about 0.2%.
     - high
     - Each SRAM clock is gated to the cycles that access it. The 2.5% is
       split 0.7% in the matcher and 1.8% at the top. Each bump is fed as
       points along the M9 straps under its pad.
     - sign-off ir at both levels, with the bump points at the top
   * - 7
     - The PDK's SRAM model writes the OR of the new and the old word.
       After the first lap every rewritten row reads wrong, and in four-state
       simulation a fresh row reads X.
     - medium
     - Our own simulation models of both macros replace the word, and the
       sign-off configuration names them as the macro models.
     - matcher testbench, run test=wrap; sign-off gatesim
   * - 8
     - Rows 20 to 40 each hold one valid receive, matched one per cycle,
       while receives are appended one per cycle. Each head advance needs a
       row read and every fourth append a row write, 1.25 accesses per cycle
       on one port, so the stream runs at 80%.
     - medium
     - None in this memory organization. The specification states the limit
       of four fifths.
     - matcher testbench, run test=sparse (rate reported against four
       fifths)
   * - 9
     - Eight receives and eight unexpected messages with disjoint keys are
       stored and each cycle a header and a post both hit. Two completions
       are due per cycle and the port carries one, so the accept rate falls
       to 50%.
     - medium
     - The rate applies to streams that need at most one completion per
       cycle, and ``hit_rate_pct`` is defined that way. The specification
       states the drain case.
     - top testbench, runs test=workload and test=drain; matcher testbench,
       run test=drain
   * - 10
     - The upstream node sends a threshold write in the first ring cycle
       after ``ring_rst_n`` rises, while the synchronizer still holds the
       node in reset, and the write is lost unseen. A status read during a
       core reset alone is taken although the logic behind it is in reset.
     - medium
     - Frames carry an acknowledge, set only when the node and, for a
       core-side register, the core are out of reset. The master retries a
       frame without it, and the specification gives the earliest access.
       A core reset lasts at least 48 ``clk`` cycles, more than four ring
       periods, so that the node sees every core reset.
     - top testbench, runs test=reset_ring (a frame in the first ring cycle
       after reset) and test=reset_core (status reads three and four ring
       cycles into a core reset of the minimum length)
   * - 11
     - About 6,800 scan flops at 0.3645 um2 leave about 0.067 um2 for each
       of about 15,000 other cells. Hold on the 768 data and 20 control
       inputs of the typical-only SRAM views needs 800 to 3,900 delay cells,
       so the 146 x 157 um outline would run at 56 to 59%, not 52%.
     - medium
     - The outline is sized from the placed area with scan, hold and repair
       included: about 152 x 166 um for the matcher and 650 x 408 um for the
       top, fixed at RTL freeze from the routed area.
     - floorplan check script (placed utilization) at the first placement;
       the outline at RTL freeze
   * - 12
     - A FIFO of four 128-bit entries per completion bus is 4,096 flops,
       which with the port, bus and ring registers makes about 9,400 flops,
       two thirds of the 14,000-cell estimate before any mux.
     - medium
     - The shared pool first chosen here fails (finding 13). The collector
       now has a buffer of six entries per bus, 6,144 flops, and the top's
       estimate is raised to about 9,600 flops and 18,000 cells, within the
       28,000 cells planned in the top's limits.
     - sign-off size at the top (cell count at first synthesis)
   * - 13
     - With a credit round trip of about five cycles, a pool of 8 reserved
       and 5 shared entries fails. A context in partition 0 streams and
       stops, and its matcher keeps the shared credits because no port
       returns them. A context in partition 1 then gets one completion per
       5 cycles. If every matcher starts with 5 credits instead, 40
       completions can arrive while ``cpl_ready`` is low, and 13 entries
       overflow.
     - high
     - No shared pool. Each completion bus has its own buffer of exactly
       ``CPL_CREDITS`` = 6 entries, more than the four-cycle credit round
       trip, and exactly that many credits. This changes the architecture
       and the top's size (finding 12).
     - top testbench, runs test=workload (one context streaming in one
       partition, then in another) and test=random (``cpl_ready`` low for
       long stretches with all eight matchers completing)
   * - 14
     - The PRQ holds 1,022 entries in 255 full rows and a tail row of two,
       and each cycle a header hits in the head row and a post is appended.
       In the third cycle the post needs a new row while all 256 rows are
       occupied with 1,021 valid entries, so the list compacts with about
       255 reads and 255 writes. The rate is about three pairs per 510
       cycles.
     - high
     - A row's SRAM address is freed once the head or next register holds
       the row, and the tail row gets its address only when it is written.
       Those rows keep their valid bits with their registers, so a list has
       256 SRAM rows plus three register rows for 1,024 entries.
     - matcher testbench, run test=compact (the nearly full stream must not
       compact and must hold one pair per cycle)
   * - 15
     - A frame took several beats with no delimiter. When ``ring_rst_n``
       falls after the node has taken two beats, the frame never returns
       and the master, which retried only frames that came back without an
       acknowledge, waits forever. When the reset ends during a later beat,
       the node decodes data as a header and can write a wrong register.
     - high
     - A frame is exactly two beats and frames are separated by an idle
       cycle. After reset the node drops its input until it has seen an
       idle cycle. The master resends a frame that has not returned within
       64 ``ring_clk`` cycles.
     - top testbench, runs test=ring_cut and test=reset_ring (reset in each
       beat of a frame)
   * - 16
     - Only ``ring_rst_n`` falls, close to the ring edge at which the node
       loads a new threshold and raises its request. Asserted
       asynchronously into synchronous-reset flops, the reset changes their
       inputs inside the setup window. The request captures 1 while the data
       flops are half new and half reset, and about 3 ns later the core loads
       a threshold that was never written. RTL simulation has no such skew.
     - high
     - Both edges of each reset pass through ``tme_reset_sync``, two plain
       scan flops. They delay both edges alike, so they add latency but not
       length to the reset, and the minimum lengths are set by what the
       reset must clear. The held data of each handshake has no reset and
       stays stable while its request is up.
     - sign-off crossings at the top (each reset input reaches only its
       synchronizer); top testbench, run test=reset_ring (reset in each
       cycle of a handshake)

Release 1.2 plan
================

The spare plan of release 1.2 (specification, release 1.2) was reviewed
against the sign-off checks and the project's own checks before the
clusters were fixed. Findings 17 to 21 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 17
     - The frozen comparison's clock tree item counts every flop that the
       stage adds as a new sink of the tree, whether its clock is tied or
       not, so the spare flops fail it against the start database.
     - medium
     - The spare flops (``spare_c*_sdfhx1_r*``) are the frozen table's only
       exception, with that reason. Every other start cell, and every other
       spare, stays under ports, pins, pin order, outline, clock tree and
       placement.
     - sign-off frozen check on tme_matcher-1_2 and tme_top-1_2, 7 of 7
       items (runs r18 and r19)
   * - 18
     - The scan trace and the floorplan check take any scan flop on no
       chain for a fault, so each spare flop fails both. Dropping the rule
       would also pass a functional flop that lost its chain.
     - high
     - Both accept only a flop named ``spare_*`` whose clock, data, scan
       input and scan enable are driven by a tie cell and whose output is
       open, and list and count such flops. Any other unchained flop, and a
       spare that breaks one of the rules, still fails.
     - ``make check-spare-scan-selftest`` and
       ``check-spare-floorplan-selftest`` (a renamed spare, a spare's
       scan enable on ``scan_en``, a spare's output on a net), and the 1.2
       scan and floorplan runs (r18, r19)
   * - 19
     - On a final database the floorplan check counted the fillers in the
       SRAMs' hold rooms and halos as cells, so the final 1.0 matcher read
       83 to 87% full where its placed database had met the target.
     - medium
     - Fillers are left out of both counts, as they already were from the
       utilization sum. The final matcher's hold rooms now read 3 to 5%
       full.
     - floorplan runs on the final DEFs of 1.1 and 1.2, and
       ``check-spare-floorplan-selftest`` (spares stacked in a hold room,
       one spare in a halo)
   * - 20
     - A cover of the south strip and the channels alone leaves the north
       strip out of reach: the ring node's logic lies about 190 um from the
       south strip and farther than 60 um from the channels' ends.
     - high
     - Reach is measured over every logic cell of the level, so the cover
       places clusters where the north strip's cells are (``c48`` and
       ``c49`` beside the ring node, ``c47`` in the channel below). The
       strip's ends hold no logic cell (none above y = 400 um west of
       x = 120 um or east of x = 600 um), so no cluster is needed there.
     - ``make check-spares-top`` (worst reach 51.5 um of 60; r18, r19),
       the plan's own reach check, and the ``hole`` case of ``make
       check-spares-selftest``, which fails the check on reach alone
   * - 21
     - The matcher's global route is at its limit, and cells added in free
       sites beside the list channels overflowed it before (r13). The
       spares add pins and tie nets in the same rows, and bring the
       matcher's utilization from 51.6% to 52.1%.
     - medium
     - Spares keep 2 um clear of the soft blockages beside the SRAMs and
       at the channel's mouth. A global route of the 1.2 matcher from
       scratch overflows two gcell edges by one track each, where 1.0's has
       none; a 5 um margin moved one edge and left two, so the weighting
       stands. The stage's own route, which keeps every routed wire,
       finished with no violation, as a metal-only ECO would route.
     - ``make trial-route-spares`` (r18) and sign-off routing of
       tme_matcher-1_2 (r18, r19); the overflow is listed under the README's known limits

Release 1.3 plan
================

The plan of release 1.3 (specification, release 1.3) was reviewed against
the 1.2 netlist, the sign-off checks and the first runs of its stage.
Findings 22 to 27 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 22
     - Rebuilding 1.1's classify cone from spares misses setup. The cone is
       87 gates, it met setup only in SLVT, and the spares near the send
       engine are mostly RVT xp5 gates. Even the smallest delta missed by
       245 ps in its first form, where the zero test's results crossed 50
       to 85 um from weak gates.
     - high
     - The patch is the smallest delta: a zero test of the length in
       parallel with the compare, and one NAND2 (with an inverter of the
       compare) at the compare's two loads. The low bits, which start the
       carry chain, take single-pin inputs in the nearest cluster or come
       from buffers that their flops already drive, and each cluster's
       result crosses to ``c17`` through a BUFx4 or an INVx3. Only bits
       whose QN nets already drive a buffer go to the far cluster, since a
       weak QN net sent there broke the slew limit in r20.
     - the stage's patch endpoints at SS on the flow's wires and on
       sign-off's parasitics, sign-off slack of tme_top-1_3 (run r20) and
       sign-off electrical and slack of the fixed patch (r20-fix)
   * - 23
     - The REVISION cone does not fit the north clusters: the ring's output
       bits come from a read mux of 50 to 70 gates by an estimate from the
       RTL, and only ``c47``, ``c48`` and ``c49`` reach the ring node.
     - medium
     - A decode of 0x05 on a read beat is ORed into the D nets of the three
       bits that 0x0103 sets, six gates and four inverters in ``c47``. The
       read beat is taken from its buffered copy 59 um away, since the OR2
       that starts it lies 103 um away, beyond the top's reach of 60 um.
     - sign-off equiv and rtl of tme_top-1_3, the revision test on the 1.3
       RTL and its self-test on 1.2's (``make check-eco13-bench-selftest``)
   * - 24
     - The ECO route moves neighbours and the clock trunk, unseen by any
       check of the patch, since the router takes up nets that it touches
       even with their wiring fixed or dont_touch.
     - high
     - Every net but the patch's is held as special wiring in a scratch
       session read from the DEF, and the patch's routed wiring is spliced
       into the patched DEF. The splice checks every other line equal to
       the 1.2 DEF. The held wiring is judged without M4's line-end and
       corner rules, so the whole design is checked again with its wiring
       regular, and keep-outs stand where that check found the patch's
       wires too close.
     - the splice's own check (41,286 nets equal to 1.2's), the final
       check (0 violations), sign-off frozen (clock tree, placement,
       nets_rerouted) and DRC of tme_top-1_3 (r20, and frozen again in
       r20-fix)
   * - 25
     - The 1.3 rule reverses 1.1's threshold-0 setting: 1.1 sent a
       zero-length send by rendezvous at threshold 0, and 1.1's
       threshold_edge test and the reset tests' length helper expect it.
     - medium
     - The 1.3 patch changes threshold_edge's length-0 case at threshold 0
       to eager and makes the length helper return 1 where a threshold is 0,
       never 0. The interface specification gives the rule of each
       release, and the integration notes tell the host.
     - the zero_length test, the 1.3 bench runs of sign-off (r20) and the
       self-test on 1.2's RTL
   * - 26
     - A dont_touch spare can't be rewired: the edits of the ECO are
       refused on a dont_touch instance or net, and release 1.2 set both on
       every spare and tie net.
     - medium
     - The stage clears dont_touch on the spares it uses and on their tie
       nets, edits, and sets it again, and the final session sets it on
       every spare and tie net of the read-back database.
     - the stage's log (41 spares rewired, 1,300 dont_touch) and the 1.3
       spare check, which finds every unused spare tied and open
   * - 27
     - Sign-off's frozen layer item counts each VIA12 that a rerouted net
       adds or drops as a change of M1, since the via has an M1 enclosure,
       although the enclosure lands on the cell pin's M1. Any metal-only
       change that reaches a cell pin fails it so.
     - medium
     - The item stays pending with a 'tool:' reason, and the mask list,
       which compares M1 by merged geometry, stands in for it. The patch
       was not changed for it.
     - ``make check-mask-list`` and its self-test (r20)

Release 1.3.1
=============

Release 1.3.1 answers a defect found in release 1.3 after its layout and
two findings on the testbench and the documents. Findings 28 to 31 come
from working reset cases through the 1.3 RTL at its ports.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 28
     - A core reset clears the core's acknowledge but not the ring node's
       core-bound request. An ``INJECT`` whose header the node takes up to
       about three ring cycles before it sees the reset lands after the
       reset and arms an injection, so the first header stored in each
       matcher comes back as a parity error. A ``SNAPSHOT`` taken so lands
       the emptied core's counts, and a reset that clears the acknowledge
       before a ring edge samples it lands the message twice.
     - high
     - The node clears ``command_request_q`` while its synchronized
       ``core_running`` is low, ahead of a new load (release 1.3.1). The
       layout takes it as a metal-only patch of two spares in ``c47``.
     - ``reset_inject`` and ``reset_core`` on the 1.3.1 RTL, which fail on
       1.3's in ``make check-eco131-bench-selftest``, and sign-off's
       equiv and rtl of tme_top-1_3_1 (r22)
   * - 29
     - The testbench's snapshot check accepted the emptied core's
       snapshot, which the interface specification forbids, so it passed
       on the defect of finding 28.
     - high
     - ``core_reset_in_snapshot`` fails on the emptied core's snapshot
       again and sweeps from three ring cycles before the header. The
       plan's reset table states the outcome that holds.
     - ``reset_core`` (7 errors on 1.3's RTL, none on 1.3.1's)
   * - 30
     - The interface specification stated rules that the design does not
       keep (``STAT_*`` refused until the configuration lands, the readies
       rising after both resets at power-up, the matcher's ``rst`` of any
       length, the scan ports' place) and left others to be guessed.
     - medium
     - The documents give the design's rules: the read window in ring
       cycles of both ``rst_n`` edges, the power-up order, a matcher
       ``rst`` of two or more cycles, the pin order by reference to the
       integration notes, and the eight gaps (second write, ``SNAPSHOT``
       bits, readies' bound, acknowledged own frame, ``ring_rst_n`` high
       time, stopped ``ring_clk``, valid held, ``clk`` range).
     - no test changes; items on the read window, the second write and
       the readies were checked in throw-away simulations of the ring
       node and status block, and the matcher's ``rst`` by reading its
       RTL
   * - 31
     - ``REVISION`` reads 0x0103 in release 1.3.1 as in 1.3, so software
       cannot tell the repaired engine from the defective one.
     - low
     - None. The register gives the release's major and minor number, and
       the fix adds no function. A new value would need another change of
       the ring's read decode.
     - listed under the README's known limits
