Scan shift on the final netlists
================================

``make scan-sim`` used to simulate the netlist of each level's detailed placement. The netlist that
ships is the one the post-route repair writes. Every stage in between was therefore outside the
simulated chains: the clock tree, the repairs after it, fill, and the post-route repair.

What changed
------------

* ``make scan-sim`` and ``make scan-shift`` read each level's post-route repair netlist, and the top's
  simulation links its partitions' final netlists. ``make scan-sim`` depends on the three final
  netlists, not on the placed databases.
* ``SCAN_TOP_NETLIST`` names the top's netlist and ``SCAN_TOP_CHAINS`` its chain file. By default
  these are the top's final netlist and the chains that stitching recorded. When a later ECO stage
  of the top writes its own netlist, you point ``SCAN_TOP_NETLIST`` at it. ``scripts/scan_shift.py``
  takes ``--chains LEVEL=FILE`` beside ``--netlist LEVEL=FILE``. It fails on a malformed override
  and on a netlist or chain file that is missing.
* The fault ``scan_flop_bypassed`` damages the lane's final netlist and lists it under ``needs``. Its
  script takes another netlist as an argument, so you can damage a scratch copy.

Release 1.2's final netlists
----------------------------

Each level ran as ``make scan-shift SCAN_LEVELS=LEVEL`` on the release 1.2 layout in the build
folder, with ``SIM`` from the tool makefile, under ``taskset -c 0-3``. "Simulated" is the
simulator's own time as the script reports it, and "Command" is the whole make call.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Phases
     - Result
     - Simulated
     - Command
   * - ofe_lane
     - 1
     - 5,467
     - 1
     - PASS
     - 2 s
     - 4.0 s
   * - ofe_hist
     - 2
     - 3,077 and 3,078
     - 1
     - PASS
     - 1 s
     - 3.1 s
   * - cartmel_ofe
     - 8
     - 5,467 x 4 (through ``u_lane0`` to ``u_lane3``), 3,077 and 3,078 (through ``u_hist``), 4,083
       (``clk``), 62 (``reg_clk``)
     - 2
     - PASS
     - 9 s
     - 12.2 s

The lengths are those that the run record *Scan chains* gives for the placed netlists of the same
layout. An earlier run of the same netlists gave the same results, with the top simulated in 8 s.
The top's run ended:

.. code-block:: text

   scan shift: chain 6 phase 1 on clk: 4083 flops, inverting, 6867 bits checked, 0 mismatches, pass
   scan shift: chain 7 phase 1 on reg_clk: 62 flops, not inverting, 10888 bits checked, 0 mismatches, pass
   scan shift: all 8 chains pass
   scan shift: cartmel_ofe: chain lengths 5467 5467 5467 5467 3077 3078 4083 62, simulated in 9 s
   scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)

A trace of each scan flop's SI pin, run once and not kept as a check, compared the placed and the
final netlists. Every SI pin leads back to a scan flop's QN or a scan input port through buffers and
inverters alone, with an even number of inverters on every path. No other kind of cell lies on any
of them in either netlist. A cell that lies on two paths counts twice below.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - SI pins behind a cell, placed / final
     - Buffers, placed / final
     - Inverters, placed / final
   * - ofe_lane
     - 5,467
     - 61 / 165
     - 22 / 117
     - 82 / 108
   * - ofe_hist
     - 6,155
     - 146 / 211
     - 24 / 89
     - 248 / 248
   * - cartmel_ofe
     - 4,145
     - 27 / 155
     - 36 / 204
     - 0 / 0

In the lane, 13 SI pins that the placed netlist fed straight from a QN now sit behind two
inverters. After placement, repair split those QN nets, and one inverter of each pair is a repair
cell (``rebuffer*``). A pair passes the bit unchanged, and the chain shifts through all 13.

A broken chain
--------------

The fault's script (``tests/faults/skip_scan_flop.py``) bypassed one flop in scratch copies of the
final netlists, outside the build folder. ``make scan-shift`` then ran with ``BUILD`` pointed at each
copy. In the lane, ``\idle$_DFF_P_`` took its SI from the net before
``\u_map.current[160]$_DFFE_PP_``:

.. code-block:: text

   scan shift: chain 0 phase 0 edge 5467: scan_out is 0, expected 1
   scan shift: chain 0 phase 0 on clk: 5467 flops, inverting, 5483 bits checked, 2694 mismatches, FAIL
   scan shift: FAIL chain 0 phase 0: bits lost, added or wrong
   scan shift: FAIL simulator exit status 1
   scan shift: FAIL no final pass line in the log
   make: *** [Makefile:247: scan-shift] Error 1

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - The top with the broken lane
     - Chains 0 to 3 fail in both phases (2,694 to 2,797 mismatches); chains 4 to 7 pass.
   * - The top's own netlist with ``\g_event_link[0].cfg_q[39]$_DFF_P_`` bypassing a flop, named by
       ``SCAN_TOP_NETLIST``
     - Chain 6 fails in both phases (3,451 and 3,387 mismatches); the other seven pass.
   * - The top's chain file with chain 6 one flop short, named by ``SCAN_TOP_CHAINS``
     - ``scan shift: cartmel_ofe chains hold 4144 flops, its netlist has 4145``, before simulation.
   * - ``SCAN_TOP_NETLIST`` naming a file that does not exist
     - ``scan shift: FAIL, .../absent.v is missing``.

The fault's script also ran without an argument in a scratch copy of the project whose build folder
held a copy of the lane's final netlist. It damaged that copy, and ``make scan-shift
SCAN_LEVELS=ofe_lane`` failed with the same lines as above. The lane's final netlist in the build
folder was compared by checksum before and after, and it is unchanged.

Not run
-------

* ``make scan-sim`` itself. Its prerequisites lead through the layout stages, which were not to be
  rebuilt. Only ``make -n`` showed that they resolve. A ``SCAN_TOP_NETLIST`` with no rule to make it
  stops make.
* The sign-off command, and with it the faults check of ``scan_flop_bypassed`` in its new form.
* A netlist from an ECO stage of the top. None existed, so ``SCAN_TOP_NETLIST`` was exercised with a
  scratch copy of the top's final netlist alone.
* Shift timing. The simulation runs the cells' logic without delays; the shift mode of sign-off
  covers timing. Capture is not simulated.
