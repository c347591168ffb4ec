r02: cell counts and the choice of LANES
========================================

After the first rework of both levels, synthesis at SS on the restricted
library gave the counts below (synthesis' own cell count; "logic" leaves out
buffers and tie cells, as sign-off's size check does).

.. table::

   ===========  ======  ==========  ==========  =========  ===========
   level        LANES   all cells   logic       flops      area (um2)
   ===========  ======  ==========  ==========  =========  ===========
   tme_matcher  4       40,321      40,265      8,895      13,520
   tme_top      4       19,029      19,024      9,828      (blocks as
                                                           macros)
   ===========  ======  ==========  ==========  =========  ===========

The matcher area includes its ten SRAMs (8,427 um2), so its logic is about
5,100 um2, close to the architecture's 4,700 um2, although the cell count is
near twice the 22,000 estimate. The cells are small (valid-bit enables,
NAND/NOR trees of the row search).

LANES was then tried at 2 on the restricted-library synthesis of the
restructured matcher (r03's RTL): 40,541 cells, 7,491 flops and 13,278 um2,
against 39,690 cells at 4. Two lanes save row-register flops but double the
rows that the valid bits, the occupancy groups and the row search cover, so
the count does not fall. LANES stays at 4, the value nearest the estimate,
with half the full-list walk (256 cycles, not 512). The count stays about
1.8 times the estimate, and nothing was added or removed to move it.

At the top, the per-bus completion buffers that replaced the shared pool
hold 6,144 flops, which is why the top is above its 14,000-cell estimate
(the specification's limit file plans 28,000).
