DRC at the SRAM pins
====================

Sign-off's DRC group failed at both partitions on one rule that stock blocks do not break:

.. code-block:: text

   rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (16.70, 83.00), (16.67, 83.00),
   (16.67, 78.40) and 9 more in ofe_lane; stock blocks have none
   rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (146.16, 83.00) ... in ofe_hist

Diagnosis
---------

Every marker pair stands at an SRAM's pin edge, one edge at the pin (x = 16.696 um for the west SRAM,
placed flipped) and the other 0.024 um inside the SRAM (x = 16.672 um). The shape inside is not a
wire. It is the end of one of the SRAM's own M4 supply stripes, which the GDS merge drew from the LEF
together with the signal pins. The SRAM abstract runs its VDD and VSS stripes from x = 0.048 um to
16.672 um and puts its signal pins at x = 0 to 0.024 um, so that 67 of its 267 signal pins (every
fourth read and write data bit, addr_in[0], addr_in[4] and we_in) share a track with a stripe end
0.024 um away. The lane's markers were addr_in[0], addr_in[4] and we_in of the two SRAMs in the
windows drawn, and the histogram's were rd_out and wd_in pins of its SRAM columns. No change of pin
access, blockage, halo or router setting can move them.

Sign-off treats a macro with no layout as a black box. It draws the pins from the LEF itself and
counts no marker that lies wholly within them, so that only the wires around the pins are judged.
Because the merge had drawn the pins, the SRAM was no longer a black box, and the abstract's own gap
was counted.

Fix
---

The GDS merge now leaves the SRAM cell empty. The top takes the partitions' GDS with the SRAM cell
empty in the same way. Sign-off of the top does not draw the SRAM pins inside a partition, so the
wires around them are judged in each partition's own DRC alone.

To see that a real fault at these pins is still found, the wire on we_in of the west SRAM was cut
back in a copy of the lane's GDS so that it ends 0.024 um short of the pin. The DRC group then
failed on it:

.. code-block:: text

   fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M4 at 16.720 83.004 um
   fail rule/M4.S.2: 1 of 'Min. horizontal spacing between M4 : 40nm' at (16.74, 83.00) in ofe_lane

The top's own grid also failed the DRC group, in the M5 to M8 via stacks under the M8 straps:

.. code-block:: text

   rule/M6.W.2: 561 of 'Max. vertical width of M6 : 640nm' at (348.60, 120.80) ...
   rule/V6.S.1-2-3: 39150 of 'Min. spacing between V6 : 45nm' at (351.49, 124.56) ...

The full stack under a 1.6 um strap was 24 cuts tall, with a 1.57 um M6 pad and V6 cuts 0.034 um
apart. Each stack is now held to seven cuts at a 0.08 um pitch, which leaves a 0.53 um M6 pad and
0.048 um between V6 cuts.

Results
-------

The layouts were built again from the same netlists in a build folder of their own, and the routed
partitions came out as before (lane WNS +45.8 ps, histogram +98.2 ps, no router markers). The DRC
group ran on the windows that its default seed draws, which hold all the earlier markers. No other
seed was run.

===========  ========================  ========================  ================================
Level        Before                    After                     Run
===========  ========================  ========================  ================================
ofe_lane     12 (M4.S.2)               0, PASS                   SRAM left empty
ofe_hist     54 (M4.S.2)               0, PASS                   SRAM left empty
cartmel_ofe  318 (M4.S.2), 561         549 (M6.W.2), 38,192      SRAM left empty
             (M6.W.2), 39,150 (V6.S)   (V6.S), FAIL
cartmel_ofe  549 (M6.W.2), 38,192      0, PASS                   short via stacks in the top grid
             (V6.S)
===========  ========================  ========================  ================================

The markers of stock rules at the top fell from 133,572 to 103,841 with the shorter stacks, most of
them in the via enclosure rules of the grid stacks (V5.M6.AUX.2 and V7.M8.AUX.2).

The LVS, grid, IR drop and routing groups were not run on these layouts. The shorter stacks carry
fewer cuts between M5 and M8, and the IR drop of the top is not measured here.
