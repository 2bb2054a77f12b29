Port rebudget
=============

The partition ports were rebudgeted once from flat timing, as the *Cartmel-OFE design specification*
asks in section "Port budgets". Until then every functional port of ``ofe_lane`` and ``ofe_hist``
carried the plan's starting budget: 400 ps of outside delay for setup and 0 ps for hold.

Input
-----

``make rebudget-inputs`` ran flat timing (``make flat-timing``) and each partition alone under its own
constraints (``make partition-port-slack``, one corner a session) on the layout that ``make layout``
built from commit 0e38ae0, the layout of the whole sign-off that passed at every level
(runs/signoff_pass.rst). Its tables stand in runs/rebudget/: ``flat_port_slack_func.tsv`` and
``flat_port_slack_shift.tsv`` (worst slack through every partition pin of every instance, SS and FF)
and ``ofe_lane_SS.tsv`` and so on (each partition's worst slack through each of its ports). The
least per-port slack before the rebudget was::

    flat, through a lane pin:       setup +167.9 ps (u_lane0/vote_credit, SS), hold +41.9 ps (u_lane3/idle, FF)
    flat, through a histogram pin:  setup +282.4 ps (u_hist/rst_n, SS), hold +48.4 ps (u_hist/out_data[43], FF)
    ofe_lane alone, 400 ps budgets: setup +347.6 ps (vote_data[14], SS), hold +12.0 ps (cfg_min_neighbours[4], FF)
    ofe_hist alone, 400 ps budgets: setup +156.4 ps (out_data[103], SS), hold +11.6 ps (vote3_data[6], FF)

Rule
----

``scripts/rebudget.py`` takes, for each port, the outside delay that the starting budget leaves once
the flat slack and the partition's own slack are compared, at the corner with the least flat slack and
over every instance (four for a lane port). The outside delays ranged from about 80 ps (the
histogram's output word, registered in ``hist_out`` beside it) to 650 ps (``vote_credit`` into
``u_lane0``, which crosses the strip).

=========================  ===============================  ==========================================
Attempt                    Budget                           Result (flow's own figures after the
                                                            post-route stage, ps)
=========================  ===============================  ==========================================
1, commit 89086ba          outside delay plus half the      lane +41.2, histogram -13.7, top +31.0;
                           worst flat slack                 flat timing -13.6 (func, SS)
2, commit d73a9a3          outside delay plus 50 ps         lane +16.8, histogram +67.1, top +33.0;
                           (setup) or minus 20 ps (hold),   flat timing +16.8 setup (SS), +6.2 hold
                           or half the slack where less     (FF)
=========================  ===============================  ==========================================

The even split of attempt 1 gave the histogram's output word budgets of up to 694 ps, so under 300
ps inside, and the placement drew the drain's buffer registers toward the east edge. The drain's
bank-select path (``u_drain.issued_bank_q[4]`` to ``u_drain.buffer_data_q[0][42]``) then carried two
wires of 60 to 70 ps and missed by 13.7 ps, which the post-route repair could not mend. Attempt 2
gives the outside a fixed margin and the partition the rest. Its budgets range from 194 to 699 ps
(-max) and -30 to 62 ps (-min) at the lane, and 122 to 603 ps and -40 to 244 ps at the histogram. On
the layout measured, they leave each side at least 50 ps of setup and 16.9 ps of hold slack.

The lane's sign-off on the layout of attempt 2 then missed hold in the shift mode only (13.6 ps at
``in_data[21]``, 6.8 ps of removal at ``rst_n``): the shift constraints still took 0 ps of outside
hold delay, while the layout had been built and repaired against the functional hold budgets of up to
62 ps. Flat timing reads the same hold slack through every partition pin in both modes, since the
paths and the clock are the same, so the shift constraints now take the functional hold budgets and
keep their 4 ns setup budgets (commit 94a06a1). That changed no layout input.

Where the budgets stand
-----------------------

``make rebudget-sdc`` writes each port's budget into a marked section of
``constraints/<partition>.func.sdc`` (and, until the test modes had budgets of their own, the hold
budgets into ``.shift.sdc``) from the committed tables, with a table of every port's figures in
runs/rebudget/<partition>_budgets.tsv. ``make
rebudget-check`` regenerates the sections in a scratch folder and fails on any difference; it runs
first in ``make ci``. It was seen to fail once with one budget edited by hand (``in_valid`` -max 600
for 638, attempt 1), and the script was seen to fail on a flat table with a negative slack at
``vote_credit`` and on an unparsed line. ``make rebudget-inputs`` refuses once the budgets stand.
The sign-off port entries in signoff/ofe_lane.toml and signoff/ofe_hist.toml hold each interface to
its loosest budget.

After
-----

The whole sign-off then ran at every level, the partitions first, with ``--record``, on the layout
that ``make layout`` built from commit d73a9a3 with the shift constraints of commit 94a06a1::

    SIGNOFF PASS ofe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ofe_hist: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cartmel_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============  ==========  =========  =========  ========  ==============
Level          Setup (ps)  Hold (ps)  Power      IR drop   Cells
                                      (mW)                 (synthesis)
=============  ==========  =========  =========  ========  ==============
ofe_lane       +25.6       +9.3       33.1       0.30%     23,221
ofe_hist       +78.7       +12.4      54.5       0.40%     24,027
cartmel_ofe    +46.9       +9.9       195.8      1.59%     15,286
=============  ==========  =========  =========  ========  ==============

Each partition thus closes against its frozen budgets in both modes at every corner, and flat timing
closes under the same constraints: ``make own-checks`` read func SS setup +16.8 ps and func FF hold
+6.2 ps (the worst paths lie inside the lane's timestamp map and are not port paths). ``make
scan-sim`` passed all eight chains. The lane's setup slack fell from +50.7 to +25.6 ps, on paths
inside the timestamp map, not at its ports.

The own floorplan check then failed on the lane: its final utilization is 50.7%, more than a point
from the 52% that the outline was sized for. The rebudget gave the lane's event and configuration
inputs budgets of about 200 ps, so that synthesis and repair used less cell area (4,082 um^2 with
taps against 4,129 before the rebudget, and 4,184 when the outline was sized). The histogram reads
51.8%.

Per-port slack after the rebudget, on the layout of attempt 2::

    flat, through a lane pin:       setup +104.9 ps (u_lane0/vote_data[1], SS), hold +29.3 ps (u_lane0/in_data[2], FF)
    flat, through a histogram pin:  setup +264.6 ps (u_hist/rst_n, SS), hold +41.0 ps (u_hist/vote2_data[0], FF)
    ofe_lane alone, new budgets:    setup +154.8 ps (vote_valid, SS), hold +11.7 ps (cfg_min_neighbours[3], FF)
    ofe_hist alone, new budgets:    setup +291.4 ps (out_valid, SS), hold +17.6 ps (out_data[20], FF)

The lane was then sized again (run record *Lane outline after the rebudget*), with the budgets left
as they stand. On that layout, of commit 9d28824, which the whole sign-off passed at every level, the
per-port slack is (``make handoff`` writes these tables with the ones before; the ones committed
here, in runs/rebudget/after/, are of this layout)::

    flat, through a lane pin:       setup +157.9 ps (u_lane0/vote_data[13], SS), hold +27.5 ps (u_lane0/in_data[39], FF)
    flat, through a histogram pin:  setup +278.1 ps (u_hist/rst_n, SS), hold +41.4 ps (u_hist/vote2_data[12], FF)
    ofe_lane alone, new budgets:    setup +136.9 ps (vote_data[16], SS), hold +9.8 ps (cfg_speed_shift[2], FF)
    ofe_hist alone, new budgets:    setup +291.4 ps (out_valid, SS), hold +17.6 ps (out_data[20], FF)

Shift and capture budgets
-------------------------

Until release 1.1 the partitions' shift constraints kept the 4 ns setup budgets of the starting split,
which were never derived, and copied the functional hold budgets. The capture mode came with the same
budgets. Both test modes were then rebudgeted once, by the rule above, from flat timing of the layout
that release 1.2 signs off, whose top is built against budget views (commit 4b75858, run record *Both
sides of the port budgets*; the partitions are those of release 1.1). A first derivation on release
1.1's layout (commit da2612d) was replaced before any release, since the new top changed the outside
delays: on the new top, 26 lane port checks of each test mode were over those budgets. The functional budgets stand as
they are, and ``make rebudget-check`` still regenerates them byte for byte.

``make rebudget-test-inputs`` ran flat timing in every mode and timed each partition alone under the
mode's starting budgets (4 ns for setup and 0 ps for hold, the constraints with the budget section cut
out). Its tables stand in runs/rebudget/shift/ and runs/rebudget/capture/ (``flat_port_slack.tsv``,
``<partition>_SS.tsv`` and ``<partition>_FF.tsv``), and the target refuses once a mode's folder exists.
``make rebudget-sdc`` writes the budget section of ``constraints/<partition>.shift.sdc`` and
``.capture.sdc`` from them, and the table ``<partition>_budgets.tsv`` beside them. The scan ports keep
4 ns, as they keep 400 ps in the functional mode.

The two modes give the same tables. On this layout flat timing's slack through every partition pin is
the functional slack plus 9,000 ps for setup (between 8,999.9 and 9,000.1 ps), since only the period
differs, and the same for hold, so the outside delays are those of the functional paths of this
layout. The budgets and the slack that they leave on the layout measured are (``make rebudget-sdc``):

=========  ==============  ============  ===========================  ===========================
Partition  -max (ps)       -min (ps)     Setup left, inside /         Hold left, inside /
                                         outside (ps)                 outside (ps)
=========  ==============  ============  ===========================  ===========================
ofe_lane   199 to 581      0 to 111      +9,224.1 / +50.0             +15.8 / +17.3
ofe_hist   152 to 630      -10 to 273    +9,198.4 / +50.0             +14.2 / +16.6
=========  ==============  ============  ===========================  ===========================

The partition's side keeps over 9 ns of setup, so the test modes no longer bind the partition ports
at all, and the outside's side holds its margin of 50 ps.

``make budget-slack`` now judges every mode. On this layout both sides have slack at every port in
shift and capture. In the functional mode the top's side misses its budget at seven histogram port
checks, which signoff/pending lists (run record *Both sides of the port budgets*). The sign-off port entries of both partitions take the loosest budget of each entry in each mode.
``make rebudget-check`` was seen to fail once with one capture budget edited by hand (``in_valid``
-max 600 for 526) and once with a line added to a shift budget table, and ``make
rebudget-test-inputs`` refuses once the tables stand.
