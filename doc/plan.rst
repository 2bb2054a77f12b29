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
   :widths: 12 13 17 12 12 12 22

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Cells (first synthesis)
     - Cells (frozen RTL)
     - Macros
   * - top
     - ``cartmel_ofe``
     - 1
     - 11,000
     - 17,227
     - 15,261
     - the five partitions
   * - lane
     - ``ofe_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 each
     - 25,076 each
     - 23,221 each
     - four ``sram_256x128``
   * - histogram
     - ``ofe_hist``
     - ``u_hist``
     - 20,000
     - 24,398
     - 24,027
     - eight ``sram_256x128``

The estimates add up to 119,000 cells (53,000 unique) and 24 SRAMs. The
first-synthesis counts are those of the first committed RTL, from the run
record *First placement of every level*. The second pass of the lane RTL, which
sized every fit register to its exact range and narrowed the link words,
brought the lane to 23,504 cells (run record *Lane size against neighbours per
cycle*). The four lanes are one hardened block placed four times, all in R0. A
lane has no instance number and no tied input, because each item sent to it
carries global grid coordinates as well as the column within the lane.

The frozen RTL's counts are the synthesized cells that the whole sign-off
reports at each level (``synth_cells`` in runs/signoff.csv, layout of commit
9d28824). Over all levels they come to 132,172 cells, 11 % above the
estimate, and they stand as the corrected planned size. The differences have
these causes:

* The lane is 1,221 cells (5.5 %) above its estimate. It folds five
  neighbours a cycle, the smallest count that meets the throughput goal
  (section "Throughput"), and the timestamp map holds its window, write data,
  bank data and scrub word in registers (1,920 flops of the lane's 5,468).
* The histogram is 4,027 cells (20 %) above its estimate. Each bank forwards
  an update to the next update of the same word, which needs three 128-bit
  pipeline registers a bank (3,072 flops over the eight banks). The four
  16-entry vote queues take 1,120 flops and the drain's output buffer 640.
* The top is 4,261 cells (39 %) above its estimate. The router's four
  16-entry lane FIFOs are built from flops, because the kit has no register
  file of that size. They take 2,176 flops, and 1,586 AO32 cells that select
  what each flop takes, besides their read multiplexers. The output FIFO of
  the histogram port grew from two entries to four (R5-5), and the
  configuration bus passes through the event link stages (234 flops).

Every level passes the size check of the sign-off, which allows 1.5 times the
cells that the specification's limits plan for it (22,000 at the top, 44,000
in a lane and 40,000 in the histogram).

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
     - Two-entry skid buffer on the event port, with each word counted in
       the cycle after the port takes it, decode and drop, time conversion,
       stripe and halo decode, map-clear rule, window tokens.
       A 16-entry FIFO and a credit counter per lane. The FIFO entries leave
       out the lane column ``lc``, which is rebuilt from gx as an entry
       leaves. Takes at most one word a cycle.
   * - top
     - ``link_stage``
     - One register of a credit link (valid and data forward, credit
       backward), placed in the north strip.
   * - top
     - ``reg_port``
     - Register port front end on ``reg_clk``.
   * - top
     - ``reg_file``
     - Registers, counters, the STATUS.IDLE filter and the configuration
       bus on ``clk``.
   * - top
     - ``hist_out``
     - Four-entry FIFO in front of the histogram port, in the south strip.
   * - top
     - ``rst_sync``, ``sync_2ff``, ``clk_gate``
     - Wrappers for reset synchronizers, crossing synchronizers and the
       kit's clock gate. No module instantiates ``clk_gate``.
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
     - Four 16-entry vote queues, each with two slot registers ahead of a
       circular buffer, and credit return. A vote that reaches an empty
       queue goes straight to slot 0.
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
* An event in range whose polarity p (bit 50 of the word) has bit p of
  POLARITY at 0 is filtered. It is dropped and counted in DROPPED in the same
  way, and sends no item to any lane.
* Any other event in range is counted in EVENTS and sent as a FIT item to the
  lane of its stripe, and as a HALO item to a neighbouring lane when it lies
  within two columns of a stripe boundary.
* A window-end word is counted in WINDOWS and sent as a WINDOW item to all
  four lanes. It carries no time and never causes a map clear.

Each accepted word is therefore counted in exactly one of EVENTS, WINDOWS and
DROPPED.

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

Polarity filter
---------------

The filter is applied as a word enters the router's skid buffer at the port.
An event of kind 0 with a polarity that POLARITY does not select is stored
there as kind 2, and from then on the router handles it as a reserved word.
It sends no item, so it neither clears a map nor changes ``last_time`` or
``has_time`` (section "Map clear"). When it is the first word taken after a
rise of ENABLE, it still carries the mark that clears the ``has_time`` flags.
POLARITY can change only while ENABLE is 0 and IDLE is 1. The port still
takes a word for two cycles after ENABLE falls, and IDLE falls a few cycles
after that word arrives, but the register port cannot deliver another access
within that time. Every word is therefore filtered with the value in use.

POLARITY arrives in release 1.3 as a functional ECO on the routed release 1.2
layout of the top, because the RTL of release 1.2 is frozen. The change adds
the two flops of POLARITY to ``reg_file`` and the filter logic in front of the
upper kind bit of the skid buffer, and widens the configuration address range
to 0x07. The partitions are not touched. At its reset value of 3 the block
behaves as release 1.2, apart from reads and writes of 0x07, which release
1.2 treats as an unused address.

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

The flags are cleared in port order after a rise of ENABLE. The first word
that the port takes after the rise carries a mark through the skid buffer,
and the flags are cleared when that word is dispatched. Words taken before the
rise and still queued in the router therefore keep the old map.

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
   :widths: 15 30 35 20

   * - Sum
     - Definition
     - Range
     - RTL width
   * - n
     - count of used neighbours
     - 0 to 24
     - 5 bits
   * - Sxx
     - ``sum dx^2``
     - 0 to 50
     - 6 bits
   * - Syy
     - ``sum dy^2``
     - 0 to 50
     - 6 bits
   * - Sxy
     - ``sum dx*dy``
     - -18 to 18
     - 6 bits, signed
   * - Sxt
     - ``sum dx*a``
     - ``|Sxt| <= 15 * 32767 = 491,505``
     - 20 bits, signed
   * - Syt
     - ``sum dy*a``
     - ``|Syt| <= 15 * 32767 = 491,505``
     - 20 bits, signed

The age of a used neighbour is at most STALE_AGE, which is below 2^15, and the
offsets of one sign add up to 15 in either axis, which gives the bound on Sxt
and Syt. Any register width that holds these ranges gives the same result.

Solution
--------

With the reference's names (U, V and div, here D), the results are:

* ``D = Sxx*Syy - Sxy^2`` (0 to 2,500)
* ``U = Sxy*Syt - Syy*Sxt``
* ``V = Sxy*Sxt - Sxx*Syt``

The largest ``|U|`` and ``|V|`` are 24,575,250, below 2^25, so U and V are held
in 26 signed bits and D in 12 bits. These maxima were found by enumerating
every set of used neighbours with each age at 0 or 32,767, which is where a
sum that is linear in the ages is largest. (U, V) / D is the gradient of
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

The quantizer tests each bracket with a constant C as
``floor(C*a / 4096) < b``. This is exactly the test ``4096*b > C*a``, because
an integer b exceeds a real value x precisely when it exceeds ``floor(x)``.
The product ``C*a`` is formed as the odd part of C times 9-bit slices of a,
shifted by the power of two that remains. The low product bits that are not
stored lie below the division by 4096 and below the next slice, so they can
never carry into the result. The reference model of the block uses the
bracket form above.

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

Each lane has a 16-entry queue in ``vote_rx``. Its two oldest entries stand
in slot registers (``VOTE_SLOTS``), in the order of arrival, and the rest
wait in a circular buffer of 14 entries behind them. Occupied slots always
start at slot 0. The crossbar may take either slot of a queue:

* A queue offers slot 0 when its bank is ready, and otherwise slot 1 when
  that bank is ready. A WINDOW word is never offered, and slot 1 is not
  offered behind a WINDOW word in slot 0, so no vote passes the window end
  that follows it.
* Each bank arbitrates round-robin between the queues that offer it a vote.
  The winner is the first offering lane at or after the bank's pointer, and
  the pointer then moves to the lane after the winner, whichever lanes merge
  with it. Votes to one word that meet in the crossbar are merged into one
  update with an increment per counter.
* A granted slot leaves the queue. When slot 0 leaves, slot 1 moves up. The
  last free slot is then filled by the buffer's oldest entry, or by the
  arriving word when the buffer is empty, so that a word arriving at an
  empty queue stands in slot 0 in the cycle after the port register.
* Each pop returns one credit. A queue pops at most one entry a cycle, so the
  credit link still carries at most one pulse a cycle.

The three votes of an event go to three adjacent banks, and two consecutive
votes of one event always go to two different banks, so a busy bank for
slot 0 seldom holds the lane's next vote. Only votes of one lane can overtake
each other, and never a WINDOW word. Their order is free, because each
counter ends at the saturated sum of its weights.

A bank takes updates at half the clock rate on average. It forwards each
update to the next update of the same word, so back-to-back updates of one
word are exact. A counter update and its forward close in one cycle. Merging
and forwarding never lose or double a vote, and saturation makes the result
independent of order. Each counter ends at ``min(65535, sum of weights)``.

A bank is ready in a cycle unless it took an update three cycles before,
because that update then writes the SRAM. A bank that has requests in
every cycle therefore grants in three cycles in a row and rests for the
next three. The oldest vote of a queue that is not stopped by a WINDOW word
is offered in every cycle in which its bank is ready, since slot 1 is offered
only when slot 0's bank is not ready, and no drain can run while it waits.
Each grant to another lane moves the pointer of the bank past that lane and
at least one step closer to the waiting lane, so at most three other lanes
are served first and the fourth grant is its own. The latest fourth grant
comes when the bank granted in each of the three cycles before the vote
became eligible. The bank then rests for three cycles, grants three times
and rests three more, so the oldest vote waits at most 9 cycles without a
grant and is granted in the tenth (``XBAR_WAIT_CYCLES``). A queue with a
vote in slot 0 is therefore never more than 9 cycles without a pop.

The window end is kept by the queues as follows:

* Every vote of a window is counted before its drain starts. A WINDOW word
  leaves the slots only when the drain pops it, and the drain starts only
  when slot 0 of every queue holds a WINDOW word and no update is in flight.
  Slot 0 holds the WINDOW word only when every vote that arrived before it
  has been granted, and a granted vote is in flight until its SRAM write.
* No vote of the next window is counted before that drain ends. Slot 1 is
  not offered behind a WINDOW word in slot 0, and the crossbar is off while
  the drain runs.
* A core reset empties the queues, and the lane's credits start again at 16.

After reset each bank clears its 200 used words before the histogram idle
output rises.

Window and drain
----------------

A WINDOW vote word in slot 0 of a queue stops that queue. When slot 0 of all
four queues holds a WINDOW word and no update is in flight, the drain starts. It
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
one event item every ``S = max(ceil(24 / P) + 1, 5)`` cycles. P is 5, so S is
6. The lane was synthesized at every P from 3 to 8 with only P changed (run
record *Lane size against neighbours per cycle*).

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 20 30

   * - P
     - S
     - Four lanes (million items/s)
     - Lane cells
     - Lane registers
   * - 3
     - 9
     - 444
     - 22,404
     - 5,251
   * - 4
     - 7
     - 571
     - 22,726
     - 5,301
   * - 5
     - 6
     - 667
     - 23,504
     - 5,469
   * - 6
     - 5
     - 800
     - 23,356
     - 5,531
   * - 7
     - 5
     - 800
     - 23,926
     - 5,614
   * - 8
     - 5
     - 800
     - 23,922
     - 5,670

P = 5 is the smallest P that reaches the goal of 666 million lane items a
second. Its lane is 1,504 cells (6.8 %) above the 22,000-cell estimate. The fit
is a small part of the lane, so the whole sweep spans only 1,522 cells, and
counts move by about 1 % between runs of nearly the same RTL. P = 6 came out
148 cells smaller than P = 5, within that spread. It is not taken, because the
bank schedule of the timestamp map and the scrub bandwidth were tested at
S = 6 only. It remains the remedy for the in-order port on random streams
(DR-5) once the lane has been tested at S = 5.

At S = 6 each lane takes 166.7 million items a second and the four lanes
666.7 million, halo copies included. Of 160 columns, 12 send a halo copy, so
a uniform spread gives 1.075 items per event and about 620 million distinct
events a second.

The lanes are loaded equally only when the stripes are weighted for the halo
copies. With uniform columns, lanes 1 and 2 receive copies from both sides
and lanes 0 and 3 from one side, and equal items per lane need stripe weights
of about 25.6, 24.4, 24.4 and 25.6 percent (stripe 0 to 3). The balanced
stream of the testbench sends each event to the stripe whose lane has
received the fewest items so far, halo copies included, which keeps the four
lanes within an item or two of each other. The sustained workload offers one
event every cycle on that stream and must measure at least 666 million lane
items a second over 20,000 cycles inside one window. A stream whose stripes
are drawn independently starves some lanes, because the event port is in
order. Its figure is measured and reported without a bound.

The figures below come from the bench group of the block sign-off on the
current RTL and testbench, and from ``make seed-sweep`` (run record
*Throughput on several seeds*).

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Run
     - Stream
     - Million lane items/s
     - Goal
   * - workload
     - balanced texture, every lane sent the same number of items
     - 666.6
     - 666.0, met
   * - workload
     - texture with stripes drawn at random
     - 606.8
     - none
   * - throughput
     - one edge per stripe, one direction (pan)
     - 666.6
     - none
   * - throughput
     - balanced texture on seeds 2 to 9, least
     - 666.5
     - 666.0, met
   * - workload, ``make seed-sweep``
     - balanced texture from reset on seeds 1 to 32, least
     - 664.3 (seed 15)
     - none, below 666.0 on seed 15 only

The figure divides the items that the lanes take by the cycles from the first
word accepted, with every buffer empty, to the first histogram word of the
window that follows, less a measured one-item latency. Counting at the event
port over a fixed window instead read the buffers' occupancy at its two ends
and gave 665.8 while the lanes took 666.45 items a microsecond.

The workload run measures the balanced stream on its own seed (1). The
throughput run measures the same stream again on seeds 2 to 9, each after a
restart that clears the maps, and reports the least as the goal's figure.
``make seed-sweep`` runs the workload run from reset on seeds 1 to 32
outside sign-off, so the vote path is not judged only on the seeds that the
goal reads.

Release 1.0's queues offered only their head, and seed 4 read 663.3 after a
restart: lane 0's head waited for a busy bank while its next votes went to
an idle one, its credits ran out and admission was held, and because the
event port is in order every lane lost those cycles. With two slots a queue
votes into another bank while slot 0 waits, and seeds 2 to 9 read 666.5 to
666.6. Seed 15 from reset still reads 664.3. There all four lanes vote into
one bank at about 0.67 votes a cycle for some 900 cycles, more than a bank
takes, so no queue discipline can hold the lanes (section "Vote queue size"
and run record *Vote queue slots*). That seed is a known weakness of release
1.1.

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
     - 16, of which 3 slots
     - See "Vote queue size" below.
   * - ``hist_out`` FIFO
     - 4
     - Two words can still arrive after its ready falls, and the ready asks
       for room for one more (see "Port budgets").

Vote queue size
~~~~~~~~~~~~~~~

The vote queue must hold the words in flight on its credit loop and the votes
that wait for a busy bank, or the lane runs out of credits and its admission
waits.

* Credit loop. Lane 0's link has three stages each way. A word sent in cycle
  t stands in the lane's output register in t + 1, passes the three stages,
  is registered at the histogram's port in t + 5 and stands in slot 0 in
  t + 6, where it is granted at the earliest. Its credit leaves the
  histogram in t + 7, passes three stages and is counted by the lane in
  t + 11. After a hold, ``vote_gen`` sends one word a cycle until it has
  caught up, so lane 0 needs 11 credits to send at that rate with nothing
  contending (9, 9 and 7 for lanes 1 to 3).
* Contention. The oldest vote waits at most 9 cycles without a grant. At its
  average rate of half a word a cycle, a lane sends 5 more words in that
  time.

11 + 5 = 16 entries, the depth of release 1.0, which the lane's 5-bit credit
counter holds without change. Two slots let a lane vote into another bank
while the bank of slot 0 is busy. The entries in the buffer are not offered,
so once both slots wait for one busy bank the queue stops as a head-only
queue would, until that bank serves it.

No depth helps when a bank is asked for more than it takes. A bank takes at
most one update every two cycles on average, and when all four lanes vote
into one bank at 1/6 of a vote a cycle each, 0.67 votes a cycle against 0.5,
every queue fills whatever its depth. Seed 15 of the workload stream does
this for about 900 cycles (run record *Vote queue slots*).

Areas
-----

The outlines are sized from the final cell area of a routed run, at 52 %
utilization. Utilization is the standard-cell area (taps, clock and repair
buffers included, fill and decap not) over the core area less the macro
footprints. Each SRAM covers 1,404 um^2, so the four of a lane take
5,618 um^2 and the eight of the histogram 11,236 um^2.

A lane core of C um^2 is the cell area over 0.52 plus its SRAMs. The die
width is the west band (10.8 um), four lanes of width C / H, four channels of
5.4 um, the histogram (215.46 um) and the east margin (2.16 um). The die
height is the lane height H plus the north strip (12.15 um) and the south
strip (8.1 um). A 6:1 die then needs

::

   6 H^2 - 128.52 H - 4 C = 0

H is rounded to whole rows of 0.27 um, and the lane width is C / H. The
histogram keeps the width that its SRAM pairs and its two logic columns of
30.77 um fix, and its height is its core over 215.46 um, rounded up to whole
rows.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - Partition
     - Cell area (um^2)
     - Core (um^2)
     - Outline (um)
     - Logic column (um)
   * - ``ofe_lane``
     - 4,082
     - 13,465
     - 126.9 x 106.11
     - 49.94
   * - ``ofe_hist``
     - 4,456
     - 19,805
     - 215.46 x 92.07
     - two of 30.77

The histogram's outline comes from the second sizing pass of the run record
*Outline for a 6:1 strip*. The RTL of release 1.0 was frozen at commit 843e574,
and that of release 1.1, with the slotted vote queues, is frozen at commit
ff4bd1a. On the 1.0
RTL, with the post-route repair of the run record *Post-route slew repair*,
the final layouts came to 51.3 % utilization in the lane and 52.3 % in the
histogram. The port rebudget (run record *Port rebudget*) then left the lane
with 4,082 um^2 of cells, 50.7 % of its first outline (128.142 x 106.65 um),
more than a point from 52 %, and the lane was sized again by the rule above
from that area. On the new outline the lane's final layout reads 53.0 %, with
4,158 um^2 after placement and repair on the smaller core, and the histogram
51.8 %, both within a point of 52 %. The die is 757.62 x 126.36 um
(95,733 um^2, 6.00:1), 1.1 % less than with the first lane outline.

The first estimate assumed a mean cell area of 0.14 um^2. The first
placement found about 0.17 um^2 a cell with scan flops, which made the first
die a 7.1:1 strip, and the partitions were made taller to restore 6:1.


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
stable in registers of the sending side. Two levels tell the register port
that the core is out of reset, each cleared at once by the core reset. The
core-alive level (the core's staged reset, delayed two ``clk`` edges) crosses
to ``reg_clk`` through a synchronizer that the core reset clears, and gates
only ``reg_ack``. The serving level rises only once the register port has
seen it low, and crosses through a synchronizer that only the register port
reset clears, so the handshake sees a core reset at a ``reg_clk`` edge, two or
three edges after it is asserted. The handshake's copy crosses back to ``clk``
through one more ``sync_2ff``.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
active low, asserted asynchronously and released through a ``rst_sync`` in
their own domain. Inside the partitions the logic resets synchronously,
because the ASAP7 scan flop has no reset. Only the synchronizers and the reset
stages use asynchronous reset.

The core reset leaves its ``rst_sync`` through two register stages to the
``rst_n`` pin of every partition, and each partition registers it once more
inside. The top's own logic takes three stages, so all core logic leaves
reset in the same cycle. Every stage clears at once with the synchronizer and
releases one clock edge after the stage before it, so the reset reaches every
level before the next clock edge. The stages and the partitions' boundary
registers are not scan flops.

A core reset alone returns all core state to its reset value. The
configuration returns to its reset values, ENABLE to 0 and the counters to 0.
The maps and the histogram banks are cleared again, a drain in progress is
cut short, and the votes of the current window are lost. The register port
keeps running and holds ``reg_ack`` low until the core is out of reset.
An acknowledge that the register port takes before it sees the reset counts
only if the core-alive level was still high at the ``reg_clk`` edge that
raised ``reg_ack``. Otherwise the access is served again after the reset.
After a reset the core serves no request until the register port has seen
the core-alive level low, so that a request held or raised again across the
reset is carried out once. The serving level rises again only after the
register port has seen it low, so the register port sees every core reset,
whatever the ratio of the clocks.

A register port reset alone returns ``reg_port`` to idle and leaves the core
running. Registers, counters, events and drains are not affected. The
register port's reset stage clears at once and releases one ``reg_clk`` edge
after its ``rst_sync``. It holds the request to the core low, so no access
reaches the core before the register port logic has left reset, whichever
clock starts first and whichever reset is released first.

``ev_ready`` and ``hist_valid`` are gated by the output of the core
``rst_sync`` and by the last stage of the staged reset. They fall as soon as
``rst_n`` is asserted and stay low until the staged reset has released the
router and ``hist_out``. A reset shorter than the stages therefore cannot
release them while the registers behind them still hold the state from
before the reset. ``hist_last`` is reset to 0. ``reg_ack`` falls as soon as
either reset is asserted. The port behaviour is given in the *Cartmel-OFE
interface specification*, section "Reset behaviour".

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

STATUS.IDLE is filtered. Every idle input (router, link stages, lanes and
histogram) must hold for 16 cycles before IDLE rises, which covers hand-offs
that no idle input shows, such as a vote between the last link stage and the
queue of the histogram. IDLE therefore rises about 17 cycles after the block
goes quiet.

Modes, scan and clock gating
----------------------------

The block has three modes. In func, ``scan_en`` and ``test_mode`` are 0. In
shift, both are 1 and ``clk`` and ``reg_clk`` run at 100 MHz, asynchronous to
each other. Capture is the same but with ``scan_en`` at 0, so each flop takes
its functional input on the tester's clock. With ``test_mode`` at 1 each
``rst_sync`` passes its reset pin through, so the tester controls the resets
directly.

Every flop except the reset synchronizers, the reset stages and the crossing
synchronizers is a scan flop. The
synchronizer flops are in no chain. The RTL declares the scan ports at each
level and ties ``scan_out`` to 0. The layout flow swaps in the scan flops
after the floorplan and stitches the chains by location after global
placement, grouping the flops by the clock port behind them. A lane has one
chain, the histogram two and the block eight.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Chain
     - Flops
     - Length in the current layout
   * - 0 to 3
     - chain k runs through lane k (``scan_in[0:0]`` of the lane)
     - 5,467 each
   * - 4 and 5
     - histogram (``scan_in[1:0]``)
     - 3,077 and 3,078
   * - 6
     - top flops on ``clk``
     - 4,087
   * - 7
     - flops on ``reg_clk`` only
     - 63

The lengths are those of the signed-off layout, as the scan chain files of
``make handoff`` trace them (run record *Hand-off views of the block*).
The ``reg_clk`` flops have a chain of their own, because the two shift clocks
are asynchronous and a lockup latch would not make a chain through both safe.
No chain crosses between the clock tree of the top and that of a partition,
so no lockup latch is needed. The ASAP7 scan flop (SDFH) has only a QN
output, so each flop passes on the inverse of the bit it holds. A chain with
an even number of inversions returns its input pattern unchanged, and one
with an odd number, as chains 0 to 4, 6 and 7 have, returns it inverted. The
scan chain files give each chain's inversions.

The block has no clock gates. Synthesis infers none, and no module
instantiates ``clk_gate``, so every flop is clocked in every cycle. Clock
gating, which the requirements list among the modes, is not met.


Floorplan
=========

Strip
-----

The block is a 6.00:1 east-west strip of 757.62 x 126.36 um, between the
sensor interface to the north and the NPU to the south. From north to south
it holds a north strip of 12.15 um, the partitions (106.11 um tall) and a
south strip of 8.1 um. From west to east the partition row holds:

#. a west band of 10.8 um for ``reg_port`` and ``reg_file``, under the
   register pins
#. lane 0, lane 1, lane 2 and lane 3, 126.9 um each
#. the histogram, 215.46 um wide and 92.07 um tall
#. an east margin of 2.16 um

The channels between partitions are 5.4 um wide, within the 12 um limit. The
north strip runs the whole width and holds the router under the event pins,
the link stages, the vote links, the clock trunk and the configuration bus.
The south strip holds ``hist_out`` above the histogram port pins. These
figures come from the runs listed in the run record *Runs* (outline from the
routed area, second outline from the routed area) and must be derived again
at RTL freeze, as section "Areas" describes.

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

Partition pins stand at least three routing tracks apart. Pins closer than
that left shorts where the top's wires landed on neighbouring pins (run
record *Top routing onto the partition pins*).

Partitions
----------

In a lane the four SRAMs sit flush with the south edge in two pairs, the
western pair in MY and the eastern pair in R0, so that their pin edges face a
central logic column, 49.94 um wide. A gap of about 5 um between the two SRAMs
of a pair leaves room for the pin escape. The ports and ``lane_ingress`` lie
in the band above the SRAMs.

.. image:: lane.png
   :alt: Final layout of ofe_lane, two SRAM pairs beside the logic column

The picture shows the final layout of ``ofe_lane``, drawn from its GDS by
``make layout``. The cells are green, the SRAMs blue and the signal pins on
the north edge red. Routing and the supply straps are left out.

The histogram holds two such groups of four banks, with ``vote_xbar`` and
``hist_drain`` in the north band. The bank pipelines of each group lie in a
logic column of 30.77 um, because four banks' 128-bit read and forward
registers and the SRAM hold buffers land there.

Layers and power
----------------

Partitions route signals on M2 to M6 and the top on M2 to M7. The top places
route blockages on M1 to M6 over each partition, which leave only a band of
0.1 um along the north and south edges, deep enough to reach the pins and too
narrow for a wire. Only M7, which is vertical, crosses a partition, so every
east-west top wire runs in the north or south strip.

Partitions have M1 and M2 followpins, M5 and M6 straps with their supply pins
on M6, and M5 straps over the SRAM supply pins on M4. The top has M8 and M9
straps over the whole die. Over each partition its grid also lays M7 straps
(0.544 um wide at a 10.8 um pitch), joined down to the M6 straps of the
partition and up to the M8 straps where they cross. Without them each join of
the east-west M6 and M8 straps became a via stack whose M7 layer ran across
the whole partition, and those bars closed M7 to every wire that crosses it
(run record *Top clock tree*). The top's straps keep the partitions'
placement halo of 0.54 um. The bumps of the chip are on M9 at a 50 um pitch.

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
histogram is sized to it. The cycle in which the vote stands in the lane's
output register counts as the first, so the SRAM must take the write of the
counter at most nine clock edges after the edge at which the vote leaves
that register (``VOTE_LATENCY_LIMIT``). Inside the histogram, a vote that
enters an empty queue with no other vote queued, arriving or in flight for
its bank reaches its SRAM write five cycles after the port register of
``ofe_hist``, six edges after it stands at the vote port
(``HIST_VOTE_WRITE_CYCLES``). For lane 0 the path adds three link stages,
so the write comes nine edges after the vote left the lane. The histogram
and the links may therefore add no stage without removing one.

``ofe_hist`` asserts the six edges for every lane. ``cartmel_ofe`` measures
the link edges of every vote of every lane as built, checks that the words
of each link arrive in order, and asserts that the link edges and the six
edges of the histogram stay within the limit.

Clock tree
----------

The clock enters at the middle of the north edge and runs along a buffered
trunk in the north strip to the clock pin of each partition and to the top's
own registers. The trunk uses only the large buffers (BUFx12, BUFx16f and
BUFx24) on M6 and M7, because the smaller buffers of the partitions' trees
gave 60 to 90 ps a stage on its long wires. The SRAM clock pins get their own
leaf buffers. The budgets are:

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

In the final layout of the run record *Top clock tree* the clock reaches the
partition pins at SS at 171 to 209 ps (lanes) and 139 to 161 ps (histogram).
Inside the partitions the registers take a further 163 to 194 ps (lane) and
182 to 217 ps (histogram), so no register is clocked later than about 400 ps.
These figures rest on the typical-only SRAM view and are estimates.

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
``hist_out`` and again at the input of ``ofe_hist``. ``ofe_hist`` sends a word
in cycle c only if ``out_ready`` was 1 at its port in cycle c - 2, so at most
two words arrive after the ready falls. ``hist_out`` raises the ready only
while it has room for one more word beyond those two, and it asserts in
simulation that its FIFO never overflows. The exact rule is given in the
*Cartmel-OFE interface specification*, section "ofe_hist".

The partition budgets are rebudgeted once, from flat timing with extracted
parasitics of all levels, in the functional mode at SS and FF. For each
partition port, the outside delay is what the budget it was built with
(400 ps, and 0 ps for hold) leaves once flat timing's slack through the pin
and the partition's own slack through the port are compared, taken at the
corner where the flat slack is least and over every placement of the port
(four for a lane port). The new budget is the largest outside delay with a
margin of 50 ps for setup, or the least with a margin of 20 ps for hold, or
half the flat slack where that is less; the partition keeps the rest. One
lane budget therefore holds in all four placements. An even split of the
slack was tried first and left the histogram's output ports under 300 ps
inside, and its layout missed setup inside the drain (run record "Port
rebudget"). The budgets stand port by port in a section of each partition's
functional constraints that the rebudget script writes from the tables it
started from, which are kept with the run records; continuous integration
regenerates the section and fails on any difference, so the budgets stay
frozen. The scan ports keep the starting budgets. The shift and capture
modes were rebudgeted once by the same rule, from flat timing of the release
1.1 layout (run record "Port rebudget"). Each partition must close against
its frozen budget, and the top's side of every budget must hold too: the
top's layout is built against budget views of the partitions, in which each
port reads its budget rather than the partition's own timing (run record
"Both sides of the port budgets"). Flat timing must close under the same
constraints. The per-port slack before and after the
rebudget is part of the hand-off.

Verification
============

Testbench and model
-------------------

The block testbench drives the event, histogram and register ports of
``cartmel_ofe`` with ``clk`` at 1.0 ns and ``reg_clk`` at 5 ns, with the
project's model of the SRAM. You select a run with the plusarg ``+test=NAME``
and, for the random run, ``+seed=N``. Each run prints its progress and ends
with ``BENCH PASS``, or with ``BENCH FAIL``, the reason and the cycle.

The reference model keeps one map of the whole 160 x 160 grid with full
converted times, cleared after reset and at each rise of ENABLE, and computes
the votes with the formulas of section "Fit" in their bracket form. It also
keeps the register map and the counters. The testbench compares every
histogram word, and the position of ``hist_last``, with the model, and compares
register reads with the model's values. Because the model and the RTL are
written from the same text, the directed run also compares counters with
values typed in by hand from the formulas.

From release 1.3 the testbench of the ECO is a patched copy of this one
(``eco/tb.patch``), with the model's POLARITY (``eco/model.patch``). It keeps
every run and check below and checks 0x07 as POLARITY. Run ``config`` writes
each value of POLARITY between windows with traffic of both polarities, and
writes it while ENABLE is 1 and while the block is busy, expecting
CFG_REJECTED. Run ``directed`` types in the votes of each value by hand, run
``resets`` reads POLARITY as 3 after core resets in mid-traffic with an access
to it in flight or in the first cycle after the reset, and the random runs
draw POLARITY at each restart. Every run ends by checking that EVENTS, DROPPED
and WINDOWS add up to the words accepted.

The testbench fails a run when any of the following is seen:

* an event accepted while ``rst_n`` is asserted or while CTRL.ENABLE is 0
* a histogram word taken while ``rst_n`` is asserted, or with no window closed
* ``ev_ready`` or ``hist_valid`` still high just after ``rst_n`` falls
* ``reg_ack`` still high just after ``reg_rst_n`` or ``rst_n`` falls, or
  high at any ``reg_clk`` edge while either reset is asserted
* ``reg_ack`` or ``reg_rdata`` changing while ``reg_req`` stays high
* ``reg_ack`` not risen within 16 ``reg_clk`` cycles of ``reg_req`` rising,
  or not fallen within 16 of ``reg_req`` falling, in every access with both
  domains out of reset
* no ``reg_ack`` within 400 ``reg_clk`` cycles for an access that spans a
  reset, or a stalled event port

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Plusargs
     - What the run covers
   * - ``+test=workload``
     - Moving edges in small patches on the balanced stream at one event a
       cycle, measured over 20,000 cycles. It prints the lane items of each
       lane and the figure ``lane_mevents_per_s``, then measures the same
       texture with stripes drawn at random (``random_mevents_per_s``).
   * - ``+test=throughput``
     - One edge per stripe sweeping east, so that every event has the same
       direction, at TS_SHIFT 3. It prints ``pan_lane_mevents_per_s``. It then
       measures the workload run's balanced stream on seeds 2 to 9, each after
       a restart that clears the maps, prints each seed's figure and gives the
       least as ``lane_mevents_min_per_s``.
   * - ``+test=directed``
     - Cases with hand-typed votes: the first events after reset and on the
       grid edges, edges east at 10 and 40 ticks a pixel, north, north-east,
       west and south-west, the time wrap at 65,536, time racing ahead of the
       scrub (23,000, 45,000 and 67,000), a queued event whose neighbour must
       survive while another lane runs ahead, a pixel revisited after
       2^16 + 700 ticks, the first event after a rise of ENABLE, one fit
       alone in each lane once STATUS shows the block idle, neighbours exactly
       at STALE_AGE and at the outlier limit and one tick beyond, directions
       within 0.1 % of each sector bound with ``|U|`` above 2^18, a flash
       with every neighbour at age 0, a map word rewritten in every event
       slot for 2^16 ticks whose stale slots only the centre merge can drop,
       and events in lanes 0 and 1 held behind a jump of 32,700 ticks of the
       lane time, which must wait for a whole scrub pass.
   * - ``+test=window``
     - 24 rounds of a burst to one lane, a window end and a short burst to
       another lane, some followed by an empty window and some with
       ``hist_ready`` at 60 %. Three sweeps behind a held drain then make
       equal votes meet at the crossbar and merge with increments up to 4.
       Four more sweeps behind a held drain send each lane through a tile
       of its own (tiles 40, 64, 56, 48, then 50, 74, 66, 58, then 20, 44,
       36, 28, then 30, 14, 46, 38), equal modulo 8 in each sweep, so that
       all four queues contend for one bank at a time at different words,
       on every bank in turn.
   * - ``+test=backpressure``
     - ``hist_ready`` always high, held low for 6,000 cycles during a drain
       with STATUS read while the drain is held, high one cycle in ten, and
       random together with random gaps in ``ev_valid``.
   * - ``+test=edges``
     - Patches that straddle stripe boundaries and touch the grid edges and
       corners, 8 % of dropped or reserved words and words with junk in the
       ignored fields, steps of 0 to 3 ticks, MIN_NEIGHBOURS 2.
   * - ``+test=config``
     - Reset values, the whole register map, unused addresses, writes to
       read-only registers and to unused field bits, no event taken before
       the first write of ENABLE = 1, traffic at TS_SHIFT 1, configuration
       writes while enabled, while disabled with a drain held and events
       queued, and while only the histogram is busy, the clearing of
       CFG_REJECTED, and five further configurations with TS_SHIFT up to 11.
   * - ``+test=resets``
     - Four core resets in mid-traffic, each with a register read in flight
       that must return the ID after the reset: 20 cycles with
       ``hist_ready`` held low across a drain, 3 cycles and 1 cycle during a
       drain, and 4 cycles with ``test_mode`` high while the lanes are busy.
       The 1-cycle reset waits until a histogram word stands in the output
       register of ``hist_out`` with ``hist_ready`` low, and the run fails
       unless it met one.
       Three register port resets of 4, 1 and 9 ``reg_clk`` cycles, each
       abandoning an access and raising a new one in the first cycle after
       the release. An acknowledged ID read held across five short core
       resets, released at each phase of ``clk`` against ``reg_clk``, after
       which ``reg_ack`` must rise exactly two ``reg_clk`` edges after the
       core-alive level (seven ``clk`` edges after the release).
   * - ``+test=saturate``
     - An edge sweeping through tile 12 until its counter has reached 65,535
       twice over, which must then read 65,535.
   * - ``+test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - Five phases of random patches, balanced or not, with random window
       rates, dropped words, long gaps, time steps, gaps in ``ev_valid`` and
       ``hist_ready`` rates, most separated by a restart with a random
       configuration.

The release run of 1.1 (run record *Release 1.1*) passed all twelve runs on
the RTL and, in its gate-level simulation, on the synthesized and final
netlists at every level. It measured 99.86 % of lines and 99.80 % of
branches covered in the block, and 100 % of both in each partition. Its
mutant check caught 29 of 30 mutants and 18 of 20 control mutants in the
lane, 26 of 30 and 19 of 20 in the histogram, and 29 of 30 and 20 of 20 in
the block. Six of the nine survivors are caught by a test of their own
partition, the lane's idle testbench or the histogram's vote testbench, and
are planted as faults. Three (lane 30 and 92, histogram 96) change no port by
reading the RTL, and the equivalence checker did not prove them (run record
*Coverage and mutants of the block testbench*, section "Surviving mutants of
release 1.1").

Assertions
----------

The RTL holds concurrent assertions, which are active in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Assertion
   * - ``cartmel_ofe``
     - Every word of each vote link reaches the histogram in order, and the
       link edges of every vote plus the six edges of the histogram keep the
       SRAM write within the vote latency limit (DR-11).
   * - ``cartmel_ofe``
     - From the vote ports and credits of ``u_hist`` alone, a vote at the
       head of a histogram queue is popped after at most 9 cycles of
       waiting, and no credit returns with no word queued.
   * - ``ofe_hist``
     - A vote that enters an empty queue with no other vote queued, arriving
       or in flight for its bank reaches its SRAM write five cycles
       after its port register, and it reaches the port register one cycle
       after the vote port (DR-11).
   * - ``vote_xbar``
     - An eligible head vote waits at most 9 cycles in a row without a
       grant.
   * - ``reg_file``
     - STATUS.IDLE is 1 in a cycle exactly when every idle input was 1 in
       each of the 16 cycles that end two cycles before it.
   * - ``hist_out``
     - No word arrives while the FIFO is full (R5-5).
   * - ``vote_rx``
     - No vote arrives at a full queue, and a queue is popped only with a
       valid head.
   * - ``lane_ingress``
     - No item arrives at a full ingress FIFO.
   * - ``vote_gen``
     - No result arrives at a full result FIFO, and no credit returns beyond
       the depth of the vote queue.
   * - ``hist_bank``
     - No two accesses meet at the SRAM, and an update comes only while the
       bank is ready.
   * - ``hist_drain``
     - The output buffer never overflows.
   * - ``fit_accum``
     - A window never arrives while the previous one is still being folded.

Each assertion fails on a fault planted for it, and the faults check of every
whole sign-off plants these faults again (run record *Coverage and mutants of
the block testbench*, sections "Planted faults" and "Vote latency, crossbar
wait, register acknowledge, IDLE and short resets"). The faults of the vote
latency assertion of ``cartmel_ofe``, the crossbar wait of ``vote_xbar``, the
IDLE filter of ``reg_file`` and the testbench's ``reg_ack`` and short-reset
checks are among them. The window barrier of the drain has no assertion of its
own. Its fault is caught by the testbench's comparison of the histogram words.
A probe in a scratch build counted the antecedent of the latency assertion of
``ofe_hist`` in every lane in the directed run (14 to 31 times a lane).

The first two assertions are not read where the top is a netlist, so a
copy of them reads the partition pins. ``tests/vote_path_checker.sv`` is
bound into ``cartmel_ofe`` and reads ``vote_valid`` and ``vote_data`` of
``u_lane0`` to ``u_lane3`` and the vote ports, credits, ``rst_n`` and
``idle`` of ``u_hist``, which keep their names in the final netlists. It
samples them at the falling edge of ``clk``, where they have settled behind
the netlist's clock tree, and makes both checks with the same constants. At
the end of a run it prints the votes and head-wait cycles that it judged,
and a run in which it judged no vote fails. You run it with
``make vote-path``, and ``make own-checks`` runs it with the other checks of
section "Layout checks".

Layout checks
-------------

These checks cover what sign-off does not measure across levels. Each prints
its progress and ends with ``PASS`` or ``FAIL`` and a reason. Each but the IR
split has a fault that the faults check of the top plants again at every whole
sign-off, on a copy of a built file where a new layout would be needed. The
IR split cannot be replanted there, because the top's run empties its own
report before its faults check, and it was seen to fail once on a raised lane
drop. The faults and what the checks printed are in the run record *Coverage
and mutants of the block testbench*, section "Planted faults". The last
results come from the release run of commit 2d0e9f9 (run record *Release
1.0*).

.. list-table::
   :header-rows: 1
   :widths: 16 36 22 26

   * - Check
     - What it holds
     - Planted fault
     - Last result
   * - ``make scan-sim``
     - Shifts a pattern through every chain of each level's netlist, at the
       top with ``reg_clk`` 6 ns behind ``clk`` and at 10.01 ns, and fails on
       a skipped or doubled bit (DR-7).
     - One flop of the lane's chain bypassed in its netlist.
     - PASS, all eight chains of the top in both phases.
   * - ``make reset-sim``
     - Runs the block in four states from an unknown start through both
       resets, and fails on any unknown control output at the block ports
       (DR-8).
     - ``reg_ack`` register without its reset.
     - PASS, 826 core and 162 register clock samples with none unknown.
   * - ``make vote-path``
     - The vote latency (DR-11) and the crossbar wait, read at the partition
       pins in every run but ``random`` with seeds 2 and 3, on the RTL and
       then on the final netlists of the top and both partitions.
     - Lane 0's vote link with four stages, and bank 0's pointer held, both
       on the RTL.
     - PASS on both, 609,400 votes and 1,110,025 head-wait cycles judged,
       link edges 3, 2, 2 and 1 for lanes 0 to 3, longest wait 9 cycles
       (run record *Coverage and mutants of the block testbench*, section
       "Vote path checks at the block's gate level").
   * - ``make slvt-share``
     - At most 32 % SLVT cells at each level and over the block.
     - Half of the lane's RVT cells renamed to SLVT.
     - PASS, lane 7.5 %, histogram 3.5 %, top 4.9 %, block 6.4 %.
   * - ``make clock-report``
     - Insertion, the top and partition shares of it, and skew across each
       partition boundary and at the block ports.
     - Lane clock wiring at twice its resistance and capacitance.
     - PASS, worst insertion 401.5 ps and worst link skew 32.0 ps at SS.
   * - ``make flat-timing``
     - Flat timing with the extracted parasitics of every level, in both
       modes at SS and FF, and the slack of every partition pin (DR-10,
       DR-12).
     - ``clk`` constrained at 900 ps.
     - PASS, func setup +12.5 ps at SS and hold +9.4 ps at FF.
   * - ``make ir-split``
     - The IR drop of the top within 2 %, each partition within 1 % and
       their sum within 3 % a rail (R5-4).
     - Lane drop raised to 1.2 %, run once and not kept.
     - PASS, 1.99 % on the worst rail.
   * - ``make column-density``
     - Placed density of the histogram's logic columns and the overflow of
       its first global route (DR-9).
     - East column's cells moved onto the west column.
     - PASS, 60.1 % and 60.7 %.
   * - ``make floorplan-final``
     - Die, outlines, macro orientation, keep-outs, pin sides, channel
       widths up to 12 um and utilization within a point of 52 % on the
       final layouts. CI runs the same script on the lane's placement.
     - ``u_hist`` moved 15 um east at the top.
     - PASS, lane 53.0 %, histogram 51.8 %, channels 5.4 um.

Not checked
-----------

* The wrap of the 32-bit counters after 2^32 counted words. The counter
  limits testbench (``make counter-bench``) reads each counter across its
  wrap from a count deposited just below it (run record *Coverage and
  mutants of the block testbench*, section "Counters at their limits").
* STATUS.IDLE against the model. The model has no cycle timing, so IDLE is
  compared with the model only where the testbench reads STATUS. At every
  cycle it is checked against the idle inputs of the register file, which
  shows the filter exact. The idle outputs of the lane and the histogram are
  judged at every cycle by their own testbenches, and those of the router
  and the link stages are not judged on their own.
* The vote latency and the crossbar's wait bound in sign-off's own
  gate-level runs and mutants. Sign-off's testbench may not reach inside the
  design, so it cannot carry the checker of ``make vote-path``, and sign-off
  reads no assertion of a netlist or of a mutated RTL. At the block's gate
  level the two checks are read only by ``make vote-path``, in ten of the
  twelve runs and from one four-state start, not in all twelve runs and
  five starts of sign-off. At the partition levels the assertions of
  ``cartmel_ofe`` still judge the partition's netlist through its ports.
* The five cycles of ``ofe_hist`` from its port register to the SRAM write,
  and the STATUS.IDLE filter of ``reg_file``, at gate level. Both are
  asserted in the RTL alone. The vote latency check at the partition pins
  takes the histogram's part as the constant ``HIST_VOTE_WRITE_CYCLES``
  (6 edges).
* Three mutants that change no port by reading the RTL (lane 30 and 92, a
  held Syy bit and a window load that phase 6 overwrites, and histogram 96,
  the reset of the drain address). The equivalence checker gave no answer
  for any of them; Yosys and ABC prove them equivalent to the RTL in the
  functional mode (``make seq-proofs``), but not in the scan modes.
* The uncontended vote latency from the ports of the block. The testbench
  cannot see when a vote leaves its lane, so the limit is held by assertions
  alone.
* DRC on every window of the die. The sign-off command's DRC judges a drawn
  sample of windows (36 of 143 in the lane, 44 of 220 in the histogram and
  198 of 988 at the top in the run that passed). A second draw of each
  (``--only drc --seed 2``) on the same layout also passed, so at most about
  two fifths of each die has been judged.
* The throughput goal on every stream. The least of seeds 2 to 9 is 666.5,
  but seed 15 of the workload run from reset reads 664.3, because the four
  lanes vote into one bank faster than it takes updates (section
  "Throughput"). A merge of a lane's own votes in the receiver holds every
  seed but does not fit the outline (run record *Vote queue slots*).
