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
(``ctx[2:0] ^ ctx[5:3] ^ ctx[8:6] ^ ctx[11:9]``). Wildcards do not cross a
context, so each matcher serves its contexts alone and the eight matchers
need not agree on anything.

Each matcher keeps two ordered lists of at most 1,024 valid entries:

* The PRQ holds posted receives and is searched by headers.
* The UMQ holds unexpected messages and is searched by posts.

A header scans the PRQ oldest first and removes the first receive whose
context is equal and whose source and tag are equal or wildcarded by the
receive. A hit returns a "receive matched" completion, and a miss appends the
header to the UMQ. A post does the same against the UMQ and appends to the
PRQ on a miss. A miss whose append list already holds 1,024 valid entries
returns an "overflow" completion, and nothing is stored. An entry whose
parity is wrong never matches. The search that reaches it drops it and
returns a "parity error" completion. Each matcher behaves exactly as if it
executed its requests one at a time in the order the top accepted them, with
the header first when a header and a post are accepted in the same cycle.

Sends never enter a matcher. A send whose length is at least the threshold is
rendezvous, otherwise eager. Release 1.0 sent a message by rendezvous only
when its length was above the threshold, and release 1.1 changed that by an
ECO on the routed top (see the section on release 1.1 below). Send headers
leave in acceptance order.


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

The completion loop has the same length. The matcher spends a credit as it
loads ``cpl_valid`` (edge 0), and the collector writes its buffer (1). The
collector then pops the entry into the ``cpl`` port register and sets
``cpl_credit`` (2), the matcher's credit input register captures the pulse
(3), and the credit loads the next completion (4). Four credits therefore
keep each bus at full rate.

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
intended. It keeps the order simple, and the rate limits below are stated
for traffic that resolves in the head and next rows.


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
two ``fakeram_256x128`` of 16.72 x 84.0 um) in four columns of 126 um. A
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

Repeaters
~~~~~~~~~

Most of the top's placed cells are repeaters. ``make report-repeaters``
follows every buffer tree from its driver to the pins it finally reaches,
and sorts the trees by what they connect. Reach is the largest Manhattan
distance from the driver to one of those pins.

.. table:: Repeaters of the placed top (run r15)

   ================  =====  =========  ============  ========  ==========  ==================
   class             nets   repeaters  south strip   channels  mean reach  repeaters / 100 um
   ================  =====  =========  ============  ========  ==========  ==================
   request buses     1,542  4,560      3,468         1,092     235 um      1.26
   completion buses  1,100  4,169      1,290         2,879     412 um      0.92
   input ports       40     48         22            26        120 um      1.00
   output ports      279    326        305           20        71 um       1.65
   scan enable       1      499        467           24        619 um      81
   high fanout       59     235        230           5         105 um      3.8
   strip logic       1,655  3,212      2,316         723       114 um      1.71
   total                    13,049     8,098         4,769
   ================  =====  =========  ============  ========  ==========  ==================

The north strip holds the other 182. The count fits the wire lengths. On
the PDK's average signal wire (32 ohm/um and 0.17 fF/um) a small buffer
reaches the 320 ps slew limit at about 200 um, and the delay-optimal
spacing of repeaters is near 30 um. The buses get one repeater every 80 um
(request) to 110 um (completion), which lies between the two, so repair
buffers them to meet the 550 ps budgets and no further. The north-row
buses account for most of the repeaters in the channels. The scan enable
tree's 499 buffers serve about 9,900 sinks, so its rate per length says
nothing of its wire. The routed top has 22,715 repeaters, of which 8,143
are hold delay cells that the ECO adds, most of them on short paths in the
strip (r15).

Two changes could save repeaters. Long buses on M6 and M7 (12 ohm/um)
would need about 40% fewer repeaters, but the router takes one layer range
for every signal net and one for clocks, so the buses can't be held to
those layers alone. Repeater sites in the channels are already used,
because the channels carry soft blockages that keep logic out and let repair
place buffers there. Neither change was tried.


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
matcher's ``rst``), so the top's units and the eight ``rst`` inputs change on
the same edge. The matcher registers ``rst`` once more at its pin, like every
other input, so its flops enter and leave reset one edge after the top's.
Clock gates in front of reset flops are enabled during reset. The
synchronizers and the held data of the two ring handshakes have no reset.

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
   every reset flop of the core cleared, the matchers' one edge after the       1
   top's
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

Every valid and credit flop on the buses is reset. A credit pulse or
completion that a matcher registers on the first edge of ``rst`` still
leaves the matcher, and the top drops it only while it is itself still in
reset, so nothing in flight on a bus survives a reset of two or more
cycles. After a one-cycle reset a stale ``hdr_credit`` would give the top a
seventh credit for a six-entry FIFO. The length is set by the ring, which
must see the core reset to stop acknowledging core-side writes and status
reads and to drop a pending snapshot that the reset has lost.

The resend of the configuration after a core reset does not lengthen the
reset either. The core raises ``config_request`` when its reset ends and
holds it until the configuration message has landed, and ``nh_ready`` and
``hp_ready`` stay low until then, so no request is accepted with a stale
threshold however long the ring takes to answer.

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
100 MHz on both clocks with ``scan_en`` = 1. Mode ``shift`` times that clock
with ``scan_en`` left free, so that its change into and out of capture is
timed as well as the shift itself.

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

Scan enable distribution
------------------------

At each level ``scan_en`` reaches its sinks through a buffer tree that the
placement stage builds once the cells are legal. The sinks are the SE pins
of the scan flops and the test enables of the clock gates, and at the top
also the eight matchers' ``scan_en`` pins. The tree replaces the one that
repair builds on the way, and its buffers take free sites, so the
functional placement stays as repair and annealing left it.

The sinks are first sorted into regions. Within a region they are cut
across the longer side of their box into groups of at most 24 sinks that
span at most 30 um, and each group gets a leaf buffer on the free site
nearest its centroid. The leaves of a region are joined twelve at a time
under branch buffers, level by level, up to one head, and a trunk buffer
beside the pin drives the heads. A connection longer than 100 um gets a
repeater every 100 um, along x first and then along y, so a trunk runs
along the south strip and then up the channel that it feeds. At the top
the path along y first is taken where the other one would cross the
matchers. In the matcher the tree's buffers keep out of the soft keep-outs
(the SRAMs' hold room and the foot of the inner columns), and at the top
they may stand in the channels, whose keep-outs are for logic only. At the
top a leaf also joins its sinks' placement group, such as the ring node's,
and a buffer with no free site within 5 um is put on its point and
legalized, because the ring node's rows are full and its leaves had ended
20 um away in the centre channel. The tree's cells and nets are
dont_touch, so later repair leaves them as built.

.. table:: Regions of the scan enable tree

   =======  ==============================================  ==========  =======
   level    region                                          sinks       levels
   =======  ==============================================  ==========  =======
   matcher  PRQ channel, between the PRQ columns            4,397       3
   matcher  UMQ channel                                     4,136       3
   matcher  south strip, below the columns                  362         3
   matcher  clock gates of the PRQ side, UMQ side, strip    29, 36, 2   2, 3, 2
   top      the matchers' ``scan_en`` pins                  8           2
   top      south strip, flops and clock gates              9,723       4
   top      north strip, the ring node                      181         2
   =======  ==============================================  ==========  =======

The clock gates have regions of their own on each side. A branch that
joined the gates of both list channels crossed the inner columns and
overflowed the passage between their SRAMs in the global route.

The bounds follow from the slew. The library's limit is 320 ps, and every
pin of the tree is held to half of that at SS, 160 ps, which leaves room for
the wire's own resistance and for slower input slews deep in the tree. The
leaf cell, BUFx6f_ASAP7_75t_R, gives 116 ps into 46 fF and 227 ps into
92 fF at SS, about 2.4 ps per fF, so 160 ps allows about 63 fF. A scan
flop's SE pin is 1.02 fF, a clock gate's 0.40 fF, and a group of flops
within 30 um has about 1.5 um of wire a sink at 0.17 fF/um, so a leaf could
drive about 63 / 1.28 = 49 sinks. The bound is 24, because with 40 the
matcher's global route overflowed by three gcell edges in the list
channels, and with 24 by none. A full leaf then carries about 31 fF, or
about 85 ps. Branches, the trunk and the repeaters are
BUFx12f_ASAP7_75t_R, about 1.3 ps per fF at SS. Twelve buffer inputs of at
most 2.2 fF and 100 um of wire (17 fF) make about 43 fF, or about 70 ps
before the wire's own delay.

The budget follows from mode ``shift``. In the matcher ``scan_en`` is left
free in that mode and timed as an input with the mode's 4 ns port budget,
so it must settle at every sink within 10,000 - 4,000 - 30 = 5,970 ps less
the SE setup time (at most 61 ps at SS). Each level's tree is given
1,000 ps from its own pin at SS, so the two trees in series use at most
2,000 ps. At the top ``scan_en`` also reaches the ring node's flops on
``ring_clk``. Timed as a free input there, it falls under the crossing
bound of one core period, which counts the 4 ns input budget, and
sign-off's limits allow no longer bound, so it failed by 4.8 ns. Bound
from the pin instead, the bound counted the clock tree's 916 ps of
reference latency and failed by 0.35 ns. The top's shift mode therefore
still holds ``scan_en`` at 1, and at the top the tree is timed only by the
placement stage's check below. Hold in the same mode is checked at FF
against the SE hold time, up to 60 ps with slow slews, which the tree's
shortest path covers. The placement stage measures the insertion delay and
slew of every sink, and stops if a sink misses 1,000 ps or 160 ps, if a net
has more loads than its bound (24 on a leaf, 12 above it, one on the pin's
net), or if a sink of ``scan_en`` is not on the tree. It first runs the
check on figures with one sink planted over the budget, which must fail.

.. table:: Scan enable tree on the final databases (run r13)

   =======  ========  ======  =========  =========  =========  ======  =====
   level    tree      corner  insertion  insertion  slew,      fanout  depth
                              worst      best       worst
   =======  ========  ======  =========  =========  =========  ======  =====
   matcher  repair's  SS      1,938 ps   48 ps      320 ps     97      1-18
   matcher  repair's  FF      989 ps     24 ps      200 ps     97      1-18
   matcher  planned   SS      442 ps     194 ps     134 ps     24      4-7
   matcher  planned   FF      265 ps     117 ps     111 ps     24      4-7
   top      repair's  SS      1,572 ps   78 ps      240 ps     67      1-13
   top      repair's  FF      775 ps     43 ps      156 ps     67      1-13
   top      planned   SS      492 ps     225 ps     263 ps     24      5-8
   top      planned   FF      305 ps     133 ps     213 ps     24      5-8
   =======  ========  ======  =========  =========  =========  ======  =====

The figures are on extracted wires, and depth counts cells from the pin. The
top's insertion ends at the matchers' pins, where each matcher's own tree
begins, so the path from the top's pin to a matcher's flop takes less than
492 + 442 = 934 ps. The rows of repair's tree are the same
level's layout built without the planned tree. At the top the clock stage
moves some clock gates up to 141 um after the tree is built, so 50 sinks of
leaves that hold such a gate end between 160 and 263 ps at SS, under the
library's limit but over the tree's own. The same gate read 240 ps on
repair's tree.

In mode ``shift`` the matcher's paths from ``scan_en`` had 5,290 ps of
setup slack at SS and 86 ps of hold slack at FF in the flow's timing on
the final database (r13), and sign-off's run of the matcher read 5,510 ps.

Power and IR drop
=================

The IR-drop limit is 2.5% per rail. The drops of the two levels add, so the
limit is shared, with 0.7% inside the matcher and 1.8% at the top.

The SRAMs are the largest known load. At full load each ``fakeram_256x64``
adds 1.5 mW and each ``fakeram_256x128`` adds 2.5 mW on top of the PDK
Liberty's access energy, 17 mW per matcher and 136 mW for the die. That
Liberty charges 1.345 pJ on each clock edge, 2.35 mW for an SRAM clocked
every cycle, so each SRAM clock is gated to the cycles that access it. The
activity for power comes from the top testbench's workload run.

The matcher's grid has rails on M1 and M2 and straps up to M5, where its
supply pins are. The top has an M8 and M9 mesh with via stacks down to the
matcher M5 straps and to the strip rails. It is fed from a bump array of
50 um pitch per rail, about 14 x 9 bumps per rail on the 712 x 449 um die.
Each bump is given to the IR analysis as points along every M9 strap of its
rail under its pad, because a single point per bump overstates the drop of
the mesh around it. Sign-off's ir check measures both levels against their
shares.

Sign-off's analysis at the top feeds each matcher's whole current into the
centre row of its M5 straps. The drop read at a matcher is therefore set
by the path from the mesh to that row, along 0.12 um straps (about 3.9 ohm
a micron) and through the stack's cuts. With M8 straps of 1.8 um every
12.5 um on each rail and four rows of cuts a stack, the centre rows lay up
to 8 um from a stack, and the drop read 3.1% there against 0.8% at the
top's own cells. The grid therefore has:

* M8 straps of 1.2 um, 1.0 um apart, at a pitch per rail that divides the
  distance between the two matcher rows' centres by 32 (6.193 um), placed
  so that a VDD and a VSS strap lie 1.1 um either side of each centre row
  (the grid script stops if they do not)
* seven rows of cuts in each M5 to M8 stack, whose M6 landing (0.52 um)
  stays under M6's 0.64 um width limit
* M9 straps of 1.8 um with one of each rail every 6.25 um, two or three of
  them under each bump's pad

On that grid a trial read 1.46% on VDD and 1.35% on VSS at the matchers and
0.39% at the top's own cells, against the 1.8% share. The matcher's own run
reads 0.152% against its 0.7%.


Cell library and audit
======================

Yield has restricted the cell list for first silicon. A build script derives
the restricted Liberty and LEF views from the installed PDK, removing:

* every xp33 drive strength
* the 333-family AO, OA, AOI and OAI gates
* SLVT flops, latches and clock gates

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
from the middle of the south strip to a pin of a north-row corner matcher.
It goes about 250 um across (half the die less half a column) and about
190 um up (from the strip to the row channel), so up to about 450 um on M6
and M7.

.. table:: Matcher input arrival, estimated from the SS Liberty of the PDK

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
budget covers OCV and detours. In mode ``shift`` the matcher's ports have
4 ns, as at the top.

Hierarchical against flat timing
--------------------------------

Sign-off times the top with each matcher as its timing model, whose checks
and clock-to-output delays count from the matcher's ``clk`` pin and include
the matcher's clock tree. ``make flat-timing`` links both netlists with
their parasitics. Both must pass, and their figures differ for three
reasons.

* Paths between two registers of one matcher exist only in the flat view
  and in the matcher's own sign-off. The worst flat setup path is normally
  one of them, so the die's flat figure is the matcher's. In r11 the top
  read +51.8 ps and flat timing +8.1 ps for this reason (run r12).
* At a matcher pin the model's slack may exceed flat slack by at most
  8 ps, at SS and FF, for setup and hold, on every register path through
  the pin. Flat timing checks this pin by pin, with both views on the same
  extraction. The model lumps the top's wire into a pin load where flat
  timing joins it to the matcher's net, which leaves a few ps either way
  (-6.7 to +6.3 ps in r12). The 8 ps stay under the 10 ps hold margin of
  the top's repair.
* Port paths are timed against the mean clock arrival at the registers.
  The flat view counts the matchers' registers in that mean, and reads
  port slack up to 14 ps lower at FF (33 ps on the scan chains). Only
  sign-off's figure judges the port budgets.

The model carries the extraction it is written from. It is written from
the layout flow's extraction, whose matcher paths read about 5% slower than
sign-off's, and against flat timing on sign-off's parasitics it was up to
26 ps optimistic for hold, at pins with at least 75 ps of hold slack
(r12). Written from sign-off's extraction it would match within 11 ps,
but that extraction exists only after the matcher's sign-off run.

Over the die, register clocks spread by 88.4 ps at SS (r11, r12), while
the top's skew limit covers only the top's own registers (41 ps). After
routing, the north-row matchers are clocked 54 to 66 ps before the top's
mean and the south row 4 to 16 ps before, although the tree stage had
balanced every matcher to within 8 to 18 ps on estimated wires. Every
boundary path sees this offset. A bus into a north-row matcher loses it
for setup, and a bus out of it loses it for hold. The 550 ps budgets assume
one edge at both ends and don't cover it, but the top's sign-off does,
because the model counts from the ``clk`` pin. The worst bus arrives at
``u_matcher_6`` 738 ps after the mean edge of that matcher's registers and
meets by 55.7 ps only because the matcher's side takes 249 of its 562.8 ps.
A matcher that used its whole input budget would fail at the top.


Verification
============

The reference model (``tme_ref_pkg``, class ``tme_ref_matcher``) implements
the matching rules of the interface specification for one matcher, one
request at a time. Both testbenches use it to predict every completion, send
header and status value. Testbenches take their expected values from this
specification, not from the RTL's package.

Two Murphi models check the matcher's order and bypass logic with
``make model`` (outside CI). The first holds the matching rules with two
lists at the smallest size at which requests collide, where a message that a
state does not expect is an error. The second runs the matcher pipeline
cycle by cycle with its tables and only the stalls and bypasses stated here
(full lists and compaction included). They check ownership of each entry,
data, order and deadlock, and their sizes, what they leave out and their
results are recorded with the models. Each counterexample is a directed case
for the matcher testbench (``murphi_inflight_parity``, ``murphi_freed_row``,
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
   ``+test=random +seed=2``        the model, with resets of 16 and 48 cycles in the second seed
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
                                   be acknowledged, core resets in each ring cycle of a
                                   threshold write and of a snapshot, and every register access
                                   in a long core reset
   ``+test=reset_ring``            ring reset at its minimum length in mid-frame and in each
                                   cycle of a handshake, first frame after it, the resent
                                   threshold
   ``+test=reset_both``            both resets together, at their minimum lengths and longer,
                                   and overlapping, first access after each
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

Sign-off runs both testbenches on the RTL (check ``bench``) and on the
netlists (``gatesim``), with ``coverage`` of at least 90% of lines and
branches and the ``mutants`` bars (26 of 30 over all modules, 14 of 20 in
control logic). The project's own checks add a short four-state simulation
of each level from X, in which no control output is unknown after reset
(``make check-fourstate``), the cell-list audit of both netlists and the
floorplan check of utilization, keep-outs, pin sides, macro orientation,
chains and routing layers, and a scan shift simulation that flushes zeros, a
marker and two patterns through every chain of both placed netlists
(``make check-scan``). The flat timing of the whole die
(``make flat-timing``) links the top with eight matcher netlists and their
parasitics and times both modes at SS and FF, with the paths across the
partition boundaries reported apart.

Bound checkers
--------------

The internal assertions of the FIFOs, the lists and the matcher's
completion queue are kept outside the RTL as checker modules in tb/checkers,
attached with ``bind``, together with two checkers of rules stated here.
Every gated clock must stay low in a cycle whose enable and ``scan_en`` were
low, and every access to a list's five SRAMs must go to the address of its
list row. Each checker judges nothing before it has seen its module's first
reset, so a run from a random start is not failed before reset acts. They
run in the project's own simulations of every run of both testbenches on
the RTL (``make check-checkers``) and in the four-state runs, and ``make
check-checkers-selftest`` shows each one fire on a planted fault.

Sign-off's configuration can't list them. Its design check counts any
``bind`` in the testbench's files as the testbench reaching inside the
design, and its mutant run simulates the RTL flattened, where no module is
left to bind to. Sign-off's bench, gatesim and mutant figures are therefore
made without the checkers. The three top mutants that they catch (a clock
gate's test enable stuck at 1, and an address bit inverted at a key and at a
descriptor SRAM) remain survivors in sign-off's mutant run.

Mutant survivors
----------------

Three mutants of the matcher's sign-off draw survive every run, all in
``tme_list``: ``walk_active`` stuck at 1 in the PRQ's ``take_walk``,
``~compact_active`` stuck at 1 in the UMQ's ``walk_start``, and the
equal-row term of ``range_wraps`` inverted where the PRQ forms the wrap
flag of the search range after a compaction. As far as the RTL shows, none
of them changes what the specification fixes at the ports, so each is
answered by a proof rather than a test
(``checks/proofs/mutant_proofs.sh OUT_DIR``).

A proof works on a copy of the matcher in which every clock gate has become
an enable of its flops and the SRAMs return free read data, with
``scan_en`` held low. A property bound into both lists states that the
mutated expression equals the original in every state reached after a
reset, and PDR must prove it. Where it holds, the mutant goes through
exactly the original's states. The wrap flag is checked through a shadow
flag that follows the mutant's rules and feeds a second row search over the
same rows and range, and the two searches must agree wherever the list uses
the result. With ``selftest`` as second argument, the script replaces each
mutated form by one that does change the matcher (each of them fails the
matcher's walk run), and bounded model checking must find the
counterexample. It also feeds the gate conversion a gate it cannot read,
which must stop it.

The ``take_walk`` mutant is proved, because a walked row holds candidates
only while its walk is active. The other two stay survivors, and the script
fails on them. PDR did not decide them within 15 minutes, because their
invariants reach across the matcher. A UMQ compaction runs only while the
header that started it waits for its append with its PRQ miss unchanged,
so the post behind it cannot search, and the wrap flag after a compaction
is read only over rows that hold no entry, which ties the valid bits of
all 256 rows to the ring pointers.

Reset cases
-----------

Every top run starts with both resets low from time zero and releases each
after exactly its minimum length, ``rst_n`` after 48 ``clk`` cycles and
``ring_rst_n`` after 8 ``ring_clk`` cycles, so the core comes out first and
must hold ``nh_ready`` and ``hp_ready`` low until the ring is back and the
configuration has landed. The matcher's ``rst`` is a registered copy of the
core reset, so the top holds it for at least 48 cycles, although the matcher
needs only two (Joist-TME interfaces, Matcher ports). Its testbench resets
for 16 cycles in most places.

The RTL runs start from zeros. Sign-off's ``gatesim`` check repeats every
run of both testbenches on the synthesized and the final netlists, from
three random start states and from all ones, so every case below also runs
on the netlists, and the start-up reset is then taken from a random state.
The four-state check starts the RTL from X but applies only a start-up
reset, and the scan shift runs hold both resets inactive. In the table the
core reset is ``rst_n``, the ring reset ``ring_rst_n`` and the matcher reset
``rst``, and a reset in a transfer falls in each ring cycle of it in turn.

.. table:: Reset cases and the runs that cover them

   ================================  ======================  ==================================================  ========
   case                              run                     what it checks                                      netlists
   ================================  ======================  ==================================================  ========
   core reset alone, mid-traffic     top ``reset_core``      four resets with traffic and back-pressure          yes
                                                             running: ready low from the third edge,
                                                             ``sh_valid`` and ``cpl_valid`` low from the
                                                             fourth, nothing from before the reset comes out,
                                                             ``STAT_*`` hold the last snapshot, full rate
                                                             afterwards
   ring reset alone, mid-traffic     top ``reset_ring``      three resets with traffic running: the core keeps   yes
                                                             matching, the registers return to their reset
                                                             values and the reset threshold reaches the core
   matcher reset alone, mid-traffic  matcher ``basic``,      requests and completions in flight, a whole-list    yes
                                     ``walk``, ``compact``,  walk and a compaction cut by the reset: outputs
                                     ``random +seed=2``      quiet and occupancy zero in reset, then an empty
                                                             matcher
   first access after core reset     top ``reset_core``,     a header and a send wait at the ports through the   yes
                                     ``reset_both``          reset, and the send must be the first post
                                                             accepted and use the ring's threshold. A
                                                             ``STAT_*`` read whose header reaches the node in
                                                             the first ring cycle after ``rst_n`` rises is
                                                             refused, and an ``ID`` read there is taken
   first access after ring reset     top ``reset_ring``,     a frame driven in the first ring cycle after the    yes
                                     ``reset_both``,         release is dropped, unacknowledged, and the
                                     ``ring_cut``            retried write is taken. A frame that arrives
                                                             during the release is never decoded from its
                                                             middle
   first access after matcher reset  every matcher run       the first request arrives in the first cycle in     yes
                                                             which the matcher's input register has left reset
   core reset at minimum, alone      top ``reset_core``      every core reset of the run but the long one is 48  yes
                                                             cycles, eight of them with a ``STAT_*`` read three
                                                             or four ring cycles in, which is refused
   ring reset at minimum, alone      top ``reset_ring``,     every ring reset is 8 cycles                        yes
                                     ``ring_cut``
   matcher reset of 48 cycles,       matcher                 two resets of 48 cycles in mid-traffic              yes
   alone                             ``random +seed=2``
   both at minimum, together         every top run,          both fall at the same instant and rise after their  yes
                                     ``reset_both``          minimums. ``reset_both`` does it once more in
                                                             mid-traffic with a first send and a frame in the
                                                             first ring cycle afterwards
   both overlapping                  top ``reset_both``      core first or ring first, released in either order  yes
   random start state                every run               the start-up reset, on the netlists only            yes
   ring reset in a write transfer    top ``reset_ring``      16 offsets of a ``THRESH_LO`` write: the threshold  yes
                                                             lands whole or not at all, and returns to its
                                                             reset value
   ring reset in a status transfer   top ``reset_ring``      12 offsets of a ``SNAPSHOT`` write: the next        yes
                                                             snapshot equals the models
   core reset in a write transfer    top ``reset_core``      the reset falls 0 to 7 ring cycles after the        yes
                                                             header of a ``THRESH_LO`` write, and the first
                                                             sends afterwards use what the ring holds, whether
                                                             the write was taken or not
   core reset in an ``INJECT``       top ``reset_inject``    the reset falls from 3.5 ring cycles before to 3.5  yes
   write                                                     after the header of an ``INJECT`` of each list and
                                                             both, in half cycles, and in 18 ``clk`` steps
                                                             across the landing, where five steps clear the
                                                             core's acknowledge before a ring edge samples it.
                                                             After the readies rise a header and a receive in
                                                             every matcher are stored with good parity
   core reset in a status transfer   top ``reset_core``      the reset falls from 3 ring cycles before to 7      yes
                                                             after the header of a ``SNAPSHOT`` write.
                                                             ``SNAPSHOT`` reads 0 afterwards and ``STAT_*``
                                                             hold one whole snapshot, the last one that landed
                                                             or the one asked for, never the emptied core's
   ring reset around a frame         top ``ring_cut``        from five ring cycles before a frame's header to    yes
                                                             two after it, and released while a frame arrives
   ================================  ======================  ==================================================  ========

A ``SNAPSHOT`` write that the node takes just before it sees the core in
reset, and that the core has not landed, is dropped with the core's state
(Joist-TME interfaces, section Resets). No snapshot of the emptied core can
reach the ``STAT_*`` registers.

Some cases are not covered. No run applies a ring reset in each cycle of
the configuration message that follows a core reset, although
``reset_both`` overlaps the two resets by two and three ring cycles. No
matcher run holds ``rst`` for fewer than 16 cycles. And no matcher run sends a request in the cycle
in which ``rst`` falls, which the specification leaves open, since the top
sends nothing until the configuration has landed.


Release 1.1
===========

Release 1.1 changes one rule. The host stack programs the threshold as the
smallest length that it sends by rendezvous, and it needs a setting that
sends every message by rendezvous, which 1.0 cannot give because a
zero-length send is always eager there. From 1.1 a send is rendezvous when
its length is at least the threshold. Nothing else changes, so the ports,
formats, latency, rates, ring registers and matchers are those of 1.0.

We made the change as an ECO on the routed top that release 1.0 signed off,
so that the matchers, floorplan, clock trees and pins stay exactly as they
were. The frozen RTL, model, testbench and layout scripts are untouched,
and make still rebuilds 1.0's databases byte for byte (a second build of
both levels from a clean checkout gave the same netlists, DEF and SPEF).
The RTL, model and testbench changes are one patch, eco/rendezvous_threshold.patch,
which make applies to a copy in build/tme_top_1_1/src.

The changed cone
----------------

In the RTL the change is one operator in ``tme_send_engine``, whose compare
classifies the send in the host port register. We synthesize the patched
RTL as the 1.0 top was synthesized, then take from that netlist only the
logic that changed. The compare is the one place where the threshold
register (``u_status.threshold_q``) meets the host port register
(``u_host_in.u_buffer.port_data_q``), so the changed registers are those
that both reach through logic. They are five:

========================================================  ==========================================
register                                                  takes the class
========================================================  ==========================================
``u_host_in.u_buffer.port_mark_q``                        of the send in the port register
``u_host_in.u_buffer.g_entry[0].mark_q``, ``[1]``          of a send held in the skid buffer
``u_send_engine.u_queue.storage[0][124]``, ``[1][124]``    of a send waiting for the send port
========================================================  ==========================================

Their fan-in cone in the new netlist holds 87 gates and 87 nets, and its 73
leaves are register outputs (no port). The ECO stage checks that the routed
1.0 database gives the same five registers by the same rule before it
changes anything.

ECO targets
-----------

The targets follow from the cone. The stage adds the cone's 87 gates and no
buffer, so at most 87 cells are added. It removes the 1.0 gates that fed
only the five registers, which are 56 gates and five hold buffers, so at
most 61 cells go, and these are the ones that the sign-off configuration
excepts from the frozen placement by name. No start cell may move. The
stage takes the wires of 160 nets (the 87 new nets and the 73 leaf nets
whose loads changed), and the router may take up some neighbours to route
them, so at most twice as many nets, 320, may be routed again.

=====================  ======  ==========================================
figure                 bound   reason
=====================  ======  ==========================================
``cells_added``        87      the resynthesized cone's gates
``cells_removed``      61      the 1.0 cone's gates and hold buffers
``cells_moved``        0       every start cell is locked while the new
                               gates are legalized
``nets_rerouted``      320     twice the 160 nets whose pins changed
=====================  ======  ==========================================

Placement, sizing and routing
-----------------------------

Release 1.0 has no spare cells, so this is an all-layer ECO in the south
strip's free sites. Each new gate starts at the mean place of the cells
that it connects, and the fillers are taken out. The new gates are then
legalized with every start cell locked, and the gaps are filled again. In
the window around the cone's first places (x 292.9 to 380.0 um, y 0 to
33.0 um, beside the send engine and the host port), fillers held 144,492
free sites, against 426 sites for the new gates. No gate moved more than
7.6 um from its first place.

Synthesis leaves the compare as a chain of about twenty small gates, timed
without wires and without the 112 ps by which the clock tree reaches the
port register later than the send queue. Placed, it missed setup by 553 ps.
The router's timing repair resizes start cells as well, so the stage sizes
the new gates alone. It first takes every new gate to SLVT at its own drive
(+14.7 ps), then makes the one swap on the worst path that gains most, and
repeats until the five registers meet with 20 ps in hand (+52.4 ps after
one swap). The SLVT share of the top rises by 87 cells.

The 160 nets lose their wires, and the router routes them again with every
other wire in place. The first global route stopped on 13 congestion
markers that the 1.0 database had kept from the first iterations of its
own global route, so the stage clears those markers first.

Release 1.2
===========

Release 1.2 puts spare cells into both levels, so that a later fix can be
made in metal alone. Its function, ports, outline, pins, floorplan, clock
trees and timing are those of release 1.1. It is an all-layer respin made
as a second ECO stage: the stage starts from the routed matcher of release
1.0 and the routed top of release 1.1, places spares only in sites that
fillers held, moves or changes no start cell, routes the new tie nets
incrementally, fills again and writes DEF, GDS, netlist and SPEF. The next
release is planned as a metal-only ECO that uses these spares.

The spare cluster
-----------------

Spares come in clusters of 26 cells, each cluster complete in itself. The
mix starts from what an ECO of this design has needed. Release 1.1's cone
of 87 gates was mostly inverters, OAI22, AOI22, OAI221 and AOI221 gates,
all in SLVT, because it had to meet setup beside the send engine. The
commonest functions of the netlists are the same (after flops: OAI22,
inverters and buffers in the matcher; buffers, OAI22 and inverters at the
top). A cluster therefore holds the usual gates of a repair (inverters and
buffers at two drives, NAND2, NOR2, the AOI and OAI families, XOR2 and
XNOR2), the SLVT versions of the five commonest, two scan flops and the tie
cells that hold every input.

==========================  =====  =====================================
master                      count  use
==========================  =====  =====================================
``SDFHx1_ASAP7_75t_R``      2      a new register; a scan flop, so that it
                                   can join a chain
``INVx1_ASAP7_75t_R``       2      inversion, small fix-ups
``INVx3_ASAP7_75t_R``       1      inversion with drive
``BUFx2_ASAP7_75t_R``       1      a buffer or a hold delay
``BUFx4_ASAP7_75t_R``       1      a buffer with drive
``NAND2xp5_ASAP7_75t_R``    1
``NOR2xp67_ASAP7_75t_R``    1
``AOI21xp5_ASAP7_75t_R``    1
``OAI21xp5_ASAP7_75t_R``    1
``AOI22xp5_ASAP7_75t_R``    1      a select or a compare stage
``OAI22xp5_ASAP7_75t_R``    1      the commonest gate of both levels
``XOR2xp5_ASAP7_75t_R``     1      a compare or parity bit
``XNOR2xp5_ASAP7_75t_R``    1      a compare bit
``OAI221xp5_ASAP7_75t_R``   1      as in release 1.1's cone
``AOI221xp5_ASAP7_75t_R``   1      as in release 1.1's cone
``INVx1_ASAP7_75t_SL``      1      SLVT, for a setup-critical fix
``NAND2xp5_ASAP7_75t_SL``   1      SLVT
``OAI22xp5_ASAP7_75t_SL``   1      SLVT
``AOI22xp5_ASAP7_75t_SL``   1      SLVT
``OAI221xp5_ASAP7_75t_SL``  1      SLVT
``TIELOx1_ASAP7_75t_R``     4      ties of the cluster's 61 inputs
==========================  =====  =====================================

A cluster covers 2.552 um2. Every master is on the restricted cell list:
no xp33 drive, no 333-family gate, and the flops are RVT, since no SLVT
flop, latch or clock gate is allowed. The list itself is
flow/spares/mix.txt, which the stage and the spare check both read.

Names and ties
~~~~~~~~~~~~~~

Clusters are named ``c00``, ``c01`` and so on at each level, in order of
their place from south to north. A spare is named ``spare_<cluster>_<type><k>``
after its master, for example ``spare_c07_oai22xp5_sl0`` or
``spare_c07_sdfhx1_r1``, and so are the cluster's tie cells
(``spare_c07_tielox1_r2``). The tie convention is single: every spare input,
a flop's clock, data, scan input and scan enable included, is tied low
through a ``TIELOx1`` of its own cluster, each tie cell driving at most 16
inputs on a net named ``spare_<cluster>_tie<k>``. Every spare output is
left open. A tied-low flop never clocks, and the gates' outputs sit at
their constant values, so the spares draw leakage only. Spare flops are on
no scan chain. The stage marks every spare and tie net dont_touch and
places the spares FIXED, so that no later step resizes, moves or removes
them, and fill goes round them.

Count and share
---------------

A level's spare area is counted over its standard-cell area, which is
every core cell's area but fillers and tap cells, spares and ties included.
The matcher aims at 1.75% and the top at 2%, so a level gets
``N = share * A / ((1 - share) * 2.552 um2)`` clusters, where A is the
standard-cell area of its start database.

===========================  ================  ================
figure                       matcher           top
===========================  ================  ================
standard-cell area of start  6,701.6 um2       6,225.0 um2
clusters                     47 (36 for reach  50 (41 for reach
                             and 11 favoured)  and 9 favoured)
spares and ties              1,222             1,300
of them scan flops           94                100
of them tie cells            188               200
spare area                   119.9 um2         127.6 um2
share of the level           1.76%             2.01%
worst reach (plan)           25.0 um           51.5 um
reach bound                  30 um             60 um
===========================  ================  ================

The matcher's utilization (cells, taps and SRAMs over the core) rises from
51.6% to 52.1% with its spares, against the 52% of the floorplan.

Placement rule
--------------

flow/spares/plan.py plans both levels from the final DEF of the start. It
first makes sure that every logic cell (fillers, taps, ties and spares
aside) has a complete cluster within the reach, measured as the Manhattan
distance from the cell's centre to the centre of the cluster's cells: 30 um
in the matcher and 60 um at the top. The die is cut into bins (2 um in the
matcher, 4 um at the top), and a greedy cover picks the bin that brings
most uncovered logic cells within reach, among bins whose neighbourhood
keeps three times a cluster's area free, until no cell is left. The radius
of the cover is cut by three bins, so that a cell's place inside its bin
and the spread of a cluster around its bin cannot take it out of reach.

The clusters left in the budget go to the logic most likely to change: in
the matcher the lists (``u_prq``, ``u_umq``: search, removal and
compaction), the compare and resolve stages (selection) and the
completion queue (the collector); at the top the send engine, the
dispatcher and the collector. Each such cluster goes where most cells of
those units lie within half the reach, and weighs that neighbourhood down
by a factor of four for the next one, so that they spread over the units.

Each cell of a cluster then takes the free run of sites nearest the
cluster's centre, largest cells first, one site apart from every other
cell, in sites that only fillers hold. No spare straddles a placement
region's edge. A spare inside a region (the matcher's south strip, the
top's bus columns, ring node and status regions) joins that region's
group, because the legalizer keeps every cell out of a region that is not
its member. In the matcher the spares stay 2 um clear of the soft
blockages beside the SRAMs and at the south channel's mouth, which keep
wiring room for the list channels. At the top the soft blockages are the
repeater channels, whose own cells need clusters inside them, so spares
may stand there. The north strip's logic is reached by ``c48`` and ``c49`` beside
the ring node and by ``c47`` in the channel below it; the planner found
every cell at the strip's ends within reach of these, so no cluster stands
at the ends themselves.

The stage then legalizes with every start cell locked and fails if any
spare left its planned site or any start cell moved.

ECO targets
-----------

The targets follow from the plan. The stage adds exactly the planned
spares and ties and nothing else, so cells_added is the count above at
each level, and no cell is removed, resized or moved. It creates the tie
nets (188 in the matcher, 200 at the top) and routes them with every other
wire in place. The router may take up some neighbours, so at most twice as
many nets may be routed again.

=====================  ===========  ===========  ===============================
figure                 matcher      top          reason
=====================  ===========  ===========  ===============================
``cells_added``        1,222        1,300        the planned spares and ties,
                                                 exactly
``cells_removed``      0            0            nothing goes
``cells_resized``      0            0            no start cell changes
``cells_moved``        0            0            every start cell is locked
``nets_rerouted``      376          400          twice the new tie nets
=====================  ===========  ===========  ===============================

The frozen comparison keeps ports, pins, pin order, outline, clock tree and
placement against the start. Its clock tree item counts every added flop as
a new sink of the tree, whether its clock is tied or not, so the spare
flops (``spare_c*_sdfhx1_r*``) are its only exception.

Routing and congestion
----------------------

The matcher's global route is at its limit, and cells added beside the
list channels overflowed it before (run r13), so the spare layout of the
matcher was also routed globally from scratch, every signal wire taken
out, at the stage's own adjustment of 0.25. The 1.0 matcher routes so with
no overflow, and the 1.2 matcher overflows two gcell edges by one track
each (17 of 16 and 12 of 11), at the south channel's mouth (x 76 um,
y 45 um) beside cluster ``c03``. Keeping the spares 5 um from the
blockages in place of 2 um moved one overflowed edge elsewhere and left
two, so the weighting and the 2 um margin stay. The stage itself routes
only the tie nets, with the routed wires in place, and the detailed router
cleared its first 213 markers to none in the matcher. A metal-only ECO
routes in the same way, so the overflow of a route from scratch does not
bind it, but it shows how little room the matcher keeps.

Metal-only ECOs
---------------

A metal-only ECO changes the wiring above the cells and nothing below.
In this kit the base layers are the wells, diffusion, gate and local
interconnect layers, V0 and M1: M1 holds every cell's pins, internal
wiring and supply rails. A metal-only change may alter the signal wiring
on V1 and M2 up to the level's top signal layer (M5 in the matcher, M7 at
the top) and the vias between them. The supply straps stay. The frozen
comparison of such a release keeps ``base_layers`` as well, which requires
the same cells in the same places, fill included.

A spare gate is used by cutting its inputs off their tie net (the tie net
is wiring on V1 and up, so the cut is metal) and wiring them and its
output to the logic. A spare flop joins the design in three steps:

* its clock pin leaves the tie net and joins the nearest leaf net of the
  clock tree (a clock buffer's output), whose load and skew are then timed
  again;
* its scan enable joins the nearest net of the level's scan enable tree,
  and its data comes from the changed logic;
* it is stitched into a chain by cutting the chain net between two
  neighbouring chain flops, taking that net to its scan input and driving
  the next flop's scan input from its QN. The chain's length grows by one
  and its inversion changes, which the chain trace of the shift check
  reads from the netlist.

A flop brought onto the tree so is a real sink, and the clock tree
exception of that release no longer names it.

Release 1.3
===========

Release 1.3 is the first metal-only ECO on release 1.2's spares. It changes
two rules of the function (interface specification, Send header and
Registers):

* a zero-length send is eager whatever the threshold, so a send is
  rendezvous when its length is at least the threshold and not 0;
* a read-only ``REVISION`` register at ring address 0x05 reads 0x0103. A
  write to it is ignored and starts no core-bound message, as a write to
  ``ID`` does.

The change is made on the routed 1.2 top alone. No cell is added, removed,
resized or moved and nothing is refilled, so the base layers (wells,
implants, diffusion, gate, local interconnect, V0) and M1 keep their masks,
and so do the supply straps on M8 and M9 with V7 and V8. The matchers stay
release 1.2's: their GDS, LEF, Liberty, netlist and SPEF are 1.2's files,
and the top is timed and signed off on them. The function is release 1.1's
patched RTL, model and testbench with the 1.3 patch (eco/) on top, applied
to a copy of its own, so the frozen sources and 1.1's copy stay as they are.

Why the patch is a small delta
------------------------------

No tool computes a functional patch, and the resynthesized fan-in cones do
not fit the spares. Release 1.1's classify cone alone is 87 gates, which met
setup only in SLVT, and the cone of the ring's output bits is, by an estimate
from the RTL, 50 to 70 gates against the 22 logic spares of a cluster, with
only ``c47``, ``c48`` and ``c49`` within reach of the ring node. So the patch
is the smallest logic that makes the 1.2 netlist equal to the patched RTL,
and equivalence proves the patched database against the synthesis of the
1.3 RTL (``files.synth``).

Zero-length sends
~~~~~~~~~~~~~~~~~

In the 1.2 netlist, release 1.1's compare ends in ``eco_1_1_cell_80``, an
inverting majority gate whose output is 1 when the send is eager by the 1.1
rule (length below the threshold). It has two loads, ``eco_1_1_cell_81/A1``
and ``eco_1_1_cell_86/A1``, which mux the class into the classify registers
(the two skid entries' ``mark_q``, ``port_mark_q`` and bit 124 of the send
queue's two entries). The patch cuts both loads off the compare and drives
them from a new net, ``eco_1_3_eager``, which is 1 when the send is below the
threshold or of length 0:

``eager = NAND2(INV(compare), nonzero(length))``

The length is the host port register's bits 126 to 95
(``u_host_in.u_buffer.port_data_q[95]`` to ``[126]``). Their flops have only
a QN output, which is the inverted length bit, so a group of bits is nonzero
when the NAND of its QN nets is 1. The zero test is built in three clusters
beside the port register and joined in ``c17``, next to the compare:

=======  ===========================================  ==============================================
cluster  length bits                                  gates
=======  ===========================================  ==============================================
c06      0, 4, 6, 7, 8, 11, 12, 14, 16, 17, 19, 20,   two NAND2, two AOI22 with the B pair tied (a
         21, 22, 25                                   NAND2 each), a NAND3, an OAI21 and an OAI22
                                                      (a NAND2 each) on the QN nets; a NOR3 and two
                                                      NOR2 of those; an SLVT NAND3 of the three; a
                                                      BUFx4 to ``c17``
c13      9, 10, 15, 18, 23, 24, 26, 27, 28, 29, 30,   as in ``c06`` without the NAND3 on the QN
         31                                           nets, so one NOR2 takes a single input (an
                                                      inverter), and the NAND3 of the three is RVT
c18      1, 2, 3, 5, 13                               a NAND3 and a NAND2 on the buffered copies of
                                                      these bits, a NOR2 of the two and an INVx3 to
                                                      ``c17``
c17      \-                                           a NOR3 of the three clusters' results and an
                                                      inverter give ``nonzero``; an SLVT inverter
                                                      of the compare and an SLVT NAND2 give
                                                      ``eager``
=======  ===========================================  ==============================================

The compare path decides the timing. Its carry chain starts at the low
bits, so bits 0, 4, 6 and 7 take the single-pin NAND2 inputs in ``c06``,
the cluster nearest their flops, and add the least load to the nets that
start the chain; bits 1, 2 and 3 are taken from buffers that their flops
already drive, so their QN nets carry no new load at all. The three
cluster results travel 50 to 85 um to ``c17``, each through a BUFx4 or an
INVx3.

Two limits shaped this. A first plan that ran those long wires from xp5
gates missed setup by 245 ps. And a QN output of ``SDFHx1`` drives little:
in run r20 the net of bit 15, which then went to ``c18``, 33 um from its
flop, reached 333 ps of slew at SS, over the 320 ps limit. ``c18`` now
takes only the five bits whose QN nets already drive a buffer (bits 1, 2,
3, 5 and 13, at ``load_slew20688`` to ``load_slew20692``), and every other
bit goes to ``c06`` or ``c13``, within 25 um of its flop.

REVISION
~~~~~~~~

The ring node's output register (``u_ring_node.out_data_q``) takes
``read_value`` on a read beat of a taken frame, and 1.2 reads 0 at 0x05.
The patch ORs a decode of 0x05 into the D nets of bits 0, 1 and 8, the bits
that 0x0103 sets:

``D' = D | (read beat & address_q == 0x05)``

The read beat comes from the node's own decode. The output of
``load_slew24676``, a buffer of the read mux, is 1 exactly on a read beat
of a taken frame with the ring out of reset, and ``_27674_``, an AND4 of the
QN nets of ``address_q[7:4]``, is 1 when those bits are 0. The patch adds a
NOR2 of the QN nets of ``address_q[2]`` and ``[0]`` (both 1), a NAND3 of
``_27674_`` and the QN nets of ``address_q[3]`` and ``[1]`` (both 0), an
inverter of the read beat, and a NOR2 of the last two. For each of the
three bits an AOI21 of the two decodes and the old D net, and an
inverter, give the new D net, and the flop's D pin moves to it. All of it
sits in ``c47``, within 30 um of the node's flops and 59 um of the read
beat's nearest cell (the read mux lies 60 to 125 um south of the node). A
first plan took the read beat from the OR2 that starts it, 103 um away,
beyond the top's reach of 60 um. The ring clock has 10 ns, so the long
wires cost no timing. Reads of every other address keep their value, since the
term is 0 there. A write to 0x05 was already taken without a message,
since the address is not core-bound, and that stays.

Spares that the patch uses
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch uses 41 spares in five clusters and no spare flop, so the clock
tree and the scan chains are 1.2's. Each unused input of a used gate is
joined to its neighbour of the same gate (A2 to A1, B2 to B1): an OAI221 so
joined is a NAND3, an OAI22 or OAI21 a NAND2, an AOI221 a NOR3 and an AOI21
a NOR2. A first plan tied them to logic 0, which left a tie net between
two signal pins of a small cell and gave the router no access at three
cells. Where a whole AND pair is unused it keeps its tie to logic 0: the
B pairs of the four AOI22s on the length (each then a NAND2) and of the
ring's AOI221 (then an AOI21). ``c13``'s SLVT OAI221 gave the router no
access in every use that was tried, so it stays free.
The used spares are:

.. table:: Spares used by the patch of release 1.3

   =======  ===========================  ==========================  ====  ========  ================================
   cluster  spare                        master                      Vt    function  output net
   =======  ===========================  ==========================  ====  ========  ================================
   c06      ``spare_c06_nand2xp5_sl0``   ``NAND2xp5_ASAP7_75t_SL``   SLVT  NAND2     ``eco_1_3_c06_nonzero_0_4``
   c06      ``spare_c06_nand2xp5_r0``    ``NAND2xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c06_nonzero_6_7``
   c06      ``spare_c06_aoi22xp5_r0``    ``AOI22xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c06_nonzero_8_11``
   c06      ``spare_c06_aoi22xp5_sl0``   ``AOI22xp5_ASAP7_75t_SL``   SLVT  NAND2     ``eco_1_3_c06_nonzero_12_14``
   c06      ``spare_c06_oai221xp5_r0``   ``OAI221xp5_ASAP7_75t_R``   RVT   NAND3     ``eco_1_3_c06_nonzero_16_17_19``
   c06      ``spare_c06_oai21xp5_r0``    ``OAI21xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c06_nonzero_20_21``
   c06      ``spare_c06_oai22xp5_r0``    ``OAI22xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c06_nonzero_22_25``
   c06      ``spare_c06_aoi221xp5_r0``   ``AOI221xp5_ASAP7_75t_R``   RVT   NOR3      ``eco_1_3_c06_zero_0``
   c06      ``spare_c06_nor2xp67_r0``    ``NOR2xp67_ASAP7_75t_R``    RVT   NOR2      ``eco_1_3_c06_zero_1``
   c06      ``spare_c06_aoi21xp5_r0``    ``AOI21xp5_ASAP7_75t_R``    RVT   NOR2      ``eco_1_3_c06_zero_2``
   c06      ``spare_c06_oai221xp5_sl0``  ``OAI221xp5_ASAP7_75t_SL``  SLVT  NAND3     ``eco_1_3_c06_nonzero``
   c06      ``spare_c06_bufx4_r0``       ``BUFx4_ASAP7_75t_R``       RVT   buffer    ``eco_1_3_c06_nonzero_driven``
   c13      ``spare_c13_nand2xp5_sl0``   ``NAND2xp5_ASAP7_75t_SL``   SLVT  NAND2     ``eco_1_3_c13_nonzero_9_10``
   c13      ``spare_c13_nand2xp5_r0``    ``NAND2xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c13_nonzero_15_18``
   c13      ``spare_c13_aoi22xp5_r0``    ``AOI22xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c13_nonzero_23_24``
   c13      ``spare_c13_aoi22xp5_sl0``   ``AOI22xp5_ASAP7_75t_SL``   SLVT  NAND2     ``eco_1_3_c13_nonzero_26_27``
   c13      ``spare_c13_oai21xp5_r0``    ``OAI21xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c13_nonzero_28_29``
   c13      ``spare_c13_oai22xp5_r0``    ``OAI22xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c13_nonzero_30_31``
   c13      ``spare_c13_aoi221xp5_r0``   ``AOI221xp5_ASAP7_75t_R``   RVT   NOR3      ``eco_1_3_c13_zero_0``
   c13      ``spare_c13_nor2xp67_r0``    ``NOR2xp67_ASAP7_75t_R``    RVT   NOR2      ``eco_1_3_c13_zero_1``
   c13      ``spare_c13_aoi21xp5_r0``    ``AOI21xp5_ASAP7_75t_R``    RVT   inverter  ``eco_1_3_c13_zero_2``
   c13      ``spare_c13_oai221xp5_r0``   ``OAI221xp5_ASAP7_75t_R``   RVT   NAND3     ``eco_1_3_c13_nonzero``
   c13      ``spare_c13_bufx4_r0``       ``BUFx4_ASAP7_75t_R``       RVT   buffer    ``eco_1_3_c13_nonzero_driven``
   c18      ``spare_c18_oai221xp5_r0``   ``OAI221xp5_ASAP7_75t_R``   RVT   NAND3     ``eco_1_3_c18_nonzero_1_2_3``
   c18      ``spare_c18_nand2xp5_r0``    ``NAND2xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_c18_nonzero_5_13``
   c18      ``spare_c18_nor2xp67_r0``    ``NOR2xp67_ASAP7_75t_R``    RVT   NOR2      ``eco_1_3_c18_zero``
   c18      ``spare_c18_invx3_r0``       ``INVx3_ASAP7_75t_R``       RVT   inverter  ``eco_1_3_c18_nonzero_driven``
   c17      ``spare_c17_aoi221xp5_r0``   ``AOI221xp5_ASAP7_75t_R``   RVT   NOR3      ``eco_1_3_length_zero``
   c17      ``spare_c17_invx1_r0``       ``INVx1_ASAP7_75t_R``       RVT   inverter  ``eco_1_3_length_nonzero``
   c17      ``spare_c17_invx1_sl0``      ``INVx1_ASAP7_75t_SL``      SLVT  inverter  ``eco_1_3_at_least_threshold``
   c17      ``spare_c17_nand2xp5_sl0``   ``NAND2xp5_ASAP7_75t_SL``   SLVT  NAND2     ``eco_1_3_eager``
   c47      ``spare_c47_nor2xp67_r0``    ``NOR2xp67_ASAP7_75t_R``    RVT   NOR2      ``eco_1_3_address_bits_2_0``
   c47      ``spare_c47_oai221xp5_r0``   ``OAI221xp5_ASAP7_75t_R``   RVT   NAND3     ``eco_1_3_not_address_high_0``
   c47      ``spare_c47_invx3_r0``       ``INVx3_ASAP7_75t_R``       RVT   inverter  ``eco_1_3_not_read``
   c47      ``spare_c47_aoi21xp5_r0``    ``AOI21xp5_ASAP7_75t_R``    RVT   NOR2      ``eco_1_3_read_high_0``
   c47      ``spare_c47_aoi22xp5_r0``    ``AOI22xp5_ASAP7_75t_R``    RVT   AOI21     ``eco_1_3_not_read_bit_0``
   c47      ``spare_c47_invx1_r0``       ``INVx1_ASAP7_75t_R``       RVT   inverter  ``eco_1_3_read_bit_0``
   c47      ``spare_c47_aoi22xp5_sl0``   ``AOI22xp5_ASAP7_75t_SL``   SLVT  AOI21     ``eco_1_3_not_read_bit_1``
   c47      ``spare_c47_invx1_r1``       ``INVx1_ASAP7_75t_R``       RVT   inverter  ``eco_1_3_read_bit_1``
   c47      ``spare_c47_aoi221xp5_r0``   ``AOI221xp5_ASAP7_75t_R``   RVT   AOI21     ``eco_1_3_not_read_bit_8``
   c47      ``spare_c47_invx1_sl0``      ``INVx1_ASAP7_75t_SL``      SLVT  inverter  ``eco_1_3_read_bit_8``
   =======  ===========================  ==========================  ====  ========  ================================

The patch taps the QN nets of 27 length flops, the compare's output, the buffered copies of bits 1, 2, 3, 5 and 13,
the QN nets of ``address_q[3:0]``, ``_27674_``'s output, the buffered read
beat and the old D nets of ``out_data_q[0]``, ``[1]`` and ``[8]``. It cuts
the compare's two loads and those three D pins off their nets, and each
used spare's inputs off its cluster's tie nets. The patch itself is
flow/tme_top/patch_1_3.tcl, one line for each pin it connects.

Wiring and masks
----------------

A spare is rewired in the routed 1.2 database: its dont_touch and its tie
nets' are cleared, its inputs are cut off the tie nets and connected, and
dont_touch is set again. Old logic that loses its loads stays in place, so
no cell is added, removed, resized or moved, and nothing is refilled.

The router moves neighbours and clock trunks when it routes a changed
net, even with their wires fixed. So the patch's nets are routed in a
scratch session read from the patched DEF, in which every other routed net
is a special net whose shapes are its special wiring, which the router
leaves alone. Its routed wiring is then spliced into the patched DEF, and
every line of the result outside the patch's nets is checked equal to the
1.2 DEF. The router reroutes each of the patch's nets whole, so the 42 nets
that gain an input and the 19 tie nets that lose one get new wiring as
well as the 41 new nets. New wiring is allowed on M2 to M4 only.

The router also judges a new wire against special wiring without M4's
line-end and corner rules. The stage therefore checks the whole design
again with the wiring regular, and a keep-out on M4 stands at each place
where that check found a patch wire at a held wire's end or corner in one
of the stage's runs (eleven of them). The final design has no violation.

The masks that change are V1 to V6 and M2 to M7. The new wiring lies on M2
to M4 with V1 to V3, and the old wiring of the rerouted nets leaves M5 to
M7 and V4 to V6 where it reached them. M1, V7, M8, V8, M9 and the base
layers keep their masks, and so does every layer of the matchers.

.. table:: Masks of release 1.3 against release 1.2

   =============================  =========  ==================================================
   layers                         1.3        why
   =============================  =========  ==================================================
   wells, implants, fin, gate,    equal      no cell moves, none is added or removed, and
   active, local interconnect,               nothing is refilled
   V0
   M1                             equal      the new V1 vias land inside the cells' M1 pins
   V1, M2, V2, M3, V3, M4         changed    the patch's new wiring
   V4, M5, V5, M6, V6, M7         changed    old wiring of rerouted nets taken out
   V7, M8, V8, M9                 equal      the supply straps; no signal reaches them
   =============================  =========  ==================================================

Targets
-------

========================  ===========  ==========================================================
figure                    target       reason
========================  ===========  ==========================================================
``cells_added``           0            a metal-only change adds no cell
``cells_removed``         0            old logic that loses its loads stays in place
``cells_resized``         0            no master changes
``cells_moved``           0            every cell keeps its site
``nets_rerouted``         <= 102       the patch's own nets: 41 new, 42 that gain an input and
                                       19 tie nets that lose one
========================  ===========  ==========================================================

Sign-off's configuration ``tme_top-1_3`` includes the top's locked limits
and bumps unchanged and takes the 1.2 matcher's views. Its frozen table
keeps ports, pins, pin order, outline, clock tree, placement and base
layers against the routed 1.2 top, and its ``layers`` name M1, V7, M8, V8
and M9. It has no exception, since the patch uses no spare flop. equiv
compares the patched database with the synthesis of the 1.3 top on the 1.2
matcher's views, and rtl with the 1.3 RTL.

Spares left free
----------------

The patch leaves 1,059 of the top's 1,100 spares free (ties aside), and
45 of its 50 clusters complete. A cluster that the patch used is no longer
complete, so release 1.2's bound on the reach to a complete cluster (60 um)
is reported for 1.3 and not bound: it is now 89.9 um, at the ring node's
logic, since ``c47`` is in use. The reach of each free master is measured
from the farthest logic cell to the nearest free spare of that master
(``make check-spares-1-3``, run r20-fix):

.. table:: Free spares of the 1.3 top

   ===========================  ============  ==================
   master                       free / total  worst reach (um)
   ===========================  ============  ==================
   ``AOI21xp5_ASAP7_75t_R``     47 / 50       90.4
   ``AOI221xp5_ASAP7_75t_R``    46 / 50       90.0
   ``AOI22xp5_ASAP7_75t_R``     47 / 50       90.3
   ``AOI22xp5_ASAP7_75t_SL``    47 / 50       89.0
   ``BUFx2_ASAP7_75t_R``        50 / 50       51.4
   ``BUFx4_ASAP7_75t_R``        48 / 50       55.2
   ``INVx1_ASAP7_75t_R``        97 / 100      90.0
   ``INVx1_ASAP7_75t_SL``       48 / 50       88.8
   ``INVx3_ASAP7_75t_R``        48 / 50       90.8
   ``NAND2xp5_ASAP7_75t_R``     47 / 50       60.3
   ``NAND2xp5_ASAP7_75t_SL``    47 / 50       67.9
   ``NOR2xp67_ASAP7_75t_R``     46 / 50       90.4
   ``OAI21xp5_ASAP7_75t_R``     48 / 50       55.5
   ``OAI221xp5_ASAP7_75t_R``    46 / 50       90.2
   ``OAI221xp5_ASAP7_75t_SL``   49 / 50       52.1
   ``OAI22xp5_ASAP7_75t_R``     48 / 50       54.8
   ``OAI22xp5_ASAP7_75t_SL``    50 / 50       51.4
   ``SDFHx1_ASAP7_75t_R``       100 / 100     51.2
   ``XNOR2xp5_ASAP7_75t_R``     50 / 50       51.7
   ``XOR2xp5_ASAP7_75t_R``      50 / 50       51.2
   ===========================  ============  ==================

The north strip is the thin place: a second change to the ring node would
find most gate types 90 um away, in ``c48`` and ``c49``.

Timing
------

The stage times every endpoint whose fan-in the patch changes, setup at
SS and hold at FF, before the patch on release 1.2's wires and after it on
its own, once on the flow's extraction and once on sign-off's parasitics
(``make eco-1-3-signoff-timing``). The classify registers are the two skid
entries' ``mark_q``, ``port_mark_q`` and bit 124 of the send queue's two
entries. Their worst path is release 1.1's compare, from the length's bit
0 through the carry chain, the new inverter and NAND2 and the old mux into
the queue's bit 124, so the table is also that path's slack.

.. table:: Slack of the patch's endpoints, in ps (runs r20 and r20-fix)

   ======================================  ==============  ==============  ==============  ==============
   endpoints                               flow, 1.2       flow, 1.3       sign-off, 1.2   sign-off, 1.3
   ======================================  ==============  ==============  ==============  ==============
   classify registers, setup at SS         +154.8          +58.9           +183.3          +91.6
   classify registers, hold at FF          +22.2           +22.3           +17.8           +17.9
   ``out_data_q[0]``, [1], [8], setup SS   +5,208.9        +5,069.3        +5,222.2        +5,085.8
   ``out_data_q[0]``, [1], [8], hold FF    +76.6           +93.9           +77.2           +90.5
   ======================================  ==============  ==============  ==============  ==============

The compare path loses 96 ps at SS on the flow's wires and 92 ps on
sign-off's. On the flow's wires 56 ps of it comes before the compare's output, from the extra load on the length flops' QN
nets (bit 0's QN delay rose from 150 to 166 ps) and on the compare's own
output, which now runs 19 um to ``c17``. The new inverter and NAND2 add
44 ps, and the old mux behind them gives back 4 ps. The zero test arrives
at the NAND2 well before the compare. The ring's bits keep 5 ns of setup
on the 10 ns ring clock, and their hold rises by the decode's delay.


Tests
-----

The two rules of release 1.3 are tested by two new runs of the top
testbench, and three old tests change with them. Their code is in the
release's patch, next to the RTL and model hunks, so the frozen testbench
stays as it is. Sign-off takes twelve runs at most and the top already has
twelve, so each new test runs behind an old one through ``+next``:
``zero_length`` after ``drain`` and ``revision`` after ``ring_cut``.

.. table:: Release 1.3 tests of the top testbench

   ==================  ==============================================================
   test                checks
   ==================  ==============================================================
   ``zero_length``     a send of length 0 at thresholds 0x0000_1000, 0, 1 and
                       0xFFFF_FFFF, which must be eager, and of length 1 at
                       thresholds 0 and 1, which must be rendezvous. Then two
                       threshold writes in mid-traffic among sends of length 0 and
                       1, from 0x0000_1000 to 0 through ``THRESH_LO`` and on to
                       0x0001_0000 through ``THRESH_HI``
   ``revision``        ``REVISION`` reads 0x0103, ``ID`` 0x544D and addresses 0x06
                       and 0x07 read 0, before and after a write of ``REVISION``
                       and of ``ID``, and neither write starts a core-bound message
   ``threshold_edge``  as in release 1.1, but a send of length 0 at threshold 0
                       must now be eager
   ``ring_cut``        0x06 takes the place of 0x05 among the unknown addresses
   reset tests         the first send after a reset gets a length that the ring's
                       threshold and the reset value class apart, and never 0.
                       Thresholds 0 and 1 class every length alike, so such a pair
                       gets length 1
   ==================  ==============================================================

The mid-traffic writes are judged like the write in ``threshold_edge``. Let
A be the write's acknowledge on the ring and L = A + 3 ``ring_clk``
periods. A send accepted at ``hp`` before A must have the class of the old
threshold, and one accepted after L that of the new one. Zero-length sends
must be eager all the way through. The one-byte sends change class at the
write (eager to rendezvous when the threshold drops to 0, and back when it
rises), which shows that the write really landed, and once one of them has
the new class no later one may have the old. The test reports each class
against the rule with its own message, and checks the other fields of these
send headers against the model.

A write that starts no core-bound message leaves no trace in the
registers, so ``revision`` looks at the channel instead. The node takes a
write of ``THRESH_LO``, ``THRESH_HI``, ``INJECT`` or ``SNAPSHOT`` only while
the core-bound channel is idle. The test waits 16 ring cycles, writes the
register and sends a ``SNAPSHOT`` write in the very next frame. That write
must be taken after a write of ``REVISION`` or ``ID``. After a write of
``SNAPSHOT`` it must be refused, which shows that the probe can see a busy
channel at all. The testbench of earlier releases never wrote ``ID``, so
this probe covers ``ID`` for the first time.

``make check-eco13-bench`` runs ``zero_length``, ``revision`` and
``threshold_edge`` on the 1.3 copy under the simulator. Each run must exit
0, end on ``BENCH PASS`` and print the test's summary lines, for example::

    zero length: threshold 00001000 to 00000000 in mid-traffic, 45 and 42 sends of length 0 and 1 before the acknowledge, 27 and 29 after landing
    revision: a SNAPSHOT write right after a write was refused after SNAPSHOT, taken after REVISION and taken after ID

Self-test
~~~~~~~~~

``make check-eco13-bench-selftest`` first checks that release 1.2's RTL
differs from the 1.3 copy in exactly the RTL files of the patch
(``tme_ring_node`` and ``tme_send_engine``). It then runs the three tests
on release 1.2's RTL with the 1.3 testbench and model and every error
reported. A run passes the self-test only when it ends on the bench's error
count, shows every message expected of it and no other error. Release 1.2
fails only where the two rules differ:

.. table:: Errors of release 1.2's RTL under the 1.3 tests (simulator, seed 1)

   ==================  =====  ==============================================================
   test                count  error
   ==================  =====  ==============================================================
   ``zero_length``     1      length 0 at threshold 0 classified rendezvous
   ``zero_length``     27     length 0 accepted after threshold 0 landed, rendezvous
   ``zero_length``     26     length 0 accepted at threshold 0 before the write of
                              0x0001_0000 was acknowledged, rendezvous
   ``zero_length``     6      length 0 accepted between A and L, rendezvous
   ``revision``        2      ``REVISION`` reads 0000, before and after its write
   ``threshold_edge``  1      length 0 at threshold 0 classified rendezvous
   ==================  =====  ==============================================================

Release 1.2's RTL passes every other case, because both rules class them
alike. The self-test therefore plants 13 faults, one line each, in copies
of the 1.3 RTL and testbench, and each must fail its test with its own
messages and no others.

.. table:: Planted faults of the self-test

   ====================  ==========================================  ==========================================
   fault                 change                                      caught as
   ====================  ==========================================  ==========================================
   ``zero_rendezvous``   a zero-length send is always rendezvous     length 0 at all four thresholds, and on
                                                                     both sides of both writes
   ``one_eager``         a send of one byte is always eager          length 1 at thresholds 0 and 1, and after
                                                                     the drop to 0 and before the rise
   ``header``            bit 61 of every send header set             send header mismatch against the model
   ``revision_06``,      ``REVISION`` decoded at 0x06 or 0x07        ``REVISION`` reads 0, the address read
   ``revision_07``                                                   0x0103, before and after the writes
   ``id_value``          ``ID`` reads the revision                   ``ID`` reads 0x0103, before and after
   ``revision_message``  a write of ``REVISION`` is core-bound       the probe refused after ``REVISION``
   ``id_message``        a write of ``ID`` is core-bound             the probe refused after ``ID``
   ``probe_control``     the control writes ``ID``, not              the probe taken after the control
                         ``SNAPSHOT`` (testbench)
   ``probe_return``      the probe never comes back (testbench)      all three probes lost
   ``landing_count``     no one-byte sends in mid-traffic            no one-byte send before A or after L
                         (testbench)
   ``landing_length``    sends of up to 2 bytes in mid-traffic       a length other than 0 or 1
                         (testbench)
   ``landing_order``     the recorded sends in reverse order         a one-byte send with the old class after
                         (testbench)                                 one with the new
   ====================  ==========================================  ==========================================

Last, the self-test runs the three tests on the 1.3 copy again and shows
that the pass check of ``make check-eco13-bench`` refuses each of these
logs once its exit status, its ``BENCH PASS``, its run line or any one
summary line is taken away. The whole self-test takes 15 to 21 s.

Sign-off's figures
~~~~~~~~~~~~~~~~~~

Sign-off's function checks of ``tme_top-1_3`` (lock, design, bench,
mutants and coverage, run f13, 1,361 s on four jobs) passed, with SIGNOFF
PARTIAL as the verdict of a partial run.

.. table:: Function checks of release 1.3 (run f13)

   =========================  ===========================  ==========================
   check                      result                       release 1.2 (r19)
   =========================  ===========================  ==========================
   bench                      12 runs passed, 33.7 s       12 runs passed
                              together
   coverage, lines            912 of 912                   911 of 911
   coverage, branches         351 of 351                   350 of 350
   mutants, all modules       27 of 30 (90%)               27 of 30 (90%)
   mutants, control logic     20 of 20 (100%)              20 of 20 (100%)
   =========================  ===========================  ==========================

Sign-off drew the same 50 mutants as for release 1.2, and none of them
lies in the new compare or in the ``REVISION`` decode, so the planted
faults above are the only mutants aimed at the new logic. The three
survivors are those of 1.2: a clock gate's test enable stuck at 1 and an
address bit inverted at one key SRAM and at one descriptor SRAM. None of
them changes anything at the ports, so no test from the ports can catch
them. The bound checkers catch all three in ``make
check-checkers-selftest``, which plants them in the frozen RTL, whose clock
gate and SRAM wrappers release 1.3 keeps unchanged.


Release 1.3.1
=============

Release 1.3.1 mends one defect of release 1.3 and adds no function. A core
reset cleared the core's end of the core-bound handshake but not the ring
node's request, so a message that the node had taken just before the reset
landed once the reset ended. An ``INJECT`` taken in the last ring cycles
before the node saw the reset armed its injection in the emptied core, and
a ``SNAPSHOT`` reported the emptied core over the snapshot that the host is
promised to keep (interface specification, Resets and Core-bound and status
channels). The same happened when the reset cleared the core's acknowledge
less than a ring cycle after a landing, before a ring edge had sampled it,
so that the message landed twice.

The node now clears ``command_request_q`` whenever its synchronized
``core_running`` is low, ahead of a new load. A message that the core has
not landed when it enters reset is therefore dropped with the core's state.
A threshold written that way is not lost, since it stays in the ring's
``THRESH_LO`` and ``THRESH_HI`` and reaches the core with the configuration
that the core asks for after its reset. A load that the synchronizers' skew
lets through while ``core_running`` is still low is retried by the
configuration request. The status handshake needs no change, because a
snapshot that a ring reset interrupts may land afterwards (interface
specification, Resets), and the core drops its own request in its reset.

``REVISION`` still reads 0x0103, since the register gives the release's
major and minor number and the fix adds no function. Software cannot tell
1.3.1 from 1.3 by it.

The function is release 1.3's patched copy with the 1.3.1 patch
(eco/core_reset_command.patch) on top. The change is made on the routed
1.3 top by the same stage as release 1.3's, on two spares that release 1.3
left free. The matchers stay release 1.2's.

The patch
---------

The request's D is an AOI21 of the synthesized 1.0 netlist (``_29132_``),
whose B input is the ring reset and whose A pair holds the load and the
request held until the acknowledge. The repair only has to force D low
while ``core_running`` is low, so B takes the ring reset OR NOT
``core_running``. The synchronizer's flop has only QN, and ``c47``, 24 um
from the flop, has no free inverter or NOR2 left after release 1.3, so the
OR is made from two NAND2s:

.. table:: Spares that the 1.3.1 patch uses

   =======  ===========================  ==========================  ====  ========  ============================
   cluster  spare                        master                      Vt    use       output net
   =======  ===========================  ==========================  ====  ========  ============================
   c47      ``spare_c47_nand2xp5_sl0``   ``NAND2xp5_ASAP7_75t_SL``   SLVT  inverter  ``eco_1_3_1_core_running``
   c47      ``spare_c47_nand2xp5_r0``    ``NAND2xp5_ASAP7_75t_R``    RVT   NAND2     ``eco_1_3_1_request_clear``
   =======  ===========================  ==========================  ====  ========  ============================

The inverter's two inputs are joined on the QN net of
``u_ring_node.u_core_running_sync.second_stage``. The NAND2 takes it and
the ring reset synchronizer's QN as buffered by ``load_slew27763``, which
is NOT ring reset, and its output replaces the ring reset at
``_29132_``'s B. The patch is flow/tme_top/patch_1_3_1.tcl.

Wiring and masks
----------------

The stage is release 1.3's (flow/tme_top/metal_eco.tcl,
metal_eco_route.tcl, metal_eco_final.tcl and splice_def.py), run from the
routed 1.3 top with the 1.3.1 patch. Seven nets are routed, on M2 to M4:
the two new nets, the synchronizer's QN net and the buffered NOT ring
reset, which each gain an input, the buffered ring reset, which loses
``_29132_``'s B, and the two tie nets of ``c47``, which lose the spares'
inputs. Every other net
keeps 1.3's wiring, which the splice checks line for line (41,384 nets).
The route needs no keep-out, and the final check of the whole design with
the wiring regular found no violation.

The router reroutes each of those nets whole, so the old wiring of the
rerouted nets leaves M5 to M7 where it reached them, and the same twelve masks change as in release 1.3 (``make
check-mask-list-1-3-1``, against the 1.3 GDS): V1, M2, V2, M3, V3 and M4
with shapes added and removed, and V4, M5, V5, M6, V6 and M7 with shapes
removed only. M1's shapes differ where the new VIA12s' enclosures land on
cell pins, and its mask, the merged geometry, is equal. The base layers,
V7, M8, V8, M9 and every layer of the matchers are equal.

Targets
-------

========================  ===========  ==========================================================
figure                    target       reason
========================  ===========  ==========================================================
``cells_added``           0            a metal-only change adds no cell
``cells_removed``         0            ``_29132_``'s old B net keeps its other loads
``cells_resized``         0            no master changes
``cells_moved``           0            every cell keeps its site
``nets_rerouted``         <= 7         2 new nets, 2 that gain an input, 1 that loses one and
                                       2 tie nets that lose the spares' inputs
========================  ===========  ==========================================================

Sign-off's configuration ``tme_top-1_3_1`` is ``tme_top-1_3``'s with the
routed 1.3 top as the frozen start and these targets, and with equiv
against the synthesis of the 1.3.1 top on the 1.2 matcher's views and rtl
against the 1.3.1 RTL.

Spares left free
----------------

The two releases together use 43 of the top's 1,100 spares, and 1,057 are
free (``make check-spares-1-3-1``, which checks 1.3's and 1.3.1's patches
together against the 1.2 DEF). 45 of the 50 clusters are complete, and the
reach to a complete cluster is still 89.9 um, reported and not bound. Only
the NAND2s' reach changes, since ``c47`` no longer has one free: 46 RVT
NAND2s are free at a worst reach of 90.3 um (60.3 um in 1.3) and 46 SLVT
ones at 90.5 um (67.9 um). The next change at the ring node finds most
gate types about 90 um away.

Timing
------

The request's D is the only endpoint whose fan-in changes. It is on the
10 ns ring clock, so its setup is large either way. The new B path starts
at the two synchronizers next to the ring node instead of the ring reset's
buffer 110 um south, so setup grows by about 100 ps. Hold hardly
moves:

.. table:: Slack of the request's D, in ps (runs r22 and r21)

   ===============  ==============  ==============  ==============  ==============
   check            flow, 1.3       flow, 1.3.1     sign-off, 1.3   sign-off, 1.3.1
   ===============  ==============  ==============  ==============  ==============
   setup at SS      +9,472.0        +9,569.2        +9,470.5        +9,583.7
   hold at FF       +64.9           +64.5           +62.8           +62.6
   ===============  ==============  ==============  ==============  ==============

The design's worst slacks are those of release 1.3, setup +53.9 ps and
hold +9.2 ps on sign-off's parasitics (runs r22 and r23). The whole
sign-off of ``tme_top-1_3_1`` (run r23) gave the same IR drop (1.455% on
VDD, 1.353% on VSS) and power (231.9 mW) as 1.3, no DRC marker beyond a
stock block's in its 648 windows, and checked 13 of the 19 windows that
hold the patch's wiring.

Tests
-----

The repair is tested by a new run of the top testbench and by the
restored snapshot check of ``reset_core``. Their code is in the 1.3.1
patch. ``reset_inject`` runs behind ``reset_core`` through ``+next``, so
sign-off still has twelve runs.

.. table:: Release 1.3.1 tests of the top testbench

   ====================  ==============================================================
   test                  checks
   ====================  ==============================================================
   ``reset_inject``      an ``INJECT`` of each list and of both, with ``rst_n``
                         falling for its minimum in half ring cycles from 3.5 before
                         to 3.5 after the header (45 resets), then 18 resets in
                         ``clk`` steps from 16 ns after the header, across the
                         landing. After each reset every matcher takes a header and
                         a receive of different keys, then the receive for the header
                         and the header for the receive, and every completion must be
                         the model's: a parity completion means that an injection
                         acted after the reset. A write whose header comes before
                         ``rst_n`` falls must be taken, and one that reaches the node
                         three ring cycles into the reset must be refused
   ``reset_core``        the snapshot sweep runs from three ring cycles before the
                         header to seven after it (14 resets), and ``STAT_*`` must
                         hold the last snapshot or the one asked for. If the last
                         snapshot reads zero, as an emptied core does, a fresh one is
                         taken first, so that the two can be told apart
   ====================  ==============================================================

Five of the 18 ``clk`` steps clear the core's acknowledge with no
``ring_clk`` edge inside it (steps 8 to 12, ``rst_n`` 25.1 to 29.7 ns after
the header, an acknowledge of 1.1 to 5.7 ns). That was measured once by
looking inside the design in a throw-away run, since the testbench drives
and reads only ports and also runs on the netlists. From the ports a second
landing of an ``INJECT`` looks like one late landing, so the test asks that
the message never acts after the reset.

``make check-eco131-bench`` runs both tests on the 1.3.1 copy and requires
their summary lines, for example::

    INJECT around reset: 45 core resets, 34 writes taken, 11 refused, 0 with an injection after the reset
    INJECT landing in reset: 18 core resets in clk steps from 16.0 ns after the header, 18 writes taken, 0 with an injection after the reset
    snapshot in reset: 14 core resets around a SNAPSHOT write, STAT kept the last snapshot 10 times, the one asked for 4 times and the emptied core's 0 times

``make check-eco131-bench-selftest`` checks that release 1.3's RTL differs
from the 1.3.1 copy only in ``tme_ring_node``, runs both tests on it with
every error reported, and requires each listed message and no other. It
then shows the pass check refusing a good 1.3.1 log without its exit
status, ``BENCH PASS``, run line or any summary line.

.. table:: Errors of release 1.3's RTL under the 1.3.1 tests (simulator, seed 1)

   ================  =====  ==============================================================
   test              count  error
   ================  =====  ==============================================================
   ``reset_core``    7      ``STAT_*`` read the emptied core's zeros, with the reset 1.5,
                            1.0 or 0.5 ring cycles before the header, or 0, 1, 2 or 3
                            after it
   ``reset_inject``  30     every entry stored after the reset came back as a parity
                            error (8 PRQ and 8 UMQ for 0x0003, 8 PRQ for 0x0001, 8 UMQ
                            for 0x0002), offsets 1.5 before to 3.0 after the header
   ``reset_inject``  13     the same for 0x0003 at ``clk`` steps 0 to 12, five of them
                            with the acknowledge cut short
   ================  =====  ==============================================================

Sign-off's function checks of ``tme_top-1_3_1`` (lock, design, bench,
mutants and coverage, run r22 on three jobs) passed, with SIGNOFF PARTIAL
as the verdict of a partial run.

.. table:: Function checks of release 1.3.1 (run r22)

   =========================  ===========================  ==========================
   check                      result                       release 1.3 (f13)
   =========================  ===========================  ==========================
   bench                      12 runs passed               12 runs passed
   coverage, lines            914 of 914                   912 of 912
   coverage, branches         352 of 352                   351 of 351
   mutants, all modules       27 of 30 (90%)               27 of 30 (90%)
   mutants, control logic     20 of 20 (100%)              20 of 20 (100%)
   =========================  ===========================  ==========================

None of the 50 mutants that sign-off drew lies in the new clear term, so
release 1.3's RTL in the self-test is the check aimed at it. The three
survivors are those of releases 1.2 and 1.3 (a clock gate's test enable
stuck at 1 and an SRAM address bit inverted at two SRAMs), which no test
from the ports can catch and the bound checkers catch.
