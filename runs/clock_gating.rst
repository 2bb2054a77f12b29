Clock gating
============

The requirements list clock gating among the modes, and no level's netlist holds a clock gate:
synthesis infers none, and no module instantiates ``clk_gate``. Two attempts to restore inferred
gating were made on the RTL of this release, on the branch ``clock-gating`` (commits c24bd22 and
ebe24e8). Neither was taken into the release, and clock gating stays open.

What the attempts changed
-------------------------

* Synthesis infers gates of the kit's ICG (ICGx2, the cell of ``clk_gate``) on register sets of 8 to
  24 bits with a load enable. The gate's clock pin loads the tree like four and a half flops, so
  smaller sets save little, and 24 is the tree's leaf cluster. The synchronizers, the reset stages and
  the registers at the block's ports and on both sides of each partition port keep a free clock:
  gated, the histogram's port registers arrived up to 52.9 ps from the mean, the 128 ``out_data_q``
  registers 56 ps late, and 1,305 hold buffers left the histogram at -188 ps.
* The scan swap moves each gate's SE from its tie cell to ``scan_en``. The tree builder copies gates
  (without copies the histogram's tree went from 4 to 7 levels and its spread from 35 to 83 ps), and
  the SRAM clock pins hang only on leaves of the ungated tree. A first layout had hung ``u_bank7``'s
  SRAM on a gate's output, which only the power run's workload showed (``BENCH FAIL window 2``).
* In the second attempt the histogram's output registers were kept in a region by their south pins,
  which removed its slew miss (an 85 um net over the SRAMs, 325.8 ps against 320).

Results
-------

=============================  ========================  ========================  =======================
Figure                         Lane                      Histogram                 Top
=============================  ========================  ========================  =======================
Gates (after copies)           161 (592)                 145 (582)                 147 (466)
Gated flops                    3,183 of 5,468 (58.2%)    2,700 of 6,156 (43.9%)    2,523 of 4,162 (60.6%)
Sign-off slack, setup / hold   +26.0 / +9.5 ps           +47.3 / +9.9 ps           +30.7 / +4.9 ps
Sign-off clocks, electrical    pass                      pass                      pass
Power, sign-off workload       29.94 mW (33.05 ungated)  51.96 mW (54.46)          6.20 mW own cells
=============================  ========================  ========================  =======================

The whole block would draw about 178 mW against 195.4 mW ungated, an estimate from the levels' own
figures. ``make scan-shift`` passed on every level with the gates' SE on ``scan_en``, and failed
with 5,483 mismatches when every SE of a copy of the lane's netlist was tied low. The lane's netlist
was proved equal to the RTL with the gates read as enables. ``make vote-path-netlist`` passed.

Why it was not taken
--------------------

* Flat timing missed func SS setup by 8.5 ps, on the path from the histogram's last chain flop, which
  the region moved to the south-east corner, to its ``scan_out[1]``. The chain stitcher ends a chain
  wherever its nearest-neighbour order ends. A stitcher that ends each chain by its scan output was
  not tried.
* The top's path from ``core_rst_n`` to the ``hist_valid`` gate crosses the strip (x 255 to 670 um)
  through 8 to 10 repair buffers and swung from -296 to +32 ps between layouts of the same
  configuration. Register copies of the staged reset were refused by synthesis.
* ``make budget-check`` missed 18 histogram checks in func (-6.4 ps worst), against 9 on the ungated
  layout of this release, and in each test mode 7 lane checks (``vote_data[11]`` -22.6 ps) and 8
  histogram checks. Gating moved the partitions' mean register arrival that the budgets count from
  (lane 136.9 to 168.7 ps, histogram 164.0 to 189.6 ps).
* The histogram's equivalence is inconclusive gated and ungated, and the sequential proof of mutant
  30 of the lane came back inconclusive with gated registers. The whole sign-off of the gated lane
  passed every check but record, whose figures moved with the gates (29 passed; cells 19,069 against
  23,221 synthesized, cell area 3,896.9 against 4,124.5 um2, power 29.94 against 33.05 mW). That of
  the gated histogram and top was not run.

The next attempt starts from the branch, with the chain end and the reset path to ``hist_valid``.
