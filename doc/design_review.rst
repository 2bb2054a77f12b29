=========================
Cartmel-OFE design review
=========================

The plan of Cartmel-OFE was reviewed before any design work by reviewers who
had only the requirements and the plan. They worked concrete cases through
it and recomputed its budgets. The plan was then fixed, and a second review of
the fixed plan found six more cases. The *Cartmel-OFE design specification*
carries every fix below. One more fault was found by the block testbench and
is listed at the end.

The column "Covered by" names the testbench run, assertion or check that
shows each case fixed, and "Status" says whether it has passed on the current
design. A run is named by its plusarg ``+test=NAME``. The runs and checks are
described in the *Cartmel-OFE design specification*, section "Verification".
A row is closed only when what covers it passes on the final design.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 21 22 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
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
     - Run ``directed``, motion cases east at 10 and 40 ticks a pixel,
       north, north-east, west and south-west, with hand-typed votes.
     - Fixed. Passes on the current RTL.
   * - DR-2
     - A pan gives every event the same direction d. With bank = d mod 8,
       banks d - 1, d and d + 1 each receive 0.67 updates a cycle, against
       the 0.5 that a single-port read-modify-write bank sustains.
     - high
     - bank = ``(d + tile) mod 8``, address unchanged. One direction spreads
       over all eight banks, and the three votes of an event still go to
       three banks.
     - Run ``throughput``, whose pan part gives 666.5 million lane items a
       second.
     - Fixed. Passes on the current RTL.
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
     - Run ``directed``: first events after reset, the time wrap at
       65,536, a pixel revisited after 2^16 + 700 ticks with a long gap,
       and the first event after a rise of ENABLE.
     - Fixed. Passes on the current RTL.
   * - DR-4
     - A window end reaches lane 0 idle and lane 3 with 48 cycles of queued
       work. The token of lane 0 arrives at about cycle 10 and its
       next-window votes at 20 to 30, before the token of lane 3 at 60, so
       they were counted in the old window.
     - high
     - A token at the head of a vote queue stops that queue. The drain starts
       when all four heads hold tokens and no update is in flight.
     - Run ``window``, 24 rounds of skewed load around window ends, some
       with an empty window after.
     - Fixed. Passes on the current RTL.
   * - DR-5
     - A stream whose stripes are drawn independently at one event a cycle.
       The head event waits for the credit of its lane while the other lanes
       run dry.
     - medium
     - A 16-entry FIFO per lane in the router. Throughput is measured on a
       stripe-balanced stream, and the figure of the random stream is
       reported beside it without a bound. P = 6 (S = 5) is the other remedy
       if the lane has room in its cell count after the first synthesis.
     - Run ``workload``, both figures (666.6 balanced, 606.8 random).
     - Fixed. The balanced figure is 666.6 against the goal of 666.0 and the
       random one 606.8 (run workload of the whole sign-off in the run record
       Whole sign-off passes at every level). Run ``throughput`` measures
       the same stream on seeds 2 to 9, and seed 4 gives the least, 663.3,
       because lane 0 runs out of vote credits while lanes 1 to 3 vote into
       the same banks. This is a known weakness of the frozen vote path (run
       record Throughput on several seeds).
   * - DR-6
     - A drain waits on ``hist_ready`` low with the lanes stalled and events
       queued. Software writes ENABLE = 0 and then STALE_AGE, and the queued
       events are fitted with the new value when the drain resumes, which no
       untimed model predicts.
     - high
     - STATUS.IDLE. Configuration writes take effect only with ENABLE = 0 and
       IDLE = 1, and are otherwise acknowledged, ignored and flagged in
       STATUS.CFG_REJECTED.
     - Run ``config``, writes while enabled, while disabled with a drain
       held, and while only the histogram is busy. Run ``backpressure``
       reads IDLE = 0 with a drain held. An assertion of ``reg_file`` checks
       IDLE at every cycle of every run against its idle inputs.
     - Fixed. Passes on the current RTL.
   * - DR-7
     - A chain runs from ``clk`` flops through a lockup latch into
       ``reg_clk`` flops. It skips or doubles a bit when ``reg_clk`` rises
       about 6 ns after ``clk``, because the two shift clocks are
       asynchronous and untimed against each other.
     - high
     - The ``reg_clk`` flops form a chain of their own (chain 7).
     - ``make scan-sim``, every chain with ``reg_clk`` 6 ns behind ``clk``
       and at a 10.01 ns period.
     - Fixed. make scan-sim passes on the final netlists in both clock phases
       and was seen to fail on a broken chain (run record Scan chains).
   * - DR-8
     - ``rst_n`` falls with ``ev_valid``, ``ev_ready``, ``hist_valid`` and
       ``hist_ready`` high. Behind a three-stage reset pipeline of
       synchronous resets, ``ev_ready`` and ``hist_valid`` stay high for
       about four edges, so events are taken and lost and the NPU takes
       words from a block in reset. ``reg_ack`` behaves alike on
       ``reg_rst_n``.
     - high
     - ``ev_ready``, ``hist_valid`` and ``reg_ack`` are gated by the output
       of the reset synchronizer of their own domain. ``ev_ready`` and
       ``hist_valid`` are also gated by the staged core reset (TB-1).
     - Run ``resets``, each reset alone in mid-traffic, with the testbench
       failing on any handshake output high while its reset is asserted,
       and an access in the first cycle after each register port reset.
       ``reg_ack`` must be low 0.01 ns after ``rst_n`` falls, and every run
       of ``resets`` meets a word in the output register of ``hist_out``
       with a one-cycle core reset. ``make reset-sim`` for unknown outputs.
     - Fixed. Passes on the current RTL.
   * - DR-9
     - At 185 um the histogram left logic columns of 15.6 um for the 128-bit
       registers of four banks and about 2,700 SRAM hold buffers. The
       review estimated 90 % of the rows used before clock and repair
       buffers.
     - medium
     - Logic columns of at least 30 um, histogram about 215 um wide. This
       width now sets the histogram outline, so its 52 % utilization is
       checked first at that placement.
     - First placement of ``ofe_hist`` (run record *First placement of
       every level*), 45.3 % placed at +62.6 ps, then the routed runs of the
       run record *Runs* with no overflow and no router marker.
     - Fixed. make column-density reads 60.7% and 60.2% in the two 30.77 um
       columns (run record Histogram logic columns).
   * - DR-10
     - The 112 um die was the north strip plus the partitions, with no room
       for a south strip at the histogram port. With 600 ps inside the
       partition, 450 ps outside the block and 30 ps of uncertainty,
       ``hist_data`` needed 1,080 ps of a 1,000 ps cycle.
     - high
     - A south strip holds ``hist_out``, which registers the port, so the
       partition sees the standard budget and the block port its 450 ps.
       The die as built is 757.62 x 126.36 um. R5-5 later made ``hist_out``
       a FIFO.
     - ``make flat-timing`` on the ``hist_*`` paths at SS (+128.0 ps on the
       outputs, +1.0 ps on ``hist_ready``), and the floorplan check of the
       pin sides and channels.
     - Fixed. Flat timing on the final layout at SS: hist_* outputs +137.0
       ps, hist_ready +80.9 ps setup (make flat-timing, run record Port
       rebudget).
   * - DR-11
     - The vote pins of lane 0 lie about 494 um from those of the
       histogram. With stages at most 200 um apart that is four stages, and
       the uncontended latency came to 10 cycles with nothing to spare.
     - medium
     - Stages at most 250 um apart and at most three on any link. The
       histogram takes five cycles from its port register to the SRAM
       write, so the path of lane 0 takes nine cycles.
     - The latency assertion of ``cartmel_ofe``, which counts the edges from
       each lane's output register through its link stages to the SRAM
       write and allows nine, and that of ``ofe_hist`` (five cycles from the
       port register to the SRAM write), exercised in every lane by the lone
       fits of run ``directed``.
     - Fixed. Passes on the current RTL. Each assertion fails on a planted
       fault that adds one stage (run record Coverage and mutants of the
       block testbench). Neither is read in the sign-off command's
       gate-level runs. ``make vote-path`` checks the same latency at the
       partition pins on the RTL and on the final netlists in ten runs, and
       passed in the release run of commit 2d0e9f9 with links of 3, 2, 2 and
       1 edges for lanes 0 to 3 (run record Release 1.0).
   * - DR-12
     - The configuration bus from the west band reached lane 3 in an
       estimated 400 to 530 ps at SS, against the 400 ps outside budget of a
       partition port.
     - medium
     - The bus passes through the link stages like the other links. The
       histogram takes no configuration.
     - ``make flat-timing`` on the ``cfg_*`` ports of ``u_lane3``, +504.6 ps
       at SS.
     - Fixed. Flat timing on the final layout at SS: cfg_* into u_lane3 +494.0
       ps, the histogram's idle +628.2 ps.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 21 22 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R5-1
     - The scrub ran against the latest event time that the router had
       accepted. Lane 0 holds a queued event at t = 1,000 whose neighbour
       was written at 500, fresh at the default STALE_AGE of 1,000. Events
       of other lanes at 1,600 run ahead, and a scrub against 1,600 erases
       the neighbour before the queued event reads it.
     - high
     - The scrub runs against the lane time L, the time of the last item
       that the lane took, which follows the lane in order.
     - Run ``directed``, a queued event whose neighbour must survive
       while another lane runs ahead, and the three ``random`` runs.
     - Fixed. Passes on the current RTL.
   * - R5-2
     - The conversion of a time whose low 16 bits are 0 was done in more than
       one unit. When the map stores such a time as 1 while the fit takes the
       centre time as 0, two neighbouring events in that tick see an age of
       65,535 instead of 0 and drop each other.
     - medium
     - The router converts the time once, on the 32-bit value, and every
       later use (gap rule, link word, map, fit) takes the converted time.
     - Run ``directed``, the time wrap at 65,536 with neighbouring events
       in that tick, and the three ``random`` runs.
     - Fixed. Passes on the current RTL.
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
     - Run ``directed``, events at 23,000, 45,000 and 67,000 after
       neighbours at 990 and 1,000, and the three ``random`` runs.
     - Fixed. Passes on the current RTL.
   * - R5-4
     - The drop analysis of the top drew only the current of the top cells.
       The current that the partitions draw through the top grid was
       missing, so the 2 % share of the top was checked against too little
       current.
     - medium
     - The workload power of each partition is drawn at its supply pins in
       the drop analysis of the top.
     - The IR check of the top sign-off and ``make ir-split``.
     - Fixed. The top's drop analysis draws each partition's own workload
       power, SRAMs at 2.5 mW included (196.1 mW in all), and reads 1.59%; with
       a partition's 0.32% the worst rail is at 1.91% (make ir-split).
   * - R5-5
     - ``hist_out`` had two entries. With its ready registered in
       ``hist_out`` and again in ``ofe_hist``, up to three words arrive after
       the ready falls, so words were lost when ``hist_ready`` dropped during
       a drain.
     - high
     - ``hist_out`` is a four-entry FIFO whose ready counts the words in
       flight. ``ofe_hist`` sends only on a ready seen two cycles earlier, so
       at most two words arrive after the ready falls, and ``hist_out``
       raises the ready only with room for one more beyond them.
     - The overflow assertion of ``hist_out`` and run ``backpressure``.
     - Fixed. Passes on the current RTL.
   * - R5-6
     - With each stripe given a quarter of the events, the halo copies give
       lanes 1 and 2 0.275 items per event and lanes 0 and 3 0.2625. Lanes
       1 and 2 saturate first, and the four lanes reach about 651 million
       items a second, below the 666 goal, whatever the design.
     - medium
     - The balanced stream of the workload sends each event to the stripe
       whose lane has received the fewest items so far, copies included.
       With uniform columns that equals stripe weights of about 25.6, 24.4,
       24.4 and 25.6 %. The goal stays 666.
     - The balanced stream of run ``workload``, which prints the items of
       each lane (3,824, 3,824, 3,825 and 3,825).
     - Fixed in the workload's stream, which measures 666.6 against the goal of
       666.0.


Found by the testbench
======================

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 21 22 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - TB-1
     - A core reset about one cycle long arrives while a drain is being
       received. The output of the core reset synchronizer rose two edges
       after ``rst_n`` was released and opened the gates on ``hist_valid``
       and ``ev_ready``, but the staged reset cleared ``hist_out`` and the
       router only one edge later. A histogram word from before the reset left the port four
       cycles after the reset was asserted.
     - high
     - ``ev_ready`` and ``hist_valid`` are also gated by the last stage of
       the staged core reset, so they stay low until the staged reset has
       released the logic behind them.
     - Run ``resets``, a one-cycle core reset during a drain, with the
       testbench failing on a histogram word with no window closed.
     - Fixed. The failure was seen once, in an intermediate build of the
       testbench. The run has not reproduced it every time.


Review of the release 1.1 vote queues
=====================================

The vote queues of release 1.1 (section "Vote path" of the *Cartmel-OFE
design specification*) were reviewed before their RTL was committed, from the
requirements and the changed specification only. The cases were worked
through the text and through a small cycle model of its rules, whose figures
are estimates. A prototype of the RTL had already been simulated to choose
between candidate designs (run record *Vote queue slots*), and the review
was given the text, not that RTL. The review's text described three slots.
Release 1.1 has two, a choice that followed finding R11-6.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 21 22 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R11-1
     - The text said the arriving word fills the last slot when the buffer
       is empty. Read so, a vote that reaches an empty queue stands behind
       empty slots, is never offered, and the block hangs once the lane's
       credits run out. A WINDOW word behind a waiting vote would also stop
       the drain.
     - high
     - Occupied slots always start at slot 0, and an arriving word takes
       the first slot left free after the cycle's pop, or the buffer when
       that holds entries. A word arriving at an empty queue stands in
       slot 0 in the cycle after the port register.
     - ``ofe_hist`` latency assertion (every uncontended vote written six
       edges after the port), run ``latency`` of the histogram vote bench.
     - Closed. The assertion and run passed in the whole sign-off of
       ee2a560 (run record *Whole sign-off of the slotted vote queues*).
   * - R11-2
     - With all four lanes voting into three adjacent banks at 1/6 of an
       event a cycle each, each bank is asked for 0.67 updates a cycle and
       takes 0.5, so no slot rule or depth can hold the lanes. The text also
       claimed that the buffer holds the backlog of one busy bank, although
       buffer entries are never offered.
     - medium
     - The claim was removed and the limit stated. Seed 4 is cured (666.5
       from a restart, 666.1 from reset), because its overload was short. A
       bank overloaded for longer still holds the lanes: seed 15 reads 664.3.
     - Throughput run, seeds 2 to 9, and ``make seed-sweep``, seeds 1 to 32.
     - Open for seed 15, listed in the README and as a row of the
       project's own in ``signoff/pending``. A merge of a lane's own
       votes in the receiver holds it (666.6) but needs 55.5 %
       utilization (run record *Vote queue slots*).
   * - R11-3
     - The queue size was derived from the average rate. After a hold the
       lane sends a word a cycle, so lane 0's loop alone needs 11 credits.
     - medium
     - Derived again as 11 for the loop at one word a cycle and 5 for the
       words sent while the oldest vote waits 9 cycles, which gives the
       same 16.
     - Section "Vote queue size".
     - Fixed in the text.
   * - R11-4
     - The 9-cycle bound of the oldest vote can no longer be read at the
       pins, because a credit may come from slot 1. A design that prefers
       slot 1 over a ready slot 0 would pass the pin check and the top's
       assertion.
     - medium
     - ``vote_xbar`` asserts that slot 1 is taken only while slot 0's bank
       is not ready and never behind a WINDOW word, and keeps the 9-cycle
       assertion on the oldest vote. At the pins, the bound is on the gap
       between credits of a queue that holds a vote.
     - Assertions in ``vote_xbar`` and ``vote_rx``, with planted faults.
     - Closed. Both assertions hold in every bench run of that sign-off,
       whose faults check caught ``xbar_slot_one_first`` and
       ``xbar_passes_window``.
   * - R11-5
     - Where the pointer goes after a merged grant was not stated. If it
       moved past the last merged lane, two lanes merging on one tile
       column could starve a third at the same bank.
     - medium
     - The pointer moves to the lane after the winner, whichever lanes merge
       with it.
     - Runs ``pointer`` of the histogram vote bench, which check the lane
       and cycle of every credit against the round-robin order.
     - Closed. Run ``pointer`` passed, and the faults check caught the
       four planted pointer faults with it.
   * - R11-6
     - Scaled as release 1.0's layout grew, three slots would take the
       histogram to about 53.1 % against the floorplan check's 53.0 %.
     - medium
     - Measured: three slots gave 53.4 % in the final layout and failed the
       check. Two slots give 52.4 % and the same figures on every seed but
       seed 4 (666.1 against 666.5 from reset). The outline is unchanged.
     - ``make floorplan-final``.
     - Closed. Two slots pass the check at 52.4 %, within the point above
       52 % that the frozen outline allows; the plan's floorplan figure of
       52 % is exceeded by 0.4 points.
   * - R11-7
     - The slot choice adds logic to the grant loop, which has no cycle to
       spare under the 10-cycle latency limit.
     - medium
     - No stage was added. The layout closes the loop: the histogram's
       final setup slack is given in the run record *Vote queue slots*.
     - Sign-off timing of ``ofe_hist``.
     - Closed. The histogram's setup slack was +38.0 ps at sign-off.
   * - R11-8
     - "A credit may follow a later vote before an earlier one" cannot be
       seen at a port, because a credit carries no identity.
     - medium
     - The port document states what a port shows: credits never exceed
       the words received, no vote link returns a credit during a drain,
       and the credit of a WINDOW word comes after the drain's last word.
     - Pin checks of ``make vote-path``.
     - Closed. ``make vote-path`` passed on the RTL and on the final
       netlists in that sign-off.
   * - R11-9
     - Several sections still described a single queue head, the name
       ``VOTE_WINDOW`` clashed with the WINDOW word, and "one
       read-modify-write every two cycles" contradicted "three in a row".
     - low
     - Reworded, and the parameter is ``VOTE_SLOTS``.
     - None needed.
     - Fixed in the text.

Review of the release 1.3 polarity filter
=========================================

The POLARITY register of release 1.3 and its ECO plan were reviewed before the RTL change was
committed, by one reader who had the specification change and the plan only. The reader worked the
cases through the frozen RTL and the block testbench, and simulated a sketch of the planned RTL
written for the review. No timing analysis was run in the review. The ECO is described in the run
record *Release 1.3 functional ECO*.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 21 22 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The block testbench of release 1.2 reads 0x07 as an unused address after bring-up and expects
       0. With POLARITY there it reads 3, and run ``config`` fails at cycle 921. The plan had no step
       for the model and the testbench.
     - high
     - The model and a copy of the block testbench (``tb/block_tb.sv``) carry POLARITY, and the
       unused-address checks move to 0x08. The locked testbench is kept unchanged and run on the
       design, with its ``config`` run listed as a miss that no design can pass.
     - Sign-off bench, gatesim and mutants; ``make locked-bench``.
     - Closed in release 1.4. With the model carrying POLARITY, the locked testbench passes all
       twelve runs on the RTL and the final netlists.
   * - P2
     - The router's unit testbench leaves the new ``polarity`` input open, so on the patched router
       every run goes to x.
     - medium
     - The unit testbenches run on the frozen RTL of release 1.2. The patched router is tested
       through the block by the ECO's testbench and its mutants.
     - ``make router-bench``, which runs on the RTL with POLARITY from release 1.4.
     - Closed in release 1.4.
   * - P3
     - The plan did not say where the patch is applied. Applied in ``rtl/``, every level would be
       synthesized and laid out again, and release 1.2's synthesized netlist overwritten.
     - medium
     - The patch is applied to a copy in ``build/eco/source``, synthesis and the ECO stage have a
       folder of their own, and equivalence of the ECO'd netlist with the patched RTL is judged.
     - Sign-off ``equiv`` and ``rtl`` of ``cartmel_ofe_eco``; partitions' databases byte-equal.
     - Closed for release 1.3. Release 1.4 has POLARITY in the RTL and lays out every level from it.
   * - P4
     - "The nearest clock leaf" and "the nearest scan chain" can be those of ``reg_clk``, which
       share the west band with ``clk``. A POLARITY flop on ``reg_clk`` loses most writes, and
       stitched into chain 7 it mixes the two shift clocks.
     - high
     - The ECO traces each leaf and each scan flop to its clock port and uses only those of ``clk``.
       Both flops go into chain 6 (4,085 flops) with ``SE`` on the ``scan_en`` tree, and the
       frozen check names them as clock tree exceptions.
     - ``make eco-scan-sim``; sign-off ``clocks`` and ``frozen``.
     - Closed.
   * - P5
     - At its reset value the block differs from release 1.2 in writes to 0x07 too: a write while
       enabled sets CFG_REJECTED, and a driver that writes 0 there while stopped drops every event.
       Five passages of the interface specification contradicted the change.
     - medium
     - The interface and design specifications say that reads and writes of 0x07 differ, and the
       passages were rewritten.
     - Run ``config`` of the ECO's testbench (rejected writes while enabled and while busy, a write
       to 0x08 while enabled not rejected).
     - Closed.
   * - P6
     - The plan said that the port is closed and the skid buffer empty whenever POLARITY can change.
       The port still takes a word for two cycles after ENABLE falls.
     - low
     - No design change. The register port cannot deliver the next access within that time, so every
       word is filtered with the value in use. The specification gives this reason.
     - Runs ``config`` and ``resets`` of the ECO's testbench against the model.
     - Closed.

Faults found after release 1.3
==============================

Four faults of the RTL of releases 1.2 and 1.3 were found after release 1.3 and mended in release
1.4 (run record *Register port resets, counters and a look-back assertion*). The fifth case was
found while the mend of the first was tested. The changed register port was not reviewed by a
reader other than its writer before it was committed.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 21 22 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - ``rst_n`` asserted within the setup and hold window of the ``reg_clk`` edge at which the
       register port takes a request or the core's acknowledge splits ``state_q``, ``req_q``,
       ``ack_q`` and ``rdata_q``, whose next state read a copy of the core state that the core reset
       clears at once. The port hangs until ``reg_rst_n``.
     - high
     - The handshake sees the core only through a synchronizer that the port's reset alone clears.
       An acknowledge taken while that copy lags a reset counts only if it holds for two more edges,
       and the core serves no request after a reset until the port has seen it.
     - ``make reg-port-bench`` run ``split``: every split outcome at each edge of a write and a read.
     - Closed.
   * - F2
     - With both clocks stopped at power-up and the core brought up first, the register port's
       power-up request reached the core through ``u_req_sync``, and a write that nobody requested
       was carried out.
     - high
     - The port's reset stage clears at once and holds the request to the core low until the port
       logic has left reset.
     - ``make reg-port-bench`` runs ``bring_up``; ``make reset-sim`` orders ``late_port`` and
       ``early_port``.
     - Closed.
   * - F3
     - EVENTS, DROPPED and WINDOWS counted a word at its dispatch to the lanes, so a read missed
       words that the port had taken for as long as ``hist_ready`` held the lanes full.
     - medium
     - Each word is counted in the cycle after the port takes it.
     - ``make counter-bench`` runs ``stalls``; ``make router-bench`` run ``held`` and the count lag of
       every run.
     - Closed.
   * - F4
     - After a core reset with no or one sampled edge, the histogram's vote latency assertion looked
       back to samples from before the reset and fired, though the block recovered correctly.
     - low
     - The look-back checks wait until their look-back lies after the reset.
     - ``make hist-vote-bench`` runs ``short_resets``.
     - Closed.
   * - F5
     - A first mend of F1 fed the handshake's copy from ``core_alive``, which stays low for about
       seven ``clk`` cycles after a short core reset. With ``reg_clk`` slower than that, the port can
       miss the reset, and the core then waits for it forever.
     - high
     - The core drives the handshake's copy from a serving level that rises again only after the
       port's view has fallen.
     - ``make reg-port-bench`` run ``core_resets:slow`` (``reg_clk`` at 50 MHz).
     - Closed.
