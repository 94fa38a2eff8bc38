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

These figures belong to the committed views (route-5). The flow has a new
clock tree since, which puts the dividers, their clock muxes and a matched
clk_core delay at the centre of the clk_core registers and takes out_clk
from a clk_div2 leaf beside the output port. Run route-6 has it only to
global routing, so its figures below come from the tree stage with the
placement estimate, which read clk_core about 0.5 ns late against route-5's
routed tree. They are estimates and change once the block is routed.

.. table:: New clock tree at the tree stage (route-6), from the clk_core port edge

   ===========================================  ==============  ==============
   figure                                       slow            fast
   ===========================================  ==============  ==============
   clk_core registers (ns)                      3.148 to 3.643  1.596 to 1.946
   clk_div2 registers (ns)                      3.297 to 3.585  1.744 to 1.919
   clk_div4 registers (ns)                      3.397 to 3.616  1.782 to 1.991
   seg_clk at its pin (ns)                      3.258 to 3.640  1.745 to 1.952
   out_clk at its pin (ns)                      3.091 to 3.468  1.658 to 1.858
   ===========================================  ==============  ==============

With the new tree, out_data and out_valid change shortly after the out_clk
edge at the pins instead of about 4 ns before it, so the chip's receiver can
capture them on the next out_clk edge. Where each port's data is valid
against its forwarded clock at the pins, at both corners, is not given yet:
it needs the routed block, and route-6 was not routed.

``scripts/port_windows`` (``make port-windows``) measures these windows on
the routed database with sign-off's extraction and the SDC's derates, one
openroad session a corner, into ``build/port_windows/slow.txt`` and
``fast.txt``. Times are in ns. The report gives the rising edge of seg_clk
and out_clk at their pins from the clk_core port edge, when seg_credit,
out_data and out_valid change after the launching edge at the forwarded
clock's pin, and the setup and hold that seg_word, seg_valid and out_ready
need against the receiving edge at that pin (a negative hold lets the data
change before the edge). Against the pin, the part of the clock path that
data and clock share is counted once. The last table sets the window that
the SDC's budget promises beside the layout's, around the receiving edge,
and the report passes when the SDC's own setup and hold slack on these
ports is not negative. The output port's budgets count from clk_div2 at a
register near the mean arrival and are moved to the out_clk pin by the
offset shown, which is exact only to within the on-chip variation between
the two clock paths.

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
SPEF                   sign-off's extracted parasitics per corner
SDC                    the constraints of each mode
=====================  ============================================================

The LEF and the Liberty files are also committed in views/, generated from
route-5 (run views-2).

Reading the views
-----------------

Each Liberty file holds one mode at one corner (``epk_top_func_slow.lib``
and so on) and was written by OpenROAD from the routed block with sign-off's
extraction, in a session that loaded that corner alone. Every arc is related
to clk_core or clk_spi. clk_div2 and clk_div4 are made on the block, so the
arcs of the segment and output ports count from the clk_core edge that makes
the divided edge, divider and tree included. seg_clk and out_clk each have a
rising_edge arc from clk_core whose rise and fall are the forwarded clock's
latency (func, slow: 2.844 and 2.950 ns for seg_clk, 6.753 and 7.261 ns for
out_clk, route-5). The clk_spi tree latency is kept as a clock_tree_path on
clk_spi, so the chip must propagate its clocks. Driving cells are not counted
in the arcs.

At the chip, seg_clk and out_clk are created on the instance's pins as
generated clocks of its clk_core pin, divided by 4 and by 2. The segment port
is then timed against clk_core at the pin, although the block captures and
launches it only on clk_div4 edges. It needs a multicycle path of 4 for setup
and 3 for hold (-end into the block, -start out of it). The output port needs
2 and 1 in the same way.

The models carry no on-chip variation and one clock-to-output figure, the
late one. Run views-2 lists each port's figure with the block's 5% derates
beside the model's. The difference reaches 0.34 ns on the segment and output
ports at slow, and an output's early figure lies up to 0.27 ns below its arc.
Hold at the ports should keep that margin, or be timed flat from the netlist
and SPEF.

``make views-check`` reads the committed LEF and Liberty into an empty top
around the block and holds pins and arcs against the routed database within
5 ps.
