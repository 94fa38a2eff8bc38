place-3: placement of the RTL on full frame numbers
====================================================

The RTL change of 464373f (front ends keep 24-bit frame numbers, and the
merge's joins and starts and the front ends' windows compare them) was
placed on its own before any routing, in a clean clone with an empty build
folder (``make place``), and its setup paths were read at the slow corner
with placement parasitics (``slack_paths.tcl`` in this folder). The same
was done for the RTL before the change (0d6b04a, main's layout of
signoff-10) to have a yardstick, since the merge's grant loop has always
shown about -1.5 ns at this stage and closed after the tree, repair and ECO.

First placement (464373f)
-------------------------

Two new paths were far out (``slack_464373f.txt``)::

    g_frontend[15].u_frontend.frame[23]/D     32.65   43.80  -11.15 (VIOLATED)
    u_merge.head_word[194]/D                   7.77   15.63   -7.86 (VIOLATED)

* The front end path ran from the merge frame (clk_core) through the
  24-bit window compare, the decision to take a word, the first-marker
  flag, the top level's choice of the epoch among the sixteen front ends
  and another front end's frame number: a chain across every front end in
  one clk_core period.
* The merge path ran from the merge frame through a 24-bit subtract of
  every head marker's frame number (about 5.5 ns as synthesized), the
  missing condition, the grant and close decisions and the head load.

Fixes (f5dd5d5, c0e1fbd)
------------------------

* The front ends read a clk_div4 copy of the merge frame and of the
  started flag, taken together, so their compare has a whole clk_div4
  period; a start is never seen with the frame from before it (the first
  version copied the frame alone, and a word judged against the frame
  before a start read as 32 frames ahead and let the merge close a frame
  early; the bench's starts test caught it through joined_head_behind).
* The epoch is taken from the first marker in any front end's input
  register, which no front end's decision feeds.
* The merge registers its judgement of a joining head's marker against
  the next cycle's frame, and a marker that has just reached a joining head
  waits one cycle. The start orders the markers by a 3-bit offset of their
  top bits from the merge frame and their lower 21 bits, in a three-stage
  pipeline.
* A segment is missing without the running flag in series, since grant and
  close need a running merge anyway.

Result
------

=============================  ==============  ==============  ==============
worst D-pin endpoint, slow     0d6b04a         464373f         c0e1fbd
=============================  ==============  ==============  ==============
clk_core                       -1.57 ns        -7.86 ns        -1.06 ns
clk_div4                       -0.03 ns        -11.15 ns       +1.03 ns
clk_div2                       +6.69 ns        not read        +6.73 ns
=============================  ==============  ==============  ==============

At c0e1fbd the worst clk_core endpoints are the start search's first
stage (``u_merge.quarter_min``, -1.06 ns, a compare tree with no loop),
then the grant loop's prefetch and head registers at about -1.0 ns,
against -1.57 ns before the change (``slack_0d6b04a.txt`` and
``slack_c0e1fbd.txt``). Synthesis grew from 98,969 cells with its buffers to 117,689 cells with its
buffers at 464373f and to 120,158 at c0e1fbd, where sign-off's size check
counts 60,491 logic cells, buffers and ties aside, against its ceiling of
93,000 (51,145 at 0d6b04a). The routed run from this commit is signoff-11.
