Vote queue slots
================

Release 1.0's vote queues offered only their head to the crossbar. The
throughput run read 663.3 million lane items a second at seed 4 (run record
*Throughput on several seeds*), because lane 0's head waited for banks 6 and
7 while its next votes went to bank 5, its credits ran out and admission was
held. Release 1.1 lets the crossbar take either of a queue's two oldest
entries (section "Vote path" of the *Cartmel-OFE design specification*).
This record gives the data behind that choice.

Candidates
----------

``make stall-probe`` on release 1.0 showed that no head waited more than 9
cycles and that lane 0's queue never filled. Its credits ran out while its
head waited on a busy bank (16 of 26 cycles on bank 7 at seed 4) and its
other votes stood behind it. Three changes were weighed:

* More credits for lane 0, whose three-stage link holds the most of them.
  This needs a deeper queue for that lane and leaves the head's wait as it
  is. The credit counter of the lane is common to all four instances.
* Per-bank queues in each receiver. Every entry could be offered, but that
  needs a 16-way choice per lane in the grant loop, whose path already sets
  the histogram's clock.
* Offering a few of the oldest entries, in order, with the oldest asking
  whenever its bank is ready. The window end, the merge of one word and the
  credit return stay as they were, and the 9-cycle wait of the oldest vote
  still holds.

The third was built with the number of slots as a parameter and simulated
with the locked testbench.

Seeds from reset
----------------

The workload run from reset on seeds 1 to 32, in the project's simulator,
with release 1.0's RTL, three slots and two slots. Every run passed. Seeds
not listed read 666.0 or more in all three designs and differ by at most
0.1 between them.

=====  =========  ============  ==========
Seed   Head only  Three slots   Two slots
=====  =========  ============  ==========
4      664.1      666.5         666.1
13     665.6      666.6         666.6
14     665.4      666.6         666.6
15     663.8      664.2         664.3
16     666.4      666.5         666.5
20     666.3      666.6         666.6
27     666.0      666.4         666.4
=====  =========  ============  ==========

The throughput run (seeds 2 to 9 after restarts) gives a least of 666.5 with
either number of slots, against 663.3 for the head-only queue. The full
table of the release RTL is written by ``make seed-sweep``
(``runs/throughput_sweep.txt``).

Seed 15
-------

Seed 15 misses 666.0 with any number of slots. A trace of the votes entering
the histogram between cycles 15,000 and 18,500 shows bank 4 taking 42 to 55
votes in every 100 cycles from cycle 16,100 to 16,900, and bank 3 40 to 47,
against the 50 that a bank takes. The four lanes were voting into bank 4
together, about 0.67 votes a cycle, so every queue fills whatever its
discipline. To confirm this, the RTL was simulated with more slots and a
deeper queue (outside the design): seed 15 read 664.7 with five slots, 665.2
with eight, and 665.4 and 665.7 with eight slots and queues of 20 and 24
entries. None reached 666.0. The remedy is to merge a lane's own votes to one word
in one update, which needs a wider increment in every bank (section
"Merging a lane's own votes").

Merging a lane's own votes
--------------------------

A lane's votes for one word come from different event items, three or more
entries apart in its queue, so a merge of slot 0 with slot 1 almost never
applies (3 pairs in 66,174 pops at seed 15, which still read 664.3). The
merge was therefore made in the receiver. A vote that arrives for the word
and speed of the vote in slot 0 adds its weight to slot 0 and takes no queue
entry. Slots carry a 3-bit weight, and the bank increment grows from 4 to 5
bits. No merge is made while a WINDOW word is queued, and each merged vote
returns one credit, delayed by a cycle where it meets the credit of a pop.
The RTL is kept as ``runs/vote_merge/receiver_merge.patch`` (against commit
eb4dd5f) and is not part of the design.

It holds every seed. The workload run from reset reads 666.4 or more on
seeds 1 to 32 (``make seed-sweep``), seed 15 reads 666.6, and the throughput
run's least of seeds 2 to 9 is 666.5. The 12 runs of the locked testbench,
``make vote-path-rtl`` and ``make reset-sim`` pass. ``make hist-vote-bench``
fails its credit timing check in the six runs that merge, because its model
expects a credit only with a pop. That model was not changed.

It does not fit the frozen outline:

========================  ==========  ===============
Histogram                 Two slots   Receiver merge
========================  ==========  ===============
Synthesized cells         24,541      26,124
Synthesized area (um2)    14,529.8    14,756.2
Final cell area (um2)     4,503.2     4,771.8
Final utilization         52.4 %      55.5 %
Setup slack, layout (ps)  23.9        -61.6
========================  ==========  ===============

Most of the growth is in the banks, whose wider increment takes each
``hist_bank`` from 1,884 to 2,041 cells. Merging into either slot or into
any queued entry was larger still (26,398 and 31,417 synthesized cells). A
2-bit weight keeps the banks as they are but cannot merge two merged votes,
and seed 15 then reads 664.7. The layout's worst path is in the drain, after
a congested global route. No merge design that was tried fits within one
point of the 52 % utilization, so release 1.1 keeps two slots and the miss
at seed 15. The figures come from the patch applied to commit eb4dd5f in a
build of its own, with ``make seed-sweep``, the bench runs of the locked
testbench, ``make build/flow/ofe_hist/6_final.gds THREADS=4`` and ``make
floorplan-check FLOORPLAN_LEVELS=ofe_hist``.

Area and timing
---------------

========================  ===========  ============  ==========
Histogram                 Head only    Three slots   Two slots
========================  ===========  ============  ==========
Synthesized cells         24,035       24,830        24,541
Synthesized area (um2)    14,496.6     14,562.7      14,529.8
Final cell area (um2)     4,452.2      4,596.2       4,503.2
Final utilization         51.8 %       53.4 %        52.4 %
Setup slack, layout (ps)  67.1         26.3          23.9
========================  ===========  ============  ==========

Three slots failed the floorplan check, whose limit is one point above 52 %,
and the outline is frozen. Two slots fit and give the same figures on every
seed but seed 4, where they read 666.1 against 666.5 from reset and the same
666.5 after a restart. Release 1.1 therefore has two slots. The worst setup
path of the layout is the counter update of a bank, as in release 1.0. The
slot choice's worst path has 30.0 ps of slack in the layout's own report.

Commands
--------

The seeds were run with the workload run of the locked testbench and
``+seed=N``, in the project's simulator. The layout figures come from
``make layout`` in a build of its own for each design, and the utilization
from ``make floorplan-check FLOORPLAN_LEVELS=ofe_hist``.

Not run or not checked
----------------------

* The three-slot layout and the trial designs with more slots or deeper
  queues were not taken further than the figures above.
* The receiver merge was laid out in two of its four variants, and neither closed timing. Its
  histogram testbench model, sign-off, gate-level, fault and mutant runs were not run.
