Routing rules at the partition pins
===================================

The sign-off of the top layout built with the short via stacks' netlist failed its routing group on
one rule, with no marker from the flow's own detailed route:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M5: 1106 in .../routing/violations.txt: _04161_ and inst:u_hist at
   608.640 114.651 um, _04161_ and inst:u_hist at 608.664 114.651 um, _04163_ and inst:u_hist at
   609.648 114.651 um and 1103 more

The summary names only the histogram, but the lanes fail in the same way. The list holds 184
markers at the north edge of each lane, 140 at the north edge of the histogram and 230 at its south
edge. Each pair of markers stands at the two corners of one pin's inner end.

Diagnosis
---------

Every partition pin is an M5 stub 0.084 um long at the edge. The partition's own wire and via pad
on the pin's track go on past it, for example to y = 91.957 um under the histogram's vote0_credit
pin, whose stub ends at 91.986 um. The abstract wrote that metal as an obstruction. A top wire that
lands on the pin merges with the stub, and the end-of-line keep-out of M5 (LEF58_EOLKEEPOUT, 0.048
um forward) then finds the obstruction beyond the stub's end and takes it for a foreign shape. In
the GDS the same metal is the pin's own net, so the DRC group sees nothing there.

The sign-off checker is OpenROAD's, run again on the DEF with the LEFs. Run on the same DEF and
LEFs over the box (540, 110) to (620, 120) um, it reported 106 markers, where the flow's router
reported none in its own check. The router does not apply this rule to a block's obstructions, so
only the sign-off routing group can find these faults.

Fix
---

The abstract now extends each signal pin over its own net's wires and via pads on the pin layer,
within the 1 um edge band and joined to the stub. The shapes come from the partition's database, not
from the obstructions. An obstruction wholly covered by an extension is dropped, because even one
that ends flush with the pin's new end was marked.

That first fix left two markers, at the histogram's vote2_valid pin:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M5: 2 in .../routing/violations.txt: _04430_ and inst:u_hist at
   606.624 114.637 um, _04430_ and inst:u_hist at 606.636 114.637 um

There the abstract had bridged the 0.072 um gap between the pin's via pad and the end of net4574's
wire with one obstruction (61.632 to 61.752 um, y 91.957 to 91.976 um), which no net holds. An
obstruction that touches an extension and is neither covered by it nor by the pin's own net is
now trimmed back to 0.048 um from the extension. One that the pin's wire covers past the band,
such as the lanes' clk, is kept. Trimming can also remove real metal of another net that lies
within 0.048 um of a pin's own wire inside the band. The top's route blockages leave only a 0.1 um
band open, and no top wire reaches such metal there.

Results
-------

Both layouts were built from the top netlist of the constraints that time chain 7 on reg_clk. The
second also took the slew margin of 30% in global routing. The routing group ran on each, and the
DRC group on the second.

==========================================  ==============  ============================  ==========
Layout                                      Routing rules   DRC (M6.W.2, V6.S, M4.S.2)    Top WNS,
                                                                                          hold (ps)
==========================================  ==============  ============================  ==========
full sign-off before this change            1106, FAIL      549, 38,192, 318, FAIL        +26.3,
                                                                                          +8.6
                                                                                          (sign-off)
pins over their own wire                    2, FAIL         not run                       +11.4,
                                                                                          +11.1
bridges trimmed at the pins                 0, PASS         0, 0, 0, PASS                 +46.3,
                                                                                          +8.1
==========================================  ==============  ============================  ==========

The DRC figures of the first row come from a layout built before the top grid's seven-cut via stacks
(see "DRC at the SRAM pins"), so the last row shows those stacks and the empty SRAM cell on the new
layout. The DRC group ran on the 201 of 1,001 windows that its default seed draws, the same draw
that held the earlier markers, and its stock rules held 103,458 markers, which it does not judge. A
second draw (seed 7) also passed, with 107,378 stock markers. Together the two draws cover at most
402 of the windows, and the rest are unchecked.

The flow's figures are those of its final stage, and every detailed route ended with no marker. No
worst path of the new layouts runs through a partition pin. The first ran from
u_router.last_time_q[36] to u_router.fifo_q[3][11][6] (+11.4 ps), and the second from hist_ready to
u_hist_out.store_q[2][84] (+46.3 ps), with the router next at +52.3 ps. Sign-off slack, electrical,
LVS, grid and IR drop were not run on these layouts.
