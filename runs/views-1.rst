views-1: hand-off views of route-5
==================================

``make views`` (VARIANT base) built the hand-off views of route-5's routed
block into build/views in 8 minutes: the abstract from ORFS's
generate_abstract at the slow corner, then one OpenROAD session for each
mode and corner (flow/views.tcl). Files and sizes in bytes:

::

  epk_top.gds                     102,585,686
  epk_top.lef                         108,328
  epk_top.v                         8,816,458
  epk_top_slow.spef                82,538,076
  epk_top_fast.spef                82,580,836
  epk_top_func.sdc                    154,786
  epk_top_scan_shift.sdc              228,320
  epk_top_func_slow.lib               125,836
  epk_top_func_fast.lib               125,861
  epk_top_scan_shift_slow.lib         430,821
  epk_top_scan_shift_fast.lib         430,824

The log has no error. Not done here: reading the views back at a chip top,
comparing the Liberty models' arcs against the block's own timing, and
checking the LEF against the GDS.
