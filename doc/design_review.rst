=========================
Cartmel-OFE design review
=========================

The plan of Cartmel-OFE was reviewed before any design work by reviewers who
had only the requirements and the plan. They worked concrete cases through
it and recomputed its budgets, and reported only faults that they could show
with a failing case. The plan was then fixed, and a second review of the
fixed plan found six more cases. The *Cartmel-OFE design specification*
carries every fix below.

The last column names the testbench run or layout run that must show each
case fixed. A row is closed only when that run passes, and the results are
kept with the run records.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - An edge moves east at 10 ticks a pixel. Neighbours at dx = -1 and -2
       have ages 10 and 20, so Sxt = -250, Sxy = 0 and Syy = 20, and the
       plan's vector ``(Syy*Sxt - Sxy*Syt) / D`` pointed west. The age is the
       negative of the time difference, and the minus sign of the reference
       had been dropped.
     - high
     - ``U = Sxy*Syt - Syy*Sxt`` and ``V = Sxy*Sxt - Sxx*Syt``, the form of
       the reference. Expected directions are typed in by hand, because a
       model written from the same text would share the error.
     - directed_motion (east, north and north-east at known speeds)
   * - DR-2
     - A pan gives every event the same direction d. With bank = d mod 8,
       banks d - 1, d and d + 1 each receive 0.67 updates a cycle, against
       the 0.5 that a single-port read-modify-write bank sustains.
     - high
     - bank = ``(d + tile) mod 8``, address unchanged. One direction spreads
       over all eight banks, and the three votes of an event still go to
       three banks.
     - pan (throughput figure)
   * - DR-3
     - A map word holds eight 16-bit times and no valid bit. After the clear
       to 0, the first event at t = 500 saw 24 neighbours of age 500 and
       voted a zero gradient. A cell written 65,536 + 200 ticks earlier read
       as age 200.
     - high
     - 0 means empty, and a time whose low 16 bits are 0 is stored as 1.
       Maps are cleared after reset and at each rise of ENABLE, STALE_AGE is
       below 2^15, a scrub removes expired entries, a long gap clears the
       map, and U = V = 0 gives no vote. R5-1 to R5-3 refine this.
     - time_map (first event after reset gives no vote, a pixel revisited
       after 2^16 + 700 ticks, a long gap)
   * - DR-4
     - A window end reaches lane 0 idle and lane 3 with 48 cycles of queued
       work. The token of lane 0 arrives at about cycle 10 and its
       next-window votes at 20 to 30, before the token of lane 3 at 60, so
       they were counted in the old window.
     - high
     - A token at the head of a vote queue stops that queue. The drain starts
       when all four heads hold tokens and no update is in flight.
     - window_skew
   * - DR-5
     - A stream whose stripes are drawn independently at one event a cycle.
       The head event waits for the credit of its lane while the other lanes
       run dry.
     - medium
     - A 16-entry FIFO per lane in the router. Throughput is measured on a
       stripe-balanced stream, and the figure of the random stream is
       reported beside it without a bound. P = 6 (S = 5) is the other remedy
       if the lane has room in its cell count after the first synthesis.
     - workload (both figures)
   * - DR-6
     - A drain waits on ``hist_ready`` low with the lanes stalled and events
       queued. Software writes ENABLE = 0 and then STALE_AGE, and the queued
       events are fitted with the new value when the drain resumes, which no
       untimed model predicts.
     - high
     - STATUS.IDLE. Configuration writes take effect only with ENABLE = 0 and
       IDLE = 1, and are otherwise acknowledged, ignored and flagged in
       STATUS.CFG_REJECTED.
     - config_busy
   * - DR-7
     - A chain runs from ``clk`` flops through a lockup latch into
       ``reg_clk`` flops. It skips or doubles a bit when ``reg_clk`` rises
       about 6 ns after ``clk``, because the two shift clocks are
       asynchronous and untimed against each other.
     - high
     - The ``reg_clk`` flops form a chain of their own (chain 7).
     - scan shift simulation through every chain, with ``reg_clk`` offset
       by 6 ns and at a 10.01 ns period
   * - DR-8
     - ``rst_n`` falls with ``ev_valid``, ``ev_ready``, ``hist_valid`` and
       ``hist_ready`` high. Behind a three-stage reset pipeline of
       synchronous resets, ``ev_ready`` and ``hist_valid`` stay high for
       about four edges, so events are taken and lost and the NPU takes
       words from a block in reset. ``reg_ack`` behaves alike on
       ``reg_rst_n``.
     - high
     - ``ev_ready``, ``hist_valid`` and ``reg_ack`` are gated by the output
       of the reset synchronizer of their own domain.
     - reset_core and reset_reg (each reset alone in mid-traffic, an
       assertion that no handshake output is high while its reset is
       asserted, an access in the first cycle after each reset ends)
   * - DR-9
     - At 185 um the histogram left logic columns of 15.6 um for the 128-bit
       registers of four banks and about 2,700 SRAM hold buffers. The
       review estimated 90 % of the rows used before clock and repair
       buffers.
     - medium
     - Logic columns of at least 30 um, histogram about 215 um wide. This
       width now sets the histogram outline, so its 52 % utilization is
       checked first at that placement.
     - first placement of ofe_hist (column density, global-route overflow,
       utilization)
   * - DR-10
     - The 112 um die was the north strip plus the partitions, with no room
       for a south strip at the histogram port. With 600 ps inside the
       partition, 450 ps outside the block and 30 ps of uncertainty,
       ``hist_data`` needed 1,080 ps of a 1,000 ps cycle.
     - high
     - A south strip holds ``hist_out``, which registers the port, so the
       partition sees the standard budget and the block port its 450 ps.
       Die about 720 x 120 um. R5-5 later made ``hist_out`` a FIFO.
     - floorplan pin-side check on the stated die, and flat timing at SS on
       the ``hist_*`` paths
   * - DR-11
     - The vote pins of lane 0 lie about 494 um from those of the
       histogram. With stages at most 200 um apart that is four stages, and
       the uncontended latency came to 10 cycles with nothing to spare.
     - medium
     - Stages at most 250 um apart and at most three on any link, so the
       path takes nine cycles.
     - assertion of the 10-cycle bound for every lane, active in every
       bench run
   * - DR-12
     - The configuration bus from the west band reached lane 3 in an
       estimated 400 to 530 ps at SS, against the 400 ps outside budget of a
       partition port.
     - medium
     - The bus passes through the link stages like the other links. The
       histogram takes no configuration.
     - flat timing on the ``cfg_*`` ports of ``u_lane3``


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R5-1
     - The scrub ran against the latest event time that the router had
       accepted. Lane 0 holds a queued event at t = 1,000 whose neighbour
       was written at 500, fresh at the default STALE_AGE of 1,000. Events
       of other lanes at 1,600 run ahead, and a scrub against 1,600 erases
       the neighbour before the queued event reads it.
     - high
     - The scrub runs against the lane time L, the time of the last item
       that the lane took, which follows the lane in order.
     - time_map (a queued event whose neighbour must survive while another
       lane runs ahead)
   * - R5-2
     - The conversion of a time whose low 16 bits are 0 was done in more than
       one unit. When the map stores such a time as 1 while the fit takes the
       centre time as 0, two neighbouring events in that tick see an age of
       65,535 instead of 0 and drop each other.
     - medium
     - The router converts the time once, on the 32-bit value, and every
       later use (gap rule, link word, map, fit) takes the converted time.
     - time_map (time wrap at 65,536 with two neighbouring events in that
       tick)
   * - R5-3
     - Map clears after gaps of 2^15 ticks alone let a lane take events
       less than 2^15 ticks apart faster than one scrub pass. A neighbour
       written at 1,000 followed by events at 23,000, 45,000 and 67,000 in
       successive cycles reads at 67,000 with an age of
       ``(67000 - 1000) mod 65536 = 464``, fresh, though it is 66,000 ticks
       old.
     - high
     - The stall rule. An item is not taken while its time is 2^15 ticks or
       more after the start of the last completed scrub pass, and the scrub
       takes all bank cycles until it catches up.
     - time_map (the case above)
   * - R5-4
     - The drop analysis of the top drew only the current of the top cells.
       The current that the partitions draw through the top grid was
       missing, so the 2 % share of the top was checked against too little
       current.
     - medium
     - The workload power of each partition is drawn at its supply pins in
       the drop analysis of the top.
     - IR check of the top sign-off. Open until the first top sign-off.
   * - R5-5
     - ``hist_out`` had two entries. With its ready registered in
       ``hist_out`` and again in ``ofe_hist``, up to three words arrive after
       the ready falls, so words were lost when ``hist_ready`` dropped during
       a drain.
     - high
     - ``hist_out`` is a four-entry FIFO whose ready counts the words in
       flight. It raises the ready only with at least three free entries, and
       an assertion checks that it never overflows.
     - backpressure, with the overflow assertion
   * - R5-6
     - With each stripe given a quarter of the events, the halo copies give
       lanes 1 and 2 0.275 items per event and lanes 0 and 3 0.2625. Lanes
       1 and 2 saturate first, and the four lanes reach about 651 million
       items a second, below the 666 goal, whatever the design.
     - medium
     - The workload weights the stripes at about 25.6, 24.4, 24.4 and 25.6 %
       so that every lane receives the same number of items, copies
       included. The goal stays 666.
     - workload
