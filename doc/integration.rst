Integration notes
=================

The event packer is a flat hard block with an L-shaped outline. The chip owner
places it with the sensor bias DAC in its north-east notch, joins its supplies
from TopMetal2 and wires its four interfaces. This note lists what the chip
must do for the block to work and the figures that the chip's own timing needs.

Rules for the chip
------------------

* The segment receivers and the output link must be reset by the same rst_n as
  the block. The receivers then restart with zero credits, and the block's
  first credits after reset are theirs.
* The receivers must be clocked by seg_clk and the output link by out_clk.
  Both clocks stop low while rst_n is low.
* A receiver sends a word only against a credit and sends a marker for every
  frame, empty frames included.
* The sixteen receivers must stay within 16 frames of each other.
* test_mode and scan_en must be 0 in functional operation. test_mode is static
  and must not change while clk_core runs in functional mode.
* clk_spi must not exceed 10 MHz. The register handshake tolerates any phase
  between clk_spi and clk_core.
* TopMetal2 belongs to the chip. The block's supply pins are its TopMetal1
  straps, and the chip's TopMetal2 straps must cross them with vias.
* Nothing of the block lies in the notch, so the chip may use the notch and
  every layer above it.

Reset and test mode
-------------------

rst_n asserts asynchronously and is released into clk_core through a
two-flop synchronizer in the clock generator. While it is low, clk_div2 and
clk_div4 stop low, and so do out_clk and seg_clk. After rst_n rises, both
divided clocks stay low for two clk_core rising edges and rise together on
the third, so they leave reset in phase with clk_core. spi_rst_n does the same
for the clk_spi side of the register port.

In functional operation test_mode and scan_en must both be 0. For scan:

=================  ===========================================================
signal             in scan shift
=================  ===========================================================
test_mode          1: every flop on clk_core through the clock muxes, and the
                   reset synchronizers' outputs held inactive
scan_en            1: every scan flop takes its scan input, and every clock
                   gate opens through its test enable
clk_core           the scan clock, at most 25 MHz (40 ns)
scan_in[7:0]       chain inputs
scan_out[7:0]      chain outputs; each is the chain's last flop ANDed with
                   test_mode, so it stays low while test_mode is low
=================  ===========================================================

The eight chains hold about 1,013 flops each, with lockup latches where a
chain passes from one clock tree to another. Their order is set by placement,
so the tester must take it from the final netlist of the release;
``scripts/scan_shift_sim.py`` traces every chain there and shifts a pattern
through it.

Supply
------

The block's supply pins are its vertical TopMetal1 straps (2.2 um wide, every
75.6 um, with extra straps every 40 um over the queue SRAMs). The static IR
drop of the block is judged with the chip's TopMetal2 straps assumed
horizontal, 120 um apart for each net, VDD at 30 um and VSS at 90 um from the
block's south edge plus multiples of 120 um, each joined to every TopMetal1
strap of its net that it crosses. ``scripts/power_sources.py`` turns these
crossings into the sign-off run's feed points. The specification's 3% a rail
is the block's share from those points down. The chip's own grid above them
takes its share from the chip's budget, because the two drops add.

Figures for the chip
--------------------

The figures below come from run route-5 (``scripts/clock_report`` on its
routed database with the extraction of sign-off run signoff-3), the layout
that sign-off judged. A timing ECO on it would move them a little.

.. table:: Clock figures, from the clk_core port edge

   ===========================================  ==============  ==============
   figure                                       slow            fast
   ===========================================  ==============  ==============
   clk_core insertion delay to registers (ns)   1.920 to 2.570  0.852 to 1.224
   clk_div4 to the seg_clk pin (ns)             2.748 to 3.046  1.224 to 1.357
   clk_div2 to the out_clk pin (ns)             6.465 to 7.150  2.851 to 3.153
   ===========================================  ==============  ==============

The divider flops are clocked ahead of the rest of the tree on purpose and
are not counted as clk_core registers here.

Hand-off views
--------------

``make views`` builds every view from the checkout:

=====================  ============================================================
view                   contents
=====================  ============================================================
GDS                    the block's layout, cells and SRAMs streamed in
LEF                    abstract with pins, obstructions and the notch left open
Liberty                one file per mode (func, scan_shift) and corner (slow, fast)
netlist                the final Verilog netlist with scan
SPEF                   extracted parasitics per corner
SDC                    the constraints of each mode
=====================  ============================================================
