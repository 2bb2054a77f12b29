Post-route slew repair
======================

With a slew margin of 30% in global routing, sign-off's electrical group still failed on the
histogram, at the slow corner in both modes:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _28387_/A2 0.3373 ns (at most 0.32), _28387_/A3 0.3373 ns (at most 0.32)

Cause
-----

Net ``net10`` is driven by ``rebuffer10`` (BUFx4) and loads only the A2 and A3 pins of ``_28387_``
(OA332x1), some 100 um away across the SRAMs. Extracted, it carries 43.8 fF of wire, far more than
its estimate on the global routes. A wider margin in global routing only moves the misses to other
long nets between the histogram's two logic columns, because the gap between estimate and extraction
is over 30% on some of them. The flow's own extraction of the final layout found the same three pins
over (342.6 ps at A2 and A3, 329.1 ps at ``rebuffer4396/A``).

Fix
---

A new stage after fill and extraction repairs slew and load on the extracted parasitics of the routed
layout, and runs at every level. It extracts with the kit's rules, reads the SPEF at both corners and
counts the pins and nets over their limits. Where there are none, it writes the layout unchanged.
Otherwise it takes out the fill, repairs with 10% of each slew and load limit in hand inside an
incremental global route, and legalizes the new and resized cells while every other cell is locked in
place. The wires of each net whose pins changed are removed, and those nets are routed again by the
global and detailed routers. The rows are then filled again, and the layout is extracted once more.
The stage stops if setup or hold slack falls below zero, or below its figure before the repair where
it was already negative. The GDS, the partition views and sign-off read this stage's layout.

On the histogram, the repair put a BUFx6f beside the driver of ``net10``, which now drives only that
buffer, and resized six cells:

.. code-block:: text

   eco: ofe_hist before: 3 slew and 0 load violations, setup 81.9 ps, hold 11.0 ps
   eco: ofe_hist repair: 7 cells added, 6 resized, 29 nets rerouted
   eco: ofe_hist after: 0 slew and 0 load violations, setup 81.9 ps, hold 11.0 ps
   route: ofe_hist 0 markers left

The lane and the top had no pin or net over a limit, and the stage left them as they were (the lane's
DEF is identical to that of the final stage).

Results
-------

The layouts were taken from the last routed run and carried on through the new stage in a build
folder of their own. The top was then built again from synthesis on the partition views written from
the new stage. Sign-off ran its electrical, slack, routing and drc groups on the histogram, and its
electrical and slack groups on the lane and the top. The slack figures are sign-off's, worst of the
three corners. Paths through the SRAMs rest on their typical-only view and are estimates.

============  ======================  ========================  ==========  =======  ====
Level         Run                     Setup / hold (ps)         Electrical  Routing  DRC
============  ======================  ========================  ==========  =======  ====
ofe_hist      before the stage        +106.3 / +10.8            FAIL        not run  PASS
ofe_hist      after the stage         +106.3 / +10.8            PASS        PASS     PASS
ofe_lane      after the stage         +50.7 / +10.1             PASS        not run  not run
cartmel_ofe   after the stage         +78.3 / +8.4              PASS        not run  not run
============  ======================  ========================  ==========  =======  ====

After the stage the worst slew of the histogram at the slow corner is 0.314 ns at
``load_slew9124/A``, the input of a buffer that the repair added, so only 6 ps are left under the
limit there. The flow's own check of the new nets reads them from extraction too, but the repair sizes
them on placement estimates, which is why its 10% margin was not kept at that pin. The detailed router
left no markers, and sign-off's routing group passed. The drc group ran on 44 of the die's 220
windows, as drawn by its default seed.

The stopping rule was seen to fail once on a bad input. With an added minimum delay that left 2 ps
of hold on the paths through ``_28387_/A2``, the repair made that path 5 ps faster, and the stage
stopped without writing its layout:

.. code-block:: text

   eco: ofe_hist before: 3 slew and 0 load violations, setup 81.9 ps, hold 2.0 ps
   eco: ofe_hist after: 0 slew and 0 load violations, setup 81.9 ps, hold -3.1 ps
   Error: eco.tcl, 170 eco: ofe_hist setup or hold fails after the repair

Not checked
-----------

The top was rebuilt on views that the partition view script, as it stood in the working tree, wrote
from the new stage, so its figures also reflect changes to that script. The project's own checks
and flat timing still read the final stage's database and SPEF, not this stage's. The other sign-off
groups were not run on these layouts.
