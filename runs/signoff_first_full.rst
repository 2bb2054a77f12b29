First whole sign-off of every level
===================================

The sign-off command ran in full on each level, the partitions before the top, on the layout that
``make layout`` built from commit 843e574 (RTL) with the flow of commit 058d0b4 and the
configurations of commit 3bcdb06. Each level took five to sixteen minutes. The SRAM timing rests on
its typical-only view, so slack and power figures that involve it are estimates.

Verdicts
--------

============  ========  ==================================================================
Level         Passed    Failed
============  ========  ==================================================================
ofe_lane      26        drc (12 markers of M4.S.2), record
ofe_hist      25        drc (54 of M4.S.2), electrical (3 pins up to 342 ps slew against
                        320 ps), record
cartmel_ofe   24        structure, crossings, routing (1,106 of Lef58EolKeepOut on M5 at the
                        histogram's pins), drc (318 of M4.S.2 inside the histogram, 549 of
                        M6.W.2, 38,192 of V6.S.1-2-3), levels, record
============  ========  ==================================================================

Figures
-------

============  ==========  =========  ========  =========  =======  ==========  ============
Level         Setup (ps)  Hold (ps)  Power     IR drop    Cells    Coverage    Mutants
============  ==========  =========  ========  =========  =======  ==========  ============
ofe_lane      +50.7       +10.1      33.2 mW   0.32%      23,414   pass        pass
ofe_hist      +121.7      +10.4      54.5 mW   0.31%      23,867   pass        pass
cartmel_ofe   +26.3       +8.6       195.8 mW  1.59%      15,441   pass        pass
============  ==========  =========  ========  =========  =======  ==========  ============

The top's power and drop include each partition's own run, whose SRAMs are counted at 2.5 mW each,
so the drop from the top's bumps to the partitions under load is part of the top's 1.59%. With a
partition's 0.32% the worst rail sees 1.91% against the 3% of the specification. The goal on
bench_lane_mevents_per_s passed at 666.6.

Lines from the reports::

    FAIL  drc  rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (16.70, 83.00) in ofe_lane
    FAIL  electrical  slew/func/SS: 3 pins over; worst rebuffer3965/A 0.3417 ns (at most 0.32)
    FAIL  routing  rules/Lef58EolKeepOut/M5: 1106 ... _04161_ and inst:u_hist at 608.640 114.651 um
    FAIL  drc  rule/V6.S.1-2-3: 38192 of 'Min. spacing between V6 : 45nm' at (381.19, 124.69)

Diagnosis and what followed
---------------------------

* structure and crossings at the top: the unread event and write-data bits are those the
  specification leaves unused, and the register port's crossings had no entries. Both are now
  listed with their reasons, and both checks pass on the same netlist. The same run showed the
  reg_clk scan chain's ports timed on clk; they are now timed on reg_clk.
* M4.S.2 in every partition lies at the pin edge of the mirrored SRAMs near their top, where wires
  land on the SRAM pins. V6.S.1-2-3 and M6.W.2 lie in the top's power grid in the north strip. The
  end-of-line keep-out lies where top wires land on the histogram's north-edge pins. These are
  layout work in progress.
* levels fails because neither partition has passed; record fails because no figures have been
  recorded yet.

Before this run, gate-level simulation had failed every run of every level at the first clock edge
(see the commit that arms the RTL assertions only after a clock edge has seen the reset); here it
passes at all three levels.
