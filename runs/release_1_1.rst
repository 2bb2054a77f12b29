Release 1.1
===========

Release 1.1 changes the vote path of release 1.0 (commit 2d0e9f9). Each vote queue of the histogram
keeps its two oldest votes in slots, and the crossbar takes slot 1 while the bank of slot 0 is busy
(the *Cartmel-OFE design specification*, sections on the vote path and throughput, and run record
*Vote queue slots*). The RTL is frozen at commit ff4bd1a. The lane, the router, the outline, the
port budgets, the constraints and the flow settings are those of release 1.0. Only the histogram
partition and the top were laid out again.

Each attempt cloned main into a new folder, linked ``build/`` to a new and empty folder, and ran with
an empty ``HOME``::

    make ci
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Both used the default thread counts (8 for the layout stages, 4 for the own checks).

First attempt, commit eb4dd5f
-----------------------------

The attempt started at 14:52 UTC. ``make ci`` passed in 14 minutes and ``make signoff
SIGNOFF_FLAGS=--release`` in 72 minutes, with exit status 0, while other jobs (equivalence proofs and
simulations) shared the machine, at a load of up to about 40 on 15 cores. The verdict lines::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 31 passed; not applicable: frozen, antenna, rebuilt
    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)
    OWN_CHECKS PASS

``make handoff`` then passed in 44 s. The clone had no changed file after the run, so the picture
``doc/layout.png`` that it drew equals the committed one.

Second attempt, commit c7ed73c: release 1.1
--------------------------------------------

Commit c7ed73c adds to eb4dd5f the tests of the mutant survivors (the lane's idle testbench, the
idle checks and ``silent`` run of the histogram's testbench, and six planted faults that they catch),
the mutant proof job, and records. The RTL, constraints and flow settings are unchanged. The attempt
started at 16:27 UTC from a new clone and a new empty build folder. ``make ci`` passed in 19 minutes,
``make signoff SIGNOFF_FLAGS=--release`` in 46 minutes (16:46 to 17:32 UTC) with exit status 0, and
``make handoff`` in 40 s after it. The verdict lines::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 31 passed; not applicable: frozen, antenna, rebuilt
    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)
    OWN_CHECKS PASS

Release 1.1 is declared on this run. Its faults check caught 5 of 5 planted faults in the lane, 29 of
29 in the histogram and 17 of 17 at the top, the six new ones among them. Every figure in the three
reports equals that of the first attempt, and the final DEF and netlist of every level have the same
SHA-256 as there (table below). The clone had no changed file after the run. The checks below are
those of the first attempt, which the second repeated with the same results.

Checks
~~~~~~

Times are those that the sign-off command printed in the first attempt for its longest groups, which
run side by side.

==============  ================================================  ==================================
Level           Slowest groups                                    Faults check
==============  ================================================  ==================================
ofe_lane        mutants 902 s, gatesim 793 s, ir 599 s            4 of 4 items, 134 s
ofe_hist        ir 766 s, mutants 724 s, gatesim 649 s            25 of 25 items, 301 s
cartmel_ofe     drc 1,567 s, mutants 1,362 s, ir 932 s            16 of 16 items, 263 s
==============  ================================================  ==================================

DRC ran on the windows that the command drew: 36 of 143 in the lane, 44 of 220 in the histogram and
198 of 988 at the top. The mutant check caught 29 of 30 and 18 of 20 control mutants in the lane, 26
of 30 and 19 of 20 in the histogram, and 29 of 30 and 20 of 20 at the top. Its survivors are lane 30,
92 and 94, histogram 5, 15, 23, 29 and 96, and top 5. Six of them are now caught by the partitions'
own testbenches and planted as faults, and three have no proof (run record *Coverage and mutants of
the block testbench*, section "Surviving mutants of release 1.1").

``make own-checks`` printed:

=======================  ==========================================================================
Check                    Result
=======================  ==========================================================================
``reset-sim``            PASS
``slvt-share``           PASS, lane 7.5 %, histogram 4.1 %, top 8.1 %, block 6.9 %
``clock-report``         PASS, worst insertion 400.3 ps and worst link skew 33.2 ps at SS
``flat-timing``          PASS, func setup +5.6 ps at SS, hold +9.2 ps at FF
``ir-split``             PASS, top 1.56 %, lane 0.43 %, histogram 0.33 %; 1.99 % summed
``column-density``       PASS, logic columns 60.3 % and 60.9 % placed
``floorplan-final``      PASS, lane 53.0 %, histogram 52.4 %, channels 5.39 to 5.44 um
``vote-path``            PASS on the RTL and the final netlists, 10 runs each, 609,589 votes
                         judged in each
=======================  ==========================================================================

``make scan-sim`` flushed the lane's chain of 5,467 flops, the histogram's of 3,077 and 3,078, and
the block's eight chains of 5,467 (four), 3,077, 3,078, 4,083 and 62 flops in both clock phases,
with no mismatch.

Figures against the runs table and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that the run printed equals its row of runs/signoff.csv, which the whole sign-off of
commit ee2a560 wrote (run record *Whole sign-off of the slotted vote queues*), and the record check
passed at every level.

==============  ==============  ==============  ============  ==========  ============  ============
Level           Setup (ps)      Hold (ps)       Power (mW)    Cells       Die (um2)     Least of
                                                                                        seeds 2-9
==============  ==============  ==============  ============  ==========  ============  ============
ofe_lane        +33.6           +8.9            33.05         23,221      13,465        666.5
ofe_hist        +38.0           +10.6           54.46         24,533      19,837        666.5
cartmel_ofe     +36.1           +9.0            195.23        15,534      95,733        666.5
==============  ==============  ==============  ============  ==========  ============  ============

Against release 1.0, the histogram's setup slack fell from +78.7 ps and its hold slack from +12.4 ps,
and it has 506 more synthesized cells. The top's setup slack fell from +66.2 ps and its hold slack
from +9.4 ps, flat timing's setup slack from +12.5 ps, and the least of seeds 2 to 9 rose from 663.3.
The lane's figures, final DEF and netlist are those of release 1.0 (the same SHA-256). The workload
run reads 666.6 at every level, and the top's ``die_aspect`` is 5.9957.

==============  ==================================================================================
File            SHA-256, first attempt
==============  ==================================================================================
ofe_lane        DEF 1a8f73a156dcd9b3abf6cc0dab285c2016aa4ee713025006bd67f07d5ab4a776
                netlist 775a9c15281703305f98bb035737f1b9807a4a4467574c4e64a3b1cc4e5a468c
ofe_hist        DEF abb48d8530ba7c18b212d83eba0af80184f07972c52f6bd12bec173b4725cf88
                netlist 28744a1e28d8c8e0d4c473ae0283252baba554765e5a537143e850bca794116f
cartmel_ofe     DEF 124c0d5d45b207067d96e9143ff90d84e02a37d0493df7b9a02b0154f2f8f772
                netlist c12eb0d29fadbcf8552c77d459219f6741c962751c713a32f12607cdafa174fc
==============  ==================================================================================

The files are ``9_eco.def`` and ``9_eco.v`` of each level.

Throughput on every seed
~~~~~~~~~~~~~~~~~~~~~~~~

The goal ``bench_lane_mevents_min_per_s`` reads seeds 2 to 9 of the throughput run and passed at
666.5. The workload run from reset on seeds 1 to 32 (``make seed-sweep``, run record *Throughput on
several seeds*, section "Release 1.1") reads 666.0 or more on every seed but seed 15, which reads
664.3. There the four lanes vote into bank 4 together at about 0.67 votes a cycle, against the 0.5
updates a cycle that a bank takes. A merge of a lane's own votes in the receiver holds every seed
(least 666.4), but its histogram needs 55.5 % utilization and misses setup by 61.6 ps, so it does not
fit the frozen outline (run record *Vote queue slots*). The design therefore does not hold 666.0 on
every seed.

Port budgets
~~~~~~~~~~~~

``make budget-slack`` reads the tables of ``make handoff`` and gives the per-port slack of this
layout against the frozen budgets, in the rebudget table's format (runs/rebudget/release_1_1/).
The budgets hold on the partitions' side. Each partition keeps slack at every port against its
frozen budgets, and flat timing has slack through every partition pin::

    budget slack: ofe_lane: flat setup +143.3 ps (vote_data[2])
    budget slack: ofe_lane: inside setup +136.9 ps (vote_data[16])
    budget slack: ofe_lane: inside hold +9.8 ps (cfg_speed_shift[2])
    BUDGET_SLACK PASS ofe_lane: 102 ports, the partition and flat timing with slack at every one
    budget slack: ofe_hist: flat setup +205.6 ps (rst_n)
    budget slack: ofe_hist: inside setup +233.4 ps (out_valid)
    budget slack: ofe_hist: inside hold +22.7 ps (vote2_data[7])
    BUDGET_SLACK PASS ofe_hist: 209 ports, the partition and flat timing with slack at every one

The top's side does not. Its delay to or from a partition pin, read as flat slack less the
partition's own, is over the budget in 27 port checks of the lane (worst -167.5 ps, setup of
``cfg_stale_age[8]``) and 86 of the histogram (worst -255.2 ps, setup of ``vote1_credit``, and -117.8
ps of hold at ``vote0_data[7]``). The same reading of the tables of release 1.0's layout, committed
in runs/rebudget/after/, gives 29 and 74 such checks (worst -143.9 and -187.2 ps), so the budgets
were already exceeded on the top's side there. The budgets were fixed from the layout before the
lane was sized again, and the top was laid out again since. Flat timing, which times these paths
whole, passes, so the block meets timing. The budgets are not a safe contract for the top's side, and
they are not rebudgeted a second time.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote every view that the integration notes list, and
``build/handoff/MANIFEST.txt``. The block's views, read back at SS and FF::

    block views: worst locked setup slack 76.4 ps at ev_valid
    block views: worst locked hold slack 41.9 ps at reg_wdata[1]
    BLOCK_VIEWS PASS cartmel_ofe SS
    block views: worst locked setup slack 274.0 ps at ev_ready
    block views: worst locked hold slack 13.5 ps at reg_wdata[1]
    BLOCK_VIEWS PASS cartmel_ofe FF

Not run or not met
~~~~~~~~~~~~~~~~~~

* Throughput of 666.0 on every seed: seed 15 reads 664.3, as above.
* Three mutant survivors (lane 30 and 92, histogram 96) change no port by reading the RTL, and the
  equivalence checker gave no answer for any of them. ``make mutant-proofs`` fails.
* The histogram's final utilization is 52.4 %, within the floorplan check's point above 52 % but
  over the 52 % of the plan's floorplan.
* No second DRC draw (``--seed``) on this layout. The windows outside the drawn samples are not
  judged.
* The partitions' own testbenches (``make hist-vote-bench`` and ``make lane-idle-bench``) run outside
  the sign-off command, which runs them only on the planted faults.
* The wrap of the 32-bit counters is not simulated.
* Figures that involve the SRAMs' timing or power rest on their typical-only view and are estimates.
