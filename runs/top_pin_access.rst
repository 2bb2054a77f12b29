Top routing onto the partition pins
===================================

The first detailed route of the top left 2,316 markers, 1,411 of them shorts on M5 and M6, all at the
north edges of the partitions (y = 117.62 to 117.72 um) and at the south edge of the histogram. Each
was a top wire on a partition pin against the partition's abstract.

Diagnosis
---------

The abstract closed every layer in use over the whole partition, pins included, and its blockages
reached 0.023 um past the outline where the rails' half widths hang over it. A wire that lands on a
pin therefore overlapped the blockage, and any via on the pin put M6 into it.

Fix
---

The abstract now keeps the shapes within 1 um of the edge as drawn, grown as little as the writer
allows, and closes the rest of each layer in use. The top places route blockages on M1 to M6 over
each partition, leaving a band of 0.1 um along the north and south edges, too narrow for a
horizontal wire but deep enough to reach the pins, so that only M7 crosses a partition.

The second run left 8 markers: four at pins on the histogram's north edge, where the grown shape of
the pin's own wire covered the pin, and four on M4 in the band along its south edge, where the router
ran a wire. With the shapes hardly grown and the band at 0.1 um the third run again left 8, one on each
lane at two pins only 0.072 um apart and three at the histogram's south pins. Pins now stand at
least three tracks apart, and the fourth run had none.

=========================================  ========  ===========================================
Run                                        Markers   Where
=========================================  ========  ===========================================
abstract closed over the partition         2,316     every partition pin edge
edge shapes kept, band 0.3 um              8         histogram north pins, M4 in the south band
edge shapes hardly grown, band 0.1 um      8         neighbouring pins of each lane and the
                                                     histogram's south pins
pins at least three tracks apart           0
=========================================  ========  ===========================================

The partitions' own routes were clean in all four.
