Release 1.0
===========

Release 1.0 is the first run of the whole flow from a fresh clone with the sign-off command's release
bars, under which nothing may stand open. Each attempt cloned main into a new folder, linked
``build/`` to a new and empty folder as DEVELOPERS.md describes, and ran with an empty ``HOME``::

    make ci
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` builds every level to GDS and then runs the sign-off at every level, partitions
first, then ``make scan-sim`` and ``make own-checks``. Both commands used the default thread counts
(8 for the layout stages, 4 for the own checks).

First attempt, commit e436590
-----------------------------

``make ci`` passed in 28 minutes, with a whole sign-off of the top from an earlier build running on
the same machine. ``make signoff`` took 76 minutes and gave::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL cartmel_ofe (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

``make scan-sim`` and ``make own-checks`` passed. Every other check of the top passed, the goals
and the 13 planted faults among them.

The outline goal ``die_aspect`` was added to the locked limits of the top after the last run with
``--record``, so runs/signoff.csv had no figure to compare it with. The miss was listed in
``signoff/pending`` (commit 59c415b). ``signoff run signoff/cartmel_ofe.toml --only
placement,goals --record`` on the same layout then wrote ``die_aspect`` = 5.99573, and the pending
row was removed (commit 4128b3d). The release was not declared on this attempt.

The layout that this attempt built from empty equals the one built before it in another folder from
commit c260e6d: the final DEF and netlist of every level are identical byte for byte, and
the GDS of every level has the same geometry by KLayout's layout comparison (the files differ in
their time stamps).

Second attempt, commit 4128b3d
------------------------------

The second attempt started at 00:16 UTC from a new clone and a new empty build folder. ``make ci``
passed in 29 minutes. The machine was shut down while ``make signoff`` ran, which ended the run and
removed its build folder, so this attempt has no sign-off result.

Third attempt, commit 2d0e9f9: release 1.0
------------------------------------------

Commit 2d0e9f9 adds to 4128b3d the vote path check at the partition pins (``make vote-path``, run by
``make own-checks``) and its two planted faults at the top. The attempt started at 01:19 UTC from a
new clone and a new empty build folder, with no other run on the machine. ``make ci`` passed in 28
minutes and ``make signoff SIGNOFF_FLAGS=--release`` in 90 minutes (01:48 to 03:19 UTC), with exit
status 0. The verdict lines::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 31 passed; not applicable: frozen, antenna, rebuilt
    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)
    OWN_CHECKS PASS

Release 1.0 is declared on this run.

Checks
~~~~~~

Times are those that the sign-off command printed for its longest groups, which run side by side.

==============  ================================================  ==================================
Level           Slowest groups                                    Faults check
==============  ================================================  ==================================
ofe_lane        mutants 1,113 s, gatesim 904 s, ir 852 s          4 of 4 caught, 170 s
ofe_hist        mutants 766 s, gatesim 739 s, drc 591 s           8 of 8 caught, 377 s
cartmel_ofe     drc 1,674 s, mutants 1,046 s, gatesim 796 s       15 of 15 caught, 453 s
==============  ================================================  ==================================

DRC ran on the windows that the command drew: 36 of 143 in the lane, 44 of 220 in the histogram and
198 of 988 at the top. The mutant survivors are those of the first attempt: lane 30, 92 and 94;
histogram 2, 5, 20, 26, 93 and 94; top 4.

``make scan-sim`` flushed each level's chains in its netlist: the lane's chain of 5,467 flops, the
histogram's of 3,077 and 3,078, and the block's eight chains of 5,467 (four), 3,077, 3,078, 4,083 and
62 flops in both clock phases, with no mismatch. ``make own-checks`` printed:

=======================  ==========================================================================
Check                    Result
=======================  ==========================================================================
``reset-sim``            PASS, 826 core and 162 register clock samples, none unknown
``slvt-share``           PASS, lane 7.5 %, histogram 3.5 %, top 4.9 %, block 6.4 %
``clock-report``         PASS, worst insertion 401.5 ps and worst link skew 32.0 ps at SS
``flat-timing``          PASS, func setup +12.5 ps at SS, hold +9.4 ps at FF
``ir-split``             PASS, top 1.56 %, lane 0.43 %, histogram 0.40 %; 1.99 % summed
``column-density``       PASS, logic columns 60.1 % and 60.7 % placed
``floorplan-final``      PASS, lane 53.0 %, histogram 51.8 %, channels 5.39 to 5.44 um
``vote-path``            PASS on the RTL and the final netlists, 10 runs each, 609,400 votes and
                         1,110,025 head-wait cycles judged in each
=======================  ==========================================================================

Figures against the runs table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run printed 53 figures over the three levels. Each equals its row of runs/signoff.csv to the
digits printed, and the record check passed at every level (19, 19 and 21 items). The main ones:

==============  ==============  ==============  ============  ==========  ============  ============
Level           Setup (ps)      Hold (ps)       Power (mW)    Cells       Die (um2)     Lane Mev/s
==============  ==============  ==============  ============  ==========  ============  ============
ofe_lane        +33.6           +8.9            33.05         23,221      13,465        666.6
ofe_hist        +78.7           +12.4           54.54         24,027      19,837        666.6
cartmel_ofe     +66.2           +9.4            195.27        15,261      95,733        666.6
==============  ==============  ==============  ============  ==========  ============  ============

The least throughput over seeds 2 to 9 is 663.3 at every level, and the top's ``die_aspect`` is
5.9957.

The synthesized netlists are identical byte for byte to those whose SHA-256 the run record *Coverage
and mutants of the block testbench* lists. The final files of this build, for comparison with later
builds:

==============  ==================================================================================
File            SHA-256
==============  ==================================================================================
ofe_lane        DEF 1a8f73a156dcd9b3abf6cc0dab285c2016aa4ee713025006bd67f07d5ab4a776
                netlist 775a9c15281703305f98bb035737f1b9807a4a4467574c4e64a3b1cc4e5a468c
ofe_hist        DEF 2bc0bfe3b9cd7021ce9809d45d2b483db9a029fd3c29c45c961e0c0ee2448f66
                netlist 170fb906636b1d2d2b7806e3ec1bf0731a688d9768ca14ed406360f89d05280f
cartmel_ofe     DEF 7ecfcb4efce79c741e3da539cd08e9f057961a3e89690d89a564278b4b2c1c6a
                netlist e73e6e02dc99db75fce01051bffbab38414e2bd510baf47be05bbe732a5e10ee
==============  ==================================================================================

The files are ``9_eco.def`` and ``9_eco.v`` of each level. The picture ``doc/layout.png`` that the run
drew is identical to the committed one, and the clone had no changed file after the run.

Hand-off views
~~~~~~~~~~~~~~

After the run, ``make handoff`` and then ``make block-views`` ran in the same clone and build folder,
in 92 s and 6 s. ``make handoff`` wrote every file that the run record *Hand-off views of the block*
lists, with the block's abstract, its three Liberty views and the three scan chain files of the same
sizes as there, and ``build/handoff/MANIFEST.txt`` with every file and its target. The read-back
printed the same figures as there::

    block views: worst locked setup slack 80.8 ps at ev_valid
    block views: worst locked hold slack 45.1 ps at reg_wdata[3]
    BLOCK_VIEWS PASS cartmel_ofe SS
    block views: worst locked setup slack 295.6 ps at hist_valid
    block views: worst locked hold slack 16.5 ps at reg_wdata[5]
    BLOCK_VIEWS PASS cartmel_ofe FF

Not run
~~~~~~~

* No second DRC draw (``--seed``) on this layout. The windows outside the drawn samples are not
  judged.
* ``make stall-probe`` and the workload run from reset on seed 4; their figures come from the run
  record *Throughput on several seeds*, on the same RTL and testbench.
* The earlier build's final DEFs and netlists were not on the machine, so this build was compared
  with them only through its figures.
