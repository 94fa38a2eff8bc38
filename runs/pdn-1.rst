pdn-1: the queue SRAMs were islands of the power grid
=====================================================

``check_power_grid`` failed on VDD and VSS on the placed database of place-1
and route-0 (``before.txt``). The report listed unconnected Metal1 rails over
the whole die for VDD, and the eight queue SRAMs for VSS.

Cause. The macro grid of the rotated SRAMs drew TopMetal1 straps of its own
over each macro. pdngen then kept TopMetal1 and Metal5 over the macro and its
halo for that grid, so the core's TopMetal1 straps stopped 10 um short of the
SRAM row at both ends, and the core's Metal5 straps ran only in the channels.
Both sets of TopMetal1 straps are vertical and never cross, and without
TopMetal2 nothing joined them, so each queue SRAM and its straps formed an
island per net. PSM starts its walk from the west-most TopMetal1 shape, which
for VDD was bank 0's own strap, so for VDD it reported the core instead of the
SRAMs.

Fix. The rotated SRAMs' macro grid now only connects their Metal4 pins to the
core's TopMetal1 straps, which run unbroken across the SRAM row. The check then
passes on a placed database (``after.txt``), and a geometric check found one
piece of metal per net that holds every SRAM's VDD!, VDDARRAY! and VSS! pins.

Left open. At the 75.6 um pitch, 96 of the short 47 um VDD! pin shapes of
banks 1, 4 and 6 lie between two VDD straps. They reach the grid only through
the macro's own VDD! metal. No single strap offset crosses those pins on all
eight banks. The SRAMs now draw their current through about three straps a net
each, so their share of the IR drop is to be read from the sign-off run.

The grid and placement check (``flow/check_grid.tcl``) is part of CI. It fails
on the old database and passes on the new one.
