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

The second attempt started at 00:16 UTC from a new clone and a new empty build folder. Its result is
not yet recorded here.
