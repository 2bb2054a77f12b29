Histogram logic columns
=======================

The design review (DR-9) found that 15.6 um logic columns could not hold four banks' registers and
the SRAM hold buffers. The columns are 30.77 um wide. ``make column-density`` measures the placed
density of every span between the histogram's SRAMs over their height, and the overflow that the
first global route reports, on the placed database of the layout of
runs/signoff_first_full.rst::

    column density: logic column 38.48 to 69.25 um, 30.77 um wide, 60.7% placed
    column density: logic column 146.21 to 176.98 um, 30.77 um wide, 60.2% placed
    column density: global routing congestion report lists an overflow of 5 tracks
    COLUMN_DENSITY PASS

The four 5.04 um gaps between the SRAMs of a pair hold no cells. The five tracks are counted
against the router's adjusted capacity in its first pass ("6 gcell edges exceed the adjusted
capacity by 6 tracks; all have free tracks"), and the final global route stores no congestion
marker. The check fails above 80% placed density in a column or on a span under 30 um that holds
logic; with the least width set to 35 um it failed on both columns, as it should.
