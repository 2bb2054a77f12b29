Scan chains
===========

Chains are stitched by location after global placement (``flow/scan_stitch.tcl``) and flushed at
netlist level by ``make scan-sim``, on the placed netlists of each level, the top with the
partitions' netlists, at a 10 ns shift period with ``reg_clk`` 6 ns behind ``clk`` and then at
10.01 ns (DR-7). The runs below read the placed netlists; ``make scan-sim`` reads the final
netlists since release 1.3 (run record *Scan shift on the final netlists*).

============  =======================================  ======================================
Level         Chain lengths                            Result
============  =======================================  ======================================
ofe_lane      5,468                                    PASS
ofe_hist      3,078 and 3,078                          PASS
cartmel_ofe   5,468 x 4, 3,078 x 2, 4,086 (clk), 62    PASS, 8 chains in 2 phases
              (reg_clk)
============  =======================================  ======================================

The lengths are those of the layout of runs/signoff_first_full.rst. On the layout of
runs/signoff_pass.rst, where each partition's reset boundary register is no longer a scan flop, the
top's chains are 5,467 x 4, 3,077, 3,078, 4,083 and 62 flops, and all pass in both phases, the
odd-length ones through the inverting case. No chain crosses between the
clock trees of two levels and no chain mixes clocks, so no lockup latch is needed. The synchronizer
and reset-stage flops are not scan flops and are in no chain. Scan enable reaches its loads through
the buffer tree that placement's repair builds, with at most 45 loads on a net.

The simulation was seen to fail on a broken chain: with one flop skipped in a copy of an earlier
lane netlist, whose chain had 6,148 flops, it printed::

    chain 0 phase 0 edge 6148: scan_out is 1, expected 0
    chain 0 phase 0 on clk: 6148 flops, not inverting, 6164 bits checked, 3046 mismatches, FAIL

and at the top chains 0 to 3 failed in both phases. A time-out and a missing simulator are
failures too.

Weaknesses: the nearest-neighbour order leaves long hops at the top (up to 610 um on chain 6), and
the stitched DEF carries no SCANCHAINS section, so the floorplan check does not count chains.
