Whole sign-off passes at every level
====================================

The sign-off command ran in full on each level, the partitions before the top, on the layout that
``make layout`` built from commit 271827c, with ``--record``. Every level gave SIGNOFF PASS::

    SIGNOFF PASS ofe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ofe_hist: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cartmel_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks then passed on the same layout: ``make scan-sim`` (all eight chains of the
top in both clock phases) and ``make own-checks`` (reset four-state simulation, SLVT share, clock
report, flat timing, IR split, histogram column density). Figures that involve the SRAM's timing or
power rest on its typical-only view and are estimates.

Figures
-------

============  ==========  =========  ========  =======  ======  ============  ==========  ========
Level         Setup (ps)  Hold (ps)  Power     IR drop  Cells   Utilization   Clock       Mutants
                                     (mW)                       (plan)        latency     (all,
                                                                              (ps)        control)
============  ==========  =========  ========  =======  ======  ============  ==========  ========
ofe_lane      +50.7       +10.1      33.2      0.32%    23,414  51.3%         168         28/30,
                                                                                          17/20
ofe_hist      +106.3      +10.8      54.5      0.31%    23,867  52.3%         184         26/30,
                                                                                          19/20
cartmel_ofe   +78.3       +8.4       196.1     1.59%    15,232  (top)         404         27/30,
                                                                                          20/20
============  ==========  =========  ========  =======  ======  ============  ==========  ========

Cells are those of each level's synthesized netlist; all levels together hold 132,729. Utilization
is the plan's (cells and taps over the core less the SRAMs), from the flow's final report. Coverage
is 100% of lines and branches in each partition and 99.8% at the top. The goal on
bench_lane_mevents_per_s passed at 666.6.

Own checks on the same layout::

    clock report: SS worst insertion 448.2 ps, worst link skew 30.6 ps
    flat timing: func SS setup wns 45.8 tns 0.0, hold wns 29.0 tns 0.0
    flat timing: func FF setup wns 222.5 tns 0.0, hold wns 7.4 tns 0.0
    slvt share: block: 12288 SLVT of 155142 cells, 7.9%
    ir split: cartmel_ofe + ofe_lane on worst rail: 1.91%
    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)

What changed since the first whole sign-off
-------------------------------------------

* The SRAM cell is left empty in the GDS, so the kit abstract's own 0.024 um gap between its supply
  stripes and pins no longer counts as a layout fault (runs/sram_pin_drc.rst).
* The top's M5-M8 via stacks hold seven cuts, which cleared M6.W.2 and V6.S.1-2-3.
* Partition pins are extended over their own metal in the abstracts, which cleared the M5
  end-of-line keep-out at every partition edge (runs/top_routing_rules.rst).
* A post-route repair stage fixed the histogram's three slew pins (runs/eco.rst).
* The block's unread inputs and the register port's crossings are listed with their reasons.

Not checked here: DRC ran on the command's default draw of windows (36 of 143 in the lane, 44 of
220 in the histogram, 201 of 1,001 at the top). The bench's throughput figure comes from one seed
of the workload stream; on another seed a bank hot spot gave 664.1 (runs/verification.rst).
