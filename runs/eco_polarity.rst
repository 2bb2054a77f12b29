Release 1.3 functional ECO
==========================

Release 1.3 adds the POLARITY register (the *Cartmel-OFE interface specification*, register map) as a
functional ECO on the top's routed release 1.2 database. The RTL, testbench, flow scripts and sign-off
configurations of release 1.2 stay as they are, so ``make layout`` rebuilds release 1.2 unchanged. The
change is ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, which ``make eco-source``
applies to a copy in ``build/eco/source``. The partitions are not touched.

How the ECO is built
--------------------

``make eco-layout`` runs these steps (``eco.mk``):

1. Synthesis of the patched top with the script of every level (``build/flow/cartmel_ofe_eco/synth.v``),
   15,285 cells against 15,439 for release 1.2's top.
2. ``scripts/eco_cones.py`` reads the registers that ``eco/polarity.registers`` names and writes the
   edits that copy their fan-in cones from the patched netlist, back to registers and ports.
3. ``flow/functional_eco.tcl``, stage ``10_polarity`` on the top's ``9_eco`` database: the cones are
   copied in, the start gates that then drive nothing are swept, the new cells are placed at their
   neighbours and legalized with every start cell locked, the new flops go onto the nearest clock
   leaf of ``clk`` whose flops keep 20 ps of setup slack and into chain 6 ahead of the nearest scan
   flop of ``clk``, the nets whose pins changed are routed again on M2 to M4, then fill, extraction,
   and repair with new cells only.

The cones are those of seven registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Why its next state changes
   * - ``u_reg_file.cfg_polarity[1:0]`` (new)
     - the POLARITY register
   * - ``u_reg_file.rejected_q``
     - a write to 0x07 outside the configuration rule sets CFG_REJECTED
   * - ``u_reg_file.ack_rdata[0]``, ``[1]``
     - a read of 0x07 returns POLARITY
   * - ``u_router.skid_data_q[51]``, ``[103]``
     - the upper kind bit of each skid entry: a filtered event is stored as kind 2

The cones hold 93 gates and the 2 flops. The sweep removed 26 start cells: 22 gates of the replaced
cones, two repair buffers, a slew buffer and the hold cell ``hold6987``, which had delayed
``ev_data[63]`` into ``skid_data_q[51]``. Equivalence of the final netlist with the patched
netlist and with the patched RTL (the sign-off command's ``equiv`` and ``rtl``) shows the list of
registers is complete.

The ECO's report (``reports/10_polarity.rpt``) of the run that this release keeps::

    eco: cartmel_ofe cones: 95 cells added, 2 of them registers
    eco: cartmel_ofe sweep: 26 cells removed
    eco: cartmel_ofe taps: 22 inputs of new cells moved onto nearer buffered copies of their nets
    eco: cartmel_ofe taps: ev_data[50] buffered by eco_polarity_input_95 for 2 new loads
    eco: cartmel_ofe clock: u_reg_file.cfg_polarity\[0\]$_DFFE_PP_ on clknet_leaf_28_clk of clk, 3.7 um from its buffer, its flops' least setup slack 47.6 ps
    eco: cartmel_ofe clock: u_reg_file.cfg_polarity\[1\]$_DFFE_PP_ on clknet_leaf_30_clk of clk, 4.7 um from its buffer, its flops' least setup slack 129.6 ps
    eco: cartmel_ofe scan: chain 6 on clk now holds 4085 flops
    eco: cartmel_ofe near end: u_router.fifo_q[3][11][16]$_DFFE_PP_/D 9.54 ps from 9.74 ps, launching u_router.last_time_q\[35\]$_DFFE_PP_ swapped to SDFHx1_ASAP7_75t_L
    eco: cartmel_ofe end: 115 cells added, 26 removed, 1 resized, 0 moved, 208 nets routed again

The session's own setup and hold (-24.0 and -16.1 ps, -23.9 and -16.1 ps at the start) are read
against the partitions' budget views and are those of the seven listed budget misses.

What failed on the way
----------------------

Each trial ran the ECO stage alone on the same start (about two minutes), and the sign-off command
with ``--only`` and its own ``--out``.

1. **The core reset tapped from far away.** The first cone copy took every cone input from the start
   net of its register, so the POLARITY flops' reset gate loaded ``core_rst_n``'s output with 8 fF
   of new wire. The top's setup, read against the budget views, fell from -23.9 to -34.3 ps on the
   reset path to ``hist_valid``. Each input of a new cell now takes the nearest buffered copy of its
   net (22 inputs moved), and the setup stayed at -24.0 ps.
2. **New flops named with bare brackets.** Sign-off's ``parasitics`` check found 10 nets with partial
   parasitics, every one a net of the two new flops. The flops had been created as
   ``cfg_polarity[0]$_DFFE_PP_``, which the DEF reads as a bus bit, while the netlist and the
   parasitics name ``cfg_polarity\[0\]$_DFFE_PP_``. The ECO now escapes the brackets as the database
   does for every register, and the check passes.
3. **An unbuffered port.** ``electrical`` failed ``port_buffers`` on ``ev_data[50]``, which had fed
   nothing. The ECO gives such a port an input buffer of its own.
4. **A new gate placed by a passing net.** A cone gate was placed at the mean of every pin on its
   input net, including a load 110 um away, and its input slew read 0.50 ns against 0.32 ns. The
   placement now weighs only the drivers of the inputs and the loads of the outputs, and a start net
   that gained loads may be buffered by the repair.
5. **The worst flat path lost 0.3 ps.** With the logic off the path, flat setup at SS still fell
   from +1.70 to +1.36 ps: the launch clock of ``u_router.last_time_q[35]`` arrived 0.25 ps later,
   through 0.05 to 0.13 fF more on three trunk nets of the clock tree, whose wires were unchanged,
   and the path's own nets gained 0.04 fF. The new flops now take the nearest leaf whose flops keep
   20 ps of setup slack, and the changed nets route on M2 to M4, away from the trunks on M6 and M7:
   +1.50 ps. The ECO then notes every register end under 10 ps of setup slack at the start and, where
   the change took slack from one, gives its launching flop the next faster threshold of the same
   footprint. One flop, ``u_router.last_time_q[35]``, became ``SDFHx1_ASAP7_75t_L``, and flat setup
   at SS reads +4.7 ps, now on ``u_router.last_time_q[36]`` to the same end.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (start)
     - Release 1.3 (ECO)
   * - Top's setup slack, sign-off, SS
     - +14.8 ps
     - +17.7 ps
   * - Top's hold slack, sign-off, FF
     - +9.3 ps
     - +8.7 ps
   * - Flat setup, SS (``make flat-timing``)
     - +1.7 ps, ``last_time_q[35]`` to ``fifo_q[3][14][32]``
     - +4.7 ps, ``last_time_q[36]`` to ``fifo_q[3][14][32]``
   * - Flat hold, FF
     - +9.8 ps
     - +9.8 ps
   * - Listed budget misses (``make budget-check``)
     - 7, from -0.3 to -8.4 ps
     - the same 7 ports with the same figures
   * - Slack at the changed registers in the ECO's session, SS setup / FF hold
     - (not applicable)
     - +125.7 / +39.8 ps

The sign-off figures are those of the ECO configuration's first whole run (``--record``); the release
run gives them again (run record *Release 1.3*).

Frozen check
------------

Sign-off's ``frozen`` check compares the ECO'd layout with the release 1.2 DEF of the top::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 2 changes

The 26 placement exceptions are the swept cells, each named in ``signoff/cartmel_ofe_eco.toml``, and
the two clock tree exceptions the POLARITY flops. Fill is not counted. The figures were cells added
115, removed 26, resized 1, moved 0 and nets rerouted 250 (the ECO's own count is 208, of nets whose
pins changed). The goals were set from the cones' size of 95 cells: at most 143 added, 95 removed,
5 resized, 0 moved and 300 nets rerouted.

What was not checked
--------------------

* The ECO's repair reads the partitions' budget views, as the top's post-route repair does; flat
  timing and the sign-off command read their real views.
* The router's unit testbench runs on the frozen router; the patched router is tested through the
  block.
* ``make eco-locked-bench`` runs the locked testbench on the patched RTL and the ECO'd netlist: its
  ``config`` run fails at the first read of 0x07, which release 1.2 treats as unused, and is listed.
