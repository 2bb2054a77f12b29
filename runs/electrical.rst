Electrical checks of the partitions
===================================

Buffers at the ports
--------------------

The first sign-off of the routed lane, with the slack and electrical groups alone, passed on slack and
failed on electrical:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, vote_credit
   PASS  slack        36 of 36 items passed
   figures: period_ns=1 setup_slack_ns=0.029807 hold_slack_ns=0.007976

Each partition port is registered inside, and placement had left these two inputs wired straight to
logic gates. Detailed placement now puts a buffer on every port that switches, after the scan chains
are stitched to theirs, and before the first legalization. The next runs passed both groups.

Slew in the histogram
---------------------

After the outlines were sized again from the routed cell area, the histogram failed the slew check
at every corner, in both modes:

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst remap5038/A2 0.4965 ns (at most 0.32), remap5037/Y 0.4629 ns (at most 0.32)
   fail slew/func/FF: 3 pins over; worst _28559_/B3 0.3385 ns (at most 0.32), _28559_/B2 0.3385 ns (at most 0.32)

The worst driver is a gate that setup repair on the global routes had rebuilt, driving 35.8 fF. Slew
and load were repaired only at placement, so nothing caught a driver that the later repairs left
weak. A first fix repaired slew and load at global route before timing repair, and a second repeated
it after timing repair. Neither was enough: the flow's own check of the extracted layout still found
25 and then 17 pins over. Every one of them lay on a net between the histogram's two logic columns,
near the south edge, 90 to 105 um long. The route of the worst of them climbed and fell across the
SRAMs on M6 and M5 in a staircase up to y = 62 um, several times its length, because M6 is the only
east-west layer left over the SRAMs and global routing kept 25% of it back. Such a wire cannot take
a buffer on the way, since no rows stand over the SRAMs. Sizing their drivers with 40% of the slew
limit in hand left pins over the limit and cost 105 ps of setup slack, and was taken back.

Global routing now keeps 10% of M5 and M6 back (25% of the other layers), repairs slew and load
before timing repair, and repairs them again on the routes that timing repair changed, keeping 20%
of each slew limit and 10% of each load limit in hand. The flow's check then found one pin 1.1 ps
over the limit at SS, and sign-off found none.

Results
-------

Both groups ran on the routed and extracted layouts (``6_final.def``) in the func and shift modes at
the slow, typical and fast corners. Paths through the SRAMs rest on their typical-only view and are
estimates. The other sign-off groups were not run on these layouts.

============  ========================  ========================  ==========
Level         Setup / hold              Run                       Electrical
============  ========================  ========================  ==========
ofe_lane      +29.8 ps / +8.0 ps        first outline             FAIL (ports)
ofe_lane      +29.0 ps / +10.7 ps       port buffers              PASS
ofe_hist      +125.5 ps / +11.1 ps      port buffers              PASS
ofe_hist      +120.9 ps / +10.1 ps      second outline            FAIL (slew)
ofe_hist      +107.7 ps / +10.1 ps      slew repair before        FAIL (slew)
                                        timing repair
ofe_hist      +112.5 ps / +9.7 ps       M5 and M6 kept back less  PASS
============  ========================  ========================  ==========
