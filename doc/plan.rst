=========================
Joist-TME specification
=========================

Joist-TME is the tag-matching send and receive offload engine of the 800G HPC
adapter. It takes network message headers and host posts, each 128 bits per
cycle on valid/ready, and matches every header against the posted receives
of its communicator and every posted receive against the unexpected messages
that arrived before it, in MPI order. Sends are classified as eager or
rendezvous against a programmable size threshold and leave as send headers.
Every match, overflow and parity error leaves as a 128-bit completion.

The design is a top level, ``tme_top``, holding eight identical hardened
partitions, ``tme_matcher``, on ASAP7 under the restricted cell list, with a
core clock of 875 MHz (period 1.1428 ns). A register ring on its own 100 MHz
clock sets the threshold, arms parity injection and reads status.

Ports, registers, formats and every externally visible rule, including the
outcome wherever two requests meet on one list, entry or resource, are given
in the interface specification.


Function
========

The dispatcher sends each header and each posted receive to one matcher,
chosen by folding the 12-bit context to three bits
(``ctx[2:0] ^ ctx[5:3] ^ ctx[8:6] ^ ctx[11:9]``). Wildcards never cross a
context, so each matcher owns its contexts and the eight matchers never need
to agree on anything.

Each matcher keeps two ordered lists of at most 1,024 valid entries:

* the PRQ holds posted receives and is searched by headers;
* the UMQ holds unexpected messages and is searched by posts.

A header scans the PRQ oldest first and removes the first receive whose
context is equal and whose source and tag are equal or wildcarded by the
receive. A hit returns a "receive matched" completion, and a miss appends the
header to the UMQ. A post does the same against the UMQ and appends to the
PRQ on a miss. A miss whose append list already holds 1,024 valid entries
returns an "overflow" completion, and nothing is stored. An entry whose
parity is wrong never matches: the search that reaches it drops it and
returns a "parity error" completion. Each matcher behaves exactly as if it
executed its requests one at a time in the order the top accepted them, with
the header first when a header and a post are accepted in the same cycle.

Sends never enter a matcher. A send whose length is at most the threshold is
eager, otherwise rendezvous. Send headers leave in acceptance order.


Units
=====

.. table:: Units of the top level

   ========================  =========================================================  ==========
   unit                      function                                                   clock
   ========================  =========================================================  ==========
   ``tme_net_in``            ``nh`` port register, two-entry skid, context hash         ``clk``
   ``tme_host_in``           ``hp`` port register, skid and hash, splits receives from  ``clk``
                             sends
   ``tme_send_engine``       eager or rendezvous in the cycle after acceptance, send    ``clk``
                             queue and ``sh`` port register
   ``tme_dispatcher``        one slot per cycle in acceptance order, request credits,   ``clk``
                             16 registered request buses
   ``tme_collector``         eight completion buses, a buffer of ``CPL_CREDITS``        ``clk``
                             entries each, round-robin to the ``cpl`` port register
   ``tme_status``            overflow and parity counters, occupancy sums, core side    ``clk``
                             of the ring handshakes, threshold and injection copies
   ``tme_ring_node``         ring frames, ring registers, ring side of the handshakes   ``ring_clk``
   ``tme_matcher`` (x8)      two lists, order stage, compare and resolve, completions   ``clk``
   ========================  =========================================================  ==========

The matcher is about 22,000 cells and ten SRAMs. The top was estimated at
14,000 cells with a shared completion pool. The collector now has its own
buffer of ``CPL_CREDITS`` (6) entries of 128 bits for each of the eight
completion buses, 6,144 flops in all. With the port registers and skids,
the request bus registers, the send queue, the ring node and the status
sums, the top RTL holds about 9,600 flops, and the estimate becomes about
18,000 cells. First synthesis replaces this estimate, against the 28,000
cells planned in the top's limits.


Data formats
============

The 128-bit formats of headers, posts, send headers and completions, the
64-bit list key with its parity, and the descriptor are given in the
interface specification, section Data formats. Tag, source and context are
32, 16 and 12 bits everywhere. Only posted receives carry wildcard flags.


Pipeline and latency
====================

A first-row hit (a header whose receive sits in the head or next row of the
PRQ) passes the registers below. Edge 0 is the rising ``clk`` edge at which
the header transfers at ``nh``, and the latency is counted in edges up to the
one at which its completion transfers at ``cpl``, with ``cpl_ready`` high.
No combinational path runs between the top and a matcher.

.. table:: First-row hit, header in to completion out

   ====  ========================================================================
   edge  register loaded
   ====  ========================================================================
   0     ``nh`` port register (``tme_net_in``)
   1     request bus register (``tme_dispatcher``)
   2     matcher header FIFO
   3     compare stage registers (order stage pops the slot)
   4     resolve stage registers (compare against head, next and tail rows)
   5     completion format registers (resolve loop, removal)
   6     matcher output register ``cpl_valid``, ``cpl_data``
   7     collector buffer of the matcher's bus
   8     ``cpl`` port register (round-robin arbitration)
   9     completion transfers at ``cpl``
   ====  ========================================================================

The latency is 9 cycles, against a limit of 11 with no contention. The top
testbench measures the largest first-row hit latency and prints it as
``FIGURE hit_latency_cycles``.

Credits and buffer depths
-------------------------

The buses between the top and the matchers are registered at both ends, so a
sender cannot see a ready signal and uses credits instead. A credit comes
back one round trip after it was spent, and a bus keeps one transfer per
cycle flowing only if it holds at least a round trip of credits. For a
request bus the loop is:

.. table:: Request credit round trip (header and post buses)

   ====  ===================================================================
   edge  event
   ====  ===================================================================
   0     dispatcher spends the credit and loads the request bus register
   1     the request is written into the matcher's header or post FIFO
   2     the order stage pops it and the matcher's credit pulse register
         (``hdr_credit`` or ``post_credit``) is set
   3     the dispatcher's credit input register captures the pulse, which
         counts as a credit in the same cycle
   4     the same credit loads the next request
   ====  ===================================================================

The completion loop is the same length: the matcher spends a credit as it
loads ``cpl_valid`` (edge 0), the collector writes its buffer (1), pops it
into the ``cpl`` port register and sets ``cpl_credit`` (2), the matcher's
credit input register captures the pulse (3), and the credit loads the next
completion (4). Four credits therefore keep each bus at full rate.

The shared package sets ``HDR_DEPTH``, ``POST_DEPTH`` and ``CPL_CREDITS`` to 6,
and each receiving buffer has exactly that many entries: the header and post
FIFOs of each matcher and the collector's buffer for each completion bus.
The two credits above the round trip also keep full rate if layout adds one
register stage to each direction of a bus. Both ends reset their counters on
the core reset, the sender to six credits and the receiver to an empty
buffer.

The dispatcher keeps one order for everything the top accepts. A slot (the
header and post accepted in one cycle) waits until every part has a credit
on its matcher's bus and the send engine has room, and younger slots wait
behind it. A matcher that stops taking requests (a long walk or a
compaction) therefore holds back all traffic once its FIFO is full. This is
intended: it keeps the order simple and the rate limits below are stated for
traffic that resolves in the head and next rows.


Matcher
=======

Each list is one ``tme_list`` with five single-port SRAMs: four
``fakeram_256x64`` hold the keys, one lane each, and one ``fakeram_256x128``
holds the four 32-bit descriptors of a row. SRAM row ``r`` holds four
entries. The architecture allows rows of two or four lanes (``LANES`` = 2
gives half-word rows and a ring of 512 rows). The chosen value is
``LANES`` = 4, and every figure in this specification is for four lanes.
The valid bits are flops, 1,024 for the SRAM rows and four with each row
register, and the OR of a row's valid bits lets the head and every walk skip
an empty row at no cost.

Three row registers hold keys, descriptors and valid bits: head, next and
tail. When a row is loaded into the head or next register, its SRAM address
and valid bits are freed. The tail row fills in its register and takes an
SRAM address only when it is written out, once full, in one cycle to all
five SRAMs (they have no write mask). It is searched from the register until
the next append moves the tail on. So the SRAM holds only the rows between
the next row and the tail row, and a list holds up to 256 SRAM rows besides
the head and next rows and a partly filled tail row.

Every search compares the head and next rows in one cycle (eight compares at
four lanes), and the tail register, which is searched directly. A search that
misses these walks the occupied SRAM rows oldest first, one row a cycle, and
stops new requests of both kinds in that matcher until it ends. A full-list
miss takes about 256 cycles. The next row is prefetched from the SRAM while
the head row still holds entries, so the head moves on without a bubble.
SRAM read data is used only in the cycle after the read.

When the tail needs an SRAM address and none is free while fewer than 1,024
entries are valid, the list compacts. It reads the occupied rows in order and
writes them back packed, one access per cycle on the single port, and the
matcher takes no new request until it ends. Because the head and next rows
free their addresses, a nearly full PRQ with one header hit and one append
per cycle never compacts (design review, finding 14).

Order is kept by three rules. The loop of valid-bit mask, first-of-four
select and removal closes in one cycle, so the next search of a list sees the
previous removal, and it keeps a taken bit for each request in flight. A
request may take an older request of the other kind that is still in flight
only after missing its own whole list, and only if that request will really
be stored (it missed, nobody took it, and its append list is not full). A
walk and a compaction stop new requests of both kinds. Parity is checked on
every compare source: the three registers, SRAM rows and requests in flight.

The two protocol models settled how the compare and resolve stages treat
rows that move under a waiting request. These rules bind the RTL:

* A slot is compared in the cycle it moves into the resolve stage, against
  the row registers of that cycle. A slot that waits in the compare stage
  compares again every cycle, so a stall never leaves stale hits.
* Hits are held by row and lane and are masked at resolve with the valid
  bits of that cycle. When a row is freed, the hits held for it by every
  waiting request are cleared, because the next append can make the freed
  row the tail and a stale hit would then take a new entry.
* An entry appended after a request's compare is never a list hit for that
  request, which sees it only through the in-flight compare.
* After a compaction every request waiting to resolve compares again,
  because packing moves the entries its hits point at.
* Injection applies to the first append that resolves after the flag is
  armed. A request stored with injected parity is, for every younger
  request, a stored entry with bad parity: it is removed with a parity-error
  completion in scan order and is never taken in flight.

.. include:: matcher.rst


Rates and their limits
======================

Each matcher takes one header and one post per cycle, and the top takes one
of each per cycle, while searches resolve in the head and next rows. This
holds for a single context that sends all traffic to one matcher. The
completion port carries one completion per cycle, so the rate is stated for
a stream that needs at most one completion per cycle: matched pairs, in which
one side is appended and the other hits, mixed with sends. The top
testbench's workload measures it as ``FIGURE hit_rate_pct`` (headers plus
posts accepted per cycle, in percent of two, over at least 2,000 steady
cycles with every output ready). The target is 100.

Three cases are limited by the design, and the specification states their
rates:

.. table:: Stated rate limits

   ================================================  =====================================  ==============
   case                                              limit                                  rate
   ================================================  =====================================  ==============
   a header and a post both hit in the same cycle    one completion per cycle at ``cpl``    one request
   (both lists drained at once)                                                             per cycle
   every head row holds a single valid entry while   1.25 SRAM accesses per cycle on one    four fifths
   receives are appended one per cycle               port (a row read per head advance,
                                                     a row write per fourth append)
   a long-lived entry pins the head row and hits     the next row is read from the SRAM     four fifths
   are taken from the next row                       only when the last entry of the row
                                                     before it is taken
   ================================================  =====================================  ==============

The first case is measured by the top testbench's drain run, the second by
the matcher testbench's sparse run and the third by its longlived run, and
each run reports its rate against the figure above. The first two limits
follow from the port widths and the memory organization. The third is a
limit of the present prefetch, which reads one row ahead of the head.


Floorplan
=========

The outline of both levels is fixed at RTL freeze from the routed area.
RTL freeze was declared at commit 83e85e3, with the matcher routed at
168.966 x 186.03 um (core 168.426 x 175.23 um, 51.5% utilization) and the
top at 712.422 x 449.01 um (core 711.882 x 448.47 um). At 52% the
matcher's placed cells and SRAMs would need a core of 28,990 um2, against
the 29,513 um2 it has. From the freeze on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The
figures below are the first floorplan, sized from the placed cell area with
scan flops, hold buffers and repair included, since these add 20 to 40% to
the synthesized area.

Matcher floorplan
-----------------

The matcher holds ten SRAMs (eight ``fakeram_256x64`` of 16.72 x 42.0 um and
two ``fakeram_256x128`` of 16.72 x 84.0 um) in four columns of 126 um: a
column holds three 256x64, or one 256x64 and the 256x128. The west edge
column (mirrored, pins east) and the inner-left column (pins west) face the
PRQ channel. The inner-right column (mirrored) and the east edge column face
the UMQ channel. Each channel holds its list's valid bits, row registers and
compare logic. A south strip holds the input FIFOs, order stage and
completion FIFO, and every signal pin.

.. table:: Matcher outline

   ====================================  ===================================
   item                                  size
   ====================================  ===================================
   SRAM area                             8 x 702.2 + 2 x 1,404.5 = 8,427 um2
   standard cells, placed                about 4,700 um2
   width                                 4 x 16.72 (columns) + 2 x 40
                                         (channels) + 5 (halos) = 152 um
   height                                126 (columns) + 30 (south strip)
                                         + 10 (halos, north rows) = 166 um
   area                                  152 x 166 = 25,232 um2
   utilization, SRAMs included           (4,700 + 8,427) / 25,232 = 52%
   ====================================  ===================================

The placed outline differs from these first figures. Synthesis gave about
5,500 um2 of cells before scan, so the channels are about 50 um wide and the
south strip about 55 um. The first route (run r06) also showed that the two
inner columns, back to back, form a wall 33 um wide that the nets between
the list channels can cross only above the SRAMs. So the columns stop
10.18 um below the core's top edge, leaving a channel with no rows, stacked
SRAMs sit ten M4 tracks apart, and the logic that serves both lists is held
in the south strip (run r07). The matcher is now 168.97 x 186.03 um at 50.4%
placed utilization, and the top 712.42 x 449.01 um (1.59:1, run r08).

Supply rails run on M1 and M2 with straps up to M5, and the supply pins are
on M5. Signals route on M1 to M5. All signal pins are on the south edge on
M5, west to east in the order of the port table of the interface
specification.

Top floorplan
-------------

.. table:: Top outline

   ============================  ===========================================
   item                          size
   ============================  ===========================================
   width                         4 x 152 (matchers) + 3 x 12 (channels)
                                 + 2 x 3 (edges) = 650 um
   height                        50 (south strip) + 166 + 12 (row channel)
                                 + 166 + 14 (north strip) = 408 um
   aspect ratio                  650 / 408 = 1.59, long edge south
   ============================  ===========================================

The matchers sit in two rows of four with 12 um plain channels. The south
strip holds the port registers, send engine, dispatcher, collector and
status. Each request bus register and each completion buffer sits in the
strip below its matcher's column. The north strip holds the clock entry and
the ring node. All four wide interfaces are on the south edge in the pin
order of the interface specification, and the ring, clocks and resets are on
the north edge.

The buses of the south-row matchers run straight up into their pins. The
buses of the north-row matchers run on M6 and M7 over the south-row
matchers and drop to their M5 pins in the row channel. The top routes on M1
to M7, and M8 and M9 carry power.


Clocks
======

``clk`` enters at the middle of the north edge, runs down the centre channel
and branches along the row channel to the north-row matchers and along the
south strip to the south-row matchers and the top logic. The matcher's clock
pin is on its south edge beside its signal pins. The top tree is balanced
against each matcher's insertion delay from its timing model, so the bus
registers at both ends see the same edge within the skew limit at port
registers (5% of the period or 30 ps on ASAP7).

``ring_clk`` stays in the north strip with the ring node. The two clocks are
asynchronous. The only crossings are the two ring handshakes, the
``config_request`` level and the core's reset state seen by the ring, each
through ``tme_sync`` (two plain flops), and the two reset inputs, each
through ``tme_reset_sync``.


Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low. Both edges of each
pass through ``tme_reset_sync`` in its own domain, two plain scan flops,
because every functional flop uses synchronous reset (the ASAP7 scan flops
have no asynchronous reset) and an unsynchronized assertion could land in
the setup window of a reset flop. The top registers the synchronized core
reset once more, in one copy for each top unit and one for each matcher (the
matcher's ``rst``), so the top and all eight matchers enter and leave reset
on the same edge. Inside the matcher ``rst`` goes to its reset flops with no
further register, within the 562.8 ps that its input budget leaves. Clock
gates in front of reset flops are enabled during reset. The synchronizers and
the held data of the two ring handshakes have no reset.

Minimum lengths
---------------

Both resets may be asserted at any time, alone or together. The minimum
length is counted with the clock running. The time from the pin to the
reset itself (three ``clk`` edges for the core, two ``ring_clk`` edges for
the ring) is latency and does not add to the length.

.. table:: Core reset, ``rst_n`` low for at least 48 ``clk`` cycles

   ===========================================================================  ======
   what it must cover                                                           cycles
   ===========================================================================  ======
   every reset flop of the core cleared, top and matchers on the same edge      1
   core-side synchronizers of the ring handshakes flushed                       2
   the core's running flag, low for the length of the reset, passed by the      45
   ring's two-flop synchronizer and then seen on two more ``ring_clk`` edges,
   so that the node refuses a ``STAT_*`` read whose header arrives three ring
   cycles into the reset: more than four ``ring_clk`` periods (40 ns), with
   the synchronizer's setup window and a margin
   minimum: 54.9 ns                                                             48
   ===========================================================================  ======

With 16 cycles (18.3 ns), shorter than two ``ring_clk`` periods, the node may
never see the core reset at all, and a status read during that reset would be
acknowledged. The rule for such reads is given in the interface
specification, section Resets.

Because both ends of every credit loop are reset on the same edge, and every
valid and credit flop on the buses is reset, nothing in flight on a bus
survives a reset of any length. The length is set by the ring, which must
see the core reset to stop acknowledging core-side writes and status reads
and to drop a pending snapshot that the reset has lost.

The resend of the configuration after a core reset does not lengthen the
reset either. The core raises ``config_request`` when its reset ends and
holds it until the configuration message has landed, and ``nh_ready`` and ``hp_ready`` stay low
until then, so no request is accepted with a stale threshold however long the
ring takes to answer.

.. table:: Ring reset, ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles

   ===========================================================================  ======
   what it must cover                                                           cycles
   ===========================================================================  ======
   every reset flop of the ring node cleared (frame state, ``ring_out_valid``,  1
   handshake request and acknowledge)
   the core sees the command request fall and lowers its acknowledge            1
   (two ``clk`` synchronizer stages and a register, under 4 ns)
   ring-side synchronizers (command acknowledge, status request, core           2
   running, ``config_request``) flushed, so that the node leaves reset with
   a true view of the channel and the core
   sum                                                                          4
   minimum, with a margin of the same size                                      8
   ===========================================================================  ======

Frames in flight during a ring reset are lost, and the ring master retries a
frame that has not come back within 64 ``ring_clk`` cycles. A frame cut by the
reset is never decoded from its middle, because the node ignores its input
after reset until it has seen one cycle with ``ring_in_valid`` low.

A reset of one domain alone
---------------------------

A core reset alone empties every list, FIFO, buffer and credit counter,
clears the event counters and the armed injection flags, and loads the core's
threshold copy with the ring register's reset value. ``cpl_valid`` and
``sh_valid`` are low in reset. The ring keeps running and keeps its register
values. While the ring sees the core in reset it does not acknowledge a
core-side write or a status read, so the ring master retries, and it drops a
pending snapshot. The ``STAT_*`` registers keep the last snapshot. The ring
node answers ``config_request`` with the current threshold
(``config_final`` = 1) as soon as the core-bound channel is idle, and
``nh_ready`` and ``hp_ready`` rise in the cycle after that message lands.

A ring reset alone restores the ring registers to their reset values and
drops the frames in flight. The core keeps running, keeps its lists and
accepts traffic. Once out of reset the ring node sends the reset threshold to
the core once (``config_final`` = 0), so sends are classified against
0x0000_1000 again from the time it lands.

Both resets together act as a core reset whose configuration message carries
the ring's reset threshold. The observable timing of each case is given in
the interface specification, section Resets.


Scan and clock gating
=====================

Every flop is a scan flop, the synchronizer stages included, with chains per
clock domain. No chain ends on a synchronizer's first stage. Shift runs at
100 MHz on both clocks with ``scan_en`` = 1 (mode ``shift``).

.. table:: Scan chains at the top ports

   ==========  =========================  ===================================
   chains      domain                     length
   ==========  =========================  ===================================
   0 to 15     ``clk``, matcher ``m``     4,447 and 4,448 (8,895 flops per
               has chains 2m and 2m+1     matcher)
   16 to 18    ``clk``, top               3,217 each (9,651 flops)
   19          ``ring_clk``, top          177, the ring node's flops
   ==========  =========================  ===================================

The chains are stitched in layout by location, so in RTL the top chains'
``scan_out`` bits are tied 0 and the matcher chains pass through the
matcher's ports. At 100 MHz a load of the longest chain takes about 45 us.
The lengths are those of the placed netlists (run r05).

``tme_clock_gate`` (an RVT or LVT integrated clock gate, test enable on
``scan_en``) gates the row registers, the valid-bit row groups, the FIFOs and
buffers, the request bus registers, the counters, and each SRAM's clock,
which runs only on cycles that access it. In shift every gate is open.


Power and IR drop
=================

The IR-drop limit is 2.5% per rail, and the drops of the two levels add, so
it is shared: 0.7% inside the matcher and 1.8% at the top.

The SRAMs are the largest known load. At full load each ``fakeram_256x64`` adds 1.5 mW and each
``fakeram_256x128`` adds 2.5 mW on top of the kit Liberty's access energy,
17 mW per matcher and 136 mW for the die. That Liberty charges 1.345 pJ on
each clock edge, 2.35 mW for an SRAM clocked every cycle, so each SRAM clock
is gated to the cycles that access it. The activity for power comes from the
top testbench's workload run.

The matcher's grid has rails on M1 and M2 and straps up to M5, where its
supply pins are. The top has an M8 and M9 mesh with via stacks down to the
matcher M5 straps and to the strip rails. It is fed from a bump array of
50 um pitch per rail, about 14 x 9 bumps per rail on the 712 x 449 um die.
Each bump is given to the IR analysis as points along every M9 strap of its
rail under its pad, because a single point per bump overstates the drop of
the mesh around it. Sign-off's ir check measures both levels against their
shares.

Sign-off's analysis at the top feeds each matcher's whole current into the
centre row of its M5 straps, so the drop read at a matcher is set by the
path from the mesh to that row: along 0.12 um straps (about 3.9 ohm a
micron) and through the stack's cuts. With M8 straps of 1.8 um every
12.5 um on each rail and four rows of cuts a stack, the centre rows lay up
to 8 um from a stack, and the drop read 3.1% there against 0.8% at the
top's own cells. The grid therefore has:

* M8 straps of 1.2 um, 1.0 um apart, at a pitch per rail that divides the
  distance between the two matcher rows' centres by 32 (6.193 um), placed
  so that a VDD and a VSS strap lie 1.1 um either side of each centre row.
  The grid script stops if they do not;
* seven rows of cuts in each M5 to M8 stack, whose M6 landing (0.52 um)
  stays under M6's 0.64 um width limit;
* M9 straps of 1.8 um with one of each rail every 6.25 um, two or three of
  them under each bump's pad.

On that grid a trial read 1.46% on VDD and 1.35% on VSS at the matchers and
0.39% at the top's own cells, against the 1.8% share; the matcher's own run
reads 0.152% against its 0.7%.


Cell library and audit
======================

Yield has restricted the cell list for first silicon. A build script derives
the restricted Liberty and LEF views from the installed kit, removing:

* every xp33 drive strength;
* the 333-family AO, OA, AOI and OAI gates;
* SLVT flops, latches and clock gates.

Synthesis, placement, clock tree, repair and sign-off all use these views.
Flops and clock gates are RVT or LVT. The audit script reads the final
netlist of each level, clock tree and hold buffers included, and reports the
number of instances outside the list, which must be zero at both levels, and
the SLVT share of cells, which must be at most 35%.


Timing budgets
==============

Both levels close at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with a
setup uncertainty of 30 ps and a hold uncertainty of 8 ps.

.. table:: Top port budgets (external delay, mode ``func``)

   ==================================  ==========================  =========
   ports                               beyond the port             budget
   ==================================  ==========================  =========
   ``nh_*``, ``sh_*``                  transport engine, abutted   460 ps
   ``hp_*``, ``cpl_*``                 host queue block            570 ps
   ``ring_*``                          ring, on ``ring_clk``       4 ns
   ``scan_*``                          no function                 570 ps
   every port in mode ``shift``        scan at 100 MHz             4 ns
   ==================================  ==========================  =========

These budgets leave no room for logic at the top ports, so every top input
goes straight into a flop and every output, ready included, comes straight
from one.

The matcher's budgets come from the top's bus timing. A path from a bus
register in the south strip to a matcher's input flop has one period less
the setup uncertainty, 1,142.8 - 30 = 1,112.8 ps. The longest bus wire runs
from the middle of the south strip to a pin of a north-row corner matcher:
about 250 um across (half the die less half a column) and about 190 um up
(from the strip to the row channel), so up to about 450 um on M6 and M7.

.. table:: Matcher input arrival, estimated from the SS Liberty of the kit

   ==========================================================  ========
   term                                                        ps
   ==========================================================  ========
   bus register clock-to-output (DFFHQNx2, light load)         about 110
   450 um of M6/M7 with a buffer about every 100 um            about 380
   via stacks M1 to M7 and M7 to M5 at both ends               about 20
   sum                                                         about 510
   budget (arrival at the matcher pin)                         550
   left inside the matcher: 1,112.8 - 550                      562.8
   ==========================================================  ========

So every matcher input arrives 550 ps after the clock edge and every matcher
output must be stable 550 ps before it. The matcher side has no long wire,
since its pins sit on the south edge next to the south strip's flops, and
it needs only a flop at each pin. The 40 ps between the estimate and the
budget covers OCV and detours. The two levels must also be timed together
after routing, since sign-off times each level alone, and no script does
this yet. In mode
``shift`` the matcher's ports have 4 ns, as at the top.


Verification
============

The reference model (``tme_ref_pkg``, class ``tme_ref_matcher``) implements
the matching rules of the interface specification for one matcher, one
request at a time. Both testbenches use it to predict every completion, send
header and status value. Testbenches take their expected values from this
specification, never from the RTL's package.

Two Murphi models check the matcher's order and bypass logic with
``make model`` (outside CI): the matching rules with two
lists at the smallest size at which requests collide, where a message that a
state does not expect is an error, and the matcher pipeline cycle by cycle
with its tables and only the stalls and bypasses stated here (full lists and
compaction included). They check ownership of each entry, data, order and
deadlock, and their sizes, what they leave out and their results are
recorded with the models. Each counterexample is a directed case for the
matcher testbench (``murphi_inflight_parity``, ``murphi_freed_row``,
``murphi_overflow_inflight`` and ``murphi_taken_twice``).

.. table:: Matcher testbench runs

   ==============================  ===========================================================
   run                             checks
   ==============================  ===========================================================
   ``+test=basic``                 hits and misses on both lists, wildcards, every completion
                                   kind, a reset with requests in flight, the first-row hit
                                   latency, full rate with lists that span several rows
   ``+test=collide``               a header and a post of one key at offsets 0 to 3 cycles,
                                   three requests in flight, with the append list empty and
                                   full, and the four Murphi counterexample cases
   ``+test=full``                  overflow at exactly 1,024 valid entries and none at 1,023,
                                   on both lists
   ``+test=longlived``             one old receive with thousands of matched receives behind
                                   it: no overflow, no compaction storm, rate reported against
                                   four fifths
   ``+test=wrap``                  both lists wrapped so that every SRAM row is rewritten
   ``+test=parity``                injection on both lists at short and long lengths, errors in
                                   every compare source and in every lane of a walked row,
                                   order of parity and match completions
   ``+test=walk``                  misses that walk the whole list, hits deep in the list, a
                                   walk that pauses on its match with the completion queue
                                   full, and a walk over emptied rows past the wrap of the
                                   ring, which must take exactly one cycle less per emptied row
   ``+test=compact``               compaction with holes in every row position, the nearly
                                   full stream of one hit and one append per cycle, which must
                                   not compact, and compaction of a ring whose rows are in use
                                   but nearly all empty
   ``+test=sparse``                single-entry head rows with one append per cycle, rate
                                   reported against four fifths, and single-entry rows taken
                                   while the collector holds completions back
   ``+test=drain``                 both lists drained at once, rate reported against one per
                                   cycle
   ``+test=random +seed=1``,       random keys, wildcards, offsets and credit returns against
   ``+test=random +seed=2``        the model, with resets in the second seed
   ==============================  ===========================================================

.. table:: Top testbench runs

   ==============================  ===========================================================
   run                             checks
   ==============================  ===========================================================
   ``+test=workload``              2,000 steady cycles of matched pairs and sends in one and in
                                   several contexts, prints ``hit_rate_pct`` and
                                   ``hit_latency_cycles``, which must be at most 9 for an
                                   isolated hit on either list of every matcher, and gives the
                                   activity for power
   ``+test=reset_core``            core resets of 48 cycles in mid-traffic from a random state,
                                   first transfer and first send after each, ``STAT_*`` reads
                                   three and four ring cycles into such a reset, which must not
                                   be acknowledged, and every register access in a long core
                                   reset
   ``+test=reset_ring``            ring reset at its minimum length in mid-frame and in each
                                   cycle of a handshake, first frame after it, the resent
                                   threshold
   ``+test=reset_both``            both resets together and overlapping, first access after
                                   each
   ``+test=threshold``             threshold writes through the ring in mid-traffic: old before
                                   the acknowledge, new after landing, never old after new
   ``+test=parity``                injection through the ring, damaged entries beside a match in
                                   walked rows of every matcher, ``STAT_PARITY``
   ``+test=overflow``              a hit behind twelve emptied rows of every list, which must
                                   come exactly twelve cycles sooner, both lists of every
                                   matcher filled to 1,024, an overflow, a hit and an append in
                                   one slot at the limit, two laps of the SRAM rows with the
                                   list full, holes and the compaction behind them,
                                   ``STAT_OVERFLOW`` and occupancy sums, and a burst of head
                                   and next-row hits over emptied rows just after the ring's
                                   wrap, each completing in exactly 9 cycles
   ``+test=drain``                 two completions due per cycle, rate reported
   ``+test=ring_cut``              frames cut by a ring reset, master timeout and retry, frames
                                   for other nodes
   ``+test=random +seed=1``,       random traffic over all partitions with random back-pressure
   ``+seed=2``, ``+seed=3``        on ``sh`` and ``cpl``
   ==============================  ===========================================================

Sign-off runs both benches on the RTL (check ``bench``) and on the netlists
(``gatesim``), with ``coverage`` of at least 90% of lines and branches and
the ``mutants`` bars (26 of 30 over all modules, 14 of 20 in control logic).
The project's own checks add a short four-state simulation of each level
from X, in which no control output is unknown after reset (``make
check-fourstate``), the cell-list audit of both netlists and the floorplan
check of utilization, keep-outs, pin sides, macro orientation, chains and
routing layers, and a scan shift simulation that flushes zeros, a marker
and two patterns through every chain of both placed netlists (``make
check-scan``). The flat timing of the whole die (``make flat-timing``)
links the top with eight matcher netlists and their parasitics and times
both modes at SS and FF, with the paths across the partition boundaries
reported apart.
