Lane outline after the rebudget
===============================

The port rebudget (run record *Port rebudget*) gave the lane's event and configuration inputs budgets
of about 200 ps, and synthesis and repair then used less cell area. On the layout of commit d73a9a3
the floorplan check of ``make own-checks`` failed on the lane::

    FAILED: final utilization 50.7% is more than 1.0 points from 52.0%

The outline, 128.142 x 106.65 um, had been sized from a routed lane of 4,184 um^2 of cells, and the
rebudgeted lane held 4,082 um^2. The *Cartmel-OFE design specification* sizes a lane core as the
cell area over 0.52 plus its SRAMs, and takes the lane height H from 6 H^2 - 128.52 H - 4 C = 0 for a
6:1 die, rounded to whole rows, with the width C / H rounded to whole sites. With 4,082 um^2 that
gives a core of 13,468 um^2, H = 106.11 um (393 rows) and a width of 126.9 um (commit 9d28824). The
logic column narrows from 51.18 to 49.94 um.

==========================  =====================  =====================
Figure                      128.142 x 106.65 um    126.9 x 106.11 um
==========================  =====================  =====================
Lane cells with taps        4,082 um^2             4,158 um^2
Lane utilization            50.7%                  53.0%
Lane setup (sign-off, SS)   +25.6 ps               +33.6 ps
Lane hold (sign-off)        +9.3 ps                +8.9 ps
Top setup (sign-off, SS)    +46.9 ps               +66.2 ps
Flat timing setup / hold    +16.8 / +6.2 ps        +12.5 / +9.4 ps
Die                         762.59 x 126.90 um     757.62 x 126.36 um
                            (6.01:1)               (6.00:1)
==========================  =====================  =====================

Placement and repair on the smaller core added 76 um^2 of cells, so the lane reads 53.0%, within a
point of 52%, and the floorplan check passes at every level. The histogram and its layout did not
change. Every partition port keeps positive slack against its frozen budget (lane alone: +136.9 ps
setup, +9.8 ps hold; flat through a lane pin: +157.9 ps setup, +27.5 ps hold).

The whole sign-off then passed at every level on the layout of commit 9d28824, with ``--record``::

    SIGNOFF PASS ofe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ofe_hist: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cartmel_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks`` passed (reset simulation, SLVT share 6.4% over the block, worst insertion 401.5
ps and link skew 32.0 ps at SS, flat timing, IR 1.99% summed on the worst rail, histogram columns,
floorplan), and ``make scan-sim`` passed all eight chains. Lane IR drop rose from 0.30% to 0.43% on
the smaller core, and the top's own reads 1.56%.

``make layout`` in a fresh clone of commit bb70d95 rebuilt every level in about three minutes, and
its final DEF and netlist of each level are identical to those that the sign-off read.

The DRC of the sign-off command judges a drawn sample of windows (36 of 143 in the lane, 44 of 220
in the histogram, 198 of 988 at the top). ``signoff run ... --only drc --seed 2`` drew another
sample at each level on the same layout, and each passed (164 s, 142 s and 828 s).
