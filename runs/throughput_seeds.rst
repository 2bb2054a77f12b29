Throughput on several seeds
===========================

The four lanes take one event item every six cycles each, 666.7 million items a second together, and
the vote path must keep up: three vote words per item go through a 16-entry queue per lane, whose
head alone is offered to the crossbar, into eight banks that each start one read-modify-write every
two cycles. The balanced workload loads the banks to about half of what they can take, and a queue
that offers only its head can still wait on one busy bank, so one seed's figure says little about the
margin. The goal of 666.0 was therefore measured on more seeds.

The pan run of the block testbench became the ``throughput`` run. It measures the pan as before and
then, for each of seeds 2 to 9, restarts with cleared maps (ENABLE written 0 and then 1) and measures
the workload run's balanced texture (three patches of 8 x 8 pixels per stripe, TS_SHIFT 0, one event
offered every cycle for 20,000 cycles) with the same measure task. Each seed draws its stream and its
single items as the workload run does with ``+seed=N``. The run prints each seed's figure and the
least as the figure ``lane_mevents_min_per_s``. The bench keeps twelve runs.

Commands, from the project root::

   signoff run signoff/cartmel_ofe.toml --only bench --out build/signoff/bench_seeds_final
   signoff run signoff/ofe_lane.toml --only bench --out build/signoff/bench_seeds_ofe_lane
   signoff run signoff/ofe_hist.toml --only bench --out build/signoff/bench_seeds_ofe_hist
   make stall-probe

Figures
-------

The figures come from the bench group above, which passed all twelve runs in 17.8 s of simulation.
The same group took 23.9 s before the change, but its unchanged workload run took 1.8 s then and
0.8 s now, so the two totals also differ by the load of the machine. The bench groups of the lane
and the histogram passed with the same figures, in 17.1 s and 17.6 s. The workload run's log is the
same as before but for the line number of ``$finish``. Admission held counts the cycles in which a
lane had an event item ready and a free slot but no room in its result queue, from
``make stall-probe`` (for seed 1, from the same probe run once with the workload run).

=====================  ============  =================  ===========  ======================
Seed                   Million       Lane items         Cycles       Admission held,
                       items/s                                       lanes 0 to 3
=====================  ============  =================  ===========  ======================
1 (workload run)       666.6         13,504             20,258       0, 0, 0, 0
2                      666.6         13,492             20,241       0, 0, 0, 0
3                      666.5         13,496             20,248       0, 0, 0, 0
4                      **663.3**     13,420             20,232       101, 0, 0, 15
5                      666.6         13,480             20,223       0, 0, 0, 0
6                      666.5         13,496             20,248       0, 0, 0, 0
7                      666.6         13,496             20,247       0, 0, 0, 0
8                      666.5         13,492             20,243       0, 0, 0, 0
9                      666.5         13,484             20,231       0, 0, 0, 0
=====================  ============  =================  ===========  ======================

The least is 663.3, at seed 4, which is below the goal of 666.0. The other seven seeds read 666.5 or
666.6. The goal itself is judged on the workload run, which still reads 666.6::

   figures: bench_lane_mevents_per_s=666.6 bench_random_mevents_per_s=606.8 bench_cycles=51328
   bench_pan_lane_mevents_per_s=666.6 bench_lane_mevents_min_per_s=663.3

Seed 4 in the workload run, from reset rather than a restart, reads 664.1 (run outside sign-off in
both simulators), the figure that the design specification gave for "another seed". The stream is
the same, but its start is not: a restart leaves the crossbar's round-robin pointers as they were,
and the event times go on from the earlier measurements.

Stalls
------

The probe (``tests/vote_stall_probe.sv``) is bound into the testbench and reads the vote queues, the
crossbar, the banks and each lane's result admission. A lane stall is a run of admission holds, joined
where they are up to two event slots apart. A head wait is the time a vote spends at the head of its
queue. ``make stall-probe`` writes its table to ``runs/throughput_stalls.txt``, a generated file. Two
lane stalls were longer than 20 cycles, and no head wait was::

   stall seed 4: lane 0 from cycle 91579 for 51 cycles, admission held 21 by a full result queue;
   credits 0 for 42, vote queue full 0, crossbar off 0; head waits: bank 5 busy 1, lost 0, updates
   none; bank 6 busy 8, lost 6, updates lane 2 2, lane 3 4; bank 7 busy 16, lost 10, updates lane 1 2,
   lane 2 3, lane 3 5
   stall seed 4: lane 0 from cycle 91770 for 27 cycles, admission held 15 by a full result queue;
   credits 0 for 27, vote queue full 0, crossbar off 0; head waits: bank 5 busy 1, lost 2, updates
   lane 2 2; bank 6 busy 13, lost 9, updates lane 1 2, lane 2 3, lane 3 4; bank 7 busy 0, lost 1,
   updates lane 3 1

============  =====  ============  ============  ==================================================
Seed          Lane   Cycles        Held          Held by
============  =====  ============  ============  ==================================================
4             0      51 from       21            heads of lane 0 on bank 7 (26 cycles, the bank busy
                     91,579                      in 16 and granted to another lane in 10, with
                                                 updates of lanes 1, 2 and 3) and bank 6 (14 cycles,
                                                 lanes 2 and 3), credits at 0 for 42 cycles
4             0      27 from       15            heads of lane 0 on bank 6 (22 cycles, the bank busy
                     91,770                      in 13 and granted to another lane in 9, with
                                                 updates of lanes 1, 2 and 3), credits at 0 for all
                                                 27 cycles
============  =====  ============  ============  ==================================================

The cause is contention, not one long wait. Lane 0's votes in this part of seed 4 go to banks 5, 6 and
7 (a vote and its two neighbours lie in three adjacent banks), where lanes 1, 2 and 3 were voting at
the same time. Each of lane 0's heads waited at most 9 cycles, but its queue was popped more slowly
than lane 0 filled it, so its 16 credits ran out, the result queue filled, and admission was held.
Lane 0's vote queue never reached 16 entries. Its link to the histogram has three stages, the most of
any lane, so more of its credits are held by words and credits on the link. The probe does not
measure that share.

Lane 0 was held for 101 cycles in all at seed 4, mostly in stalls of 20 cycles or less, and lane 3
for 15. Because the event port is in order, the other lanes then ran out of items: lanes 1, 2 and 3
had no item prepared for 151, 159 and 139 cycles against 51 to 62 at every other seed. The 101 cycles
account for the loss, since 13,420 items at 1 item every 6 cycles per lane need 20,130 cycles, 102
fewer than were measured. The 74 cycles held in the workload run with ``+seed=4`` give its 664.1 in
the same way.

Head-only queues are the known weakness named in the *Cartmel-OFE design specification*, section
"Throughput". The RTL is frozen, so nothing was changed. A queue that could offer a later vote to an
idle bank, or more credits for the three-stage link of lane 0, would address it, and neither was
tried.

Simulators
----------

The probe first ran in the project's simulator with a different stream from sign-off's on every
seed but the pan. A texture patch's angle was drawn by two calls in one expression, whose order the
two simulators took differently, so the same seed gave two streams (the workload run with
``+seed=4`` read 664.1 in the sign-off simulator and 666.5 in the project's). The draws are now two
statements in the sign-off simulator's order. The throughput run then prints the same figures, item
counts and cycles in both simulators, and the workload run in the sign-off simulator is unchanged.
The random runs still draw several arguments of one call in one statement
(``texture_source::new`` and ``restart``), so their configuration can differ between simulators. They
were left as they are.

Release 1.1
-----------

Release 1.1 keeps each vote queue's two oldest votes in slots, and the crossbar takes slot 1 while
the bank of slot 0 is busy (run record *Vote queue slots*). The RTL is that of commit ff4bd1a, and
the figures below are unchanged at every later commit, none of which touches the RTL or the bench.

The throughput run, in ``make stall-probe`` at commit f3af1fb (the table in
``runs/throughput_stalls.txt`` was regenerated with the same content as at commit 87d09b7):

=====================  ============  ======================  =============================
Seed                   Million       Admission held,         Votes taken from slot 1,
                       items/s       lanes 0 to 3            lanes 0 to 3
=====================  ============  ======================  =============================
Pan                    666.6         0, 0, 0, 0              5, 8, 0, 6
2                      666.6         0, 0, 0, 0              277, 221, 387, 317
3                      666.5         0, 0, 0, 0              304, 396, 266, 314
4                      666.5         7, 0, 0, 0              402, 361, 504, 389
5                      666.6         0, 0, 0, 0              275, 264, 271, 182
6                      666.6         0, 0, 0, 0              222, 199, 151, 243
7                      666.5         0, 0, 0, 0              307, 380, 337, 301
8                      666.5         0, 0, 0, 0              240, 283, 240, 271
9                      666.5         0, 0, 0, 0              298, 278, 297, 397
=====================  ============  ======================  =============================

The least of seeds 2 to 9 is 666.5, at seed 4, against 663.3 with head-only queues. No lane stall
was longer than 9 cycles and no head waited more than 9 cycles. The whole sign-off of commit ee2a560
read the same figure (run record *Whole sign-off of the slotted vote queues*).

The workload run from reset, on seeds 1 to 32, is written by ``make seed-sweep`` (commit 87d09b7,
``runs/throughput_sweep.txt``, a generated file). Every run passed:

=====  =========  =====  =========  =====  =========  =====  =========
Seed   Million    Seed   Million    Seed   Million    Seed   Million
       items/s           items/s           items/s           items/s
=====  =========  =====  =========  =====  =========  =====  =========
1      666.6      9      666.5      17     666.6      25     666.5
2      666.5      10     666.6      18     666.6      26     666.5
3      666.5      11     666.4      19     666.6      27     666.4
4      666.1      12     666.5      20     666.6      28     666.6
5      666.6      13     666.6      21     666.6      29     666.6
6      666.6      14     666.6      22     666.5      30     666.6
7      666.6      15     **664.3**  23     666.6      31     666.5
8      666.5      16     666.5      24     666.5      32     666.6
=====  =========  =====  =========  =====  =========  =====  =========

The least is 664.3, at seed 15, the only seed below 666.0. Its cause is not the queue: between
cycles 16,100 and 16,900 the four lanes vote into bank 4 together at about 0.67 votes a cycle,
against the 0.5 updates a cycle that a bank takes, and no slot rule or queue depth holds the lanes
through such a burst (run record *Vote queue slots*, section "Seed 15"). Seed 15 is outside the
seeds that the goal ``bench_lane_mevents_min_per_s`` reads, so the goal passes at 666.5, but the
design does not hold 666.0 on every seed.

Not run or not checked
----------------------

The first four items are of release 1.0's measurement. For release 1.1, seeds 1 to 32 were run
from reset, and the bench's coverage, mutant and gate-level checks ran in its whole sign-off.

* Seeds 2 to 9 were measured after a restart. From reset, seed 1 is the workload run, and seeds 2 to
  5 were run once outside sign-off with ``+test=workload +seed=N`` (666.5, 666.5, 664.1 and 666.6).
  No seed beyond 9 was run, so the least over all seeds may be lower than 663.3.
* The coverage, mutant and gate-level checks of sign-off were not run on the changed bench at any
  level. The throughput run simulates 235,000 cycles, against 28,000 for the pan run that it
  replaces, so those checks will take longer.
* The probe's counts were not compared with a waveform. They agree with the bench in the span of
  every seed and in seed 4's loss, as above. The probe was seen to fail with a missing simulator, an
  unknown test name and a run that prints no seed figures.
* The share of lane 0's credits held on its link was not measured.
* The seed sweep ran in the project's simulator only, not in the sign-off command's.
