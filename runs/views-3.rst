views-3: the views of signoff-4's layout, built and read back
=============================================================

``make signoff`` of run signoff-4 built the hand-off views of its layout
(route-7 after the ECO, eco-5) with ``make views FLOW_VARIANT=eco
HANDOFF=views`` at commit e9a9f6e: sign-off's extraction of the layout, then
the four Liberty sessions (func and scan_shift at slow and fast, each
loading its one corner) side by side, two minutes in all. The committed
LEF and Liberty in views/ are those files; sign-off's rebuilt check in the
same run held them equal to the built ones (5 of 5 items). The LEF came
out byte-equal to the committed one of route-5 (the pins and the
obstruction outline did not change); the four Liberty files changed.

``make views-check`` then read the committed LEF and Liberty into an empty
top with the kit's libraries, one session a mode and corner, and set each
port's figure beside the block's own on the routed database with sign-off's
extraction of signoff-4. Pins: 677, by side and layer W Metal3 37, E Metal3
77, N Metal2 18, S Metal2 545, all equal to the database's. Tolerance 5 ps;
largest difference of a model's arc from the block's figure:

==============  ======  =========================================
mode, corner    |diff|  port
==============  ======  =========================================
func, slow      3.4 ps  out_data, clock to output
scan_shift slow 3.4 ps  out_data, clock to output
func, fast      2.9 ps  out_data, clock to output
scan_shift fast 2.9 ps  out_data, clock to output
==============  ======  =========================================

All four passed. The func/slow table as the script printed it is in
``views-3/read_views_func_slow.txt``; its "with OCV" column is the block's
figure with its 5% derates, which the models do not carry (up to about
0.2 ns on the segment and output ports at slow), and its ``output_early``
rows the early clock-to-output, which the models do not carry either.

The script's own failure on a bad input was shown in views-2; it was not
run again on a bad input here.
