Both sides of the port budgets
==============================

Each partition port has a frozen budget (run record *Port rebudget*): the outside, which is the top's
wire and registers and the other partition's inside, may take the budget from the partition's mean
register clock arrival, and the partition the rest of the period. ``make budget-check`` reads both
sides at every port from flat timing and from each partition alone (SS and FF, every instance), and
fails on a negative side at any port that ``signoff/pending`` does not list with its figure.

Release 1.1
-----------

On the layout of release 1.1 (commit c7ed73c) both partitions held their side everywhere, but the
outside was over its budget at 113 port checks::

    budget slack: ofe_lane: outside setup -167.5 ps (cfg_stale_age[8])     27 checks over
    budget slack: ofe_hist: outside setup -255.2 ps (vote1_credit)         86 checks over
    budget slack: ofe_hist: outside hold -117.8 ps (vote0_data[7])

Flat timing of that layout, read path by path against the rebudget's layout, shows that the segment
that grew is the top's own, in every class:

* ``vote1_credit``: from the histogram's pin to the top's link register
  ``g_vote_link[1].g_stage[1].u_stage.credit_q``, placed at x = 355.8 um, 260 um from the pin and
  17 um from the link's other stage, through eight x2 and x3 repeaters (429 ps). The top's register
  was clocked 47 ps before the launching register.
* ``vote3_data[*]``: from the link register at x = 488 um to the histogram, five x2 repeaters (370 ps).
* ``cfg_stale_age[*]`` into ``u_lane3``: from the top's ``g_event_link[3].cfg_q`` through five x2
  repeaters (262 ps).
* ``vote0_data[*]`` hold: the last stage of link 0 sat close to the histogram, so the outside's
  shortest delay fell under the hold budget that the rebudget's longer wire had set.

The top's RTL had not changed. Its link registers sit anywhere on the line between a lane and the
histogram for the same wire length, so global placement leaves them where density puts them, and the
top's repair saw each path with the partitions' real timing arcs. Those arcs include the partitions'
spare slack, so a path that spent the other side's budget still met timing and nothing was repaired.

Fix
---

The top's layout now reads a budget view of each partition in place of its timing view. For each
port with a budget of its own (the scan ports keep the plan's starting budget and their real arcs),
``scripts/budget_view.py`` moves every setup and hold check of an input, and every clock-to-output
arc of an output, by one offset so that at the partition's reference slews and load it reads the
budget counted from the partition's mean register clock arrival. That arrival is measured on the
partition's layout in a session a corner (``flow/budget_latency.tcl``: 136.9 ps SS and 82.3 ps FF in
the lane, 164.0 and 99.0 ps in the histogram), and the view's clock tree tables are set to it, so that
the top's tree balances its registers against the partitions' means. Clock-to-output arcs are divided
by the 5% derates, which the top applies to them again. Sign-off, flat timing and the block's own
views still read the real views.

Read on release 1.1's top (with its own constraints, SS), the budget views gave the outside slack of
the budget check within 12 to 22 ps, on the pessimistic side (``vote1_credit`` -267.3 against -255.2,
``cfg_stale_age[8]`` into ``u_lane3`` -188.1 against -167.5, ``vote0_data[7]`` hold -126.8 against
-117.8).

The post-route stage (``flow/eco.tcl``) now also repairs setup where the extracted layout misses it,
and keeps the result only if setup and hold are no worse. It left the partitions unchanged.

Result
------

The top was rebuilt from synthesis with the partitions unchanged (commit 4b75858):

===========================  ==================  ==================
Figure                       Release 1.1         Commit 4b75858
===========================  ==================  ==================
Lane outside, setup          -167.5 ps           +15.5 ps
Lane outside, hold           +8.8 ps             +20.7 ps
Histogram outside, setup     -255.2 ps           -8.4 ps
Histogram outside, hold      -117.8 ps           -5.7 ps
Checks over budget           113                 7 (histogram)
Flat timing, func SS setup   +5.6 ps             +1.7 ps
Flat timing, func FF hold    +9.2 ps             +9.8 ps
Top, post-route (own views)  +15.1 / +8.7 ps     -23.9 / -16.1 ps
                                                 (budget views)
===========================  ==================  ==================

Detailed routing left no marker. Both partitions' sides hold at every port, as before.

The seven checks left are listed in ``signoff/pending`` with their figures (-0.3 to -8.4 ps) and
causes:

* ``out_data[5]``, ``[22]`` and ``[50]`` setup (budgets 164 to 174 ps). The word is registered in the
  top's ``u_hist_out`` beside the histogram's south edge. The top's register is clocked 75.7 ps before
  the launching register, and the path holds two hold cells (66.8 ps) for the top's own hold at FF, a
  47 ps AO332 mux and a 22.9 ps setup.
* ``vote1_data[9]``, ``[14]`` hold, ``[16]`` setup and ``vote3_data[8]`` hold. The budgets leave the
  outside a window of 201 to 236 ps between the hold bound at FF and the setup bound at SS. The top's
  tree clocks the link registers about 52 ps after the histogram's mean at SS and 25 ps before it at
  FF, because the short branch to the histogram's clock pin scales less between corners than the
  eight levels to the top's registers, so 77 ps of the window go to skew. A clock-to-output of 82 ps
  (SS) and 35 ps (FF) and the hold cells that the lower bound needs leave the setup side short.

A second attempt took 10 ps off every setup budget and added 5 ps to every hold budget in the views.
The post-route repair then made setup worse (-35.4 ps) and the stage stopped, so the margins were
taken out again. Holding the remaining checks then seemed to need the skew of the top's tree balanced
per corner at the histogram, or a second rebudget of these windows, which the frozen budgets do not
allow. A later reading of the same table (``build/checks/budget_slack/ofe_hist.tsv`` of the release
run of commit e9903f1) shows spare on the other side of each of the seven ports:

==================  ==================  ==================
Port, check         Missed side (ps)    Other side (ps)
==================  ==================  ==================
``out_data[50]``    setup -8.4          hold +61.2
``out_data[22]``    setup -0.3          hold +57.1
``out_data[5]``     setup -2.1          hold +50.9
``vote1_data[16]``  setup -2.5          hold +13.3
``vote1_data[14]``  hold -0.5           setup +48.7
``vote1_data[9]``   hold -2.6           setup +44.4
``vote3_data[8]``   hold -5.7           setup +71.0
==================  ==================  ==================

The window between the two budgets of each port therefore does not bind it alone. The top's
post-route repair works against the budget views, in which it ended with misses of its own (setup
-23.9 ps, hold -16.1 ps). Read in the repair's own session, the views give ``vote3_data[8]`` hold
-16.1 ps at FF with setup +48.1 ps at SS, ``vote1_data[16]`` setup -23.9 ps with hold +2.9 ps, and
``out_data[50]`` setup -0.8 ps: 10 to 21 ps more pessimistic than the check at the vote inputs and
7.6 ps less at ``out_data[50]``, so the repair sees other ports as the worst.

A third attempt, in a scratch copy of commit 3b82620 with the partitions unchanged, added a hold
repair to the post-route stage (``repair_timing -hold -hold_margin 0`` after the setup repair, the
stage run when hold misses too). The stage added 48 cells, resized 77 and rerouted 235 nets, and
ended at setup -33.4 ps and hold -8.4 ps in the budget views. ``make budget-check`` then held the
three hold misses and ``vote1_data[16]``'s old figure, but failed on four setup checks
(``vote1_data[6]`` -11.9 ps, ``vote1_data[16]`` -3.6, ``vote1_data[8]`` -3.1, ``out_data[18]`` -0.1
ps, with ``out_data[5]``, ``[22]`` and ``[50]`` as before), and flat timing failed at SS by 1.0 ps.
The hold buffers that the views ask for on the vote words take the setup side that the check
gives them. The attempt was not kept; a repair aimed at this check's own figures, with the
partitions' timing in the session, was not tried.

Checks
------

``make budget-check`` failed on release 1.1's tables (``BUDGET_SLACK FAIL ofe_hist: 85 port checks
without slack on a side of their budget``, and 27 in the lane; the 86th, ``out_data[50]`` at -1.0 ps,
counts there as a listed miss) and on the new layout before the seven
rows were listed (``BUDGET_SLACK FAIL ofe_hist: 7 port checks``). With the rows listed it passes and
prints each as a listed miss; a listed port that does worse than its figure fails.
