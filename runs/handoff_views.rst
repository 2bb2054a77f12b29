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

The cause was found later on the release 1.1 layout, and the read-back was fixed. See Views against
flat timing below.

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
- The read-back's reference is the midpoint of the view's two latencies, not the mean over the
  registers that sign-off takes. At SS the two are 52 ps apart for ``clk``, so the reference can be
  off by up to 26 ps.
- The resets, ``scan_en`` and ``test_mode`` were not timed. ``scan_in[7]`` and ``scan_out[7]`` were
  timed at 0.4 ns on ``reg_clk``, tighter than their 2.5 ns in the constraints.
- The views hold func mode only. Shift-mode timing of the scan ports is in no view. Views against
  flat timing below adds shift-mode views.
- The view writer warned that it leaves out path exceptions with ``-through`` or ``-to``. At the top
  these are the crossings between ``clk`` and ``reg_clk``, inside the block.
- The view has no arc from ``rst_n`` to ``reg_ack``, although ``reg_ack`` falls on either reset.
  Whether that path runs through a synchronizer's clear was not looked at. It does, and the arc is
  added in Views against flat timing below.
- The M9 straps, as pins in the DEF and the abstract, run 9 nm past the outline at the north and south edges
  (0 to 126.36 um against -0.009 to 126.369 um). They were left as drawn.
- The chain files were compared with the stitching's record and the flushed lengths, not read by a
  test generator.

Self-contained hand-off SDC
---------------------------

The constraints that ``make handoff`` copied into the hand-off were the project's own, and each of
them sources the sign-off command's helper and takes its budgets from ``at_mean_arrival``. Without
that file they do not read. ``make handoff`` now writes one file for each level, mode and corner
instead, ``constraints/<level>.<mode>.<corner>.sdc``, and reads it back against the project's
constraints before it writes the manifest.

``make handoff-sdc`` (``scripts/handoff_sdc.py`` with ``scripts/handoff_sdc.tcl``) runs one session
for each level, mode and corner on the final layout: the ``9_eco`` netlist and SPEF, the cell
libraries and SRAM view of that corner alone, the partitions' Liberty views of that corner at the
top, ``clock_tree_built`` set, and the project's constraints. The session records the words that
``at_mean_arrival`` returns, and the script writes the project's file again with the ``source`` line
dropped and each budget given as ``-clock clk -reference_pin [get_pins {...}]``. It takes the modes
from the files in ``constraints/``, so a ``capture`` file will be picked up once it exists, and fails
on any other use of the helper, any other ``source`` and any variable left over. The views have TT,
so it writes SS, TT and FF.

``make handoff-sdc-check`` (``scripts/handoff_port_slack.tcl``) times every port of every level in
two sessions at each corner and in each mode, one under the project's file and one under the
hand-off's, both on the hand-off's netlist and SPEF and, at the top, the partitions' Liberty views
from ``build/handoff``. The hand-off session replaces ``source`` with a procedure that refuses any
path outside ``build/handoff``, and fails if ``at_mean_arrival`` or ``mean_clock_arrival`` exists
after the file is read or if a reference pin names anything but one pin. The script also reads the
text of each hand-off file for a ``source`` of another file and for the helper's names. It writes the
table ``build/checks/handoff_sdc/port_slack.tsv`` and fails on a difference over 1 ps, a port in one
table only, a path on one side only, an unparsed line, a session that fails or times out, a missing
hand-off file, and any ``.sdc`` in the hand-off that it did not read.

Both ran on release 1.1's layout in ``build/flow`` (commit c7ed73c), with the scripts of commit
cc492a0. ``make handoff`` itself was not run, because it depends on ``make layout``. The hand-off's
netlists, SPEF and views were first compared with ``build/flow`` and are byte-equal to the ``9_eco``
files and views there. The manifest was then written again with ``scripts/handoff_manifest.py``
from the earlier manifest's entries and the new files' own.

======================================  ============================  ===============================
Run                                     Sessions                      Wall time
======================================  ============================  ===============================
``make handoff-sdc``                    18                            24.0 s, at most 1.7 s a session
``make handoff-sdc-check``              36                            37.3 s, at most 1.6 s a session
======================================  ============================  ===============================

A second ``make handoff-sdc`` wrote byte-equal files. The reference registers, the same in both
modes:

===========  ======  =====================================================  ============
Level        Corner  Reference of ``clk`` (clock pin ``CLK``)               Mean arrival
===========  ======  =====================================================  ============
ofe_lane     SS      ``u_accum.g_axis[0].g_level[1].g_node[2].sum_q[1]``    167.4 ps
ofe_lane     TT      ``u_map.win_tc[13]``                                   120.7 ps
ofe_lane     FF      ``u_map.result_count[2]``                              94.5 ps
ofe_hist     SS      ``u_drain.buffer_data_q[0][30]``                       185.2 ps
ofe_hist     TT      ``u_rx.g_lane[2].ring_q[9][10]``                       136.3 ps
ofe_hist     FF      ``u_bank5.e_data_q[45]``                               108.3 ps
cartmel_ofe  SS      ``g_event_link[3].g_stage[0].u_stage.data_q[28]``      321.2 ps
cartmel_ofe  TT      ``u_router.fifo_q[3][9][27]``                          245.2 ps
cartmel_ofe  FF      ``g_event_link[1].cfg_q[40]``                          202.3 ps
===========  ======  =====================================================  ============

Each register name ends in ``$_DFF_P_`` or ``$_DFFE_PP_``. At the top, ``reg_clk`` counts from
``u_reg_port.rdata_q[4]`` at SS (66.7 ps) and TT (49.2 ps) and from ``u_reg_port.addr_q[3]`` at FF
(39.5 ps).

Result
~~~~~~

::

    handoff sdc check: ofe_lane func SS: 107 ports, 208 slacks compared, 6 without a path under both, worst difference 0.000 ps, 0 over 1.0 ps
    handoff sdc check: ofe_hist func FF: 216 ports, 426 slacks compared, 6 without a path under both, worst difference 0.000 ps, 0 over 1.0 ps
    handoff sdc check: cartmel_ofe shift SS: 294 ports, 516 slacks compared, 72 without a path under both, worst difference 0.000 ps, 0 over 1.0 ps
    handoff sdc check: 7404 rows in build/checks/handoff_sdc/port_slack.tsv
    handoff sdc check: worst difference over every level, mode and corner 0.000 ps
    HANDOFF_SDC_CHECK PASS 18 level, mode and corner sets within 1.0 ps

Every mode and corner of a level gave the counts of that level's line above. Of the 7,404 rows,
6,900 have a path under both files and are equal at the table's 0.001 ps. The other 504 have a path
under neither: the clock pins, ``scan_en`` and ``test_mode`` at every level, and at the top also the
hold of ``rst_n`` and ``reg_rst_n``, which are false paths, and the 31 inputs that the block does not
read. Lines of the table, in ps:

::

    level        mode   corner  port          direction  check  project   handoff   difference
    cartmel_ofe  func   SS      ev_ready      output     setup  68.281    68.281    0.000
    cartmel_ofe  func   SS      ev_valid      input      setup  57.182    57.182    0.000
    cartmel_ofe  func   SS      hist_ready    input      hold   77.059    77.059    0.000
    cartmel_ofe  func   FF      reg_wdata[5]  input      hold   9.574     9.574     0.000
    cartmel_ofe  shift  SS      scan_out[7]   output     hold   539.143   539.143   0.000
    ofe_lane     func   FF      in_valid      input      hold   13.711    13.711    0.000
    ofe_hist     func   SS      vote1_credit  output     setup  502.457   502.457   0.000
    ofe_hist     shift  TT      rst_n         input      hold   202.108   202.108   0.000

========================================  =========================  ================================
                                          Before                     After
========================================  =========================  ================================
Constraint files in the hand-off          6, one a level and mode    18, one a level, mode and corner
Files that source another file            6 (the helper)             none
Read with sourcing outside it refused     fails                      passes
Largest port slack difference             not measured               0.000 ps
========================================  =========================  ================================

Seen to fail
~~~~~~~~~~~~

With the helper's ``source /opt/signoff/sdc.tcl`` put back into a copy of the hand-off, in
``ofe_lane.func.SS.sdc`` above its budgets, ``make handoff-sdc-check HANDOFF=...`` failed both in the
text and in the session::

    handoff sdc check: build/scratch/handoff_source/constraints/ofe_lane.func.SS.sdc line 32 sources /opt/signoff/sdc.tcl
    handoff sdc check: build/scratch/handoff_source/constraints/ofe_lane.func.SS.sdc line 32 names the budget helper: source /opt/signoff/sdc.tcl
    handoff sdc check: ofe_lane func SS handoff: port slack: refused 1 sourced files: /opt/signoff/sdc.tcl
    handoff sdc check: ofe_lane func SS handoff: HANDOFF_PORT_SLACK FAIL ofe_lane SS build/scratch/handoff_source/constraints/ofe_lane.func.SS.sdc sources files outside the hand-off
    HANDOFF_SDC_CHECK FAIL 2 findings

The project's own ``constraints/ofe_lane.func.sdc``, as the hand-off held it before, failed the same
way in a hand-off session at SS (``refused 1 sourced files: /opt/signoff/sdc.tcl``). The check also
failed on a copy with the ``in_valid`` setup budget of ``ofe_lane.func.FF.sdc`` raised by
2 ps (``in_valid setup differs by -2.000 ps``), on a copy without ``cartmel_ofe.shift.TT.sdc`` and with
the project's ``cartmel_ofe.func.sdc`` beside the others (``no ...cartmel_ofe.shift.TT.sdc``, ``is in
the hand-off and was not read back``), and its table reader on a table line with a slack of ``abc``
(``unparsed line 4``, called alone, outside make).

The sign-off command's timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command resolves the helper in a timer of its own. Given the same layout and the
project's constraints of the functional mode at SS and FF, that timer chose other reference
registers for ``clk`` at every level (the same ones for ``reg_clk``). At the top at SS the two
registers' clock arrivals are within 0.25 ps. Those registers were put in place of the hand-off's
in a copy, and the read-back then found port slack differences of up to 30.2 ps at the top
(``ev_ready`` setup at SS, 68.3 ps against 38.1 ps), 6.5 ps in the histogram and 5.0 ps in the
lane. The report of that ``ev_ready`` path shows the cause: the clock pessimism removed between the
reference register and the port's register is 38.0 ps with the hand-off's register and 8.0 ps with
the other, which shares less of the tree. The hand-off therefore matches the project's constraints
as the project's own checks read them, and not the sign-off command's port slack at those ports.

That second timer also read the hand-off files of ``ofe_hist`` and ``cartmel_ofe`` (functional
mode, SS) with sourcing outside the hand-off refused, without an error and with a path at the same
ports. Its port slack differs from the check's by up to 22.4 ps in the histogram (``out_valid``
setup) and 38.8 ps at the top (``scan_out[2]`` setup). That is a difference between the two timers
on the same constraints, which the read-back does not judge, and its cause was not looked into.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- ``make handoff`` as a whole, and hence the new ``handoff`` recipe end to end. Its two new steps ran
  alone on the existing hand-off.
- No ``capture`` file exists, so the pick-up of a third mode was not exercised.
- The branch that fails on a port present in one table only was not seen to fail, because both
  sessions read the same netlist.
- No session with several corners read the files, and no chip-level tool placed the block with
  them.
- The choice of reference register that the sign-off command's timer makes was compared in the
  functional mode only, at SS and FF.

Views against flat timing
=========================

This section covers the release 1.1 layout (commit c7ed73c) in the build folder. The view writer
(``flow/abstract.tcl``) was run directly, one session a corner and mode with the views rule's
settings and 4 threads, into scratch folders, so that no layout and no view of the build was
rewritten. Run as released, it reproduces the release views byte for byte. Flat timing of the
block's own ports was run one session a corner on the netlists and parasitics that ``make
flat-timing`` had extracted (``scripts/flat_port_slack.tcl``), and the views were read back with
``scripts/check_block_views.tcl``.

With the release read-back, the views read up to 64.8 ps more setup slack and 48.0 ps more hold
slack than flat timing at SS, both at ``scan_out[5]``. The gap was 4 to 18 ps on the register port,
whose clock tree is 50 ps long, and 13 to 65 ps on the ports of ``clk``, whose tree is 300 ps long.

Causes tested
-------------

Each candidate was tested by changing one thing, writing the view again or reading it back, and
comparing the view or its port slack. Gaps are the greatest excess of the view's slack over flat
timing's at SS, setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Change
     - Effect on the view
     - Gap at SS, setup / hold (ps)
   * - None (release views, release read-back)
     - \-
     - 64.8 / 48.0
   * - Derates removed at writing
     - Checks move by 35 ps (setup) and 25 ps (hold). Clock-to-output arcs and clock tree latency
       stay byte for byte.
     - 64.8 / 60.3 (inputs 52.8 / 60.3)
   * - Budgets' reference pin removed at writing
     - None, byte for byte, with the clocks propagated
     - 64.8 / 48.0
   * - Neighbour drive on every input and on the clock ports at writing
     - None, byte for byte
     - 64.8 / 48.0
   * - Output load removed at writing
     - None, byte for byte
     - 64.8 / 48.0
   * - Read-back derates the view's delay arcs by 5 %
     - (reading only)
     - 25.5 / 34.0
   * - Read-back counts the budgets from the reference register's derated arrival
     - (reading only)
     - 37.5 / 34.0
   * - Both of the above
     - (reading only)
     - 4.8 / 6.6
   * - Both, and flat timing without the neighbour drive on the clock ports
     - (flat timing only)
     - -0.1 / 1.7

The writer derates the setup and hold checks, which hold the capture clock's latency inside the
block, but leaves the clock-to-output arcs and the clock tree latency underated. It ignores the input
and output delays with their reference pin, and the driving cells and loads. A reader that derates the
view's delay arcs, as the top's sign-off does with the constraints' 5 % on every cell, gets the launch
side right. The release read-back set no derate, so the outputs read 25 to 40 ps too much slack. It
then counted the budgets from the midpoint of the view's least and greatest latency (306.5 ps at SS,
with an ideal clock at the pin). Flat timing counts them from the reference register's late arrival
on setup of an input and from its early arrival on hold, 5 % apart each way, with no reconvergence
credit between that register and the one at the port. That was most of the rest. The last 5 ps of
hold at SS was the neighbour's drive on the clock port, which flat timing puts before the clock tree
and the release read-back left out.

The writer propagated the clocks only through a side effect of the budget helper, which sets them
propagated while it picks the reference register. With the helper's reference left out, the view was
written with ideal clocks (a ``min_clock_tree_path`` of 0 ps). The writer now propagates them itself.

Partition views at the top
--------------------------

The partitions' views are read by the top with real clocks and the top's 5 % derates, and no budget
reference is involved there. The top's extracted netlist with the partitions' views, timed under the
top's functional constraints, read the same slack as flat timing at every partition pin within 1.5 ps
(SS and FF, 617 pins, setup and hold). That was a one-off session of the form of
``scripts/flat_port_slack.tcl`` with the partitions linked from their views, and it was not kept. The
fix leaves the partitions' functional Liberty views and every abstract byte for byte as they were,
at every corner, so the partitions' port slack moves by 0.0 ps and the top needs no new layout for
it. Only the block's own functional view changes, in its reset arcs (see Arcs below).

Fix
---

The view writer now writes, beside each Liberty view, the register that the budgets count from (the
one that the budget helper picks), with its early and late clock arrival under the corner's derates
and with the neighbour's drive on the clock ports, as sign-off measures it
(``<level>_<corner>.reference``, in the hand-off). At SS:

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 10 10

   * - Level
     - Register
     - Early (ps)
     - Late (ps)
     - Mean (ps)
   * - cartmel_ofe
     - ``g_event_link[3].g_stage[0].u_stage.data_q[28]`` on ``clk``
     - 297.9
     - 344.5
     - 321.2
   * - cartmel_ofe
     - ``u_reg_port.rdata_q[4]`` on ``reg_clk``
     - 60.5
     - 72.9
     - 66.7
   * - ofe_lane
     - ``u_accum.g_axis[0].g_level[1].g_node[2].sum_q[1]``
     - 152.8
     - 181.9
     - 167.4
   * - ofe_hist
     - ``u_drain.buffer_data_q[0][30]``
     - 170.2
     - 200.3
     - 185.2

The read-back now propagates each clock from the neighbour's drive, as the block's constraints do,
derates the view's delay arcs by 5 %, and counts each port delay from the reference: an input's
budget plus the reference's late arrival for setup and its early arrival for hold, and an output's
budget less them the other way round. It takes the port delays of the mode's constraints, which are
wider than the limits' budgets for the scan ports of ``reg_clk`` in func (2.5 ns) and for the register
port in shift (5.0 ns).

``make views-vs-flat`` compares every port of the block at SS, TT and FF, setup and hold, in func and
in shift, and fails where the view reads more than 5 ps over flat timing, where a port or an arc is
missing, or where a line does not parse. It was seen to fail on a reference moved 20 ps early (18.4 ps
over flat at every event input), on a view with ``hist_ready`` renamed, on the release view without the
reset arc, on a flat table without ``hist_valid`` and on a flat table with a word for a slack. Worst
excess of the view over flat timing, in ps, from ``make views-vs-flat`` on the views that the fixed
writer wrote from this layout:

======  ============  ===========  =========================  ========================
Corner  Setup before  Hold before  Setup after (func)         Hold after (func)
======  ============  ===========  =========================  ========================
SS      64.8          48.0         0.1 (``reg_addr[2]``)      1.3 (``ev_data[2]``)
TT      47.1          37.5         0.1 (``reg_addr[0]``)      3.8 (``scan_in[4]``)
FF      37.8          30.9         0.8 (``hist_data[54]``)    5.2 (``scan_in[4]``)
======  ============  ===========  =========================  ========================

The shift mode reads the same excesses. The check therefore still fails at FF, on the hold of
``scan_in[4]`` (94.5 ps through the view, 89.3 ps flat). Flat timing picks its reference register
among all registers of the flat netlist, at FF a lane register (``u_lane1/u_map.bank_data[40]``,
183.2 to 211.6 ps). The writer, like the top's sign-off, sees the partitions as macros and picks
among the top's own registers (188.1 to 216.6 ps), 4.9 ps later. Every input's hold reads that much
more through the view at FF, and ``scan_in[4]`` had 0.3 ps on top of it. The miss stands in
signoff/pending.

At SS and TT the outputs read up to 27.1 ps less through the view than flat (``ev_ready`` hold at SS),
because flat timing credits the clock tree that the launching register shares with the reference
register, and the view can't.

Arcs
----

At each corner the check also lists every pair of ports, or of a port and a clock, that a path joins
in flat timing, and fails on one that has no arc or check in the view. Flat timing as the project runs
it (without timing through the registers' asynchronous set and clear) joins 263 pairs, and the release
view has all of them. ``rst_n`` to ``reg_ack`` is not among them: ``reg_ack`` falls on a core reset
through the clear of ``u_core_reset.synced`` and then that of ``u_reg_port.u_core_sync.q``, and the
timer, like the writer, does not time through a set or clear pin by default. Flat timing with that
timing turned on joins two more pairs: ``rst_n`` to ``reg_ack`` (830 ps at SS), and ``clk`` to
``reg_ack``, which starts at the clock pin of ``u_core_reset.synced``. That register falls only
through its clear, so the second pair is not a real path, and the check counts only the pairs from
inputs there.

The writer now writes a second view of the same session with that timing turned on and takes from it
the unclocked arcs (``scripts/reset_arcs.py``). The block's view gains ``rst_n`` to ``reg_ack``, and the
reset assertion arcs become the ones through the synchronizers' clears:

=============================  ===========  ==========
Arc, late fall at SS           Before (ps)  After (ps)
=============================  ===========  ==========
``rst_n`` to ``reg_ack``       none         769.7
``rst_n`` to ``hist_valid``    342.2        593.4
``rst_n`` to ``ev_ready``      451.2        594.0
``reg_rst_n`` to ``reg_ack``   205.3        317.7
=============================  ===========  ==========

The older arcs ran through the test mode bypass of the reset synchronizers. The bypass mux was
mapped to an OA222 with a consensus term, in which case analysis on ``test_mode`` cuts no arc. The
clocked arcs and the checks stay those of the plain view, because the second view also has clock
paths through clear pins that only a release starts (with them the minimum period of ``clk`` read
1,099 ps). The partitions have no unclocked arc, so their views are unchanged. Through the views,
``rst_n`` now reads -93.7 ps at SS against its bound of one period less the output budget of
``hist_valid`` (1,000 less 450 ps), where flat timing without the set and clear reads +107.7 ps
through the bypass. Flat timing with it reads -93.1 ps.

Shift mode
----------

The writer also writes a shift-mode view of every level and corner, from the shift constraints
without driving cells and with a budget reference of its own. The top's shift sessions read the
partitions' shift views. The block's shift view differs from its functional one by up to 22 ps in
the reset arcs, which now run through the synchronizers' bypass, by up to 6.5 ps in the reset checks
and by up to 2.5 ps in the clock-to-output arcs of ``ev_ready`` and ``reg_ack``. The partitions'
shift views have the same arcs as their functional ones. Worst slack of the scan ports in shift, in
ps, through the view and in flat timing:

==============  =================  =================  ================  ================
Ports           Setup SS, view     Setup SS, flat     Hold FF, view     Hold FF, flat
==============  =================  =================  ================  ================
``scan_in``     5,566.6            5,567.6            26.8              22.7
``scan_out``    5,328.6            5,340.8            59.7              75.4
==============  =================  =================  ================  ================

Not checked
-----------

- The fixed views were not written by ``make views-*``, which would have rebuilt from synthesis here,
  and the hand-off in the build folder still holds the release views without references. ``make
  handoff`` writes the new files.
- Through a view, a bound that ignores clock latency (the resets' ``set_max_delay
  -ignore_clock_latency``) still counts the capture latency inside the view's setup arcs, so paths from
  a reset into the block's registers read up to the clock latency too much slack. The read-back times
  the resets only to the outputs of their own clock.
- No tool other than the place and route tool's timer read the views, and no chip-level placement ran
  on the abstract.
