Release 1.2
===========

Release 1.2 is a hand-off release on the RTL of release 1.1 (frozen at commit ff4bd1a). No target
moves. Its commit is bdbc2aa.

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

Release run
-----------

The run cloned main at commit bdbc2aa into a new folder, linked ``build/`` to a new and empty folder,
and ran with an empty ``HOME``::

    sh .ci/run                         # make ci
    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make views-vs-flat

A first attempt from commit 39b1cb1 stopped in ``make ci``: the rule of the budget views' latency
still named the constraint file that the view writer had renamed, which only an older build held.
Commit bdbc2aa names the new file, and the budget views came out byte for byte as before.

``make ci`` passed in 17 minutes 51 s (04:02 to 04:20 UTC). ``make signoff SIGNOFF_FLAGS=--release``
then built every level and ran the sign-off command at each::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL ofe_hist (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The histogram's faults check copies the project once for each of its 31 faults, and the machine's
disk filled (``[Errno 28] No space left on device`` while copying ``6_final.gds``; 1 of 31 items
passed). The top's run that followed failed its ``levels`` check on that verdict. The run was stopped,
old build folders of earlier releases and trial runs were deleted (86 GB free), and the histogram and
the top were run again in the same clone and build, with nothing rebuilt::

    signoff run signoff/ofe_hist.toml --release
    signoff run signoff/cartmel_ofe.toml --release

Both passed, in 29 minutes 30 s together (05:05 to 05:34 UTC)::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 31 passed; not applicable: frozen, antenna, rebuilt

(the lane's line is that of the first run). The faults checks caught 8 of 8 planted faults in the
lane, 31 of 31 in the histogram and 24 of 24 at the top. DRC ran on the drawn windows (36 of 143,
44 of 220 and 198 of 988) with no marker, and the mutant checks passed with the survivors of release
1.1 (lane 30 and 92, histogram 5, 15, 23, 29 and 96, top 5), each answered as in that release. The
record check passed at every level: every figure equals its row of runs/signoff.csv.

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
``make own-checks`` passed (05:34 to 05:38 UTC)::

    FLAT_TIMING PASS
    BUDGET_SLACK PASS ofe_lane: 102 ports, both sides of every budget hold
    BUDGET_SLACK PASS ofe_hist: 209 ports, both sides of every budget hold but for 7 listed misses
    BUDGET_SLACK PASS ofe_hist shift: 209 ports, both sides of every budget hold
    BUDGET_SLACK PASS ofe_hist capture: 209 ports, both sides of every budget hold
    COUNTER_BENCH PASS 2 runs
    ROUTER_BENCH PASS 5 runs
    REG_PORT_BENCH PASS 1 runs
    OWN_CHECKS PASS

(the lane's shift and capture lines pass too). Flat timing reads setup +1.7 ps at SS and hold +9.8
ps at FF in the functional mode; the clock report gives a worst insertion of 448.2 ps and a link skew
of 57.0 ps at SS; the IR split 1.99 % summed on the worst rail; the SLVT share 7.3 % over the block.

``make handoff`` passed (2 minutes 20 s), with ``BLOCK_VIEWS PASS`` at SS and FF (worst locked setup
+6.8 ps at ``hist_valid`` and hold +31.9 ps at SS, +218.7 and +9.7 ps at FF) and::

    HANDOFF_SDC_CHECK PASS 27 level, mode and corner sets within 1.0 ps

(worst difference 0.000 ps over 11,106 rows). ``make views-vs-flat`` of commit bdbc2aa then failed,
``VIEWS_VS_FLAT FAIL func: 578 findings`` and the same in shift, up to 18.4 ps at the inputs and
-21.9 ps at the outputs: its flat timing resolved the budget reference among every register of the
flat netlist, the partitions' included, while the views count from the top's own register. Commit
fe5c445 makes the comparison's flat timing read the hand-off constraints of each corner, which name
the views' register. Its two changed files were copied into the clone, and on the same build::

    VIEWS_VS_FLAT PASS func SS TT FF, tolerance 5.0 ps
    VIEWS_VS_FLAT PASS shift SS TT FF, tolerance 5.0 ps

with at most 1.9 ps more slack through the view (``ev_data[36]`` hold, every corner).

Every level's final DEF and netlist equal those of the whole sign-off that wrote runs/signoff.csv
(same SHA-256), and the partitions' final DEFs equal those of release 1.1.

What was not run
----------------

* No capture pattern was simulated; the capture mode is judged by timing only.
* DRC ran on the release's drawn windows; the seed 11 draw was run on the layout of release 1.1,
  whose partitions this release keeps, and not on the new top.
* The sequential proofs (``make seq-proofs``, about 40 minutes) were not repeated in the release
  run; they run on the RTL, which is unchanged.
* ``make seed-sweep`` and ``make stall-probe`` were not repeated; the RTL is that of release 1.1.
* The lane's sign-off was not run again after the disk filled; its run had passed before.
* Apart from the two files of commit fe5c445 copied in for the last comparison, the clone had no
  changed file after the run.
