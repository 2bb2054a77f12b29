Outline for a 6:1 strip
=======================

The first placement gave a die of 854.82 x 120.69 um, a 7.1:1 strip, where the specification asks for
6:1. The partitions kept their area and became taller, with the lanes narrower. The histogram keeps its
width, which its eight SRAMs in pairs and its two logic columns of 30.77 um fix, and is shorter than the
lanes.

Sizing
------

A partition's core is its final cell area over 0.52 plus its SRAMs (5,618 um2 in a lane). With the
north strip (12.15 um), the south strip (8.1 um), the west band (10.8 um), four channels of 5.4 um, the
east margin (2.16 um) and the histogram's 215.46 um, a lane core of C um2 gives a 6:1 die for the lane
height H that solves 6 H^2 - 128.52 H - 4 C = 0. H is rounded to whole rows of 0.27 um and the width
follows from C. The histogram height is its core over 215.46 um.

The first pass took the placed cell area of the first placement and 6% on top for the clock tree and
the hold buffers. The lane RTL then shrank (6,160 registers to 5,473), and the outlines were derived
again from the final cell area of the last routed run (lane 4,184 um2, histogram 4,456 um2, giving
C = 13,664 um2 and H = 106.75 um). This must be repeated once the RTL is frozen.

============  ======================  ======================  ======================
Level         First placement (um)    First pass (um)         Now (um)
============  ======================  ======================  ======================
ofe_lane      151.20 x 100.44         132.138 x 109.62        128.142 x 106.65
ofe_hist      215.46 x 95.31          215.46 x 92.88          215.46 x 92.07
cartmel_ofe   854.82 x 120.69 (7.1)   778.57 x 129.87 (5.99)  762.59 x 126.90 (6.01)
============  ======================  ======================  ======================

The lane's logic column is now 51.18 um wide (74.24 before), and the histogram's two columns stay at
30.77 um. The channels stay at 5.4 um.

Results
-------

The figures come from the flow's own reports (``reports/4_place_timing.rpt`` and
``reports/8_final_timing.rpt`` of each level) on the RTL in the tree at the time of each run.

============  ==========  ==============  ==============  ===============  ==================
Level         Pass        Placed util.    Final util.     Placed WNS (ps)  Final WNS (ps)
============  ==========  ==============  ==============  ===============  ==================
ofe_lane      first       49.0%           51.7%           +27.0            +24.5 (extracted)
ofe_hist      first       47.9%           50.9%           +64.7            +111.2 (extracted)
ofe_lane      now         49.0%           50.8%           +28.0            +26.2 (extracted)
ofe_hist      now         48.8%           52.4%           +58.9            +98.1 (extracted)
============  ==========  ==============  ==============  ===============  ==================

The clock tree, the hold buffers and the repairs add 4 to 7% of cell area between placement and the
final layout. Right after the second pass both partitions landed within 0.5 points below 52% (lane
51.5%, histogram 51.8%). The last run has the lane 1.2 points below, because its RTL lost another
1% of cell area since, and the histogram 0.4 points above, after the slew repairs of global route.

Not checked in these runs: the channel widths and pin sides by the floorplan check script, and
flat timing across the levels.
