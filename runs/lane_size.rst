Lane size against neighbours per cycle
======================================

The lane folds ``NEIGHBOURS_PER_CYCLE`` (P) neighbours of the 5x5 window into
the fit sums each cycle, so P sets both the size of ``fit_accum`` and the event
slot S = max(ceil(24 / P) + 1, 5). The four lanes then take 4 / S items a
nanosecond at 1.0 GHz. The specification's throughput goal of 666.0 Mevents/s
needs S = 6 or less, which means P = 5 or more.

Runs
----

Each row is one synthesis of ``ofe_lane`` with the flow's own synthesis script
and the lane's functional constraints (slow corner, medium effort), from a
scratch copy of the RTL in which only ``NEIGHBOURS_PER_CYCLE`` was changed. The
RTL is the second pass: narrowed fit widths, the 40-bit link word and the
circular vote queues. You can repeat a row with the lane's synthesis target of
the Makefile, with ``BUILD`` and ``RTL`` pointed at a copy whose package holds
the wanted P.

The estimate column is the synthesis estimate of the layout (wires, clock tree
and port buffers) against the 1,000 ps clock. The ideal-clock column is the
worst slack of the synthesis timing report before any repair.

==  =  ===========  ======  =========  ========  ===================  =====================
P   S  4 lanes      Cells   Registers  Area      Estimate, spare      Worst slack, ideal
                                       (um2)     (ps)                 clocks (ps)
==  =  ===========  ======  =========  ========  ===================  =====================
3   9  444 M/s      22,404  5,251      8,782.5   2                    -67.0
4   7  571 M/s      22,726  5,301      8,826.5   2                    -53.1
5   6  667 M/s      23,504  5,469      8,930.9   0                    -61.6
6   5  800 M/s      23,356  5,531      8,934.8   3                    -83.1
7   5  800 M/s      23,926  5,614      8,998.6   3                    -96.5
8   5  800 M/s      23,922  5,670      9,022.6   1                    -59.7
==  =  ===========  ======  =========  ========  ===================  =====================

The first synthesis of the committed RTL at P = 5 gave 25,076 cells and 6,160
registers. The second pass removes 1,572 cells and 691 registers at the same P.

Cell counts move by about 1% between runs of nearly the same RTL (23,209 and
23,504 cells at P = 5 across two versions of ``fit_accum`` that differ only in
how the slice is decoded), so differences below a few hundred cells are not
significant. The whole sweep spans only 1,522 cells, because the fit is a
small part of the lane. The timestamp map, its SRAM write and read registers
and the result FIFO do not depend on P.

Choice
------

P stays at 5 (S = 6). It is the smallest P that meets the throughput goal, and
its lane is 1,504 cells (6.8%) above the 22,000-cell estimate.

P = 3 and P = 4 bring the lane closer to 22,000 cells but give 444 and 571
Mevents/s, below the goal. P = 6 came out 148 cells smaller than P = 5 in this
sweep, which is within the run-to-run spread above, and it would shorten the
event slot to 5 cycles. The bank schedule of the timestamp map and the scrub
bandwidth were tested at S = 6 only, so P = 6 is not taken on the strength of
this sweep. It stays the remedy for the in-order port on random streams
(DR-5) if the lane is later tested at S = 5.

Not checked
-----------

No row was placed or routed. The estimate column rests on the synthesis model
of the layout, and the SRAM timing on the typical-only macro view, so every
timing figure here is an estimate. The fit chain was simulated at every P
(20,000 to 100,000 items at three or more seeds each, against the reference
formulas), but the timestamp map and the block were simulated at P = 5 only.
