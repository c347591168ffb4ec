r13: a planned scan enable tree at both levels
===============================================

Until now nothing planned the distribution of ``scan_en``. Placement's
``repair_design -case_ports`` buffered the port's net for slew and load,
after the timing driven placement had already left 434 buffers and
inverter pairs on it in the matcher. At the matcher's final stage that tree
was 18 cells deep, drove up to 97 loads from one net and reached its sinks
with up to 320 ps of slew, the library's limit. No mode timed it, since
both held ``scan_en`` by case analysis.

``flow/common/scan_enable.tcl`` now builds the tree at the end of each
level's placement, on the legal places, in place of repair's. The sinks are
sorted by region, grouped by location into leaves of at most 24 sinks
within 30 um and joined by twelve up to one head a region, with a trunk
from the pin and a repeater every 100 um. The buffers take free sites, so
no other cell moves, and the tree's cells and nets are dont_touch. The
structure, bounds and budget are derived in the specification (Scan and
clock gating, Scan enable distribution). Both shift constraints now leave
``scan_en`` free, so mode ``shift`` times it against the 100 MHz clock. At
the top it also reaches the ring node's flops, so it arrives on
``ring_clk`` too, and each clock's arrival is false into the other clock's
flops. Before that, the crossing bound of one core period timed the
tester's 4 ns into the ring node and read -4,229 ps.

Most of the work went into routing. Built anywhere before the last
legalization, the tree moved the functional placement, and each of five
such placements overflowed the matcher's global route by one or two gcell
edges (the flow stops on any). Three of the overflows had causes of the
tree's own, which were fixed on the way. A branch that joined clock gates
of both list channels crossed the inner columns, repeaters on a straight
line fell on the SRAMs and also crossed them, and buffers pushed out of
the crowded pin rows by the legalizer landed in the soft keep-out at the
foot of the inner columns. Built last on free sites with leaves of 40, the
tree overflowed by three edges in the list channels, and with leaves of 24
by none. The clock stage's repair then came out as before (1,412 hold
buffers against 1,422).

At the top the first route overflowed two edges at the north strip's
lower edge above the centre channel. The legalizer had kept the ring
node's leaves out of the node's region, 20 um away at the top of the
channel, and all eight leaf nets entered the strip there. Leaves now join
their sinks' placement group, and at the top a buffer with no free site
within 5 um goes on its point and is legalized. The route then had no
overflow.

Matcher placement::

    scan enable: 434 cells of an earlier buffer tree taken out
    scan enable: 450 buffers from scan_en to 8962 sinks
    scan enable placement: insertion 241.8 ps worst (u_umq.walk_pointer[4]$_SDFFE_PP0P_/SE), 90.8 ps best (u_header_in_gate.u_icg/SE)
    scan enable placement: slew 64.3 ps worst (u_umq.walk_pointer[4]$_SDFFE_PP0P_/SE), fanout 24 worst (scan_enable_392), 4 to 7 buffers deep, 450 nets
    scan enable placement: every sink within the budget

.. table:: ``scan_en`` on the final databases, extracted wires

   =======  ======  ======  =========  =========  ======  ======  =====
   level    tree    corner  insertion  insertion  slew    fanout  depth
                            worst      best       worst
   =======  ======  ======  =========  =========  ======  ======  =====
   matcher  before  SS      1,938 ps   48 ps      320 ps  97      1-18
   matcher  before  FF      989 ps     24 ps      200 ps  97      1-18
   matcher  after   SS      442 ps     194 ps     134 ps  24      4-7
   matcher  after   FF      265 ps     117 ps     111 ps  24      4-7
   top      before  SS      1,572 ps   78 ps      240 ps  67      1-13
   top      before  FF      775 ps     43 ps      156 ps  67      1-13
   top      after   SS      492 ps     225 ps     263 ps  24      5-8
   top      after   FF      305 ps     133 ps     213 ps  24      5-8
   =======  ======  ======  =========  =========  ======  ======  =====

.. table:: Functional timing in the flow, setup / hold, worst of SS and FF (ps)

   =======  ==========  ==============  ==============
   level    stage       before          after
   =======  ==========  ==============  ==============
   matcher  placement   +65.8           +65.8
   matcher  clock tree  +32.9 / +10.0   +33.4 / +9.9
   matcher  route       -13.8 / -13.2   -16.1 / -11.5
   matcher  final       +8.1 / +14.2    +6.5 / +14.3
   top      placement   +75.3           +75.3
   top      clock tree  +22.7 / +10.0   +41.6 / +10.0
   top      route       +61.0 / -27.6   +85.1 / -7.5
   top      final       +59.6 / +10.6   +64.4 / +10.3
   =======  ==========  ==============  ==============

The matcher's "before" is the build of the previous commit. The top's
"before" is the previous commit's placement script on the same grid
database, netlist and matcher views as "after", since the top's netlist
and grid had changed with the matcher's new views and the working tree's
grid script. Placement is unchanged at both levels, because the tree is
built after it. Both final stages routed with 0 violations.

The matcher's sign-off (``--only slack,electrical`` on its final database)
passed: setup +14.2 ps at SS, hold +13.4 ps at FF, and in mode ``shift``
+5,510 ps of setup at SS and +13.4 ps of hold at FF. In the flow's timing
of mode ``shift`` on the final databases, the paths from ``scan_en`` had
+5,290 ps of setup at SS and +86 ps of hold at FF in the matcher, and
+5,198 ps and +55 ps at the top.

``make check-scan`` on the final netlists shifts both patterns through
every chain, so ``scan_en`` reaches every scan flop through the new trees
at both levels. Its first run shifted every chain without an error but
failed both levels on the simulator's closing warning, since the tree's
buffers and their nets shared names. The nets are now named apart, and
both levels rebuilt with their figures unchanged. The check then passed::

    tme_matcher: passed in 24 s: SCAN PASS tme_matcher: 2 chains
    tme_top: passed in 66 s: SCAN PASS tme_top: 20 chains

The budget check runs at the end of each level's placement and catches
its planted sink each time. Run on the databases built without the tree,
it failed them (577 faults on the matcher's placement, 4,547 and 5,096 on
the final matcher and top at SS).

Not met or not checked:

- At the top, the clock stage moves some clock gates up to 141 um after
  the tree is built, and 50 sinks of the leaves that hold them end between
  160 and 263 ps of slew at SS (3 over 160 ps at FF). That is under the
  library's 320 ps but over the tree's own limit. The same gate read
  240 ps on repair's tree. The fix belongs in the clock stage, which
  should leave the gates in place or reconnect their test enables.
- The top has no sign-off run with the tree, and neither level has a whole
  run. The shift figures recorded in runs/signoff.csv change with the new
  constraints.
- The top was built by running its four stage scripts in a folder of its
  own on the grid database of a ``make`` build, not by ``make`` itself. The
  matcher was built by ``make`` with the final scripts. The ``scan_en``
  figures above were measured before the nets were renamed, on layouts
  with the same timing after it.
- Flat timing, the four-state check and the equivalence proof were not
  run on these layouts. Flat timing's shift session still holds the scan
  flops' SE at 1 itself, so it does not time the tree. Its
  ``unset_case_analysis`` on the now free port was tried and is accepted.
- The matcher's global route is close to its limit. Every layout here
  that changed the functional placement overflowed it, the previous
  commit's did not, and the leaf bound of 24 rests on one placement.
