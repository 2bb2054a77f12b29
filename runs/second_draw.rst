Second review draw, seed 11
===========================

The DRC and mutant checks of release 1.1 (commit c7ed73c) were judged on the sign-off command's
default draw of windows and mutants, and the DRC once more on the draw of seed 2. This record gives a
third draw, seed 11, on the same layout, at every level, with only those two checks::

   signoff run signoff/ofe_lane.toml -j 4 --seed 11 --only drc,mutants --out build/draw11_ofe_lane
   signoff run signoff/ofe_hist.toml -j 4 --seed 11 --only drc,mutants --out build/draw11_ofe_hist
   signoff run signoff/cartmel_ofe.toml -j 4 --seed 11 --only drc,mutants --out build/draw11_cartmel_ofe

The levels ran one at a time on a copy of the release build (``build/flow``), whose DEF, GDS and
netlist SHA-256 the reports list as inputs. The RTL read by the mutant check is that of the release.
The partitions' runs ended with ``SIGNOFF PARTIAL``, as a run with ``--only`` does when its checks
pass. The top's run ended with ``SIGNOFF FAIL``: its mutant check caught 25 of the 30 mutants drawn
over all modules, one under the bar of 26.

Results
-------

=============  ==================  =============  =================  =================  ===========
Level          DRC windows         DRC markers    Mutants, all       Mutants, control   Wall time
=============  ==================  =============  =================  =================  ===========
ofe_lane       36 of 143, 403 s    0              27 of 30 (26)      19 of 20 (14)      9 min 35 s
ofe_hist       44 of 220, 475 s    0              30 of 30 (26)      19 of 20 (14)      9 min 26 s
cartmel_ofe    198 of 988, 2388 s  0              25 of 30 (26),     17 of 20 (14)      39 min 51 s
                                                  failed
=============  ==================  =============  =================  =================  ===========

The bars are in parentheses. Mutants that a proof of the command showed equivalent, or that it set
aside, are replaced and not counted. Markers are those that the check judges. The
deck's markers of the rules that stock blocks break too are counted apart and not judged (14,038 in
the lane, 20,013 in the histogram, 105,273 at the top), as in every earlier run.

The windows and every drawn mutant, with its verdict and the run that caught it, are in
``runs/second_draw.txt``, which ``make draw-record`` writes from the three run folders. A window is
given there as its column and row on the die's grid of about 10 um, counted from the lower left
corner. The place is read from the window files that the deck checked: each is a flat clip of the die
with a margin, and the middle of the clipped M5 and M6 straps is the middle of the window. The draws of
the default seed and of seed 2 were not kept, so the overlap with them is not known.

No DRC marker was found, so no change to the flow is proposed.

Survivors and their answers
---------------------------

Each answered survivor has a patch in ``tests/faults/`` that makes its change, read from the run's
``mutants.csv`` and ``mutated.v``. A top mutant sits in one instance, and its patch changes the
module, so every instance. The design and the draw were not changed.

=========  ===========================================  ===================================  ==========
Mutant     Change                                       Answer                               Status
=========  ===========================================  ===================================  ==========
lane 17    ``level_valid[0]`` of the plane sums keeps   ``make lane-idle-bench``, run        caught
           its value through a reset                    ``resets``, check ``idle_rise``
lane 28    bit 2 of a held prepared item's time reads   ``make lane-idle-bench``, run        caught
           1 in the stall rule                          ``stall``, check ``stall_fresh``
lane 8     bit 5 of ``total_xx`` inverted on the adder  ``make seq-proofs``                  proved
           input of every slice after the first
lane 108   ``in_valid_q`` loses its reset               ``make seq-proofs``, with senders    proved,
                                                        that share the reset                 with a
                                                                                             condition
hist 106   the queues' empty flag ignores every port    ``make hist-vote-bench``, check      caught
           register                                     ``idle vote`` (existing)
top 5      every scrub read marks its word as           ``make lane-idle-bench``, run        caught
           cancelled, so the scrub never writes back    ``wrap``, check ``wrap_stale``
           (lane 3)
top 26     bank 1 of the crossbar clears its pointer    ``make hist-vote-bench``, checks     caught
           out of reset, so it stays on lane 0          ``silent order`` and ``credit
                                                        timing`` (existing)
top 18     the first flop of the core-alive             ``make reg-port-bench``, run         caught
           synchronizer of the register port is never   ``core_resets``, check
           reset by the core reset                      ``ack_in_core_reset``
top 28     an event write cancels the scrub write of    ``make lane-idle-bench``, run        caught
           any word of its bank (lane 1)                ``busy_wrap``, check
                                                        ``busy_wrap_stale``
top 31     the map's ``pass_done_changed`` is cleared   ``make lane-trace-bench``, runs      caught
           out of reset instead of in it (lane 0)       ``random:1`` and ``random:2``,       (schedule)
                                                        check ``trace``
top 107    the router's second write of a cycle (the    ``make router-bench``, every run,    caught
           item after a map clear) is not written       check ``lane_word``
top 108    the first flop of the register port's reset  ``make reg-port-bench``, run         caught
           synchronizer stuck at 1                      ``port_resets``, checks
                                                        ``ack_fell_with_request`` and
                                                        ``port_reset_release``
top 110    the router's ``ready_q`` loses its reset     ``make router-bench``, every run,    caught
                                                        check ``ready_in_reset``
=========  ===========================================  ===================================  ==========

Lane mutant 17
~~~~~~~~~~~~~~

With the mutant, the first level flag of the sums is held instead of cleared by the lane's reset,
while the slice label beside it is loaded as usual. A reset of one cycle at the lane's port (two
edges of the lane's own reset stage) at the right step of a window leaves a last slice in the tree,
which reaches the root after the reset and pops a result that the map never counted. The result
counter of the map then wraps, no FIT or WINDOW item is taken again, and ``idle`` stays low. By
reading the RTL, a longer reset labels the held slice as a first slice, which shows nowhere. At the block the partitions' ``rst_n`` is low for at least three edges (the
*Cartmel-OFE design specification*, section "Resets"), so the block testbench cannot show the
mutant. The lane's ``rst_n`` port has no shortest length (*Cartmel-OFE interface specification*,
section "Partition ports"), and a reset must drop the work in flight.

The new ``resets`` run of the lane idle testbench sends a 3 x 3 moving edge, whose later fits vote,
and gives a reset of one cycle, and then of two, at each of 36 delays after the last word, so that
the reset meets every step of the slicing of some fit. After each reset it waits for the clear and
sends one FIT. It judges every check of the testbench, and a new one, ``vote_after_reset``: no vote
word may leave after a reset before a FIT or WINDOW word has been sent. On the RTL::

   lane idle bench: 72 resets of 1 and 2 cycles, 30 votes
   lane idle bench: 734 words sent, 654 credited, 30 votes, 0 window words, cycle 23960

With the patch, the run fails among its one-cycle resets, and the lane then stays blocked until the
watchdog ends the run::

   check idle_rise failed in cycle 2158: idle did not rise within 340 cycles of reset

``vote_after_reset`` was seen to fail on a planted fault of its own, ``vote_valid_unreset`` (the
lane's ``vote_valid`` register loses its reset, so the word in flight at a reset leaves again after
it)::

   check vote_after_reset failed in cycle 9247: a vote word leaves 1 cycles after reset, before any FIT or WINDOW word was sent

Lane mutant 28
~~~~~~~~~~~~~~

The stall rule holds a FIT or HALO item while ``(t - Ls_completed) mod 2^16`` is at least 2^15 (the
*Cartmel-OFE design specification*, section "Clear, scrub and stall"). With the mutant, an item that
waits in the prepared register is judged with bit 2 of its time set, so an item 1 to 4 ticks inside
the rule, with bit 2 of its time at 0, waits for scrub passes although the rule lets it through. The
votes do not change, only the time at which they leave.

The new ``stall`` run sends, after a CLEAR at time ``Tc``, a FIT at ``Tc + 8`` and three FITs at
``Tc + 2^15 - k``, for k from 1 to 4 and each of the eight values of ``Tc mod 8``. The second FIT
waits in the prepared register for the first one's slot, and the fourth word can only leave the
ingress FIFO once the second is taken, so the check ``stall_fresh`` requires the credit of every word
within 60 cycles. On the RTL all 32 rounds pass::

   lane idle bench: 32 rounds with items 1 to 4 ticks inside the stall rule, 0 held a word back over 60 cycles

With the patch::

   check stall_fresh failed in cycle 1765: an item 32767 ticks after its CLEAR (time 385) still holds a word back after 60 cycles

The quiet check of the testbench allowed a CLEAR sent into an idle lane no time: the idle sample of
the edge after the word, which cannot show it yet, ended the CLEAR's allowance. The check now counts
only samples from ``IDLE_DELAY`` edges after a CLEAR word. The four earlier runs print the same
counts as before.

Lane mutant 8
~~~~~~~~~~~~~

Inverting bit 5 of the 6-bit sum on the adder input adds 32 modulo 64 at each of the four additions
of a window, which cancel by its fifth slice, so every ``sum_xx`` that leaves with ``sum_valid`` is
right. The sum differs after the second and fourth slices, and the plane solve loads it in those
cycles without a valid flag, as for mutant 30 of the release draw. By reading the RTL no port can
show it, so it is proved. Its lemma file leaves bit 5 of the sum free and keeps the registers of the solve and the
quantizer equal only while their stage is valid (the lemmas of mutant 30 below the sum)::

   seq proof: abc: Property proved.  Time =   456.45 sec
   seq proof: PASS ofe_lane mutant_ofe_lane_8

The same lemma file less the line that frees bit 5 fails in frame 2, after 278 s (a scratch run of
``scripts/seq_proof.sh`` with that file outside the project).

Lane mutant 108
~~~~~~~~~~~~~~~

With the mutant, ``in_valid_q`` follows ``in_valid`` while the lane's own reset stage is low. A word
taken at the first edge of a reset lands in entry 0 of the ingress FIFO while the FIFO is held in
reset, and that entry is written again before it is read. A word at the first edge after the release
of ``rst_n`` would be taken by the mutant and dropped by the RTL, but no sender that shares the reset
can send it. At the block the last link stage before each lane is cleared by the core reset and
releases with the lane's reset stage, so ``in_valid`` is 0 at the edge after any edge at which the
lane's ``rst_n`` is low. A test at the lane's ports would have to send that word, and it would then
judge the RTL's drop of a credited word as right, so no test was written.

The proof holds under that condition. ``scripts/seq_miter_prep.py`` now reads a file beside the
patch (``mutant_ofe_lane_108.assume``) whose line ``after_reset in_valid`` sets ``in_valid`` to 0 at
every edge that follows an edge with the reset low, in both copies. The lemma file frees entry 0 of
the ingress FIFO and keeps ``in_valid_q`` equal only while the reset stage is high::

   seq proof: seq_miter_prep: gold: ... held at 0 after a reset edge: in_valid
   seq proof: abc: Property proved.  Time =   468.39 sec
   seq proof: PASS ofe_lane mutant_ofe_lane_108

Without the assumption file the same job fails in frame 7, the first cycle after the held reset,
after 302 s (a scratch run).

Histogram mutant 106
~~~~~~~~~~~~~~~~~~~~

The mutant drops the port registers from the empty flag of the vote queues, a wider form of mutant 23
of the release draw. The ``idle vote`` check of ``make hist-vote-bench`` already fails on it in every
run of its eleven, in ``latency`` as follows::

   check idle vote failed in cycle 210: idle is 1 while lane 0 has a word sent by cycle 208 and not credited by then

Top mutant 5
~~~~~~~~~~~~

With the mutant, every scrub read of lane 3's map sets the word's cancel flag, so no scrub write is
made and stale slots stay in the map. An entry 2^16 ticks old then reads with a small 16-bit age, and
a fit uses it. The plan needs the scrub for exactly this (the *Cartmel-OFE design specification*,
section "Why 16 bits are enough"): the votes must equal those of a map with full times. The block
testbench never carries a lane's time that far.

The new ``wrap`` run of the lane idle testbench writes a 3 x 3 moving edge after a CLEAR, carries the
lane time forward in three steps of 20,000 ticks at one far cell, with 3,000 quiet cycles after each
so that scrub passes complete, and then sends a FIT that continues the edge 2^16 + 60 ticks later.
Its 16-bit time sits among the edge's, but the scrub has dropped them, so the check ``wrap_stale``
requires that it sends no vote word. The patch applies the change to every lane's map. On the RTL::

   lane idle bench: a FIT 2^16 ticks after a moving edge sent 0 vote words

With the patch::

   check wrap_stale failed in cycle 9630: a FIT 2^16 ticks after its neighbours sent 3 vote words

Top mutant 26
~~~~~~~~~~~~~

With the mutant, the round-robin pointer of bank 1 is cleared in every cycle out of reset and only
moves while the histogram is in reset, so it stays on lane 0. The histogram's testbench already
fails on it in six of its eleven runs (``pointer``, ``silent``, ``overtake``, ``adjacent``, ``random``
seeds 2 and 3), for example::

   check silent order failed in cycle 1111: bank 1, pointer on lane 0, lane 1 wins with 1 asking: lane 0 credited at +23, next credit due at +25

Top mutants 5 and 26 are both planted as faults of the top's configuration, each with its partition
testbench as the command.

Top mutant 107
~~~~~~~~~~~~~~

With the mutant, the router never writes the second item of a cycle into a lane's FIFO. It writes two
items only when an event needs a map CLEAR first, so the CLEAR reaches the lane and the event item
is replaced by whatever its FIFO entry held. That happens at the first event of each lane after reset,
so the block testbench meets it in every run. Why none of its runs fails was not traced.

The new router testbench (``tests/ev_router_tb.sv``, ``make router-bench``) drives the router alone
and compares every lane word, in order, with the items that the *Cartmel-OFE design specification*
gives (sections "Router", "Event time" and "Map clear"): the targets and HALO copies of each
event, the lane column, the CLEAR before the first event of each lane, after a gap of 2^15 ticks,
after a time that goes backwards and after an enable rise, and the WINDOW items. It also counts the
``event_accepted``, ``word_dropped`` and ``window_accepted`` pulses and requires ``idle`` once every
credit is home. Its runs are ``clear`` (each kind of clear over FIFO entries already used),
``resets`` and ``random`` with seeds 1 to 3 (3,000 words with random gaps, backward times, window
ends, reserved kinds, coordinates above 319, enable pulses, ``ts_shift`` and credit delays). On the
RTL all five pass, for example::

   router bench: 2649 words taken, 3454 lane words received (388 CLEAR), 2242 events, 242 dropped, 165 windows, cycle 8038

With the patch every run fails at the first event, where the entry behind the CLEAR was never
written::

   check lane_word failed in cycle 14: lane 0 sent xxxxX0xxxx, the specification gives 00000203e8

The same run from a random two-state start of the simulator gives
``lane 0 sent 1d6eb78e1b, the specification gives 00000203e8``.

Top mutant 110
~~~~~~~~~~~~~~

With the mutant, ``ready_q`` is loaded from ``port_open`` and the skid count in every cycle, reset
or not. At the block ``port_open`` comes from a register that the same core reset clears, and
``ev_ready`` is gated by the reset, so no pin of the block can differ. The router's own reset values
can differ: with ``port_open`` high through a reset, the mutant raises ``ev_ready`` and takes words.
The router testbench holds ``port_open`` and ``ev_valid`` high through each of its resets and
requires ``ev_ready`` and ``lane_valid`` low after every reset edge. With the patch every run fails
at the first reset edge (``ev_ready is x``) and, from a random two-state start::

   check ready_in_reset failed in cycle 2: ev_ready is 1 after a reset edge, with port_open 1 and ev_valid 1

This catches the mutant at the router's ports only. The block cannot show it.

Top mutant 18
~~~~~~~~~~~~~

With the mutant, the first flop of the register port's core-alive synchronizer keeps its value
through a core reset. After a core reset with no ``reg_clk`` edge inside it, the second flop loads
the stale 1 at the first ``reg_clk`` edge after the core's synchronizer releases, so ``reg_ack``
rises while the core is still in reset, falls one cycle later and rises again after the core-alive
level. The plan requires the port to hold ``reg_ack`` low until the core is out of reset (the
*Cartmel-OFE design specification*, section "Resets"), and its section "Runs" gives the rise after
such a reset as exactly two ``reg_clk`` edges after the core-alive level, seven ``clk`` edges after the
release.

The new register port testbench (``tests/reg_port_tb.sv``, ``make reg-port-bench``) drives the
block's register port with ``clk`` at 1.0 ns and ``reg_clk`` at 5 ns, holds an acknowledged ID read
across ten core resets of 0.4 and 1.3 ns, each inside one ``reg_clk`` cycle, with the release stepped
across the phases of ``clk``, and requires ``reg_ack`` low until the seventh ``clk`` edge after the
release, its rise at the second ``reg_clk`` edge after that, the ID in ``reg_rdata``, and no fall of
``reg_ack`` while ``reg_req`` is high out of reset. On the RTL::

   register port bench: 10 core resets, 10 acknowledges timed, reg_clk cycle 124

With the patch::

   check ack_in_core_reset failed at 112.7 ns, reg_clk cycle 23: reg_ack rose 5 clk edges after the release of rst_n, before the core-alive level at 7
   check ack_fell_with_request failed at 117.7 ns, reg_clk cycle 24: reg_ack fell while reg_req is high and neither reset is asserted

Top mutant 28
~~~~~~~~~~~~~

With the mutant, an event write to a bank cancels the scrub write of the word being scrubbed in that
bank, whatever word the event writes. A word then keeps its stale slots through every pass whose scrub
of it meets an event write in its bank. The ``wrap`` run does not show it, because its quiet waits let
the passes run with no event.

The new ``busy_wrap`` run of the lane idle testbench writes a moving edge in rows 49 and 53 (both in
bank 1, at lane columns 25 to 29, one word each), then sends a FIT at one far cell of bank 1, cell
(2, 149), every event slot, 40 ticks apart, until the lane time has passed 2^16 ticks, and then a FIT
at (25, 51) that continues the edge 2^16 + 40 ticks later. The scrub must have dropped the edge, so the
check ``busy_wrap_stale`` requires that FIT to send no vote. The far cell has no neighbour and sends
none either. The same FIT 300 ticks after the edge sends three vote words (a scratch run), so the
edge is a valid neighbourhood. On the RTL::

   lane idle bench: a FIT 2^16 ticks after a moving edge, with event writes in every scrub pass, sent 0 vote words

With the patch::

   check busy_wrap_stale failed in cycle 10465: a FIT 2^16 ticks after its neighbours, with event writes in every scrub pass, sent 3 vote words

The far items had to be FITs. With HALO items at the same cell, which read bank 1 in fewer cycles of
the slot, the scrub of an edge word fell between two event writes in one pass of every five to seven,
and the mutant passed at each of the twelve steps (20 to 80 ticks) and places tried (scratch runs).
With FIT items the mutant failed at each of the four steps and places tried. Whether a pass escapes depends on where the scrub
reads fall in the slot, so the run is tied to the event schedule of the lane and can stop catching the
mutant if that schedule changes.

Top survivors 31 and 108
~~~~~~~~~~~~~~~~~~~~~~~~

Both were first left open with neither a test nor a proof, on a reading of the RTL that each changes
at most the cycle of an acknowledge or a take. Simulation then showed that 108 breaks the register
port's handshake at the block's pins, and that 31 moves the lane's outputs by a cycle.

* 108 sticks the first flop of the register port's reset synchronizer at 1, so that the port's
  synchronized reset rises at the first ``reg_clk`` edge after ``reg_rst_n`` rises instead of the
  second. ``reg_ack`` is the port's acknowledge register gated by that reset, and the register is
  cleared by the reset stage behind the synchronizer, one edge later. After a port reset shorter than
  a ``reg_clk`` cycle, with an acknowledged request held, the mutant lets ``reg_ack`` rise again for
  one cycle before the stage clears the register, and ``reg_ack`` then falls with ``reg_req`` still
  high and neither reset asserted. The *Cartmel-OFE interface specification* (sections "Register
  port" and "Reset behaviour") allows a reset at any time and lets ``reg_ack`` fall only after
  ``reg_req`` falls or at a reset. The earlier reading missed the reset stage, and the register port
  testbench then applied only core resets.

  The new ``port_resets`` run of the register port testbench holds an acknowledged ID read and
  applies twelve port resets of 0.4 ns, 3.1 ns and 14.7 ns, released at phases that sweep a
  ``reg_clk`` cycle. Every run of that testbench now also checks the documented two-flop release of
  the port's reset (the integration notes, section "Resets"): the synchronized reset falls at once with
  ``reg_rst_n``, is still low after the first ``reg_clk`` edge that follows its rise and is high after
  the second (check ``port_reset_release``, which reads the block's ``reg_rst_n_sync``). On the RTL::

     register port bench: 12 port resets of 0.4 to 14.7 ns, 12 releases timed, held ID read acknowledged again after each
     REG_PORT_BENCH PASS 2 runs

  With the patch ``tests/faults/mutant_cartmel_ofe_seed11_108.patch``, which makes the change in the
  register port's instance alone, both runs fail (a scratch copy)::

     check port_reset_release failed at 25.2 ns, reg_clk cycle 5: the port's synchronized reset is 1 after the first reg_clk edge since reg_rst_n rose, not 0 until the second
     check ack_fell_with_request failed at 117.7 ns, reg_clk cycle 24: reg_ack fell while reg_req is high and neither reset is asserted
     check ack_after_port_reset failed at 130.2 ns, reg_clk cycle 26: reg_ack did not stay high for the held request after the port reset

  The handshake failure is a fault at the pins that the specification forbids; the release check
  reads an internal net and holds the documented synchronizer depth.

* 31 clears ``pass_done_changed`` of lane 0 in every cycle out of reset, so that the map may take a
  FIT or HALO item in the cycle after a clear ends or a scrub pass completes, where the RTL waits one
  cycle for the stall rule to be judged against the new scrub reference. The reference moves to
  ``Ls_start`` or to a CLEAR time, both between the old reference and the lane time, and the lane time
  does not lie after the item's time, because the router sends two successive items of a lane less
  than 2^15 ticks apart or with a CLEAR between them (the *Cartmel-OFE design specification*, section
  "Why 16 bits are enough"). An item fresh against the old reference is therefore fresh against the new
  one: the mutant takes the same items with the same results, one cycle earlier after some clears and
  pass ends (reading of the RTL). The specification leaves that cycle free, since it gives the stall
  rule and not the cycle of a take, so no check of the specification can catch it, and no equivalence
  proof is possible because the outputs move.

  The new ``make lane-trace-bench`` runs the eight runs of the lane idle testbench with a digest of
  every lane output in every cycle, compared each 1,000 cycles and at the end with records of the same
  runs on the frozen RTL (``tests/traces``, written by ``make lane-trace-record``). It judges the RTL's
  own schedule and not the specification: a change of the lane that moves any output by a cycle fails
  it, also one that the specification allows, and the records are then written again with the reason in
  the commit. On the RTL every run equals its record. With the patch
  ``tests/faults/mutant_cartmel_ofe_seed11_31.patch`` (every lane) the runs ``random:1`` and
  ``random:2`` fail in their first thousand cycles, and the other six equal their records, so in them
  no take fell in a cycle after a clear or pass end (a scratch copy)::

     check trace failed in cycle 1000: outputs differ from the record tests/traces/lane_idle_random_1.trace at line 1: step 1000 607865fa recorded, step 1000 d85c6b16 here
     LANE_TRACE_BENCH FAIL random:1 random:2

  A run with a digest line every cycle, in a scratch copy, put the first difference in seed 1 at cycle
  860: the CLEAR's clear ends at cycle 858, the RTL takes the next FIT at cycle 860, and the mutant at
  859.

The top's count under the sign-off command cannot change: its mutant check runs the block testbench
alone, and that testbench is locked. It stays at 25 of 30, under the bar of 26. All eight of its
survivors are now caught by partition and unit testbenches outside it and planted as faults: 5, 18,
26, 28, 107 and 110 first, then 108 and 31 (31 only by the lane trace testbench, which judges the
RTL's own schedule). The default draw of release 1.1 met the bar
(29 of 30).

Runs after the tests
--------------------

The new faults were planted by the faults check of each level, on the release layout::

   signoff run signoff/ofe_lane.toml -j 2 --only faults --out build/faults_ofe_lane
   signoff run signoff/ofe_hist.toml -j 2 --only faults --out build/faults_ofe_hist
   signoff run signoff/cartmel_ofe.toml -j 2 --only faults --out build/faults_cartmel_ofe

==============  ======================  ==========  ============================================
Level           Faults check            Check time  New entries
==============  ======================  ==========  ============================================
ofe_lane        8 of 8 items passed     524 s       ``mutant_ofe_lane_17``, ``mutant_ofe_lane_28``,
                                                    ``vote_valid_unreset``
ofe_hist        30 of 30 items passed   912 s       ``mutant_ofe_hist_106``
cartmel_ofe     19 of 19 items passed   618 s       ``mutant_cartmel_ofe_26``,
                                                    ``mutant_cartmel_ofe_seed11_5``
==============  ======================  ==========  ============================================

Each new entry reported that the command exited with 2 and printed its text, for example ``the
command exited with 2 and printed 'check wrap_stale failed'``. The lane's check ran before the
``wrap`` run was added, so its three entries ran six runs each, and the top's ran all seven. The
runs shared the machine with other work.

The top's faults ran once more after the router, register port and ``busy_wrap`` tests, in a build
folder that held no copy of the release layout::

   signoff run signoff/cartmel_ofe.toml -j 2 --only faults --out build/faults_top

It ended with ``ERROR faults 17 of 23 items passed, 548 s``. The four new entries passed, each as
``the command exited with 2 and printed`` its text:

=================================  ========================  ====================================
Entry                              Command                   Text
=================================  ========================  ====================================
``mutant_cartmel_ofe_seed11_107``  ``make router-bench``     ``check lane_word failed``
``mutant_cartmel_ofe_seed11_110``  ``make router-bench``     ``check ready_in_reset failed``
``mutant_cartmel_ofe_seed11_18``   ``make reg-port-bench``   ``check ack_in_core_reset failed``
``mutant_cartmel_ofe_seed11_28``   ``make lane-idle-bench``  ``check busy_wrap_stale failed``
=================================  ========================  ====================================

The 13 other entries, on the RTL and the testbenches, passed as in the run above. The six entries
that act on the layout (``scan_flop_bypassed``, ``clock_period_short``, ``hist_moved_east``,
``lane_clock_loaded``, ``lane_slvt_heavy``, ``hist_column_crowded``) ended in an error, because their
commands fail without the fault when ``build/flow`` is missing, for example ``FileNotFoundError: [Errno
2] No such file or directory: 'build/flow/ofe_lane/3_scan.chains'`` and ``FLAT_TIMING FAIL no database
of cartmel_ofe``. They were not run again, since the layout was not rebuilt for them, so in this run
they are unchecked.

The entries of top survivors 108 and 31 were planted first in the release run of commit e9903f1
(run record *Release 1.2*), whose faults check at the top passed 26 of 26 items::

   mutant_cartmel_ofe_seed11_108: the command exited with 2 and printed 'check ack_fell_with_request failed'
   mutant_cartmel_ofe_seed11_31: the command exited with 2 and printed 'outputs differ from the record'

The two proofs ran through the committed target, each alone::

   make seq-proofs SEQ_PROOFS=ofe_lane:tests/faults/mutant_ofe_lane_8.patch
   make seq-proofs SEQ_PROOFS=ofe_lane:tests/faults/mutant_ofe_lane_108.patch SEQ_BUDGET=1800

Mutant 8 was proved in 456 s at first and in 657 s on the committed files, and mutant 108 in 468 s.

The draw's mutants ran again on the lane after the new tests::

   signoff run signoff/ofe_lane.toml -j 2 --seed 11 --only mutants --out build/draw11_after_ofe_lane

It drew the same mutants and left the same four survivors (8, 17, 28, 108), 27 of 30 and 19 of 20,
in 7 min 32 s. Sign-off's mutant check runs the block testbench alone, as in release 1.1, so the
lane idle testbench and the proofs do not enter its count, and the answers are held by the faults
check and ``make seq-proofs`` instead. The same run of the histogram (``--out
build/draw11_after_ofe_hist``) left survivor 106 again, 30 of 30 and 19 of 20, in 4 min 45 s. The
top's draw was not run again, for the same reason and for its 40 minutes.

Not run
-------

* The lane idle testbench was not built with Verilator for the new runs, nor were the router and
  register port testbenches.
* ``make seq-proofs`` was not run with all five proofs in one call. The two new proofs ran alone,
  each with one thread.
* The top's mutant count on this draw stays under its bar, because sign-off's mutant check reads
  the locked block testbench alone. The row ``review_draw:seed_11:cartmel_ofe_mutants`` of
  ``signoff/pending`` lists it. Top survivor 31 is caught only by a test of the RTL's own cycle
  schedule, not by a check of the specification. The top's draw was not run again after the new tests, because its
  count comes from the locked block testbench alone.
* The six faults of the top that act on the layout were not checked after the new tests, because
  the build folder of that run held no layout (see above). They last passed in
  ``build/faults_cartmel_ofe``.
* ``make own-checks`` was not run as a whole after ``router-bench`` and ``reg-port-bench`` joined it.
  Both ran alone, the router testbench on the router and the register port testbench on the whole
  block.
* The proofs are of the functional mode, from a held reset, as described in the run record *Coverage
  and mutants of the block testbench*, section "Sequential proofs of the mutant survivors". The
  proof of lane mutant 108 holds only for senders that share the lane's reset.
* Windows outside the default draw and the draws of seeds 2 and 11 are not judged.

The new top
-----------

The top was laid out again after this draw (run record *Both sides of the port budgets*), with the
partitions unchanged. Its seed 11 DRC was run again on the new layout (``signoff run
signoff/cartmel_ofe.toml --seed 11 --only drc --out build/draw11_drc_cartmel_ofe``, 839 s)::

    PASS  drc          3 of 3 items passed, 839 s
            note: the deck ran on 198 of the die's 988 windows; --seed draws others

The mutant draw depends on the RTL alone, which did not change, so it was not run again. The release
run of 1.2 judged the default draw's windows on the same layout.


DRC draw of seed 23
-------------------

After the release run of commit e9903f1, the DRC check alone ran once more at every level with a seed
not used before, on a build of the same layout (its final DEFs have the release's SHA-256)::

   signoff run signoff/ofe_lane.toml -j 4 --seed 23 --only drc --out DIR
   signoff run signoff/ofe_hist.toml -j 4 --seed 23 --only drc --out DIR
   signoff run signoff/cartmel_ofe.toml -j 4 --seed 23 --only drc --out DIR

The three ran side by side, each in a folder of its own outside the project:

=============  ==================  =======================  ====================================
Level          DRC windows         Check                    Markers of rules that stock blocks
                                                            break too (not judged)
=============  ==================  =======================  ====================================
ofe_lane       36 of 143           3 of 3 passed, 379 s     14,159 in 15 rules
ofe_hist       44 of 220           3 of 3 passed, 406 s     20,003 in 10 rules
cartmel_ofe    198 of 988          3 of 3 passed, 1607 s    104,207 in 17 rules
=============  ==================  =======================  ====================================

No judged marker was found. The windows' places were not written into a table, since the record
script also reads a mutant draw, which this run did not make, so the overlap with the draws of the
default seed and of seeds 2 and 11 is not known.
