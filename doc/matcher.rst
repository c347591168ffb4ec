Matcher micro-architecture
--------------------------

A matcher takes one slot per cycle, a slot being the header and the post
that arrived in the same cycle, header first. The slot passes an order stage,
a compare stage in which each request is compared against the row registers
of its own list, and a resolve stage in which the oldest candidate of each
list is taken and its valid bit cleared. The header searches the PRQ and is
appended to the UMQ on a miss. The post searches the UMQ and is appended to
the PRQ. Completions leave through a small queue that spends the credits of
the top's collector.

.. table:: Matcher pipeline, first-row hit

   ====  ===================  ==================================================
   edge  stage                work done in the cycle before the edge
   ====  ===================  ==================================================
   0     top bus register     the dispatcher loads ``hdr_data`` or ``post_data``
   1     input register       every input goes straight into a flop
   2     order                the slot moves into the compare registers, from
                              the input registers when no older slot waits, else
                              from the header, post and order FIFOs, and its
                              credit pulses are set
   3     compare              each list compares its request against its head,
                              next and tail rows and the SRAM row arriving;
                              the slot is compared against the requests of the
                              resolve stage; the hits are loaded into the
                              resolve stage
   4     resolve              the oldest candidate of each list is selected and
                              removed, misses are appended, and up to two
                              completions are formatted
   5     output               the oldest completion loads ``cpl_valid`` and
                              ``cpl_data`` if a credit is left, else it waits
                              in the completion queue
   ====  ===================  ==================================================

A slot that cannot move on at once is pushed from the input registers into
the FIFOs (``HDR_DEPTH`` and ``POST_DEPTH`` entries, with an order FIFO of
one entry per slot that records which kinds it holds), and the order stage
then takes slots from there, oldest first. A credit is returned when the slot
moves into the compare registers. A request in an input register already
holds a credit, so the FIFOs never overflow. A first-row hit leaves the
matcher five cycles after the top's bus register launched it, which is the
one plus three plus one cycles of the latency budget.

Lists and row registers
~~~~~~~~~~~~~~~~~~~~~~~

Each list (``tme_list``) keeps its entries in arrival order as a sequence of
rows: the head row, the next row, the rows in the SRAM ring, and the tail
row. The head, next and tail rows are registers with keys, descriptors, a
valid bit and a parity flag per lane. The SRAM rows are in four
``tme_sram_256x64`` (one key lane each) and one ``tme_sram_256x128`` (the
four descriptors of a word), with their valid bits in flops, four per word.

.. table:: Row moves

   ==================  ==========================================================
   move                when
   ==================  ==========================================================
   head from next      the head row has no valid entry left after this cycle's
                       removal and the next row is present
   next from SRAM      a prefetch lands while the next row is free or loses its
                       last entry in this cycle
   head or next from   an append meets a full tail row while no SRAM row is
   tail                occupied and no read is in flight; the tail goes to the
                       head register if both are free, else to the next register
                       if it is free
   SRAM from tail      an append meets a full tail row otherwise; the row's
                       valid bits go to the SRAM row the tail row was written to
   tail lane           every append fills the next free lane of the tail row;
                       a tail row whose entries have all been taken and which
                       has no SRAM row yet starts again at lane 0
   ==================  ==========================================================

The SRAM rows form a ring of 256 rows (512 with two lanes) between a head
pointer and a tail pointer, both with a lap bit. A row's address is freed as
soon as the row moves into the next register, and the ring head moves past
it. The tail row gets its address only when it is written. That happens once
it is full, in the first cycle in which the port is free, and at the latest
in the cycle of the append that needs a new tail row. So a list near 1,024
entries that is served by first-row hits keeps freeing addresses and never
compacts. When no row of the ring is occupied the ring head moves to the
ring tail, which frees the rows that walks emptied.

The OR of each SRAM row's valid bits gives its occupancy. The resolve stage
uses a registered summary (is any ring row occupied), which takes in the rows
written at an edge at once but may read one for a cycle after the last row
empties. A request that sees it then walks no rows and resolves a cycle or
two later. One search (``tme_list_find``) returns the first occupied row in
ring order within a range, so prefetches, walks and compaction skip empty
rows without spending cycles on them.

Row search
~~~~~~~~~~

The search runs every cycle on the current valid bits, but its range comes
from flops. At every edge the list works out which range the next cycle will
search and registers it: its start, whether the start row itself is
excluded, its stop and whether it wraps past the last row.

.. table:: Search range of the next cycle

   ====================  =======================  =============================  ===============
   state after the edge  start                    start row                      stop
   ====================  =======================  =============================  ===============
   compaction            compaction read pointer  excluded after the first read  compaction stop
   walk                  walk pointer             excluded after the first read  ring tail
   read in flight        row being read           excluded                       ring tail
   otherwise             ring head                included                       ring tail
   ====================  =======================  =============================  ===============

The wrap flag is the expensive part, since the next start is often the row
found in this cycle. A range that starts after the row just found keeps its
stop, so it wraps exactly when the current range wraps and the row was found
before the wrap, and no comparison of pointers is needed. The other starts
come from flops or from a few known candidates (the ring head moves to the
row after a landed prefetch, to the word of the ring head when a compaction
starts, or to the ring tail when the ring empties), and each candidate is
compared in parallel before the late choice between them. An assertion
checks every cycle that the registered range equals the one built from the
pointers.

Within the search the range is resolved per group of sixteen rows. Only the
start group and the stop group need a row mask, and a group counts as a
candidate of the upper part (from the start to the end of the ring, or to
the stop) or of the lower part (from row 0 to the stop, when the range
wraps). While the first candidate group is chosen, the first row of every
group under its mask is already encoded, so the chosen group only selects a
four-bit index. For example, with the ring head at row 0x35, the ring tail
at row 0x32 on the next lap and rows 0x20 and 0x41 occupied, group 3 offers
nothing at or above row 5, group 4 is the first upper group and row 0x41 is
returned, unwrapped. If row 0x41 empties, the upper part is empty and row
0x20 of the lower part is returned with the wrap set.

Prefetch
~~~~~~~~

The next row is read from the SRAM whenever it is free. Two more reads keep
sparse rows moving:

* an early read, when the searcher is about to take the last valid entry of
  the head row (with the next row present) or of the next row
* a chained read of the row after a row that lands with a single entry, issued
  in the cycle in which that row lands

The data of an early or chained read is used only if the next row is free or
empties in the cycle it arrives, only if the read before a chained read was
used, and never while a compaction runs. Otherwise it is dropped and the row
stays in the ring. A read always uses its data in the cycle after the read,
because the SRAM output is not held after a cycle without an access.

The SRAM port serves, in order: compaction, a walk, a prefetch of a free next
row, the write of a full tail row, and then early and chained reads, which
give way to a tail row that waits to be written.

The enable of an SRAM clock gate is due about a quarter of a cycle before a
flop's input, so it never waits for the search. The gates open on the wish to
read (a compaction that needs its next row, a walk that is not paused, a
prefetch that is due while some ring row is occupied), on a full compaction
word and on a tail write. A wish without an occupied row in range reads a row
that nobody uses, for example in the last cycle of a walk. On a read all four
key SRAMs run, with two lanes as well.

Compare and the searcher's hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request in the compare stage is compared against the head, next and tail
rows and against the SRAM row arriving from a read. Each compare covers 64
key bits per lane. The context must always be equal, the source must be
equal unless either side has the source wildcard, and the tag must be equal
unless either side has the tag wildcard. Only a posted receive carries
wildcards, so the flags are ORed.

When a slot moves into the resolve stage its hits are loaded per row and per
lane into the searcher registers of each list. From then on these hits follow
their rows through every move at every edge, so the resolve stage always
sees them in the coordinates of the current row registers. A row that leaves
for the SRAM drops its hits, a freed next row clears its hits, and a newly
filled tail lane takes the in-flight match of the request appended into it
and nothing else. A searcher that waits while a row arrives from the SRAM
gets that row's hits from its own compare of the SRAM data, so no hit is ever
unknown and a stalled slot never needs to compare again. The compare stage
itself compares again every cycle, so a slot that waits there never holds
stale hits.

Resolve
~~~~~~~

The resolve loop is one cycle: valid-bit mask, oldest-first select over
the head row, the next row, a walked SRAM row and the tail row (at most 16
lanes), removal, and the row moves that follow from it. The next slot is
resolved against the valid bits written at that edge, so it sees the
previous removal.

A candidate is a valid entry that matches or has bad parity, and the oldest
candidate is taken. A match completes the request. A bad entry is removed
with a parity-error completion, and the request resolves again in the next
cycle. A request without candidates in the head and next rows walks the
occupied SRAM rows, unless the next row is still being read, in which case
it waits for it. A request without any candidate, and with the SRAM rows
walked, has missed its whole list.

.. table:: Resolve outcome of each part of the slot

   ==========================  ==================================================
   result                      action
   ==========================  ==================================================
   header hits                 receive matched completion, entry removed
   header misses               appended to the UMQ, or an overflow completion if
                               the UMQ holds 1,024 entries
   post hits                   unexpected matched completion, entry removed
   post misses                 takes the header of its own slot when that header
                               also missed and will be stored, else appended to
                               the PRQ, or an overflow completion if the PRQ holds
                               1,024 entries after this cycle's header removal
   bad entry first             parity-error completion, entry removed, the part
                               stays and resolves again
   ==========================  ==================================================

The post of a slot resolves in the same cycle as its header, or later, never
earlier. Both parts can complete in one cycle, and up to two completions go
into the format registers, header first.

The in-flight rule and taken bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request may take an older request of the other kind only after missing its
own whole list, and only if that request is really stored. We get this
without a separate in-flight search. A request that misses is appended into
the tail row at the edge at which it leaves the resolve stage, and the
younger slot enters the resolve stage at that same edge. The compare stage
has already compared the younger slot against the requests of the resolve
stage, and that match becomes the hit of the tail lane the request was
appended into. Being the youngest entry of the list, it is found only after
the whole list has missed, and only if the older request was appended. A
request that was taken, matched or overflowed is never appended, which is
its taken bit.

Within one slot the post takes its header directly. When both miss and the
header would be stored, the header is not appended and the post completes
with it. When UMQ parity injection is armed the header is appended instead,
with bad parity, and the post resolves one cycle later, whether it matches
the header or not. It then finds the header in the tail row as a bad entry
and removes it with a parity-error completion. This is what the sequential
rules require, since a stored entry with bad parity is removed by the first
younger search that reaches it. Between slots the same holds without a wait,
because a tail lane with bad parity is a candidate whatever its hit.

Walks and compaction
~~~~~~~~~~~~~~~~~~~~

A walk starts from the ring head and reads one occupied row a cycle, each
read issued while the row before it is being compared. The searcher compares
each row as it arrives and loads it into the walk register with its hits and
parity flags. A walked row with a candidate pauses the walk. The candidate
is resolved, a read in flight is dropped, and the walk goes on after that
row. The walk ends when no occupied row is left before the ring tail, and
the request then resolves on the tail row. A full-list miss takes about one
cycle per occupied row, 256 cycles at four lanes.

Compaction starts when an append needs a new tail row, the tail row cannot be
written because no SRAM row is free, and fewer than 1,024 entries are valid.
It waits while the read of a free next row is due, because that row's landing
would move the ring head past the first word that the compaction writes. An
early read can still be issued in the cycle in which the compaction starts,
since the start is decided late. Its data is dropped and the row is
compacted with the others.

The compaction reads the occupied rows in ring order into the walk register,
moves one entry a cycle into a four-entry word, and writes each full word
from the word of the ring head onwards. The last word may be partial. An
entry only ever moves to a lower position, so the fourth entry of a word
comes from the second row of that word or a later one, and a word is written
only after both of its rows have been read. With fewer than 1,024 entries at
least one row is free afterwards. Compaction of a full list takes about two
cycles per row and one per entry, about 1,800 cycles.

While a compaction runs, the entries in its walk and word registers belong to
rows that no longer count as occupied. The list therefore treats the SRAM rows
as pending until the compaction ends, so no search can miss the list or take
the tail row in the meantime. For example, a post whose header waits for the
UMQ to compact must not take that header while an older matching entry sits
in the compaction word.

Stalls
~~~~~~

The resolve stage holds its slot, and the compare and order stages hold
theirs behind it, while:

* the completion queue has no room for two more completions after those
  already on their way
* a bad entry was removed and the request resolves again
* the post waits for the header of its slot
* a request waits for its next row to arrive from the SRAM
* a walk or a compaction runs (the long stalls of ordering rule 3)
* an append waits for the tail row to be written out

Parity
~~~~~~

A key holds even parity over bits 31:0 (bit 62) and over bits 61:32 (bit
63). Every row register keeps a parity flag per lane, computed from the key
exactly as it is stored. For an append the flag comes from the key built by
the matcher (with bit 62 inverted when injection is armed for that list),
and for an SRAM row from the key as read. The two parity bits of a request's
own key are computed when it enters the resolve stage, so an append only
inverts bit 62. The flag moves with the row, and a walked row is checked as
it arrives. Injection is armed by ``cfg_inject_prq`` or ``cfg_inject_umq``
through an input register, and the flag clears with the next append to that
list.

Completion queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The format registers take up to two completions a cycle and the queue holds
four. The resolve stage acts only if the queue count, plus the completions in
the format registers, plus two, is at most four. The output register takes
the oldest completion (queue first, then the format registers) when a
credit is left, and ``evt_overflow`` and ``evt_parity`` pulse with it. The
credit counter starts at ``CPL_CREDITS`` and a pulse on ``cpl_credit`` is
captured by an input register and can be spent in the same cycle.

Clock gating
~~~~~~~~~~~~

.. table:: Clock gates of the matcher

   ==============================  =============================================
   registers                       enable
   ==============================  =============================================
   header and post input           ``hdr_valid``, ``post_valid``
   registers
   header, post and order FIFO     push
   storage
   compare stage request           slot popped
   resolve stage request           slot accepted
   completion format registers     a completion formatted
   completion queue storage        a completion queued
   head row keys and descriptors   head loaded from next or tail
   next row keys and descriptors   next loaded from the SRAM or tail
   each tail lane                  append into that lane
   walk register                   walked or compacted row arriving
   compaction word                 entry packed
   SRAM row valid bits, in groups  a row of the group may be set (a full tail row
   of 16 words                     or a compaction) or cleared (a read landing or
                                   a walked row held), or reset
   each SRAM (in its wrapper)      a read is wished for (see Prefetch) or a
                                   write is due
   ==============================  =============================================

Pointers, counters and the valid bits of the row registers are plain flops.
Because the functional flops reset synchronously, a gate whose registers
reset has reset in its enable. Every gate takes ``scan_en`` as its test
enable. The scan outputs are tied to 0 in RTL and the chains are stitched in
layout.

Timing
~~~~~~

The clock is 1.1428 ns at the slow corner, and a few structures set it. We
keep each of them to logic that starts at flops and ends at flops, macro pins
or clock gate enables, with the late decisions applied last.

* The resolve loop. The searcher's hits, the row valid bits and the parity
  flags are flops, so a cycle starts with the valid mask, the oldest-first
  select and the removal. Its late results (removal, append, accept) only
  select between values that were formed beside them: the hits in the
  coordinates of the next cycle, the entry count plus or minus one, the
  next row's hits from the SRAM compare. The loop also enables the clock
  gates of the row registers and of the compare and resolve stage registers,
  and these are its tightest ends, because a gate enable is due earlier than
  a flop's input.
* The row search. Its range is registered, as in the row search section,
  and it feeds the SRAM address and the read pointers but never an SRAM
  clock gate.
* The SRAM valid bits. The word and lanes of a set come from the tail and
  compaction pointers, those of a clear from the read and walk pointers, so
  the late set and clear decisions only enable the bits. A group's clock gate
  opens on any set or clear that may come, from flops only.
* Reset. The input register of ``rst`` is kept once per list, once for the
  completion queue and once for the rest, to keep each copy's fan-out to one
  buffer tree.

No extra pipeline stage was needed, so the first-row hit keeps the five
cycles of the pipeline table.

Rates
~~~~~

.. table:: Matcher rates

   ========================================  ===================================
   case                                      rate
   ========================================  ===================================
   matched pairs resolving in the head and   one slot per cycle
   next rows
   a header and a post both hit              one completion per cycle, so one
                                             slot per two cycles
   every head row holds one valid entry      four slots in five cycles: one row
   while receives are appended               read per slot and one tail write per
                                             four appends share the port
   a long-lived entry holds the head row     four slots in five cycles at four
   and hits are taken from the next row      lanes: each next row is read when the
                                             last entry of the one before is taken
   walk                                      one occupied SRAM row per cycle
   ========================================  ===================================

The long-lived case assumes that the long-lived entries sit in the head row
only. Because an emptied tail row starts again at lane 0, entries posted
into an empty list begin a row. If long-lived entries reach into the next
row as well (more of them than a row holds, or a tail row that still held an
entry when they came), that row never retires, every later entry is found by
a walk, and a slot takes about four cycles.

Lanes
~~~~~

``LANES`` is 4 by default, and 2 is supported. With two lanes a row is half
an SRAM word and the ring has 512 rows. The descriptor SRAM has no write
mask, so a tail row written into the second half of a word rewrites the
first half from the previous write, which always went to that word while the
first half is in use. A write into the first half needs both rows of the
word free. Compaction writes whole words in both cases. Any other value of
``LANES`` stops elaboration, because only two and four divide the four key
SRAMs.
