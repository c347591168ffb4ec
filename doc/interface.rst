=======================
Joist-TME interfaces
=======================

Joist-TME meets the outside through four 128-bit valid/ready interfaces on
the core clock, a 16-bit register ring on its own clock, two resets and
scan. Inside, the top reaches its eight matchers over registered buses with
credits. What can be observed at the ports of ``tme_top`` and
``tme_matcher`` is defined here closely enough to write a testbench and the
reference model from this page alone.

The core clock ``clk`` runs at 714 to 875 MHz (period 1.4 to 1.1428 ns) and
the ring clock ``ring_clk`` at 100 MHz, asynchronous to ``clk``. Bit 0 is
the least significant bit of every field.


Top ports
=========

.. table:: ``tme_top`` ports

   ===================  ===  =====  ============  ========  ==================================================
   name                 dir  width  clock         budget    meaning
   ===================  ===  =====  ============  ========  ==================================================
   ``clk``              in   1      \-            \-        core clock
   ``rst_n``            in   1      async         \-        core reset, active low
   ``ring_clk``         in   1      \-            \-        ring clock
   ``ring_rst_n``       in   1      async         \-        ring reset, active low
   ``nh_valid``         in   1      ``clk``       460 ps    network header valid
   ``nh_ready``         out  1      ``clk``       460 ps    network header ready
   ``nh_data``          in   128    ``clk``       460 ps    network header
   ``hp_valid``         in   1      ``clk``       570 ps    host post valid
   ``hp_ready``         out  1      ``clk``       570 ps    host post ready
   ``hp_data``          in   128    ``clk``       570 ps    host post, a receive or a send
   ``sh_valid``         out  1      ``clk``       460 ps    send header valid
   ``sh_ready``         in   1      ``clk``       460 ps    send header ready
   ``sh_data``          out  128    ``clk``       460 ps    send header
   ``cpl_valid``        out  1      ``clk``       570 ps    completion valid
   ``cpl_ready``        in   1      ``clk``       570 ps    completion ready
   ``cpl_data``         out  128    ``clk``       570 ps    completion
   ``ring_in_valid``    in   1      ``ring_clk``  4 ns      ring beat valid
   ``ring_in_data``     in   16     ``ring_clk``  4 ns      ring beat
   ``ring_out_valid``   out  1      ``ring_clk``  4 ns      ring beat valid, forwarded
   ``ring_out_data``    out  16     ``ring_clk``  4 ns      ring beat, forwarded
   ``scan_en``          in   1      \-            \-        scan shift enable, held 0 in mode ``func``
   ``scan_in``          in   20     ``clk``,      570 ps    scan chain inputs
                                    ``ring_clk``
   ``scan_out``         out  20     ``clk``,      570 ps    scan chain outputs
                                    ``ring_clk``
   ===================  ===  =====  ============  ========  ==================================================

The budget is the external input or output delay in mode ``func``, measured
from the clock edge. In mode ``shift`` every port has 4 ns on its clock.
Every input goes straight into a flop and every output, the readys included,
comes straight from a flop.

Scan chains 2m and 2m+1 are matcher m's two chains (m = 0 to 7), chains 16
to 18 are the top's ``clk`` chains and chain 19 is the top's ``ring_clk``
chain. In RTL the top chains' ``scan_out`` bits are tied 0 and the matcher
chains pass through the matcher ports, because the chains are stitched in
layout.

Pin order
---------

The four wide interfaces are on the south edge, each as one contiguous group
in the transport engine's bit order. From west to east: ``nh_valid``,
``nh_ready``, ``nh_data[0]`` to ``nh_data[127]``, then the ``sh`` group, the
``hp`` group and the ``cpl`` group in the same order (valid, ready, data
from bit 0). The scan ports stand where the layout put them, between these
groups and on the north and west edges, in the order given in Joist-TME
integration notes, section Pins. On the north edge the ring ports
(``ring_clk``, ``ring_rst_n``, then the ring data ports) sit west of the
centre, and ``clk`` and ``rst_n`` just east of it.

Valid and ready
---------------

A transfer happens on a rising ``clk`` edge with valid and ready both high.
An output held valid keeps its data until it is taken. Because ready is
registered, the ``nh`` and ``hp`` port registers have a two-entry skid, so
a transfer offered while ready is high is never lost. A source holds valid
and its data until the transfer, and the top may hold ready low for any
time.

``nh_ready`` and ``hp_ready`` are low while the core is in reset and until
the configuration from the ring has landed after a core reset. ``sh_valid``
and ``cpl_valid`` are low in reset.


Matcher ports
=============

All matcher ports are on its south edge, on M5, and all are on ``clk``. Every
input goes straight into a flop and every output comes straight from one,
because the buses cross most of the die.

.. table:: ``tme_matcher`` ports

   =====================  ===  =====  ========  ==================================================
   name                   dir  width  budget    meaning
   =====================  ===  =====  ========  ==================================================
   ``clk``                in   1      \-        core clock
   ``rst``                in   1      550 ps    synchronous reset, active high, registered copy
                                                of the top's core reset, high for at least two
                                                cycles
   ``scan_en``            in   1      \-        scan shift enable, held 0 in mode ``func``
   ``scan_in``            in   2      550 ps    the matcher's two scan chains
   ``scan_out``           out  2      550 ps    tied 0 in RTL
   ``hdr_valid``          in   1      550 ps    a header for the header FIFO
   ``hdr_data``           in   128    550 ps    the header as at ``nh_data``, reserved bits 0
   ``hdr_credit``         out  1      550 ps    one-cycle pulse: one header FIFO entry freed
   ``post_valid``         in   1      550 ps    a receive for the post FIFO
   ``post_data``          in   128    550 ps    the receive as at ``hp_data``, bits 63, 62 and
                                                reserved bits 0
   ``post_credit``        out  1      550 ps    one-cycle pulse: one post FIFO entry freed
   ``cpl_valid``          out  1      550 ps    a completion, spends one completion credit
   ``cpl_data``           out  128    550 ps    the completion, as at ``cpl_data``
   ``cpl_credit``         in   1      550 ps    one-cycle pulse: the top freed one entry of this
                                                matcher's completion buffer
   ``cfg_inject_prq``     in   1      550 ps    one-cycle pulse: arm injection on the next PRQ
                                                append
   ``cfg_inject_umq``     in   1      550 ps    one-cycle pulse: arm injection on the next UMQ
                                                append
   ``evt_overflow``       out  1      550 ps    one-cycle pulse per overflow completion emitted
   ``evt_parity``         out  1      550 ps    one-cycle pulse per parity-error completion
                                                emitted
   ``occ_prq``            out  11     550 ps    valid PRQ entries, 0 to 1,024, registered
   ``occ_umq``            out  11     550 ps    valid UMQ entries, 0 to 1,024, registered
   =====================  ===  =====  ========  ==================================================

An input budget is the arrival after the clock edge and an output budget is
the time before the edge by which the output must be stable at the top. In
mode ``shift`` every port has 4 ns. The pins run from west to east in the
order of the table, each bus from bit 0.

Credits
-------

The header and post FIFOs hold ``HDR_DEPTH`` = 6 and ``POST_DEPTH`` = 6
entries. After reset the top holds six credits for each request bus, spends
one for every request it sends, and gets one back for every ``hdr_credit``
or ``post_credit`` pulse. The top's collector holds a buffer of
``CPL_CREDITS`` = 6 entries for each completion bus and the matcher starts
with six completion credits, spends one per completion and gets one back for
each ``cpl_credit`` pulse. The matcher never sends ``cpl_valid`` without a
credit, and the top never sends a request without one. Both ends reset their
counters on the core reset. A credit round trip takes four cycles, so six
credits let one matcher take one header and one post and send one
completion every cycle.


Data formats
============

Network header (``nh_data``, ``hdr_data``)
------------------------------------------

=========  ==================================================
bits       field
=========  ==================================================
[31:0]     tag
[47:32]    source rank
[59:48]    context
[63:60]    reserved, ignored
[95:64]    message descriptor (eager slot or rendezvous handle)
[127:96]   reserved, ignored
=========  ==================================================

Host post (``hp_data``, ``post_data``)
--------------------------------------

Bit 63 gives the kind: 0 is a receive and 1 is a send.

=========  ===================================  ==================================
bits       receive                              send
=========  ===================================  ==================================
[31:0]     tag                                  tag
[47:32]    source rank                          destination rank
[59:48]    context                              context
[60]       wildcard source (any source)         reserved, ignored
[61]       wildcard tag (any tag)               reserved, ignored
[62]       reserved, ignored                    reserved, ignored
[63]       0                                    1
[95:64]    receive buffer descriptor            send buffer descriptor
[127:96]   reserved, ignored                    length in bytes
=========  ===================================  ==================================

Send header (``sh_data``)
-------------------------

=========  ==================================================
bits       field
=========  ==================================================
[31:0]     tag
[47:32]    destination rank
[59:48]    context
[60]       protocol: 0 eager, 1 rendezvous
[63:61]    0
[95:64]    send buffer descriptor
[127:96]   length in bytes
=========  ==================================================

The threshold is the smallest length that is sent by rendezvous. A send is
rendezvous when its length is at least the threshold (32-bit unsigned
compare) and not 0, and eager otherwise. A zero-length send has no payload
to pull, so it is eager at any threshold. The threshold resets to
0x0000_1000, so a send of 4,095 bytes is eager and one of 4,096 bytes is
rendezvous. At threshold 0 every send that carries data is rendezvous.
Threshold 0xFFFF_FFFF leaves only a send of 0xFFFF_FFFF bytes rendezvous.

This is the rule of release 1.3. The earlier releases differ as follows.

.. table:: Send class by release

   =======  ==============================================  ======================================
   release  a send is rendezvous when its length is          zero-length send
   =======  ==============================================  ======================================
   1.0      above the threshold                              always eager
   1.1      at least the threshold                           rendezvous at threshold 0, else eager
   1.2      at least the threshold (1.1's function)          rendezvous at threshold 0, else eager
   1.3      at least the threshold and not 0                 always eager
   =======  ==============================================  ======================================

So at the reset value a 1.0 engine sent 4,096 bytes eager and 4,097 bytes
by rendezvous, and a 1.1 or 1.2 engine at threshold 0 sent every message by
rendezvous, a zero-length send included. Release 1.3 ends that last case.
Apart from the class and the ``REVISION`` register (see Registers), the
ports and registers are the same in every release.

Completion (``cpl_data``)
-------------------------

=========  ==================================================
bits       field
=========  ==================================================
[31:0]     tag
[47:32]    source rank
[59:48]    context
[61:60]    kind: 0 receive matched, 1 unexpected matched,
           2 overflow, 3 parity error
[62]       list: 0 PRQ side, 1 UMQ side (kinds 2 and 3 only,
           else 0)
[63]       0
[95:64]    receive buffer descriptor, 0 where there is none
[127:96]   message descriptor, 0 where there is none
=========  ==================================================

.. table:: Completion contents per kind

   ======================  ======================  ====  =========================  =========================
   kind                    tag, source, context    list  [95:64]                    [127:96]
   ======================  ======================  ====  =========================  =========================
   0 receive matched       the header's            0     the receive's buffer       the header's descriptor
   1 unexpected matched    the message's           0     the post's buffer          the message's descriptor
   2 overflow, a post      the post's              0     the post's buffer          0
   2 overflow, a header    the header's            1     0                          the header's descriptor
   3 parity error, PRQ     the entry's, as read    0     the entry's descriptor     0
   3 parity error, UMQ     the entry's, as read    1     0                          the entry's descriptor
   ======================  ======================  ====  =========================  =========================

Kind 0 is a header that took a posted receive, from the PRQ or in flight.
Kind 1 is a post that took an unexpected message, from the UMQ or in flight.
"The message" is the UMQ entry or the header in flight. An overflow
completion hands the refused request's own descriptor back, so that the
host can free the buffer or the eager slot.

List key and descriptor
-----------------------

A list entry is a 64-bit key (one word of a 256x64 SRAM) and a 32-bit
descriptor.

=========  ==================================================
bits       key field
=========  ==================================================
[31:0]     tag
[47:32]    source rank
[59:48]    context
[60]       wildcard source
[61]       wildcard tag
[62]       parity of bits [31:0]
[63]       parity of bits [61:32]
=========  ==================================================

Parity is even: a key is good when ``^{key[31:0], key[62]} == 0`` and
``^{key[61:32], key[63]} == 0``. Only PRQ keys carry wildcard flags, and UMQ
keys have them 0. The descriptor is the receive buffer for a PRQ entry and
the message descriptor for a UMQ entry. A 256x128 SRAM row holds the four
descriptors of a row, lane n in bits [32n+31:32n]. An injected error inverts
bit 62 of the key as it is appended.


Matching rules
==============

Partition
---------

A header or a receive goes to matcher ``ctx[2:0] ^ ctx[5:3] ^ ctx[8:6] ^
ctx[11:9]``. Sends never enter a matcher. For example context 0x000 and 0x249
go to matcher 0, and context 0x001 goes to matcher 1.

Order
-----

The top keeps one order for everything it accepts. The header and the post
accepted in one cycle form a slot, header first, and slots are dispatched in
acceptance order. A slot waits until all its parts can go (credits on the
buses of the target matchers, room in the send engine) and younger slots
wait behind it. So every matcher receives its requests in the order of
acceptance at the top ports, with the header first within a cycle, and sends
leave at ``sh_data`` in acceptance order.

Each matcher executes its requests as if one at a time in that order. Each
has a PRQ and a UMQ, each an ordered list of at most 1,024 valid entries.

Header H
  Scan the PRQ oldest first. A receive R matches H when the contexts are
  equal, R has wildcard source or the sources are equal, and R has wildcard
  tag or the tags are equal. Before an entry is tested its parity is
  checked. An entry with bad parity never matches, and the scan removes it,
  emits a kind 3 completion and goes on. At the first match R is removed and
  a kind 0 completion is emitted. With no match, H is appended to the UMQ,
  with no completion, unless the UMQ holds 1,024 valid entries, in which case
  a kind 2 completion (list 1) is emitted and nothing is stored.

Post P (a receive)
  The same against the UMQ with P's wildcards. The first match emits kind 1.
  A miss appends P to the PRQ, or emits kind 2 (list 0) when the PRQ holds
  1,024 valid entries.

The parity-error completions of a request come before its match or
overflow completion, in scan order. An entry is checked only when the scan
reaches it, so a bad entry younger than the match is left in place and is
reported by a later search. The hardware's in-flight rules give exactly
this sequential result.

Completions of one matcher leave ``cpl_data`` in execution order.
Completions of different matchers may interleave in any order. There is no
order between completions and send headers.

``occ_prq`` and ``occ_umq`` give the number of valid entries, including
entries with bad parity that no search has reached yet. They lag the
completions by a few cycles, so a testbench checks them when the matcher is
idle. ``evt_overflow`` and ``evt_parity`` are high in the same cycle as the
``cpl_valid`` of the completion they count.


Register ring
=============

Frames
------

A frame is exactly two consecutive beats with ``ring_in_valid`` high, the
header in beat 0 and the data in beat 1. Frames are separated by at least
one cycle with ``ring_in_valid`` low.

=========  ==================================================
bits       header beat
=========  ==================================================
[15]       1 write, 0 read
[14]       acknowledge
[13:8]     node id (Joist-TME is 0x01)
[7:0]      register address
=========  ==================================================

The node registers every beat and forwards it one ``ring_clk`` cycle later,
from flops. After a ring reset the node forwards nothing. Every beat is
dropped, with ``ring_out_valid`` low, until the node has seen one cycle with
``ring_in_valid`` low, and a frame whose header beat was dropped is dropped
whole. A frame with another node id passes unchanged. For its own id the
node sets bit 14 of the header when it takes the frame, and for a read it
replaces the data beat with the register value (the data of a read frame as
sent is ignored). A frame that is not taken passes unchanged with the
acknowledge 0. An own frame that arrives with the acknowledge set is not
taken and passes unchanged.

The node takes a frame of its own id when the ring logic is out of reset and
synchronized to frames, and also:

* for a write to ``THRESH_LO``, ``THRESH_HI``, ``INJECT`` or ``SNAPSHOT``,
  only when the core is out of reset as seen through a synchronizer and the
  core-bound channel is idle;
* for any access to a ``STAT_*`` register, only when the core is out of
  reset;
* for every other access (``ID``, ``REVISION``, an unknown address, a read of
  ``THRESH_LO``, ``THRESH_HI``, ``INJECT`` or ``SNAPSHOT``), always. These
  reads return the node's own copies, so they need neither the core nor the
  channel, also while the core is in reset.

An unknown address reads 0. A write to an unknown address or a read-only
register (``ID``, ``REVISION``) is ignored and starts no core-bound message.
``REVISION`` reads 0x0103 from release 1.3 on. Earlier releases left 0x05
unmapped, so it read 0 there, and software tells the releases apart by it.

Master retry and timeout
------------------------

The ring master resends a frame that returns with the acknowledge 0. It also
resends a frame that has not returned within 64 ``ring_clk`` cycles of its
header beat, since a ring reset loses the frames in flight. A frame that
returns with the acknowledge set has been done. A frame lost after it was
taken is done again by the resend, which leaves the same state for every
register except ``INJECT``, where it can arm a second injection.

Registers
---------

All registers are 16 bits.

.. table:: Ring registers

   =====  =================  ==========  ========  ===================================================
   addr   name               access      reset     meaning
   =====  =================  ==========  ========  ===================================================
   0x00   ``ID``             R           0x544D    constant
   0x01   ``THRESH_LO``      RW          0x1000    rendezvous threshold, bits 15:0
   0x02   ``THRESH_HI``      RW          0x0000    rendezvous threshold, bits 31:16
   0x03   ``INJECT``         W, reads 0  \-        bit 0 arms PRQ injection in every matcher, bit 1
                                                   arms UMQ injection
   0x04   ``SNAPSHOT``       W, R        0         a write of any value asks the core for a status
                                                   snapshot, bit 0 reads 1 while one is pending,
                                                   bits 15:1 read 0
   0x05   ``REVISION``       R           0x0103    release of the function, 1.3 (release 1.3 on)
   0x08   ``STAT_OVERFLOW``  R           0         overflow completions since the core reset, 16-bit
                                                   wrapping, as of the last snapshot
   0x09   ``STAT_PARITY``    R           0         parity-error completions, as ``STAT_OVERFLOW``
   0x0A   ``STAT_PRQ_OCC``   R           0         sum of every matcher's ``occ_prq``, as of the last
                                                   snapshot
   0x0B   ``STAT_UMQ_OCC``   R           0         sum of every matcher's ``occ_umq``, as of the last
                                                   snapshot
   =====  =================  ==========  ========  ===================================================

The threshold is written 16 bits at a time. A write to ``THRESH_LO`` or
``THRESH_HI`` sends the full 32-bit threshold to the core, so between the
two writes the core uses the new half with the old other half. A read of
``THRESH_LO`` or ``THRESH_HI`` returns the ring register, which holds a
written value from the write's data beat on, before it has landed in the
core.

Core-bound and status channels
------------------------------

A write that is taken for the core starts one message on the core-bound
channel, a four-phase request and acknowledge handshake through
synchronizers both ways, with held data {threshold[31:0], inject_prq,
inject_umq, snapshot, config_final}. ``THRESH_LO`` and ``THRESH_HI`` send
the new threshold. ``INJECT`` and ``SNAPSHOT`` send their command bits with
the current threshold. A message lands when the core loads it. The held data
of each channel stays stable from its request's rise until its acknowledge
has fallen, and a reset clears only the request and acknowledge, so a reset
on either side never lets a half-changed value land.

A snapshot makes the core copy its overflow and parity counts and the sums
of the occupancies into a status message on the second handshake, which the
node loads into the ``STAT_*`` registers. ``SNAPSHOT`` reads 1 from the
write's acknowledge until those registers hold a snapshot taken after the
write landed, or until the node sees a core reset. A testbench polls
``SNAPSHOT`` until it reads 0 and then reads the ``STAT_*`` registers.

The counts are of completions emitted by the matchers, so a completion still
in a collector buffer may be counted. The four values are exact when every
completion due has been taken at ``cpl``, no request is accepted at ``nh``
or ``hp`` during the 800 ``clk`` cycles before the snapshot write or until
the poll ends, and none of the last requests started a compaction. They are
then the overflow and parity completions since the core reset (modulo
65,536) and the present occupancy sums. The 800 cycles cover an append that
waits behind a walk of a full list. An append behind a compaction can land
up to about 1,800 cycles later.

The core raises ``config_request``, a level seen by the ring through a
synchronizer, when its reset ends and holds it until a message with
``config_final`` = 1 has landed. As soon as the ring is out of reset and the
channel is idle, the node answers with a message carrying the current
threshold and ``config_final`` = 1, and while ``config_request`` is seen the
node takes no core-side write. The core then raises ``nh_ready`` and
``hp_ready``. After a ring reset alone the node sends the reset threshold to
the core once with ``config_final`` = 0, and the core keeps running.

A snapshot that is pending when the core is reset is lost with the core's
state. The node clears the pending bit when it sees the core in reset, and
the ``STAT_*`` registers keep the last snapshot that landed.


Where requests meet
===================

Every case below follows from the sequential rules above. They are listed
because the hardware resolves each of them in a different way, and each is
a test.

.. table:: Outcomes

   =====================================  ==================================================================
   case                                   outcome
   =====================================  ==================================================================
   a header and a post of one matcher     header first. Example with empty lists and matching keys: the
   accepted in the same cycle             header misses the PRQ and is stored, the post then takes it. One
                                          kind 1 completion with the header's tag, source and context, the
                                          post's buffer and the header's descriptor, and nothing is stored.
   a header and a post 1, 2 or 3 cycles   in acceptance order, exactly as if the second arrived after the
   apart                                  first had finished. With the post first and empty lists: the post
                                          is stored and the header takes it (kind 0).
   two headers back to back, one          the first takes the receive (kind 0), the second sees it removed,
   matching receive                       misses and is appended to the UMQ
   a request taken in flight              exactly one kind 0 or 1 completion names the pair, the taken
                                          request is never stored and never matched again, and a third
                                          request of the same key 0 to 3 cycles later sees neither.
                                          Example with empty lists and one key: header H1 and post P1 in
                                          cycle 0, post P2 in cycle 1. H1 is stored, P1 takes it (kind 1),
                                          and P2 misses and is appended to the PRQ
   a request whose append list is full    it is never taken in flight: it returns kind 2, and a request of
                                          the other kind that would have taken it searches its own list and
                                          is stored or matched there
   overflow                               a miss returns kind 2 when its append list holds exactly 1,024
                                          valid entries. At 1,023 the append succeeds. After any removal
                                          from a full list the next miss is appended (the matcher may first
                                          compact, which only delays it)
   a list nearly full under first-row     one header hit and one append per cycle on a list with 1,021 to
   hits                                   1,023 valid entries never compacts and holds the rate
   parity error in a searched entry       the search drops the entry with kind 3 and goes on, in scan order,
                                          before its own match or overflow. A bad entry gives the same
                                          completion wherever it sits (head, next or tail register, or an
                                          SRAM row)
   an entry stored with injected parity   the younger request finds a stored entry with bad parity, never a
   that a younger request of the other    request in flight: kind 3 for it, then its own search goes on.
   kind matches, in flight or not         Example with PRQ injection armed: post P is appended, and header H
                                          of P's key one cycle later gets kind 3 (list 0, P's tag, source,
                                          context and buffer) and is appended to the UMQ
   injection                              ``INJECT`` arms a flag per list in every matcher. The next append
                                          to that list in each matcher stores its key with bit 62 inverted
                                          and clears the flag. Arming twice before an append is the same as
                                          once. With the matcher idle from the write's acknowledge until
                                          the write has landed (see the threshold case), the first append
                                          after it is the injected one. An append inside that window may or
                                          may not be the injected one
   a threshold written through the ring   a send is classified against the threshold that the core holds in
   in mid-traffic                         the cycle after its transfer at ``hp``, whatever the back-pressure
                                          behind it. Let A be the ring edge after which ``ring_out_data``
                                          carries the write's header beat with the acknowledge set, and
                                          L = A + 3 ``ring_clk`` periods. A send accepted at ``hp`` before A
                                          is classified with the old value, and one accepted after L with
                                          the new value. A send is accepted at the ``clk`` edge of its
                                          transfer at ``hp``, and that edge is compared in time with A and
                                          L. A send in between may use either. Once a send has
                                          used the new value, no later send uses the old one
   two ring writes in a row               they land in the order of their acknowledges. A second core-side
                                          write whose header comes less than seven ``ring_clk`` cycles after
                                          the first one's is refused, and the master retries it. One that
                                          comes ten or more cycles after it is taken
   completions of different matchers      any order at ``cpl_data``. Each matcher's completions are in its
                                          execution order
   sends and completions                  no order between them. Sends leave in acceptance order
   a slot whose matcher is full           the slot and every younger slot wait, the top lowers ``nh_ready``
                                          and ``hp_ready`` when the skids fill, and nothing is lost or
                                          reordered
   =====================================  ==================================================================


Rates
=====

With every output ready and every search resolving in the head or next
row, the top accepts one header and one post per cycle, including when one
context sends all the traffic to one matcher, as long as at most one
completion is due per cycle (matched pairs, where one side is stored and the
other hits, mixed with sends). Three limits are stated:

* When a header and a post both hit in the same cycle, two completions are
  due and the completion port carries one, so draining both lists at once
  runs at one completion per cycle (one request per cycle, 50% of two).
* When every head row holds a single valid entry while receives are
  appended one per cycle, the single SRAM port of the list needs 1.25
  accesses per cycle (a row read per head advance and a row write per
  fourth append), so the stream runs at four fifths of the rate.
* When a long-lived entry stays in the head row and the hits are taken from
  the next row, each next row is read only when the last entry of the row
  before it is taken, so the stream runs at four fifths of the rate.

A search that misses the head and next rows walks one SRAM row per cycle, up
to about 256 cycles for a full list, and a compaction takes about two cycles
per occupied row and one per entry, about 1,800 cycles for a full list.
During either the matcher takes no new request and the top holds back every
slot behind the first one for that matcher.

The first-row hit latency is counted in ``clk`` edges from the one at which
the header transfers at ``nh`` to the one at which its completion transfers
at ``cpl``, with no contention and every output ready. It is at most 11
(the design gives 9).


Resets
======

Both resets are active low and asynchronous at the pins, synchronized in
their own domain by two flops, and may be asserted at any time, alone or
together. Edges below are rising edges of the named clock, counted from the
first edge after the pin changes.

.. table:: Reset rules at the ports

   =====================================  ==================================================================
   event                                  behaviour
   =====================================  ==================================================================
   ``rst_n`` length                       at least 48 ``clk`` cycles (54.9 ns at 875 MHz) with ``clk``
                                          running
   ``ring_rst_n`` length                  at least 8 ``ring_clk`` cycles with ``ring_clk`` running, and high
                                          for at least three ``ring_clk`` cycles between two resets
   power-up                               ``ring_clk`` runs for at least four cycles with ``ring_rst_n`` low
                                          before ``rst_n`` is released
   ``rst_n`` falls                        a transfer at ``nh`` or ``hp`` may complete up to the third
                                          ``clk`` edge and is then discarded with everything in flight.
                                          ``nh_ready`` and ``hp_ready`` are low from the third edge.
                                          A send header or completion may still transfer at the fourth
                                          edge, and ``sh_valid`` and ``cpl_valid`` are low from then on
   core in reset                          the ring does not acknowledge core-side writes or ``STAT_*`` reads
                                          and keeps forwarding every other frame. A ``STAT_*`` read is not
                                          acknowledged when its header reaches the node from three
                                          ``ring_clk`` cycles after ``rst_n`` falls to less than one cycle
                                          after it rises, and is acknowledged from five cycles after the
                                          rise, whether or not the configuration has landed. A core-side
                                          write that the node took before it saw the core in reset, and that
                                          the core had not landed, is dropped with the core's state. A
                                          threshold written that way stays in ``THRESH_LO`` and
                                          ``THRESH_HI`` and reaches the core with the configuration. The
                                          lists, FIFOs, buffers, credits, counters and armed injections are
                                          cleared and the core's threshold is 0x0000_1000
   ``rst_n`` rises                        ``nh_ready`` and ``hp_ready`` stay low until the configuration
                                          message has landed, within 16 ``ring_clk`` cycles of the later of
                                          the ``rst_n`` and ``ring_rst_n`` rises. The first transfer
                                          accepted is handled as in an empty design, and the first send uses
                                          the threshold that the ring holds
   ``ring_rst_n`` falls                   from the third ``ring_clk`` edge ``ring_out_valid`` is low and
                                          every frame in flight is lost. A write whose acknowledge was
                                          already seen may be lost too, which the ring reset undoes anyway
   ring in reset                          the core keeps matching and accepting traffic with the threshold
                                          it holds. ``ring_clk`` may stop once the reset has lasted its
                                          minimum length
   ``ring_rst_n`` rises                   the node drops every beat until it has seen one cycle with
                                          ``ring_in_valid`` low, from the third ``ring_clk`` edge on. A
                                          frame whose header beat arrives at the fourth edge or later,
                                          after such a cycle, is handled normally, except that a core-side
                                          write is not acknowledged until the resent threshold's message
                                          has finished (up to about 10 ``ring_clk`` cycles) and must be retried.
                                          The registers hold their reset values, ``STAT_*`` read 0 until a
                                          snapshot lands (one that was in progress may land), and the core
                                          receives the threshold
                                          0x0000_1000 within 8 ``ring_clk`` cycles
   both resets together                   as a core reset, with the ring's reset values. ``nh_ready`` and
                                          ``hp_ready`` rise only after both resets have ended and the
                                          configuration has landed, within the bound given for the ``rst_n``
                                          rise
   a cut frame                            a frame whose beats straddle a ring reset is never decoded from
                                          its middle and never acknowledged. The master's timeout resends
                                          it
   =====================================  ==================================================================
