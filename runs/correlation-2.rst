correlation-2: the ECO's slack beside sign-off's, on signoff-9d
================================================================

On signoff-9c and signoff-9d (the same layout) the timing ECO's func round
ended at +0.115 ns of setup at slow, and sign-off read +0.034 ns on the
layout that the round wrote. This run finds where the 81 ps went, path by
path, on signoff-9d's build.

Method
------

The scripts are in ``correlation-2/``. Each session loads the ECO's result
(``eco/6_final.odb``), the slow corner alone, the flow's layer values with
sign-off's capacitance factor (flow/layer_rc.tcl) and the func SDC with
scan_en held at 0, as the ECO does:

* The ECO's view (``view.tcl`` with VIEW=eco): every net estimated from its
  placement, then sign-off's extraction of the routed block before the ECO
  (the round's own input SPEF), then each net whose pins differ from those
  of that block (``pins.tcl`` lists them) or that is new, estimated again,
  as the ECO's own re-estimate and the repair's estimates give them. The
  15 nets that the ECO's hand steps made before it read the SPEF kept no
  wire in the ECO (see below); HAND=none leaves them so, HAND=estimate
  estimates them too.
* Sign-off's view (VIEW=signoff): sign-off's extraction of the final
  layout.

The ECO's view reads +0.1154 ns, at u_merge.prefetch[801], the round's own
last figure and endpoint; sign-off's view reads +0.0338 ns, at
u_merge.head_offset[2], sign-off's own figure to the tenth of a picosecond.
Both then time the 35 endpoints that lie under 0.25 ns in either view
(``ends.txt``), and ``compare.py`` charges each stage's difference to its
net: *changed* (the ECO estimated it), *rerouted* (its extracted
capacitance moved by more than 2% between the extractions before and
after the ECO; ``spef_caps.py`` reads both), or *same*. ``compare.txt`` has
all 35; an excerpt (ns)::

    u_merge.head_offset[2]   eco +0.164 signoff +0.034 gap -0.131: launch -0.215
        data on changed nets +0.048, rerouted +0.019, same +0.053; capture -0.225
          _100211_/A   +0.012 net net28115 [rerouted] cap 64.9->103.4 fF
          _100211_/Y   +0.011 net _022543_ [same]
          place27804/X +0.080 net net27803 [changed]
          _133955_/B   -0.032 net net27803 [changed]
          _133955_/Y   +0.034 net _054637_ [same]
    u_merge.prefetch[801]    eco +0.115 signoff +0.086 gap -0.030 (paths differ)
    u_merge.head_current[15] eco +0.230 signoff +0.108 gap -0.122 (paths differ)
    u_merge.prefetch[51]     eco +0.218 signoff +0.181 gap -0.037
    u_merge.prefetch[693]    eco +0.224 signoff +0.195 gap -0.029
    u_merge.m_data[10]       eco +0.226 signoff +0.226 gap +0.000

Cause
-----

* Sign-off's worst endpoint, head_offset[2], read +0.164 ns in the ECO,
  above the round's setup margin of 0.1 ns, so the repair never worked on
  it. Its 131 ps come from two nets. net27803 (a buf_2 across 600 um of
  the merge) changed pins when the repair swapped the inputs of _133955_,
  so the ECO estimated it: 121.7 fF of wire, where routing gave 155.1 fF
  (+0.048 ns on the net, and +0.053 ns more in the stages after it from
  the slower slew it passes on). net28115 kept the SPEF's 64.9 fF in the
  ECO, but was routed again because a cell on it changed, and came out at
  103.4 fF (+0.019 ns). head_current[15] runs through the same two nets
  from another start point. The clock paths differ by 0.215 ns at launch
  and 0.225 at capture in this reproduction (clk_core's trunk net, which
  the later scan_shift round changed and the ECO view here therefore
  estimates); they cancel to within 0.010 ns.
* prefetch[801]: sign-off's path runs through a fan-out buffer that the
  repair made (net39181, estimated 194.3 fF, routed 213.2 fF); the ECO's
  worst path to it ran another way.
* The other paths lose 0.01 to 0.04 ns, mostly on net28115.
* The estimates are not biased: over the 222 nets that the ECO estimated
  and that have over 20 fF routed, routed against estimated wire
  capacitance is 0.977 in sum and 0.946 at the median, but 0.743 at the
  10th and 1.216 at the 90th percentile, up to 1.455 (``estimates.txt``,
  from ``estimates.tcl``). The worst paths after routing are those whose
  nets came out long. A placement estimate cannot see the merge's crowded
  channels, as correlation-1 found for the flow's global routing.

So the gap is the spread of placement estimates against the routed wire,
on nets that the ECO makes or changes and on the nets it routes again. Its
setup margin of 0.1 ns absorbed all but about 0.066 ns of it on the worst
endpoint. Not done: a second repair pass on the ECO's own extraction of
its routed result, which would judge such nets by their wire.

A defect found on the way
-------------------------

``new_net.tcl`` (log excerpt in ``new_net.txt``) inserts a buffer as the
ECO's long-wire step does, on signoff-9d's routed block before the ECO,
then estimates and reads the SPEF as the ECO does. The buffer's output net,
460 um to its load, had 93.0 fF of wire estimated and none once the SPEF
was read, since the SPEF does not know the net, and the ECO estimated again
only nets whose names it knew. So the ECO timed the nets that its own
port, SRAM slew and long-wire buffers drive as having no wire (15 nets on
signoff-9d). Nets that the repair makes after the SPEF keep their
estimates (the same log: repair_design's new fan-out nets carry wire).
On signoff-9d's 35 worst endpoints the two settings of HAND give the same
figures, so the defect does not explain this gap; it could hide a miss on
another layout. Fix: commit 3aee8bb estimates those nets again too.
