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
* Eight gradients with |U| above 2^18 and |V| / |U| within 0.1% of each side of every sector bound, so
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
