Top clock tree
==============

The top's tree runs from the clock pin at the middle of the north edge along the north strip to the
five partition clock pins and the top's own registers, which it balances against the partitions'
inner latency. The partitions' timing views carry that latency (about 170 to 210 ps at SS).

Trunk
-----

The first top run built the trunk from the same cells as the partitions' trees. Its long east-west
wires ended on BUFx4 stages of 60 to 90 ps each, and at global route the clock reached the lane pins
at 326 ps (``u_lane0``) and 361 ps (``u_lane3``), over the 300 ps that the top may spend. The top now
builds its tree from BUFx12, BUFx16f and BUFx24 alone. The partition pins then came at 170 ps on the
tree builder's estimate.

Registers in the south strip
----------------------------

After routing, the registers of ``hist_out`` in the south strip came 60 to 90 ps later than the rest,
and the port registers spread by 50 to 93 ps from run to run. The clock report of global route read:

.. code-block:: text

   clock: cartmel_ofe slow insertion min 343.6 mean 369.2 max 437.8 ps over 4100 registers
   clock: cartmel_ofe slow port registers 639, spread 93.4 ps, farthest 68.6 ps from the mean

Two changes were tried first and did not help. Evening out the tree on its global routes took back its
only round, with the skew unchanged. Routing the trunk on M6 and M7 alone left a spread of 58.5 ps at
global route. The route of the net that feeds the south strip then showed the cause: it climbed to the
north edge of the die, ran east on M6 to the 2.16 um east margin, went down it on M7 and came back west
under the histogram, about 300 um where 120 um would do. The top's power grid joined the partitions'
M6 straps straight to the M8 straps. Both run east-west, so each join became a via stack whose M7
layer is a bar across the whole partition (132 um over a lane), every 10.8 um. These bars closed M7,
the only layer allowed over a partition, to every wire that crosses one.

Fix
---

The top's grid now lays M7 straps (0.544 um, 10.8 um pitch) over each partition in its macro grid,
joined down to the partition's M6 straps and up to the M8 straps where they cross, with the deck's cut
spacing. Between the straps M7 is free. A first try with the M7 straps in the top's core grid reached
0.009 um past the die at both ends, where the rails overhang, and left 303 markers (249 of them outside
the die). In the macro grid the straps end at each partition's outline and the route is clean.

With the outline of the second sizing pass an M8 strap crossed the histogram's south edge, where the
top's own M5 to M8 via stacks met the partition grid's M7 to M8 vias, and the route left 101 markers
(70 of them V7 cut shorts and spacing on VSS). The top's straps now keep the partitions' placement halo
of 0.54 um, and the route is clean again.

===================================  ===================  ===================  =========
Run                                  Port registers,      Top registers,       Markers
                                     spread at SS         insertion at SS
===================================  ===================  ===================  =========
first trunk cells                    48.5 ps (global      443 - 496 ps         0
                                     route)
strong trunk cells                   48.8 ps (final)      317 - 374 ps         0
M6 and M7 for the trunk              51.9 ps (final)      356 - 410 ps         0
M7 straps over the partitions        28.6 ps (final)      321 - 352 ps         0
===================================  ===================  ===================  =========

At the final layout the clock reaches the partition pins at SS at 171 to 209 ps (lanes) and 139 to
161 ps (histogram), early and late, within the 300 ps of the top. Inside the partitions the registers
take a further 163 to 194 ps (lane) and 182 to 217 ps (histogram), within 250 ps, so no register is
clocked later than about 400 ps, within 595 ps. Every figure here rests on the partitions'
typical-only SRAM view and is an estimate.

Not checked here: skew against the partitions' own port registers across the boundary, which needs
flat timing.
