Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who had only the requirements and the plan. A second reading of the plan and
the requirements added the cases R1 to R6, and tests of the RTL at the block's
ports against the specification added P1 to P3. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Bench tests are named by their plusarg
(``test=NAME``), and one bench run can name several of them.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With the FIFO written once a clk_div2 cycle, bursts of 32-bit tokens
       stalled the merge and the link then idled on short tokens: 686 to 979
       hits per 1000 cycles at a 16-bit mean.
     - high
     - FIFO write port on clk_core, two words a clk_div2 period, merge stalled
       on the FIFO level.
     - ``test=workload`` (hits_per_kcycle at least 995, peak FIFO level)
   * - O2
     - Three prefetch entries were fewer than the five-cycle refill loop, so
       six wins of one segment took seven cycles.
     - medium
     - Head plus four prefetch entries, loop stated.
     - ``test=latency`` (six grants in six cycles); refill model
   * - O3
     - A clock gate closed on "idle" froze a pending credit, an output valid
       or a partial packer word.
     - medium
     - Gate enables include pending credits, output registers and packer bits.
     - ``test=latency`` (lone hit within 32 cycles, credits restored)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A lost marker put a later-frame hit at a head and the frame never
       closed. A flipped tag bit threw the front end 32 frames ahead.
     - high
     - Markers are authoritative, words ahead are kept and counted, words
       behind are dropped and counted, and a frame closes when every joined
       head is the current marker or later.
     - ``test=faults``; link model
   * - L2
     - rst_n in mid-traffic left receivers with stale credits and frame
       position, and an asynchronously reset divider cut a runt clock pulse.
     - high
     - Receivers are reset with the block, front ends drop words up to their
       first marker, the merge restarts at the earliest frame delivered, and
       the dividers reset synchronously.
     - ``test=resets``; link model
   * - L3
     - A silent receiver left an empty head that blocked every grant, and its
       disable waited for a close that never came.
     - high
     - A disable acts in the next cycle and flushes the segment.
     - ``test=enables``
   * - L4
     - A gated, disabled front end leaked or inflated credits, and a segment
       enabled 100 frames later held words whose offset did not fit the key.
     - high
     - A disabled front end keeps running and returns credits, and an enabled
       segment joins at a marker.
     - ``test=enables``
   * - L5
     - With every segment disabled the close condition was true every cycle,
       and a window limit of 0 blocked every word.
     - medium
     - No frame closes with no segment joined, and the window limit saturates
       to 1 to 7.
     - ``test=registers``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The unit cell budgets were far too low, which put the merge's band at
       71% density.
     - high
     - Budgets raised, die derived from the first full synthesis.
     - first synthesis per-unit count and floorplan utilization (run
       place-1)
   * - B2
     - A row of SRAMs between the front ends and the bank logic forced about
       560 signals through two 40 um gaps.
     - high
     - Queue SRAMs stand rotated in four facing pairs over their segments'
       strips, with the bank logic in the channel between pin edges.
     - pin access and global route on the first floorplans (runs place-1,
       route-0: the channels then filled with logic and overflowed, and soft
       blockages over them cured it)
   * - B3
     - The SRAM's 6.6 ns read left about 1 ns of the period, and its inputs
       need about 1 ns of hold at the slow corner.
     - medium
     - Read data registered beside each macro with no logic in front, hold
       repair at every corner.
     - post-tree timing from each B_CLK through B_DOUT, hold at both corners
       (sign-off run)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset the front end waited for a marker before it issued credits,
       and a receiver without credits could never send that marker.
     - high
     - Credits are issued right after reset, and words before the first
       marker are dropped with their credits returned.
     - ``test=resets``, ``test=latency``, ``test=starts``; link model
   * - R2
     - With all segments disabled the merge stayed at its frame, and segments
       enabled 50 frames later were held by the window forever.
     - high
     - With no segment joined the merge is stopped, the front ends forward up
       to one marker, and the merge restarts at the earliest marker's frame.
     - ``test=enables``, ``test=starts``; link model
   * - R3
     - A segment enabled while behind the merge had its hits put eight frames
       late by the 3-bit offset.
     - high
     - A joining segment drops its words until a marker of the current frame
       or later arrives at its head.
     - ``test=enables``; link model
   * - R4
     - At window limit 1 one lost marker held the later word in the skid
       buffer, whose segment then blocked the close of the frame it had left.
     - high
     - The front end raises fe_ahead, and the merge takes that segment's
       empty head as later.
     - ``test=enables``, ``test=faults``; link model
   * - R5
     - After eight lost markers every word was dropped until the tag wrapped,
       and the segment then stayed 64 frames wrong.
     - high
     - Words up to 31 frames ahead are kept and move the front end forward,
       and only words behind are dropped.
     - ``test=faults``; link model
   * - R6
     - spi_rst_n during a write cleared the held address and data while the
       synchronized request was still high in clk_core.
     - medium
     - The holding registers have no reset and load only after the previous
       acknowledge has been seen low.
     - ``test=resets``

RTL at the ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A segment enabled in a running merge while its receiver was level with
       the joined receivers or behind them never joined. Each of its markers
       reached the head just after the joined segments' markers had closed
       that frame and was dropped as behind, so none of its hits came out.
     - high
     - A joining segment holds the close. The current frame stays open until
       a marker of that frame or a later one reaches the joining head, and the
       segment joins at that marker.
     - ``test=joins``
   * - P2
     - The join, the start's search for the earliest marker and the window
       compared 6-bit tags, while a long output stall or a stop lets the
       deliveries of different segments part by 32 frames or more. A segment
       then joined 64 frames off, a restart put hits 64 frames late or left a
       joined head behind the merge, and the window passed words 32 or more
       frames ahead as behind.
     - high
     - Front ends keep 24-bit frame numbers and markers carry them to the
       merge. The join, the start and the window compare full frame numbers,
       and a word 32 or more frames ahead of the merge is held.
     - ``test=restarts``
   * - P3
     - A read that clk_core carried out just before rst_n fell was
       acknowledged while rst_n was low, or just after the release, with
       reg_rdata at its reset value. A write caught in the same way was
       acknowledged and then undone by the reset.
     - high
     - reg_ack never rises while rst_n is low. The acknowledge in flight is
       discarded and the request is carried out after the release, on the
       reset register values.
     - ``test=resets``
   * - P4
     - While a segment joined a running merge, every joined segment's hit
       waited until the joining segment's marker of the merge frame reached
       its head, up to a frame, so a lone hit missed its 32-cycle latency.
     - high
     - A joining segment holds the close but not the grant. The grant waits
       only for missing joined heads.
     - ``test=join_latency``
