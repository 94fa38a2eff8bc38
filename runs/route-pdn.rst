route-pdn: the corrected power grid through the clock tree
==========================================================

This run took the RTL of commit a2e5416 with the corrected power grid of pdn-1
from synthesis through placement and into the clock tree stage, with the
clock tree hooks of route-0. It was stopped during the post-tree setup repair,
so that the machine could finish route-1 and its sign-off run first.

Before repair the slow corner read -3.418 ns of setup (route-0: -2.73), and
the repair stalled at -1.100 ns on a merge prefetch register
(``cts_before_repair.txt``). The placement differs from route-0's only by the
grid over the SRAM row, so the spread between the two runs is the placer's
and the tree's variation on the merge's one-cycle loop. It shows that the
merge's timing is not closed with margin, and a rerun of the corrected grid
needs the timing work of the ECO stage as well.
