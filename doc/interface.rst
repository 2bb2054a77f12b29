===================================
Cartmel-OFE interface specification
===================================

Cartmel-OFE has three functional ports. Events enter on a 64-bit valid/ready
port, histograms leave on a 128-bit valid/ready port, and a 32-bit register
port with a four-phase request/acknowledge handshake holds the configuration
and the counters. The event and histogram ports run on ``clk`` (1.0 GHz), and
the register port runs on ``reg_clk`` (200 MHz), which is asynchronous to
``clk``. This document gives what you see at these ports and at the ports of
the two partitions. The function behind them is given in the *Cartmel-OFE
design specification*.


Block ports
===========

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 11 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 ns.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low. Assertion takes effect at once, release is
       synchronized inside.
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register port clock, 5.0 ns or longer, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Register port reset, active low, handled like ``rst_n``.
   * - ``ev_data``
     - in
     - 64
     - ``clk``
     - 400 ps
     - Event word.
   * - ``ev_valid``
     - in
     - 1
     - ``clk``
     - 400 ps
     - An event word is offered.
   * - ``ev_ready``
     - out
     - 1
     - ``clk``
     - 400 ps
     - The block takes the offered word at the next rising edge.
   * - ``hist_data``
     - out
     - 128
     - ``clk``
     - 450 ps
     - Histogram word (eight 16-bit counters).
   * - ``hist_valid``
     - out
     - 1
     - ``clk``
     - 450 ps
     - A histogram word is offered.
   * - ``hist_last``
     - out
     - 1
     - ``clk``
     - 450 ps
     - The offered word is the last of a histogram.
   * - ``hist_ready``
     - in
     - 1
     - ``clk``
     - 450 ps
     - The receiver takes the offered word at the next rising edge.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 2.5 ns
     - Access request.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 2.5 ns
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - 2.5 ns
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 2.5 ns
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 2.5 ns
     - Access done.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 2.5 ns
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - shift only
     - Scan shift enable. 0 in func mode.
   * - ``test_mode``
     - in
     - 1
     -
     - shift only
     - Test mode, bypasses the reset synchronizers. 0 in func mode.
   * - ``scan_in``
     - in
     - 8
     -
     - shift only
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     -
     - shift only
     - Scan chain outputs. 0 until the chains are stitched in the layout.

The eight scan chains are listed in the *Cartmel-OFE design specification*,
section "Modes, scan and clock gating".


Event port
==========

Event word
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - ``[31:0]``
     - timestamp
     - Time of the event in sensor ticks.
   * - ``[40:32]``
     - x
     - Sensor column, 0 to 319.
   * - ``[49:41]``
     - y
     - Sensor row, 0 to 319.
   * - ``[50]``
     - polarity
     - Polarity of the event, 0 or 1. POLARITY selects the polarities that
       are processed.
   * - ``[61:51]``
     - zero
     - Should be 0. Not checked.
   * - ``[63:62]``
     - kind
     - 0 event, 1 window end, 2 and 3 reserved.

Event transfers
---------------

A word is transferred at each rising edge of ``clk`` at which ``ev_valid``
and ``ev_ready`` are both high. ``ev_ready`` comes from a register and does
not depend on ``ev_valid`` in the same cycle. You may change or withdraw a
word that has not been transferred. The port takes at most one word a cycle.

``ev_ready`` is low in these cases:

* from the moment ``rst_n`` is asserted until the core logic behind the
  port has left reset, so that a short reset cannot reopen the port early
* after a core reset, until the maps and histogram banks are cleared
  (STATUS.INIT_BUSY is 1)
* while CTRL.ENABLE is 0
* when the lanes cannot take more work (back-pressure)

Every transferred word is processed. An event of kind 0 with x and y at most
319 and polarity p is counted in EVENTS and processed when bit p of POLARITY
is 1. A window-end word is counted in WINDOWS and ends the current histogram
window, whatever its other fields hold. A word of a reserved kind, or an event
with x or y above 319, is counted in DROPPED and has no other effect. An event
of kind 0 with x and y at most 319 and bit p of POLARITY at 0 is filtered. It
is counted in DROPPED, reaches no lane and no histogram, and has no other
effect. Every transferred word is counted in exactly one of EVENTS, WINDOWS
and DROPPED. At the reset value of POLARITY (3) no event is filtered.

Event timestamps must not decrease from one event to the next. Equal
timestamps are allowed. At the wrap of the timestamp from 2^32 - 1 to 0 the
maps are kept at TS_SHIFT 0 and cleared at a larger TS_SHIFT. The timestamps
of dropped and filtered words are not read and need not be in order. When an
event's time is below the last time sent to a lane that it reaches, that lane
clears its map before taking it, as after a long gap (see the *Cartmel-OFE
design specification*, section "Map clear").


Histogram port
==============

Histogram transfers
-------------------

A word is transferred at each rising edge of ``clk`` at which ``hist_valid``
and ``hist_ready`` are both high. ``hist_valid``, ``hist_data`` and
``hist_last`` come from registers. Once ``hist_valid`` is high it stays high,
with ``hist_data`` and ``hist_last`` unchanged, until the word is
transferred. ``hist_ready`` may stay low for any length of time. No word is
lost, and the event port stops taking words once the lane queues behind the
histogram fill.
``hist_valid`` is low from the moment ``rst_n`` is asserted until the core
logic behind the port has left reset. ``hist_last`` is 0 from the second
rising ``clk`` edge after ``rst_n`` is asserted until the first word of a
histogram reaches the port.

Histogram
---------

Each window end accepted at the event port gives one histogram of 1,600
words, in the order in which the window ends were accepted. Word i carries
tile ``i / 16`` and direction ``i mod 16`` (tile 0 to 99, direction 0 to 15
within each tile). ``hist_last`` is high with word 1,599 only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``hist_data``
     - Content
   * - ``[16s+15:16s]``
     - Counter of speed s (0 to 7) for the tile and direction of the word.

A counter holds ``min(65535, W)``, where W is the sum of the weights of the
votes for its tile, direction and speed from the events of the window. An
event belongs to the window that the next accepted window end closes. The
votes of an event, and the tile, direction and speed that they carry, are
defined in the *Cartmel-OFE design specification*, section "Fit". A window
end that follows another with no event between gives 1,600 zero words.


Register port
=============

Access handshake
----------------

All register port signals are sampled and driven on the rising edge of
``reg_clk``. An access is a four-phase handshake:

#. With ``reg_ack`` low, you set ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raise ``reg_req``.
#. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``. You may start the next access once you see
   ``reg_ack`` low.

``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable while ``reg_req``
is high. ``reg_rdata`` has no meaning while ``reg_ack`` is low or after a
write. The block carries one access at a time.

The request and acknowledge cross between the clocks through two-flop
synchronizers, so the latency is not fixed. With both domains out of reset,
``reg_ack`` rises within 16 ``reg_clk`` cycles after ``reg_req`` rises and
falls within 16 ``reg_clk`` cycles after ``reg_req`` falls. A request that
is high while either domain is in reset is acknowledged within 16 ``reg_clk``
cycles after that reset is released. A write takes effect in the core before
``reg_ack`` rises. ``reg_ack`` falls without waiting for the core side, so you
may raise the next request at once. It is then served as soon as the core side
has dropped its acknowledge of the previous access.

Reset behaviour
---------------

``reg_ack`` is low while either domain is in reset. It falls as soon as
``rst_n`` or ``reg_rst_n`` is asserted.

On a core reset the access in progress is handled as follows:

* An access that ``reg_ack`` has not yet acknowledged is carried out after the
  core leaves reset, on the state after the reset, and then acknowledged. A
  read returns the values after the reset, a write of CTRL takes effect, and
  a configuration write is refused and sets CFG_REJECTED, because IDLE is 0
  right after a reset. Whatever the access did in the core before the reset
  is undone by the reset.
* An access that ``reg_ack`` has already acknowledged is never carried out
  again. If ``reg_req`` is still high when the core leaves reset, ``reg_ack``
  rises again with the same read data.
* A request raised while the core is in reset waits until the core is out of
  reset.

On a register port reset the access in progress is abandoned, and a write
may or may not have taken effect in the core. The core is not otherwise
affected. A request that is high when the port leaves reset is taken as a new
access, and a request raised in the first ``reg_clk`` cycle after the reset
ends is served normally. This holds while ``clk`` runs at least three times as
fast as ``reg_clk``, so that the core side drops the acknowledge of the
abandoned access before the new request reaches it.


Register map
============

Addresses are word addresses and data is 32 bits. Bits not listed read 0 and
are ignored on write. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 14 40

   * - Addr
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - ``[0]``
     - RW
     - 0
     - ENABLE. 1 opens the event port. Writable at any time.
   * - 0x01
     - STATUS
     - ``[0]``
     - RO
     - 0
     - IDLE. The block holds no work (see below).
   * -
     -
     - ``[1]``
     - RO
     - 1
     - INIT_BUSY. The maps and histogram banks are being cleared after a
       core reset.
   * -
     -
     - ``[2]``
     - W1C
     - 0
     - CFG_REJECTED. Set by a rejected configuration write. Writing 1 clears
       it.
   * - 0x02
     - TS_SHIFT
     - ``[3:0]``
     - config
     - 0
     - Right shift from sensor ticks to the event time.
   * - 0x03
     - STALE_AGE
     - ``[14:0]``
     - config
     - 1000
     - Largest age of a neighbour used in the fit, in event time units.
   * - 0x04
     - OUTLIER_STEP
     - ``[14:0]``
     - config
     - 200
     - Largest age of a used neighbour per pixel of distance.
   * - 0x05
     - MIN_NEIGHBOURS
     - ``[4:0]``
     - config
     - 3
     - Fewest used neighbours that give a vote.
   * - 0x06
     - SPEED_SHIFT
     - ``[3:0]``
     - config
     - 8
     - Speed scale. Speed s counts octaves above ``2^-SPEED_SHIFT`` pixels
       per event time unit.
   * - 0x07
     - POLARITY
     - ``[1:0]``
     - config
     - 3
     - Events of polarity p are processed while bit p is 1 and filtered
       while it is 0 (see "Event transfers"). Added in release 1.3.
   * - 0x10
     - EVENTS
     - ``[31:0]``
     - RO
     - 0
     - Accepted events of kind 0 in range that were not filtered.
   * - 0x11
     - DROPPED
     - ``[31:0]``
     - RO
     - 0
     - Accepted words that were dropped, filtered events included.
   * - 0x12
     - WINDOWS
     - ``[31:0]``
     - RO
     - 0
     - Accepted window-end words.
   * - 0x1f
     - ID
     - ``[31:0]``
     - RO
     - 0x4f464531
     - Block identifier.

Access rules:

* A configuration register (0x02 to 0x07) takes a write only while ENABLE is
  0 and IDLE is 1. Any other write to it is acknowledged, ignored, and sets
  CFG_REJECTED. A read returns the value in use.
* A write to a read-only register is acknowledged and ignored, and does not
  set CFG_REJECTED.
* The counters are 32 bits wide, wrap, and are cleared by the core reset
  only.
* IDLE is 1 when the router holds no word (skid buffer and FIFOs empty, all
  credits returned), the link stages are empty, and every lane and the
  histogram partition are idle. The scrub of the maps does not count as work,
  and neither do words waiting in the output FIFO of the histogram port.
  Every one of these conditions must hold for 16 cycles. IDLE is 1 within 30
  cycles after the last word of the last histogram is offered at the
  histogram port, if no word has been taken at the event port since its
  window end. With ``hist_ready`` low, the drain finishes into that FIFO, and
  IDLE can rise, when at most two words of the histogram remain
  untransferred. With more, IDLE may stay 0 until ``hist_ready`` rises.
* INIT_BUSY is 1 from a core reset until every partition has reported idle
  once. IDLE stays 0 while the initial clear runs, so configuration writes
  are rejected until it is done.

After a core reset you should wait for INIT_BUSY to read 0, write the
configuration, and then set ENABLE.

POLARITY arrives in release 1.3 as a functional ECO on the routed release
1.2 layout, because the RTL of release 1.2 is frozen. Up to release 1.2,
address 0x07 is unused. It reads 0, ignores writes and never sets
CFG_REJECTED, and the polarity bit of the event word is not read. From
release 1.3, 0x07 reads the value in use and follows the configuration
access rule above, so a write to it while ENABLE is 1 or IDLE is 0 sets
CFG_REJECTED. With POLARITY at its reset value the block behaves as release
1.2 in every other respect.


Partition ports
===============

All signal ports of the partitions are on ``clk``. Their budgets are given in
the *Cartmel-OFE design specification*, section "Port budgets". ``rst_n`` is
synchronous, active low, and already synchronized at the top. The scan ports
are declared in the RTL, and ``scan_out`` is tied to 0 until the chains are
stitched.

Credit links
------------

The event link into a lane and the vote link out of it are credit links. The
sender starts with as many credits as the receiver has queue entries. It
sends a word by raising valid for one cycle with the data, and only while it
holds a credit. The receiver returns one credit pulse, one cycle long, for
every entry that it frees. The link stages delay the data and the credits by
the same number of cycles. Each direction carries at most one word or pulse a
cycle.

A credit stands for a free entry, not for a particular word, and the lane
counts credits and needs nothing else. The histogram may count the later of
a lane's two oldest votes first (the *Cartmel-OFE design specification*,
section "Vote path"). At the vote ports this shows only as follows:

* A lane never holds more credits than it started with, and the histogram
  never returns more credits than it has received words.
* While a drain runs, no credit is returned until the drain has read its
  last word. The credits of the four WINDOW words then return in one cycle.
* Once the initial clear of the banks is done, while a queue holds a vote
  ahead of its first WINDOW word, its credits are at most 10 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Link
     - Receiver queue
     - Sender credits at reset
   * - router to lane (``in_*``)
     - lane ingress FIFO
     - 8
   * - lane to histogram (``vote*``)
     - histogram vote queue
     - 16

``ofe_lane``
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``in_valid``
     - in
     - 1
     - A lane link word is sent.
   * - ``in_data``
     - in
     - 40
     - Lane link word.
   * - ``in_credit``
     - out
     - 1
     - One pulse per entry popped from the ingress FIFO.
   * - ``vote_valid``
     - out
     - 1
     - A vote word is sent.
   * - ``vote_data``
     - out
     - 17
     - Vote word.
   * - ``vote_credit``
     - in
     - 1
     - One pulse per vote queue entry freed in the histogram.
   * - ``cfg_stale_age``
     - in
     - 15
     - STALE_AGE.
   * - ``cfg_outlier_step``
     - in
     - 15
     - OUTLIER_STEP.
   * - ``cfg_min_neighbours``
     - in
     - 5
     - MIN_NEIGHBOURS.
   * - ``cfg_speed_shift``
     - in
     - 4
     - SPEED_SHIFT.
   * - ``idle``
     - out
     - 1
     - Registered. Ingress FIFO empty, no item in the map or fit pipeline,
       result FIFO empty, no vote pending, no clear running, initial clear
       done.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode.
   * - ``scan_in``
     - in
     - 1
     - Scan chain input.
   * - ``scan_out``
     - out
     - 1
     - Scan chain output.

Lane link word (``in_data[39:0]``):

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - Bits
     - Field
     - Meaning
   * - ``[39:38]``
     - kind
     - 0 FIT, 1 HALO, 2 WINDOW, 3 CLEAR.
   * - ``[37:30]``
     - gx
     - Grid column, 0 to 159.
   * - ``[29:22]``
     - gy
     - Grid row, 0 to 159.
   * - ``[21:16]``
     - lc
     - Column within the lane, 0 to 43.
   * - ``[15:0]``
     - t16
     - Low 16 bits of the event time, never 0 for FIT, HALO and CLEAR.

A WINDOW item has all other fields at 0. A CLEAR item carries ``t16`` and has
gx, gy and lc at 0. The router stores its FIFO entries without lc and
rebuilds lc from gx as an entry leaves the FIFO.

Vote word (``vote_data[16:0]``):

.. list-table::
   :header-rows: 1
   :widths: 18 15 67

   * - Bits
     - Field
     - Meaning
   * - ``[16]``
     - kind
     - 0 vote, 1 window token.
   * - ``[15:9]``
     - tile
     - 0 to 99.
   * - ``[8:5]``
     - direction
     - 0 to 15.
   * - ``[4:2]``
     - speed
     - 0 to 7.
   * - ``[1:0]``
     - weight
     - 1 or 2.

A window token has all other fields at 0.

``ofe_hist``
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``vote<k>_valid`` (k = 0 to 3)
     - in
     - 1
     - A vote word from lane k is sent.
   * - ``vote<k>_data``
     - in
     - 17
     - Vote word from lane k.
   * - ``vote<k>_credit``
     - out
     - 1
     - One pulse per entry popped from the vote queue of lane k.
   * - ``out_valid``
     - out
     - 1
     - A histogram word is sent.
   * - ``out_data``
     - out
     - 128
     - Histogram word, in the format of ``hist_data``.
   * - ``out_last``
     - out
     - 1
     - Last word of the drain.
   * - ``out_ready``
     - in
     - 1
     - Room in ``hist_out``, registered at both ends.
   * - ``idle``
     - out
     - 1
     - Registered. Vote queues empty, no update in flight, no drain, initial
       clear of the eight banks done.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode.
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs.

The histogram output link has no credits. ``ofe_hist`` registers
``out_ready`` at its input and sends a word only while its registered copy is
1, so a word leaves ``ofe_hist`` in cycle c only if ``out_ready`` was 1 at its
port in cycle c - 2. At most two words therefore arrive at ``hist_out`` after
``out_ready`` falls. ``hist_out`` holds four entries and drives ``out_ready``
from a register. It asserts ``out_ready`` only while its FIFO, after the push
and pop of the current cycle, has room for one more word beyond the two that
may be on their way.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Votes of two lanes, or two votes of one lane, to one histogram word
     - Both are counted. Their order is free, and saturation makes the count
       independent of it: ``min(65535, sum of weights)``.
   * - Two votes of one lane to different banks
     - Either may be counted first. Each is counted in the window of the
       next WINDOW word that the lane sent after it.
   * - A window end accepted while a drain runs
     - Its tokens queue behind the tokens of the running drain and reach the
       queue heads when that drain ends. The next drain then starts when all
       four heads hold tokens, and it counts the votes that came between.
   * - A configuration write while ENABLE is 1, IDLE is 0 or INIT_BUSY is 1
     - Acknowledged and ignored, and CFG_REJECTED is set. Items in flight
       keep the configuration they started with.
   * - A register access during a core reset
     - ``reg_ack`` stays low until the core leaves reset. An access not yet
       acknowledged is then carried out on the state after the reset and
       acknowledged, and an access already acknowledged is not repeated (see
       "Reset behaviour"). A configuration write is rejected, because IDLE
       is 0 right after the reset.
   * - A register access when ``reg_rst_n`` is asserted
     - The access is abandoned. A write may or may not have taken effect in
       the core.
   * - An event item and a map clear in one lane
     - The CLEAR item precedes the event item and completes before the event
       is taken, so it cannot remove the entry of that event.
   * - A scrub write and an event write to one map word
     - The event write wins and removes the stale slots of the word itself.
       The scrub write is cancelled.
   * - A write of ENABLE = 0 while work is in flight
     - The event port takes no word after ``reg_ack`` rises for the write.
       A word offered while the write takes effect is either taken and
       processed in full or not taken. Every accepted word is processed, and
       drains run to the end.
   * - A write of ENABLE = 1 while work is in flight
     - The event port opens (once INIT_BUSY is 0). Each lane clears its map
       after the items it already holds and before its next event item.
   * - A register write and a read of the same register
     - They cannot meet, because the port carries one access at a time. A
       read that starts after ``reg_ack`` rises for a write returns the
       written value, or the old value if the write was rejected.
   * - A counter read while events are counted
     - The read returns the count at some cycle between the rise of
       ``reg_req`` and the rise of ``reg_ack``. Its order against the words
       accepted in that time is free.
   * - A core reset during a drain
     - The drain stops. The words not yet transferred are lost, and the
       histogram ends without ``hist_last``. You must discard it.
   * - ``hist_ready`` low during a drain
     - The drain waits. No word is lost, and the event port stops once the
       queues fill.
