area-1: the other synthesis script, judged at placement
=======================================================

The flow synthesizes with ``ABC_AREA = 1``. Its own notes for this kit give
the other ABC script about 5% less area and slower logic, so we placed the
RTL of signoff-13 (24b7197, flow of efd9cd1) once with ``ABC_AREA = 0`` to
see whether it lowers the utilization at the floorplan toward 52%::

    make -f flow/Makefile place FLOW_THREADS=6 ABC_AREA=0
    make -f flow/Makefile check timing FLOW_THREADS=4 ABC_AREA=0

It does not. Synthesis gives fewer cells but larger ones, so once the flow has
removed the synthesis buffers the floorplan holds 12,683 um2 more, and the
merge's and the front ends' paths miss by far more at placement.

.. table:: signoff-13a against area-1 at the floorplan and placement

   ====================================  =============  ==============
   figure                                signoff-13a    area-1
   ====================================  =============  ==============
   ABC script                            ABC_AREA = 1   ABC_AREA = 0
   synthesis cells                       111,731        101,109
   of which buffers                      56,421         54,672
   cells and SRAMs at the floorplan      2,332,405 um2  2,345,088 um2
   utilization at the floorplan          54.2%          54.5%
   clk_core at placement, slow           see below      -2.804 ns, -3,727.7 ns TNS
   clk_div4 at placement, slow           see below      -3.364 ns, -4,152.7 ns TNS
   ====================================  =============  ==============

signoff-13a's placement was not timed with the same report. The placement of
6045324, its RTL without the ``prefetch_overflow`` assertion, read clk_core
TNS -5.1 ns over 27 endpoints (slow corner, scan_en low), as its commit
message records.
The idea was dropped after placement and ``ABC_AREA`` stays 1. This is the
third attempt on the utilization, after the serial start search and the merge
without its offset keys and prefetch shift.
