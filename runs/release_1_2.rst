Release 1.2
===========

Release 1.2 is a hand-off release on the RTL of release 1.1 (frozen at commit ff4bd1a). No target
moves. Its commit is e9903f1. A first release run of commit bdbc2aa, on the same layout, is kept
below; commit e9903f1 adds the tests for the last two survivors of the second review draw and was
released again with the sign-off command of version 1.6d.

What changed from release 1.1
-----------------------------

* **Both sides of the port budgets.** The top's layout reads budget views of its partitions, so that
  it closes on its own side of every frozen budget (``scripts/budget_view.py``,
  ``flow/budget_latency.tcl``), and its post-route stage repairs setup where it misses. The
  partitions' layouts are those of release 1.1; only the top was laid out again. ``make
  budget-check`` joins ``make own-checks`` and fails on any negative side, in every mode, that
  ``signoff/pending`` does not list with its figure (run record *Both sides of the port budgets*).
* **M9 supply pins.** ``flow/pdn_top.tcl`` ends the M9 straps and their pins at the die's north and
  south edges, 9 nm inside where they ended before.
* **Capture mode.** ``constraints/<level>.capture.sdc`` and a third ``[[mode]]`` in each sign-off
  configuration; the partitions' shift and capture budgets derived from flat timing of this layout
  by the rebudget rule (run records *Capture mode and the test mode budgets* and *Port rebudget*).
* **Hand-off constraints and views.** Constraints per level, mode and corner with each budget's
  reference register written out, read back by ``make handoff-sdc-check``; views with a budget
  reference, a shift-mode view and the arcs of a reset's assertion; ``make views-vs-flat`` (run record
  *Hand-off views*).
* **Verification.** A second review draw (``--seed 11``) and the tests and proofs for its survivors
  (run record *Second review draw*); unit testbenches for the counters at their limits, the router and
  the register port, in ``make own-checks`` (run record *Verification*, "Counters at their limits").
  The register port testbench applies port resets shorter than a ``reg_clk`` cycle, and ``make
  lane-trace-bench`` compares the lane's outputs cycle by cycle with records of the frozen RTL; they
  catch the top's survivors 108 and 31, which are planted as faults of the top.

Release run
-----------

The run cloned main at commit e9903f1 into a new folder, linked ``build/`` to a new and empty folder,
and ran with an empty ``HOME``::

    sh .ci/run                         # make ci
    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make views-vs-flat
    make handoff-sdc-check

``sh .ci/run`` passed in 19 minutes 3 s (06:18 to 06:37 UTC). ``make signoff SIGNOFF_FLAGS=--release``
built every level, ran the sign-off command (``signoff 1.6d``) at each, then ``make scan-sim`` and
``make own-checks``, and passed in 66 minutes 14 s::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 31 passed; not applicable: frozen, antenna, rebuilt

Every level was signed off in the functional, shift and capture modes. The faults checks caught 8 of
8 planted faults in the lane, 31 of 31 in the histogram and 26 of 26 at the top, the two new ones
among them::

    mutant_cartmel_ofe_seed11_108: the command exited with 2 and printed 'check ack_fell_with_request failed'
    mutant_cartmel_ofe_seed11_31: the command exited with 2 and printed 'outputs differ from the record'

DRC ran on the drawn windows (36 of 143, 44 of 220 and 198 of 988) with no judged marker, and the
mutant checks passed with the survivors of release 1.1 (lane 30 and 92, histogram 5, 15, 23, 29 and
96, top 5), each answered as in that release. The record check passed at every level: every figure
equals its row of runs/signoff.csv.

==============  ==========  ==========  ===========  ===========  =============  ==================
Level           Setup (ps)  Hold (ps)   Power (mW)   Synth cells  Timed ends     Modes
==============  ==========  ==========  ===========  ===========  =============  ==================
ofe_lane        +33.6       +8.9        33.05        23,221       34,524         func, shift, capture
ofe_hist        +38.0       +10.6       54.46        24,533       40,656         func, shift, capture
cartmel_ofe     +14.8       +9.3        195.44       15,434       26,693         func, shift, capture
==============  ==========  ==========  ===========  ===========  =============  ==================

Against release 1.1 the partitions' figures are the same but for the capture mode's endpoints and
exceptions. The top's setup slack fell from +36.1 ps, its hold rose from +9.0 ps, and its cell area
grew from 3,007 to 3,080 um2, since its layout now closes on its own share of the port budgets.

``make scan-sim`` flushed every chain of every level (the block's eight in both clock phases), and
``make own-checks`` passed::

    FLAT_TIMING PASS
    BUDGET_SLACK PASS ofe_lane: 102 ports, both sides of every budget hold
    BUDGET_SLACK PASS ofe_hist: 209 ports, both sides of every budget hold but for 7 listed misses
    BUDGET_SLACK PASS ofe_hist shift: 209 ports, both sides of every budget hold
    BUDGET_SLACK PASS ofe_hist capture: 209 ports, both sides of every budget hold
    VOTE_PATH_CHECK PASS RTL, 10 runs
    VOTE_PATH_CHECK PASS 9_eco netlists, 10 runs
    COUNTER_BENCH PASS 2 runs
    ROUTER_BENCH PASS 5 runs
    REG_PORT_BENCH PASS 2 runs
    LANE_TRACE_BENCH PASS 8 runs
    OWN_CHECKS PASS

(the lane's shift and capture lines pass too). Flat timing reads setup +1.7 ps at SS and hold +9.8
ps at FF in the functional mode; the clock report gives a worst insertion of 448.2 ps and a link skew
of 57.0 ps at SS (``u_lane2``); the IR split 1.99 % summed on the worst rail; the SLVT share 7.3 %
over the block.

``make handoff`` passed (4 minutes 36 s), with ``BLOCK_VIEWS PASS`` at SS and FF (worst locked setup
+6.8 ps at ``hist_valid`` and hold +31.9 ps at SS, +218.7 and +9.7 ps at FF) and::

    HANDOFF_SDC_CHECK PASS 27 level, mode and corner sets within 1.0 ps

(worst difference 0.000 ps over 11,106 rows; ``make handoff-sdc-check`` alone gave the same).
``make views-vs-flat`` passed::

    VIEWS_VS_FLAT PASS func SS TT FF, tolerance 5.0 ps
    VIEWS_VS_FLAT PASS shift SS TT FF, tolerance 5.0 ps

with 292 ports compared at each corner and at most 1.9 ps more slack through the view (``ev_data[36]``
hold at FF).

The clone had no changed file after the run. Every level's final DEF and netlist equal those of the
build in which the changes since bdbc2aa were made, and the partitions' equal those of release 1.1:

==============  ==================================================================================
File            SHA-256
==============  ==================================================================================
ofe_lane        DEF 1a8f73a156dcd9b3abf6cc0dab285c2016aa4ee713025006bd67f07d5ab4a776
                netlist 775a9c15281703305f98bb035737f1b9807a4a4467574c4e64a3b1cc4e5a468c
ofe_hist        DEF abb48d8530ba7c18b212d83eba0af80184f07972c52f6bd12bec173b4725cf88
                netlist 28744a1e28d8c8e0d4c473ae0283252baba554765e5a537143e850bca794116f
cartmel_ofe     DEF c34e3cdd6fcc5c453afb67055dd458e765cd0f610255de2a466647cf302a4386
                netlist 5c79604bee2783ed98d76cf594c3f1ec5064b55518bc24b842e0c1dfea19696a
==============  ==================================================================================

The files are ``9_eco.def`` and ``9_eco.v`` of each level.

First release run, commit bdbc2aa
---------------------------------

A first release run cloned commit bdbc2aa the same way. ``make ci`` passed in 17 minutes 51 s. The
histogram's faults check filled the machine's disk, since it copies the project once for each of its
31 faults (``[Errno 28] No space left on device``), and the top's ``levels`` check failed on that
verdict; after old build folders were deleted, the histogram and the top were run again in the same
clone and build and passed, so that every level gave SIGNOFF PASS (the top's faults check then held 24
faults). The figures were those above. ``make views-vs-flat`` of that commit failed (``VIEWS_VS_FLAT
FAIL func: 578 findings``, up to 18.4 ps), because its flat timing resolved the budget reference
among every register of the flat netlist; commit fe5c445 makes it read the hand-off constraints,
which name the views' register, and it passed on the same build with at most 1.9 ps. An earlier
attempt from commit 39b1cb1 had stopped in ``make ci`` on a renamed constraint file.

What was not run
----------------

* No capture pattern was simulated; the capture mode is judged by timing only.
* DRC ran on the release's drawn windows; the seed 11 DRC draw of the new top ran once, before
  this run, on the same layout (run record *Second review draw*).
* The sequential proofs (``make seq-proofs``, about 40 minutes) were not repeated in the release
  run; they run on the RTL, which is unchanged.
* ``make seed-sweep`` and ``make stall-probe`` were not repeated; the RTL is that of release 1.1.
* The sign-off command's mutant check of seed 11 was not run again after the new tests, since it
  reads the locked block testbench alone; its count at the top stays 25 of 30.
* The commits after e9903f1 (to c91cd57) change run records, the README, the integration notes and the
  text of ``signoff/pending`` rows only. They were not released again; a fresh-clone ``sh .ci/run`` of
  commit c91cd57 with an empty ``HOME`` passed in 15 minutes 44 s, and ``make budget-check`` passed on
  the main build with the rows' new text.
