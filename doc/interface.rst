Interface
=========

The block has five interfaces: the segment port on the south edge, the output
port, clock and reset on the west edge, the register port on the east edge and
the test port on the north edge. Every output comes from a register or a clock
buffer. The behaviour behind the ports is given in the specification
(``doc/plan.rst``). This document gives what is seen at the pins.

Ports
-----

===============  =====  ======  =========  =================================================
port             dir    width   clock      meaning
===============  =====  ======  =========  =================================================
clk_core         in     1                  117.5 MHz core clock; scan clock in scan_shift
rst_n            in     1       async      resets clk_core, clk_div2 and clk_div4 (low)
seg_word         in     512     seg_clk    segment s on bits 32s+31 to 32s
seg_valid        in     16      seg_clk    segment s sends a word
seg_credit       out    16      seg_clk    one-cycle pulse, one credit
seg_clk          out    1                  clk_div4, forwarded
out_data         out    32      out_clk    output word
out_valid        out    1       out_clk    out_data holds a word
out_ready        in     1       out_clk    the link takes the word
out_clk          out    1                  clk_div2, forwarded
clk_spi          in     1                  register clock, 10 MHz at most
spi_rst_n        in     1       async      resets the clk_spi side of the register port
reg_req          in     1       clk_spi    request level
reg_write        in     1       clk_spi    1 write, 0 read
reg_addr         in     8       clk_spi    register address
reg_wdata        in     32      clk_spi    write data
reg_ack          out    1       clk_spi    acknowledge level
reg_rdata        out    32      clk_spi    read data, valid while reg_ack is high
test_mode        in     1       static     1 in scan_shift: clock muxes to clk_core
scan_en          in     1       clk_core   1 shifts the scan chains
scan_in          in     8       clk_core   scan chain inputs
scan_out         out    8       clk_core   scan chain outputs, low while test_mode is low
===============  =====  ======  =========  =================================================

Port timing (func mode, slow and fast corners):

=========================  ==============================  ===========================
ports                      reference                       budget outside the block
=========================  ==============================  ===========================
seg_word, seg_valid        seg_clk rising, at the pin      input delay 14 ns
seg_credit                 seg_clk rising, at the pin      output delay 14 ns
out_data, out_valid        clk_div2, mean arrival          output delay 7.5 ns
out_ready                  clk_div2, mean arrival          input delay 8.5 ns
reg_* inputs and outputs   clk_spi, mean arrival           40 ns
=========================  ==============================  ===========================

The segment budgets count from seg_clk at its pin. The output and register
budgets count from the mean arrival of their clock at the port registers, so
the chip owner adds the clk_div2 insertion delay (given in the integration
notes) when relating out_clk at the pin to the data.

Segment port
------------

Words are sampled at the rising edge of seg_clk. A receiver keeps a count of
credits, zero at reset, adds one for every cycle in which seg_credit is high,
and may raise seg_valid only while the count is above zero, spending one
credit a word. After rst_n ends, seg_credit pulses SKID_DEPTH times (2), then
once for every word that the block takes off its skid buffer. A receiver that
holds words keeps sending; one that has none sends nothing. Word formats are
in the specification.

Output port
-----------

A word transfers at each rising edge of out_clk at which out_valid and
out_ready are both high. After out_valid rises, out_valid and out_data hold
until the word transfers. out_ready may rise and fall at any time. While rst_n
is low out_valid is low.

Register port
-------------

A four-phase handshake on clk_spi:

1. The host sets reg_write, reg_addr and reg_wdata, then raises reg_req. It
   holds all four until reg_ack rises.
2. The block carries out the access and raises reg_ack. For a read, reg_rdata
   is valid while reg_ack is high.
3. The host lowers reg_req.
4. The block lowers reg_ack. The next request may follow at once.

An access takes about five clk_spi cycles. A request waits while rst_n holds
clk_core in reset; one still high when rst_n ends is carried out then, on the
reset register values. reg_ack never rises while rst_n is low. A request that
clk_core had carried out just before rst_n fell, but whose reg_ack had not yet
risen, is carried out again after the release (a read of ID then returns
0x45504B01, and a write is applied after the reset). If spi_rst_n asserts in
mid-handshake, reg_ack falls at once and the access is either done whole (its
request had reached clk_core) or not at all. A request raised in the first
clk_spi cycle after spi_rst_n ends waits until clk_core has dropped the
acknowledge of the interrupted access, and is then carried out.

The clk_spi side leaves reset on the second rising clk_spi edge at which
spi_rst_n is high, through a two-flop reset synchronizer, and takes no request
for two more edges while its acknowledge synchronizer restarts. With clk_core
out of reset and no interrupted access, a request that is high from the release
of spi_rst_n on is taken at the fifth rising edge, and reg_ack rises at exactly
the eighth, once the acknowledge has come back through clk_core and the two-flop
acknowledge synchronizer.

Registers
---------

Addresses are of 32-bit registers. A read of an unlisted address returns 0,
and a write to it or to a read-only register changes nothing.

=========  ============= ======  ===========  ===========================================================
address    name          access  reset        contents
=========  ============= ======  ===========  ===========================================================
0x00       ID            r       0x45504B01   block identifier
0x01       CONTROL       rw      0x00000001   [0] run: 0 treats every segment as disabled
0x02       SEG_ENABLE    rw      0x0000FFFF   [15:0] segment enables
0x03       WINDOW        rw      0x00000007   [2:0] window limit, 1 to 7 (see below)
0x04       STATUS        r       0x00000000   [23:0] merge frame number, held while stopped,
                                                [24] merge started
0x05       FIFO_PEAK     rc      0x00000000   [9:0] highest output FIFO level since cleared
                                                (specification, Output FIFO and port)
0x08       FRAMES        rc      0x00000000   frame headers sent to the coder
0x09       OUT_WORDS     rc      0x00000000   words transferred at the output port
0x0A       STALLS        rc      0x00000000   clk_core cycles with merge_stall high
0x10-0x1F  HITS[s]       rc      0x00000000   hits of segment s granted by the merge
0x20-0x2F  TAG_ERRORS[s] rc      0x00000000   tag errors of segment s (see the specification)
=========  ============= ======  ===========  ===========================================================

``rc`` registers are counters that a write of any value clears. Counters are
32 bits wide and wrap. Bits that a register does not list read 0, and writes
to them change nothing. A write to WINDOW takes the 32-bit value as unsigned and
saturates it: 0 becomes 1 and anything above 7 becomes 7.

A segment is enabled when CONTROL[0] and its SEG_ENABLE bit are both 1.
Enabling and disabling act as the specification says: a disable takes effect in
the second clk_core cycle after the write, and an enabled segment joins at its
first marker of the merge's current frame or a later one, while the close of
that frame waits for it. When segments are enabled again after all were
disabled, the merge starts at the frame after the earliest marker delivered,
and STATUS and the frame headers keep the numbering of the frames before the
stop.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=====================================================  ======================================================
case                                                   outcome
=====================================================  ======================================================
counter read and counter event in one clk_core cycle   the read returns the value before the event
counter clear and counter event in one clk_core cycle  the clear wins: the counter reads 0 and the event is lost
SEG_ENABLE write and a frame close in one cycle        the close uses the old enables; the new ones act
                                                       two cycles later
CONTROL or SEG_ENABLE disable while a word of the      the word is dropped with the rest of the queue
segment is in flight to its queue
WINDOW write while words are held by the window        the new limit applies from the next clk_div4 cycle
register access while rst_n is low                     waits with reg_ack low; carried out after rst_n ends,
                                                       also when clk_core had done it before rst_n fell
register access and spi_rst_n                          done whole or not at all (see Register port)
=====================================================  ======================================================
