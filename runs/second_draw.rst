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
top 18     the first flop of the core-alive             none                                 open
           synchronizer of the register port is never
           reset by the core reset
top 28     an event write cancels the scrub write of    none                                 open
           any word of its bank (lane 1)
top 31     the map's ``pass_done_changed`` is cleared   none                                 open
           out of reset instead of in it (lane 0)
top 107    the router's second write of a cycle (the    none                                 open
           item after a map clear) is not written
top 108    the first flop of the register port's reset  none                                 open
           synchronizer stuck at 1
top 110    the router's ``ready_q`` loses its reset     none                                 open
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

Top survivors left open
~~~~~~~~~~~~~~~~~~~~~~~

Six top survivors have neither a test nor a proof. The reasons below come from reading the RTL; none
was simulated or proved.

* 18 leaves the first flop of the core-alive synchronizer of the register port out of the core
  reset, and 108 sticks the first flop of the register port's reset synchronizer at 1, so that the
  port leaves its own reset one ``reg_clk`` edge early. Either can only move an acknowledge around a
  reset by one ``reg_clk`` cycle (18 only for a core reset with no ``reg_clk`` edge inside it). A
  test needs a bench of the register port and its synchronizers that knows the exact cycle of that
  acknowledge, which the locked block testbench does not judge.
* 28 lets any event write of a bank cancel the scrub write of the word being scrubbed in that bank,
  in lane 1. A word then keeps its stale slots until a later pass reaches it with no event write in
  between. The ``wrap`` run does not show it, because its long quiet waits let later passes clean
  every word. A test needs events in every scrub pass for 2^16 ticks.
* 31 clears ``pass_done_changed`` of lane 0 in every cycle out of reset, so an item may be taken in
  the cycle in which the scrub reference moves, judged against the reference before the move. The
  reference moves only to a lane time or a CLEAR time that the item's own time does not precede
  while the times of a lane never decrease, so by reading the RTL an item fresh against the old
  reference is fresh against the new one, and no port may differ. No proof was run.
* 107 stops the router from writing the second item of a cycle into a lane's FIFO, which happens only
  when the router writes a map CLEAR and the event that caused it in one cycle. The entry then keeps
  an old word. Only a bench of the router, or a new block testbench run with gaps of 2^15 ticks,
  could show it, and the block testbench is locked.
* 110 removes the reset of the router's ``ready_q``. The router's reset lasts at least three edges,
  and ``ready_q`` reloads from ``port_open`` and the skid count, both cleared by the reset, so by
  reading the RTL it equals its reset value from the second reset edge on. A proof at the top level
  was not tried.

The top therefore misses the bar of 26 of 30 on this draw, with 25, and sign-off's own count cannot
change: its mutant check runs the block testbench alone, and that testbench is locked. The partition
testbenches that catch mutants 5 and 26 run outside it. The default draw of release 1.1 met the bar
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

* The lane idle testbench was not built with Verilator for the new runs.
* ``make seq-proofs`` was not run with all five proofs in one call. The two new proofs ran alone,
  each with one thread.
* The six open top survivors (18, 28, 31, 107, 108, 110) have no test and no proof, and the top's
  mutant count on this draw stays under its bar. The row ``review_draw:seed_11:cartmel_ofe_mutants``
  of ``signoff/pending`` lists it.
* The proofs are of the functional mode, from a held reset, as described in the run record *Coverage
  and mutants of the block testbench*, section "Sequential proofs of the mutant survivors". The
  proof of lane mutant 108 holds only for senders that share the lane's reset.
* Windows outside the default draw and the draws of seeds 2 and 11 are not judged.
