Release 1.4
===========

Release 1.4 carries the mended register port, the counters at the port's take and the look-back
assertions (run record *Register port resets, counters and a look-back assertion*), with POLARITY in
the RTL. The partitions' netlists are unchanged, and the top is laid out anew.

Release run
-----------

A fresh clone of commit 280f21a beside the locked limits, with ``build/`` a new and empty link and an
empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` in 68 minutes::

    SIGNOFF PASS ofe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 31 passed; not applicable: frozen, antenna, rebuilt
    scan shift: ofe_lane: PASS, 1 chains in 1 phase(s)
    scan shift: ofe_hist: PASS, 2 chains in 1 phase(s)
    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)
    OWN_CHECKS PASS
    LOCKED_BENCH FAIL

The locked testbench passed all 24 of its runs, on the RTL and on the final netlists. It failed only
because ``signoff/pending`` still listed its ``config`` run as a miss: it compares register reads with
the model, which now carries POLARITY. Commit 4461774 removes the two rows, and ``make locked-bench``
in the same clone then gave::

    LOCKED_BENCH PASS 24 runs, 0 listed misses

``signoff run signoff/cartmel_ofe.toml --only power --record`` in the same clone renewed the block's
power figure in runs/signoff.csv (195.33 mW; the record check of the release run had passed against
195.44 mW, within its 2%).

The own checks include the new runs: ``REG_PORT_BENCH PASS 22 runs``, ``RESET_SIM PASS 3 orders``,
``COUNTER_BENCH PASS 5 runs``, ``ROUTER_BENCH PASS 6 runs`` and ``HIST_VOTE_BENCH PASS 14 runs``.
``make budget-check`` passed with the 35 misses that ``signoff/pending`` lists.

Continuous integration (``.ci/run``) passed on a fresh clone of the same commit with an empty
``HOME`` in 22 minutes 38 s, beside the release run's layouts and partition sign-off.

Figures
-------

=================================  ==================  ==================  ==================
Figure                             Lane                Histogram           Top
=================================  ==================  ==================  ==================
Setup slack, sign-off              +33.6 ps            +38.0 ps            +20.6 ps
Hold slack, sign-off               +8.9 ps             +10.6 ps            +10.4 ps
Synthesized cells                  23,221              24,533              15,552
Sign-off cell area                 4,124.5 um2         4,452.6 um2         3,105.2 um2
Power                              33.05 mW            54.46 mW            195.33 mW (block)
Static IR drop                     0.43%               0.33%               1.56% (1.99% summed)
Mutants caught                     29 of 30            26 of 30            28 of 30
Planted faults caught              8 of 8              31 of 31            28 of 28
=================================  ==================  ==================  ==================

Flat timing with every level's parasitics: func SS setup +10.4 ps, FF hold +9.8 ps. Clock report:
worst insertion 432.9 ps at SS (u_lane0), worst link skew 59.5 ps, block port registers 880 with a
spread of 33.7 ps. SLVT share 7.4% of the block. Utilization 53.0% in the lane and 52.4% in the
histogram. The top's 6_final.def has the same SHA-256 (ac78071f...) as the layout built in the
working tree with the same thread count.

Hand-off
--------

In the same clone, ``make handoff`` passed (flat timing, the block's views read back, 27 constraint
files written and read back)::

    HANDOFF_SDC_CHECK PASS 27 level, mode and corner sets within 1.0 ps

``make views-vs-flat`` failed with one finding at each corner of each mode::

    views vs flat: SS reg_rst_n to clk: flat timing through set and clear has a path, the view no arc
    VIEWS_VS_FLAT FAIL func: 3 findings
    VIEWS_VS_FLAT FAIL shift: 3 findings

The path runs from ``reg_rst_n`` through the clear of the register port's reset stage
(``u_reg_port.reset_n_q``), which now gates the request, into the first stage of the core's request
synchronizer. The views take only the unclocked arcs of a reset's assertion, so they carry no check
for it. It is a reset crossing into a synchronizer, listed in the top's sign-off configuration. On
every port the views read at most 0.6 ps more slack than flat timing.

Not run in this release: the seed 11 review draw, the seed sweep and the sequential proofs.
