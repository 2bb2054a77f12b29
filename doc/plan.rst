================================
Cartmel-OFE design specification
================================

Cartmel-OFE estimates optical flow from the event stream of a 320 x 320 sensor
and counts it into direction and speed histograms for the NPU. Events are
binned 2 x 2 onto a 160 x 160 grid and split into four stripes of 40 columns.
Each stripe is handled by one copy of a hardened lane partition, which keeps
the timestamps of its stripe, fits a plane to the timestamps around each
event and turns the fit into three weighted votes. A hardened histogram
partition counts the votes by tile, direction and speed and sends the whole
histogram out at each window end.

The block is built in ASAP7 and runs from one 1.0 GHz core clock. A register
port on its own asynchronous 200 MHz clock holds the configuration and the
counters. A lane takes one event every six cycles, so the four lanes take
666.7 million events a second, halo copies included.

The fit is the multipoint least-squares method of "RETIMAC: REal-TIme Motion
Analysis Chip" (Nesi, Innocenti and Pezzati), section III-B, applied to the
timestamps around an event instead of brightness gradients. As in the data
path of section V-B of that paper, the five products are accumulated one
neighbour at a time and the solution is kept as two numerators and a
determinant, without a division.

The ports, the word formats and the registers are specified in the
*Cartmel-OFE interface specification*. This document gives the function
behind them, the floorplan and the clocking.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 16 34

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - top
     - ``cartmel_ofe``
     - 1
     - 11,000
     - the five partitions
   * - lane
     - ``ofe_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - four ``sram_256x128``
   * - histogram
     - ``ofe_hist``
     - ``u_hist``
     - 20,000
     - eight ``sram_256x128``

The block places 119,000 cells (53,000 unique) and 24 SRAMs. The four lanes
are one hardened block placed four times, all in R0. A lane has no instance
number and no tied input, because each item sent to it carries global grid
coordinates as well as the column within the lane.

Each module lives in a file of the same name. The units and their
pipelines are listed below. Each partition port is registered inside the
partition, and each path into a partition starts at a top-level register.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Unit
     - Function and pipeline
   * - top
     - ``ev_router``
     - Two-entry skid buffer on the event port, decode, drop and count, time
       conversion, stripe and halo decode, map-clear rule, window tokens.
       A 16-entry FIFO and a credit counter per lane. Takes at most one word
       a cycle.
   * - top
     - ``link_stage``
     - One register of a credit link (valid and data forward, credit
       backward), placed in the north strip.
   * - top
     - ``reg_port``
     - Register port front end on ``reg_clk``.
   * - top
     - ``reg_file``
     - Registers, counters and the configuration bus on ``clk``.
   * - top
     - ``hist_out``
     - Four-entry FIFO in front of the histogram port, in the south strip.
   * - top
     - ``rst_sync``, ``sync_2ff``, ``clk_gate``
     - Wrappers for reset synchronizers, crossing synchronizers and the
       kit's clock gate.
   * - lane
     - ``lane_ingress``
     - Eight-entry input FIFO, credit return, decode of the link word.
   * - lane
     - ``ts_map``
     - Four ``sram_256x128`` banks, window addresses, bank schedule, centre
       merge and write-back, map clear, scrub and stall rule. One FIT or HALO
       item per event slot of six cycles.
   * - lane
     - ``fit_accum``
     - P neighbour units and the count and five sums. 24 neighbours take
       five cycles at P = 5.
   * - lane
     - ``fit_solve``
     - Determinant D and numerators U and V, pipelined multiplies.
   * - lane
     - ``flow_quant``
     - Direction (16 sectors) and speed (8 octaves).
   * - lane
     - ``vote_gen``
     - Eight-entry result FIFO, three vote words per result, window token
       pass-through, vote link sender.
   * - histogram
     - ``vote_rx``
     - Four 16-entry vote queues with credit return.
   * - histogram
     - ``vote_xbar``
     - 4 x 8 crossbar with round-robin arbitration per bank, merge of votes
       to one word that meet.
   * - histogram
     - ``hist_bank`` (8)
     - Read-modify-write pipeline of one bank, one update every two cycles,
       forwarding between updates of one word, clear.
   * - histogram
     - ``hist_drain``
     - Window barrier, read-out and clear, output link to ``hist_out``.

From ``fit_accum`` to ``vote_gen`` the lane pipeline has a fixed latency and
keeps items in order. A valid flag, a token flag and a no-vote flag travel
with the data. The pipeline never stalls once an item is admitted, because
``ts_map`` admits an item only when the result FIFO of ``vote_gen`` has room
for all results in flight. An up/down counter tracks that number, counting
up on admission and down when a result leaves the FIFO. Each pipeline stage
is kept to about 12 to 15 logic levels at the SS corner, and SRAM read data
is registered before it is used.


Event flow
==========

Router
------

The router takes one event word a cycle at best. Each word is handled as
follows:

* A word of a reserved kind (2 or 3), or an event with x or y above 319, is
  dropped and counted in DROPPED. It is accepted at the port and has no other
  effect.
* An event in range is counted in EVENTS and sent as a FIT item to the lane
  of its stripe, and as a HALO item to a neighbouring lane when it lies
  within two columns of a stripe boundary.
* A window-end word is counted in WINDOWS and sent as a WINDOW item to all
  four lanes. It carries no time and never causes a map clear.

Grid coordinates are ``gx = x >> 1`` and ``gy = y >> 1`` (0 to 159). The
stripe is ``k = gx / 40``. A lane j that receives an item stores it at the
lane column ``lc = gx - 40*j + 2`` (0 to 43), which includes two halo columns
on each side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``gx mod 40``
     - Items sent
   * - 0 or 1
     - FIT to lane k, HALO to lane k - 1 when k > 0
   * - 2 to 37
     - FIT to lane k
   * - 38 or 39
     - FIT to lane k, HALO to lane k + 1 when k < 3

A HALO item updates the timestamp map of its lane and makes no fit and no
vote, so each event is voted once. A word is accepted only when each lane
it goes to has room in its router FIFO for all the items that the word
generates there (one, or two with a map clear). Copies are therefore never
split, and the items of each lane stay in port order.

Event time
----------

The router converts the timestamp once, and the converted value is the event
time everywhere after it (link word, map, fit). It computes
``T = timestamp >> TS_SHIFT`` as a 32-bit logical shift and then sets bit 0
of T when ``T[15:0]`` is 0. The link word carries ``t16 = T[15:0]``, which
cannot be 0, because the map uses 0 as its empty code. Times after the
conversion count units of 2^TS_SHIFT sensor ticks, which this document still
calls ticks.

Map clear
---------

The router keeps, for each lane j, the last event time sent to it
(``last_time[j]``, 32 bits, converted) and a flag ``has_time[j]``. Before it
sends an event item (FIT or HALO) with time T to lane j, it first sends that
lane a CLEAR item carrying ``T[15:0]`` when ``has_time[j]`` is 0 or when
``(T - last_time[j]) mod 2^32`` is at least 2^15. It then sets
``last_time[j] = T`` and ``has_time[j] = 1``. Reset and each rise of
CTRL.ENABLE clear all four ``has_time`` flags.

The effect is that each map is cleared after reset and after each rise of
ENABLE, before the first item that follows, and that two successive event
items of one lane are less than 2^15 ticks apart. A gap of 2^15 ticks or more
only removes entries that are stale anyway, because STALE_AGE is below 2^15.
A timestamp that goes backwards lies outside the operating range. It also
clears the lane map, because its difference modulo 2^32 is at least 2^15.

Lane items and votes
--------------------

The router sends four kinds of item to a lane: FIT (an event of the stripe),
HALO (a copy from a neighbouring stripe), WINDOW (a window end) and CLEAR
(map clear with a time). Each FIT item gives either three vote words or
nothing. Each WINDOW item gives one WINDOW vote word, in order with the votes.
HALO and CLEAR items give nothing. The bit layouts of the event word, the lane
link word and the vote word are given in the *Cartmel-OFE interface
specification*, sections "Event port" and "Partition ports".


Timestamp map
=============

Each lane keeps the times of 160 rows by 44 columns in four
``sram_256x128`` banks interleaved by row. A word holds eight 16-bit slots.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Rule
   * - bank
     - ``gy mod 4``
   * - word address
     - ``(gy / 4) * 6 + lc / 8`` (240 of 256 words used)
   * - slot
     - ``lc mod 8``, bits ``[16*slot+15 : 16*slot]``
   * - stored value
     - ``t16`` of the last FIT or HALO item at that pixel, 0 when empty

Slots 4 to 7 of the sixth word in each row (lane columns 44 to 47) stay 0.

Event items
-----------

A FIT item reads the 5 x 5 window around its pixel, with positions (dy, dx)
in -2 to 2 numbered ``(dy+2)*5 + (dx+2)`` (centre 12). A position whose grid
row ``gy + dy`` or grid column ``gx + dx`` lies outside 0 to 159 reads as 0.
All reads take place before the centre is written, and the reads and the
write of one item finish before the reads of the next item start.

The centre word is written back as read, with the centre slot set to t and
each other nonzero slot e with ``(t - e) mod 2^16 > STALE_AGE`` set to 0. A
HALO item writes its centre word in the same way and reads nothing else.

The lane time L is the ``t16`` of the last FIT or HALO item taken. FIT and
HALO items take one event slot each (``EVENT_SLOT``, six cycles at P = 5),
back to back while items are queued. WINDOW items pass through in order as
tokens and take no slot.

The 5 x 5 window spans five rows in four banks, so one bank holds both rows
gy - 2 and gy + 2 and needs at most four reads. The bank of row gy needs at
most two reads and the centre write, and the other two at most two reads
each. At least two cycles of each bank remain free in each six-cycle slot.

Clear, scrub and stall
----------------------

After reset, each lane clears all 240 words of its four banks, and its idle
output stays low until the clear is done. A CLEAR item clears all words in
the same way and then sets the scrub reference ``Ls_completed`` to the time
that the item carries. The lane holds the items behind a CLEAR until the
clear is complete.

The scrub runs continuously in the bank cycles that the event schedule leaves
free. It reads each word in turn and writes 0 over each nonzero slot e with
``(L - e) mod 2^16 > STALE_AGE``. A pass visits all 240 words of all four banks.
The lane records ``Ls_start = L`` at the start of a pass and sets
``Ls_completed = Ls_start`` when the pass ends. When an event item writes a
word between the scrub read and the scrub write of that word, the scrub write
is cancelled, because the event write has already removed the stale slots.

The stall rule keeps the scrub ahead of the lane time. A FIT or HALO item
with time t is not taken while ``(t - Ls_completed) mod 2^16`` is at least
2^15. The scrub keeps running meanwhile, using all the bank cycles, until a
pass that started at the current L is complete. The stall is seen only when
the lane time advances by 2^15 ticks or more within about one pass, which
needs events far apart in time arriving close together in cycles.

Why 16 bits are enough
----------------------

The map holds 16-bit times, but the votes are those of a map with full 32-bit
times. Every nonzero entry is less than 2^16 ticks older than the item that
reads it, so its 16-bit age ``(t - e) mod 2^16`` equals its true age. This
holds for three reasons:

* Two successive event items of a lane are less than 2^15 ticks apart, or a
  CLEAR lies between them, so the modulo test of the stall rule decides the
  true order.
* An item is taken only while it is less than 2^15 ticks after the start of
  the last completed scrub pass (or after the last CLEAR).
* An entry that survived that pass was at most STALE_AGE (below 2^15) older
  than the lane time when the pass reached it, and an entry written since is
  younger than the start of the pass.

A neighbour is used only when its age is at most STALE_AGE, and the scrub and
the centre write remove only older entries. The votes are therefore equal to
those of one map of the grid with full converted times, cleared after reset
and at each rise of ENABLE, for timestamps that never decrease. That is the
form that the bit-exact model of the block keeps. The scrub and the CLEAR
items after long gaps are not visible in the votes. The scrub must run against the lane time
L, which follows the lane in order, because a lane may lag the router by the
items queued in front of it.


Fit
===

Neighbour use
-------------

For a FIT item with time t, each of the 24 neighbours i (the window
positions other than the centre) with offset (dx, dy) and stored value e is
used when all of the following hold, with ``a = (t - e) mod 2^16``:

* ``e != 0``
* ``a <= STALE_AGE``
* ``a <= OUTLIER_STEP * max(|dx|, |dy|)``

A position outside the grid reads 0 and is not used. The age a is the
negative of the time difference, so a neighbour written earlier has a
positive age. The outlier test plays the part of the threshold on large
gradients in sections III-B and V-B of the reference, which drops
constraints that probably come from noise.

Sums
----

The sums run over the used neighbours. Because dx and dy lie in -2 to 2, every
product is a shift and an add, and the only multipliers in the lane are in
``fit_solve``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Sum
     - Definition
     - Range
   * - n
     - count of used neighbours
     - 0 to 24
   * - Sxx
     - ``sum dx^2``
     - 0 to 50
   * - Syy
     - ``sum dy^2``
     - 0 to 50
   * - Sxy
     - ``sum dx*dy``
     - -18 to 18
   * - Sxt
     - ``sum dx*a``
     - ``|Sxt| <= 30 * 32767 < 2^20``
   * - Syt
     - ``sum dy*a``
     - ``|Syt| <= 30 * 32767 < 2^20``

Any register width that holds these ranges gives the same result.

Solution
--------

With the reference's names (U, V and div, here D), the results are:

* ``D = Sxx*Syy - Sxy^2`` (0 to 2,500)
* ``U = Sxy*Syt - Syy*Sxt``
* ``V = Sxy*Sxt - Sxx*Syt``

U and V are signed and below 2^27 in magnitude. (U, V) / D is the gradient of
the time surface in ticks per pixel. It points along the motion, from old
timestamps to new, and ``D / |(U, V)|`` is the speed in pixels per tick. The
event gives no vote when n is below MIN_NEIGHBOURS, when D is 0, or when U and
V are both 0. The first event after a clear therefore gives no vote.

As an example, take an edge moving east (towards larger gx) at 10 ticks a
pixel, where the centre is the first event of its column, so only the ten
neighbours at dx = -1 and -2 hold times (ages 10 and 20). They give
Sxt = -250, Sxy = 0, Sxx = 25 and Syy = 20, and the results are U = 5000,
V = 0 and D = 500.

Direction
---------

Direction d (0 to 15) is the 22.5 degree sector of the angle from +x (larger
gx) towards +y (larger gy). With ``a = |U|`` and ``b = |V|`` (here a is not
the age), the sector within a quadrant is

::

   q = [4096*b > 815*a] + [4096*b > 2737*a]
     + [4096*b > 6130*a] + [4096*b > 20592*a]

where each bracket is 1 when the comparison holds and 0 otherwise. The
constants are 4096 times the tangents of 11.25, 33.75, 56.25 and 78.75
degrees, rounded.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - U
     - V
     - d
   * - ``>= 0``
     - ``>= 0``
     - ``q``
   * - ``< 0``
     - ``>= 0``
     - ``8 - q``
   * - ``< 0``
     - ``< 0``
     - ``8 + q``
   * - ``>= 0``
     - ``< 0``
     - ``(16 - q) mod 16``

Speed
-----

With ``N = max(a, b) + (min(a, b) >> 1)``, an estimate of ``|(U, V)|``, the
speed s (0 to 7) is the number of k in 1 to 7 for which
``(D << SPEED_SHIFT) >= (N << k)``. Because the speed in pixels per tick is
about D / N, s is its octave above ``2^-SPEED_SHIFT``, clamped to 0 to 7. In
the example above, N = 5000 and ``500 << 8 = 128000`` reaches ``5000 << 4``
but not ``5000 << 5``, so s = 4 at the reset SPEED_SHIFT of 8.

Votes
-----

The tile of an event is ``(gy / 16) * 10 + gx / 16`` (0 to 99). A FIT item
that votes gives three vote words, in this order:

#. (tile, d, s, weight 2)
#. (tile, (d - 1) mod 16, s, weight 1)
#. (tile, (d + 1) mod 16, s, weight 1)


Histogram
=========

Counters and banks
------------------

A bank word holds the eight 16-bit counters of one tile and direction, in
the layout of the histogram port word. A vote adds its weight to counter s
of word (tile, d), saturating at 65535. The 1,600 words lie in eight
``sram_256x128`` banks, interleaved by direction and rotated by tile:

* bank = ``(d + tile) mod 8``
* address = ``(d / 8) * 100 + tile`` (200 of 256 words used)

The three votes of an event go to three different banks, and one dominant
direction still spreads over all eight banks when the motion covers several
tiles.

Vote path
---------

Each lane has a 16-entry queue in ``vote_rx``. The crossbar arbitrates each
bank round-robin between the four queue heads. Votes to one word that meet in
the crossbar are merged into one update with an increment per counter. A
bank starts one read-modify-write every two cycles and forwards each update
to the next update of the same word, so back-to-back updates of one word are
exact. A counter update and its forward close in one cycle. Merging and
forwarding never lose or double a vote, and saturation makes the result
independent of order. Each counter ends at ``min(65535, sum of weights)``.

After reset each bank clears its 200 used words before the histogram idle
output rises.

Window and drain
----------------

A WINDOW vote word at the head of a queue stops that queue. When all four
heads hold WINDOW words and no update is in flight, the drain starts. It
reads the 1,600 words in the order of the histogram port (word index
``tile*16 + d``), sends each word on the output link with ``out_last`` on the
last, and writes it to 0. The four tokens are then popped and the queues
resume.

Successive words of the drain lie in different banks, and a bank is visited
again no sooner than seven words later, which leaves time for the read and
the clearing write. A vote belongs to the window of the last window end that
the router accepted before the event. No vote of the next window can reach
the banks before the drain, because each lane passes its token in order with
its votes.


Sizes and margins
=================

Throughput
----------

With P neighbours folded per cycle (``NEIGHBOURS_PER_CYCLE``), a lane takes
one event item every ``S = max(ceil(24 / P) + 1, 5)`` cycles. P is 5 (S = 6),
and 3 (S = 9) to 8 (S = 5) are accepted. P is set once after the first
synthesis to bring the lane nearest its 22,000-cell estimate.

At S = 6 each lane takes 166.7 million items a second and the four lanes
666.7 million, halo copies included. Of 160 columns, 12 send a halo copy, so
a uniform spread gives 1.075 items per event and about 620 million distinct
events a second.

The lanes are loaded equally only when the stripes are weighted for the halo
copies. With uniform columns, lanes 1 and 2 receive copies from both sides
and lanes 0 and 3 from one side. Equal items per lane need stripe weights of
about 25.6, 24.4, 24.4 and 25.6 percent (stripe 0 to 3). The sustained
workload offers one event every cycle with these weights and must measure at
least 666 million lane items a second over 20,000 cycles inside one window.
A stream whose stripes are drawn independently starves some lanes, because
the event port is in order. Its figure is measured and reported without a
bound.

Memories
--------

All 24 SRAMs are ``fakeram_256x128`` (256 words of 128 bits, 16.72 x 84 um,
single port, no write mask) behind ``sram_256x128``. Read data is valid in the
cycle after the read only. The kit has a typical view only, so timing
figures that rest on it are estimates. The kit's simulation model ORs a
write into the array, so the project simulates and signs off with a project
model of the macro, in which a write replaces the word.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Memory
     - Banks
     - Words used
     - Load
   * - lane timestamp map
     - 4 per lane
     - 240 of 256
     - at most 4 of 6 cycles per slot in the busiest bank
   * - histogram
     - 8
     - 200 of 256
     - 2 votes a cycle at most, against 4 updates a cycle (50 %)

The four lanes give at most three votes per item at 4/6 item a cycle, that is
two votes a cycle, and about 1.86 with halo copies. A single-port bank takes
one update every two cycles, so the eight banks take four. A pan, in which
all events have the same direction, would load three banks with 0.67 updates
a cycle each if the banks were interleaved by direction alone. The rotation
by tile spreads it over all eight.

A scrub pass needs one read and one write of each of 240 words per bank. With
two free cycles per bank in each slot, a pass takes at most 240 slots (1,440
cycles) at full load and about 480 cycles with no events.

A drain moves one word a cycle at best, so a window end takes at least 1,600
cycles. The lanes keep working until their vote queues and result FIFOs fill,
and the event port then waits until the drain ends.

Queue depths
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Queue
     - Depth
     - Reason
   * - router FIFO, per lane
     - 16
     - Lets the router take words for the other lanes while one lane is
       full, on a stream whose stripes are unbalanced.
   * - lane ingress FIFO
     - 8
     - The credit round trip of a two-stage event link is about ten cycles.
       At one event item every six cycles that needs two entries, and the
       rest take bursts of tokens and clears.
   * - result FIFO in ``vote_gen``
     - 8 results
     - Admission waits only when the vote link backs up, provided the
       pipeline from admission to the FIFO is shorter than eight event slots
       (48 cycles).
   * - vote queue, per lane
     - 16
     - Covers the credit round trip of a three-stage vote link (about twelve
       cycles) at one word a cycle, and bank contention.
   * - ``hist_out`` FIFO
     - 4
     - Up to three words can still arrive after its ready falls (see
       "Port budgets").

Areas
-----

The partition outlines below are estimates, to be replaced by the figures of
the first placed run. They assume a mean cell area of 0.14 um^2 (one scan
flop of 0.36 um^2 for every four small gates of about 0.085 um^2).
Utilization is the standard-cell area (taps, clock and repair buffers
included, fill and decap not) over the core area less the macro footprints.
Each SRAM covers 1,404 um^2.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 18 26

   * - Partition
     - Cells
     - Cell area (um^2)
     - Macros (um^2)
     - Core at 52 % (um^2)
     - Outline (um)
   * - ``ofe_lane``
     - 22,000
     - 3,080
     - 5,618
     - 11,540
     - about 115 x 100
   * - ``ofe_hist``
     - 20,000
     - 2,800
     - 11,236
     - 16,620
     - about 215 x 100, set by its logic columns

The lane outline follows from its cells. The histogram outline does not. Its
eight banks and two logic columns of at least 30 um need about 215 um, and at
the 20,000-cell estimate that outline would place at about 27 %. The 52 %
target stands, so the histogram outline and its cell estimate are the first
figures to check at its first placement. Its bank pipelines, with several
128-bit registers per bank, and the SRAM hold buffers are the least certain
part of the estimate.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - register port
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
5 % OCV, 30 ps of setup uncertainty and 8 ps of hold uncertainty.

The only crossing is between ``reg_port`` and ``reg_file``. It carries the
request level to ``clk`` and the acknowledge level back to ``reg_clk``, each
through a ``sync_2ff``, while the address, write data and read data are held
stable in registers of the sending side.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low, asserted asynchronously and released through a ``rst_sync`` in
their own domain. The core reset is synchronized once and reaches each
partition and the top core logic through the same number of register stages,
so all core logic leaves reset in the same cycle. Inside the partitions the
resets are synchronous, because the ASAP7 scan flop has no reset. Only the
synchronizers use asynchronous reset.

A core reset alone returns all core state to its reset value. The
configuration returns to its reset values, ENABLE to 0 and the counters to 0.
The maps and the histogram banks are cleared again, a drain in progress is
cut short, and the votes of the current window are lost. The register port
keeps running.

A register port reset alone returns ``reg_port`` to idle and leaves the core
running. Registers, counters, events and drains are not affected.

``ev_ready``, ``hist_valid`` and ``reg_ack`` are gated by the output of the
reset synchronizer of their own domain, so they fall as soon as the reset is
asserted and no port takes a transfer while the logic behind it is in reset.
The port behaviour is given in the *Cartmel-OFE interface specification*.

Enable and disable
------------------

CTRL.ENABLE opens the event port. While it is 0, ``ev_ready`` is low, but
all items already accepted are processed, and drains run to the end. A rise of
ENABLE makes the router clear each lane map before the next event item of
that lane. The histogram is not affected, so a window may span a period with
ENABLE at 0.

The configuration registers take a write only while the block is disabled
and idle (see the *Cartmel-OFE interface specification*, section "Register
map"). This keeps the configuration constant for the items in flight. The
configuration bus passes through the link stages and reaches a
lane at most four cycles after the register changes. One register access
takes far longer, so a lane sees the new value before the first event that
follows a rise of ENABLE.

Modes, scan and clock gating
----------------------------

The block has two modes. In func, ``scan_en`` and ``test_mode`` are 0. In
shift, both are 1 and ``clk`` and ``reg_clk`` run at 100 MHz, asynchronous to
each other. With ``test_mode`` at 1 each ``rst_sync`` passes its reset pin
through, so the tester controls the resets directly.

Every flop except the reset and crossing synchronizers is a scan flop. The
RTL declares the scan ports at each level and ties ``scan_out`` to 0, and the
chains are stitched in the layout flow. The block has eight chains.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Flops
   * - 0 to 3
     - chain k runs through lane k (``scan_in[0:0]`` of the lane)
   * - 4 and 5
     - histogram (``scan_in[1:0]``)
   * - 6
     - top flops on ``clk``
   * - 7
     - flops on ``reg_clk`` only

The ``reg_clk`` flops have a chain of their own, because the two shift clocks
are asynchronous and a lockup latch does not cover that. Where a chain on
``clk`` passes between the clock tree of the top and that of a partition, a
lockup latch is placed at the crossing.

Clock gates are the kit's integrated clock gate behind ``clk_gate``, with SE
driven by ``scan_en`` so that gated flops shift. Synthesis infers gates
on registers with a load enable, and the RTL instantiates ``clk_gate`` where a
wide register group is gated as a whole.


Floorplan
=========

Strip
-----

The block is a 6:1 east-west strip of about 720 x 120 um, between the sensor
interface to the north and the NPU to the south. This is a first estimate, to
be resized from the first placed run. From north to south it holds a top
strip of 12 um, the partitions (about 100 um tall) and a top strip of about
8 um. From west to east the partitions row holds:

#. a top band of up to 12 um for ``reg_port`` and ``reg_file``, under the
   register pins
#. lane 0, lane 1, lane 2 and lane 3, about 115 um each
#. the histogram, about 215 um

Channels between partitions are at most 12 um wide (about 8 um in this
estimate). The north strip runs the whole width and holds the router under
the event pins, the link stages, the vote links, the clock trunk and the
configuration bus. The south strip holds ``hist_out`` above the histogram
port pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Side
   * - ``ev_*``
     - north edge, western third
   * - ``hist_*``
     - south edge, eastern third
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - west edge
   * - ``clk``, ``rst_n``
     - north edge, centre
   * - ``scan_*``, ``test_mode``
     - north edge, middle third
   * - partition pins
     - north edge of the partition in M5, except the histogram output
       link (``out_*``), which is on its south edge

Partitions
----------

In a lane the four SRAMs sit flush with the south edge in two pairs, the
western pair in MY and the eastern pair in R0, so that their pin edges face a
central logic column. A gap of about 5 um between the two SRAMs of a pair
leaves room for the pin escape. The ports and ``lane_ingress`` lie in the band
above the SRAMs.

The histogram holds two such groups of four banks, with ``vote_xbar`` and
``hist_drain`` in the north band. The bank pipelines of each group lie in a
logic column at least 30 um wide, because four banks' 128-bit read and
forward registers and the SRAM hold buffers land there.

Layers and power
----------------

Partitions route on M1 to M6 and the top on M1 to M7. Over the partitions the
top has only M7, which is vertical, so every east-west top wire runs in the
north or south strip.

Partitions have M1 and M2 followpins, M5 and M6 straps with their supply pins
on M6, and M5 straps over the SRAM supply pins on M4. The top has M8 and M9
straps over the whole die, joined down to the M6 pins of the partitions and
to the top rails. The bumps of the chip are on M9 at a 50 um pitch.

The static IR-drop budget of 3 % a rail (18.9 mV at 0.63 V) is split between
the levels, because their drops add. The top may drop 2 % (12.6 mV) from the
bumps to the partition supply pins, and each partition 1 % (6.3 mV) from its
pins to its cells. Each SRAM is counted at 2.5 mW on top of the power of its
own view, which makes the figures slightly pessimistic. The drop analysis of
the top must draw the workload power of each partition at its supply pins,
and not only the power of the top cells.

At most 32 % of the cells are SLVT, at each level and over the block.


Timing across the strip
=======================

Link stages
-----------

A link stage sits within 10 um of the pins of each partition, so each lane
sees the same outside path in all four placements and one lane constraint set
holds for all of them. Further stages are placed at most 250 um apart along
the north strip, and no link has more than three. Credits return through as
many stages as the data, and the configuration bus passes through stages in
the same way. The counts are parameters of ``cartmel_ofe``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Link
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - events (``IN_STAGES``)
     - 1
     - 1
     - 2
     - 2
   * - votes (``VOTE_STAGES``)
     - 3
     - 2
     - 2
     - 1

Vote latency
------------

Every vote must update its counter within 10 cycles of leaving the output
register of its lane when nothing contends, because the merge window of the
histogram is sized to it. For lane 0 the path holds three link stages, the
histogram input register and queue, arbitration, the SRAM read, the update
and its write, nine cycles in all. The histogram may therefore add no stage
without removing one. The bound is asserted in simulation for each lane.

Clock tree
----------

The clock enters at the middle of the north edge and runs along a buffered
trunk in the north strip to the clock pin of each partition. SRAM clock pins
join the register tree. The budgets are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Budget
   * - insertion delay in the top
     - 300 ps
   * - insertion delay in a partition
     - 250 ps
   * - insertion delay in all (target 595 ps)
     - 550 ps, leaving 45 ps
   * - skew between port registers on the two sides of a partition
       boundary, and at the block ports
     - 100 ps

Port budgets
------------

The block port budgets are listed with the ports in the *Cartmel-OFE
interface specification*, section "Block ports". They count from the mean
clock arrival at the registers, because the chip balances this tree with
those of its neighbours. The router registers the event port in its
two-entry skid buffer, ``hist_out`` registers the histogram port, and
``reg_port`` registers the register port.

Every partition port starts with 400 ps of outside delay, which leaves 600 ps
inside the partition to or from its port register. The 400 ps cover the
clock-to-output of a stage flop, 10 um of wire, the 100 ps skew and the
derate. This holds for the histogram output too, because ``hist_out``
registers the data before the block port and its 450 ps.

The ready of the histogram output link is a room signal registered in
``hist_out`` and again at the input of ``ofe_hist``. After it falls, two
words can still be on the way, plus one in the output register of
``ofe_hist``. ``hist_out`` therefore holds four entries, raises the ready only
with three entries to spare, and asserts in simulation that its FIFO does not
overflow. The exact rule is given in the *Cartmel-OFE interface
specification*, section "ofe_hist".

The partition budgets are rebudgeted once, from flat timing with extracted
parasitics of all levels at SS. The outside delay of each port is set to the
largest value measured over its placements (four for a lane port), and the
budgets are then frozen. Each partition must close against its frozen
budget, and flat timing must close under the same constraints. The per-port
slack before and after the rebudget is part of the hand-off.


Verification
============

The testbench runs and what each covers are listed here once the
self-checking testbench is complete.
