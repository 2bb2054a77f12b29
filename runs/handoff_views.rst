Hand-off views of the block
===========================

Chip integration takes ``cartmel_ofe`` as one hard block, so ``make handoff`` now writes the block's
own abstract and timing views beside those of its partitions, a scan chain file for every level and
a manifest. The views come from the signed-off layout of runs/signoff_pass.rst (the final databases
``9_eco.odb`` and their SPEF). No layout stage ran again. The GDS merges ran again on file dates.

The top goes through the same abstract flow as the partitions (``flow/abstract.tcl``): one session a
corner at SS, TT and FF, each with the cell libraries, the SRAM and the partitions' views of that
corner, from the functional constraints without ``set_driving_cell``. The abstract is written once,
in the SS session, with the partitions' edge detail and pin extensions.
``scripts/block_supply_pins.py`` then checks the supply pins and rewrites the abstract in place.

Files
-----

======================================================  =========  =============================================
File                                                    Bytes      Made by
======================================================  =========  =============================================
``build/handoff/cartmel_ofe/cartmel_ofe.lef``           1,274,023  ``views-cartmel_ofe``
``build/handoff/cartmel_ofe/cartmel_ofe_SS.lib``        727,585    ``views-cartmel_ofe``
``build/handoff/cartmel_ofe/cartmel_ofe_TT.lib``        719,267    ``views-cartmel_ofe``
``build/handoff/cartmel_ofe/cartmel_ofe_FF.lib``        740,985    ``views-cartmel_ofe``
``build/handoff/cartmel_ofe/cartmel_ofe.scan``          250,417    ``chains-cartmel_ofe``
``build/handoff/ofe_lane/ofe_lane.scan``                292,173    ``chains-ofe_lane``
``build/handoff/ofe_hist/ofe_hist.scan``                331,077    ``chains-ofe_hist``
``build/handoff/MANIFEST.txt``                          \-         ``handoff``
======================================================  =========  =============================================

``MANIFEST.txt`` lists every file of the hand-off with its size, its SHA-256 and the make target that
made it, and fails on a file without a target or a target without its file.

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro of 757.62 x 126.36 um with 294 signal pins, as the read-back
counted them:

==========  =====  =====  ============================================================
Edge        Layer  Pins   Ports
==========  =====  =====  ============================================================
north       M5     86     ``ev_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
south       M5     131    ``hist_*``
west        M4     77     ``reg_*``, ``reg_clk``, ``reg_rst_n``
==========  =====  =====  ============================================================

``VDD`` and ``VSS`` are pins with ``USE POWER`` and ``USE GROUND``, each with its 70 M9 straps
(1.6 um wide at a 10.8 um pitch) and the ends of the M1 and M2 rails and of the M8 straps at the die
edge. The writer also repeated the M9 straps as obstructions, which a router can read as a short
where the chip lands on them, so the script dropped those 140 rectangles. M9 then holds the supply pins
alone, and M1 to M8 are closed by obstructions (6,859, 6,609, 6,332, 3,963, 1,249, 75, 35 and 49
rectangles), with the shapes within 1 um of the edge kept as drawn.

Timing views
------------

Each Liberty view holds one cell with both clock pins (``clock : true``) and their latency to the
registers as ``min_clock_tree_path`` and ``max_clock_tree_path`` (rising edge, at zero input
transition):

=========  ====================  ===================
Corner     ``clk`` (ps)          ``reg_clk`` (ps)
=========  ====================  ===================
SS         279.7 to 332.0        95.1 to 100.5
TT         211.9 to 252.6        72.6 to 78.7
FF         172.8 to 207.3        60.2 to 66.6
=========  ====================  ===================

Every event, histogram and register port has its setup and hold checks or its clock-to-output arcs
on its own clock, except the 31 inputs that the block does not read (14 bits of ``ev_data`` and 17 of
``reg_wdata``), which have none. ``rst_n`` has setup checks on both clocks and ``reg_rst_n`` on
``reg_clk``, without hold checks. The asynchronous reset also shows as combinational arcs from
``rst_n`` to ``ev_ready`` and ``hist_valid`` and from ``reg_rst_n`` to ``reg_ack``.

In the functional mode the scan ports keep their arcs, because the scan flops' checks at SI do not
depend on ``scan_en``. ``scan_in[0]`` to ``scan_in[6]`` have setup and hold checks on ``clk`` and
``scan_out[0]`` to ``scan_out[6]`` clock-to-output arcs from it, and ``scan_in[7]`` and
``scan_out[7]`` belong to ``reg_clk``. ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.
The views carry no shift mode.

Scan chain files
----------------

``scripts/scan_chains.tcl`` traces each chain through the final database, from its scan input
through repeaters, scan flops and partition chains to its scan output, and writes the scan input,
scan output, clock and edge, length, inversions and order of each chain. The top's file takes the
length and inversions of a partition's chain from that partition's file. Names are as in the DEF.
It fails on a chain that breaks, branches or mixes clocks, and on a scan flop left out of every chain.

=====  =====================  ========  =======  ==========
Chain  Runs through           Clock     Flops    Inversions
=====  =====================  ========  =======  ==========
0-3    ``u_lane0`` to 3       clk       5,467    5,575
4      ``u_hist`` chain 0     clk       3,077    3,235
5      ``u_hist`` chain 1     clk       3,078    3,238
6      top flops              clk       4,083    4,083
7      top flops              reg_clk   62       62
=====  =====================  ========  =======  ==========

The lengths agree with those that the stitching recorded and that runs/scan_chains.rst flushed. The
lane chain holds 108 inverters besides its flops and the histogram's 158 and 160. Chains 0 to 4 and 6
have an odd number of inversions and return their input inverted, chains 5 and 7 unchanged.

Read-back
---------

``make block-views`` (``scripts/check_block_views.tcl``) loads the technology and cell LEFs, the
block's abstract, the corner's cell libraries and the block's Liberty view, in one session for SS and
one for FF. It links a wrapper netlist around the block alone and times every port against the
limits' budgets in func mode (``ev_*`` 0.4 ns, ``hist_*`` 0.45 ns, register port 2.5 ns, hold from
0), with the clock uncertainty of the limits and the neighbour's ``BUFx2_ASAP7_75t_R`` and 3 fF.
The timer takes the view's least latency off an ideal clock at the block's pin on early paths and
its greatest on late ones, and the script moves both to their midpoint, so the budgets count from
the mean arrival. The scan ports are timed at the block's default of 0.4 ns. From the SS session::

    block views: cartmel_ofe outline 757.620 x 126.360 um, class BLOCK
    block views: supply pin VDD, USE POWER, on M1, M2, M8, M9
    block views: supply pin VSS, USE GROUND, on M1, M2, M8, M9
    block views: 294 signal pins in the timing view, 294 in the abstract
    block views: clock clk, 1.0 ns, view latency 279.7 to 332.0 ps, budgets from 305.9 ps
    block views: clock reg_clk, 5.0 ns, view latency 95.1 to 100.5 ps, budgets from 97.8 ps
    block views: 257 ports timed, 241 of them against locked budgets, table in build/checks/block_views/cartmel_ofe_SS.tsv
    block views: worst locked setup slack 80.8 ps at ev_valid
    block views: worst locked hold slack 45.1 ps at reg_wdata[3]
    BLOCK_VIEWS PASS cartmel_ofe SS

and from the FF session::

    block views: clock clk, 1.0 ns, view latency 172.8 to 207.3 ps, budgets from 190.1 ps
    block views: worst locked setup slack 295.6 ps at hist_valid
    block views: worst locked hold slack 16.5 ps at reg_wdata[5]
    BLOCK_VIEWS PASS cartmel_ofe FF

Worst slack by port group, in ps:

==============  =====  ==========  =========  ==========  =========
Ports           Count  Setup SS    Hold SS    Setup FF    Hold FF
==============  =====  ==========  =========  ==========  =========
``ev_*`` in     51     80.8        155.3      330.8       61.0
``ev_ready``    1      182.8       133.4      339.5       68.7
``hist_ready``  1      100.9       98.0       297.6       36.9
``hist_*`` out  130    183.6       111.5      295.6       57.2
register in     25     2,332.8     45.1       2,401.8     16.5
register out    33     2,012.2     124.5      2,246.8     54.4
``scan_in``     8      165.3       106.5      369.5       33.9
``scan_out``    8      119.6       196.3      330.6       87.1
==============  =====  ==========  =========  ==========  =========

The views read more slack than flat timing of the same layout (``make flat-timing`` in the same
``make handoff`` run) at every port that both report, by 7 to 47 ps:

==================  =====  ======  ===========  ==========
Port                Check  Corner  Flat (ps)    View (ps)
==================  =====  ======  ===========  ==========
``hist_valid``      setup  SS      137.0        183.6
``hist_ready``      setup  SS      80.9         100.9
``hist_data[115]``  hold   SS      78.2         111.5
``hist_ready``      hold   SS      63.7         98.0
``hist_valid``      setup  FF      270.2        295.6
``hist_ready``      setup  FF      282.5        297.6
``hist_data[115]``  hold   FF      33.2         57.2
``hist_ready``      hold   FF      20.2         36.9
``reg_wdata[5]``    hold   FF      9.4          16.5
==================  =====  ======  ===========  ==========

Flat timing counts the budgets from one reference register with 5 % OCV between its clock path and
that of the register at the port, which the view, with the block's clock latency folded into its
arcs, cannot show. That is the likely cause, and it was not confirmed. Until it is, the view's port
slack should be read as up to about 50 ps optimistic.

The per-port tables go into the hand-off as ``port_slack/after/cartmel_ofe_views_SS.tsv`` and
``_FF.tsv``.

Each new script was seen to fail on a bad input once. The read-back failed on an abstract without
``VDD`` (``no supply pin VDD in the abstract``, ``M9 has neither obstructions nor supply pins``), on a
view with ``hist_ready`` renamed (``pin hist_ready is in the abstract and not in the timing view``),
and on budgets of 0.9 ns for ``ev_*`` (``ev_valid misses its locked budget by -419.2 ps (setup)``, 51
findings). The chain tracer failed without the lane's chain file (``chain 0 runs into ofe_lane chain
0, which no partition chain file describes``), the supply pin script on ``VSS`` with ``USE POWER``,
and the manifest on a file without a target.

Not checked
-----------

- No chip-level placement or route was run on the abstract, and no other tool read the views.
- The gap between the views and flat timing above was not explained.
- The read-back's reference is the midpoint of the view's two latencies, not the mean over the
  registers that sign-off takes. At SS the two are 52 ps apart for ``clk``, so the reference can be
  off by up to 26 ps.
- The resets, ``scan_en`` and ``test_mode`` were not timed. ``scan_in[7]`` and ``scan_out[7]`` were
  timed at 0.4 ns on ``reg_clk``, tighter than their 2.5 ns in the constraints.
- The views hold func mode only. Shift-mode timing of the scan ports is in no view.
- The view writer warned that it leaves out path exceptions with ``-through`` or ``-to``. At the top
  these are the crossings between ``clk`` and ``reg_clk``, inside the block.
- The view has no arc from ``rst_n`` to ``reg_ack``, although ``reg_ack`` falls on either reset.
  Whether that path runs through a synchronizer's clear was not looked at.
- The M9 straps, as pins in the DEF and the abstract, run 9 nm past the outline at the north and south edges
  (0 to 126.36 um against -0.009 to 126.369 um). They were left as drawn.
- The chain files were compared with the stitching's record and the flushed lengths, not read by a
  test generator.
