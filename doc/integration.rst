================================
Cartmel-OFE integration notes
================================

Cartmel-OFE is the event-based optical flow engine of the event vision
processor. You place it as one hard block, ``cartmel_ofe``, between the sensor
interface to the north and the NPU to the south. It holds a router, four
copies of the lane partition ``ofe_lane`` (``u_lane0`` to ``u_lane3``, west to
east) and the histogram partition ``ofe_hist`` (``u_hist``), with 24 SRAMs in
all. It runs from one 1.0 GHz core clock, and its register port runs on a
second, asynchronous clock.

.. image:: layout.png
   :alt: Final layout of cartmel_ofe, four lanes and the histogram from west to east

Release 1.4 (commit 280f21a, run record *Release 1.4*) lays the top out
again from its RTL, which mends the register port's handling of resets and
the counters and holds the POLARITY register that release 1.3 added by ECO.
What you must take again from its hand-off is the top's GDS, netlist,
parasitics, Liberty views, budget references, constraints and scan chain file,
the block's LEF and the block's flat netlist. The partitions' GDS, netlists and
views are those of release 1.2. The outline, the ports and the supply straps
come from the same scripts and settings as before; the pins' shapes and places
were not compared with release 1.3's. Bit 50 of ``ev_data`` is read. Where
release 1.4 moved a figure below, the text gives the new one; the others come
from the release run of 1.2.

Unless another run is named, the figures below come from the release run of
1.2, commit e9903f1 (run record *Release 1.2*): the whole sign-off of every
level with the release bars, ``make scan-sim``, ``make own-checks``, ``make
handoff``, ``make views-vs-flat`` and ``make handoff-sdc-check``, on a layout
built from an empty build folder. A first release run of commit bdbc2aa gave
the same figures on the same layout. Its figures are kept in the runs table (``runs/signoff.csv``). Release
1.2 keeps the RTL and the partitions' layouts of release 1.1 and lays the top
out again against the partitions' port budgets. It adds the capture mode and
hand-off constraints that need no file of the sign-off command. The block's
pins, outline, supply and clocks are those of release 1.0, and its M9 supply
pins now end at the outline. Pin positions are read from the block's final DEF.
Where a figure comes from the layout of release 1.1, the text says so; the
partitions are the same in both releases.


Outline and placement
=====================

The block is a rectangle of 757.62 x 126.36 um (95,733 um^2, 6.00:1) with its
origin at the lower left corner. Its width is 14,030 sites of 0.054 um and its
height 468 rows of 0.27 um, so it sits on the ASAP7 placement grid. You should
place it in R0, with the event pins facing the sensor interface to the north
and the histogram pins facing the NPU to the south. The block was built and
checked in R0 only. A rotation by 90 degrees would turn its M4 and M5 pins
across the preferred direction of their layers, and a mirrored placement has
not been checked.

Inside the outline the partitions hang from a north strip of 12.15 um. A west
band of 10.8 um holds the register port, and a south strip of 8.1 um holds the
output FIFO of the histogram port. The picture above shows the top's own
cells in orange, the partitions' cells in green, the SRAMs in blue and the
signal pins in red.


Pins
====

Every signal pin is a rectangle 0.024 um wide that reaches 0.084 um in from
the die edge. The positions below are the pin centres in the final DEF, in um
from the block origin.

.. list-table::
   :header-rows: 1
   :widths: 26 12 8 54

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``ev_data[63:0]``, ``ev_valid``, ``ev_ready``
     - north
     - M5
     - x = 223.8 to 241.3 for the pins that are read, within the western
       third (x up to 252.5)
   * - ``hist_data[127:0]``, ``hist_valid``, ``hist_last``, ``hist_ready``
     - south
     - M5
     - x = 679.6 to 709.5, within the eastern third
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[14:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - west
     - M4
     - y = 115.6 to 121.2
   * - ``reg_clk``, ``reg_rst_n``
     - west
     - M4
     - y = 120.492 and 121.260
   * - ``clk``, ``rst_n``
     - north
     - M5
     - x = 376.140 and 376.044, at the middle of the edge
   * - ``scan_in[7:0]``
     - north
     - M5
     - x = 252.6 to 505.0, in the middle third
   * - ``scan_out[7:0]``
     - north
     - M5
     - x = 383.1 to 384.4
   * - ``scan_en``, ``test_mode``
     - north
     - M5
     - x = 260.652 and 252.780
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - every M9 strap (see "Power")

The unread inputs (``ev_data[32]``, ``ev_data[41]``, ``ev_data[61:51]`` and
``reg_wdata[31:15]``) were placed apart from the rest of their groups.
``ev_data[61]`` lies at x = 0.78 um and the other unread event bits at
x = 250.6 to 252.3 um. ``reg_wdata[31:21]`` lie at y = 0.78 to 1.74 um and
``reg_wdata[20:15]`` at y = 124.7 to 125.6 um. They connect to nothing inside,
so you can drive them or tie them as suits your routing. From release 1.3
``ev_data[50]``, the polarity bit, is read through an input buffer of its own
and must be driven.


Layers
======

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layers
     - Used by the block
     - Left to you
   * - M1 to M6
     - Cell wiring, signal routing and supply straps at every level.
     - Nothing over the block.
   * - M7
     - Signal routing of the top, which is the only layer that crosses a
       partition, and supply straps over each partition.
     - Nothing over the block.
   * - M8, M9
     - Supply straps over the whole die, the block's supply pins on M9.
     - Your supply grid joins the block's straps. Signal routing over the
       block on these layers was not part of the block's sign-off.
   * - above M9
     - Nothing.
     - Everything.

The block's signal routing stops at M7 and its supply straps at M9, which are
the limits that sign-off checks for the top (top routing layer M7, top supply
layer M9).


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. Its top straps run over the whole die in both M8 (east-west) and M9 (north-south),
1.6 um wide at a pitch of 10.8 um. ``VSS`` straps are centred at
2.0 + 10.8 n um and ``VDD`` straps at 5.2 + 10.8 n um, along y on M8 (12 of
each) and along x on M9 (70 of each). The supply pins are the M9 straps
themselves, full height. You connect the block at M9, and where your own M8
or M9 runs over it, at the same pitch and offset.

The static drop budget is 3 % a rail (18.9 mV at the 0.63 V of the SS
corner), counted from the bumps to the cells. The specification places the bumps on M9 at a 50 um pitch. The top may
take 2 % from the bumps to the partition supply pins and each partition 1 %
from its pins to its cells.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Budget
     - Drop
   * - top, bumps to partition pins
     - 2 %
     - 1.56 %
   * - ``ofe_lane``
     - 1 %
     - 0.43 %
   * - ``ofe_hist``
     - 1 %
     - 0.33 %
   * - top and partition together, worst rail
     - 3 %
     - 1.99 % (12.5 mV)

The drop analysis counts each SRAM at 2.5 mW above the power of its own view.
The sign-off power of the top is 195.2 mW on the workload run at 1.0 GHz, and
the sign-off counts each partition copy at the power of its own run
(33.0 mW a lane and 54.5 mW for the histogram).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - 10 ns
     - Event, histogram and scan chains 0 to 6.
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - Register port and scan chain 7. Asynchronous to ``clk`` in both
       modes.

Timing is closed with 30 ps of setup and 8 ps of hold uncertainty and 5 %
derate on cells and nets, setup at SS (0.63 V, 100 C) and hold at SS and FF.

``clk`` enters at the middle of the north edge and runs on a buffered trunk
along the north strip. ``make clock-report`` reads the following insertion
delays on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - worst insertion, pin to register (``u_lane0``)
     - 400.3 ps
     - 239.9 ps
   * - top registers, mean insertion
     - 344.5 ps
     - 216.4 ps
   * - spread over the 875 port registers of the block
     - 11.6 ps
     - 10.1 ps
   * - worst skew across a partition boundary
     - 33.2 ps
     - 20.4 ps

The port budgets count from the mean clock arrival at the block's registers,
because the chip balances this tree with those of its neighbours. You should
therefore treat the block's ``clk`` pin as a sink about 350 ps deep at SS. The
budgets hold up to 100 ps of skew between your register and the block's port
register, and the specification caps the insertion at 595 ps. The clock
report covers ``clk`` only, so no insertion of ``reg_clk`` is given here.


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active
low. You can assert either at any time, without regard to the clocks, and
assertion takes effect at once. Each is released through a two-flop reset
synchronizer on its own clock, so the clock must run for a release to take
effect. The core reset then passes through further register stages, so that
all core logic leaves reset in the same cycle.

You should bring the block up as follows:

#. Assert ``rst_n`` and ``reg_rst_n`` with both clocks running or stopped.
#. Start both clocks and release both resets, in either order.
#. Read STATUS until INIT_BUSY reads 0, because the maps and histogram banks
   are cleared after every core reset.
#. Write the configuration registers, then write CTRL.ENABLE = 1.

``reg_ack`` stays low while either domain is in reset, and a request raised
while the core is in reset waits until the core is out of reset. ``ev_ready``
and ``hist_valid`` fall as soon as ``rst_n`` is asserted and stay low until the
staged reset has released the logic behind them. A core reset alone clears
the configuration, the counters and the histogram of the current window, while
the register port keeps running. A register port reset alone abandons the
access in progress and leaves the core running. The register port sees every
core reset, whatever the ratio of the clocks, and no access reaches the core
before the register port logic has left reset, whichever clock starts first
and whichever reset is released first. A request raised in the first
``reg_clk`` cycle after that release is served normally only while ``clk``
runs at least three times as fast as ``reg_clk``. The access rules around a
reset are given in the *Cartmel-OFE interface specification*, section
"Reset behaviour".

The testbench run ``+test=resets`` passes core resets of 1, 3, 4 and 20 cycles
and register port resets of 1, 4 and 9 ``reg_clk`` cycles. Its one-cycle core
reset always meets a word in the output register of the histogram port, and
``reg_ack`` must be low 0.01 ns after ``rst_n`` falls. In every run each
register access must see ``reg_ack`` rise and fall within 16 ``reg_clk``
cycles, and the slowest took 7 cycles to rise and 2 to fall (run record
*Coverage and mutants of the block testbench*, section "Vote latency, crossbar
wait, register acknowledge, IDLE and short resets"). No minimum reset width is
specified.


Test mode and scan
==================

In the shift mode ``scan_en`` and ``test_mode`` are both 1, and ``clk`` and
``reg_clk`` run at 100 MHz, asynchronous to each other. With ``test_mode`` at 1
the reset synchronizers pass their pins straight through, so the tester drives
the reset of every register from ``rst_n`` and ``reg_rst_n``. In the
functional mode both pins must be held at 0.

In the capture mode ``test_mode`` stays at 1 and ``scan_en`` is 0, so every
scan flop takes its functional input. The block has no clock gates.
Both clocks again run at 100 MHz and are asynchronous to each other, because
you pulse each from its own pin and every path between them passes a
``sync_2ff`` or is held by the register port handshake. The resets stay under
the tester's control as in shift. The block then works as in func at these
clock rates, apart from the register port reset rule, which needs ``clk``
three times as fast as ``reg_clk``.

Every flop is a scan flop, except the reset synchronizers, the reset stages
and the crossing synchronizers. The block has eight chains. Each of chains 0
to 5 runs from the block's ``scan_in`` pin straight into one chain of a
partition and from its ``scan_out`` straight back out, with no top flop in
it. The lengths come from the scan stitching of each level and were read
again by ``make scan-sim`` on the final netlists, which shifted every chain in
both phases of ``reg_clk`` against ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 14 22

   * - Chain
     - Clock
     - Flops
     - Length
     - Pattern at ``scan_out``
   * - 0 to 3
     - ``clk``
     - chain 0 of ``u_lane0`` to ``u_lane3`` (one chain a lane)
     - 5,467 each
     - inverted
   * - 4
     - ``clk``
     - chain 0 of ``u_hist``
     - 3,077
     - inverted
   * - 5
     - ``clk``
     - chain 1 of ``u_hist``
     - 3,078
     - unchanged
   * - 6
     - ``clk``
     - the top's flops on ``clk``
     - 4,087
     - inverted
   * - 7
     - ``reg_clk``
     - the top's flops on ``reg_clk``
     - 63
     - inverted

The ASAP7 scan flop has only an inverting output, so a chain with an odd
number of flops returns its input pattern inverted. Chain 7 has a clock of its
own because the two shift clocks are asynchronous.


Chip-level constraints
======================

The block's constraints come in three modes, ``constraints/cartmel_ofe.func.sdc``,
``constraints/cartmel_ofe.shift.sdc`` and ``constraints/cartmel_ofe.capture.sdc``.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
3 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - Exceptions
   * - func
     - 0, 0
     - ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns
     - ``rst_n`` and ``reg_rst_n`` bounded by one period of their own clock,
       with no hold check. From ``reg_clk`` to ``clk`` a maximum delay of
       1.0 ns, from ``clk`` to ``reg_clk`` 5.0 ns, with no hold check either
       way.
   * - shift
     - 1, 1
     - both 10 ns
     - Resets and both crossings bounded by 10 ns, with no hold check.
   * - capture
     - 0, 1
     - both 10 ns
     - As in shift.

The budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers. The specification locks those of the
functional ports.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 19 19

   * - Ports
     - Clock
     - Mode
     - Input delay, min / max
     - Output delay, min / max
   * - ``ev_data``, ``ev_valid`` / ``ev_ready``
     - ``clk``
     - func
     - 0 / 400 ps
     - 0 / 400 ps
   * - ``hist_ready`` / ``hist_data``, ``hist_valid``, ``hist_last``
     - ``clk``
     - func
     - 0 / 450 ps
     - 0 / 450 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` / ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - func
     - 0 / 2.5 ns
     - 0 / 2.5 ns
   * - ``scan_in[6:0]`` / ``scan_out[6:0]``
     - ``clk``
     - func
     - 0 / 400 ps
     - 0 / 400 ps
   * - ``scan_in[7]`` / ``scan_out[7]``
     - ``reg_clk``
     - func
     - 0 / 2.5 ns
     - 0 / 2.5 ns
   * - event, histogram and ``scan_*[6:0]`` ports
     - ``clk``
     - shift
     - 0 / 4 ns
     - 0 / 4 ns
   * - register port
     - ``reg_clk``
     - shift
     - 0 / 5 ns
     - 0 / 5 ns
   * - ``scan_in[7]`` / ``scan_out[7]``
     - ``reg_clk``
     - shift
     - 0 / 4 ns
     - 0 / 4 ns
   * - every port
     - as in shift
     - capture
     - as in shift
     - as in shift

Only the first three rows are locked by the specification. The others are
the block's own constraints. The capture mode was added after release 1.1
and timed on its layout. Your paths to and from the block must fit within
these outside delays, and must not be faster than the minimum for hold.

The project's constraint files take the reference of each budget from a helper
of the sign-off command (``at_mean_arrival``), which picks, at each corner of
a session, the block register whose clock arrival is nearest the mean. You do
not read those files. The hand-off holds one file for each mode and corner
instead, ``constraints/cartmel_ofe.<mode>.<corner>.sdc`` in ``build/handoff``,
for SS, TT and FF. Each is the project's file with the helper resolved on the
final layout at that corner: every budget names its reference register as
``-clock clk -reference_pin [get_pins {...}]`` (or ``reg_clk``), and the file
sources nothing. A comment above the budgets gives the register and the mean
clock arrival. Read the file of the corner that you time, in a session with
that corner alone, because the register differs from corner to corner.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 14

   * - Corner
     - Clock
     - Reference register (clock pin ``CLK``)
     - Mean arrival
   * - SS
     - ``clk``
     - ``u_router.lane_data_q[102]$_DFFE_PP_``
     - 341.0 ps
   * - TT
     - ``clk``
     - ``u_router.fifo_q[2][15][16]$_DFFE_PP_``
     - 259.5 ps
   * - FF
     - ``clk``
     - ``u_router.fifo_q[1][4][31]$_DFFE_PP_``
     - 213.1 ps
   * - SS
     - ``reg_clk``
     - ``u_reg_port.state_q[0]$_DFFE_PP_``
     - 81.4 ps
   * - TT
     - ``reg_clk``
     - ``u_reg_port.state_q[1]$_DFFE_PP_``
     - 59.8 ps
   * - FF
     - ``reg_clk``
     - ``u_reg_port.rdata_q[27]$_DFFE_PP_``
     - 48.0 ps

Both modes use the same registers. The names are those of the hand-off
netlist, so the files hold for this layout only, and ``make handoff`` writes
them again for any other.

``make handoff-sdc-check`` times every port of every level, setup and hold,
at each corner and in each mode, once under the project's constraints and
once under the hand-off file, in sessions that read the hand-off's netlist and
parasitics. At the top both sessions read the partitions through their
Liberty views of that corner. The hand-off session refuses to source any file
outside ``build/handoff``. In the release run of 1.2 the two agree at every
port of 27 level, mode and corner sets, with a worst difference of 0.000 ps
(run records *Hand-off views*, section "Self-contained hand-off SDC", and
*Release 1.2*).

The budgets are not neutral to the choice of reference register. Its clock
path shares part of the tree with that of each port register, and the timer
removes the pessimism of the shared part. The sign-off command's own timer
resolves the same constraints to other registers for ``clk`` (the same ones
for ``reg_clk``). On the layout of release 1.1, whose arrival at the top at SS
was within 0.25 ps of the hand-off's, timed with those registers in place of
the hand-off's, port slack in the functional mode moved by up to 30.2 ps at the top (``ev_ready`` setup
at SS, 68.3 ps with the hand-off's register and 38.1 ps with the sign-off's),
6.5 ps in the histogram and 5.0 ps in the lane. The hand-off files reproduce
the project's own checks, not the sign-off command's figures at those ports.


Hand-off views
==============

``make layout`` builds every level to GDS, and ``make handoff`` runs it, runs
flat timing and each partition's port slack, collects the views in
``build/handoff``, writes the constraints of each corner there and reads them
back (see "Chip-level constraints").

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File in ``build/handoff``
     - Content
   * - ``cartmel_ofe/cartmel_ofe.lef``
     - The block's abstract, to place it.
   * - ``cartmel_ofe/cartmel_ofe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The block's timing views of the functional mode at each corner.
   * - ``cartmel_ofe/cartmel_ofe_SS_shift.lib``, ``_TT_shift.lib``,
       ``_FF_shift.lib``
     - The block's timing views of the shift mode at each corner.
   * - ``cartmel_ofe/cartmel_ofe_<corner>.reference`` and
       ``_<corner>_shift.reference``
     - The budget reference of each view: the register that the port budgets
       count from, with its early and late clock arrival (see below).
   * - ``cartmel_ofe/cartmel_ofe.gds``
     - The final GDS of the whole block, the partitions' GDS merged in.
   * - ``<level>/<level>.gds``, ``.v``, ``.spef``
     - Final GDS, netlist and extracted parasitics of each level.
   * - ``cartmel_ofe_flat.v``
     - The netlists of every level in one file, as flat timing links them.
   * - ``ofe_lane/ofe_lane.lef``, ``ofe_hist/ofe_hist.lef`` and their Liberty
       views and references in both modes
     - The partitions' abstracts and timing views that the top was built
       with.
   * - ``<level>/<level>.scan``
     - The scan chains of each level.
   * - ``constraints/<level>.<mode>.<corner>.sdc``
     - The functional, shift and capture constraints of every level at SS,
       TT and FF, with the reference register of every budget written out.
   * - ``port_slack/``
     - The per-port slack before and after the partition port rebudget, and
       each partition's budgets, for the functional mode and, in ``shift/``
       and ``capture/``, for the test modes.
   * - ``MANIFEST.txt``
     - The list of views.

The 24 SRAM cells in the GDS are empty, because the kit provides an abstract
of ``fakeram_256x128`` only. Sign-off drew them from their LEF pins.

Timing views
------------

Each Liberty view holds one cell, ``cartmel_ofe``, with the clock latency to
the block's registers inside its arcs. Its setup and hold checks carry the
5 % derate of the block's constraints, but its clock-to-output and reset arcs
do not. You must therefore derate the view's delay arcs as you derate your own
cells (5 % early and late), and you must not derate its checks again. Time the
view with your own propagated clock at its ``clk`` and ``reg_clk`` pins. The
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` are meant for an
ideal clock and are not a budget reference. The views were written without
driving cells or loads, and their tables cover the slew at the clock pins and
the inputs and the load at the outputs.

To time the block's ports against its budgets rather than against your own
registers, drive each clock pin from a ``BUFx2_ASAP7_75t_R``, as the block's
constraints do, propagate the clocks from there, and count each port delay
from the reference register of the view's ``.reference`` file, as flat timing
does with the budgets' reference pin:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port delay
     - Input
     - Output
   * - ``-max``
     - budget + late arrival
     - budget - early arrival
   * - ``-min``
     - minimum + early arrival
     - minimum - late arrival

The reference files of the release 1.2 layout give these arrivals, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Early
     - Late
     - Mean
   * - ``clk``
     - SS
     - 316.2
     - 365.7
     - 341.0
   * - ``clk``
     - FF
     - 198.2
     - 228.0
     - 213.1
   * - ``reg_clk``
     - SS
     - 74.1
     - 88.7
     - 81.4
   * - ``reg_clk``
     - FF
     - 44.0
     - 51.9
     - 48.0

Read this way, through ``make views-vs-flat`` with flat timing under the
hand-off constraints (whose reference is the same register), the views of
the release 1.2 layout read at most 1.9 ps more slack than flat timing at
every port, corner and mode (``ev_data[36]`` hold). Outputs can read less
than flat timing, because a view cannot credit the clock tree that a port
register shares with the reference register (run records *Hand-off views*
and *Release 1.2*). Flat timing under the project's own constraints resolves
the reference among every register of the flat netlist, the partitions'
included, and on this layout reads the ports up to 18.4 ps differently.

The views also carry the arcs of a reset's assertion through the reset
synchronizers' clears. The late arcs at SS are 770 ps from ``rst_n`` to
``reg_ack``, 594 ps to ``ev_ready``, 593 ps to ``hist_valid`` and 318 ps from
``reg_rst_n`` to ``reg_ack``, all falling outputs, before your derate and
load. The clocked arcs
take no path through a set or clear pin.

Scan ports in shift mode
------------------------

The shift views are written from the shift constraints, with ``scan_en`` and
``test_mode`` at 1 and both clocks at 10 ns. At the scan ports they have the
same arcs as the functional views, because the scan flops' checks do not
depend on ``scan_en``. Elsewhere they differ by up to 22 ps, in the reset arcs
through the synchronizers' bypass. Worst slack of the scan ports in shift
against the budgets of the shift constraints (4 ns), in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Setup SS, view
     - Setup SS, flat
     - Hold FF, view
     - Hold FF, flat
   * - ``scan_in``
     - 5,566.6
     - 5,567.6
     - 26.8
     - 22.7
   * - ``scan_out``
     - 5,328.6
     - 5,340.8
     - 59.7
     - 75.4

The hold figures equal those of the functional mode, since the shift mode
keeps its hold budgets of 0.


Estimates from the SRAM view
============================

The kit gives the SRAM a typical Liberty view only. The same view therefore
stands in for SS and FF, and every figure that involves the SRAM's timing or
power is an estimate. This holds for the setup and hold slack of paths into
and out of the SRAMs, the clock figures above, the SS and FF views of the
partitions and of the block, the power figures and the drop analysis.


Known weaknesses
================

None of the following is a failed check.

* The throughput goal of 666.0 Mevents/s is met on the workload's seed
  (666.6) and as the least of seeds 2 to 9 (666.5), and the workload run
  from reset reads at least 666.0 on 31 of seeds 1 to 32. Seed 15 reads
  664.3, because the four lanes vote into one histogram bank faster than it
  takes updates, and the event port is in order, so every lane loses the
  same cycles (*Cartmel-OFE design specification*, section "Throughput",
  and run record *Throughput on several seeds*). Expect the rate to fall
  below 666.0 Mevents/s on streams whose motion sends most votes of all four
  lanes to one direction for hundreds of cycles.
* The DRC of the sign-off command judges a drawn sample of windows (36 of 143
  in the lane, 44 of 220 in the histogram and 198 of 988 at the top). Two
  draws (the release's and ``--seed 11``) passed, so at most about two fifths
  of each die has been judged.
* Hold slack is 8.9 ps (lane), 10.6 ps (histogram) and 9.3 ps (top) in the
  sign-off, and flat timing reads +9.8 ps at FF. The top's setup slack is
  +14.8 ps at sign-off and flat timing's +1.7 ps at SS, since the top now
  spends its own share of the port budgets and no more.
* The block's port budgets count from a reference register that the timer
  picks near the mean arrival. The views and the block's sign-off pick among
  the top's own registers; flat timing of the whole block under the
  project's constraints picks among all, and on this layout reads the ports
  up to 18.4 ps differently. Use the hand-off constraints, which name the
  register.
* A view holds the capture latency inside its setup arcs, so a bound that
  ignores clock latency (the resets' maximum delay) reads up to that latency
  too much slack into the block's registers through a view. Judge the resets'
  paths into the block by flat timing.
* The assertion of ``rst_n`` reaches ``hist_valid`` and ``ev_ready`` through
  the synchronizer's clear in about 643 ps at SS, through the view and in flat
  timing through set and clear alike, more than the 550 and 600 ps that the
  constraints leave it (one clock period less the output budget). The sign-off
  does not time through a register's set or clear, so it does not see this
  path. Treat a reset's assertion at these outputs as asynchronous.
* The partition port budgets are frozen from an earlier layout. Each
  partition closes against them, and the top's layout is built against
  budget views so that its side closes too. On the final layout the top's
  side misses at nine histogram ``out_data`` setup checks in func, by 0.3 to
  5.3 ps, and in shift and capture at nine lane checks (up to 48.3 ps at
  ``vote_data[3]``) and four histogram checks (up to 15.5 ps), where the
  test-mode budgets are tighter than the functional ones that the top's
  budget views carry (``make budget-check``, rows of ``signoff/pending``, run
  record *Register port resets, counters and a look-back assertion*). A
  partition rebuilt to its own budget can lose up to that much at those
  ports.
* The block has no clock gates, so every flop is clocked in every cycle
  (run record *Clock gating*).
* The block's views have no arc from ``reg_rst_n`` to ``clk``. Flat timing
  finds a path through the clear of the register port's reset stage into the
  first stage of the core's request synchronizer, a reset crossing into a
  synchronizer that you should not time. ``make views-vs-flat`` reports it as
  its only finding (run record *Release 1.4*).
* The capture mode was added after release 1.1. It passes the sign-off
  command's timing at every level and flat timing, with the same slack as
  shift (run record *Capture mode and the test mode budgets*), but no
  capture pattern has been simulated, and the sign-off command takes its
  entry for the bypassed resets on its reason alone.
* Nine of the 150 mutants of the release's draw survive the sign-off
  command's own testbench. Six are caught by the partitions' own
  testbenches and planted as faults. Three (a held Syy bit and a window
  load in the lane, the reset of the drain address in the histogram) change
  no port by reading the RTL, and the equivalence checker gave no answer
  for them. Yosys and ABC prove each of the three equivalent to the RTL
  in the functional mode from any power-up state and reset
  (``make seq-proofs``); the scan and capture modes are outside those
  proofs. A second draw (``--seed 11``) left 13 survivors, each now caught
  by a unit testbench or proved the same way (lane 108 only for senders
  that share the lane's reset). Top survivor 108, a register port reset
  released one edge early, breaks the handshake after a port reset shorter
  than a ``reg_clk`` cycle and is caught at the pins. Top survivor 31 takes
  an item one cycle earlier after a clear or a scrub pass, which the
  specification allows; only the lane trace testbench, which compares the
  lane's outputs with records of the frozen RTL, catches it (run record
  *Second review draw*).
* The vote latency, the crossbar wait and the STATUS.IDLE filter are held by
  RTL assertions, which the sign-off command's gate-level runs do not read.
  At gate level, ``make vote-path`` reads the vote latency and the crossbar
  wait at the partition pins of the final netlists in ten runs; the
  histogram's five cycles to the SRAM write and the STATUS.IDLE filter are
  checked on the RTL only. STATUS.IDLE is compared with the model only where
  the testbench reads STATUS.
* The wrap of the 32-bit counters is simulated from a count deposited just
  below it (``make counter-bench``), not from 2^32 counted words.
* The project's constraints depend on the sign-off command's helper for their
  budgets. The hand-off's files do not, but their reference registers are
  those of the project's own checks, and the sign-off command's choice reads
  up to 30.2 ps less port slack (see "Chip-level constraints").
