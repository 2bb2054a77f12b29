First placement of every level
==============================

The first committed RTL (commit e394fc3) was synthesized and placed at every level with the flow of
commit a91f2ba, at 1.0 GHz, SS (0.63 V, 100 C), ideal clocks, 5% derates, 30 ps setup uncertainty and
every flop already swapped for a scan flop. It settled the partition outlines and showed where the
RTL was tightest.

Results
-------

============  ======================  ===================  ========  ==============  =====
Level         Synthesized cells       Outline (um)         Placed    WNS / TNS (ps)  SLVT
              (registers)                                  util.
============  ======================  ===================  ========  ==============  =====
ofe_lane      25,076 (6,160)          151.2 x 100.4        45.5%     +25.9 / 0       7.3%
ofe_hist      24,398 (6,128)          215.5 x 95.3         45.3%     +62.6 / 0       6.3%
cartmel_ofe   17,227 (4,650)          854.8 x 120.7        (top)     -9.4 / -9.4     5.7%
============  ======================  ===================  ========  ==============  =====

The placed utilization leaves room for the clock tree, hold buffers and repair, which added about 14%
of cell area in the allowance the outlines were sized with, so that the final layout lands at 52%.

Worst paths
-----------

* ofe_lane: ``u_solve.factor_xy[0]`` to ``u_solve.u_first_low[24]``, 26 cells deep, +25.9 ps. The
  solver's partial products and the fit accumulator's adder tree (``u_accum.level_first`` to
  ``u_accum.total``, 25 cells) are the next.
* ofe_hist: ``u_xbar.g_bank[3].pointer_q`` to ``u_rx.count_q``, 18 cells. The pop of a vote queue
  shifts all sixteen entries, so its enable loads about 270 flops.
* cartmel_ofe: ``rst_n`` to ``hist_valid``, -9.4 ps. This is the asynchronous gating of the histogram
  port's valid by the core reset synchronizer (DR-8), and it runs from the north edge to the south-east
  corner of the die.

Diagnosis and what followed
---------------------------

The die came out at 7:1, not the 6:1 strip of the specification, because the partitions need more
area than the plan's cell estimates gave (0.17 um2 a cell with scan flops, against 0.14). The next
floorplan keeps the area and makes the partitions taller. The vote queues of ofe_hist become circular
buffers so that a pop loads only the pointers. The reset path is a placement matter for the top's
reset synchronizer and its buffers.

Not checked in this run: hold, clock trees, routing and scan chains.
