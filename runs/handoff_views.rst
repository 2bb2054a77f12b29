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
- The views hold func mode only. Shift-mode timing of the scan ports is in no view.
- The view writer warned that it leaves out path exceptions with ``-through`` or ``-to``. At the top
  these are the crossings between ``clk`` and ``reg_clk``, inside the block.
- The view has no arc from ``rst_n`` to ``reg_ack``, although ``reg_ack`` falls on either reset.
  Whether that path runs through a synchronizer's clear was not looked at.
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

This section covers the release 1.1 layout (commit c7ed73c). The view writer was run directly, one
session a corner with the views rule's settings and 4 threads, into scratch folders, so that no
layout or view of the build was rewritten. Flat timing of the block's own ports was run on the
netlists and parasitics that ``make flat-timing`` extracted, one session a corner, with the
functional constraints (``scripts/flat_port_slack.tcl``). The views were read back with
``scripts/check_block_views.tcl``. The release views are reproduced byte for byte by the writer.

Before the fix, the views read up to 64 ps more slack than flat timing at SS (``ev_ready`` setup),
and up to 48 ps more hold slack (``scan_out[5]``). The gap was 5 to 13 ps on the register port, whose
clock tree is 50 ps long, and 15 to 64 ps on the ports of ``clk``, whose tree is 300 ps long.

Causes tested
-------------

Each candidate was tested by changing one thing and comparing the view or its port slack:

=========================================  =================================================  ==============================================
Change                                     Effect on the view                                 Effect on port slack against flat (SS)
=========================================  =================================================  ==============================================
Derates removed at writing                 Setup and hold checks move by 35 and 25 ps.        Input gap grows from 17.6 to 52.8 ps (setup)
                                           Clock-to-output arcs and clock tree latency stay   and from 34.1 to 60.3 ps (hold). Output gap
                                           byte for byte.                                     stays at 64.3 ps.
Reference pin removed at writing           None, byte for byte, once the clocks are set       None
                                           propagated in the writer.
Neighbour drive on data inputs at writing  None, byte for byte                                None
Output load removed at writing             None, byte for byte                                None
Read-back derates the view by 5 %          (reading only)                                     Worst setup gap 64.3 to 25.5 ps, hold 48.0 to
                                                                                              34.0 ps
Read-back counts from the reference        (reading only)                                     Worst setup gap 64.3 to 36.9 ps, hold 48.0 to
register's derated arrival                                                                    34.0 ps
Both read-back changes                     (reading only)                                     Worst setup gap 4.8 ps, hold 6.6 ps
=========================================  =================================================  ==============================================

The writer derates the setup and hold checks, which hold the capture clock's latency inside the
block, but leaves the clock-to-output arcs and the clock tree latency underated, and it ignores the
input and output delays with their reference pin. A reader that derates the view's delay arcs, as the
top's sign-off does with the constraints' 5 % on every cell, gets the launch side right. The block's
read-back set no derate, so the outputs read 25 to 40 ps too much slack. The read-back then counted
the budgets from the midpoint of the view's least and greatest latency (306.5 ps at SS). Flat timing
counts them from the reference register's late arrival on setup of an input and from its early
arrival on hold, 5 % apart each way, with no reconvergence credit. That was the rest of the gap.

The writer itself propagated the clocks only through a side effect of the budget helper, which sets
them propagated while it picks the reference register. Without that, the view was written with ideal
clocks (a ``min_clock_tree_path`` of 0 ps), so the writer now sets them propagated itself.

Partition views at the top
--------------------------

The partitions' views are read by the top with real clocks and the top's 5 % derates, and no budget
reference is involved there. The top's netlist and parasitics with the partitions' views, timed under
the top's functional constraints, read the same slack as flat timing at every partition pin within
1.5 ps, at SS and FF (617 pins, setup and hold). The fix does not touch the views of any level: the
writer with the fix wrote every Liberty view and both partition abstracts byte for byte as before, at
SS, TT and FF. The partitions' port slack therefore moves by 0.0 ps, and the top needs no new layout
for it.

Fix
---

The view writer now records, beside each Liberty view, the register that the budgets count from (the
one that the budget helper picks), with its early and late clock arrival under the corner's derates
(``<level>_<corner>.reference``, which goes into the hand-off). At SS these are:

=============  =====================================  ==========  =========  =========
Level          Register                               Early (ps)  Late (ps)  Mean (ps)
=============  =====================================  ==========  =========  =========
cartmel_ofe    ``u_router.decoded_gy_q[3]``, clk      279.2       320.5      299.8
cartmel_ofe    ``u_reg_port.rdata_q[4]``, reg_clk     45.7        53.3       49.5
ofe_lane       ``u_map.current[91]``                  125.4       148.5      136.9
ofe_hist       ``u_bank1.a_speed_q[2]``               151.5       176.5      164.0
=============  =====================================  ==========  =========  =========

The read-back derates the view's delay arcs by 5 % and sets the latency at the block's clock pin, so
that early paths count from the reference's late arrival and late paths from its early one. Worst gap
of the view over flat timing, in ps, without the two scan ports of ``reg_clk`` (see below):

======  =============  ============  =============  ============
Corner  Setup before   Hold before   Setup after    Hold after
======  =============  ============  =============  ============
SS      64.3           48.0          4.8            6.6
TT      47.1           37.5          2.9            7.2
FF      37.8           30.9          3.3            7.7
======  =============  ============  =============  ============
