Whole sign-off of the slotted vote queues
=========================================

This run built every level from an empty build folder at commit ee2a560 (the two-slot vote queues)
and ran ``make signoff SIGNOFF_FLAGS=--record`` on that working tree, with ``signoff/pending``
removed. It took 46 minutes with the default thread counts (8 for the layout stages). It is not the
release run: it was not made from a fresh clone, and ``--release`` was not given. The verdict
lines::

    SIGNOFF PASS ofe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ofe_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cartmel_ofe: 30 passed; not applicable: frozen, antenna, rebuilt, record
    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)
    OWN_CHECKS PASS

The new goal ``bench_lane_mevents_min_per_s`` (the least of seeds 2 to 9) passed at 666.5 Mevents/s
at every level, against 663.3 with the queues of release 1.0. ``--record`` rewrote runs/signoff.csv
with this run's figures.

=====================  ===============  ===============
Figure                 Release 1.0      This run
=====================  ===============  ===============
Least of seeds 2-9     663.3            666.5
Histogram setup slack  +78.7 ps         +38.0 ps
Histogram hold slack   +12.4 ps         +10.6 ps
Histogram cells        24,027           24,533
Top setup slack        +66.2 ps         +36.1 ps
Top hold slack         +9.4 ps          +9.0 ps
Top cells              15,261           15,534
=====================  ===============  ===============

The vote path check (``make vote-path``) passed on the RTL and on the final netlists, with no
failure in 65,226, 308,703 and 534 checked votes in its three reports. Flat timing, reset
simulation, SLVT share (block 6.9%), clock report, IR split, column density and floorplan check
passed.

Mutant survivors of this run, all within the bars, none yet answered by a test or a proof:

* lane 30 (held Syy total bit), 92 (window load), 94 (lane idle), as in release 1.0;
* histogram 5 (idle ignores the bank clear), 15 and 29 (crossbar pointer of banks 7 and 0),
  23 (queue empty ignores lane 0's port register), 96 (drain address reset);
* top 5 (crossbar pointer of bank 2).

Seed 15 of the sweep from reset (runs/throughput_sweep.txt, ``make seed-sweep``) reads 664.3
Mevents/s, below 666.0. It is outside the goal's seeds, and its cause (one bank over its rate) is
given in the specification's section on throughput.
