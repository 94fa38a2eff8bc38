views-2: hand-off views of route-5, read back against the block
================================================================

The views of route-5 were built again with the reworked ``flow/views.tcl``
and read back by the new ``make views-check``, which loads the committed LEF
and Liberty into an empty top around the block and holds them against the
routed database, timed with sign-off's parasitics of signoff-3. The LEF and
the four Liberty models are committed in ``views/`` from this run::

    make -f flow/Makefile views FLOW_VARIANT=base \
      VIEWS_PARASITICS=build/signoff/epk/parasitics HANDOFF=views    # 5 min 49 s
    make views-check                                                 # 18 min 46 s

For the final layout the committed views are rebuilt with
``make views HANDOFF=views`` (``VARIANT=eco`` for the ECO result), which
runs sign-off's extraction first unless VIEWS_PARASITICS names it. A second
build of route-5's views into a scratch folder gave equal files, byte for
byte, and ``signoff run --only rebuilt`` passed (5 of 5 items).

What the read-back found
------------------------

The views of views-1 did not survive it:

* The func models had no arc at all on seg_word, seg_valid, out_ready,
  seg_credit, out_data and out_valid (143 timing groups in all, against
  1,286 now).
  write_timing_model relates an arc only to a clock defined on a port, and
  clk_div2 and clk_div4 are created on their mux outputs. seg_clk and
  out_clk had arcs related to themselves. The views session now gives each
  divided clock the clk_core port as a second source pin, so that its arcs
  name clk_core while its latency still runs through the divider, and drops
  the forwarded clocks, which are the chip's to create.
* The forwarded clocks' fall was wrong. write_timing_model gave seg_clk a
  falling_edge arc whose rise was -17.02 ns, and a rising_edge arc whose fall
  (1.52 ns) is not the clock's (2.95 ns). The fall tables of the first arc
  now replace those of the second, and the first is dropped.
* Every output table read 110 to 146 ps late. The SDC's port loads are set
  after the SPEF is read, and OpenROAD times such a load only once the SPEF
  is read again. The tables came out as if the port carried about 13 fF
  more. The views session now clears the loads and reads the SPEF again
  before the model is written.

========================  ==============  ==============
func at slow, ``|diff|``  before (ps)     after (ps)
========================  ==============  ==============
seg_credit output         134.2           1.3
out_data output           117.7           3.2
reg_rdata output          145.9           1.4
seg_clk fall              1431.3          1.2
out_clk fall              6957.7          0.8
seg_clk rise              15.3            1.1
========================  ==============  ==============

Read-back of the committed views
--------------------------------

The block side times each port from its own clock port edge (clk_core, or
clk_spi for the register port), with the mode's SDC less its driving cells,
in one session per mode and corner. The top side reads each arc back through
OpenSTA with propagated clocks, so the clk_spi tree latency that the model
keeps as clock_tree_path counts. Each session compares 1,228 figures bit by
bit: setup and hold of every segment, output and register input, clock to
output of seg_credit, out_data, out_valid, reg_ack and reg_rdata, and the
rise and fall of seg_clk and out_clk. The tolerance is 5 ps, above the
linear table interpolation at the SDC's 25 fF load (at most 3.2 ps here) and
well below a driving cell counted into the arcs (about 25 ps) or another
corner's latency (hundreds of ps). Pins are compared by layer and rectangle
with the routed database (W Metal3 37, E Metal3 77, N Metal2 18, S Metal2
545, all equal).

::

    read_views: 677 pins, by side and layer: {W Metal3} 37 {E Metal3} 77 {N Metal2} 18 {S Metal2} 545
    read_views: func at slow, tolerance 5.0 ps, worst of each port in ns
    read_views: PASS

Worst of each port, func at slow (ns; "with OCV" is the block with the
SDC's 5% derates, which the model does not carry):

==========  ============  ========  =======  =======  =========  ========
port        role          clock     block    model    diff (ps)  with OCV
==========  ============  ========  =======  =======  =========  ========
seg_word    setup         clk_core  1.179    1.179    0.1        1.497
seg_word    hold          clk_core  0.160    0.160    0.1        0.419
seg_valid   setup         clk_core  1.004    1.004    0.0        1.315
seg_valid   hold          clk_core  0.102    0.102    0.1        0.362
seg_credit  output        clk_core  8.609    8.608    1.3        9.040
out_ready   setup         clk_core  0.353    0.353    0.0        0.594
out_ready   hold          clk_core  1.924    1.924    0.0        2.057
out_data    output        clk_core  3.347    3.347    3.2        3.515
out_valid   output        clk_core  3.178    3.176    1.8        3.337
reg_addr    setup         clk_spi   0.982    0.982    0.0        1.095
reg_addr    hold          clk_spi   0.125    0.125    1.1        0.176
reg_wdata   setup         clk_spi   0.631    0.632    0.1        0.711
reg_wdata   hold          clk_spi   0.155    0.155    0.1        0.202
reg_ack     output        clk_spi   1.330    1.328    1.6        1.396
reg_rdata   output        clk_spi   2.725    2.724    1.4        2.861
seg_clk     clock rise    clk_core  2.845    2.844    1.1        2.988
seg_clk     clock fall    clk_core  2.951    2.950    1.2        3.099
out_clk     clock rise    clk_core  6.754    6.753    0.8        7.092
out_clk     clock fall    clk_core  7.261    7.261    0.8        7.625
==========  ============  ========  =======  =======  =========  ========

=============  ==========  ====================  =====================
mode           corner      worst diff (ps)       seg_clk rise (ns)
=============  ==========  ====================  =====================
func           slow        3.2 (out_data)        2.844
func           fast        2.8 (out_data)        1.271
scan_shift     slow        3.2 (out_data)        2.480
scan_shift     fast        2.9 (out_data)        1.124
=============  ==========  ====================  =====================

All four sessions passed. The whole tables are in the log of
``make views-check`` (build/views_check is kept between runs).

Bad inputs
----------

``tests/cases/make_views_cases.py`` writes two damaged copies of the views.
Both fail, and only on what was damaged::

    python3 tests/cases/make_views_cases.py views build/views_cases
    make views-check VIEWS_DIR=build/views_cases/pin_moved      # exit 2
    read_views: MISS pin reg_ack: LEF {Metal3 W 0.0 1139.31 0.8 1139.61}, layout {Metal3 E 2476.0 1139.31 2476.8 1139.61}
    read_views: FAIL, 1 misses                                  # in each of the four sessions
    make views-check VIEWS_DIR=build/views_cases/arc_changed    # exit 2
    read_views: MISS setup out_ready against clk_core: model 0.36886999010832255, block 0.3531 ns
    read_views: FAIL, 1 misses                                  # func at slow; the other three pass

Open
----

* The models carry no on-chip variation. write_timing_model leaves
  set_timing_derate out (the same model came out with and without the
  derates), so the chip reads the block 0.26 to 0.34 ns better than the
  block's own derated timing on the segment and output ports at slow (see
  the table). The chip must add the table's differences as margin there,
  or time the block flat from its netlist and SPEF.
* A model has one clock-to-output per arc, the late one. The early figure is
  up to 0.265 ns smaller for the same bit at func slow (reg_rdata; seg_credit
  0.229), so hold at the chip's receivers reads optimistic by as much.
* The segment and output port arcs are related to the clk_core edge. Their
  relation to seg_clk and out_clk at the chip (multicycle paths of 4 and 2)
  was not exercised here. No chip top with its own clocks has read the views.
* Not compared: rst_n, spi_rst_n, test_mode, scan_en and the scan ports. The
  GDS was not compared with the LEF.
* ``make views`` without VIEWS_PARASITICS was started once and stopped after
  sign-off's extraction, so that path has not run to its end.
