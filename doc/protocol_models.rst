=================
Protocol models
=================

The matcher's order and bypass logic is checked in two Murphi models before
we trust it in RTL. ``tme_match_rules.m`` holds the matching rules with
requests in flight, as messages between the order stage, the lists and the
completion consumer. ``tme_matcher_pipeline.m`` holds the matcher pipeline
cycle by cycle with its tables. Both keep the sequential rules of the
interface specification as a ghost and compare every completion with it.
``model/murphi/run.sh`` (``make model``, outside CI) generates each model
with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four threads
under a five-minute limit in ``build/model``. A run that cannot start, times
out or finds an error fails the script.

The script also runs every model with each seeded fault and each
reachability probe below, and each of those runs must stop on its own
message. So a model that no longer reaches a case, or no longer detects a
fault, fails ``make model`` like a real counterexample does.


Matching rules
==============

Each request arrives in order and then passes two steps. At compare it
records which entries of its own list its key matches, and which older
requests of the other kind are still in flight and match. At resolve, in
arrival order, it takes the oldest list entry that it matched and that is
still there. After a miss of its whole list it may take the oldest in-flight
request that was stored and not taken (the specification, section Matcher,
ordering rule 2). Otherwise it is appended, or it overflows. Compare may
happen at any time between arrival and resolve, so every window of up to
three requests in flight is covered, not only the pipeline's timing. The
ghost runs the same request at its resolve, and a consumer process takes
each completion from a three-slot channel and compares it with the ghost's
next one.

The model checks ownership (a completion may only name an entry that its
list holds, an in-flight request only when it is in no list), data (each
completion's kind, list, receive buffer and message descriptor equal the
ghost's), order (completions in the ghost's order, lists equal to the
ghost's at the end of every run, none lost) and deadlock (rumur's stuttering
check, with a run that starts again when it is done).

.. table:: Matching-rules model sizes

   ==========================  =====  ==========================================
   item                        value  note
   ==========================  =====  ==========================================
   requests per run            6      headers and posts in any order and mix
   list capacity               2      so both lists fill and overflow
   requests in flight          3
   tags                        2      posts also with a wildcard tag
   contexts                    1
   parity injections per run   1      on either list, at any time
   ==========================  =====  ==========================================


Matcher pipeline
================

The pipeline model has two lanes and four rows per list, with a capacity of
four valid entries. Each list has its SRAM rows, a valid flop per entry, the
head row pointer and the number of rows in use, and the head, next and tail
row registers. The head and next registers have load flags. The tail row is
always compared from the tail register. The head and next rows are compared
from their registers when loaded, and any other row waits for a walk. Each
cycle the pair in the compare stage is compared against that cycle's
registers, and against the older requests of the other kind that resolve in
the same cycle. The post is also compared against the header of its own
pair. The pair keeps its compare results by row and lane, in the resolve
stage. There the header resolves first, then the post. Each masks its hits
with the valid flops of that cycle and walks a row that was not compared,
one SRAM read a cycle. It takes an in-flight request only when that request
missed, was stored and was not taken (taken bits). A miss is appended, or
overflows at four valid entries. A full tail row goes to the SRAM on the
append that needs a new row. If the ring of rows is full with fewer than
four valid entries, the list compacts instead. Each list's SRAM does one
access a cycle, in this order: tail write or walk read as the resolve needs
it, then the head or next prefetch. At the clock edge the head moves past
empty rows. The next register moves up into the head register without a
bubble when the head moves one row.

The run starts from list shapes made by appends and removals (empty,
partial, full, a hole in the head row, a middle row to walk, a full ring
with holes, a head row with one entry in lane 0, an emptied head row, a full
list of one tag), twelve per list, and then offers up to four requests over
any cycles. The ghost runs each request as it enters the order stage. Every
cycle in which a completion leaves, it must equal the ghost's next
completion. When the run is done the lists must equal the ghost's.
Deadlock is a pipeline that holds a request for more than eight cycles
without resolving anything. Rumur's own deadlock check is off, since the
finished state loops on itself.

.. table:: Pipeline model sizes

   ==========================  =====  ==========================================
   item                        value  note
   ==========================  =====  ==========================================
   lanes                       2
   rows per list               4      the smallest ring with a row to walk
   valid entries per list      4
   start shapes per list       12
   requests per run            4      at any offsets, header first in a cycle
   tags                        2      posts also with a wildcard tag
   completion FIFO             3      resolve waits unless two entries are free
   ==========================  =====  ==========================================

Three rows were tried first. With three rows every row past the head and
next rows is the tail row, so no walk ever happens, and the walk probe
proved it.

.. table:: Pipeline reachability probes (each must stop the run)

   ==========================  ================================================
   probe                       case reached
   ==========================  ================================================
   ``probe_compaction``        an append needs a row, the ring is full and
                               fewer than four entries are valid
   ``probe_walk``              a resolve reads a row that it did not compare
   ``probe_in_flight``         a request takes an older one in flight
   ``probe_overflow``          a miss with a full append list
   ``probe_head_advance``      the next register moves up under a request
                               that waits to resolve
   ``probe_taken``             a take refused only by the taken bit
   ``probe_freed_row``         a row freed while a request holds hits for it
   ==========================  ================================================


What the models leave out
=========================

Neither model has more than one context or any source field. Context and
source are compared like the tag, and a wildcard source has the same form as
a wildcard tag, so one tag field with one wildcard stands for all three. The
pipeline model leaves out parity, which the rules model covers only at the
level of whole entries, so the parity check of each compare source (head,
next and tail registers, SRAM rows) is left to the testbench. It also leaves
out the input FIFOs and credits. Requests enter the order stage directly
whenever the pipeline moves, and the completion FIFO drains one entry every
cycle. A compaction takes one step, because nothing else moves while it
runs.

The pipeline model keeps one ring of SRAM row addresses behind the head,
next and tail registers. It does not free a row's address when a register
takes the row, nor assign the tail's address late (design review, finding
14). That change decides when the list compacts, not what a search sees, but
the freed-row rule below applies to it as well.

Lists start from twelve shapes per list rather than from every reachable
state, and a run has four requests. With five requests the pipeline model
was cut at the five-minute limit after about 11 million states, with no
error found up to then. The rules model stops at six requests for the same
reason. With seven it was cut after about 73 million states, also with no
error up to then.


Decisions
=========

We had to settle these before the models could be written. The
specification should state them.

* Compare happens in the cycle a pair moves into the resolve stage, against
  the registers of that cycle. A pair that waits in the compare stage
  compares again each cycle, so a stall never leaves stale hits in that
  stage.
* Hits are held by row and lane, not by register, so a head advance needs
  no remapping. The resolve masks them with the valid flops of its cycle.
* A slot appended after the compare is never a list hit. The request sees it
  only through the in-flight compare.
* After a compaction every request that waits to resolve compares again,
  because packing moves the entries that its hits point at. Its in-flight
  compare is kept only for the older request that is still waiting.
* Parity injection takes effect on the first append to resolve after the
  flag is armed.


Findings
========

.. table:: Counterexamples

   =============================  ========================================  ==============================
   counterexample                 found by                                  test case
   =============================  ========================================  ==============================
   injected parity in flight      rules model, rule 2 as first written      ``murphi_inflight_parity``
   freed row keeps compare bits   pipeline model, without the rule          ``murphi_freed_row``
   overflowed request taken       pipeline model, seeded fault              ``murphi_overflow_inflight``
   request taken twice            both models, seeded fault                 ``murphi_taken_twice``
   =============================  ========================================  ==============================

**In-flight parity.** With the in-flight rule as first written, the rules
model fails in eight steps. A post is appended to the PRQ while injection is
armed, so it is stored with a flipped parity bit. A header of the next cycle
saw it in flight and takes it. The sequential rules instead remove the entry
with a parity-error completion and store the header. The rule is now that an
in-flight request whose append took the injection is, for every younger
request that reaches it, a stored entry with bad parity. It is removed with
a kind 3 completion in scan order and is never taken.

**Freed row.** We wrote the pipeline model with this rule and checked it by
taking it out. When the head moves past a row at the clock edge, the next
append can make that row the tail. A post that compared the old head row one
cycle earlier, and resolves after the header of its own pair, then finds a
valid entry where its hit bit points, which is the header just appended. In
the model it took the header although the keys differ. The rule is that when
a row is freed, the hits held for that row by every request waiting to
resolve are cleared. Keeping a freed row from reuse until those requests
have resolved should do as well, but the model does not check it. The case
needs a full ring with one entry in the head row's lane 0 and fewer than the
list's capacity.

**Review finding 1.** The two cases of the design review's first finding
come back as soon as either check is removed. Without the taken bit, two
posts take one header. Without the check of the append list, a post takes a
header of the same cycle that overflowed. Both were seeded faults, and both
cases are kept as tests.

No counterexample was found for the walk, compaction, head advance or
overflow with the rules above in place.


Runs
====

.. table:: ``make model`` results (four threads)

   ====================== ========== ======== ===================================================================
   run                    states     time (s) result
   ====================== ========== ======== ===================================================================
   ``rules``              28,523,383      103 no error
   ``rules_bug1``             15,054        0 stops on "completion names an entry that its list does not hold"
   ``rules_bug2``             12,596        0 stops on "completion names an entry that its list does not hold"
   ``rules_bug3``              9,267        0 stops on "completion differs from the reference"
   ``pipeline``            2,443,290       68 no error
   ``pipeline_bug1``         197,468        1 stops on "completion takes an in-flight request that is not stored"
   ``pipeline_bug2``         488,895        6 stops on "completion takes an in-flight request that is not stored"
   ``pipeline_bug3``         545,851        6 stops on "resolve takes an entry whose key does not match"
   ``probe_compaction``      491,008        6 stops on "probe: compaction"
   ``probe_walk``            146,775        1 stops on "probe: walk read"
   ``probe_in_flight``       127,651        1 stops on "probe: in-flight take"
   ``probe_overflow``        142,598        1 stops on "probe: overflow"
   ``probe_head_advance``    143,051        1 stops on "probe: next register moved up"
   ``probe_taken``           516,414        6 stops on "probe: take refused by the taken bit"
   ``probe_freed_row``       139,267        1 stops on "probe: row freed under held compare bits"
   ====================== ========== ======== ===================================================================

The whole script takes five to seven minutes, much of it spent compiling the
fifteen verifiers. State counts of the runs that stop vary a little from run
to run with the threads' timing, and times with the machine's load (a
second run took 127 s and 97 s for the two design runs).

.. table:: Seeded faults (the ``BUG`` constant, set by ``run.sh`` in a copy)

   =====  ============================================  ============================================
   value  matching-rules model                          pipeline model
   =====  ============================================  ============================================
   1      an in-flight request is taken without         an in-flight request is taken although it
          knowing that it was stored                    overflowed
   2      the taken bit is ignored                      the taken bit is ignored
   3      an in-flight request with injected parity     a freed row keeps the compare bits held
          is compared like a good one                   for it
   =====  ============================================  ============================================
