Partitions to GDS
=================

The first runs of the new stages (clock tree, global route, detailed route, fill and extraction, GDS)
on the partitions found three faults, each fixed before the next run.

Pins on the power straps
------------------------

The first detailed route of the lane ended with markers at its north edge, between input pins on M5
and the M5 supply straps, which also reach the edge (one spacing marker on ``in_data[3]`` at
x = 48.79 um, and shorts on ``in_data[11]`` and ``in_data[24]`` in the run before). Pin placement ran
before the power grid and did not see the straps. The floorplan now closes the edge to pins across
each strap pair with 0.15 um to spare on either side, and takes the strap positions from the same
settings as the power grid, whose offset is the centre of the first strap. Pins also stand three
tracks apart so that the top's wires can land on neighbouring pins. After the fix both partitions
route with no marker.

Fill
----

The fill step stopped at once, because the rows are cut by threshold implant and the fill list named
only RVT cells, so the SLVT rows had none. The list now holds the two filler sizes of every flavour.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built, so that they join the
register tree rather than a macro tree of their own. The first run hung each pin on the nearest leaf
net. In the histogram that made some leaves and their registers about 40 ps late, because the SRAM's
clock pin takes 25 fF against about 15 fF for a leaf's 24 flops. The clock report read:

.. code-block:: text

   clock: ofe_hist slow insertion min 208.9 mean 219.8 max 270.1 ps over 6168 registers

The worst path showed a BUFx4 leaf driving 33 fF in 105 ps, where its neighbours took 50 to 60 ps.
Each SRAM now gets a leaf buffer of its own, of the same cell as the nearest leaf buffer and fed from
the same net, so its clock arrives with the leaves.

============  ==================================  ==================================
Level         Insertion at SS before (min-max)     After, at the final layout
============  ==================================  ==================================
ofe_hist      208.9 - 270.1 ps (global route)     181.6 - 217.2 ps
ofe_lane      188.2 - 232.6 ps (global route)     162.8 - 193.5 ps
============  ==================================  ==================================

Both now stay within the 250 ps that a partition may use.

Not checked in these runs: antennas (the kit has no antenna rules), DRC and LVS of the GDS.
