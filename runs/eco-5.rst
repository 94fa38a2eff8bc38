eco-5: the timing ECO on route-7
================================

eco-5 is the timing ECO (flow/eco.tcl, ``make eco`` as ``make signoff``
starts it, 12 threads, 120 minutes a round) on route-7's routed database,
each round on sign-off's extraction of its input. The func round repairs
the port buffers, slew, load and fanout, then setup, at every corner in one
session; the scan_shift round gives the divider flops a clock buffer of
their own, delays the clk_spi mux's scan input, and repairs hold (see
eco-4 for why each step is there).

func round, the session's own figures (three corners loaded, sign-off's
extraction of route-7):

=====================================  ============================================
step                                   figure
=====================================  ============================================
input                                  setup -0.669 ns at slow (TNS -2.50 ns);
                                       hold -0.955 slow, -0.952 typ, -1.521 fast
                                       (corners mixed on the forwarded clocks, see
                                       eco-4; not repaired in this round)
port buffers                           8 output ports (the scan_out gates)
repair_design                          12 slew, 39 fanout and 11 capacitance
                                       violations; setup -0.040 ns after it
repair_timing -setup (margin 0.05)     setup +0.131 ns at slow
legalization and routing               96 cells new, moved or resized; 89 nets
                                       unrouted, 155 more crossing the changed
                                       cells
=====================================  ============================================
detailed route and antennas            clean at the first attempt; two antenna
                                       repairs (the second left none)
end of the round                       42.3 minutes; setup +0.131 ns at slow
=====================================  ============================================

scan_shift round, on the func round's result with sign-off's extraction of
it. It ran twice. The first run (flow of commit 2c96d82) ended clean in
27.1 minutes; the sign-off run on route-7 had meanwhile shown clock pin slew
at typ on two register port flops far from their clk_spi leaf buffer, which
that round did not touch. The round now also gives every register clock
pin over 145 ps of slew at typ a clock buffer beside it (commit e9a9f6e),
and ran again alone on the same func result (``make eco-scan-shift``; the
func round's code and inputs are unchanged by that commit). The second
run's session::

    ECO: divider clock buffer divider_clock_buffer42830
    ECO: divider outputs at 0.987 ns with a sg13g2_buf_4, 0.983 ns before their clock buffer
    ECO: register port clock at 1.361 ns on average (85 pins), all registers at 2.736 ns, 0 buffers
    ...
    ECO: register port clock at 2.178 ns on average (85 pins), all registers at 2.736 ns, 5 buffers
    ECO: clock pin u_reg_port.spi_addr[0]$_DFFE_PP_/CLK at 0.178 ns of slew at typ
    ECO: clock pin u_reg_port.spi_addr[3]$_DFFE_PP_/CLK at 0.212 ns of slew at typ
    ECO: clock pin u_reg_port.spi_addr[0]$_DFFE_PP_/CLK at 0.022 ns of slew at typ after its buffer
    ECO: clock pin u_reg_port.spi_addr[3]$_DFFE_PP_/CLK at 0.023 ns of slew at typ after its buffer
    ECO: 2 clock buffers for clock pin slew
    Timing slow setup WNS  15.167 ns TNS     0.000 ns, hold WNS   0.143 ns TNS    0.000 ns
    Timing typ  setup WNS  16.540 ns TNS     0.000 ns, hold WNS   0.092 ns TNS    0.000 ns
    Timing fast setup WNS  17.327 ns TNS     0.000 ns, hold WNS   0.055 ns TNS    0.000 ns
    ECO: 12 cells new, moved or resized; 7 nets unrouted
    ECO: round scan_shift done in 29.7 minutes

(hold before repair: +0.006 slow, +0.013 typ, -0.021 ns fast; 4 hold
buffers). The divider flops' clock buffer came first and took their typ
slew under the bar, so the slew step found only the two port flops.
Detailed routing was clean at the first attempt, with one antenna repair.

Tried before the round, in a scratch session on the func round's result
(three corners, sign-off's extraction, scan_shift constraints): at a bar of
140 ps the step also took bank 6's write_pointer[0] (142 ps) and
spi_addr[1] (141 ps), both under sign-off's 150; the bar is 145 ps so that
a pin that passes keeps its clock. Func hold on the two port flops stayed
above +0.15 ns with their buffers in that session.

Both rounds together took 72 minutes (route-6's func round alone: 74). The
ECO's result is what ``make signoff`` (VARIANT eco) judges; see signoff-4.
