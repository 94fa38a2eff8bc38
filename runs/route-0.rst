route-0: first clock tree and global route
==========================================

This run took the placement of RTL commit a2e5416 through the clock tree hooks
(``flow/cts.tcl``, ``flow/post_cts.tcl``), timing repair at both corners and a
global route, with ORFS and 8 threads. It stopped there, because global
routing overflowed.

Clock tree. The tree builder ran with clusters of 8 and 300 um between
buffers. With 100 um it strung a buffer every 0.11 ns across the die and put
clk_core leaves at 2.8 to 3.4 ns, while the resizer gave 1471 um as the best
repeater distance for these wires. At 300 um the small gated trees lost their
inner levels, and the hook splits their top buffers back to a fanout of 8.
Before repair, at the slow corner, the registers' arrivals were:

=========  ===============  ===========================================
clock      arrival ns       note
=========  ===============  ===========================================
clk_core   1.95 to 3.10     the late end is the south-east corner
clk_div2   1.87 to 2.23     divider tapped off the root at 0.31 ns
clk_div4   3.14 to 3.58     divider at 1.25 ns, on a branch of its own
=========  ===============  ===========================================

Timing after repair, placement parasitics:

======  ===========================  ================
corner  setup WNS / TNS ns           hold WNS / TNS ns
======  ===========================  ================
slow    -0.518 / -43.6               +0.104 / 0
fast    +1.995 / 0                   -0.528 / -7.8
======  ===========================  ================

Repair found 2099 setup and 5047 hold endpoints and added 3.4% of area,
most of it hold delay between clk_core and the later clk_div4 registers. The
hold left over at the fast corner is on scan_en into front-end SCE pins.

Global route. 1556 overflows after 30 rounds (Metal2 28, Metal3 950, Metal4
105, Metal5 473), 12 minutes. Nearly all lay over banks 2 and 3 and their
channel, in cells of zero capacity. The placer had filled the three inner bank
channels with about 2,400 cells each (bank, merge and placement buffers),
while the first channel stayed empty, and their wires to the next channel
could cross the SRAMs on Metal5 alone. Tie cells of bank 3 had also been moved
away from their pins. By gcell, 1074 overflows were on nets of placement
buffers, 575 on tie nets and 460 on other logic.

Change for the next run: a soft placement blockage over each bank channel
(``flow/macros.tcl``). Global placement then left about 80 cells in each
channel, and the bank logic at the channel mouths.
