Runs
====

Every layout run that decided something, in order. WNS, TNS and hold are the flow's own figures at the
stage reached (placement and global route on estimated wires, final on extracted ones, worst of the
slow and fast corners), or sign-off's where the row says so. Overflow is that of global routing, which
stops on any. Markers are those left by the detailed router. Area is the standard-cell area with taps,
without fill, and for a partition its utilization. Figures that rest on the typical-only SRAM view
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 9 11 9 8 8 7 7 14 11

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Markers
     - Area (um2)
     - Record
   * - first placement
     - lane / hist / top
     - placement
     - +25.9 / +62.6 / -9.4
     - 0 / 0 / -9.4
     - not run
     - not run
     - not run
     - 4,346 (45.5%) / 4,213 (45.3%) / 3,281
     - first_placement
   * - 6:1 outline
     - lane / hist
     - placement
     - +27.0 / +64.7
     - 0 / 0
     - not run
     - not run
     - not run
     - 4,342 (49.0%) / 4,204 (47.9%)
     - outline_6to1
   * - pins beside straps
     - lane
     - detailed route
     - +24.7 (global route)
     - 0
     - +10.6
     - 0
     - 1
     - not reported
     - partition_route
   * - fill of every flavour
     - lane
     - fill (failed)
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not reported
     - partition_route
   * - SRAM clock on a leaf
     - hist
     - detailed route
     - +58.5 (global route)
     - 0
     - +13.0
     - 0
     - 0
     - not reported
     - partition_route
   * - partitions to GDS
     - lane / hist
     - GDS
     - +28.6 / +47.2
     - 0 / 0
     - +10.4 / +11.9
     - 0 / 0
     - 0 / 0
     - 4,601 (51.9%) / 4,506 (51.3%)
     - partition_route
   * - sign-off slack and electrical
     - lane
     - sign-off (two groups)
     - +29.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 4,601 (51.9%)
     - electrical
   * - abstract closed over partitions
     - top
     - detailed route
     - +71.7 (global route)
     - 0
     - +10.1
     - 0
     - 2,316
     - not reported
     - top_pin_access
   * - edge shapes kept, band 0.3 um
     - top
     - detailed route
     - +69.9 (global route)
     - 0
     - +10.4
     - 0
     - 8
     - not reported
     - top_pin_access
   * - edge shapes hardly grown, band 0.1 um
     - top
     - detailed route
     - +45.4 (global route)
     - 0
     - +10.8
     - 0
     - 8
     - not reported
     - top_pin_access
   * - pins three tracks apart
     - top
     - detailed route
     - +59.1 (global route)
     - 0
     - +10.3
     - 0
     - 0
     - not reported
     - top_pin_access
   * - strong trunk cells
     - top
     - GDS
     - -5.8
     - -60.6
     - +10.5
     - 0
     - 0
     - 3,215
     - top_clock
   * - tree evened on global routes
     - top
     - detailed route
     - +16.6 (global route)
     - 0
     - +10.8
     - 0
     - 0
     - not reported
     - top_clock
   * - trunk on M6 and M7
     - top
     - GDS
     - +34.0
     - 0
     - +7.4
     - 0
     - 0
     - 3,248
     - top_clock
   * - buffers at ports
     - lane / hist
     - GDS, sign-off (two groups)
     - +29.0 / +125.5 (sign-off)
     - 0 / 0
     - +10.7 / +11.1 (sign-off)
     - 0 / 0
     - 0 / 0
     - 4,587 (51.7%) / 4,463 (50.9%)
     - electrical
   * - buffers at ports
     - top
     - GDS
     - -1.8
     - -3.8
     - +10.8
     - 0
     - 0
     - not reported
     - top_clock
   * - M7 straps in the core grid
     - top
     - detailed route
     - -11.2 (global route)
     - -11.2
     - +10.1
     - 0
     - 303
     - not reported
     - top_clock
   * - M7 straps over the partitions
     - top
     - GDS, sign-off (two groups)
     - +0.4, +33.0 (sign-off)
     - 0
     - +9.8, +9.9 (sign-off)
     - 0
     - 0
     - 3,119
     - top_clock
   * - outline from the routed area
     - lane / top
     - GDS
     - +38.1 / +38.3
     - 0 / 0
     - +10.6 / +11.2
     - 0 / 0
     - 0 / 101
     - 4,184 (49.1%) / 3,071
     - outline_6to1, top_clock
   * - top straps keep the halo
     - top
     - GDS
     - +21.8
     - 0
     - +8.2
     - 0
     - 0
     - 3,085
     - top_clock
   * - second outline from the routed area
     - lane / hist / top
     - GDS, sign-off (two groups)
     - +35.0 / +120.9 / +36.2 (sign-off)
     - 0 / 0 / 0
     - +10.0 / +10.1 / +8.5 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,144 (51.5%) / 4,456 (51.8%) / 3,091
     - outline_6to1, electrical
   * - slew repair before timing repair
     - hist
     - GDS, sign-off (two groups)
     - +107.7 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 4,478 (52.1%)
     - electrical
   * - slew repair after timing repair too
     - hist
     - GDS
     - +67.3
     - 0
     - +9.7
     - 0
     - 0
     - 4,511 (52.4%)
     - electrical
   * - slew repair on the rerouted nets
     - hist
     - GDS
     - +19.1
     - 0
     - +9.6
     - 0
     - 0
     - 4,519 (52.5%)
     - electrical
   * - slew margin of 40%
     - hist
     - GDS
     - -105.2
     - -731.2
     - +9.6
     - 0
     - 0
     - 4,543 (52.8%)
     - electrical
   * - M5 and M6 kept back less
     - lane / hist / top
     - GDS, sign-off (two groups)
     - +35.5 / +112.5 / +48.2 (sign-off)
     - 0 / 0 / 0
     - +9.6 / +9.7 / +9.6 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,092 (50.8%) / 4,510 (52.4%) / 3,169
     - electrical
   * - SRAM left empty in the GDS
     - lane / hist / top
     - GDS, sign-off (drc)
     - +45.8 / +98.2 / +19.4
     - 0 / 0 / 0
     - +10.6 / +10.8 / +8.1
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,129 (51.3%) / 4,489 (52.2%) / 3,152
     - sram_pin_drc, flat_timing
   * - short via stacks in the top grid
     - top
     - GDS, sign-off (drc)
     - +43.8
     - 0
     - +8.7
     - 0
     - 0
     - 3,167
     - sram_pin_drc, flat_timing
   * - post-route slew repair
     - lane / hist / top
     - GDS, sign-off (hist four groups, lane and top two)
     - +50.7 / +106.3 / +78.3 (sign-off)
     - 0 / 0 / 0
     - +10.1 / +10.8 / +8.4 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,129 (51.3%) / 4,502 (52.3%) / 3,222
     - eco
   * - pins over their own wire
     - top
     - GDS, sign-off (routing)
     - +11.4
     - 0
     - +11.1
     - 0
     - 0
     - 3,182
     - top_routing_rules
   * - bridges trimmed at the pins
     - top
     - GDS, sign-off (drc, routing)
     - +46.3
     - 0
     - +8.1
     - 0
     - 0
     - 3,189
     - top_routing_rules
   * - whole sign-off passes
     - lane / hist / top
     - sign-off, all groups
     - +50.7 / +106.3 / +78.3 (sign-off)
     - 0 / 0 / 0
     - +10.1 / +10.8 / +8.4 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,129 (51.3%) / 4,502 (52.3%) / 3,042
     - signoff_pass
   * - rebudget, even split
     - lane / hist / top
     - GDS (flow)
     - +41.2 / -13.7 / +31.0
     - 0 / -13.7 / 0
     - +11.7 / +11.9 / +11.4
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,106 (51.0%) / 4,479 (52.1%) / 3,187
     - rebudget
   * - rebudget, 50 ps margin
     - lane / hist / top
     - sign-off, all groups
     - +25.6 / +78.7 / +46.9 (sign-off)
     - 0 / 0 / 0
     - +9.3 / +12.4 / +9.9 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,082 (50.7%) / 4,452 (51.8%) / 3,225
     - rebudget
   * - lane outline after the rebudget
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +78.7 / +66.2 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +12.4 / +9.4 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,452 (51.8%) / 3,188
     - lane_outline
   * - release 1.0, fresh clone, release bars
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +78.7 / +66.2 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +12.4 / +9.4 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,452 (51.8%) / 3,188
     - release_1_0
   * - three vote slots (not kept)
     - hist
     - final
     - +26.3
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 4,596 (53.4%)
     - vote_queue_slots
   * - two vote slots, whole sign-off of ee2a560
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +38.0 / +36.1 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +10.6 / +9.0 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,186
     - signoff_1_1
   * - receiver merge of a lane's votes (not kept)
     - hist
     - final, after repair
     - -61.6
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 4,772 (55.5%)
     - vote_queue_slots
   * - release 1.1, fresh clone of eb4dd5f, release bars
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +38.0 / +36.1 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +10.6 / +9.0 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,186
     - release_1_1
   * - top against budget views of the partitions, commit 4b75858
     - top
     - final, after repair
     - -23.9 (budget views)
     - -214.1
     - -16.1 (budget views)
     - 0
     - 0
     - 3,259
     - budget_sides
   * - same, 10 ps setup and 5 ps hold margins in the views (not kept)
     - top
     - post-route repair stopped
     - -35.4 (budget views)
     - not recorded
     - -10.4 (budget views)
     - not recorded
     - 0
     - not recorded
     - budget_sides
   * - whole sign-off with --record written to runs/signoff.csv in 39b1cb1, top against budget views, three modes
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +38.0 / +14.8 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +10.6 / +9.3 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,259
     - release_1_2
   * - release 1.2, fresh clone of bdbc2aa, release bars
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +38.0 / +14.8 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +10.6 / +9.3 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,259
     - release_1_2
   * - release 1.2, fresh clone of e9903f1, release bars, sign-off command 1.6d, faults for the seed 11 survivors 31 and 108
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +38.0 / +14.8 (sign-off)
     - 0 / 0 / 0
     - +8.9 / +10.6 / +9.3 (sign-off)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,259
     - release_1_2
   * - top with a post-route hold repair against the budget views (scratch copy of 3b82620, not kept)
     - top
     - post-route repair, flat timing, budget check
     - -33.4 (budget views); flat -1.0 (SS)
     - not recorded
     - -8.4 (budget views); flat +9.8 (FF)
     - not recorded
     - 0
     - not recorded
     - budget_sides
   * - DRC draw of seed 23 on the release 1.2 layout
     - lane / hist / top
     - sign-off drc only
     - not run
     - not run
     - not run
     - not run
     - 0 / 0 / 0 judged
     - not recorded
     - second_draw
   * - ECO trial 1: cones tapped from their start nets (scratch, not kept)
     - top (ECO)
     - ECO stage, extraction
     - -34.9 (budget views)
     - not recorded
     - -3.1 (budget views)
     - 0
     - 0
     - not recorded
     - eco_polarity
   * - ECO trial 2: nearest buffered copies, unescaped flop names (scratch, not kept)
     - top (ECO)
     - sign-off without bench, drc and faults
     - -24.0 (budget views); sign-off parasitics and port buffers fail
     - not recorded
     - -16.1 (budget views)
     - 0
     - 0
     - not recorded
     - eco_polarity
   * - ECO trial 3: escaped names, input buffer, placement by drivers and loads (scratch, not kept)
     - top (ECO)
     - ECO stage, flat timing
     - -24.0 (budget views); flat +1.4 (SS)
     - not recorded
     - -16.1 (budget views); flat +9.8 (FF)
     - 0
     - 0
     - not recorded
     - eco_polarity
   * - ECO kept: clk leaf with 20 ps of slack, M2 to M4, LVT launch of the worst flat path
     - top (ECO)
     - sign-off, all groups (first whole run, --record)
     - +17.7 (sign-off); flat +4.7 (SS)
     - 0
     - +8.7 (sign-off); flat +9.8 (FF)
     - 0
     - 0
     - 3,087 (sign-off cell area)
     - eco_polarity
   * - release 1.3, fresh clone of 5d84273, release bars (ECO configuration again at e35f69c)
     - lane / hist / top / ECO'd top
     - sign-off, all groups
     - +33.6 / +38.0 / +14.8 / +17.7 (sign-off); flat +4.7 (SS)
     - 0 / 0 / 0 / 0
     - +8.9 / +10.6 / +9.3 / +8.7 (sign-off); flat +9.8 (FF)
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,259 / 3,087 (sign-off cell area)
     - release_1_3
   * - top from the RTL of release 1.4, first layout
     - top
     - post-route repair (stopped)
     - -37.7 (budget views)
     - -255.1
     - -10.8 (budget views)
     - 0
     - 0
     - not recorded
     - register_port_resets
   * - 25 ps flow margin on hist_ready
     - top
     - post-route repair (stopped)
     - -91.9 (global route); -6.0 after repair
     - -22,483.0 (global route)
     - -10.5
     - 0
     - 0
     - not recorded
     - register_port_resets
   * - held buffer on ports the placed repair leaves bare
     - top
     - sign-off, all groups
     - -21.9 (budget views); +20.6 (sign-off); flat +10.4 (SS)
     - -93.8 (budget views)
     - -11.1 (budget views); +10.4 (sign-off); flat +9.8 (FF)
     - 0
     - 0
     - 3,105 (sign-off cell area)
     - register_port_resets
   * - clock gating, first attempt
     - lane / hist / top
     - post-route repair (top stopped)
     - +20.0 / +12.5 / -296.0
     - not recorded
     - +10.2 / +11.0 / -11.5
     - 0
     - 0
     - not recorded
     - clock_gating
   * - clock gating, second attempt: histogram port registers by their pins
     - lane / hist / top
     - sign-off slack, clocks and electrical (lane whole)
     - +26.0 / +47.3 / +30.7 (sign-off); flat -8.5 (SS)
     - 0
     - +9.5 / +9.9 / +4.9 (sign-off)
     - 0
     - 0
     - 3,897 lane (sign-off cell area)
     - clock_gating
   * - release 1.4, fresh clone of 280f21a, release bars
     - lane / hist / top
     - sign-off, all groups
     - +33.6 / +38.0 / +20.6 (sign-off); flat +10.4 (SS)
     - 0 / 0 / 0
     - +8.9 / +10.6 / +10.4 (sign-off); flat +9.8 (FF)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 4,158 (53.0%) / 4,503 (52.4%) / 3,284
     - release_1_4
