Coverage and mutants of the block testbench
===========================================

The block testbench ``tb/cartmel_ofe_tb.sv`` and its reference model ``model/ofe_model_pkg.sv`` are
judged by sign-off's coverage and mutant checks at three levels: the block (``cartmel_ofe``), and the
two partitions (``ofe_lane``, with ``u_lane0`` as the instance under test, and ``ofe_hist``). Each level
uses the same twelve runs. This record gives what was run, what it found, and what the testbench
still cannot show.

Commands, from the project root, with ``LEVEL`` one of the three::

   taskset -c 10-13 signoff run signoff/LEVEL.toml --only coverage --out build/signoff/cov_LEVEL
   taskset -c 10-13 signoff run signoff/LEVEL.toml --only mutants --out build/signoff/mut_LEVEL

Coverage
--------

Every level was above the 90% bar for lines and branches before any change. Two branches were not
reached at the block level.

================  =====================  =====================  =========================
Level             Lines, first run       Branches, first run    Not reached
================  =====================  =====================  =========================
cartmel_ofe       99.84% (1251/1253)     99.55% (439/441)       ``reg_port`` default state,
                                                                ``rst_sync`` test-mode bypass
ofe_lane          100% (682/682)         99.54% (218/219)       ``rst_sync`` test-mode bypass
ofe_hist          100% (264/264)         98.98% (97/98)         ``rst_sync`` test-mode bypass
================  =====================  =====================  =========================

The bypass is reachable, so the ``resets`` run now raises ``test_mode`` during one core reset. The
default arm of the ``reg_port`` state machine is unreachable, because the three states leave the fourth
code unused. It is left uncovered rather than excluded, since the bar is met.

Mutants before the changes
--------------------------

At the block level the check could not run. With no mutant on, every run failed on the RTL as Yosys
reads it: register reads returned the previous access's data, and the runs that depend on them
hung. The register port master of the testbench changed ``reg_addr`` and ``reg_req`` at the rising
edge of ``reg_clk`` from a task, which races the port's input registers. The flattened netlist then
took the new request with the old address. With the port's RTL the race went the other way. The
master now drives and samples on the falling edge, and the same netlist of ``reg_port`` and
``reg_file`` then passes ``config``, ``workload`` and ``directed``.

================  ===================  ===================  =================================
Level             All (bar 26 of 30)   Control (bar 14/20)  Survivors
================  ===================  ===================  =================================
ofe_lane          27 of 30             16 of 20             stale-age bit, tangent constant of
                                                            the high slice, sign bit of -V,
                                                            window load, lane idle, a lost
                                                            reset in the quantizer, scrub end
ofe_hist          25 of 30 (fail)      19 of 20             crossbar pointer (2), idle terms
                                                            (2), merged increment bit
cartmel_ofe       not run              not run              see above
================  ===================  ===================  =================================

New stimulus
------------

Each item below answers a survivor or a weakness of the first testbench. Expected votes are typed in
from the specification's formulas, and every histogram word is also compared with the model.

* Neighbours exactly at STALE_AGE and at OUTLIER_STEP times the reach count, and one tick older do not
  (``directed``).
* Eight gradients with ``|U|`` above 2^18 and ``|V| / |U|`` within 0.1% of each side of every sector bound, so
  that each slice of the tangent products decides a sector (``directed``).
* A flash, every neighbour at the centre's own tick, gives U = V = 0 and no vote (``directed``).
* The scrub race of R5.3: neighbours above and below the centre at 66990 make any entry of row 60
  that escaped the scrub change the vote (``directed``).
* One fit alone in each lane, sent once STATUS shows the block idle (``directed``), for DR-11.
* Lanes 0 and 1 (tile 22) and lanes 2 and 3 (tile 27) sweep east and north behind a held drain, so
  that equal votes meet at the crossbar and merge with increments up to 4 (``window``).
* A core reset about one cycle long in mid-traffic, and one with ``test_mode`` high (``resets``).
* ``hist_ready`` held low across a mid-drain core reset (``resets``).
* ``reg_ack`` and ``reg_rdata`` must hold for two cycles while ``reg_req`` stays high (every access).
* No event is taken while CTRL.ENABLE is 0, including events offered before the first enable
  (``config``).
* STATUS.IDLE reads 0, and a configuration write is rejected, while only the histogram is busy with
  its drain held (``config``), and while a drain is held in traffic (``backpressure``).

Mutants after the changes
-------------------------

These runs used a copy of the tree in which the one-cycle core reset of ``resets`` was lengthened to
three cycles (see the fault below), because the check needs every run to pass with no mutant on.
The lane run read RTL that had changed since the first draw, so part of its draw differs.

================  ===================  ===================  =================================
Level             All (bar 26 of 30)   Control (bar 14/20)  Survivors
================  ===================  ===================  =================================
ofe_lane          28 of 30             16 of 20             stale slot not dropped by the
                                                            merge, a bit of the Syy total,
                                                            window load, lane idle, lost
                                                            reset in the quantizer, scrub end
ofe_hist          26 of 30             19 of 20             crossbar pointer (2), idle terms
                                                            (2), drain address reset
cartmel_ofe       27 of 30             20 of 20             time of a held item, crossbar
                                                            pointer, one-stage synchronizer
================  ===================  ===================  =================================

The window-load, lane-idle and scrub-end survivors of the lane were judged to change no port by
reading the RTL (the overwritten load, the router's credit count, and the late scrub of word 239
against a newer lane time), but no proof of that was run. The lost quantizer reset needs a core reset
shorter than the five-stage quantizer pipeline, which only the one-cycle reset gives.

DR-11 vote latency
------------------

``ofe_hist`` asserts that a vote which enters an empty queue with no other vote queued, arriving or in
flight for its bank reaches its SRAM write five cycles after its port register. The testbench cannot
see that antecedent from the ports. It drives it by construction in ``directed``: for each lane it
reads STATUS.IDLE = 1, sends one event whose fit votes, and checks that the window holds exactly
its three votes. A probe bound to ``ofe_hist`` in a scratch build (not part of the project) counted
the cycles in which the antecedent held, per lane 0 to 3.

==============  =====================
Run             Uncontended votes
==============  =====================
directed        31, 20, 14, 22
workload        1150, 1151, 1038, 1397
pan             181, 3040, 3202, 312
saturate        10935, 13147, 0, 0
==============  =====================

Every other run had more than 50 per lane. The assertion covers the histogram side only. The link
stages before it (3, 2, 2 and 1 for lanes 0 to 3) are fixed by structure, and no check measures the
path from a lane's output register. The assertion was not seen to fail on a bad input in this work.
It fails on the faults ``vote_stage_added`` and ``bank_ready_early`` of section "Planted faults".

RTL fault found
---------------

A core reset shorter than about three ``clk`` cycles reopens ``hist_valid`` and ``ev_ready`` before
the staged reset has reached ``hist_out`` and the router. ``rst_n`` low across one rising edge, while
a drain is being received, gives a pre-reset histogram word four cycles after the reset was
asserted::

   core reset asserted at cycle 11627 with 32 words queued
   BENCH FAIL histogram word 0 with no window closed (test resets, cycle 11631)

``core_rst_n_sync`` rises two edges after ``rst_n`` is released, and the gates on ``hist_valid`` and
``ev_ready`` open with it, but ``core_rst_n`` first falls at that edge, so ``hist_out`` and the router
are cleared one edge later. Gating both outputs until the last reset stage has released would remove
it. The failure was seen once, in an intermediate build of the testbench. The committed ``resets``
run keeps the one-cycle reset during a drain, but in its last run (``--only bench``) the reset did
not meet a word at the output register, so the run passes and the case is not yet reproduced every
time.

Not checked
-----------

* Wrap of the 32-bit EVENTS, DROPPED and WINDOWS counters. A run would need 2^32 events.
* Fairness of the crossbar's round-robin pointer. Counts do not depend on the order of updates, and
  no run bounds a contended vote's wait, so pointer mutants survive.
* Timing-only changes: a one-stage reset synchronizer, a longer stall of a held item, and the reset
  value of idle terms that the lanes' longer initial clear or the 15-cycle STATUS filter hide.
* STATUS.IDLE is read at known points only, not at every cycle.

Mutants after the rebudget
--------------------------

The whole sign-off on the rebudgeted layout passed its mutant check at every level, with thirteen
survivors. Each survivor was followed from its change in the RTL to the ports of its level and then to
the ports of the block, which are all that the testbench sees. Four of them change what the block
puts out, and new stimulus in the ``directed`` and ``resets`` runs now catches them. Each new check
was seen to fail on the mutant that it answers, in a build of the mutated netlist, before it was
committed. The others change no port of the block in any cycle, or change only timing for which
the specification gives no exact cycle, and they stay as survivors.

The new stimulus is as follows.

* Lane 0 rewrites one map word in every event slot, from tick 10,001 to 76,081 in steps of 40. The
  scrub write of that word is then always cancelled or overwritten by the event write, so only the
  centre merge can drop the three stale slots beside the written one, first at exactly STALE_AGE + 1.
  A probe in the row below at tick 76,117 would find a slot left behind at a 16-bit age of 581, and
  vote (``directed``).
* In lanes 0 and 1 an event 32,700 ticks after the start of the last completed scrub pass is
  followed at once by one another 32,700 ticks on. The second must wait for a whole new pass over
  every word of every bank, which drops the neighbours written 500 ticks before the earlier pass
  began. Taken early, it would read them at 16-bit ages of 364 and 374, and vote (``directed``).
* An acknowledged ID read is held across five short core resets, released at each of the five
  phases of ``clk`` against ``reg_clk``. The core-alive level rises seven ``clk`` edges after the
  release (two in the reset synchronizer, the three reset stages of the top and the two flops of the
  core-alive synchronizer). ``reg_ack`` must rise again with the ID exactly two ``reg_clk`` edges
  later (``resets``).

Two scrub probes in lane 0 with bank 0 kept the busiest bank were tried first against the scrub end
mutant. They did not catch it on their own and were dropped.

==============  ======  ================================================  ==========================
Level           Number  Change                                            Outcome
==============  ======  ================================================  ==========================
ofe_lane        28      stale-age test of the centre merge stuck at 0,    caught, ``directed``,
                        in one slot                                       rewritten word
ofe_lane        30      bit 4 of the Syy total inverted while it is held  stays, held value unused
ofe_lane        92      row +2 of the window also loaded at phase 5       stays, reloaded at phase 6
ofe_lane        94      lane idle ignores the registered ``in_valid``     stays, masked at the top
ofe_lane        106     bank 0 of the scrub finished before its last      caught, ``directed``,
                        word is written                                   held event
ofe_hist        2, 26   round-robin pointer of bank 7 and of bank 0       stays, order only
ofe_hist        5       histogram idle ignores the initial bank clear     stays, masked at the top
ofe_hist        20      queue empty ignores the port register of lane 0   stays, masked at the top
ofe_hist        93      read data of bank 3 registered in every cycle     proved equivalent in the
                                                                          later run
ofe_hist        94      drain address not reset                           stays, loaded at each start
cartmel_ofe     0       bit 8 of a held item's time stuck at 1 in the     caught, ``directed``,
                        stall check of ``u_lane1``                        held event
cartmel_ofe     4       round-robin pointer of bank 2                     stays, order only
cartmel_ofe     20      one-stage core reset synchronizer                 caught, ``resets``
==============  ======  ================================================  ==========================

The reasons for the survivors that stay were found by reading the RTL. No proof was run for them.

* Lane 30. ``fit_solve`` takes the sums in the cycle in which ``sum_valid`` is high, and the totals
  were loaded at the edge before it, so the held value is never taken with a valid flag.
* Lane 92. Every column that the mutant loads early at phase 5 is loaded again from the right word
  at phase 6 of the same item, before ``win_valid`` rises.
* Lane 94. The lane's ``idle`` falls one cycle late when an item reaches an idle lane. The router
  has not got the credit of that item back by then, so its own idle holds the STATUS filter input low.
* Histogram 5. The lanes clear 240 words after a core reset and the banks 200, and INIT_BUSY and
  IDLE wait for every partition, so an early histogram idle never decides when they change.
* Histogram 20. The gap is one cycle, between the last vote link stage and the queue, and IDLE
  needs 16 quiet cycles.
* Histogram 94. The banks use the drain address only while a drain reads or clears, and every drain
  start loads it.
* Histogram 2 and 26, top 4. Only the pointer of one bank changes, so another requesting lane wins
  first. Every vote is still counted once, and the counts do not depend on the order, so only the
  cycles of credits, ``ev_ready`` and the histogram words move. The specification bounds no
  contended wait, and the testbench has no cycle model of the crossbar.

Histogram mutant 93 survived the first run because its proof did not finish. In the later run the
proof showed that it changes no output, and it was replaced, with no change to the testbench.

The counts before come from ``signoff run signoff/LEVEL.toml --only mutants --out
build/signoff/mut_LEVEL`` on commit 9d28824. The counts after come from ``signoff run
signoff/LEVEL.toml --only bench,coverage,mutants --out build/signoff/after_LEVEL`` on commit cbbd539.

================  =================  =================  =================  =================
Level             All, before        Control, before    All, after         Control, after
================  =================  =================  =================  =================
ofe_lane          28 of 30           17 of 20           29 of 30           18 of 20
ofe_hist          26 of 30           18 of 20           26 of 30           19 of 20
cartmel_ofe       27 of 30           20 of 20           29 of 30           20 of 20
================  =================  =================  =================  =================

In the runs after, every bench run ended with ``BENCH PASS`` at each level. Coverage was 100% of
lines and branches in both partitions, and 99.85% of lines and 99.78% of branches in the block, with
the default arm of the ``reg_port`` state machine still not reached. The ``directed`` run grew from 70
to 90 us of simulated time. The twelve runs took 18.9 s of Verilator wall time together in
``after_cartmel_ofe``, and 27.7 s and 25.3 s in the two partition runs, which shared the machine with
other work. Two changes that the list above under "Not checked" gives as timing only are now checked
in one direction each: a one-stage reset synchronizer, which raises ``reg_ack`` one edge early, and a
held item taken before the stall rule allows. A longer stall of a held item is still not checked.

The whole sign-off then ran at every level on this testbench (merge commit b09ef47) and the layout of
commit 9d28824, with ``--record``, and each level gave SIGNOFF PASS. Its gate-level simulation ran
the new checks on the synthesized and final netlists and passed, and its mutant counts equal those
after in the table above.

Planted faults
--------------

Every assertion that guards a hazard of the plan, and every own check that ``make signoff`` runs
beside the sign-off command, has a fault planted for it. The one exception is the IR split, which
was faulted once by hand (below). Each fault is a ``[[fault]]`` in the sign-off configuration of its
level, so the faults check of every whole run plants it again in a copy of the project and its
build. The check passes only if the clean copy passes and the planted copy fails. An RTL fault is a
patch in ``tests/faults/`` that the testbench must catch. A fault for a check that reads the layout
patches the constraints, or damages the copy of one built file with a script in ``tests/faults/``,
and then runs the check as its command, so that no new layout is needed.

RTL faults
~~~~~~~~~~

The testbench runs its twelve runs on each fault, and a run stops at the first failed assertion.
The last column counts the runs that failed out of twelve.

.. list-table::
   :header-rows: 1
   :widths: 10 20 32 30 8

   * - Level
     - Fault
     - What it plants
     - First failure
     - Runs
   * - lane
     - ``ingress_credit_on_arrival``
     - The ingress FIFO returns its credit when a word arrives instead of
       when it leaves.
     - ``lane_ingress``, word into a full FIFO
     - 12
   * - lane
     - ``vote_credit_token``
     - A window word leaves the lane without spending a vote credit.
     - ``vote_gen``, credit beyond the queue depth (4 runs), ``vote_rx``,
       vote into a full queue (8 runs)
     - 12
   * - lane
     - ``result_fifo_overrun``
     - The map admits one event more than the result FIFO of ``vote_gen``
       holds.
     - ``vote_gen``, result into a full FIFO
     - 9
   * - lane
     - ``fit_slot_short``
     - The map takes an event item every four cycles instead of every six.
     - ``fit_accum``, window while the previous one is folded
     - 12
   * - histogram
     - ``vote_queue_short``
     - Each vote queue is one entry short of the 16 credits of its lane.
     - ``vote_rx``, vote into a full queue
     - 10
   * - histogram
     - ``xbar_pops_empty``
     - The crossbar takes every queue whose head is not a window token,
       whether or not it holds a vote.
     - ``vote_rx``, pop without a valid head (at 218 ns in every run)
     - 12
   * - histogram
     - ``window_barrier_one``
     - The drain starts on the first window token at a queue head instead
       of waiting for all four.
     - Histogram word compared with the model (8 runs), ``ofe_hist`` vote
       latency (2 runs)
     - 10
   * - histogram
     - ``bank_ready_early``
     - A bank reports ready one stage early, so a new read meets the write
       of an update in flight.
     - ``hist_bank``, two accesses at the SRAM (9 runs), ``ofe_hist`` vote
       latency (3 runs)
     - 12
   * - histogram
     - ``bank_ready_ignored``
     - The crossbar sees every bank ready once the banks are cleared.
     - ``hist_bank``, update while not ready
     - 11
   * - histogram
     - ``drain_over_issue``
     - The drain issues a read with all four buffer entries reserved.
     - ``hist_drain``, buffer overflow
     - 8
   * - histogram
     - ``vote_stage_added``
     - The crossbar's grants and the queue heads' speed and weight are
       registered once more before the banks.
     - ``ofe_hist`` vote latency
     - 12
   * - top
     - ``hist_out_margin``
     - ``hist_out`` counts one word on its way instead of two when it drops
       ``in_ready``.
     - ``hist_out``, word into a full FIFO
     - 8

The runs that pass under a fault are ``saturate`` (under six faults), ``workload`` (five),
``throughput`` (three) and ``edges`` (two). Every fault is caught by at least eight runs.

No assertion watches the window barrier itself. Under ``window_barrier_one`` the pop assertion of
``vote_rx`` never fired, so every queue popped at the end of a drain held a valid head, a vote
instead of its window token, and the lost votes show up in the histogram words. A variant that
waits for the queues that hold something but not for the empty ones gave the same failures at the
same cycles, in a scratch build. The pop assertion is therefore planted on its own, by
``xbar_pops_empty``.

The first fault for the ingress FIFO gave the router one credit more than the FIFO has entries. All
twelve runs stopped at cycle 371 on the STATUS read after reset (``register 0x01: expected
00000001``), because the router is idle only with every credit home, so no FIFO ever overflowed. It
was replaced by ``ingress_credit_on_arrival``, which the ingress assertion catches.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 34 32

   * - Check
     - Fault
     - What it changes in the copy
     - What the check printed
   * - ``make reset-sim``
     - ``reg_ack_unreset``
     - The acknowledge register of ``reg_port`` loses its reset.
     - ``reset xcheck: reg_ack is x at 63800`` and 56 more,
       ``RESET_SIM FAIL simulator exit 1, 57 errors``
   * - ``make scan-sim``
     - ``scan_flop_bypassed``
     - In the lane's placed netlist, one flop shifts from the scan input of
       the flop before it, which drops that flop from the chain.
     - ``scan shift: FAIL chain 0 phase 0: bits lost, added or wrong``
   * - ``make flat-timing``
     - ``clock_period_short``
     - The top's functional constraints give ``clk`` 900 ps.
     - ``func SS -87.5`` setup, ``FLAT_TIMING FAIL func SS setup wns
       -87.5 ps``
   * - ``make floorplan-final``
     - ``hist_moved_east``
     - ``u_hist`` is moved 15 um east in the top's final DEF.
     - ``channel u_lane3 to u_hist is 20.39 um, wider than 12.0 um``, and a
       top cell in the keep-out of ``u_hist``
   * - ``make clock-report``
     - ``lane_clock_loaded``
     - The resistance and capacitance of the lane's 368 clock nets are
       doubled in its parasitics.
     - ``SS u_lane3 inside insertion 271.4 ps over the partition budget
       250``, and link skew over 100 ps, ``CLOCK_REPORT FAIL 6 problems``
   * - ``make slvt-share``
     - ``lane_slvt_heavy``
     - Every second RVT logic cell of the lane's final DEF is renamed to its
       SLVT twin.
     - ``SLVT_SHARE FAIL ofe_lane 47.3% over 32%; block 33.7% over 32%``
   * - ``make column-density``
     - ``hist_column_crowded``
     - The cells of the east logic column of the histogram's placed DEF
       are moved onto the west one.
     - ``column at 38.48 um is 120.8% full, over 80%``
   * - ``make ir-split``
     - not kept
     - The lane's IR drop raised to 1.2 % in its sign-off report.
     - See below.

Scan shift and the floorplan check run as ``make scan-shift SCAN_LEVELS=ofe_lane`` and ``make
floorplan-check FLOORPLAN_LEVELS=cartmel_ofe``, the parts of ``make scan-sim`` and ``make
floorplan-final`` that read the built files without asking for the layout to be made again. Each
fault lists the built files that it reads under ``needs``, so that they are copied whatever the size
of the build.

The IR split is not kept as a fault. ``make ir-split`` reads the IR figures of every level from the
reports of the whole run in ``build/signoff``, and the top's own run empties its folder before its
faults check, so a clean copy there has no top figure and fails. It was run once instead, as below.
The IR figures of the three levels came from ``signoff run signoff/LEVEL.toml --only ir --out
build/signoff/ir_LEVEL`` on the layout of the faults runs. Their reports were copied into
``build/checks/ir_fault``, ``scripts/ir_split.py`` was run on that folder, and then again after
``tests/faults/raise_lane_ir.py`` had raised the lane's copy::

   ir split: cartmel_ofe from build/checks/ir_fault/cartmel_ofe/report.json: worst 0.35% (no drop by net)
   ir split: ofe_lane from build/checks/ir_fault/ofe_lane/report.json: worst 0.43% (no drop by net)
   ir split: ofe_hist from build/checks/ir_fault/ofe_hist/report.json: worst 0.40% (no drop by net)
   IR_SPLIT PASS

   ir split: ofe_lane from build/checks/ir_fault/ofe_lane/report.json: worst 1.20% (no drop by net)
   ir split: cartmel_ofe + ofe_lane on worst rail: 1.55%
   IR_SPLIT FAIL ofe_lane 1.20% over its share of 1.0%

The reports name their supply items ``drop/VDD`` and ``drop/VSS``, which ``ir_split.py`` does not
read as rails, so every sum is taken over the worst drop of each level. That sum is never below the
sum on one rail, so the check errs on the safe side, but the sum on each rail that the plan gives has
not been computed.

Runs
~~~~

The faults of each level ran as ``signoff run signoff/LEVEL.toml --only faults --out
build/signoff/faults_NAME``, on the layout that main had built, the partitions on commit 57f46e7 and
the top on commit ae519be, which only stops two of its fault scripts when they find nothing to
change. Every level gave ``SIGNOFF PARTIAL`` with the faults check passing:

==============  ======================  ==================  ==================
Level           Faults check            Check time          Wall time
==============  ======================  ==================  ==================
ofe_lane        4 of 4 items passed     513 s               8 min 35 s
ofe_hist        7 of 7 items passed     531 s               8 min 53 s
cartmel_ofe     8 of 8 items passed     502 s               8 min 23 s
==============  ======================  ==================  ==================

A whole sign-off runs the three levels in turn, so the faults add about 26 minutes to it. Each level
runs its faults side by side. The three runs shared the machine with other work. In the top's clean
copy, flat timing read a functional setup slack of +12.5 ps at SS on this layout, against +45.8 ps
in the run record *Whole sign-off passes at every level*. With ``clk`` at 900 ps it read -87.5 ps.

Not checked
~~~~~~~~~~~

* Each own check is faulted in one place. The scan fault is in the lane's chain only, not in the
  top's chains on ``reg_clk`` or in either phase. The floorplan fault is at the top only. The clock
  fault loads the lane's tree, and the top's share of the insertion is not faulted. Flat timing is
  faulted in setup only, not in hold. The reset fault leaves one output unknown, ``reg_ack``.
* The overflow of the first global route, which ``make column-density`` prints, never fails the
  check, so no fault is planted for it.
* The IR split is not replanted at each whole run, for the reason above.


Vote latency, crossbar wait, register acknowledge, IDLE and short resets
------------------------------------------------------------------------

Five checks were added to the RTL assertions and the testbench, each for a limit of the
specification that no run had measured before. The limits are those of the plan, sections "Vote
path", "Vote latency" and "Resets", and of the *Cartmel-OFE interface specification*, sections
"Register port" and "Reset behaviour".

==================================  ==============================================  ================
Limit                               Check                                           Where
==================================  ==============================================  ================
Vote latency of 10 cycles           link edges of every vote, measured per lane     ``cartmel_ofe``
                                    as built, plus the six edges of the histogram   and ``ofe_hist``
                                    (``HIST_VOTE_WRITE_CYCLES``), at most nine      assertions
                                    edges to the SRAM write
Crossbar wait of 9 cycles           an eligible head waits at most 9 cycles in a    ``vote_xbar``
                                    row, and again from the vote ports and credits  and
                                    of ``u_hist`` alone                             ``cartmel_ofe``
STATUS.IDLE                         IDLE equals the 16-cycle history of its inputs  ``reg_file``
                                    at every cycle
``reg_ack`` within 16 cycles        every plain access, rise and fall               testbench
``reg_ack`` falls with ``rst_n``    0.01 ns after ``rst_n`` falls, and at every     testbench
                                    ``reg_clk`` edge while it is low
Short reset meets a held word       the 1-cycle reset of ``resets`` waits for a     testbench
                                    word in the output register, and the run
                                    fails unless it met one
==================================  ==============================================  ================

The window run gained four contention sweeps. In each, every lane sweeps east through a tile of its
own behind a held drain, and the four tiles are equal modulo 8, so every vote of a fit goes to the
same bank in all four lanes at four different words. The four sweeps together give every bank such a
stream. The window run now lasts 95,271 cycles.

The first form of the port copy of the wait check counted one cycle too many: without a credit in the
current cycle the head may still be popped in it, so a wait of exactly 9 cycles was judged a miss. It
failed in ``window`` at cycle 1444 and in ``resets`` at cycle 4414 with a wait of 9, which also shows
that the bound of the plan is reached in those runs. The check was corrected to allow 9, and the
internal assertion of ``vote_xbar`` did not fail in either run.

Synthesis leaves the netlists unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assertions and the plain code that feeds them are dropped by synthesis. Each level was
synthesized from commit 5f84e55 in a build of its own and compared with the netlist of the layout
build of the main line.

================  ====================================================================  ==========
Level             SHA-256 of ``synth.v``                                                Content
================  ====================================================================  ==========
ofe_lane          cb667572249e62d7e2693d4d3336d4ff9f124a616cb950e86cf3560b91b491ca      identical
ofe_hist          f1db63b3f7ce4bb15b962f65ecd00105b4c1824fc14065e7ce7e4d2ea797b46e      identical
cartmel_ofe       f997a8c7dd7b85da2ae3d2172829bbcf98bc6f2660643f33858702d9f41da494      identical
================  ====================================================================  ==========

The block was synthesized against the partitions' timing views of that layout build.

Faults
~~~~~~

Each check was seen to fail on a fault patch, run by the sign-off's fault group
(``signoff run signoff/LEVEL.toml --only faults --out build/signoff/faults_checks_LEVEL``). The
entries stand in a block of their own at the end of the block's and the histogram's sign-off
configurations. Both groups passed, 5 of 5 faults caught at the block and 1 of 1 in the histogram.

==============================  ===========================================  ==============================
Fault                           Change                                       Caught
==============================  ===========================================  ==============================
vote_link_stage_added           lane 0's vote link has four stages           ``workload``: a lane 0 vote is
                                                                             written 10 edges after leaving
                                                                             the lane, 4 of them on the link
xbar_pointer_held               bank 0's round-robin pointer never moves     ``throughput``: the head vote
                                                                             of lane 3 waits a cycle more
                                                                             after 9 cycles without a grant
idle_filter_short               IDLE rises one quiet cycle early             ``workload``: STATUS.IDLE is 1
                                                                             against its inputs of the last
                                                                             16 cycles
reg_ack_late                    each acknowledge waits for a 32-cycle count  ``workload``: no reg_ack within
                                                                             16 reg_clk cycles
reg_ack_late_fall               the core-alive synchronizer is not cleared   ``resets``: reg_ack still high
                                by the core reset                            just after rst_n fell
short_reset_word_not_held       the 1-cycle reset no longer waits for a      ``resets``: 0 short core resets
                                held word (testbench)                        met a held histogram word
==============================  ===========================================  ==============================

The last fault shows the testbench's own guard. No RTL fault was run against the short reset itself,
because the handshake outputs are now gated by the last reset stage (plan, section "Resets") and the
staged reset clears ``hist_out`` before they open, so the case passes on the current RTL.

Mutants
~~~~~~~

The mutant groups of the histogram and the block ran before the new checks, on the merge of the
main line (commit 2bdb3d4, the block's on a copy of it), and after them (commit 5f84e55 for the
histogram, 5bfa149 for the block). Commands::

   signoff run signoff/ofe_hist.toml --only mutants --out build/signoff/mutants_hist_before
   signoff run signoff/ofe_hist.toml --only mutants --out build/signoff/mutants_hist
   signoff run signoff/cartmel_ofe.toml --only mutants --out build/signoff/mutants_top_before
   signoff run signoff/cartmel_ofe.toml --only mutants --out build/signoff/mutants_top

================  =================  =================  =================  =================
Level             All, before        Control, before    All, after         Control, after
================  =================  =================  =================  =================
ofe_hist          26 of 30           18 of 20           26 of 30           18 of 20
cartmel_ofe       29 of 30           20 of 20           29 of 30           20 of 20
================  =================  =================  =================  =================

The new checks catch none of the three pointer survivors. Histogram mutants 2 (bank 7, one step of
the pointer offset with bit 0 of its constant inverted) and 26 (bank 0, bit 1 of the winner index
stuck at 1 on one arm) still survive, and so do the others of the first run (5, 20, 93 and 94). The
block's mutant 4 (bank 2, one request term of the pick stuck at 0) survives before and after. At the
block level the mutated RTL is read without its assertions, so only the testbench's own checks could
catch it there.

Each of the three mutants acts only when the lane at the pointer does not ask. In the four-lane
contention sweeps the lane at the pointer nearly always asks, and it then wins, so the pick is that of
the correct design. A scratch build of the histogram's mutant bench (not part of the project) ran the
window run with four more sweeps, each leaving one lane out, on mutants 2 and 26: both passed, and the
sweeps were dropped. A stimulus that leaves the pointer on an idle lane at the moment two or three
other lanes contend, for the right step of the pick, is still needed. The fault ``xbar_pointer_held``,
a pointer that never moves, is caught.

Bench runs
~~~~~~~~~~

``signoff run signoff/LEVEL.toml --only bench --out build/signoff/bench_LEVEL`` passed all twelve runs
at each level, with the throughput figures unchanged.

================  ==========  ========================  ==============================
Level             Result      ``lane_mevents_per_s``    ``lane_mevents_min_per_s``
================  ==========  ========================  ==============================
ofe_hist          PASS        666.6                     663.3
cartmel_ofe       PASS        666.6                     663.3
ofe_lane          PASS        666.6                     663.3
================  ==========  ========================  ==============================

The runs took 44 s and 41 s together at the histogram and the block, each pinned to one core, and 56 s
at the lane on four cores shared with other work, against the 40 s that sign-off asks. Every run's slowest ``reg_ack`` was 7 ``reg_clk`` cycles to rise and 2 to
fall.

Not run
~~~~~~~

Sign-off's gate-level simulation and coverage were not run on these checks, and the lane's mutant
group was not run.
The gate-level runs read no assertion of a netlist, so at the block level only the testbench's checks
(``reg_ack``, the short reset) apply there, and at the partition levels the assertions of the block's
RTL also judge the partition's netlist through its ports.


Vote path checks at the block's gate level
------------------------------------------

The vote latency and the port copy of the crossbar wait are assertions of ``cartmel_ofe``. In
sign-off's gate-level run of the block the top is its netlist, so neither is read there. The checks
could not move into sign-off's testbench, because sign-off's design check fails a testbench that
reaches inside the design. A scratch copy with the new checker added to the testbench's files
(``signoff run signoff/cartmel_ofe.toml --only design --out build/signoff/gl_inside``) failed::

   fail bench/inside: 1 places where the bench reaches inside the design: tests/vote_path_checker.sv:176 bind cartmel_ofe

Sign-off's gate-level run also flattens the top's netlist and names the partition instances
``u_u_lane0`` to ``u_u_lane3`` and ``u_u_hist`` (read in its ``flat.sv`` of an earlier run), so a path
through ``dut.u_lane0`` would not resolve there either.

The checks therefore run outside sign-off, as ``make vote-path``. ``tests/vote_path_checker.sv`` is
bound into ``cartmel_ofe`` and reads only the pins of ``u_lane0`` to ``u_lane3`` and ``u_hist``. The
netlist step first reads ``build/flow/cartmel_ofe/9_eco.v`` and finds the five instances under their
own names, and then finds every pin that the checker reads in the modules of
``build/flow/ofe_lane/9_eco.v`` and ``build/flow/ofe_hist/9_eco.v``. It then simulates those three
netlists with cell models read from Liberty, the SRAM model, the package and the testbench, without
the RTL of any level. The checker prints what it judged at the end of each run, and a run that judged
no vote fails::

   vote path: build/flow/cartmel_ofe/9_eco.v holds ofe_hist u_hist, ofe_lane u_lane0, ofe_lane u_lane1, ofe_lane u_lane2, ofe_lane u_lane3
   vote path: 816521 instances in the three netlists, 247 cell models
   vote path: lane 0: 16572 votes checked, link at most 3 edges; head wait checked in 31183 cycles, longest 9
   VOTE_PATH PASS 65226 votes checked, 122775 head wait cycles, 0 failures
   VOTE_PATH_CHECK PASS 9_eco netlists, 10 runs

``make vote-path CHECK_THREADS=2`` at commit eff93e1 passed every named run, first on the RTL and then
on the netlists. Both levels judged the same counts in every run, and each netlist log matches the RTL
log line for line. ``random`` ran with seed 1 only. The netlist runs took 8.9 minutes together.

================  ============  ==============  ================  =================  ==============
Run               Votes         Head-wait       Link edges,       Longest wait,      Netlist run
                  judged        cycles          lanes 0 to 3      lanes 0 to 3
================  ============  ==============  ================  =================  ==============
workload          65,226        122,775         3 2 2 1           9 9 9 9            25 s
throughput        308,514       574,366         3 2 2 1           9 9 9 9            75 s
directed          534           866             3 2 2 1           1 3 1 2            43 s
window            17,598        34,642          3 2 2 1           9 7 9 8            39 s
backpressure      29,919        55,391          3 2 2 1           8 8 9 8            44 s
edges             15,825        25,987          3 2 2 1           9 9 8 9            48 s
config            19,116        35,554          3 2 2 1           9 9 9 8            33 s
resets            30,061        54,568          3 2 2 1           8 9 9 8            27 s
saturate          99,360        165,600         3 2 0 0           0 0 0 0            151 s
random            23,247        40,276          3 2 2 1           7 9 9 9            51 s
================  ============  ==============  ================  =================  ==============

The link edges plus the histogram's 6 edges give 9 at most, under the limit of 10. The wait reaches the
bound of 9 cycles and never passes it. ``saturate`` drives only lanes 0 and 1.

Faults
~~~~~~

Both faults were applied to scratch copies of the project at commit eff93e1, and
``make vote-path-rtl`` was run in each. Both are now planted again by the block's faults check, with
``make vote-path-rtl`` as the command.

=========================  =======================================  ==========================================
Fault                      Change                                   First checker message
=========================  =======================================  ==========================================
vote_link_stage_added      lane 0's vote link has four stages       a lane 0 vote is written 10 edges after
                                                                    leaving the lane, 4 of them on the link,
                                                                    limit 10
xbar_pointer_held          bank 0's round-robin pointer never       the head vote of histogram queue 3 waited
                           moves                                    10 cycles without a grant, bound 9
=========================  =======================================  ==========================================

The first fault failed all ten runs, with one failure for each vote of lane 0 (16,572 in
``workload``). The second failed six runs and passed ``workload``, ``directed``, ``config`` and
``saturate``.

================  ==========================  ==========================
Run               vote_link_stage_added       xbar_pointer_held
================  ==========================  ==========================
workload          16,572 failures             pass
throughput        78,795                      72
directed          201                         pass
window            4,461                       618
backpressure      7,791                       37
edges             4,233                       25
config            5,061                       pass
resets            7,614                       15
saturate          46,368                      pass
random            6,231                       29
================  ==========================  ==========================

In ``backpressure`` the wait assertion of ``cartmel_ofe`` reported as many failures as the checker,
37, and that of ``vote_xbar`` 32.

Bench runs
~~~~~~~~~~

The testbench itself is unchanged. ``signoff run signoff/LEVEL.toml --only bench -j 2`` passed at each
level (``--out build/signoff/gl_bench_top``, ``gl_bench_lane``, ``gl_bench_hist``), and the design
check at the top passed 14 of 14 items.

================  ==========  ========================  ==============================
Level             Result      ``lane_mevents_per_s``    ``lane_mevents_min_per_s``
================  ==========  ========================  ==============================
cartmel_ofe       PASS        666.6                     663.3
ofe_lane          PASS        666.6                     663.3
ofe_hist          PASS        666.6                     663.3
================  ==========  ========================  ==============================

Not run
~~~~~~~

* Sign-off's gate-level group was not run, since its testbench does not carry the checker and did not
  change.
* The block's faults check was not run with the two new entries. Both faults were seen to fail the
  command by hand, as above, and the command passes on the clean project.
* The netlist runs start once, from unknown values in four states. Sign-off's three random starts and
  its start from all ones were not repeated, and neither were ``random`` with seeds 2 and 3.
* No fault was planted in a netlist. The checker was seen to fail only on the RTL.
* The five cycles inside ``ofe_hist`` and the STATUS.IDLE filter of ``reg_file`` are still judged
  in the RTL alone. Sign-off's mutant runs carry neither the RTL assertions nor this checker.
