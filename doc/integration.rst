Integration notes
=================

The event packer is a flat hard block with an L-shaped outline. The chip owner
places it with the sensor bias DAC in its north-east notch, joins its supplies
from TopMetal2 and wires its four interfaces. This note lists what the chip
must do for the block to work and the figures that the chip's own timing needs.

Rules for the chip
------------------

* The segment receivers and the output link must be reset by the same rst_n as
  the block. The receivers then restart with zero credits and without the
  words they held, from the sensor's next frame, and the block's first credits
  after reset are theirs.
* The receivers must be clocked by seg_clk and the output link by out_clk.
  Both clocks stop low while rst_n is low.
* A receiver sends a word only against a credit and sends a marker for every
  frame, empty frames included.
* The sixteen receivers must stay within 16 frames of each other in the
  sensor's frames, whatever the block lets each deliver.
* test_mode and scan_en must be 0 in functional operation. test_mode is static
  and must not change while clk_core runs in functional mode.
* clk_spi must not exceed 10 MHz. The register handshake tolerates any phase
  between clk_spi and clk_core.
* rst_n should not fall while a register access is waiting for its
  acknowledge. Such a request normally waits and is carried out after the
  release, but if rst_n falls within a few ns of the clk_spi edge that takes
  the acknowledge, the read data of that access can be partly cleared. The
  chip's SPI slave should discard a read acknowledged around a core reset.
* TopMetal2 belongs to the chip. The block's supply pins are its TopMetal1
  straps, and the chip's TopMetal2 straps must cross them with vias.
* Nothing of the block lies in the notch, so the chip may use the notch and
  every layer above it.
* The block carries no metal fill, and its layer densities were not
  checked. The chip's fill must cover it, and the chip's density check
  includes it.

Reset and test mode
-------------------

rst_n asserts asynchronously and is released into clk_core through a
two-flop synchronizer in the clock generator. While it is low, clk_div2 and
clk_div4 stop low, and so do out_clk and seg_clk. After rst_n rises, both
divided clocks stay low for two clk_core rising edges and rise together on
the third, so they leave reset in phase with clk_core. spi_rst_n does the same
for the clk_spi side of the register port.

In functional operation test_mode and scan_en must both be 0. After scan
shift, assert rst_n and spi_rst_n before functional operation. For scan:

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

The eight chains hold 1,080 flops each, with lockup latches where a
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

On the layout handed off from main (run signoff-14d), with 478 VDD and 477
VSS feed points so placed, the static drop was 0.209% on VDD (2.51 mV) and
0.137% on VSS (1.64 mV) at most, against the 3% a rail. The block drew
71.22 mW on the workload (the bench's test=workload, func mode, typical
corner, clk_core at 8.51 ns): 36.0 mW of it in the clock network, 2.7 mW in
the SRAMs and 0.02 mW leakage. DC current density stays within the
technology's limits on every supply layer and via (``scripts/em_check.py``,
worst Metal1 at 0.206 of its limit on VSS).

Figures for the chip
--------------------

The figures below come from ``scripts/clock_report`` on the layout handed
off from main (run signoff-14d, the routed block after its timing ECO) with
sign-off's extraction of it. The
dividers, their clock muxes and a matched clk_core delay stand at the centre
of the clk_core registers, and out_clk comes from a clk_div2 leaf beside the
output port. The whole reports are in
``runs/signoff-14/clock_report_slow_14d.txt`` and
``clock_report_fast_14d.txt``.

.. table:: Clock figures of signoff-14d, from the clk_core port edge

   ===========================================  ==============  ==============
   figure                                       slow            fast
   ===========================================  ==============  ==============
   clk_core registers (ns)                      2.679 to 3.063  1.165 to 1.357
   clk_div2 registers (ns)                      2.786 to 3.002  1.215 to 1.319
   clk_div4 registers (ns)                      2.874 to 3.124  1.254 to 1.383
   clk_core SRAM clock pins (ns)                2.818 to 3.063  1.220 to 1.357
   skew within clk_core (ns)                    0.383           0.192
   skew clk_core/clk_div2, clk_core/clk_div4    0.322, 0.445    0.154, 0.218
   seg_clk at its pin (ns)                      2.819 to 3.117  1.235 to 1.366
   out_clk at its pin (ns)                      2.643 to 2.924  1.164 to 1.287
   ===========================================  ==============  ==============

The divider flops are clocked ahead of the rest of the tree on purpose
(0.504 ns at slow) and are not counted as clk_core registers here.
Insertion misses the requirements' 2.7 ns (clk_core) and 3.0 ns (divided)
at slow, by 0.36 and 0.12 ns. Every skew meets 0.6 ns, and the fast corner
passes.

out_data and out_valid change shortly after the out_clk edge at the pins,
so the chip's receiver captures them on the next out_clk edge. The windows
at the pins, from ``scripts/port_windows`` on that layout (sign-off's
extraction; the whole reports are in
``runs/signoff-14/port_windows_slow_14d.txt`` and
``port_windows_fast_14d.txt``), in ns:

.. table:: Port windows at the pins, signoff-14d

   ===========================================  ==============  ==============
   figure                                       slow            fast
   ===========================================  ==============  ==============
   seg_clk at its pin, from the clk_core edge   2.819 to 3.117  1.235 to 1.366
   out_clk at its pin, from the clk_core edge   2.643 to 2.924  1.164 to 1.287
   seg_credit changes after the seg_clk edge    0.989 to 1.631  0.376 to 0.632
   out_data, out_valid change after out_clk     0.935 to 1.482  0.377 to 0.590
   seg_word, seg_valid: setup, hold at the pin  1.444, -0.896   0.583, -0.361
   out_ready: setup, hold at the pin            2.888, -0.621   1.145, -0.250
   ===========================================  ==============  ==============

So every output changes after the forwarded clock's edge that launched it
and is stable until at least 0.37 ns after that edge at fast, and for the
rest of the divided period (17.02 ns for out_clk, 34.04 ns for seg_clk).
The chip's receiver captures on the next rising edge, with its own setup
and hold taken from the window. Inputs may change from 0.896 ns (slow)
before the seg_clk edge on, and must be stable 1.444 ns before it. The
report passes at both corners, so the SDC's budgets hold on this layout.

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
the layout of signoff-14d, and sign-off's rebuilt check held them equal to
the views built from that layout (signoff-14d's release run, SIGNOFF PASS). ``make
views-check`` read them back within its 5 ps tolerance of the routed block
in both modes at both corners. GDS, netlist, SPEF and SDC are not
committed, and ``make views`` rebuilds them from a layout.

Antennas at the pins
--------------------

The LEF abstract carries no antenna figures: OpenROAD's abstract writer
writes no ANTENNAGATEAREA or ANTENNADIFFAREA on a block's pins, so the
chip's router and antenna check see the block's inputs as pins without
gates. The block's own antenna repair covers its own wires only; the
chip's wire that reaches a block input charges the gates inside.
``make pin-antenna`` (``scripts/pin_antenna``) lists, for each port of the
routed block, the gate area that its net reaches inside the block and the
diffusion area of the drivers and diodes on it, from the routed database
and the kit's LEF. On the layout of signoff-14d (the figures by bus are in
``runs/signoff-14/pin_antenna_by_bus_14d.txt``):

==================  ======  ====================  ==========================
ports               count   largest gate area     inputs with a diode
                            inside, um2           inside
==================  ======  ====================  ==========================
seg_word            512     0.1092                none
seg_valid           16      0.1092                none
scan_in             8       0.7254                8 of 8
reg_addr            8       0.1807                1
reg_wdata           32      0.1807                none
reg_write, reg_req  2       0.1092, 0.1092        reg_req
out_ready, rst_n    2       0.1807, 0.1092        out_ready
scan_en             1       0.2132                none
spi_rst_n           1       0.1807                none
test_mode           1       0.7254                none
clk_spi             1       0.2262                one
clk_core            1       1.4508                none
==================  ======  ====================  ==========================

Of the 585 inputs, 12 have a diode inside. Which ones have one follows the
block's own antenna repair and changes from layout to layout. Outputs are
driven by cells with 0.68 to 2.83 um2 of drain diffusion, which protects the
chip's wire once the block's driver is joined to it.

The chip should put an sg13g2_antennanp beside each block input before its
global routing (or add the figures above to its copy of the abstract), and
run the kit's antenna deck on the chip's GDS, where the block's cells are
seen. The per-port table is in ``build/pin_antenna.txt`` after the run.

Antennas inside the block
-------------------------

The kit's antenna deck, as shipped, lets any diffusion on a gate's net waive
the metal rule, whatever metal joins it to the gate. In the process a driver
or diode protects a gate only from the metal level at which it joins the
gate's wire. ``make antenna-strict`` (``scripts/antenna_strict``) runs a copy
of the kit's deck, made at run time, that counts each layer's area unless
diffusion joins the gate through that layer or a lower one, with the kit's
limits (200 for metal, 20 for vias), on the block's whole GDS, SRAM macros
included. The SRAMs' LEF gives their inputs' gate area and part of their
wire, but the macros' own wires and gates are seen only in the GDS, so
OpenROAD's ``check_antennas`` and sign-off's antenna check do not see them.
Every SRAM input pin has a diode beside it, and so has every cell input that
an SRAM output drives (specification, Floorplan). The chip's own antenna
check should count diodes and drivers the same way: a chip wire joined to a
block input is protected by a diode inside the block only from the metal at
which it joins that diode's wire.

Reading the views
-----------------

Each Liberty file holds one mode at one corner (``epk_top_func_slow.lib``
and so on) and was written by OpenROAD from the routed block with sign-off's
extraction, in a session that loaded that corner alone. Every arc is related
to clk_core or clk_spi. clk_div2 and clk_div4 are made on the block, so the
arcs of the segment and output ports count from the clk_core edge that makes
the divided edge, divider and tree included. seg_clk and out_clk each have a
rising_edge arc from clk_core whose rise and fall are the forwarded clock's
latency (func, slow, rise at the smallest load of the table: 2.899 ns for
seg_clk and 2.714 ns for out_clk in the views of signoff-14d's layout). The
clk_spi tree latency is kept as a clock_tree_path on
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
